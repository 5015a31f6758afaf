# Mode constraints of a routed level

source [file dirname [info script]]/read_level.tcl

# Resolve the constraints of one mode
# The port budgets then name the reference register that the slow corner
# picks on the extracted tree, and the mode's case analysis and period are
# written out plainly. The parasitics are read again after the port loads.
set mode $::env(HANDOFF_MODE)
read_parasitics
read_constraints $mode
read_parasitics
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $out/${level}_$mode.sdc
puts "wrote $out/${level}_$mode.sdc"
