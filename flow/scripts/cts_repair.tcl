# SRAM clocks and repair behind the tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Trace a clock net up through buffers to its root
# A net behind a clock gate or any other cell has no root here.
proc clock_root { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } { set driver [$iterm getInst] }
    }
    if { $driver eq "" } { return [$net getName] }
    if { ![string match BUF* [[$driver getMaster] getName]] } { return "" }
    set net [[$driver findITerm A] getNet]
    if { $net eq "NULL" } { return "" }
  }
  return ""
}

# Clock arrival at the slow corner as the clock-tree check takes it
# The mean of the early and late arrivals, on estimates from the extraction
# rules.
proc clock_time { pin } {
  with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
  if { [regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    return [expr { ($early + $late) / 2.0 }]
  }
  utl::error FLW 952 "no clock arrival at [get_full_name $pin]"
}

# Measure the clock arrival at the flops
estimates_from_rules
estimate_parasitics -placement
set latencies {}
foreach inst [$block getInsts] {
  if { [string match *DF* [[$inst getMaster] getName]] } {
    lappend latencies [clock_time [get_pins [$inst getName]/CLK]]
  }
}
set mean_latency [expr { [tcl::mathop::+ {*}$latencies] / double([llength $latencies]) }]
set target [expr { $mean_latency - $::env(SRAM_CLOCK_LEAD) }]
puts [format "flops clocked at %.1f ps on average, SRAMs aimed at %.1f ps" $mean_latency $target]

# List the nets of the ungated register trees, by their root
set tree_nets [dict create]
foreach inst [$block getInsts] {
  if { ![string match BUF* [[$inst getMaster] getName]] } { continue }
  set output [$inst findITerm Y]
  if { $output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK" } { continue }
  set root [clock_root [[$inst findITerm A] getNet]]
  if { $root ne "" } { dict lappend tree_nets $root [$output getNet] }
}

# Find the tree net that clocks an SRAM nearest to the target
# Each load pin of a net is a place to tap it, with the arrival there. The
# way to the SRAM costs the delay of its buffers and about 0.5 ps a micron
# of wire between them. A long way is clocked relatively later at the fast
# corner than at the slow one, so near taps are preferred.
proc best_tap { nets pin_x pin_y target buffer_delay } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best ""
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] ne "INPUT" } { continue }
      lassign [$iterm getAvgXY] found x y
      set distance [expr { (abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu) }]
      set arrival [clock_time [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
      set time [expr { $arrival + $buffer_delay + 0.5 * $distance }]
      set cost [expr { abs($time - $target) + 0.1 * $distance }]
      if { $best eq "" || $cost < [lindex $best 0] } {
        set best [list $cost $net $x $y $distance $time]
      }
    }
  }
  return $best
}

