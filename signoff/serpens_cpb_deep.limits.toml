# derivative with nine 256x256 SRAMs and sixteen resident clusters: release 3.0's function with
# sixteen slots, and every target of the 1.125 GHz block, in a new layout with its own outline,
# pins and supply straps
kind = "block"
kit = "asap7"
cells = 105000

[limits]
# the levels above keep 1.61% of the 3%, as for releases 1.0 to 3.0
ir_drop_pct = 1.39

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# 6 mW for a 64x256 SRAM, scaled by the views' cell area (2,751.9 / 1,517.4 um2) and rounded up
macro_mw.fakeram7_256x256 = 11.0

# clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# return stream
[[timing.port]]
name = ["ret_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# leaf stream
[[timing.port]]
name = ["leaf_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# register port
[[timing.port]]
name = ["csr_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# throughput at four lanes
[[goal]]
figure = "bench_cycles_per_cluster"
max = 48

# clusters taken whole while the leaf stream is held not ready
[[goal]]
figure = "bench_clusters_held"
min = 16

# release 1.0's 74,405 um2 die grown by the larger SRAMs, 9 x (2,793 - 1,556) um2
[[goal]]
figure = "die_area_um2"
max = 85500

# power on the workload at TT over the whole workload run: 99.0 mW for the nine SRAMs and at most
# 38.0 mW for the design's own share, which release 3.0 holds to 34.1 mW
[[goal]]
figure = "power_mw"
max = 137.0
