# Timing, clock and transition report of a stage

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set stage [file rootname $::env(REPORT_DB)]
set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "report of $stage with $::env(REPORT_PARASITICS) parasitics"

# Read the constraints behind the tree, without the SRAM hold margin
set ::env(SRAM_HOLD_UNCERTAINTY) 5
source $::env(PARTITION_SCRIPTS)/constraints_after_tree.tcl

# Read the parasitics
# Estimates come from the extraction rules.
source $::env(ESTIMATE_RULES_TCL)
estimates_from_rules
# Extracted wires are read once for each corner, since a single read left
# the fast corner's hold a few picoseconds off.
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

# Count hold endpoints by slack
# The bins of 0 to 5 and 5 to 10 ps are the endpoints that a hold
# uncertainty of 10 ps would break.
set bins [dict create missed 0 0_to_5 0 5_to_10 0 10_up 0]
set sram_worst ""
set srams [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } { dict set srams [$inst getName] 1 }
}
set endpoints [concat [all_registers -data_pins] [all_outputs]]
foreach pin $endpoints {
  set slack [get_property $pin slack_min]
  if { $slack eq "" || abs($slack) > 1e6 } { continue }
  if { $slack < 0 } { dict incr bins missed } elseif { $slack < 5 } { dict incr bins 0_to_5 } \
    elseif { $slack < 10 } { dict incr bins 5_to_10 } else { dict incr bins 10_up }
  if { [dict exists $srams [file dirname [get_full_name $pin]]] } {
    if { $sram_worst eq "" || $slack < $sram_worst } { set sram_worst $slack }
  }
}
puts "hold endpoints: [dict get $bins missed] missed, [dict get $bins 0_to_5] at 0 to 5 ps,\
  [dict get $bins 5_to_10] at 5 to 10 ps, [dict get $bins 10_up] at 10 ps or more"
if { $sram_worst ne "" } {
  puts [format "worst SRAM input hold slack %.1f ps" $sram_worst]
}

# Count nets by transition
# Data nets count from 90 ps, where the B0 limit lies. SRAM inputs and
# ports are held to 90 ps already.
set slews [dict create]
set sram_nets [dict create]
foreach inst [$block getInsts] {
  set macro [[$inst getMaster] isBlock]
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } { continue }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if { [get_property $pin is_clock] } { continue }
    set slew [get_property $pin slew_max]
    set name [$net getName]
    if { ![dict exists $slews $name] || $slew > [dict get $slews $name] } { dict set slews $name $slew }
    if { $macro } { dict set sram_nets $name 1 }
  }
}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set name [get_name $port]
  set slew [get_property $port slew_max]
  dict set sram_nets $name 1
  if { ![dict exists $slews $name] || $slew > [dict get $slews $name] } { dict set slews $name $slew }
}
set count_90 0
set count_120 0
set tight_over 0
set worst_data 0
set worst_tight 0
dict for { name slew } $slews {
  if { [dict exists $sram_nets $name] } {
    set worst_tight [expr { max($worst_tight, $slew) }]
    if { $slew > 90 } { incr tight_over }
    continue
  }
  set worst_data [expr { max($worst_data, $slew) }]
  if { $slew > 120 } { incr count_120 } elseif { $slew > 90 } { incr count_90 }
}
puts [format "data nets: %d from 90 to 120 ps, %d over 120 ps, worst %.1f ps" $count_90 $count_120 $worst_data]
puts [format "SRAM input and port nets: %d over 90 ps, worst %.1f ps" $tight_over $worst_tight]

# Measure the clock arrival at the flops and the SRAMs
# Each arrival is the mean of early and late at one corner, as the port
# budgets and the clock-tree check of sign-off take it. The figures are
# judged against the shares of the skew table, as that check judges them,
# but on this stage's parasitics: placement estimates after the tree,
# global-route estimates after global route, the flow's own extraction at
# the end.
proc clock_arrival { pin scene } {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if { [regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    return [expr { ($early + $late) / 2.0 }]
  }
  return ""
}

# Name the branch that clocks a pin: the first clock gate above it, or the
# ungated tree. Buffers and inverters are walked through.
proc clock_branch { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { $net eq "NULL" } { return unclocked }
    set driver ""
    foreach pin [$net getITerms] {
      if { [$pin isOutputSignal] } { set driver [$pin getInst] }
    }
    if { $driver eq "" } { return ungated }
    if { [string match ICG* [[$driver getMaster] getName]] } { return [$driver getName] }
    set input [$driver findITerm A]
    if { $input eq "NULL" } { return [$driver getName] }
    set net [$input getNet]
  }
  return unclocked
}
set spread_share $::env(CLOCK_SPREAD_SHARE)
set lead_share $::env(SRAM_LEAD_SHARE)
set flop_pins {}
set sram_pins {}
set branches [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [[$inst getMaster] isBlock] } {
    lappend sram_pins [get_pins [$inst getName]/clk]
  } elseif { [string match SDF* $master] || [string match DFF* $master] } {
    set pin [get_pins [$inst getName]/CLK]
    lappend flop_pins $pin
    dict lappend branches [clock_branch [$inst findITerm CLK]] $pin
  }
}

