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

# In test mode the tester drives rst_n in step with clk, and the reset
# synchronizers pass it straight to the registers' reset pins. Its hold and
# removal checks from the shift mode are kept here, so that they get repaired
# with the rest (they missed at sign-off in run slc_top_route_4). Its setup
# side is left to sign-off: in the functional mode rst_n is asynchronous and
# bounded at 1250 ps without clock latency, which a clocked input delay would
# turn into a miss of a whole insertion delay.
unset_path_exceptions -hold -from [get_ports rst_n]
set_input_delay {*}[at_mean_arrival clk] -max 625 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports rst_n]
set_false_path -setup -from [get_ports rst_n]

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

# Hold across the slices' edges
# Each slice view's arcs already carry the slice's own 5% late derate, and the
# top derates them again, so a slice output reaches a top register earlier
# than the view says: on run slc_top_route_5 the path from slice 1's idle
# output read +8.0 ps of hold through the view and -7.3 ps in flat timing,
# 15.4 ps apart in the slice's arc. The views' hold checks at the slice inputs
# read about 10 ps short of flat timing as well (lane 1 into slice 3's input
# FIFO, +7.1 ps against -2.6 ps). The flow therefore times the slices' arcs
# 10% early and their clock pins with 10 ps more hold uncertainty, so that
# its hold repair covers what flat timing finds. Setup is left as it is.
set slice_cells [get_cells -filter "ref_name == slc_slice" *]
set_timing_derate -early -cell_delay 0.90 $slice_cells
set_clock_uncertainty -hold 20 [get_pins -of_objects $slice_cells -filter "lib_pin_name == clk"]
