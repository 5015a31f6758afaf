# Top timing, clock and transition report of a stage

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set stage [file rootname $::env(REPORT_DB)]
set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "report of $stage with $::env(REPORT_PARASITICS) parasitics"

# Read the parasitics
# Estimates come from the extraction rules, as in the partitions' reports.
# Extracted wires are read once for each corner, since a single read left
# the fast corner's hold a few picoseconds off.
source $::env(ESTIMATE_RULES_TCL)
estimates_from_rules
switch $::env(REPORT_PARASITICS) {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  extraction {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/$stage.spef
    foreach corner { slow fast } {
      read_spef -corner $corner $::env(RESULTS_DIR)/$stage.spef
    }
  }
}

# Read the constraints on these wires
source $::env(TOP_SCRIPTS_DIR)/constraints_after_tree.tcl
source [file dirname [info script]]/view_insertion.tcl

# Report setup at the slow corner and hold at the fast one
puts "setup, slow corner"
report_worst_slack -max -digits 1
report_tns -max -digits 1
puts "hold, fast corner"
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -scenes slow -path_delay max -group_path_count 20 -format end > $reports/${stage}_setup_ends.rpt
report_checks -scenes slow -path_delay max -group_path_count 3 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 > $reports/${stage}_setup_paths.rpt
report_checks -scenes fast -path_delay min -group_path_count 20 -format end > $reports/${stage}_hold_ends.rpt
report_checks -scenes fast -path_delay min -group_path_count 3 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 > $reports/${stage}_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt

# List the partitions and their pins
set partitions {}
set partition_inputs {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } { continue }
  lappend partitions $inst
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL" } {
      lappend partition_inputs [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}

# Count hold endpoints by slack
# The bins of 0 to 5 and 5 to 10 ps are the endpoints that a hold
# uncertainty of 10 ps would break.
set bins [dict create missed 0 0_to_5 0 5_to_10 0 10_up 0]
set partition_worst ""
set endpoints [concat [all_registers -data_pins] [all_outputs] $partition_inputs]
set seen [dict create]
foreach pin $endpoints {
  set name [get_full_name $pin]
  if { [dict exists $seen $name] } { continue }
  dict set seen $name 1
  set slack [get_property $pin slack_min]
  if { $slack eq "" || abs($slack) > 1e6 } { continue }
  if { $slack < 0 } { dict incr bins missed } elseif { $slack < 5 } { dict incr bins 0_to_5 } \
    elseif { $slack < 10 } { dict incr bins 5_to_10 } else { dict incr bins 10_up }
}
foreach pin $partition_inputs {
  set slack [get_property $pin slack_min]
  if { $slack eq "" || abs($slack) > 1e6 } { continue }
  if { $partition_worst eq "" || $slack < $partition_worst } { set partition_worst $slack }
}
puts "hold endpoints: [dict get $bins missed] missed, [dict get $bins 0_to_5] at 0 to 5 ps,\
  [dict get $bins 5_to_10] at 5 to 10 ps, [dict get $bins 10_up] at 10 ps or more"
if { $partition_worst ne "" } {
  puts [format "worst partition input hold slack %.1f ps" $partition_worst]
}

# Count nets by transition
# Data nets count from 90 ps, where the B0 limit lies. Partition port nets
# are held to 90 ps already.
set slews [dict create]
set port_nets [dict create]
foreach inst [$block getInsts] {
  set macro [[$inst getMaster] isBlock]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } { continue }
    if { $macro } { dict set port_nets [$net getName] 1 }
    if { ![$iterm isInputSignal] } { continue }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if { [get_property $pin is_clock] } { continue }
    set slew [get_property $pin slew_max]
    set name [$net getName]
    if { ![dict exists $slews $name] || $slew > [dict get $slews $name] } { dict set slews $name $slew }
  }
}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set name [get_name $port]
  set slew [get_property $port slew_max]
  if { ![dict exists $slews $name] || $slew > [dict get $slews $name] } { dict set slews $name $slew }
}
set count_90 0
set count_120 0
set port_over 0
set worst_data 0
set worst_port 0
dict for { name slew } $slews {
  if { [dict exists $port_nets $name] } {
    set worst_port [expr { max($worst_port, $slew) }]
    if { $slew > 90 } { incr port_over }
    continue
  }
  set worst_data [expr { max($worst_data, $slew) }]
  if { $slew > 120 } { incr count_120 } elseif { $slew > 90 } { incr count_90 }
}
puts [format "data nets: %d from 90 to 120 ps, %d over 120 ps, worst %.1f ps" $count_90 $count_120 $worst_data]
puts [format "partition port nets: %d over 90 ps, worst %.1f ps" $port_over $worst_port]

