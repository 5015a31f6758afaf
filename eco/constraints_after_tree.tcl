# B0 partition constraints behind the clock tree

set eco_dir [file dirname [info script]]
source $eco_dir/../flow/scripts/constraints_after_tree.tcl
source $eco_dir/constraints/b0.sdc

# Raise the SRAM inputs' hold uncertainty by the same 5 ps
# An uncertainty set on a pin outranks the clock's, so the A0 figure on the
# SRAM clock pins would otherwise stay.
if { [llength $sram_clock_pins] } {
  set_clock_uncertainty -hold [expr { $::env(SRAM_HOLD_UNCERTAINTY) + 5 }] $sram_clock_pins
}
puts "B0 constraints read: 10 ps hold uncertainty, 90 ps data-net transition"
