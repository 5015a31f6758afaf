# Mysid-TG top level: limits of the specification
kind = "block"
kit = "asap7"
cells = 20000                      # ceiling: twice the top's own estimate of 10,000

[limits]
size_ratio = 1.0                   # the ceiling above is the bar
ir_drop_pct = 2.0                  # the top's share of 3%; each partition has 1%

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

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.030]

[[timing.port]]                    # commands, west edge, source across the die
name = ["cmd_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.480]

[[timing.port]]                    # MAC client bus, east edge
name = ["mac_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]                    # register ring, south edge, on ring_clk
name = ["ring_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]                    # scan chains, shifted at 100 MHz
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]                    # every port, every mode
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[[goal]]                           # one 64-byte beat a cycle with minimum-size frames
figure = "bench_mac_gbps"
min = 544.0

[[goal]]                           # 2:1 outline around the partitions: 437.94 x 218.97 um (95,896 um2) with the released engine, at most 453.84 x 226.92 um (102,985 um2) by the builder's 12 um channels
figure = "die_area_um2"
min = 94930
max = 102990
