include = "signoff/mysid_tg_b0.limits.toml"
design = "designs/mysid_tg.json"

[files]
synth = "build/mysid_tg/synth.v"              # the A0 netlist: B0 is equivalent to the unchanged RTL
def = "build/mysid_tg_b0/results/asap7/mysid_tg/base/6_final.def"
gds = "build/mysid_tg_b0/results/asap7/mysid_tg/base/6_final.gds"

[vars]
partition_views = "build/views_b0"  # the partitions' B0 views

[timing]
max_delay_ns = 10.0                # scan_en in shift, one shift cycle; resets and ring crossings keep one core cycle

[[mode]]
name = "func"
sdc = ["constraints/mysid_tg.sdc", "eco/constraints/b0.sdc"]
vars = { SDC_DRIVER = "BUFx4_ASAP7_75t_R" }

[[mode]]
name = "shift"
sdc = ["constraints/mysid_tg.sdc", "eco/constraints/b0.sdc"]
vars = { SDC_DRIVER = "BUFx4_ASAP7_75t_R" }

# Scan ports in func, where the chains carry nothing
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.480]

# Hardened partitions, from their own builds
[[macro]]
name = "mysid_engine"
lef = "$partition_views/mysid_engine.lef"
gds = "build/mysid_engine_b0/results/asap7/mysid_engine/base/6_final.gds"
report = "build/signoff/mysid_engine_b0/report.json"
lib = { slow = "$partition_views/mysid_engine_slow.lib", typical = "$partition_views/mysid_engine_typical.lib", fast = "$partition_views/mysid_engine_fast.lib" }

[[macro]]
name = "mysid_builder"
lef = "$partition_views/mysid_builder.lef"
gds = "build/mysid_builder_b0/results/asap7/mysid_builder/base/6_final.gds"
report = "build/signoff/mysid_builder_b0/report.json"
lib = { slow = "$partition_views/mysid_builder_slow.lib", typical = "$partition_views/mysid_builder_typical.lib", fast = "$partition_views/mysid_builder_fast.lib" }

# SRAMs inside the partitions
[[macro]]
name = "fakeram_256x128"
lib = { typical = "build/macros/fakeram_256x128.lib" }
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
lib = { typical = "build/macros/fakeram7_64x256.lib" }
model = ["tb/models/fakeram7_64x256.sv"]

# Register ring crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.enable", "u_ring_node.request"]
reason = "the generator enable and the template or snapshot request enter clk through mysid_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_bridge.acknowledge", "u_ring_bridge.core_busy", "u_ring_bridge.idle"]
reason = "the acknowledge, core-in-reset and idle status enter ring_clk through mysid_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_snapshot", "u_ring_node.request_template", "u_ring_node.request_column", "u_ring_node.request_info", "u_ring_node.staging"]
reason = "held in ring_clk from before the request until its acknowledge, and taken in clk only through the clock gate that the synchronized request opens"

[[crossing]]
scheme = "qualified"
from = ["u_counters.snapshot_low", "u_counters.snapshot_high"]
reason = "held in clk from the snapshot until the next request, and copied in ring_clk only through the clock gate that the synchronized acknowledge opens"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asserted asynchronously at the pins and released through mysid_reset_sync in each reset's own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "the tester holds both resets inactive while the chains shift, and the synchronizers' asynchronous stages are on no chain"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, so the RTL ties the top's own scan_out bits low"

# ECO on the routed A0 layout
[frozen]
start = "build/mysid_tg/results/asap7/mysid_tg/base/6_final.def"
keep = ["clock_tree", "pins", "pin_order", "outline", "logic"]

# Share of the A0 instances that the ECO changed
# N is the A0 layout's placed instances without filler and tap cells (the
# A0 run's placed_cells). Fill is taken out and put back around every
# changed cell, and taps are fixed by the floorplan, so neither is a cell
# that the ECO chooses to change.
[[goal]]
figure = "eco_share"
value = "(cells_added + cells_removed + cells_resized + cells_moved) / 22169.0"
max = 0.03