# Find the flops that launch into each SRAM, from its hold paths
set sram_flops [dict create]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } { continue }
  set flops [dict create]
  foreach path [find_timing_paths -to [get_pins [$inst getName]/*] -path_delay min \
    -group_path_count 5000 -endpoint_path_count 1] {
    set start [$block findInst [file dirname [get_full_name [get_property $path startpoint]]]]
    if { $start eq "NULL" || ![string match *DF* [[$start getMaster] getName]] } { continue }
    dict set flops [get_full_name [get_pins [$start getName]/CLK]] 1
  }
  dict set sram_flops [$inst getName] [dict keys $flops]
}
set over_share {}
foreach scene { slow fast } {
  set times {}
  set flop_time [dict create]
  foreach pin $flop_pins {
    set time [clock_arrival $pin $scene]
    if { $time ne "" } {
      lappend times $time
      dict set flop_time [get_full_name $pin] $time
    }
  }
  set mean [expr { [tcl::mathop::+ {*}$times] / double([llength $times]) }]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set spread [expr { $high - $low }]
  puts [format "clock at %s: %d flops from %.1f to %.1f ps, mean %.1f, spread %.1f ps against a share of %s ps" \
    $scene [llength $times] $low $high $mean $spread $spread_share]
  if { $spread > $spread_share } {
    lappend over_share [format "flop spread %.1f ps at %s" $spread $scene]
  }
  foreach pin $sram_pins {
    set time [clock_arrival $pin $scene]
    set sram [file dirname [get_full_name $pin]]
    set own {}
    foreach flop [dict get $sram_flops $sram] {
      if { [dict exists $flop_time $flop] } { lappend own [dict get $flop_time $flop] }
    }
    set own_mean [expr { [llength $own] ? [tcl::mathop::+ {*}$own] / double([llength $own]) : $mean }]
    set lead [expr { $own_mean - $time }]
    puts [format "  %s at %.1f ps, %.1f ps ahead of the mean flop, %.1f ps ahead of its %d launching flops" \
      $sram $time [expr { $mean - $time }] $lead [llength $own]]
    if { abs($lead) > $lead_share } {
      lappend over_share [format "%s lead %.1f ps at %s" $sram $lead $scene]
    }
  }
  # The branches, earliest first, with the place of each clock gate
  set rows {}
  dict for { branch pins } $branches {
    set own {}
    foreach pin $pins {
      if { [dict exists $flop_time [get_full_name $pin]] } { lappend own [dict get $flop_time [get_full_name $pin]] }
    }
    if { ![llength $own] } { continue }
    lappend rows [list [expr { [tcl::mathop::+ {*}$own] / double([llength $own]) }] $branch [llength $own] \
      [tcl::mathfunc::min {*}$own] [tcl::mathfunc::max {*}$own]]
  }
  foreach row [lsort -real -index 0 $rows] {
    lassign $row branch_mean branch count branch_low branch_high
    set place ""
    set gate [$block findInst $branch]
    if { $gate ne "NULL" } {
      lassign [$gate getLocation] gate_x gate_y
      set place [format ", gate at (%.1f, %.1f) um" [expr { $gate_x / double($dbu) }] [expr { $gate_y / double($dbu) }]]
    }
    puts [format "  branch %s: %d flops from %.1f to %.1f ps, mean %.1f%s" \
      $branch $count $branch_low $branch_high $branch_mean $place]
  }
}
if { [llength $over_share] } {
  puts "clock shares missed at this stage: [join $over_share {; }]"
} else {
  puts "clock shares met at this stage: flop spread within $spread_share ps and SRAM leads within $lead_share ps at both corners"
}
report_clock_skew -scenes slow -digits 1
report_clock_skew -scenes fast -digits 1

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
