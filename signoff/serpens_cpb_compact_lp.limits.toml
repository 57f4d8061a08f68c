# low-power base layout of the compact derivative: release 2.1's function (REVISION reading its own
# base layout) and every target of the compact derivative, as a drop-in for release 2.1, drawing less
# power on the same workload. The outline, pins and supply straps are release 2.0's.
kind = "block"
kit = "asap7"
cells = 100000

[limits]
# the levels above keep 1.61% of the 3%, as for releases 1.0 and 1.1
ir_drop_pct = 1.39

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_64x256 = 6.0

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

# at most 80% of release 1.0's 74,405 um2 die
[[goal]]
figure = "die_area_um2"
max = 59500

# power on the workload at TT, over the whole workload run of the released bench, as release 2.0
# measured it: 107.2 mW, of which 54.0 mW are the 6 mW a macro above and 53.2 mW the block's own
# design. At most 92.0 mW takes 15.2 mW, about three tenths, from the design's share.
[[goal]]
figure = "power_mw"
max = 92.0
