# QR engine partition: limits of the specification
kind = "block"
kit = "asap7"
cells = 42000                       # ceiling: twice the planned 21,000 cells

[limits]
size_ratio = 1.0                    # synthesized logic cells at most the ceiling above
ir_drop_pct = 0.8                   # share of the 2% per rail; the top holds 1.2%

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.941                   # 1.0625 GHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                    # scan shift
uncertainty_ns = [0.008, 0.030]

# OUTLINE
[[goal]]
figure = "die_area_um2"
max = 13310                        # 114.048 x 116.64 um frozen outline, 58.3% placed, 13,303 um2
