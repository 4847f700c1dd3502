# slc_top: ORFS configuration, read through DESIGN_CONFIG by flow/common/orfs.sh

export DESIGN_NAME = slc_top
export DESIGN_NICKNAME = slc_top
TOP_BUILD = $(SLC_ROOT)/build/slc_top
TOP_FLOW = $(SLC_ROOT)/flow/slc_top

include $(SLC_ROOT)/flow/common/asap7.mk

# Given SLVT, a trial synthesis put 22% of the cells on it before any repair,
# close to the limit of a quarter, so the top keeps to LVT and RVT.
export ASAP7_USE_VT = LVT RVT

# Sources and constraints
export VERILOG_FILES = $(SLC_TOP_RTL)
export SDC_FILE = $(TOP_FLOW)/flow.sdc
export SLC_SDC = $(TOP_FLOW)/flow.sdc

# Macros: the hardened slice, from the slice flow, and the client queues.
# Synthesis keeps the slice a black box from its RTL ports, so that the top's
# netlist needs no slice views; the layout stages do.
export SYNTH_BLACKBOXES = slc_slice
TOP_SLICE_DIR = $(or $(SLC_SLICE_VIEWS),$(SLC_ROOT)/build/slc_slice/views)
QUEUE_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_LEFS = $(wildcard $(TOP_SLICE_DIR)/slc_slice.lef) $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(wildcard $(TOP_SLICE_DIR)/slc_slice_slow.lib) $(QUEUE_LIB)
export ADDITIONAL_GDS = $(wildcard $(TOP_SLICE_DIR)/slc_slice.gds)
# The slice's own macros are known to synthesis only so that it can parse the
# slice's RTL, which the top reads with the rest.
export ADDITIONAL_LIBS += $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(wildcard $(TOP_SLICE_DIR)/slc_slice_slow.lib) $(QUEUE_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(wildcard $(TOP_SLICE_DIR)/slc_slice_fast.lib) $(QUEUE_LIB)

# Clock insertion delay of the slice at SS, from its clock pin to the mean
# arrival at its registers (ps). The slice's views count it into every arc,
# and the top's tree feeds each slice that much ahead of the top's registers.
# The figure is sign-off's for the routed slice (run slc_slice_route_5).
export SLC_SLICE_INSERTION_PS = 380
# How much later the top's own tree reads on routed wires than on the
# placement estimate, against the slice spines (run slc_top_route_3e: 57 ps
# by the flow's measure, 87 ps from the latest slice pin on the extraction)
export SLC_TRUNK_ROUTED_LATE_PS = 60

# Floorplan: outline, macros, pins and keep-outs from scripts/floorplan_top.py.
# With the pins placed there, ORFS skips its own pin placement.
-include $(TOP_BUILD)/floorplan/slc_top_floorplan.mk
export FOOTPRINT_TCL = $(TOP_BUILD)/floorplan/slc_top_floorplan.tcl
# The platform assigns its own track script, so this one is an override.
override export MAKE_TRACKS = $(TOP_FLOW)/make_tracks.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
# Every macro is placed and locked by the floorplan script. The macro placer
# still runs, and its default halo of 10 um would leave the west strip no room.
export MACRO_PLACE_HALO = 2.16 2.16
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/reserve_m7.tcl
export MAX_ROUTING_LAYER = M7

# Scan: flops swapped after the floorplan, chains stitched after global placement
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/scan_replace.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/scan_stitch.tcl

# Placement
# The lane registers are placed beside their slice pins before global
# placement (place_lanes.tcl).
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW)/place_lanes.tcl
# Routability-driven placement counts the slices' blocked area as congestion:
# it doubled the cells' inflated area over 14 rounds without a better
# estimate, so the top relies on global routing for congestion instead.
# A target of 0.35, to spread the cells over the strip's empty west half,
# left the worst slack on global-route wires as it was and multiplied the TNS
# by five (trial 5a), since the lane and client logic then lay farther apart.
export PLACE_DENSITY = 0.60
export GPL_ROUTABILITY_DRIVEN = 0
# Stronger weights on the most critical nets pull the arbitration logic toward
# the client queues.
export GLOBAL_PLACEMENT_ARGS = -timing_driven_net_weight_max 5 -timing_driven_nets_percentage 20
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/place_repair.tcl
export ROUTING_LAYER_ADJUSTMENT = 0.25
# Scale of the signal wire estimate for repair before routing (set_rc.tcl)
export SLC_SIGNAL_RC_SCALE = 1.3

# Global route
# The flow's incremental route after repair did not end (runs slc_top_grt_2
# and slc_top_route_3g), so its repair is off and the top is repaired after
# the tree only. Repair on the parasitics of a trial global route did not
# work either (runs slc_top_route_3g to 3l), so setup and slew after routing
# are open.
export SKIP_INCREMENTAL_REPAIR = 1

# Clock tree
# As in the slice: BUFx12 leaves in clusters of at most 16 sinks and 40 um,
# and the queue macros hung on the tree after it is built. The slices' gates
# are taken off too and fed by spines of their own (post_cts.tcl).
export PRE_CTS_TCL = $(TOP_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list BUFx12_ASAP7_75t_L -sink_clustering_size 16 -sink_clustering_max_diameter 40
# The queue macros are clocked this much ahead of the registers' mean (slow
# corner), which pays their 50 ps of input hold.
export SLC_MACRO_EARLY_PS = 100
# The tree stage gives registers whose clock-pin slew at the slow corner is
# over SLC_CLOCK_SLEW_PS a buffer of their own behind their leaf, one stage
# deeper. At the top those registers came 67 ps after the others (run
# slc_top_route_4), so the stage leaves them, and the post-route ECO splits
# their leaf on extracted wires with a buffer beside the leaf buffer instead.
export SLC_CLOCK_SLEW_PS = 1000

# Repair margins
# The top is repaired after the tree only, and the slice read setup up to
# 16 ps and hold up to 18 ps worse after detailed routing than before it
# (run slc_slice_route_2), so the top keeps 10 ps of setup and 20 ps of hold
# in hand.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 20

# Detailed route
# The top routes without the V1 spacing of flow/scripts/v1_rule.tcl, which
# the slice's route takes. At the top the router counted 49,281 V1
# cut-spacing violations after its first iteration and still 36,969 after
# the second (none in run slc_top_route_5), and it would not have converged
# (run slc_top_route_6, stopped).
export PRE_DETAIL_ROUTE_TCL =
