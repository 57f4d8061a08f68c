# release 2.1: serpens_cpb_compact_eco2, ECO 2 (the REVISION register) on release 2.0's final
# layout in metal only, built by make OUTLINE=compact ECO=eco2 in build/compact/eco2
include = "signoff/serpens_cpb_compact.limits.toml"
design = "design_compact_eco2.json"
patience = 2

[files]
synth = "build/compact/eco2/synth/serpens_cpb.v"
def = "build/compact/eco2/final/serpens_cpb.def"
gds = "build/compact/eco2/final/serpens_cpb.gds"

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
# metal only: every cell of release 2.0's final layout stays with its master and place, the spare
# cells included, and the change is made by rewiring spares. The supply mesh, M5 and every layer
# above it stay as released.
[frozen]
start = "build/compact/final/serpens_cpb.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "release 2.1 reuses release 2.0's base masks and its masks from V4 up"

# the top balances its clock to release 2.0's arrival at the port registers of clk (281.5, 219.4
# and 186.5 ps at SS, TT and FF); the metal change keeps it within 5 ps
[[goal]]
figure = "clock_arrival_clk_func_SS_ns"
min = 0.2765
max = 0.2865

[[goal]]
figure = "clock_arrival_clk_func_TT_ns"
min = 0.2144
max = 0.2244

[[goal]]
figure = "clock_arrival_clk_func_FF_ns"
min = 0.1815
max = 0.1915

# faults of the change, each planted in the ECO's patched RTL copy
[[fault]]
name = "eco2_wrong_bit"
build = "sh tests/faults/eco2_mutant.sh build/compact wrong_bit"
fails = "bench"

[[fault]]
name = "eco2_decode_ignores_bit"
build = "sh tests/faults/eco2_mutant.sh build/compact decode_ignores_bit"
fails = "bench"

[[fault]]
name = "eco2_write_changes_value"
build = "sh tests/faults/eco2_mutant.sh build/compact write_changes_value"
fails = "bench"
