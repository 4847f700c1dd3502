# slc_slice: ORFS configuration, read by the root Makefile through DESIGN_CONFIG

export DESIGN_NAME = slc_slice
export DESIGN_NICKNAME = slc_slice
SLICE_BUILD = $(SLC_ROOT)/build/slc_slice
SLICE_FLOW = $(SLC_ROOT)/flow/slc_slice

include $(SLC_ROOT)/flow/common/asap7.mk

# Sources and constraints
export VERILOG_FILES = $(SLC_SLICE_RTL)
export SDC_FILE = $(SLICE_FLOW)/flow.sdc
export SLC_SDC = $(SLICE_FLOW)/flow.sdc
export SLC_SCAN_CHAINS = 2

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# Synthesis
# The RTL gates its wide registers itself, and under a hundred flops with an
# enable are left, so synthesis adds no clock gates of its own.
export SYNTH_HIERARCHICAL = 0
export SLC_CLOCKGATE_MIN_BITS = 0

# Floorplan: outline and keep-outs from the generated floorplan, macros and
# pins by its scripts
-include $(SLICE_BUILD)/floorplan/floorplan.mk
export MACRO_PLACEMENT_TCL = $(SLICE_BUILD)/floorplan/macros.tcl
export PRE_IO_PLACEMENT_TCL = $(SLICE_BUILD)/floorplan/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PDN_TCL = $(SLICE_FLOW)/pdn.tcl

# Scan: flops swapped after the floorplan, chains stitched by location after
# the first placement
export POST_FLOORPLAN_TCL = $(SLC_ROOT)/flow/scripts/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SLC_ROOT)/flow/scripts/scan_stitch.tcl

# Placement
export PLACE_DENSITY = 0.50
export POST_DETAIL_PLACE_TCL = $(SLC_ROOT)/flow/scripts/post_place.tcl
export MAX_ROUTING_LAYER = M6

# Clock tree and the repairs after it, in a file of their own so that a
# change there reruns the flow from the tree on
include $(SLICE_FLOW)/cts.mk