# Hang each SRAM on three buffers of its own, tapped from the register tree
# The first stands beside its tap, so that the tree's nets gain no long
# wire, the second halfway, and the third beside the SRAM pin, so that the
# pin sees a sharp edge. Their delay is first taken as 60 ps. All three are
# kept from repair, which would resize them for hold.
set tap_buffer [[ord::get_db] findMaster $::env(SRAM_TAP_BUFFER)]
set sram_buffer [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set hung {}
set index 0
foreach entry $::sram_clock_pins {
  lassign $entry sram root_name
  set pin [$sram findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  if { ![dict exists $tree_nets $root_name] } {
    utl::error FLW 951 "no ungated tree on $root_name for [$sram getName]"
  }
  lassign [best_tap [dict get $tree_nets $root_name] $pin_x $pin_y $target 60.0] cost tap x y
  set name sram_clock_$index
  set first [odb::dbInst_create $block $tap_buffer ${name}_tap]
  set middle [odb::dbInst_create $block $tap_buffer ${name}_repeater]
  set last [odb::dbInst_create $block $sram_buffer ${name}_buffer]
  set chain [list $first $middle $last]
  set input $tap
  # Name the nets apart from the buffers, since a netlist cannot give a
  # wire and an instance the same name
  foreach buffer $chain suffix { _tap _repeater "" } {
    set net [odb::dbNet_create $block ${name}${suffix}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    $buffer setPlacementStatus PLACED
    set input $net
  }
  $pin connect $input
  $first setLocation $x $y
  $middle setLocation [expr { ($x + $pin_x) / 2 }] [expr { ($y + $pin_y) / 2 }]
  set side [expr { [$sram getOrient] eq "MY" ? 1 : -1 }]
  $last setLocation [expr { $pin_x + $side * round(3.0 * $dbu) }] $pin_y
  lappend hung [list $sram $first $middle $last $pin_x $pin_y $root_name]
  incr index
}

# Aim each SRAM at the flops that launch into it
# Once clocked, the SRAM's hold paths name those flops. The tap is then
# chosen up to three times more, each time with the delay measured on the
# last one, and the tap that came nearest the aim is kept.
detailed_placement
estimate_parasitics -placement
set targets [dict create]
foreach entry $hung {
  set sram [lindex $entry 0]
  set times {}
  foreach path [find_timing_paths -to [get_pins [$sram getName]/*] -path_delay min \
    -group_path_count 5000 -endpoint_path_count 1] {
    set start [$block findInst [file dirname [get_full_name [get_property $path startpoint]]]]
    if { $start ne "NULL" && [string match *DF* [[$start getMaster] getName]] } {
      lappend times [clock_time [get_pins [$start getName]/CLK]]
    }
  }
  set own [expr { [llength $times] ? [tcl::mathop::+ {*}$times] / double([llength $times]) : $mean_latency }]
  dict set targets [$sram getName] [expr { $own - $::env(SRAM_CLOCK_LEAD) }]
}
set best [dict create]
foreach round { 1 2 3 4 } {
  foreach entry $hung {
    lassign $entry sram first middle last pin_x pin_y root_name
    set name [$sram getName]
    set target [dict get $targets $name]
    set input [clock_time [get_pins [$first getName]/A]]
    set output [clock_time [get_pins $name/clk]]
    set tap [[$first findITerm A] getNet]
    lassign [$first getLocation] first_x first_y
    if { ![dict exists $best $name] || abs($output - $target) < [lindex [dict get $best $name] 0] } {
      dict set best $name [list [expr { abs($output - $target) }] $tap $first_x $first_y $output]
    }
    if { abs($output - $target) < 3.0 || $round == 4 } { continue }
    set wire [expr { 0.5 * (abs($first_x - $pin_x) + abs($first_y - $pin_y)) / double($dbu) }]
    set delay [expr { $output - $input - $wire }]
    lassign [best_tap [dict get $tree_nets $root_name] $pin_x $pin_y $target $delay] cost tap x y
    [$first findITerm A] disconnect
    [$first findITerm A] connect $tap
    $first setLocation $x $y
    $middle setLocation [expr { ($x + $pin_x) / 2 }] [expr { ($y + $pin_y) / 2 }]
  }
  if { $round < 4 } {
    detailed_placement
    estimate_parasitics -placement
  }
}

# Keep the best tap of each SRAM
foreach entry $hung {
  lassign $entry sram first middle last pin_x pin_y
  lassign [dict get $best [$sram getName]] miss tap x y output
  if { [[$first findITerm A] getNet] ne $tap } {
    [$first findITerm A] disconnect
    [$first findITerm A] connect $tap
    $first setLocation $x $y
    $middle setLocation [expr { ($x + $pin_x) / 2 }] [expr { ($y + $pin_y) / 2 }]
  }
  puts [format "%s on %s, clocked at %.1f ps, %.1f ps from its aim" [$sram getName] [$tap getName] $output $miss]
}
detailed_placement

# Tune each SRAM's last two buffers to its aim
# A tap can land 10 to 17 ps from the aim, since the arrivals on the tree's
# nets lie a buffer's delay apart. The middle and last buffers are each
# tried in the sizes and flavours listed, and the pair that comes nearest
# the aim is kept, where the clock edge at both of their loads stays within
# the slew aim.
set sizes $::env(SRAM_TUNE_BUFFERS)
estimate_parasitics -placement
foreach entry $hung {
  lassign $entry sram first middle last
  set name [$sram getName]
  set target [dict get $targets $name]
  set pair [list [[$middle getMaster] getName] [[$last getMaster] getName]]
  set start_miss [expr { abs([clock_time [get_pins $name/clk]] - $target) }]
  set best_miss $start_miss
  foreach middle_size $sizes {
    foreach last_size $sizes {
      $middle swapMaster [[ord::get_db] findMaster $middle_size]
      $last swapMaster [[ord::get_db] findMaster $last_size]
      estimate_parasitics -placement
      set miss [expr { abs([clock_time [get_pins $name/clk]] - $target) }]
      set slew [expr { max([get_property [get_pins [$last getName]/A] slew_max], \
        [get_property [get_pins $name/clk] slew_max]) }]
      if { $slew <= $::env(SRAM_CLOCK_SLEW) && $miss < $best_miss - 0.5 } {
        set best_miss $miss
        set pair [list $middle_size $last_size]
      }
    }
  }
  $middle swapMaster [[ord::get_db] findMaster [lindex $pair 0]]
  $last swapMaster [[ord::get_db] findMaster [lindex $pair 1]]
  puts [format "%s through %s, %.1f ps from its aim, %.1f ps before tuning" $name [join $pair { and }] $best_miss $start_miss]
}
detailed_placement
foreach entry $hung {
  foreach buffer [lrange $entry 1 3] {
    $buffer setDoNotTouch 1
  }
}
global_connect

estimates_from_platform

# Size named tree buffers
# A branch buffer whose loads lie far apart can need more drive than the
# tree builder gave it, because the wire slows the edge at its far loads.
foreach { name master } $::env(CLOCK_BUFFER_MASTERS) {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 961 "no tree buffer $name to size"
  }
  puts "sized $name from [[$inst getMaster] getName] to $master"
  $inst swapMaster [[ord::get_db] findMaster $master]
}

# Delay the tree at its root
# A tree that comes out under the partition's share of the insertion delay
# gets buffers between the clock port and its root.
# A list names one master for each buffer, the one beside the tree first.
set root_masters $::env(CLOCK_ROOT_BUFFER)
set root_buffers {}
foreach source [get_property [all_clocks] sources] {
  set port [$block findBTerm [get_full_name $source]]
  set root [$port getNet]
  lassign [$port getFirstPinLocation] found port_x port_y
  set core [$block getCoreArea]
  set margin [expr { round(2.0 * $dbu) }]
  set place_x [expr { min(max($port_x, [$core xMin] + $margin), [$core xMax] - $margin) }]
  set place_y [expr { min(max($port_y, [$core yMin] + $margin), [$core yMax] - $margin) }]
  for { set index 0 } { $index < $::env(CLOCK_ROOT_BUFFERS) } { incr index } {
    set name [$root getName]_root_$index
    set master [lindex $root_masters [expr { min($index, [llength $root_masters] - 1) }]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    foreach iterm [$root getITerms] {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $net
    $buffer setLocation $place_x $place_y
    $buffer setPlacementStatus PLACED
    lappend root_buffers $buffer
  }
  puts "put $::env(CLOCK_ROOT_BUFFERS) buffers at the root of [$root getName]"
}
foreach buffer $root_buffers {
  $buffer setDoNotTouch 1
}
global_connect

# Read the constraints again and repair at both corners
source $::env(PARTITION_SCRIPTS)/constraints_after_tree.tcl
detailed_placement
estimate_parasitics -placement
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
