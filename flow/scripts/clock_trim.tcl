# Trim the register tree on global-route estimates

# The tree is balanced on placement estimates, where the branches behind
# the clock gates came out up to 10 ps from where the global routes and the
# extraction put them; on global routes from the extraction rules each
# branch's mean came within 2 ps of the extracted one (run record Builder
# clock branches). Here the clock gates and the leaf buffers are resized,
# each to the size and flavour that brings its flops' mean arrival nearest
# the mean of all flops, and the SRAMs' last two buffers to the size that
# brings each SRAM nearest its aim. A resize moves no wire, so the routes
# stay and only the timer is updated between tries. Arrivals are the mean
# of early and late at the slow corner, as the clock-tree check takes them.

set block [ord::get_db_block]
set ::trim_slew $::env(CLOCK_TRIM_SLEW)

set ::trim_clock $::env(CLOCK_TRIM_CLOCK)
proc trim_time { pin } {
  with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
  if { [regexp "\\($::trim_clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late] } {
    return [expr { ($early + $late) / 2.0 }]
  }
  utl::error FLW 960 "no clock arrival at [get_full_name $pin]"
}

proc trim_mean { values } {
  expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }
}

# Worst transition at the loads of an instance's output net
proc trim_output_slew { inst } {
  set worst 0
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] } { continue }
    set net [$iterm getNet]
    if { $net eq "NULL" } { continue }
    foreach load [$net getITerms] {
      if { [$load isOutputSignal] } { continue }
      set pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
      set worst [expr { max($worst, [get_property $pin slew_max]) }]
    }
  }
  return $worst
}

# How far the arrivals at some pins lie outside a window, with their mean's
# distance from the window's middle as a small tie-break
proc trim_miss { pins low high } {
  set times {}
  foreach pin $pins { lappend times [trim_time $pin] }
  set first [tcl::mathfunc::min {*}$times]
  set last [tcl::mathfunc::max {*}$times]
  expr { max(0.0, $low - $first) + max(0.0, $last - $high) + 0.01 * abs([trim_mean $times] - ($low + $high) / 2.0) }
}

# The masters that an instance may take: the list, or on a routed
# database only its own twin of the other threshold, whose layout and pins
# are the same, so that no wire moves
proc trim_masters { inst masters } {
  if { !$::env(CLOCK_TRIM_VT_ONLY) } { return $masters }
  set name [[$inst getMaster] getName]
  if { [regexp {^(.*_ASAP7_75t_)([RL])$} $name -> stem flavour] } {
    return [list $name ${stem}[expr { $flavour eq "R" ? "L" : "R" }]]
  }
  return [list $name]
}

# Resize an instance to the master that brings the arrivals at its pins
# nearest the window, keeping its output edge within the slew aim. Only
# the SRAMs' own buffers, which no repair may touch, are resized despite
# their mark.
proc trim_instance { inst masters pins low high } {
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set start [[$inst getMaster] getName]
  set best_miss [trim_miss $pins $low $high]
  set start_miss $best_miss
  set best $start
  foreach name [trim_masters $inst $masters] {
    if { $name eq $start } { continue }
    set master [[ord::get_db] findMaster $name]
    if { $master eq "NULL" } { utl::error FLW 961 "no cell $name" }
    $inst swapMaster $master
    set miss [trim_miss $pins $low $high]
    if { $miss < $best_miss - 0.3 && [trim_output_slew $inst] <= $::trim_slew } {
      set best_miss $miss
      set best $name
    }
  }
  $inst swapMaster [[ord::get_db] findMaster $best]
  $inst setDoNotTouch $touch
  return [list $start $best $start_miss $best_miss]
}

# The flops, each with the clock gate and the leaf cell above it
# The hook may run inside a procedure, so the flops are kept globally.
set ::trim_flop_pins [dict create]
set gate_pins [dict create]
set leaf_pins [dict create]
foreach pin [all_registers -clock $::trim_clock -clock_pins] {
  set inst [$block findInst [get_full_name [get_property $pin instance]]]
  set master [[$inst getMaster] getName]
  if { ![string match SDF* $master] && ![string match DFF* $master] } { continue }
  set iterm [$inst findITerm CLK]
  dict set ::trim_flop_pins [get_full_name $pin] $pin
  set net [$iterm getNet]
  set leaf 1
  for { set depth 0 } { $depth < 64 && $net ne "NULL" } { incr depth } {
    set driver ""
    foreach load [$net getITerms] {
      if { [$load isOutputSignal] } { set driver [$load getInst] }
    }
    if { $driver eq "" } { break }
    set driver_master [[$driver getMaster] getName]
    if { $leaf && [string match BUF* $driver_master] && ![$driver isDoNotTouch] } {
      dict lappend leaf_pins [$driver getName] $pin
    }
    set leaf 0
    if { [string match ICG* $driver_master] } {
      if { ![$driver isDoNotTouch] } { dict lappend gate_pins [$driver getName] $pin }
      break
    }
    set input [$driver findITerm A]
    if { $input eq "NULL" } { break }
    set net [$input getNet]
  }
}

