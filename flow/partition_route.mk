# Partition settings from the clock tree on

# Clock tree
# The flow's repair after the tree is skipped. The partition's own hook
# hangs the SRAMs on the register tree, reads the constraints again with the
# tree built, so that port budgets count from the mean clock arrival, and
# then repairs. Buffers at the root, where a partition sets them, bring a
# fast tree up to the partition's share of the insertion delay.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export PARTITION_SCRIPTS = $(FLOW_SCRIPTS)
export CLOCK_ROOT_BUFFERS ?= 0
export CLOCK_ROOT_BUFFER = BUFx4_ASAP7_75t_R
export CLOCK_BUFFER_MASTERS ?=

# SRAM clocks
# Each SRAM is clocked through three buffers of its own from the register
# tree, aimed at 10 ps ahead of the flops that launch into it at the slow
# corner, with arrivals taken as the clock-tree check takes them and wires
# estimated from the extraction rules. The skew budget gives the SRAMs up
# to 20 ps. The tap alone landed up to 17 ps from the aim, so the middle
# and last buffers are then sized to it from the list, with the clock edge
# at their loads within the slew aim; the clock trim on the global routes
# sizes them to it once more.
export SRAM_TAP_BUFFER = BUFx12f_ASAP7_75t_R
export SRAM_CLOCK_BUFFER = BUFx12f_ASAP7_75t_R
export SRAM_CLOCK_LEAD = 10
export SRAM_TUNE_BUFFERS = BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R \
  BUFx4f_ASAP7_75t_R
export SRAM_CLOCK_SLEW = 40

# Timing repair at both corners
# Hold is repaired to 11 ps beyond the 5 ps uncertainty of the constraints.
# Sign-off reads up to 7 ps less on paths from the ports, because it counts
# their delays from a reference register of its own at each corner, and
# the specification asks for 5 ps. The SRAM inputs are repaired against
# 12 ps of uncertainty, so that they keep over 10 ps of slack.
export HOLD_SLACK_MARGIN = 11
export SRAM_HOLD_UNCERTAINTY = 12

# Clock trim on the global routes
# Clock gates and leaf buffers with a flop outside a window of 20 ps around
# the mean of all flops are resized to bring their flops into it, with their
# output edges within the slew aim, and the SRAMs' last two buffers to their
# aim. The window leaves 8 ps of the 28 ps share for what detailed routing
# and the B0 ECO may add.
export CLOCK_TRIM_CLOCK = clk
export CLOCK_TRIM_SPREAD = 20
export CLOCK_TRIM_SRAMS = 1
export CLOCK_TRIM_SLEW = 40
export CLOCK_TRIM_GATES = ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R \
  ICGx5_ASAP7_75t_R ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
export CLOCK_TRIM_BUFFERS = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
  BUFx16f_ASAP7_75t_L BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R

export CLOCK_TRIM_VT_ONLY = 0

# Clock trim on the routed partition, by threshold alone
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_trim.tcl

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/constraints_after_tree.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_repair.tcl

# Finishing
# The SRAM views have no layout, so they stay empty in the GDS.
export GDS_ALLOW_EMPTY = fakeram.*
