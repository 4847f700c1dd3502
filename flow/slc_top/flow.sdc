# Flow constraints: the functional mode with scan_en and test_mode free
source $::env(SLC_ROOT)/constraints/slc_top.func.sdc

# The flow times shift and capture paths together at the functional period,
# so that the scan chains get hold repair with the rest.
unset_case_analysis [get_ports scan_en]

# Held at a constant, test_mode would get neither a port buffer nor slew
# repair, and it reaches reset synchronizers 300 um apart.
unset_case_analysis [get_ports test_mode]

# scan_en and test_mode change only between shift bursts and test sessions,
# which run at 10 ns, eight core periods. Their setup is repaired against
# that, and their hold stays as it is.
# Both counts are in the capturing clock's periods (-end), so that the hold
# check of a ring_clk register stays at the launching edge; by default the
# hold count is in clk periods and put it 61 ns late.
set_multicycle_path -setup -end 8 -from [get_ports {scan_en test_mode}]
set_multicycle_path -hold -end 7 -from [get_ports {scan_en test_mode}]

# Slices clocked ahead of the top
# A slice's registers are clocked at the top's mean arrival, which the tree
# reaches by feeding the slice's clock pin SLC_SLICE_INSERTION_PS early. With
# ideal clocks the pin gets that latency, since the slice's views count the
# delay into every arc.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  unset_clock_latency [get_pins u_slice*/clk]
} else {
  set_clock_latency [expr {-$::env(SLC_SLICE_INSERTION_PS)}] [get_pins u_slice*/clk]
}
