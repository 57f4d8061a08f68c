# release 1.0's function and limits with the register bridge's configuration-reset mend, in a new
# layout from the mended RTL, built by make MEND=bridge in build/bridge, with the clock trunk's
# root of the slower flavor (flow/tree.tcl) in build/bridge/tree
include = "signoff/serpens_cpb.limits.toml"
design = "design_bridge.json"
patience = 2

[files]
synth = "build/bridge/synth/serpens_cpb.v"
def = "build/bridge/tree/final/serpens_cpb.def"
gds = "build/bridge/tree/final/serpens_cpb.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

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

# the top balances its clock to release 1.0's arrival at the port registers of clk (283.3, 222.5
# and 190.3 ps at SS, TT and FF), and hold at the return inputs leaves 11 ps, so the new layout keeps
# that arrival within 5 ps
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

# faults of the register bridge's configuration reset, each planted in the mended RTL copy
[[fault]]
name = "bridge_capture_at_reset_edge"
build = "sh tests/faults/bridge_mutant.sh build/bridge bridge_capture_at_reset_edge MEND=bridge"
fails = "bench"

[[fault]]
name = "bridge_answer_at_reset_edge"
build = "sh tests/faults/bridge_mutant.sh build/bridge bridge_answer_at_reset_edge MEND=bridge"
fails = "bench"

[[fault]]
name = "bridge_fields_load_in_reset"
build = "sh tests/faults/bridge_mutant.sh build/bridge bridge_fields_load_in_reset MEND=bridge"
fails = "bench"

[[fault]]
name = "bridge_as_released"
build = "sh tests/faults/bridge_mutant.sh build/bridge bridge_as_released MEND=bridge"
fails = "bench"
