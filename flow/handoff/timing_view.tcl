# Timing view and abstract of a routed level

source [file dirname [info script]]/read_level.tcl

# Read the functional constraints with no port driver
# write_timing_model would count the driver's delay into every arc. The
# parasitics come first, so that the port budgets find their reference
# register on the extracted tree, and again after the constraints, because
# a port load set after them is timed wrongly until then.
set ::env(SDC_DRIVER) ""
read_parasitics
read_constraints func
read_parasitics
set_propagated_clock [all_clocks]

# Leave the source latency out of the arcs
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${level}_$corner $out/${level}_$corner.lib
puts "wrote $out/${level}_$corner.lib"

# Write the abstract once, from the slow session
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
  puts "wrote $out/$level.lef"
}
