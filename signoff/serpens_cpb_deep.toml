# release 4.0: serpens_cpb_deep, a new layout from RTL of release 3.0's function with sixteen
# resident slots in nine 256x256 SRAMs, in an outline, pins and supply straps of its own, built by
# make OUTLINE=deep in build/deep
include = "signoff/serpens_cpb_deep.limits.toml"
design = "design_deep.json"
patience = 2

[files]
synth = "build/deep/synth/serpens_cpb.v"
def = "build/deep/final/serpens_cpb.def"
gds = "build/deep/final/serpens_cpb.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["tests/models/fakeram7_256x256.sv"]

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

# faults of the sixteen slots, of the SRAM clock enables and of the register bridge's configuration
# reset, each planted in the patched RTL copy
[[fault]]
name = "deep_slot_wraps_at_four"
build = "sh tests/faults/deep_mutant.sh build/deep slot_wraps_at_four"
fails = "bench"

[[fault]]
name = "deep_address_drops_top_bit"
build = "sh tests/faults/deep_mutant.sh build/deep address_drops_top_bit"
fails = "bench"

[[fault]]
name = "deep_status_halves_swapped"
build = "sh tests/faults/deep_mutant.sh build/deep status_halves_swapped"
fails = "bench"

[[fault]]
name = "deep_tb_enable_misses_fill_write"
build = "sh tests/faults/deep_mutant.sh build/deep tb_enable_misses_fill_write"
fails = "bench"

[[fault]]
name = "deep_bridge_capture_at_reset_edge"
build = "sh tests/faults/deep_mutant.sh build/deep bridge_capture_at_reset_edge"
fails = "bench"

[[fault]]
name = "deep_bridge_answer_at_reset_edge"
build = "sh tests/faults/deep_mutant.sh build/deep bridge_answer_at_reset_edge"
fails = "bench"

[[fault]]
name = "deep_bridge_fields_load_in_reset"
build = "sh tests/faults/deep_mutant.sh build/deep bridge_fields_load_in_reset"
fails = "bench"

[[fault]]
name = "deep_bridge_as_released"
build = "sh tests/faults/deep_mutant.sh build/deep bridge_as_released"
fails = "bench"
