# Layout tool options

# Clock tree
# The tree builder spends skew on timing unless -max_skew bounds it. The
# slew aim leaves room under the 60 ps clock limit for the routed wires.
LAYOUT_CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 30
LAYOUT_CLOCK_SLEW = 45

# Builder clock tree
# Regular-threshold buffers gave 370 ps of insertion over the builder's
# 11,000 flops, so its tree is built of low-threshold ones. Its long trunks
# reached 66 ps on the global routes with an aim of 45 ps, so it aims at 40.
# The wire between two cells of the tree is held to 60 um and each leaf
# cluster to 20 um across, as at the top: the branches behind the readout
# gates, each with 512 flops over 86 x 140 um, otherwise came out up to
# 15 ps later than the rest once extracted (run record Builder clock
# branches).
LAYOUT_CTS_ARGS_mysid_builder = -distance_between_buffers 60 -sink_clustering_max_diameter 20 \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
LAYOUT_CLOCK_SLEW_mysid_builder = 40

# Estimates for the clock measurements
# The layout scripts take the procedures that switch the wire estimates
# between the extraction rules and the platform's figures from this file.
LAYOUT_ESTIMATE_RULES = $(CURDIR)/tools/estimate_rules.tcl

# Settings handed to the layout flow of one partition
layout_flow_settings = CTS_ARGS="$(LAYOUT_CTS_ARGS) -max_slew $(or $(LAYOUT_CLOCK_SLEW_$(1)),$(LAYOUT_CLOCK_SLEW)) $(LAYOUT_CTS_ARGS_$(1))" \
  ESTIMATE_RULES_TCL=$(LAYOUT_ESTIMATE_RULES)
