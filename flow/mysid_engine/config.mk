# Session engine layout settings

export DESIGN_NAME = mysid_engine
include $(dir $(lastword $(MAKEFILE_LIST)))../partition.mk

# Macros
export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS += $(MACRO_LIB_DIR)/fakeram_256x128.lib

# Outline
# The height follows the bank (84 um), a 2 um halo, a channel for the port
# registers under the banks and a 0.54 um margin above and below, where the
# pins stand clear of the straps. The width follows from the area:
#   cells after scan swap, placement and repair, taps included   A = 2,420 um2
#   room for them at 54%                                         A / 0.54 = 4,480 um2
#   a first outline with a 111.672 um core had 3,655 um2 of rows,
#   and rows run the full core height (90.72 um) in the strips,
#   so the core grows by 825 um2, that is 9.1 um, to 120.8 um,
#   rounded up to 2,239 sites                                    120.906 um
# The die adds a 1.08 um margin each side: 123.066 x 92 um.
export DIE_AREA = 0 0 123.066 92.0
export CORE_AREA = 1.08 0.54 121.986 91.26

# Clock tree
# The tree alone reaches about 240 ps at the slow corner on extracted wires,
# under the partition's share of 250 to 300 ps. A buffer at its root adds
# some 40 ps.
export CLOCK_ROOT_BUFFERS = 1

# A clock gate on the root net gets a driver of its own before the SRAM
# clocks and the repair, so that the global router keeps the root net on
# the clock layers.
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/mysid_engine/clock_gates.tcl
