# Pregel-DEMOD top level: limits of the specification
kind = "block"
kit = "asap7"
cells = 20000                       # ceiling: twice the planned 10,000 cells of top-level logic

[limits]
size_ratio = 1.0                    # synthesized logic cells at most the ceiling above
ir_drop_pct = 1.2                   # share of the 2% per rail; each partition holds 0.8%

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw = { fakeram7_2048x39 = 2.4 }

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.941                   # 1.0625 GHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0                    # APB, asynchronous to clk
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                    # scan shift
uncertainty_ns = [0.008, 0.030]

# PORT BUDGETS
[[timing.port]]
name = ["hest_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["rx_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["llr_*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# THROUGHPUT
[[goal]]
figure = "bench_cycles_per_tone"
max = 4.0

# OUTLINE
[[goal]]
figure = "die_area_um2"
max = 239600                       # 562.14 x 426.06 um frozen outline, 239,505 um2
