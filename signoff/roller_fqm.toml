include = "signoff/roller_fqm.limits.toml"
design = "design.json"

[files]
synth = "build/synth/roller_fqm.v"
def = "build/flow/results/ihp-sg13g2/roller_fqm/route/6_final.def"
gds = "build/flow/results/ihp-sg13g2/roller_fqm/route/6_final.gds"

# POWER
# The supply enters only at the five TopMetal2 edge taps of each rail, written by the grid step
# of the flow (power_sources.toml of the layout); the insert storm gives the activity.
[power]
workload = "+test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
sources.VDD = [["TopMetal2", 274.990, 1538.460], ["TopMetal2", 1241.030, 1538.460], ["TopMetal2", 2207.070, 1538.460], ["TopMetal2", 758.010, 11.340], ["TopMetal2", 1724.050, 11.340]]
sources.VSS = [["TopMetal2", 758.010, 1538.460], ["TopMetal2", 1724.050, 1538.460], ["TopMetal2", 274.990, 11.340], ["TopMetal2", 1241.030, 11.340], ["TopMetal2", 2207.070, 11.340]]

# POWER GOAL
# Release 1.2 recovers 15% of the 87.8 mW that release 1.1.1 drew in this window.
[[goal]]
figure = "power_mw"
max = 74.6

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

# The testbench's own model of the table memory can hold a row with bad parity, which the
# table sweep's scrub must find.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

# STRUCTURE

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are 32 bits wide and addressed by byte, so the two low address bits carry no information"

# CROSSINGS

[[crossing]]
scheme = "synchroniser"
from = ["mbist_en"]
reason = "memory BIST request from a test controller, asynchronous to clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_if.request_q", "u_reg_core.ready_q", "u_reg_core.ack_q"]
reason = "four-phase register handshake: request, core-ready and acknowledge levels cross through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_reg_if.addr_q", "u_reg_if.we_q", "u_reg_if.wdata_q"]
reason = "captured request held stable while the request level is high; the core samples it only after the request synchronizer has seen that level"

[[crossing]]
scheme = "qualified"
from = ["u_reg_core.rdata_q"]
reason = "read data held stable while the acknowledge level is high; the register side captures it only after the acknowledge synchronizer has seen that level"

[[crossing]]
scheme = "reset"
modes = ["func", "mbist"]
from = ["rst_core_n", "rst_reg_n"]
reason = "each reset asserts asynchronously and is released through a two-flop synchronizer in each clock domain that it clears"

[[crossing]]
scheme = "other"
modes = ["shift", "capture"]
from = ["rst_core_n", "rst_reg_n"]
reason = "in test mode the reset synchronizers are bypassed so that the tester drives every reset pin directly; scan patterns hold the resets static while clocks run"

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained by location after global placement; the RTL has the scan ports with their outputs tied low"

# DECKS

# Every run holds the kit's whole deck, its extra rules included; on this 3.8 mm2 die that
# takes over an hour.
[decks]
density = true
