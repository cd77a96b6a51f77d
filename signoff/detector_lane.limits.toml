# Detector lane partition: limits of the specification
kind = "block"
kit = "asap7"
cells = 46000                       # ceiling: twice the planned 23,000 cells

[limits]
size_ratio = 1.0                    # synthesized logic cells at most the ceiling above
ir_drop_pct = 0.8                   # share of the 2% per rail; the top holds 1.2%

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw = { fakeram_256x128 = 1.8 }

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
max = 37200                        # 183.168 x 203.04 um frozen outline, 54.9% placed, 37,190 um2
