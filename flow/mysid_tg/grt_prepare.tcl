# Top global route preparation

# Read the constraints with the tree built, on placement estimates
# The clock wires are estimated on M5 as at the tree, so that the
# reference register of the port budgets is the one the tree was built for.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
source [file dirname [info script]]/constraints_after_tree.tcl

# Give the upper layers more of their tracks
# The spine between the engine rows carries every command and descriptor
# bus, and with the platform's quarter held back on each layer the global
# routes of the clock and data nets there detour by up to 150 um. The pin
# layers keep their reserve.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 $::env(TOP_UPPER_LAYER_ADJUSTMENT)
