# Signal wire estimate of the top, sourced after the platform's
# The routed top's signal wires carried 1.32 times the placement estimate's
# capacitance, because the router detours in the west strip (run
# slc_top_route_4). Repair before routing reads signal wires that much longer.
set_wire_rc -signal \
  -resistance [expr {3.23151E-02 * $::env(SLC_SIGNAL_RC_SCALE)}] \
  -capacitance [expr {1.73323E-01 * $::env(SLC_SIGNAL_RC_SCALE)}]
