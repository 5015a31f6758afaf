# MAC output strip

source $::env(PARTITION_SCRIPTS)/scan_swap.tcl

# Find the cells from each MAC output back to its register
# The registers keep only QN, so an inverter or buffer stands between each
# register and its pin. Holding that driver alone left every register where
# its inputs pulled it, some 60 um west of the pin across the buffer column,
# and repair then stacked buffers in front of the long wire.
set block [ord::get_db_block]
proc output_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { return [$iterm getInst] }
  }
  return NULL
}
set members {}
set registers 0
set open_ports {}
foreach bterm [$block getBTerms] {
  if { ![string match mac_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT" } { continue }
  set inst [output_driver [$bterm getNet]]
  while { $inst ne "NULL" } {
    lappend members $inst
    set master [[$inst getMaster] getName]
    if { [string match *DF* $master] } {
      incr registers
      break
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } { lappend inputs $iterm }
    }
    if { [llength $inputs] != 1 || ![regexp {^(INV|BUF)} $master] } {
      lappend open_ports [$bterm getName]
      break
    }
    set inst [output_driver [[lindex $inputs 0] getNet]]
  }
}
if { [llength $open_ports] } {
  utl::error FLW 905 "no register behind [llength $open_ports] MAC outputs: [lrange $open_ports 0 4]"
}

# Hold them in the east strip, next to their pins
# Legalization keeps every other cell out of the region, so the region stops
# short of the core edge. The lane left there takes the port buffers and the
# repair buffers of the output nets, which were otherwise pushed west of the
# buffer column.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_right [expr { [$core xMax] / double($dbu) }]
set strip_left [expr { round(($core_right - $::env(MAC_STRIP_WIDTH) + $::env(MACRO_ROWS_HALO_X)) * $dbu) }]
set strip_right [expr { round(($core_right - $::env(MAC_PORT_LANE_WIDTH)) * $dbu) }]
set region [odb::dbRegion_create $block mac_strip]
odb::dbBox_create $region $strip_left [$core yMin] $strip_right [$core yMax]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region mac_strip]
foreach inst [lsort -unique $members] {
  $group addInst $inst
}
puts "held $registers MAC output registers and [expr { [llength [lsort -unique $members]] - $registers }] port drivers in the east strip"
