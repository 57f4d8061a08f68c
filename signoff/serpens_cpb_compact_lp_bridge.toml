# release 3.0's function and limits with the register bridge's configuration-reset mend, in a new
# layout from the patched RTL with release 3.0's settings, built by make OUTLINE=compact VARIANT=lp
# MEND=bridge in build/compact_lp/bridge, with clock buffers of the tree sized (flow/tree.tcl) in
# build/compact_lp/bridge/tree
include = "signoff/serpens_cpb_compact_lp.limits.toml"
design = "design_compact_lp_bridge.json"
patience = 2

[files]
synth = "build/compact_lp/bridge/synth/serpens_cpb.v"
def = "build/compact_lp/bridge/tree/final/serpens_cpb.def"
gds = "build/compact_lp/bridge/tree/final/serpens_cpb.gds"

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

# the top balances its clock to release 2.0's arrival at the port registers of clk (281.5, 219.4
# and 186.5 ps at SS, TT and FF); the new layout keeps it within 10 ps
[[goal]]
figure = "clock_arrival_clk_func_SS_ns"
min = 0.2715
max = 0.2915

[[goal]]
figure = "clock_arrival_clk_func_TT_ns"
min = 0.2094
max = 0.2294

[[goal]]
figure = "clock_arrival_clk_func_FF_ns"
min = 0.1765
max = 0.1965

# faults of the SRAM clock enables, planted in the product's own patched RTL copy
[[fault]]
name = "lp_misses_fill_write"
build = "sh tests/faults/lp_mutant.sh build/compact_lp/bridge misses_fill_write OUTLINE=compact VARIANT=lp MEND=bridge"
fails = "bench"

[[fault]]
name = "lp_misses_coder_read"
build = "sh tests/faults/lp_mutant.sh build/compact_lp/bridge misses_coder_read OUTLINE=compact VARIANT=lp MEND=bridge"
fails = "bench"

[[fault]]
name = "lp_misses_gather_read"
build = "sh tests/faults/lp_mutant.sh build/compact_lp/bridge misses_gather_read OUTLINE=compact VARIANT=lp MEND=bridge"
fails = "bench"

# faults of the register bridge's configuration reset, each planted in the mended RTL copy
[[fault]]
name = "bridge_capture_at_reset_edge"
build = "sh tests/faults/bridge_mutant.sh build/compact_lp/bridge bridge_capture_at_reset_edge OUTLINE=compact VARIANT=lp MEND=bridge"
fails = "bench"

[[fault]]
name = "bridge_answer_at_reset_edge"
build = "sh tests/faults/bridge_mutant.sh build/compact_lp/bridge bridge_answer_at_reset_edge OUTLINE=compact VARIANT=lp MEND=bridge"
fails = "bench"

[[fault]]
name = "bridge_fields_load_in_reset"
build = "sh tests/faults/bridge_mutant.sh build/compact_lp/bridge bridge_fields_load_in_reset OUTLINE=compact VARIANT=lp MEND=bridge"
fails = "bench"

[[fault]]
name = "bridge_as_released"
build = "sh tests/faults/bridge_mutant.sh build/compact_lp/bridge bridge_as_released OUTLINE=compact VARIANT=lp MEND=bridge"
fails = "bench"
