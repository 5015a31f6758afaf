# Frame builder constraints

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
  default { error "mysid_builder.sdc: unknown mode '$mode' (func, shift or flow)" }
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

# The template and buffer macros have a typical view only, so they take twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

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
# Port nets and macro inputs are kept below the 90 ps that B0 will ask for.
# OpenSTA takes a limit on ports but not on instance pins, so the macro inputs
# get theirs from the max_transition of the macros' run-time Liberty copy.
set_max_transition 90 [all_inputs -no_clocks]
set_max_transition 90 [all_outputs]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Spine links
# Each port meets a register next to its pin, and so does the spine register
# at the far end in the top. The top's side gets 600 ps: its register (60 ps),
# up to 150 um of buffered spine wire between register stages and the 30 ps
# of clock skew between the levels. The builder keeps 941 - 30 - 600 = 311 ps
# for its own pin stage. rst_n is one of these links, since the top registers it.
set link_inputs [get_ports {rst_n desc_valid desc_data* tmpl_valid tmpl_index* tmpl_column* tmpl_info tmpl_data*}]
set link_outputs [get_ports {desc_credit stat_frame stat_frame_bytes* stat_idle}]
set_input_delay {*}$core -max 600 $link_inputs
set_input_delay {*}$core -min 0 $link_inputs
set_output_delay {*}$core -max 600 $link_outputs
set_output_delay {*}$core -min 0 $link_outputs

# MAC client bus
# The top's pins have 400 ps, and its port buffers and the east channel take
# up to 40 ps more. That leaves 941 - 30 - 440 = 471 ps inside the builder
# for mac_ready's gate into the output pointer flops.
# The outputs also carry the builder's clock lag behind the top's registers,
# from whose mean the top counts its budget: up to 55 ps of port buffer and
# wire and 45 ps of lag give 500 ps, and 411 ps are left for the output stage.
set mac_inputs [get_ports mac_ready]
set mac_outputs [get_ports {mac_valid mac_data* mac_start mac_end mac_empty*}]
set_input_delay {*}$core -max 440 $mac_inputs
# Pad mac_ready's hold inside the builder, on the branches that need it.
# At FF the builder's registers are clocked up to 60 ps after the top's, so
# data at the top's reference plus the top's 10 ps of wire come 50 ps before
# the builder's mean. Padded at the top pin, it delays the clock gate's enable.
set_input_delay {*}$core -min -50 $mac_inputs
set_output_delay {*}$core -max 500 $mac_outputs
set_output_delay {*}$core -min 0 $mac_outputs

# Scan chains
# In shift the top's scan pins have 4 ns, and the top's buffered wire from the
# south edge to the builder takes up to 500 ps more. In func the chains carry
# nothing and keep the spine budget.
set scan_delay [expr {$mode eq "shift" ? 4500 : 600}]
set_input_delay {*}$core -max $scan_delay [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max $scan_delay [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# Scan enable
# In shift scan_en has the scan pins' budget, 4 ns at the top's pin and up to
# 500 ps of the top's wire to the builder.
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