proc flop_mean {} {
  set times {}
  dict for { name pin } $::trim_flop_pins { lappend times [trim_time $pin] }
  return [list [trim_mean $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

lassign [flop_mean] mean low high
puts [format "clock trim: %d flops from %.1f to %.1f ps, mean %.1f, spread %.1f ps, %d gates, %d leaf buffers" \
  [dict size $::trim_flop_pins] $low $high $mean [expr { $high - $low }] [dict size $gate_pins] [dict size $leaf_pins]]

# Clock gates first, then the leaves, twice
# Only the groups with a flop outside the window around the mean of all
# flops are resized, so that the tree as a whole stays where it was built.
set gate_masters $::env(CLOCK_TRIM_GATES)
set leaf_masters $::env(CLOCK_TRIM_BUFFERS)
set half [expr { $::env(CLOCK_TRIM_SPREAD) / 2.0 }]
# On the global routes the window is centred on the mean, so that the
# tree as a whole stays where it was built. On a routed database, where
# each cell can only take its other threshold, it is centred between the
# earliest and the latest flop, so that both ends move in.
foreach round { 1 2 } {
  set changed 0
  set middle [expr { $::env(CLOCK_TRIM_VT_ONLY) ? ($low + $high) / 2.0 : $mean }]
  foreach { kind masters groups } [list gate $gate_masters $gate_pins leaf $leaf_masters $leaf_pins] {
    dict for { name pins } $groups {
      set window_low [expr { $middle - $half }]
      set window_high [expr { $middle + $half }]
      if { [trim_miss $pins $window_low $window_high] < 0.3 } { continue }
      lassign [trim_instance [$block findInst $name] $masters $pins $window_low $window_high] from to before after
      if { $from ne $to } {
        incr changed
        puts [format "  round %d %s %s: %s to %s, %.1f to %.1f ps outside the window" $round $kind $name $from $to $before $after]
      }
    }
  }
  lassign [flop_mean] mean low high
  puts [format "clock trim round %d: %d cells resized, flops from %.1f to %.1f ps, mean %.1f, spread %.1f ps" \
    $round $changed $low $high $mean [expr { $high - $low }]]
}

# The SRAMs' last two buffers, against their launching flops
# A level whose blocks are hardened partitions rather than SRAMs leaves
# them out.
foreach inst [expr { $::env(CLOCK_TRIM_SRAMS) ? [$block getInsts] : {} }] {
  if { ![[$inst getMaster] isBlock] } { continue }
  set sram_masters $::env(SRAM_TUNE_BUFFERS)
  set name [$inst getName]
  set clock_pin [get_pins $name/clk]
  set times {}
  foreach path [find_timing_paths -to [get_pins $name/*] -path_delay min -group_path_count 5000 -endpoint_path_count 1] {
    set start [get_full_name [get_property $path startpoint]]
    if { [dict exists $::trim_flop_pins [file dirname $start]/CLK] } {
      lappend times [trim_time [dict get $::trim_flop_pins [file dirname $start]/CLK]]
    }
  }
  if { ![llength $times] } { utl::error FLW 962 "no flop launches into $name" }
  set aim [expr { [trim_mean $times] - $::env(SRAM_CLOCK_LEAD) }]
  set chain {}
  set net [[$inst findITerm clk] getNet]
  foreach step { last middle } {
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } { set driver [$iterm getInst] }
    }
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  set before [expr { [trim_time $clock_pin] - $aim }]
  foreach buffer [lreverse $chain] {
    trim_instance $buffer $sram_masters [list $clock_pin] $aim $aim
  }
  puts [format "  SRAM %s: %.1f ps from its aim, %.1f ps before, through %s" $name \
    [expr { [trim_time $clock_pin] - $aim }] $before \
    [join [lmap buffer [lreverse $chain] { [$buffer getMaster] getName }] { and }]]
}
