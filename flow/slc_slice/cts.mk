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

# Hold margin
# 6 ps covers the 4 to 6 ps by which hold inside a block reads worse in flat
# timing. With 10 ps, hold repair after global routing had 664 endpoints to
# pad one buffer at a time, against 267 with 6.
export HOLD_SLACK_MARGIN = 6
