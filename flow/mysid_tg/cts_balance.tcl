# Partition clocks and repair behind the top tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set corners { slow fast }

# Give the clock arrival at a pin, the mean of early and late
proc clock_arrival { pin corner } {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if { [regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    return [expr { ($early + $late) / 2.0 }]
  }
  return ""
}

# Give the mean arrival over a list of pins
proc mean_arrival { pins corner } {
  set times {}
  foreach pin $pins {
    set time [clock_arrival $pin $corner]
    if { $time ne "" } { lappend times $time }
  }
  return [expr { [tcl::mathop::+ {*}$times] / double([llength $times]) }]
}

# Create a clock buffer at a place in microns, with a new output net
# unless one is given
proc clock_buffer { name master input x y { output "" } } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if { $output eq "" } {
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
  }
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Read the partitions' own insertion at each corner
source [file dirname [info script]]/view_insertion.tcl
set insertion [dict create]
foreach entry $::partition_clock_pins {
  set partition [[[lindex $entry 0] getMaster] getName]
  foreach corner $corners {
    dict set insertion $partition $corner [view_insertion $partition $corner]
  }
}

# List the top's own register clock pins on clk
estimate_parasitics -placement
set flop_pins {}
foreach pin [all_registers -clock clk -clock_pins] {
  if { ![get_property [get_property $pin instance] is_macro] } { lappend flop_pins $pin }
}

# Lay clock buffers along an L from one point to another
# The first stands at the start and one follows every spacing along the
# way, so that no wire of the chain is longer than that. The chain goes up
# or down first, then across.
proc clock_path { name master input x0 y0 x1 y1 spacing } {
  set length [expr { abs($y1 - $y0) + abs($x1 - $x0) }]
  set count [expr { max(1, int(ceil($length / $spacing))) }]
  set buffers {}
  for { set index 0 } { $index < $count } { incr index } {
    set along [expr { $index * $length / double($count) }]
    if { $along <= abs($y1 - $y0) } {
      set x $x0
      set y [expr { $y0 + ($y1 > $y0 ? $along : -$along) }]
    } else {
      set x [expr { $x0 + ($x1 > $x0 ? 1 : -1) * ($along - abs($y1 - $y0)) }]
      set y $y1
    }
    set buffer [clock_buffer ${name}_$index $master $input $x $y]
    set input [[$buffer findITerm Y] getNet]
    lappend buffers $buffer
  }
  return $buffers
}

# Give the mean clock arrival of the top's registers at each corner
proc register_arrival { } {
  upvar flop_pins flop_pins corners corners
  set means {}
  foreach corner $corners {
    lappend means [mean_arrival $flop_pins $corner]
  }
  return $means
}

# Find the middle of the partitions' clock pins
set port [$block findBTerm clk]
set port_net [$port getNet]
set root_loads [$port_net getITerms]
lassign [$port getFirstPinLocation] found port_x port_y
set core [$block getCoreArea]
set port_x [expr { min(max($port_x, [$core xMin] + 2 * $dbu), [$core xMax] - 2 * $dbu) / double($dbu) }]
set port_y [expr { min(max($port_y, [$core yMin] + 2 * $dbu), [$core yMax] - 2 * $dbu) / double($dbu) }]
set middle_x 0
set middle_y 0
foreach entry $::partition_clock_pins {
  lassign [[[lindex $entry 0] findITerm clk] getAvgXY] found x y
  set middle_x [expr { $middle_x + $x / double($dbu) / [llength $::partition_clock_pins] }]
  set middle_y [expr { $middle_y + $y / double($dbu) / [llength $::partition_clock_pins] }]
}

# Build the partition trunk
# A chain of repeaters runs from the clock port to the middle of the
# partitions' clock pins, and a branch of repeaters from there to each
# partition, ending in a buffer beside its clock pin, so that every pin
# sees a sharp edge.
set spacing $::env(TOP_TRUNK_SPACING)
set trunk_master $::env(TOP_TRUNK_BUFFER)
set trunk_buffers [clock_path partition_clock_trunk $trunk_master $port_net $port_x $port_y $middle_x $middle_y $spacing]
set middle [clock_buffer partition_clock_middle $trunk_master [[[lindex $trunk_buffers end] findITerm Y] getNet] \
  $middle_x $middle_y]
lappend trunk_buffers $middle
set end_buffers [dict create]
set delay_buffers [dict create]
set branch_buffers [dict create]
foreach entry $::partition_clock_pins {
  set inst [lindex $entry 0]
  set name [$inst getName]
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set pin_x [expr { $pin_x / double($dbu) }]
  set pin_y [expr { $pin_y / double($dbu) }]

  # Stand the last buffer 3.5 um off the partition's edge, outside its halo
  set box [$inst getBBox]
  set side_x [expr { $pin_x <= [$box xMin] / double($dbu) + 0.1 ? -3.5 : ($pin_x >= [$box xMax] / double($dbu) - 0.1 ? 3.5 : 0.0) }]
  set side_y [expr { $side_x != 0.0 ? 0.0 : ($middle_y > $pin_y ? 3.5 : -3.5) }]
  set end_x [expr { $pin_x + $side_x }]
  set end_y [expr { $pin_y + $side_y }]
  set branch [clock_path ${name}_clock_branch $trunk_master [[$middle findITerm Y] getNet] \
    $middle_x $middle_y $end_x $end_y $spacing]
  set last [clock_buffer ${name}_clock_buffer $::env(TOP_PARTITION_BUFFER) \
    [[[lindex $branch end] findITerm Y] getNet] $end_x $end_y]
  $pin connect [[$last findITerm Y] getNet]
  lappend trunk_buffers {*}$branch
  dict set branch_buffers $inst [lrange $branch 1 end]
  dict set end_buffers $inst $last
  dict set delay_buffers $inst {}
}

# Start the root chain of the register tree beside the clock port
set root_master $::env(TOP_ROOT_BUFFER)
set head [clock_buffer clk_tree_delay_0 $root_master $port_net $port_x $port_y]
foreach iterm $root_loads {
  $iterm disconnect
  $iterm connect [[$head findITerm Y] getNet]
}
set root_chain [list $head]
detailed_placement
estimate_parasitics -placement

# Add a buffer at the port end of the root chain
proc lengthen_root_chain { } {
  upvar root_chain root_chain root_master root_master port_net port_net port_x port_x port_y port_y block block
  set first [lindex $root_chain 0]
  set input [odb::dbNet_create $block clk_tree_delay_[llength $root_chain]_in]
  $input setSigType CLOCK
  [$first findITerm A] disconnect
  [$first findITerm A] connect $input
  set buffer [clock_buffer clk_tree_delay_[llength $root_chain] $root_master $port_net $port_x $port_y $input]
  set root_chain [linsert $root_chain 0 $buffer]
}

# Take the buffer at the port end of the root chain off
proc shorten_root_chain { } {
  upvar root_chain root_chain port_net port_net
  set first [lindex $root_chain 0]
  set output [[$first findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if { [$iterm getInst] ne $first } {
      $iterm disconnect
      $iterm connect $port_net
    }
  }
  odb::dbInst_destroy $first
  odb::dbNet_destroy $output
  set root_chain [lrange $root_chain 1 end]
}

# Measure the registers for each length of the root chain
# The chain grows until the registers come later than the branch delays
# below could make any partition at the slow corner.
set register_times [dict create]
set partition_latest 0
foreach entry $::partition_clock_pins {
  set inst [lindex $entry 0]
  set total [expr { [clock_arrival [get_pins [$inst getName]/clk] slow] \
    + [dict get $insertion [[$inst getMaster] getName] slow] }]
  set partition_latest [expr { max($partition_latest, $total) }]
}
while { 1 } {
  estimate_parasitics -placement
  set times [register_arrival]
  dict set register_times [llength $root_chain] $times
  puts [format "%d root buffers: registers at %.1f ps at slow, %.1f ps at fast" [llength $root_chain] {*}$times]
  if { [lindex $times 0] > $partition_latest + 20.0 * $::env(TOP_BRANCH_DELAY_MAX) \
    || [llength $root_chain] >= $::env(TOP_ROOT_BUFFERS_MAX) } {
    break
  }
  lengthen_root_chain
}

# Put a delay buffer ahead of a partition's last buffer
proc add_branch_delay { inst master } {
  upvar end_buffers end_buffers delay_buffers delay_buffers block block dbu dbu
  set last [dict get $end_buffers $inst]
  set index [llength [dict get $delay_buffers $inst]]
  set input [[$last findITerm A] getNet]
  set net [odb::dbNet_create $block [$inst getName]_clock_delay_${index}_out]
  $net setSigType CLOCK
  [$last findITerm A] disconnect
  [$last findITerm A] connect $net
  lassign [$last getLocation] x y
  dict lappend delay_buffers $inst [clock_buffer [$inst getName]_clock_delay_$index $master $input \
    [expr { $x / double($dbu) }] [expr { $y / double($dbu) }] $net]
}

# Take every delay buffer off a partition's branch
proc clear_branch_delays { inst } {
  upvar delay_buffers delay_buffers
  foreach buffer [lreverse [dict get $delay_buffers $inst]] {
    set output [[$buffer findITerm Y] getNet]
    set input [[$buffer findITerm A] getNet]
    foreach iterm [$output getITerms] {
      if { [$iterm getInst] ne $buffer } {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
  dict set delay_buffers $inst {}
}

# Measure each partition for each branch's buffers
# The branch's repeaters after the middle, the delay buffers ahead of the
# last one and the last one are each of either threshold, so that a branch
# can follow its partition's own ratio of slow to fast insertion. Every
# branch takes the same choice at once, since each pin depends only on its
# own branch.
set partition_times [dict create]
foreach branch_master $::env(TOP_BRANCH_BUFFERS) {
  dict for { inst buffers } $branch_buffers {
    foreach buffer $buffers { $buffer swapMaster [[ord::get_db] findMaster $branch_master] }
  }
  foreach delay_master $::env(TOP_BRANCH_DELAY_BUFFERS) {
    for { set count 0 } { $count <= $::env(TOP_BRANCH_DELAY_MAX) } { incr count } {
      foreach master $::env(TOP_PARTITION_BUFFER_SIZES) {
        dict for { inst last } $end_buffers {
          $last swapMaster [[ord::get_db] findMaster $master]
        }
        estimate_parasitics -placement
        dict for { inst last } $end_buffers {
          set times {}
          foreach corner $corners {
            lappend times [expr { [clock_arrival [get_pins [$inst getName]/clk] $corner] \
              + [dict get $insertion [[$inst getMaster] getName] $corner] }]
          }
          dict set partition_times $inst [list $branch_master $delay_master $count $master] $times
        }
      }
      dict for { inst last } $end_buffers {
        add_branch_delay $inst $delay_master
      }
    }
    dict for { inst last } $end_buffers {
      clear_branch_delays $inst
    }
  }
}

# Choose the root chain and each partition's branch
# The engines and the builder differ in their ratio of slow to fast
# insertion, so no branch holds every partition at the registers' mean plus
# the aim at both corners. For each root length a grid of targets around
# that aim is tried, each partition takes the branch nearest the target at
# its worse corner, and the result is scored by the partitions' mismatch
# plus half the worst miss of the aim. A longer root chain is kept only
# where it takes the score down by more than TOP_ROOT_BUFFER_GAIN, since
# every buffer there adds to the insertion and to its derate.
proc pick_branches { partition_times targets } {
  set picks [dict create]
  dict for { inst choices } $partition_times {
    set pick ""
    dict for { choice times } $choices {
      set miss [tcl::mathfunc::max {*}[lmap time $times target $targets { expr { abs($time - $target) } }]]
      if { $pick eq "" || $miss < [lindex $pick 0] } { set pick [list $miss $choice $times] }
    }
    dict set picks $inst $pick
  }
  return $picks
}

set aim $::env(TOP_PARTITION_AIM)
set reach $::env(TOP_PARTITION_REACH)
set best ""
dict for { length register } $register_times {
  set length_best ""
  for { set slow_shift -$reach } { $slow_shift <= $reach } { incr slow_shift } {
    for { set fast_shift -$reach } { $fast_shift <= $reach } { incr fast_shift } {
      set targets [lmap base $register shift [list $slow_shift $fast_shift] { expr { $base + $aim + $shift } }]
      set picks [pick_branches $partition_times $targets]
      set mismatch 0
      set worst 0
      foreach index { 0 1 } base $register {
        set times [lmap pick [dict values $picks] { lindex $pick 2 $index }]
        set mismatch [expr { max($mismatch, [tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]) }]
        foreach time $times { set worst [expr { max($worst, abs($time - $base - $aim)) }] }
      }
      set score [expr { $mismatch + 0.5 * $worst }]
      if { $length_best eq "" || $score < [lindex $length_best 0] } {
        set length_best [list $score $length $picks $mismatch $worst]
      }
    }
  }
  puts [format "%d root buffers: partitions %.1f ps apart, worst miss of the aim %.1f ps" \
    $length [lindex $length_best 3] [lindex $length_best 4]]
  if { $best eq "" || [lindex $length_best 0] < [lindex $best 0] - $::env(TOP_ROOT_BUFFER_GAIN) } {
    set best $length_best
  }
}
lassign $best score length picks
while { [llength $root_chain] > $length } {
  shorten_root_chain
}
puts "kept [llength $root_chain] root buffers"
set register [dict get $register_times $length]
dict for { inst pick } $picks {
  lassign $pick miss choice times
  set misses [lmap time $times base $register { expr { $time - $base - $aim } }]
  lassign $choice branch_master delay_master count master
  foreach buffer [dict get $branch_buffers $inst] { $buffer swapMaster [[ord::get_db] findMaster $branch_master] }
  for { set index 0 } { $index < $count } { incr index } {
    add_branch_delay $inst $delay_master
  }
  [dict get $end_buffers $inst] swapMaster [[ord::get_db] findMaster $master]
  puts [format "%s fed through %s, %d %s and %s, %+.1f ps from the registers at slow, %+.1f ps at fast" \
    [$inst getName] $branch_master $count $delay_master $master {*}$misses]
}
detailed_placement
estimate_parasitics -placement

# Keep the trunk and root chain from repair
foreach buffer [concat $trunk_buffers $root_chain {*}[dict values $delay_buffers] [dict values $end_buffers]] {
  $buffer setDoNotTouch 1
}
detailed_placement
global_connect

# Read the constraints again and repair at both corners
estimate_parasitics -placement
source [file dirname [info script]]/constraints_after_tree.tcl
puts "timing after the tree, before repair"
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "timing after the tree and repair"
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
