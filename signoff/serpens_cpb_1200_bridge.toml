# release 1.1's function and limits (the 1.2 GHz grade) with the register bridge's configuration-reset
# mend, as an ECO on release 1.1's final layout of serpens_cpb_1200, built by make GRADE=1200
# ECO=bridge in build/grade_1200/bridge
include = "signoff/serpens_cpb_1200.limits.toml"
design = "design_1200_bridge.json"
patience = 2

[files]
synth = "build/grade_1200/bridge/synth/serpens_cpb.v"
def = "build/grade_1200/bridge/final/serpens_cpb.def"
gds = "build/grade_1200/bridge/final/serpens_cpb.gds"

[[mode]]
name = "func"
sdc = ["constraints/period_1200.sdc", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and the chains are stitched after the first global placement"

# register bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_csr_bridge.request_level"]
reason = "request level from cfg_clk into the two-flop synchronizer on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr_bridge.acknowledge_level"]
reason = "acknowledge level from clk into the two-flop synchronizer on cfg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_csr_bridge.reg_we", "u_csr_bridge.reg_addr", "u_csr_bridge.reg_wdata"]
reason = "request fields held while the request level is high, read on clk only behind its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_csr_bridge.hold_data"]
reason = "read data held while the acknowledge level is high, loaded into csr_rdata only behind its synchronizer"

# ports that the locked budgets leave out
[[timing.port]]
name = ["clk", "cfg_clk"]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = ["cfg_rst_n"]
modes = ["func"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = ["scan_in[63]", "scan_out[63]"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# shift gives every port 40% of the 10 ns period outside the block
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# engineering change
# the ECO starts from the release's final layout, whose cells, clock tree and pins stay where they
# are. Only the cells that the change leaves without a load go.
[frozen]
start = "build/grade_1200/final/serpens_cpb.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_102447_", "_102445_", "_101856_", "_101852_", "_101855_", "_102446_", "_101851_", "_101817_"]
reason = "the gates of the released next states of request_level and csr_ack and of the two bridge clock gate enables drive nothing once the new cones are in, and are removed (flow/bridge.tcl lists them in final/removed.txt)"

# the top balances its clock to release 1.0's arrival at the port registers of clk (283.3, 222.5
# and 190.3 ps at SS, TT and FF), and hold at the return inputs leaves 11 ps, so the grade keeps
# that arrival within 5 ps. The frozen tree holds cells, not wires, and the router may move trunk
# wires, so the ECO is held to the same window.
[[goal]]
figure = "clock_arrival_clk_func_SS_ns"
min = 0.2783
max = 0.2883

[[goal]]
figure = "clock_arrival_clk_func_TT_ns"
min = 0.2175
max = 0.2275

[[goal]]
figure = "clock_arrival_clk_func_FF_ns"
min = 0.1853
max = 0.1953

# faults of the register bridge's configuration reset, each planted in the patched RTL copy of the ECO
[[fault]]
name = "bridge_capture_at_reset_edge"
build = "sh tests/faults/bridge_mutant.sh build/grade_1200/bridge bridge_capture_at_reset_edge GRADE=1200 ECO=bridge BUILD_DIR=build/grade_1200"
fails = "bench"

[[fault]]
name = "bridge_answer_at_reset_edge"
build = "sh tests/faults/bridge_mutant.sh build/grade_1200/bridge bridge_answer_at_reset_edge GRADE=1200 ECO=bridge BUILD_DIR=build/grade_1200"
fails = "bench"

[[fault]]
name = "bridge_fields_load_in_reset"
build = "sh tests/faults/bridge_mutant.sh build/grade_1200/bridge bridge_fields_load_in_reset GRADE=1200 ECO=bridge BUILD_DIR=build/grade_1200"
fails = "bench"

[[fault]]
name = "bridge_as_released"
build = "sh tests/faults/bridge_mutant.sh build/grade_1200/bridge bridge_as_released GRADE=1200 ECO=bridge BUILD_DIR=build/grade_1200"
fails = "bench"
