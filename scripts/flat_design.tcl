# Flat design for the own timing checks

set started [clock seconds]
set top $::env(CHECK_TOP)
set corner $::env(CHECK_CORNER)
set reports $::env(CHECK_REPORTS)
file mkdir $reports

# Map partition instances to their levels
set parts [dict create]
foreach { instance level } $::env(CHECK_PARTS) {
  dict set parts $instance $level
}
set levels [lsort -unique [concat $top [dict values $parts]]]
puts "flat design of $top at the $corner corner, levels: $levels"

# Find each level's netlist and parasitics
# LEVEL and CORNER in the patterns stand for the level and the process
# corner (SS or FF) of the extraction.
set process [dict get { slow SS fast FF } $corner]
set netlist [dict create]
set parasitics [dict create]
foreach level $levels {
  dict set netlist $level [string map [list LEVEL $level CORNER $process] $::env(CHECK_NETLIST)]
  dict set parasitics $level [string map [list LEVEL $level CORNER $process] $::env(CHECK_PARASITICS)]
  foreach file [list [dict get $netlist $level] [dict get $parasitics $level]] {
    if { ![file exists $file] } {
      error "missing $file: $level has no final netlist and parasitics yet"
    }
  }
}
puts "netlists [join [dict values $netlist]]"
puts "parasitics [join [dict values $parasitics]]"

# Read one corner's cells
# The cells of every threshold are read, so that any flavour the repair
# chose will link. The SRAMs have a typical view only.
set cells $::env(PLATFORM_DIR)/lib/NLDM
foreach flavour { R L SL } {
  read_liberty $cells/asap7sc7p5t_INVBUF_${flavour}VT_${process}_nldm_220122.lib.gz
  read_liberty $cells/asap7sc7p5t_SIMPLE_${flavour}VT_${process}_nldm_211120.lib.gz
  read_liberty $cells/asap7sc7p5t_AO_${flavour}VT_${process}_nldm_211120.lib.gz
  read_liberty $cells/asap7sc7p5t_OA_${flavour}VT_${process}_nldm_211120.lib.gz
  read_liberty $cells/asap7sc7p5t_SEQ_${flavour}VT_${process}_nldm_220123.lib
}
foreach library $::env(CHECK_MACRO_LIBS) {
  read_liberty $library
}

# Link the levels
foreach level $levels {
  read_verilog [dict get $netlist $level]
}
link_design $top
puts "linked in [expr { [clock seconds] - $started }] s"
dict for { instance level } $parts {
  set cell [get_cells -quiet $instance]
  if { [llength $cell] != 1 || [get_property $cell ref_name] ne $level } {
    error "$top has no instance $instance of $level"
  }
}

# Name the partition instance, or the top, that holds an object
proc holder_of { name } {
  set head [lindex [split $name /] 0]
  if { [dict exists $::parts $head] && $head ne $name } {
    return $head
  }
  return $::top
}

# Read the parasitics of each level
read_spef [dict get $parasitics $top]
dict for { instance level } $parts {
  read_spef -path $instance [dict get $parasitics $level]
}
puts "parasitics read in [expr { [clock seconds] - $started }] s"

# Read the functional constraints behind the tree
set ::clock_tree_built 1
set ::SDC_MODE func
array unset ::env SIGNOFF_MODE
foreach sdc $::env(CHECK_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Set the revision's hold uncertainty on every clock
# The specification's figure replaces what the SDCs set, so that a B0 run
# holds 10 ps whatever its overlay says.
if { [info exists ::env(CHECK_HOLD_UNCERTAINTY_PS)] && $::env(CHECK_HOLD_UNCERTAINTY_PS) ne "" } {
  set_clock_uncertainty -hold $::env(CHECK_HOLD_UNCERTAINTY_PS) [all_clocks]
  puts "hold uncertainty $::env(CHECK_HOLD_UNCERTAINTY_PS) ps on [llength [all_clocks]] clocks"
}
puts "constraints [join $::env(CHECK_SDC)] read in [expr { [clock seconds] - $started }] s"

# Derate the SRAMs
# They have a typical view only, so they take 10% where the top's
# constraints give every cell 5%, as the partitions' constraints do.
foreach library [get_libs *] {
  foreach cell [get_lib_cells -quiet [get_name $library]/*] {
    if { [get_property $cell is_memory] } {
      set_timing_derate -early 0.90 -cell_delay $cell
      set_timing_derate -late 1.10 -cell_delay $cell
    }
  }
}

# Read the top's parasitics again
# OpenSTA times a port load that was set after the parasitics wrongly until
# they are read again, and the constraints set the port loads.
read_spef [dict get $parasitics $top]

# Check that every loaded net is annotated
# A driver without loads (an unused half-adder output or an unread input
# port) has no wires to read.
# OpenSTA reads a SPEF node NAME:N as a pin of an instance NAME before it
# tries a net NAME, so a net named like an instance loses its wires. It
# does not join a net's networks across a partition's pin either, so the
# far side of such a net is left out and only counted here.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
set boundary 0
set section ""
foreach line [split $annotation \n] {
  if { [regexp {^Found \d+ (partially )?unannotated drivers} $line -> partial] } {
    set section [expr { $partial ne "" ? "partial" : "none" }]
  } elseif { [regexp {^ (\S+)$} $line -> driver] } {
    if { $section eq "partial" } {
      continue
    }
    set pin [get_pins -quiet $driver]
    set net [expr { [llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $driver] }]
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if { ![llength $net] || [llength $loads] } {
      lappend unannotated $driver
    }
  } elseif { [regexp {^  (\S+)$} $line -> load] } {
    if { [holder_of $load] ne [holder_of $driver] } {
      incr boundary
    } else {
      lappend unannotated "$driver to $load"
    }
  }
}
if { [llength $unannotated] } {
  error "[llength $unannotated] loaded nets lack parasitics: [lrange $unannotated 0 9]"
}
puts "parasitics complete but for $boundary loads across a partition's pins"

puts "read in [expr { [clock seconds] - $started }] s"
