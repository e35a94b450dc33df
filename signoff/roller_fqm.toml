include = "signoff/roller_fqm.limits.toml"
design = "design.json"

[files]
synth = "build/synth/roller_fqm.v"
def = "build/flow/results/ihp-sg13g2/roller_fqm/base/6_final.def"
gds = "build/flow/results/ihp-sg13g2/roller_fqm/base/6_final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# PORTS IN THE OTHER MODES

# Test ports take a quarter of their clock's period in every mode.
[[timing.port]]
name = "scan_*"
input_pct = [0, 25]
output_pct = [0, 25]

[[timing.port]]
name = "test_mode"
input_pct = [0, 25]

[[timing.port]]
name = "mbist_done"
output_pct = [0, 25]

[[timing.port]]
name = "mbist_fail"
output_pct = [0, 25]

# Functional ports keep their functional budgets in the other modes.
[[timing.port]]
name = "cls_*"
modes = ["shift", "capture", "mbist"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 4.6]

[[timing.port]]
name = "sch_*"
modes = ["shift", "capture", "mbist"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.6]

[[timing.port]]
name = "bw_*"
modes = ["shift", "capture", "mbist"]
output_ns = [0.0, 4.6]

[[timing.port]]
name = "reg_*"
modes = ["shift", "capture"]
input_ns = [0.0, 15.0]
output_ns = [0.0, 15.0]

# MEMORIES

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"
