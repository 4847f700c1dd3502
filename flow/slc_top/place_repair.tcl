# Setup repair of the placed top, run as POST_DETAIL_PLACE_TCL
# ORFS repairs setup only after the clock tree. The top's request, grant and
# queue-take loop spans the client queues and the pipe arbiters, so it is
# repaired here too, before the figures at placement are taken.

source $::env(SLC_ROOT)/flow/slc_top/set_rc.tcl
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1

# supplies of the cells that placement and repair added since the grid was built
global_connect
