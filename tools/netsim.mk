# Gate-level checks: poppy runs the testbenches, laypnr writes the netlist from the layout database
NETSIM_SIM = poppy sim --threads 4 -DFUNCTIONAL -nospecify

# $(call netsim_write_netlist,DATABASE,NETLIST)
define netsim_write_netlist
	printf 'read_db %s\nwrite_verilog %s\n' $(abspath $(1)) $(abspath $(2)) > $(dir $(2))write_netlist.tcl
	laypnr -no_init -threads 4 -exit $(dir $(2))write_netlist.tcl > $(dir $(2))write_netlist.log 2>&1 \
	  || { tail -20 $(dir $(2))write_netlist.log; exit 1; }
endef
