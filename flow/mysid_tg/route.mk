# Top settings from the clock tree on

# Clock tree
# The flow's repair after the tree is skipped. The top's own hook feeds the
# partitions from a trunk of their own, delays the register tree at its root
# to the partitions' total insertion, reads the constraints again with the
# tree built and then repairs.
export PRE_CTS_TCL = $(TOP_SCRIPTS)/cts_prepare.tcl
export POST_CTS_TCL = $(TOP_SCRIPTS)/cts_balance.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC = $(PROJECT_ROOT)/constraints/$(DESIGN_NAME).sdc

# Partition trunk and root chain
# Each branch chooses its repeaters, up to five delay buffers and its last
# buffer from these lists. The delay buffers are of the low threshold
# alone: a regular-threshold delay buffer adds 1.94 times as much at SS as
# at FF and a low-threshold one 1.72 times (sign-off extraction of the
# release run of 1.4), and the engines' insertion already shrinks more from
# SS to FF than the builder's, so a branch of regular delay buffers leaves
# its engine the earliest partition at FF. Engines 2 and 3, nearer the
# middle, took three of them where they need four of the low threshold. The partitions aim 20 ps after the top's
# registers on placement estimates, because the global routes lengthen the
# top's tree by about 15 ps and the scan inputs of the north engines, which
# cross a south engine from their ports, need a few more. The branches are
# chosen together, against targets up to TOP_PARTITION_REACH ps from that
# aim at each corner, so that the partitions keep to one another first.
export TOP_TRUNK_BUFFER = BUFx12f_ASAP7_75t_L
export TOP_PARTITION_BUFFER = BUFx6f_ASAP7_75t_R
export TOP_TRUNK_SPACING = 60
export TOP_PARTITION_BUFFER_SIZES = BUFx12f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L \
  BUFx2_ASAP7_75t_L BUFx6f_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R
export TOP_BRANCH_BUFFERS = BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_R
export TOP_BRANCH_DELAY_BUFFERS = BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L
export TOP_ROOT_BUFFER = BUFx4_ASAP7_75t_R
export TOP_ROOT_BUFFERS_MAX = 12
export TOP_ROOT_BUFFER_GAIN = 3
export TOP_BRANCH_DELAY_MAX = 5
export TOP_PARTITION_AIM = 20
export TOP_PARTITION_REACH = 12
# The builder's view is read 4.6 ps later at SS and 2.5 ps later at FF
# than it states (view_insertion.tcl gives the reason).
export TOP_INSERTION_OFFSET = mysid_builder 4.6 2.5

# Repair at both corners
# Hold is repaired to 11 ps beyond the 5 ps uncertainty, as in the
# partitions, because sign-off counts the port delays from a reference
# register of its own at each corner. A tenth of each limit is kept in hand
# for the extracted wires.
export HOLD_SLACK_MARGIN = 11
export SLEW_MARGIN = 10
export CAP_MARGIN = 10

# Global route
# The upper layers keep a twentieth of their tracks in reserve, against
# the platform's quarter, to keep the spine's nets from detouring.
export PRE_GLOBAL_ROUTE_TCL = $(TOP_SCRIPTS)/grt_prepare.tcl
export TOP_UPPER_LAYER_ADJUSTMENT = 0.05
export POST_GLOBAL_ROUTE_TCL = $(TOP_SCRIPTS)/grt_repair.tcl

# Register tree balance on the global routes
# A group of the top's flops more than 10 ps ahead of their mean gets one
# of these delay buffers ahead of its clock gate or leaf buffer. The
# quickest of them adds about 15 ps at SS.
export TOP_TREE_EARLY = 10
export TOP_TREE_DELAY_BUFFERS = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L \
  BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R

# Clock trim on the global routes, as in the partitions
# The window of 18 ps keeps 8 ps of the top's 26 ps share for detailed
# routing and the B0 ECO. The top's blocks are partitions, not SRAMs.
export CLOCK_TRIM_CLOCK = clk
export CLOCK_TRIM_SPREAD = 18
export CLOCK_TRIM_SRAMS = 0
export CLOCK_TRIM_SLEW = 45
export CLOCK_TRIM_VT_ONLY = 0
export TOP_TRIM_PARTITION_BUFFERS = BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L \
  BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L \
  BUFx16f_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R \
  BUFx5_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R
export TOP_TRIM_BRANCH_BUFFERS = BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L \
  BUFx16f_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx10_ASAP7_75t_R
export CLOCK_TRIM_GATES = ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R \
  ICGx5_ASAP7_75t_R ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
export CLOCK_TRIM_BUFFERS = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
  BUFx16f_ASAP7_75t_L BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R

# Finishing
# The partitions' layouts are merged into the top's GDS. The SRAM views
# inside them have no layout.
export ADDITIONAL_GDS = $(PROJECT_ROOT)/build/mysid_engine/results/asap7/mysid_engine/base/6_final.gds \
  $(PROJECT_ROOT)/build/mysid_builder/results/asap7/mysid_builder/base/6_final.gds
export GDS_ALLOW_EMPTY = fakeram.*
