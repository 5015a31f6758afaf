# Template and buffer columns

source [file dirname [info script]]/../scripts/macro_tracks.tcl

# Find the macros of each column and order them by their number
set block [ord::get_db_block]
set columns [dict create template {} buffer {}]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } { continue }
  if { ![regexp {(template|buffer)\W*(\d+)} [$inst getName] -> column index] } {
    utl::error FLW 903 "macro [$inst getName] belongs to no column"
  }
  dict lappend columns $column [list $index $inst]
}
dict for { column macros } $columns {
  if { [llength $macros] != 4 } {
    utl::error FLW 904 "found [llength $macros] $column macros, expected 4"
  }
  dict set columns $column [lsort -integer -index 0 $macros]
}

# Read the core and the macro size in microns
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr { [$core xMin] / double($dbu) }]
set core_right [expr { [$core xMax] / double($dbu) }]
set core_top [expr { [$core yMax] / double($dbu) }]
set core_bottom [expr { [$core yMin] / double($dbu) }]
set master [[lindex [dict get $columns template] 0 1] getMaster]
set width [expr { [$master getWidth] / double($dbu) }]
set height [expr { [$master getHeight] / double($dbu) }]
set halo [expr { round([lindex $::env(MACRO_PLACE_HALO) 0] * $dbu) }]

# Stack each column in two pairs, 0 and 1 at the top, 2 and 3 at the bottom
# The gap between the pairs is where the descriptor pins enter on the west
# edge. The macros of a pair stand two rows apart, inside their halos, so
# no row is cut between them.
set pair_gap 0.54
set bottoms [list \
  [pin_track_y $master [expr { $core_top - $height }] down] \
  [pin_track_y $master [expr { $core_top - 2 * $height - $pair_gap }] down] \
  [pin_track_y $master [expr { $core_bottom + $height + $pair_gap }] up] \
  [pin_track_y $master $core_bottom up]]

# Place the template column on the west edge, pins east (MY)
# Place the buffer column east of the logic, pins west (R0), leaving the
# MAC strip between it and the east edge.
set buffer_left [expr { $core_right - $::env(MAC_STRIP_WIDTH) - $width }]
foreach { column left orientation } [list template $core_left MY buffer $buffer_left R0] {
  foreach macro [dict get $columns $column] bottom $bottoms {
    lassign $macro index inst
    set x [expr { round($left * 1000) / 1000.0 }]
    set y [expr { round($bottom * 1000) / 1000.0 }]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo $halo $halo $halo
    puts "$column $index [$inst getName] at $x $y $orientation"
  }
}

# Keep global placement out of the channel between the buffer pairs
# Filled with logic, the channel's mouth overflows in the global route with
# the wires that enter the buffer pins. The blockage is soft, so repair
# buffers can still go there.
set halo_um [lindex $::env(MACRO_PLACE_HALO) 0]
set buffer_right [expr { $buffer_left + $width }]
set channel_bottom [expr { [lindex $bottoms 2] + $height }]
set channel_top [lindex $bottoms 1]
create_blockage -soft -region [list [expr { $buffer_left - $halo_um }] $channel_bottom \
  [expr { $buffer_right + $halo_um }] $channel_top]

# Leave room in front of the SRAM pin edges
# Global placement keeps a strip of 4 um clear beside each pin edge, so
# the pin wires find tracks. Repair and later changes can still use it.
# A partial blockage would do the same, but the taps under it fail the
# placement check.
set room 4.0
create_blockage -soft -region [list [expr { $buffer_left - $halo_um - $room }] $core_bottom \
  [expr { $buffer_left - $halo_um }] $core_top]
set template_right [expr { $core_left + $width + $halo_um }]
foreach { low high } [list [lindex $bottoms 3] [expr { [lindex $bottoms 2] + $height }] \
  [lindex $bottoms 1] [expr { [lindex $bottoms 0] + $height }]] {
  create_blockage -soft -region [list $template_right $low [expr { $template_right + $room }] $high]
}
puts "blocked the buffer channel and the strips in front of the SRAM pins"
