# release 2.0: serpens_cpb_compact, release 1.2's function (release 1.0's RTL with the ECO 1
# patches) and the 1.125 GHz block's clocks and budgets in a new layout from RTL, with its own
# outline, floorplan, pin order, supply straps and spare cells, built by make OUTLINE=compact in
# build/compact. Its new top balances its clock to the port registers' arrival that this layout
# reports, so the arrival has no goal here.
include = "signoff/serpens_cpb_compact.limits.toml"
design = "design_compact.json"
patience = 2

[files]
synth = "build/compact/synth/serpens_cpb.v"
def = "build/compact/final/serpens_cpb.def"
gds = "build/compact/final/serpens_cpb.gds"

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

# ECO 1's mutants, planted in the derivative's own patched RTL copy (build/compact/src), because
# the derivative carries ECO 1's function
[[fault]]
name = "eco1_event_wins"
build = "sh tests/faults/eco1_mutant.sh build/compact event_wins"
fails = "bench"

[[fault]]
name = "eco1_write_then_step"
build = "sh tests/faults/eco1_mutant.sh build/compact write_then_step"
fails = "bench"

[[fault]]
name = "eco1_one_counter_wraps"
build = "sh tests/faults/eco1_mutant.sh build/compact one_counter_wraps"
fails = "bench"
