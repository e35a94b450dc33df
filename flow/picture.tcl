foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(FLOW_DEF)

# Macros, cells, supply and clock wires: the signal wires would hide the floorplan at this size.
save_image -width 640 \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Power true} \
    -display_option {Nets/Ground true} \
    -display_option {Nets/Clock true} \
    -display_option {Instances/Physical/Fill\ cell false} \
    $::env(FLOW_PICTURE)
