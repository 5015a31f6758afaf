# Mysid-TG session engine: limits of the specification
kind = "block"
kit = "asap7"
cells = 25240                      # ceiling: twice the engine's 12,620 cells at 1,024 connections

[limits]
size_ratio = 1.0                   # the ceiling above is the bar
ir_drop_pct = 1.0                  # the partition's share of 3%; the top has 2%

[timing]
max_slew_ns = 0.120                # data nets; clock nets are held to 60 ps by the SDC

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.941                  # 1.0625 GHz
uncertainty_ns = [0.005, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.030]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x128 = 3.0 }

[[goal]]                           # outline from the placed cells and the utilization target: 123.066 x 92 um (11,322 um2) for the released picker, at most 132.0 x 92 um (12,150 um2) by the top's channels
figure = "die_area_um2"
min = 11210
max = 12150
