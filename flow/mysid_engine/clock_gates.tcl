# Clock gates off the tree root

set block [ord::get_db_block]

# Find the root nets that also feed a clock gate or register
# The global router keeps a clock net on the upper layers only while it
# reaches no clock gate or register. The engine's root net fed one gate, so
# it was routed on M2 and M3 through the channel under the banks, where its
# estimate came out up to 34 ps slower than the extracted wire on M5 and M6.
# Such a gate gets a driver of its own, in parallel with the root buffer,
# and the root net then reaches buffers only. Nets further down are left
# as built, because moving their gates shifted whole branches by up to 22 ps.
set splits {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } { continue }
  set driver ""
  set buffers 0
  set sinks {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } elseif { [string match BUF* [$master getName]] } {
      incr buffers
    } else {
      lappend sinks $iterm
    }
  }
  if { $driver eq "" || ![string match BUF* [[$driver getMaster] getName]] } { continue }
  if { [llength [[[$driver findITerm A] getNet] getBTerms]] == 0 } { continue }
  if { $buffers > 0 && [llength $sinks] > 0 } {
    lappend splits [list $driver $sinks]
  }
}

# Name the pin whose arrival a copy must keep
# A gate's delay follows the edge at its clock pin, so a gate is measured
# at its gated clock output and a register at its clock pin.
proc kept_pin { iterm } {
  set inst [$iterm getInst]
  foreach output [$inst getITerms] {
    if { [$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK" } {
      return [$inst getName]/[[$output getMTerm] getName]
    }
  }
  return [$inst getName]/[[$iterm getMTerm] getName]
}

# Measure the arrival at the gates on the tree as built
estimate_parasitics -placement
set before [dict create]
foreach split $splits {
  foreach iterm [lindex $split 1] {
    set pin [kept_pin $iterm]
    dict set before $pin [get_property [get_pins $pin] arrival_max_rise]
  }
}

# Drive the gates from a copy of the root buffer
set copies {}
foreach split $splits {
  lassign $split driver sinks
  set name [$driver getName]_gates
  set copy [odb::dbInst_create $block [$driver getMaster] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  [$copy findITerm Y] connect $net
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set places [list [$driver getLocation] \
    [list [expr { $sum_x / [llength $sinks] }] [expr { $sum_y / [llength $sinks] }]]]
  $copy setPlacementStatus PLACED
  lappend copies [list $copy $sinks $places]
}
global_connect

# Size and place each copy to keep the gates' arrival
# A copy drives a few pins instead of a trunk, so the root buffer's own
# size clocks its gates early. Each copy tries every size beside the root
# buffer and among its gates, and keeps the one that lands nearest the
# arrival measured above.
set sizes {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R
  BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_R
  BUFx16f_ASAP7_75t_R}
set best [dict create]
foreach place_index { 0 1 } {
  foreach size $sizes {
    set master [[ord::get_db] findMaster $size]
    foreach entry $copies {
      lassign $entry copy sinks places
      $copy swapMaster $master
      $copy setLocation {*}[lindex $places $place_index]
    }
    estimate_parasitics -placement
    foreach entry $copies {
      lassign $entry copy sinks
      set miss 0.0
      foreach iterm $sinks {
        set pin [kept_pin $iterm]
        set miss [expr { max($miss, abs([get_property [get_pins $pin] arrival_max_rise] - [dict get $before $pin])) }]
      }
      set name [$copy getName]
      if { ![dict exists $best $name] || $miss < [lindex [dict get $best $name] 0] } {
        dict set best $name [list $miss $size $place_index]
      }
    }
  }
}
foreach entry $copies {
  lassign $entry copy sinks places
  lassign [dict get $best [$copy getName]] miss size place_index
  $copy swapMaster [[ord::get_db] findMaster $size]
  $copy setLocation {*}[lindex $places $place_index]
  puts [format "%s drives %d clock pins as %s %s, %.1f ps off their arrival" [$copy getName] \
    [llength $sinks] $size [lindex { "beside the root buffer" "among them" } $place_index] $miss]
}
detailed_placement
puts "gave [llength $copies] clock gate groups a driver of their own"

source $::env(PARTITION_SCRIPTS)/cts_repair.tcl
