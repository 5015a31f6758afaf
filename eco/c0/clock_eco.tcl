# Clock changes of the C0 engine on its routed database

# The routed setup repair sources this script before its repairs, when the
# level names it in ECO_CLOCK_TCL. Each buffer in ECO_CLOCK_REMOVE is taken
# out of the clock tree, its loads moved to the net that fed it, and each
# instance in ECO_CLOCK_MASTERS (pairs of instance and master) takes the
# buffer master named. The cells whose nets change are handed to the
# repair in eco_touched, and a resized cell counts as changed there, so
# that the repair legalizes them and routes their nets again.
set block [ord::get_db_block]
set ::eco_touched {}
foreach name $::env(ECO_CLOCK_REMOVE) {
  set buffer [$block findInst $name]
  if { $buffer eq "NULL" } { utl::error FLW 980 "no clock buffer $name to remove" }
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  set loads 0
  foreach iterm [$output getITerms] {
    if { [$iterm getInst] eq $buffer } { continue }
    set touch [[$iterm getInst] isDoNotTouch]
    [$iterm getInst] setDoNotTouch 0
    $iterm disconnect
    $iterm connect $input
    [$iterm getInst] setDoNotTouch $touch
    lappend ::eco_touched [$iterm getInst]
    incr loads
  }
  foreach iterm [$input getITerms] {
    if { [$iterm getInst] ne $buffer && [$iterm isOutputSignal] } { lappend ::eco_touched [$iterm getInst] }
  }
  $buffer setDoNotTouch 0
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  puts "removed clock buffer $name, its $loads loads now on [$input getName]"
}
foreach { name master } $::env(ECO_CLOCK_MASTERS) {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } { utl::error FLW 981 "no clock cell $name to swap" }
  set from [[$inst getMaster] getName]
  if { ![string match BUF* $from] || ![string match BUF* $master] || [[ord::get_db] findMaster $master] eq "NULL" } {
    utl::error FLW 982 "$name ($from) can not take $master: both must be buffers of the kit"
  }
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster $master]
  $inst setDoNotTouch $touch
  puts "clock cell $name from $from to $master"
}

# Split a clock net: ECO_CLOCK_SPLIT names a buffer, the masters of a chain
# of new buffers fed from the same net (joined by commas, the one nearest
# that net first), their place (x and y in um), and the loads that move to
# the chain's output.
if { [info exists ::env(ECO_CLOCK_SPLIT)] && [llength $::env(ECO_CLOCK_SPLIT)] } {
  set loads [lassign $::env(ECO_CLOCK_SPLIT) name masters x y]
  set buffer [$block findInst $name]
  if { $buffer eq "NULL" } { utl::error FLW 983 "no clock buffer $name to split" }
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  set dbu [$block getDbUnitsPerMicron]
  set feed $input
  set index 0
  foreach master [split $masters ,] {
    set twin [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_split_$index]
    set net [odb::dbNet_create $block [$output getName]_split_$index]
    $net setSigType CLOCK
    [$twin findITerm A] connect $feed
    [$twin findITerm Y] connect $net
    $twin setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
    $twin setPlacementStatus PLACED
    lappend ::eco_touched $twin
    set feed $net
    incr index
  }
  foreach load $loads {
    set inst [$block findInst $load]
    if { $inst eq "NULL" } { utl::error FLW 984 "no load $load of $name" }
    set moved 0
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq [$output getName] } {
        set touch [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        $inst setDoNotTouch $touch
        set moved 1
      }
    }
    if { !$moved } { utl::error FLW 985 "$load is not a load of $name" }
  }
  lappend ::eco_touched $buffer
  foreach iterm [$input getITerms] {
    if { [$iterm isOutputSignal] } { lappend ::eco_touched [$iterm getInst] }
  }
  puts "split [$output getName]: [llength $loads] loads moved behind $masters at ($x, $y)"
}

