# Top constraints behind the clock tree

# Give the early and late clock arrival at a register's clock pin
proc reference_arrival { pin scene } {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if { ![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    utl::error FLW 961 "no rising clock arrival at [get_full_name $pin] at the $scene corner"
  }
  return [list $early $late]
}

# Count output budgets as sign-off does
# Behind a reference pin, sign-off's timer times an output's setup against
# the reference register's late clock arrival and its hold against the
# early one. The layout tool's timer takes them the other way round, which
# read the MAC outputs 65 ps short at SS. Each output delay is therefore
# moved by the reference register's spread from early to late, at the
# corner where its check binds: slow for -max and fast for -min.
rename set_output_delay set_output_delay_as_written
proc set_output_delay { args } {
  set at [lsearch -exact $args -reference_pin]
  if { $at < 0 } {
    return [set_output_delay_as_written {*}$args]
  }
  if { "-max" in $args } {
    set scene slow
    set sign -1
  } elseif { "-min" in $args } {
    set scene fast
    set sign 1
  } else {
    utl::error FLW 962 "set_output_delay with a reference pin needs -max or -min: $args"
  }
  lassign [reference_arrival [lindex $args $at+1] $scene] early late
  lset args end-1 [expr { [lindex $args end-1] + $sign * ($late - $early) }]
  set_output_delay_as_written {*}$args
}

# Read the constraints again with the tree built
# The port budgets then count from the registers' mean clock arrival, so
# each stage reads them once its wires are estimated. The stage's written
# copy keeps the delays but not their reference pin.
set ::clock_tree_built 1
source $::env(TOP_SDC)
rename set_output_delay {}
rename set_output_delay_as_written set_output_delay
set_propagated_clock [all_clocks]
puts "constraints read behind the tree"

# Drop the scan controls' paths into ring_clk in the flow's own mode
# That mode times scan_en and test_mode on clk alone, and the one-cycle bound
# from clk to ring_clk, which ignores clock latency, would then count their
# input delay from the registers' mean arrival of about 480 ps. Sign-off's
# shift mode times scan_en into the ring_clk registers on ring_clk instead,
# and test_mode is constant in each sign-off mode.
if { [info exists ::env(SDC_MODE)] && $::env(SDC_MODE) eq "flow" } {
  set_false_path -from [get_ports {scan_en test_mode}] -to [get_clocks ring_clk]
}