# Measure the clock arrival at every level
# Each arrival is the mean of early and late. A partition's registers
# follow its clock pin by the insertion that its view session recorded.
proc clock_arrival { pin scene clock } {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if { [regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late] } {
    return [expr { ($early + $late) / 2.0 }]
  }
  return ""
}
foreach clock { clk ring_clk } {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if { ![get_property [get_property $pin instance] is_macro] } { lappend pins $pin }
  }
  dict set flop_pins $clock $pins
}
foreach scene { slow fast } {
  set times {}
  foreach pin [dict get $flop_pins clk] {
    set time [clock_arrival $pin $scene clk]
    if { $time ne "" } { lappend times $time }
  }
  set mean [expr { [tcl::mathop::+ {*}$times] / double([llength $times]) }]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts [format "clock at %s: %d top flops from %.1f to %.1f ps, mean %.1f, spread %.1f ps" \
    $scene [llength $times] $low $high $mean [expr { $high - $low }]]
  set all_low $low
  set all_high $high
  set partition_means {}
  foreach inst $partitions {
    set file [open $::env(VIEW_DIR)/[[$inst getMaster] getName]_$scene.clock]
    set insertion [read $file]
    close $file
    foreach key [dict keys $insertion] {
      if { [string match flop_* $key] || [string match sram_* $key] } {
        dict set insertion $key [view_insertion [[$inst getMaster] getName] $scene $key]
      }
    }
    set arrival [clock_arrival [get_pins [$inst getName]/clk] $scene clk]
    set inner_low [expr { $arrival + [dict get $insertion flop_min] }]
    set inner_mean [expr { $arrival + [dict get $insertion flop_mean] }]
    set inner_high [expr { $arrival + [dict get $insertion flop_max] }]
    foreach key { sram_min sram_max } {
      if { [dict exists $insertion $key] } {
        set inner_low [expr { min($inner_low, $arrival + [dict get $insertion $key]) }]
        set inner_high [expr { max($inner_high, $arrival + [dict get $insertion $key]) }]
      }
    }
    set all_low [expr { min($all_low, $inner_low) }]
    set all_high [expr { max($all_high, $inner_high) }]
    lappend partition_means $inner_mean
    puts [format "  %s pin at %.1f ps, its flops and SRAMs from %.1f to %.1f ps, mean %.1f (%+.1f ps from the top flops)" \
      [$inst getName] $arrival $inner_low $inner_high $inner_mean [expr { $inner_mean - $mean }]]
  }
  puts [format "  every level at %s: %.1f to %.1f ps, skew %.1f ps, partition means %.1f ps apart" \
    $scene $all_low $all_high [expr { $all_high - $all_low }] \
    [expr { [tcl::mathfunc::max {*}$partition_means] - [tcl::mathfunc::min {*}$partition_means] }]]
  set times {}
  foreach pin [dict get $flop_pins ring_clk] {
    set time [clock_arrival $pin $scene ring_clk]
    if { $time ne "" } { lappend times $time }
  }
  puts [format "  ring_clk at %s: %d flops from %.1f to %.1f ps" $scene [llength $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
report_clock_skew -scenes slow -digits 1
report_clock_skew -scenes fast -digits 1

# Find the worst clock transition
set clock_slew 0
set clock_slew_net none
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal] } { continue }
    set slew [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slew_max]
    if { $slew ne "" && $slew > $clock_slew } {
      set clock_slew $slew
      set clock_slew_net [$net getName]
    }
  }
}
puts [format "worst clock transition %.1f ps on %s" $clock_slew $clock_slew_net]

# Count cells, area and hold buffers
set cell_area 0
set hold_area 0
set hold_cells 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] ne "CORE" } { continue }
  set area [expr { [$master getWidth] * double([$master getHeight]) / $dbu / $dbu }]
  set cell_area [expr { $cell_area + $area }]
  incr cells
  if { [string match hold* [$inst getName]] } {
    set hold_area [expr { $hold_area + $area }]
    incr hold_cells
  }
}
puts [format "cells %d, cell area %.0f um2, hold buffers %d with %.0f um2 (%.1f%%)" \
  $cells $cell_area $hold_cells $hold_area [expr { 100.0 * $hold_area / $cell_area }]]
