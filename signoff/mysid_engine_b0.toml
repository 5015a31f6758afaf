include = "signoff/mysid_engine_b0.limits.toml"
design = "designs/mysid_engine.json"

[files]
synth = "build/mysid_engine/synth.v"              # the A0 netlist: B0 is equivalent to the unchanged RTL
def = "build/mysid_engine_b0/results/asap7/mysid_engine/base/6_final.def"
gds = "build/mysid_engine_b0/results/asap7/mysid_engine/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mysid_engine.sdc", "eco/constraints/b0.sdc"]
vars = { SDC_DRIVER = "BUFx4_ASAP7_75t_R" }

[[mode]]
name = "shift"
sdc = ["constraints/mysid_engine.sdc", "eco/constraints/b0.sdc"]
vars = { SDC_DRIVER = "BUFx4_ASAP7_75t_R" }

# Port budgets of the spine links and scan chains
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["rst_n", "cmd_*", "desc_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]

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
names = ["cmd_data[0]", "cmd_data[1]", "cmd_data[2]", "cmd_data[3]", "cmd_data[4]", "cmd_data[5]", "cmd_data[6]", "cmd_data[7]", "cmd_data[8]", "cmd_data[9]", "cmd_data[10]", "cmd_data[11]", "cmd_data[12]", "cmd_data[13]", "cmd_data[14]", "cmd_data[122]", "cmd_data[123]"]
reason = "no command format uses field bits 14:0, and the engine bits of the connection id only steer the command in the top"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the engine has no test logic that needs it: clock gates take scan_en, and no flop has an asynchronous reset"

[[allow]]
what = "constant_output"
names = ["desc_data[126]", "desc_data[127]", "desc_data[0]", "desc_data[1]", "desc_data[2]", "desc_data[3]", "desc_data[4]", "desc_data[5]", "desc_data[6]", "desc_data[7]", "desc_data[8]", "desc_data[9]", "desc_data[10]"]
reason = "the engine bits of the connection id are driven 0 for the top to fill, and the spare bits are 0"

[[allow]]
what = "constant_output"
names = ["desc_data[23]", "desc_data[24]", "desc_data[26]", "desc_data[27]", "desc_data[28]", "desc_data[29]"]
reason = "the TCP flags are 0x18 or 0x11, so six of their eight bits never change"

[[macro]]
name = "fakeram_256x128"
lib = { typical = "build/macros/fakeram_256x128.lib" }
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, so the RTL ties scan_out low"

# ECO on the routed A0 layout
[frozen]
start = "build/mysid_engine/results/asap7/mysid_engine/base/6_final.def"
keep = ["clock_tree", "pins", "pin_order", "outline", "logic"]

# Share of the A0 instances that the ECO changed
# N is the A0 layout's placed instances without filler and tap cells (the
# A0 run's placed_cells). Fill is taken out and put back around every
# changed cell, and taps are fixed by the floorplan, so neither is a cell
# that the ECO chooses to change.
[[goal]]
figure = "eco_share"
value = "(cells_added + cells_removed + cells_resized + cells_moved) / 17571.0"
max = 0.03
