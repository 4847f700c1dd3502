# slc_top, functional mode (test_mode = 0, scan_en = 0); times in ps, loads in fF

# clocks
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# mode
# Functional mode: the reset synchronizers are not bypassed.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: flops take D, and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 5 [get_ports -filter "direction == output" res*]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The queue macros have a typical view only.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# clients
set client_inputs [get_ports {req*_valid req*_addr* req*_part* req*_op* req*_id*}]
set_input_delay {*}$core_edge -max 625 $client_inputs
set_input_delay {*}$core_edge -min 0 $client_inputs
set_output_delay {*}$core_edge -max 625 [get_ports req*_ready]
set_output_delay {*}$core_edge -min 0 [get_ports req*_ready]

# result links
set_input_delay {*}$core_edge -max 500 [get_ports res*_ready]
set_input_delay {*}$core_edge -min 0 [get_ports res*_ready]
set result_outputs [get_ports -filter "direction == output" res*]
set_output_delay {*}$core_edge -max 500 $result_outputs
set_output_delay {*}$core_edge -min 0 $result_outputs

# Bit 0 of the set field on the pipe-0 result link of each slice is the
# pipe's index, which the slice ties low (a TIELO cell in its netlist). The
# slice's timing view has no arc to a tied output, so without this the timer
# would leave these four ports unconstrained; in the slice's own run the tie
# cell makes them constant.
set_case_analysis 0 [get_ports {res0_set[0] res2_set[0] res4_set[0] res6_set[0]}]

# register ring
set_input_delay {*}$ring_edge -max 4500 [get_ports ring_in_*]
set_input_delay {*}$ring_edge -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_edge -max 4500 [get_ports ring_out_*]
set_output_delay {*}$ring_edge -min 0 [get_ports ring_out_*]

# test ports
# Chains 0 to 7 run on clk, chain 8 on ring_clk.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_edge -max 625 [get_ports scan_en]
set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
set_input_delay {*}$core_edge -max 625 $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_input_delay {*}$ring_edge -max 625 [get_ports {scan_in[8]}]
set_input_delay {*}$ring_edge -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$core_edge -max 625 $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_output_delay {*}$ring_edge -max 625 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_edge -min 0 [get_ports {scan_out[8]}]
# A core chain enters its slice straight from scan_in, which the slice's first
# scan flop ignores while scan_en is low, and the tester drives scan_in only
# in shift mode. Hold stays timed.
set_false_path -setup -from $core_scan_in

# resets
# Both resets are asserted asynchronously and released through a reset
# synchronizer in each domain, so their paths are bounded, not timed.
set reset_ports [get_ports {rst_n ring_rst_n}]
set_max_delay 1250 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# ring and core crossings
# Ring writes and status copies cross by request and acknowledge through
# two-flop synchronizers, with the data held stable, so a path between the
# domains needs only a bound of one core period.
set ring_registers [all_registers -clock ring_clk]
set core_registers [all_registers -clock clk]
set_max_delay 1250 -ignore_clock_latency -from $ring_registers -to $core_registers
set_max_delay 1250 -ignore_clock_latency -from $core_registers -to $ring_registers
# The receiving synchronizer samples a held value, so there is no hold relation
# between the domains.
set_false_path -hold -from $ring_registers -to $core_registers
set_false_path -hold -from $core_registers -to $ring_registers

# reset gating inside the slices
# Each slice's rst_n gates its result valids and its credit, flush_ack and
# parity_error outputs without a register, and the slice's own constraints cut
# those arcs. The same arcs are cut here, for the reason given there: the
# gated outputs are already 0 from the second edge of a reset and stay 0 as
# it ends, and when rst_n falls the top's result ports and the registers that
# sample the other outputs drop with the same reset (make reset-gate proves
# both halves on the slice).
set slice_reset_pins [get_pins {u_slice*/rst_n}]
set slice_gated_pins [get_pins {u_slice*/res0_valid u_slice*/res1_valid u_slice*/p*_credit u_slice*/p*_flush_ack u_slice*/p*_parity_error}]
set_false_path -through $slice_reset_pins -through $slice_gated_pins
