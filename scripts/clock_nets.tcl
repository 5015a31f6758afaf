# Transition of every clock net

source [file dirname [info script]]/flat_design.tcl
source [file dirname [info script]]/clock_network.tcl

set limit $::env(CHECK_CLOCK_SLEW_PS)

# Trace the clocks
set nets [trace_clock_network]
set counts $::clock_network_counts
set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
}
puts [format "clock network of %s (%s): %d nets through %d buffers, %d inverters, %d clock gates and %d other cells" \
  $top [join $clocks] [llength $nets] [dict get $counts buffers] [dict get $counts inverters] \
  [dict get $counts gates] [dict get $counts logic]]
puts [format "  ending at %d flop and %d SRAM clock pins, %d other register pins and %d ports" \
  [dict get $counts flops] [dict get $counts srams] [dict get $counts data_pins] [dict get $counts ports]]

# List every net by transition
proc by_slew { first second } {
  expr { [dict get $first slew] < [dict get $second slew] ? -1 : [dict get $first slew] > [dict get $second slew] }
}
set nets [lsort -decreasing -command by_slew $nets]
set report $reports/${top}_clock_nets.rpt
set channel [open $report w]
puts $channel [format "%-10s  %-6s  %-6s  %-50s %s" "transition" "limit" "loads" "net" "driver"]
foreach record $nets {
  puts $channel [format "%7.1f ps  %3d ps  %6d  %-50s %s (%s)" [dict get $record slew] $limit \
    [dict get $record loads] [dict get $record net] [dict get $record driver] [dict get $record cell]]
}
close $channel

# Show the worst nets
puts "worst clock nets at $process, limit $limit ps:"
foreach record [lrange $nets 0 9] {
  puts [format "  %6.1f ps  %s, driven by %s (%s)" [dict get $record slew] [dict get $record net] \
    [dict get $record driver] [dict get $record cell]]
}
puts "every clock net in $report"

# Judge the nets of each level's copy
# A partition timed alone gets the verdict line below only.
set holders [dict create]
foreach record $nets {
  dict lappend holders [holder_of [dict get $record net]] $record
}

# Count each level's clock cells by threshold
# The trims swap cells between thresholds, which track differently from
# SS to FF, so the mix is shown beside the transitions.
dict for { holder records } $holders {
  set flavours [dict create R 0 L 0 SL 0]
  foreach record $records {
    if { [regexp {_ASAP7_75t_(SL|R|L)$} [dict get $record cell] -> flavour] } {
      dict incr flavours $flavour
    }
  }
  set level [expr { $holder eq $top || ![dict size $parts] ? $top : "$holder, [dict get $parts $holder]" }]
  puts [format "clock cells of %s by threshold: %d regular, %d low, %d super-low" $level {*}[dict values $flavours]]
}

set over_total 0
dict for { holder records } $holders {
  set over 0
  foreach record $records {
    if { [dict get $record slew] > $limit } {
      incr over
    }
  }
  incr over_total $over
  if { ![dict size $parts] } {
    continue
  }
  set worst [lindex $records 0]
  set level [expr { $holder eq $top ? $top : "$holder, [dict get $parts $holder]" }]
  puts [format "%s  %s: %d of %d clock nets over %d ps at %s, worst %.1f ps at %s" [expr { $over ? "FAIL" : "PASS" }] \
    $level $over [llength $records] $limit $process [dict get $worst slew] [dict get $worst net]]
}
set worst [lindex $nets 0]
puts [format "%s  clock nets of %s: %d of %d over %d ps at %s, worst %.1f ps at %s" [expr { $over_total ? "FAIL" : "PASS" }] \
  $top $over_total [llength $nets] $limit $process [dict get $worst slew] [dict get $worst net]]
exit [expr { $over_total > 0 }]
