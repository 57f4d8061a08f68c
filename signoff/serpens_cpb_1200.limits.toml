# 1.2 GHz speed grade: the same RTL, SRAMs, outline and pins as the 1.125 GHz block, closed at
# 833 ps, so that the return port matches a 76.8 GB/s channel. Budgets outside the block are unchanged.
kind = "block"
kit = "asap7"
cells = 100000

[limits]
# release 1.0 left the levels above 1.61% of the 3%, and the grade keeps that share
ir_drop_pct = 1.39

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# 6 mW per SRAM at 1.125 GHz, scaled with the clock
macro_mw.fakeram7_64x256 = 6.4

# clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833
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

# outline fixed at RTL freeze: 251.2 x 296.2 um die
[[goal]]
figure = "die_area_um2"
max = 74406
