# Mysid-TG top constraints

# Read a setting from sign-off or the flow
proc mysid_setting {name default} {
  if {[info exists ::$name]} { return [set ::$name] }
  if {[info exists ::env($name)]} { return $::env($name) }
  return $default
}

# Pick the mode
# Sign-off names it in SIGNOFF_MODE. The flow sets SDC_MODE: func and shift as
# in sign-off, or flow, which leaves scan_en and test_mode free and times the
# core paths at the func period, so that repair also sees the shift paths.
set mode [mysid_setting SIGNOFF_MODE [mysid_setting SDC_MODE func]]
switch -- $mode {
  func    { set clk_period 941;   set scan_level 0;  set test_level 0 }
  shift   { set clk_period 10000; set scan_level {}; set test_level 1 }
  flow    { set clk_period 941;   set scan_level {}; set test_level {} }
  default { error "mysid_tg.sdc: unknown mode '$mode' (func, shift or flow)" }
}

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]

# Ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 5 [get_clocks ring_clk]

# Derate cells and nets
# The top holds no SRAM of its own, and the partitions' views cover every corner.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold the scan controls
# test_mode is static in each mode. scan_en is 0 in func and switches in
# shift, where it is timed against the scan budget below.
if {$test_level ne ""} {
  # Hold test_mode at 0 in func and 1 in shift, since the tester sets it once.
  set_case_analysis $test_level [get_ports test_mode]
}
if {$scan_level ne ""} {
  # Hold scan_en at 0 in func, where no chain shifts.
  set_case_analysis $scan_level [get_ports scan_en]
}

# Drive and load every port
set port_driver [mysid_setting SDC_DRIVER BUFx4_ASAP7_75t_R]
if {$port_driver ne ""} {
  set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
}
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# Limit transitions
# OpenSTA reads the pins of a propagated tree as data, so the clock limit binds
# only where a tool honors it. Sign-off's clock slew check holds the tree to
# 60 ps in any case. The top's nets into the partitions' pins get 90 ps from
# the max_transition of the partitions' run-time Liberty copies.
set_max_transition 120 [current_design]
set_max_transition -clock_path 60 [all_clocks]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Commands, west edge
set_input_delay {*}$core -max 480 [get_ports {cmd_valid cmd_data*}]
set_input_delay {*}$core -min 0 [get_ports {cmd_valid cmd_data*}]
set_output_delay {*}$core -max 480 [get_ports cmd_ready]
set_output_delay {*}$core -min 0 [get_ports cmd_ready]

# MAC client bus, east edge
set mac_outputs [get_ports {mac_valid mac_data* mac_start mac_end mac_empty*}]
set_input_delay {*}$core -max 400 [get_ports mac_ready]
set_input_delay {*}$core -min 0 [get_ports mac_ready]
set_output_delay {*}$core -max 400 $mac_outputs
set_output_delay {*}$core -min 0 $mac_outputs

# Register ring, south edge
set ring_inputs [get_ports {ring_in_valid ring_in_start ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_start ring_out_data*}]
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Scan chains, south edge
# The last chain holds the ring_clk flops and is timed on ring_clk, the others
# on clk. In func the chains carry nothing and keep the command budget.
set ring_chain [expr {[llength [get_ports scan_in*]] - 1}]
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < $ring_chain} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set scan_delay [expr {$mode eq "shift" ? 4000 : 480}]
set_input_delay {*}$core -max $scan_delay [get_ports $core_scan_inputs]
set_input_delay {*}$core -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core -max $scan_delay [get_ports $core_scan_outputs]
set_output_delay {*}$core -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$ring -max $scan_delay [get_ports "scan_in\[$ring_chain\]"]
set_input_delay {*}$ring -min 0 [get_ports "scan_in\[$ring_chain\]"]
set_output_delay {*}$ring -max $scan_delay [get_ports "scan_out\[$ring_chain\]"]
set_output_delay {*}$ring -min 0 [get_ports "scan_out\[$ring_chain\]"]

# Scan enable
# In shift scan_en has the scan pins' 4 ns. It reaches registers on both
# clocks, so it is timed against each clock on its own registers.
if {$mode eq "shift"} {
  set_input_delay {*}$core -max 4000 [get_ports scan_en]
  set_input_delay {*}$core -min 0 [get_ports scan_en]
  set_input_delay {*}$ring -max 4000 -add_delay [get_ports scan_en]
  set_input_delay {*}$ring -min 0 -add_delay [get_ports scan_en]
}

# Time the scan controls in the flow
if {$mode eq "flow"} {
  set_input_delay {*}$core -max 480 [get_ports {scan_en test_mode}]
  set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]
  # scan_en and test_mode settle within one 10 ns shift cycle, so the flow
  # times their setup over ten core cycles.
  set_multicycle_path -setup 10 -from [get_ports {scan_en test_mode}]
  # Keep the hold check of scan_en and test_mode at the launching edge.
  set_multicycle_path -hold 9 -from [get_ports {scan_en test_mode}]
}

# Asynchronous resets
# rst_n and ring_rst_n are asserted at any time and reach only the
# asynchronous stages of their reset synchronizers, which retime the release.

# Bound the core reset pin to one core cycle, since its timing has no clock.
set_max_delay -ignore_clock_latency 941 -from [get_ports rst_n]
# Drop hold on the core reset pin, which changes at any time.
set_false_path -hold -from [get_ports rst_n]

# Bound the ring reset pin to one core cycle, since its timing has no clock.
set_max_delay -ignore_clock_latency 941 -from [get_ports ring_rst_n]
# Drop hold on the ring reset pin, which changes at any time.
set_false_path -hold -from [get_ports ring_rst_n]

# Ring crossings
# Every path between clk and ring_clk ends in a two-flop synchronizer or in a
# register that a synchronized request or acknowledge enables, and the data of
# such a register is held until then. Each direction is bound to one core
# cycle, which is less than its strobe takes through the synchronizer.

# Bound ring words and requests into clk, behind mysid_sync or the request.
set_max_delay -ignore_clock_latency 941 -from [get_clocks ring_clk] -to [get_clocks clk]
# Drop hold into clk, since the clocks share no phase.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Bound status, acknowledge and counters into ring_clk, behind mysid_sync or the acknowledge.
set_max_delay -ignore_clock_latency 941 -from [get_clocks clk] -to [get_clocks ring_clk]
# Drop hold into ring_clk, since the clocks share no phase.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Scan enable in shift
# scan_en carries a delay on each clock, and the crossing bounds above would
# hold the other clock's delay to one core cycle. It settles once for a whole
# load, so its paths are bound to one shift cycle from the pin instead, which
# its 4 ns of input delay counts into. Hold keeps the input delays of each
# clock on that clock's registers.
if {$mode eq "shift"} {
  # Bound scan_en to one shift cycle, as it changes only between loads.
  set_max_delay -ignore_clock_latency 10000 -from [get_ports scan_en]
}
