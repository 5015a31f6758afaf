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
# The arrivals are measured on estimates from the extraction rules, as in
# the partitions, and repair returns to the platform's figures.
# The tree is built on placement estimates. The global routes through the
# crowded spine then lengthen the branches there, while those in the south
# margin stay short, and the top's own flops spread over 30 ps at SS. A
# group that comes more than TOP_TREE_EARLY ahead of the mean gets a delay
# buffer at the input of its node, of the size that brings it nearest the
# mean. Leaf buffers sized up for the late groups loaded their parents and
# made those groups later still, so late groups are left as they are.
source $::env(ESTIMATE_RULES_TCL)
estimates_from_rules
estimate_parasitics -global_routing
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

# Trim the tree's clock gates and leaves into a window about the mean
# The delay buffers above move only early groups. The clock trim of the
# partitions then resizes each gate and leaf buffer with a flop outside
# the window, late ones included, and judges each size by the arrivals at
# its own flops.
global_route -start_incremental
estimate_parasitics -global_routing
source $::env(FLOW_SCRIPTS)/clock_trim.tcl
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Trim the partitions' branches on the global routes
# The branches are chosen after the tree on placement estimates. On the
# global routes the builder then came 14.7 ps ahead of the latest engine at
# SS and 10.8 ps behind the earliest at FF, against the 16 ps share, since
# the builder's insertion shrinks less from SS to FF than the engines'.
# Each cell of a partition's own branch (its repeaters after the middle,
# its delay buffers and its last buffer) is tried in every master of its
# list, one cell at a time and three times over, and the master that best
# lowers the larger of the two corners' mismatches, with a tenth of their
# sum as a lesser aim, is kept, where the edge at its loads stays within
# the slew aim. Resizing the last buffers alone left one top at 16.4 ps at
# SS, and the lists of the tree stage moved a branch in steps too coarse to
# bring the two corners level, so the lists here hold every size. A
# partition's mean is its pin's arrival plus its flops' mean insertion
# from its view.
proc partition_arrival { pin scene } {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if { [regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    return [expr { ($early + $late) / 2.0 }]
  }
  utl::error FLW 970 "no clock arrival at [get_full_name $pin]"
}
source [file dirname [info script]]/view_insertion.tcl
set partition_insertion [dict create]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } { continue }
  foreach scene { slow fast } {
    dict set partition_insertion [$inst getName] $scene [view_insertion [[$inst getMaster] getName] $scene]
  }
}
proc partition_mismatch { insertion } {
  set result {}
  foreach scene { slow fast } {
    set means {}
    dict for { name corners } $insertion {
      lappend means [expr { [partition_arrival [get_pins $name/clk] $scene] + [dict get $corners $scene] }]
    }
    lappend result [expr { [tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means] }]
  }
  return $result
}
proc partition_score { mismatches } {
  expr { [tcl::mathfunc::max {*}$mismatches] + 0.1 * [tcl::mathop::+ {*}$mismatches] }
}
set branch_cells {}
dict for { name corners } $partition_insertion {
  foreach inst [$block getInsts] {
    set cell [$inst getName]
    if { [string match ${name}_clock_branch_* $cell] } {
      lappend branch_cells [list $inst $::env(TOP_TRIM_BRANCH_BUFFERS)]
    } elseif { [string match ${name}_clock_delay_* $cell] } {
      lappend branch_cells [list $inst $::env(TOP_BRANCH_DELAY_BUFFERS)]
    } elseif { $cell eq "${name}_clock_buffer" } {
      lappend branch_cells [list $inst $::env(TOP_TRIM_PARTITION_BUFFERS)]
    }
  }
}
global_route -start_incremental
set start [partition_mismatch $partition_insertion]
set changed 0
foreach round { 1 2 3 } {
  foreach entry $branch_cells {
    lassign $entry inst masters
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set first [[$inst getMaster] getName]
    set best $first
    set best_score [partition_score [partition_mismatch $partition_insertion]]
    foreach master $masters {
      if { $master eq $first } { continue }
      $inst swapMaster [[ord::get_db] findMaster $master]
      set score [partition_score [partition_mismatch $partition_insertion]]
      if { $score < $best_score - 0.1 && [trim_output_slew $inst] <= $::env(CLOCK_TRIM_SLEW) } {
        set best $master
        set best_score $score
      }
    }
    $inst swapMaster [[ord::get_db] findMaster $best]
    $inst setDoNotTouch $touch
    if { $best ne $first } { incr changed }
  }
}
set end [partition_mismatch $partition_insertion]
puts [format "partition branches trimmed: %d cells of %d resized, mismatch %.1f ps at slow and %.1f ps at fast before, %.1f and %.1f ps after" \
  $changed [llength $branch_cells] {*}$start {*}$end]
detailed_placement
global_route -end_incremental
estimates_from_platform
estimate_parasitics -global_routing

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
