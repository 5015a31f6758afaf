# Clock trim on the routed top

# The trim on the global routes left the top's own flops within 19.7 ps on
# estimates, and extraction after detailed routing spread them to 23.8 ps
# against the top's 26 ps share. The same trim runs once more on the
# router's extraction, with each clock gate and leaf buffer of the top's
# register tree free to take only its twin of the other threshold. The
# twins share their layout and pins, so no wire moves.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source $::env(TOP_SCRIPTS_DIR)/constraints_after_tree.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_trim.spef
foreach corner { slow fast } {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_trim.spef
}
set ::env(CLOCK_TRIM_VT_ONLY) 1
source $::env(FLOW_SCRIPTS)/clock_trim.tcl
puts "timing after the routed clock trim"
report_wns -digits 1
report_worst_slack -min -digits 1
write_db $::env(RESULTS_DIR)/5_2_route.odb
