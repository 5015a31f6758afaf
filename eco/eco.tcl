# B0 ECO of a routed level

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
puts "B0 ECO of [$block getName] from $::env(ECO_START_DB)"

# Read the A0 constraints and the B0 overlay
source $::env(ECO_AFTER_TREE)

# Read the A0 parasitics at both corners
foreach corner { slow fast } {
  read_spef -corner $corner $::env(ECO_START_SPEF)
}

# Report the start
puts "before the ECO"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/eco_start_electrical.rpt
report_checks -path_delay min -group_path_count 50 -format end > $::env(REPORTS_DIR)/eco_start_hold_ends.rpt
puts "slew violators before: [sta::max_slew_violation_count]"

# Record every instance as A0 left it
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Record and remove the filler cells
set fillers {}
set filler_names [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isFiller] } {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    dict set filler_names [$inst getName] 1
  }
}
remove_fillers
puts "removed [llength $fillers] filler cells"

# Open the incremental route
global_route -start_incremental

# Clock changes that a level asks for, before the repairs see the tree
set ::eco_touched {}
if { [info exists ::env(ECO_CLOCK_TCL)] && $::env(ECO_CLOCK_TCL) ne "" } {
  source $::env(ECO_CLOCK_TCL)
}

# Repair transitions and loads against the B0 limits
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)

# Repair setup where the level asks for it
# A level's repair on its own routed database gives the margin in
# ECO_SETUP_MARGIN. The B0 ECOs leave setup as A0 left it.
if { [info exists ::env(ECO_SETUP_MARGIN)] } {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
}

# Count the hold endpoints under the margin
set hold_ends 0
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
  set slack [get_property $pin slack_min]
  if { $slack ne "" && $slack < $::env(ECO_HOLD_MARGIN) } { incr hold_ends }
}
puts "hold endpoints under $::env(ECO_HOLD_MARGIN) ps: $hold_ends"

# Repair hold against the B0 uncertainty
# The layout tool's own options come in ECO_HOLD_ARGS.
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(ECO_HOLD_ARGS)

# Sort the instances into kept, resized and added
set changed {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $start $name] } {
    lappend changed $inst
    incr added
  } elseif { [lindex [dict get $start $name] 0] ne [[$inst getMaster] getName] } {
    lappend changed $inst
    incr resized
  }
}
foreach inst $::eco_touched {
  if { [lsearch -exact $changed $inst] < 0 } { lappend changed $inst }
}
set removed 0
dict for { name record } $start {
  if { [$block findInst $name] eq "NULL" && ![dict exists $filler_names $name] } {
    incr removed
  }
}
puts "repair added $added, resized $resized and removed $removed cells"

# Legalize the new and resized cells only
# Every other cell is locked while the placer runs, so that nothing of the
# A0 placement moves, and is set back to placed afterwards.
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0 } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Count the cells that moved
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $start $name] } { continue }
  lassign [dict get $start $name] master x y orient
  if { [list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient] } {
    if { [lsearch -exact $changed $inst] < 0 } { lappend changed $inst }
    incr moved
  }
}
puts "placement moved $moved cells"

# Destroy the wires of every net on a changed cell
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net isSpecial] } { continue }
    dict set nets [$net getName] $net
  }
}
dict for { name net } $nets {
  set wire [$net getWire]
  if { $wire ne "NULL" } { odb::dbWire_destroy $wire }
}
puts "rerouting [dict size $nets] nets"

# Close the incremental route and route the changed nets
global_route -end_incremental
if { [dict size $nets] } {
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
}

# Put back the A0 fillers that nothing overlaps
# Refilling from scratch would rename every filler and count as a change of
# each, so only the gaps around the changed cells get new ones.
set taken [dict create]
foreach inst $changed {
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
foreach filler $fillers {
  lassign $filler name master x y orient
  set master [[ord::get_db] findMaster $master]
  set x1 [expr { $x + [$master getWidth] }]
  set clear 1
  if { [dict exists $taken $y] } {
    foreach span [dict get $taken $y] {
      if { [lindex $span 0] < $x1 && [lindex $span 1] > $x } { set clear 0; break }
    }
  }
  if { !$clear } { continue }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
filler_placement $::env(FILL_CELLS)
global_connect
puts "restored $restored of [llength $fillers] filler cells"

# Report the result on the A0 parasitics
# The new nets carry no parasitics until the final extraction.
puts "after the ECO"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "slew violators after: [sta::max_slew_violation_count]"
set instances [expr { [dict size $start] - [llength $fillers] }]
puts [format "ECO changes: added %d, removed %d, resized %d, moved %d of %d instances without fill (%.2f%%)" \
  $added $removed $resized $moved $instances [expr { 100.0 * ($added + $removed + $resized + $moved) / $instances }]]

# Write the database and its constraints for the final stage
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
