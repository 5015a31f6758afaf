# B0 change counts and limits of each level

source [file dirname [info script]]/flat_design.tcl
source [file dirname [info script]]/clock_network.tcl

set eco_share $::env(CHECK_ECO_SHARE)

# Judge a B0 level against the B0 limits, where an A0 level only sizes the ECO
set judged [expr { $::env(CHECK_REVISION) eq "b0" }]
set slew_limit $::env(CHECK_DATA_SLEW_PS)
set failed 0

# List each level's copies
# The copies of a partition share one database, so a change that any copy
# needs is counted once, by its name inside the level.
set copies [dict create $top {}]
dict for { instance level } $parts {
  dict lappend copies $level $instance
}

proc local_name { name } {
  set holder [holder_of $name]
  expr { $holder eq $::top ? $name : [string range $name [string length $holder/] end] }
}

proc level_name { name } {
  set holder [holder_of $name]
  expr { $holder eq $::top ? $::top : [dict get $::parts $holder] }
}

# Count each level's instances
set instances [dict create]
dict for { level places } $copies {
  set pattern [expr { [llength $places] ? "[lindex $places 0]/*" : "*" }]
  set count 0
  foreach cell [get_cells $pattern] {
    if { ![dict exists $parts [get_full_name $cell]] } {
      incr count
    }
  }
  dict set instances $level $count
}

proc report_budget { level text } {
  set count [dict get $::instances $level]
  puts [format "%s: %s; the change budget is %d instances (%.0f%% of %d)" $level $text \
    [expr { int($::eco_share * $count) }] [expr { 100 * $::eco_share }] $count]
}

# Count data nets by transition at the slow corner
# Every net of the traced clock network is left out, including the nets
# between clock buffers, which reach no register clock pin.
if { $corner eq "slow" } {
  trace_clock_network
  set found [dict create]
  foreach level [dict keys $copies] {
    dict set found $level [dict create over_90 {} over_120 {} worst 0.0 worst_net none]
  }
  set nets [get_nets *]
  dict for { instance level } $parts {
    lappend nets {*}[get_nets $instance/*]
  }
  puts "reading the transitions of [llength $nets] nets"
  set data_nets 0
  set clock_nets 0
  foreach net $nets {
    set name [get_full_name $net]
    if { [dict exists $::clock_network_nets $name] } {
      incr clock_nets
      continue
    }
    set pins [get_pins -quiet -of_objects $net]
    set ports [get_ports -quiet -of_objects $net]
    if { [llength $pins] + [llength $ports] < 2 } {
      continue
    }
    incr data_nets
    set slew 0.0
    foreach pin $pins {
      if { ![get_property $pin is_hierarchical] } {
        set slew [expr { max($slew, [get_property $pin slew_max]) }]
      }
    }
    foreach port $ports {
      set slew [expr { max($slew, [get_property $port slew_max]) }]
    }
    set level [level_name $name]
    set counts [dict get $found $level]
    if { $slew > [dict get $counts worst] } {
      dict set counts worst $slew
      dict set counts worst_net [local_name $name]
    }
    if { $slew > 120 } {
      dict lappend counts over_120 [local_name $name]
    } elseif { $slew > 90 } {
      dict lappend counts over_90 [local_name $name]
    }
    dict set found $level $counts
  }
  puts "$data_nets data nets read, $clock_nets clock nets left out"
  dict for { level counts } $found {
    set over_90 [llength [lsort -unique [dict get $counts over_90]]]
    set over_120 [llength [lsort -unique [dict get $counts over_120]]]
    set worst [dict get $counts worst]
    if { $judged } {
      set ok [expr { $worst <= $slew_limit }]
      puts [format "%s  %s: %d data nets over %d ps at SS, worst %.1f ps at %s" [expr { $ok ? "PASS" : "FAIL" }] \
        $level [expr { $over_90 + $over_120 }] $slew_limit $worst [dict get $counts worst_net]]
      set failed [expr { $failed || !$ok }]
    } else {
      report_budget $level [format "%d data nets from 90 to 120 ps and %d over 120 ps at SS, worst %.1f ps at %s" \
        $over_90 $over_120 $worst [dict get $counts worst_net]]
    }
  }
}

# Count hold endpoints by slack at the fast corner
if { $corner eq "fast" } {
  set found [dict create]
  foreach level [dict keys $copies] {
    dict set found $level [dict create missed {} 0_to_5 {} 5_to_10 {} timed 0]
  }
  set endpoints [concat [all_registers -data_pins] [all_outputs]]
  puts "reading the hold slack of [llength $endpoints] endpoints"
  foreach pin $endpoints {
    set slack [get_property $pin slack_min]
    if { $slack eq "" || abs($slack) > 1e6 } {
      continue
    }
    set name [get_full_name $pin]
    set level [level_name $name]
    set counts [dict get $found $level]
    dict incr counts timed
    if { $slack < 0 } {
      dict lappend counts missed [local_name $name]
    } elseif { $slack < 5 } {
      dict lappend counts 0_to_5 [local_name $name]
    } elseif { $slack < 10 } {
      dict lappend counts 5_to_10 [local_name $name]
    }
    dict set found $level $counts
  }
  dict for { level counts } $found {
    if { ![dict get $counts timed] } {
      error "$level has no timed hold endpoint"
    }
    set missed [llength [lsort -unique [dict get $counts missed]]]
    if { $judged } {
      puts [format "%s  %s: %d of %d hold endpoints below 0 ps at FF" [expr { $missed ? "FAIL" : "PASS" }] \
        $level $missed [dict get $counts timed]]
      set failed [expr { $failed || $missed }]
    } else {
      report_budget $level [format "%d hold endpoints below 0 ps, %d from 0 to 5 ps and %d from 5 to 10 ps at FF, of %d" \
        $missed [llength [lsort -unique [dict get $counts 0_to_5]]] \
        [llength [lsort -unique [dict get $counts 5_to_10]]] [dict get $counts timed]]
    }
  }
}
exit $failed
