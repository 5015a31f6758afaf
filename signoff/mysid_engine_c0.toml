include = "signoff/mysid_engine_c0.limits.toml"
design = "designs/mysid_engine_c0.json"

[files]
synth = "build/mysid_engine_c0/synth.v"
def = "build/mysid_engine_c0/results/asap7/mysid_engine/base/6_final.def"
gds = "build/mysid_engine_c0/results/asap7/mysid_engine/base/6_final.gds"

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

# New layout on the B0 engine's floorplan
# C0 changes the picker, so the netlist and the placement are new. The
# outline, the pins and their order stay as in the routed B0 engine.
[frozen]
start = "build/mysid_engine_b0/results/asap7/mysid_engine/base/6_final.def"
keep = ["pins", "pin_order", "outline"]
reason = "C0 is a new layout of the changed netlist on the B0 engine's floorplan; the macro places and the power grid are compared by the project's frozen check"

# Rates of the C0 picker
# The sparse set must reach one descriptor a cycle, and every other row of
# the rate table its release 1.2 figure, which the same bench run gives on
# the released RTL.
[[goal]]
figure = "bench_sparse_descriptors_per_cycle"
min = 0.99

[[goal]]
figure = "bench_single_descriptors_per_cycle"
min = 1.0

[[goal]]
figure = "bench_two_banks_descriptors_per_cycle"
min = 1.0

[[goal]]
figure = "bench_dense_descriptors_per_cycle"
min = 1.0

[[goal]]
figure = "bench_three_in_bank_descriptors_per_cycle"
min = 1.0

[[goal]]
figure = "bench_four_in_bank_descriptors_per_cycle"
min = 0.600

[[goal]]
figure = "bench_banks_121_descriptors_per_cycle"
min = 0.762

[[goal]]
figure = "bench_streaming_descriptors_per_cycle"
min = 0.922
