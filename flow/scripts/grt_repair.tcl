# Clock trim and transition repair behind the global route

# Trim the register tree on the global routes
# The flow's repair at this stage came before, so setup and hold are
# repaired again on the trimmed tree.
source $::env(ESTIMATE_RULES_TCL)
global_route -start_incremental
estimates_from_rules
estimate_parasitics -global_routing
source [file join [file dirname [info script]] clock_trim.tcl]
estimates_from_platform
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing_helper
detailed_placement
global_route -end_incremental

# Repair transitions once more on the global routes
# The flow's timing repair at this stage comes after its transition repair,
# and its hold buffers leave some scan and port nets over their limits.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts "transitions after the second repair"
report_check_types -max_slew -max_capacitance -violators
write_guides $::env(RESULTS_DIR)/route.guide
