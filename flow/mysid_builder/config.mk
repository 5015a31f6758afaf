# Frame builder layout settings

export DESIGN_NAME = mysid_builder
include $(dir $(lastword $(MAKEFILE_LIST)))../partition.mk

# Macros
export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS += $(MACRO_LIB_DIR)/fakeram7_64x256.lib

# Outline
# The height is the template column (4 x 46.8 um), two rows between the
# macros of each pair, the gap for the descriptor pins and a 0.54 um margin
# above and below. The width follows from the area:
#   cells after scan swap, placement and repair, taps included   A = 8,380 um2
#   room for them at 46%                                         A / 0.46 = 18,220 um2
#   a first outline with a 137.808 um core had 14,000 um2 of rows,
#   and rows run the full core height (203.04 um) between the
#   columns, so the core grows by 4,220 um2, that is 20.8 um,
#   to 158.6 um, rounded to 2,937 sites                          158.598 um
# The die adds a 1.08 um margin each side: 160.758 x 204.12 um.
export DIE_AREA = 0 0 160.758 204.12
export CORE_AREA = 1.08 0.54 159.678 203.58

# Scan chains
# The chains are stitched gate by gate. Stitched by location, 4,991 of the
# 11,011 shift steps crossed between clock branches, and hold repair put
# some 3,000 buffers on scan inputs to cover the skew between them.
export SCAN_CHAIN_ORDER = gate

# East strip for the MAC output registers, between the buffer column and the pins
# The strip is set after the scan swap, which rebuilds every register, and
# keeps a lane for the port buffers along the core edge.
export MAC_STRIP_WIDTH = 8.0
export MAC_PORT_LANE_WIDTH = 2.0
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/mysid_builder/mac_strip.tcl

# Clock tree
# With its wires and leaf clusters bounded, the tree of low-threshold
# buffers reaches about 300 ps at the slow corner on extracted wires. Its
# root buffer stands beside the clock pin, so that the pin drives a short
# net: without it the pin drove the long wire to the tree's first buffer
# (the builder's slowest clock net, 56.3 ps), the builder's timing view
# put its flops 7.7 ps later than flat timing did, and the top balanced to that missed its partition mismatch share
# (19.4 ps at SS). A low-threshold BUFx16f adds about 12 ps, where the
# regular BUFx4 of release 1.1 added 36 ps over the bounded tree (run
# record Builder clock branches).
export CLOCK_ROOT_BUFFERS = 1
export CLOCK_ROOT_BUFFER = BUFx16f_ASAP7_75t_L

# Transition and load repair
# The write data of the buffer column run up to 90 um along its west side,
# where the router takes them down to M3 and M2. A fifth is kept in hand
# against the extracted wires, where other partitions keep a tenth.
export SLEW_MARGIN = 20
