# Timing repair on the routed top

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

# Read the constraints on the routed wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
source $::env(TOP_SCRIPTS_DIR)/constraints_after_tree.tcl

# Repair setup, hold and transitions on extracted wires
# The global routes through the spine came out shorter than the detailed
# ones, which left data nets over their transition limit and setup missed
# on the FIFO read paths. Each round routes its changes and extracts again,
# and a round that loses is undone.
repair_routed_timing -rounds 3 -more_rounds \
  -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]

# Report the repaired top on its own extraction
extract_parasitics -ext_model_file $::env(RCX_RULES)
puts "timing after the routed repair"
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators
write_db $::env(RESULTS_DIR)/5_2_route.odb
