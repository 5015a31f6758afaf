include = "signoff/mysid_builder_b0.limits.toml"
design = "designs/mysid_builder.json"

[files]
synth = "build/mysid_builder/synth.v"              # the A0 netlist: B0 is equivalent to the unchanged RTL
def = "build/mysid_builder_b0/results/asap7/mysid_builder/base/6_final.def"
gds = "build/mysid_builder_b0/results/asap7/mysid_builder/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mysid_builder.sdc", "eco/constraints/b0.sdc"]
vars = { SDC_DRIVER = "BUFx4_ASAP7_75t_R" }

[[mode]]
name = "shift"
sdc = ["constraints/mysid_builder.sdc", "eco/constraints/b0.sdc"]
vars = { SDC_DRIVER = "BUFx4_ASAP7_75t_R" }

# Port budgets of the spine links, the MAC client bus and the scan chains
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["rst_n", "desc_*", "tmpl_*", "stat_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]

[[timing.port]]
name = ["mac_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.440]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]

[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Ports that the formats leave unused
[[allow]]
what = "unread_input"
names = ["desc_data[116]", "desc_data[117]", "desc_data[118]", "desc_data[119]", "desc_data[120]", "desc_data[121]", "desc_data[122]", "desc_data[123]", "desc_data[124]", "desc_data[125]", "desc_data[126]", "desc_data[127]", "desc_data[0]", "desc_data[1]", "desc_data[2]", "desc_data[3]", "desc_data[4]", "desc_data[5]", "desc_data[6]", "desc_data[7]", "desc_data[8]", "desc_data[9]", "desc_data[10]"]
reason = "a frame carries no connection id, and the spare bits of a descriptor are 0"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the builder has no test logic that needs it: clock gates take scan_en, and no flop has an asynchronous reset"

[[macro]]
name = "fakeram7_64x256"
lib = { typical = "build/macros/fakeram7_64x256.lib" }
model = ["tb/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, so the RTL ties scan_out low"

# ECO on the routed A0 layout
[frozen]
start = "build/mysid_builder/results/asap7/mysid_builder/base/6_final.def"
keep = ["clock_tree", "pins", "pin_order", "outline", "logic"]

# Share of the A0 instances that the ECO changed
# N is the A0 layout's placed instances without filler and tap cells (the
# A0 run's placed_cells). Fill is taken out and put back around every
# changed cell, and taps are fixed by the floorplan, so neither is a cell
# that the ECO chooses to change.
[[goal]]
figure = "eco_share"
value = "(cells_added + cells_removed + cells_resized + cells_moved) / 60189.0"
max = 0.03
