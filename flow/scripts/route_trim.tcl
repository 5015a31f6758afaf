# Clock trim on the routed partition

# The trim on the global routes leaves the flops within a window of 20 ps
# on estimates, and the extraction after detailed routing spread them by
# 3 ps more (run record Builder clock branches). Here the same trim runs
# once more on the router's extraction, with each clock gate, leaf buffer
# and SRAM clock buffer free to take only its twin of the other threshold.
# The twins share their layout and pins, so no wire moves and the routes
# stay as they are.
set ::env(CLOCK_TRIM_VT_ONLY) 1
source $::env(PARTITION_SCRIPTS)/constraints_after_tree.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_trim.spef
foreach corner { slow fast } {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_trim.spef
}
source [file join [file dirname [info script]] clock_trim.tcl]
set ::env(CLOCK_TRIM_VT_ONLY) 0
