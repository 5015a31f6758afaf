# Mysid-TG frame builder: limits of the specification for the B0 stepping
kind = "block"
kit = "asap7"
cells = 44000                      # ceiling: twice the builder's estimate of 22,000

[limits]
size_ratio = 1.0                   # the ceiling above is the bar
ir_drop_pct = 1.0                  # the partition's share of 3%; the top has 2%

[timing]
max_slew_ns = 0.090                # B0 data nets; clock nets are held to 60 ps by the SDC

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.941                  # 1.0625 GHz
uncertainty_ns = [0.010, 0.030]    # B0 hold uncertainty 10 ps

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]    # B0 hold uncertainty 10 ps

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram7_64x256 = 2.0 }

[[goal]]                           # descriptor accepted to first beat, 64-byte frame, MAC ready
figure = "bench_latency_cycles"
max = 16

[[goal]]                           # outline from the frozen netlist and the utilization target: 160.758 x 204.12 um, 32,814 um2
figure = "die_area_um2"
min = 32480
max = 32850
