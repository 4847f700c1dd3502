# slc_slice: clock tree settings, included by config.mk

# Clock tree
# BUFx12 leaves with small clusters keep the clock-pin slew at the slow corner
# low enough for the 60 ps limit at typical. The tree builder balances the 46
# gated branches against the ungated one on its own (-balance_levels is
# obsolete here). The SRAM clock pins are taken off before the tree and hung
# on it after.
export PRE_CTS_TCL = $(SLC_ROOT)/flow/scripts/pre_cts.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list BUFx12_ASAP7_75t_L -sink_clustering_size 16 -sink_clustering_max_diameter 40

# The SRAMs are clocked this much ahead of the registers' mean (slow corner),
# see post_cts.tcl.
export SLC_MACRO_EARLY_PS = 120
# Registers whose clock-pin slew at the slow corner is over this get a buffer
# of their own (post_cts.tcl); the limit is 60 ps at typical.
export SLC_CLOCK_SLEW_PS = 55

# Setup margin
# Setup read 10 to 16 ps worse after detailed routing than at global route
# (run slc_slice_route_2), so repair after the tree and after global routing
# keeps 10 ps in hand.
export SETUP_SLACK_MARGIN = 10

# Hold margin
# Hold read up to 18 ps worse after detailed routing than at global route,
# on the tag macro inputs of pipe 1 (run slc_slice_route_2), so repair keeps
# 15 ps in hand. That also covers the 4 to 6 ps by which hold inside a block
# reads worse in flat timing.
export HOLD_SLACK_MARGIN = 15
