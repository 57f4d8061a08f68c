# release 1.2 of the 1.125 GHz block: ECO 1 (saturating counters) on release 1.0's final layout,
# built by make ECO=eco1 in build/eco1
include = "signoff/serpens_cpb.limits.toml"
design = "design_eco1.json"
patience = 2

[files]
synth = "build/eco1/synth/serpens_cpb.v"
def = "build/eco1/final/serpens_cpb.def"
gds = "build/eco1/final/serpens_cpb.gds"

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

# engineering change
# the ECO starts from the release's final layout, whose cells, clock tree and pins stay where they
# are. Only the cells that the change leaves without a load go.
[frozen]
start = "build/final/serpens_cpb.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_161175_", "_155936_", "_155940_", "_161176_", "_155938_", "_155937_", "rebuffer283", "rebuffer285", "rebuffer282", "rebuffer284", "_118559_", "_118560_"]
reason = "the gates and repair buffers of the released counter gate enables drive nothing once the new enables are in, and are removed (flow/eco1.tcl lists them in final/removed.txt)"

# the top balances its clock to release 1.0's arrival at the port registers of clk (283.3, 222.5
# and 190.3 ps at SS, TT and FF). The frozen tree holds cells, not wires, and the router may move
# trunk wires, so the ECO keeps that arrival within 5 ps.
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

# mutants of the change, each planted in the patched RTL copy
[[fault]]
name = "eco1_event_wins"
build = "sh tests/faults/eco1_mutant.sh build event_wins"
fails = "bench"

[[fault]]
name = "eco1_write_then_step"
build = "sh tests/faults/eco1_mutant.sh build write_then_step"
fails = "bench"

[[fault]]
name = "eco1_one_counter_wraps"
build = "sh tests/faults/eco1_mutant.sh build one_counter_wraps"
fails = "bench"
