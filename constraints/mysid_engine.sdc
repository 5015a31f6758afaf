# Session engine constraints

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
  default { error "mysid_engine.sdc: unknown mode '$mode' (func, shift or flow)" }
}

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The banks have a typical view only, so they take twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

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
# Timing views are written with SDC_DRIVER empty, because the view would
# otherwise count the clock port's driver into every arc.
set port_driver [mysid_setting SDC_DRIVER BUFx4_ASAP7_75t_R]
if {$port_driver ne ""} {
  set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
}
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# Limit transitions
# OpenSTA reads the pins of a propagated tree as data, so the clock limit binds
# only where a tool honors it. Sign-off's clock slew check holds the tree to
# 60 ps in any case.
set_max_transition 120 [current_design]
set_max_transition -clock_path 60 [all_clocks]

# Hold port nets to 90 ps
# Port nets and bank inputs are kept below the 90 ps that B0 will ask for.
# OpenSTA takes a limit on ports but not on instance pins, so the bank inputs
# get theirs from the max_transition of the banks' run-time Liberty copy.
set_max_transition 90 [all_inputs -no_clocks]
set_max_transition 90 [all_outputs]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Spine links
# Each port meets a register next to its pin, and so does the spine register
# at the far end in the top. The top's side gets 600 ps: its register (60 ps),
# up to 150 um of buffered spine wire between register stages and the 30 ps
# of clock skew between the levels. The engine keeps 941 - 30 - 600 = 311 ps
# for its own pin stage. rst_n is one of these links, since the top registers it.
set link_inputs [get_ports {rst_n cmd_valid cmd_data* cmd_enable desc_credit}]
set link_outputs [get_ports {cmd_credit cmd_dropped cmd_aborted desc_valid desc_data* desc_idle}]
set_input_delay {*}$core -max 600 $link_inputs
set_input_delay {*}$core -min 0 $link_inputs
set_output_delay {*}$core -max 600 $link_outputs
set_output_delay {*}$core -min 0 $link_outputs

# Scan chains
# In shift the top's scan pins have 4 ns, and the top's buffered wire from the
# south edge to the engine takes up to 500 ps more. In func the chains carry
# nothing and keep the spine budget.
set scan_delay [expr {$mode eq "shift" ? 4500 : 600}]
set_input_delay {*}$core -max $scan_delay [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max $scan_delay [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# Scan enable
# In shift scan_en has the scan pins' budget, 4 ns at the top's pin and up to
# 500 ps of the top's wire to the engine.
if {$mode eq "shift"} {
  set_input_delay {*}$core -max 4500 [get_ports scan_en]
  set_input_delay {*}$core -min 0 [get_ports scan_en]
}

# Time the scan controls in the flow
if {$mode eq "flow"} {
  set_input_delay {*}$core -max 600 [get_ports {scan_en test_mode}]
  set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]
  # scan_en and test_mode settle within one 10 ns shift cycle, so the flow
  # times their setup over ten core cycles.
  set_multicycle_path -setup 10 -from [get_ports {scan_en test_mode}]
  # Keep the hold check of scan_en and test_mode at the launching edge.
  set_multicycle_path -hold 9 -from [get_ports {scan_en test_mode}]
}
