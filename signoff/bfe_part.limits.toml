# Rime-BFE lookup partition (one master, eight instances): the specification's limits
kind = "block"
kit = "asap7"
cells = 44000                      # twice the planned 22,000 cells of one partition

[limits]
ir_drop_pct = 1.0                  # partition share of the 3% static drop budget per rail; the top holds 2.0

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941                  # 1.0625 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0                   # 100 MHz scan shift
uncertainty_ns = [0.008, 0.028]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 1.4
macro_mw.fakeram_256x64 = 0.9

# Outline at RTL freeze: 52% utilisation of the area that macros and halos leave free gives 101.844 x 178.200 um
[[goal]]
figure = "die_area_um2"
max = 18149
