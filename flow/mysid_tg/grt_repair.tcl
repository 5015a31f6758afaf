# Repair behind the global route

set block [ord::get_db_block]

# Read the constraints on the global routes
estimate_parasitics -global_routing
source [file dirname [info script]]/constraints_after_tree.tcl

# Give the clock arrival at a pin at the slow corner, the mean of early and late
proc slow_arrival { pin } {
  with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
  if { [regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    return [expr { ($early + $late) / 2.0 }]
  }
  return ""
}

# Give the instance that drives a pin's net
proc net_driver { iterm } {
  set net [$iterm getNet]
  if { $net eq "NULL" } { return "" }
  foreach other [$net getITerms] {
    if { [$other isOutputSignal] } { return [$other getInst] }
  }
  return ""
}

# Give the clock input of a tree cell
proc clock_input { inst } {
  foreach name { CLK A } {
    set iterm [$inst findITerm $name]
    if { $iterm ne "NULL" } { return $iterm }
  }
  return ""
}

# Group the top's own flops on clk by the tree cell that feeds them
# A group's node is its clock gate where it has one and the leaf buffer
# otherwise, so that a gated branch moves as a whole.
proc tree_groups { } {
  set block [ord::get_db_block]
  set groups [dict create]
  foreach pin [all_registers -clock clk -clock_pins] {
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    set master [[$inst getMaster] getName]
    if { [[$inst getMaster] isBlock] || [string match ICG* $master] } { continue }
    set leaf [net_driver [$inst findITerm CLK]]
    if { $leaf eq "" } { continue }
    set node $leaf
    set cell $leaf
    for { set depth 0 } { $depth < 8 && $cell ne "" } { incr depth } {
      if { [string match ICG* [[$cell getMaster] getName]] } {
        set node $cell
        break
      }
      set input [clock_input $cell]
      if { $input eq "" } { break }
      set cell [net_driver $input]
    }
    dict lappend groups [$node getName] $pin
  }
  return $groups
}

# Give the mean slow arrival of each group and of all flops
proc group_means { groups } {
  set means [dict create]
  set all {}
  dict for { node pins } $groups {
    set times {}
    foreach pin $pins {
      set time [slow_arrival $pin]
      if { $time ne "" } { lappend times $time }
    }
    if { ![llength $times] } { continue }
    dict set means $node [expr { [tcl::mathop::+ {*}$times] / double([llength $times]) }]
    lappend all {*}$times
  }
  dict set means "" [expr { [tcl::mathop::+ {*}$all] / double([llength $all]) }]
  return $means
}

# Route the nets that the tree balance touched
proc route_changes { } {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# Balance the top's register tree on the global routes
# The tree is built on placement estimates. The global routes through the
# crowded spine then lengthen the branches there, while those in the south
# margin stay short, and the top's own flops spread over 30 ps at SS. A
# group that comes more than TOP_TREE_EARLY ahead of the mean gets a delay
# buffer at the input of its node, of the size that brings it nearest the
# mean. Leaf buffers sized up for the late groups loaded their parents and
# made those groups later still, so late groups are left as they are.
set groups [tree_groups]
set means [group_means $groups]
set mean [dict get $means ""]
puts [format "top register tree on the global routes: %d groups, mean %.1f ps at slow" [dict size $groups] $mean]
set delays [dict create]
dict for { node pins } $groups {
  if { ![dict exists $means $node] || [dict get $means $node] > $mean - $::env(TOP_TREE_EARLY) } { continue }
  set inst [$block findInst $node]
  set input [clock_input $inst]
  set net [odb::dbNet_create $block ${node}_balance_in]
  $net setSigType CLOCK
  set source [$input getNet]
  $input disconnect
  $input connect $net
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::env(TOP_TREE_DELAY_BUFFERS) 0]] \
    ${node}_balance]
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  dict set delays $node $buffer
}
route_changes

# Try every delay buffer size on each early group
set trials [dict create]
foreach master $::env(TOP_TREE_DELAY_BUFFERS) {
  dict for { node buffer } $delays {
    $buffer swapMaster [[ord::get_db] findMaster $master]
  }
  estimate_parasitics -global_routing
  dict for { node buffer } $delays {
    set times [lmap pin [dict get $groups $node] { slow_arrival $pin }]
    dict set trials $node $master [expr { [tcl::mathop::+ {*}$times] / double([llength $times]) }]
  }
}
dict for { node buffer } $delays {
  set pick ""
  dict for { master time } [dict get $trials $node] {
    if { $pick eq "" || abs($time - $mean) < abs([lindex $pick 1] - $mean) } { set pick [list $master $time] }
  }
  $buffer swapMaster [[ord::get_db] findMaster [lindex $pick 0]]
  $buffer setDoNotTouch 1
  puts [format "  %s: %+.1f ps from the mean, %+.1f ps behind %s" $node \
    [expr { [dict get $means $node] - $mean }] [expr { [lindex $pick 1] - $mean }] [lindex $pick 0]]
}

set means [group_means $groups]
set times [lmap node [dict keys $groups] { if { [dict exists $means $node] } { dict get $means $node } else { continue } }]
puts [format "top register tree balanced: %d delay buffers, groups from %+.1f to %+.1f ps about the mean" \
  [dict size $delays] [expr { [tcl::mathfunc::min {*}$times] - [dict get $means ""] }] \
  [expr { [tcl::mathfunc::max {*}$times] - [dict get $means ""] }]]

# Repair transitions on the global routes, then timing once more
# The flow's timing repair comes after its transition repair, and its hold
# buffers leave some nets over their limits. Transition repair alone then
# costs setup and hold on the long nets of the spine, so timing is repaired
# again last. A third pass on transitions buffered over a thousand spine
# nets and overflowed the middle channel, so it is not made.
source [file dirname [info script]]/constraints_after_tree.tcl
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
puts "transitions and timing after the second repair"
report_check_types -max_slew -max_capacitance -violators
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
write_guides $::env(RESULTS_DIR)/route.guide
