# Clock tree preparation

# Estimate clock wires on M5
# The platform's estimate (51 ohm/um) is that of the thin layers, and the
# tree's trunks are routed higher.
set_wire_rc -clock -layer M5
source $::env(ESTIMATE_RULES_TCL)

# Take the SRAM clock pins off the clock net
# The tree builder would put the SRAMs on a tree of their own, clocked far
# ahead of their flops. They are hung on the register tree once it stands.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } { continue }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if { $net eq "NULL" } {
    utl::error FLW 950 "SRAM [$inst getName] has no clock"
  }
  lappend ::sram_clock_pins [list $inst [$net getName]]
  $pin disconnect
}
puts "took [llength $::sram_clock_pins] SRAM clock pins off their nets"
