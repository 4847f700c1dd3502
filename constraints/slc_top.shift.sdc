# slc_top, scan shift mode (test_mode = 1, scan_en free); times in ps, loads in fF

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# mode
# Test mode: each reset synchronizer passes its reset port through, so that the
# tester controls every reset directly.
set_case_analysis 1 [get_ports test_mode]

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

# scan
# Chains 0 to 7 run on clk, chain 8 on ring_clk.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_edge -max 4500 [get_ports scan_en]
set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
set_input_delay {*}$core_edge -max 4500 $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_input_delay {*}$ring_edge -max 4500 [get_ports {scan_in[8]}]
set_input_delay {*}$ring_edge -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$core_edge -max 4500 $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_output_delay {*}$ring_edge -max 4500 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_edge -min 0 [get_ports {scan_out[8]}]

# resets
# In test mode the tester drives both resets synchronously to their clocks.
set_input_delay {*}$core_edge -max 625 [get_ports rst_n]
set_input_delay {*}$core_edge -min 0 [get_ports rst_n]
set_input_delay {*}$ring_edge -max 625 [get_ports ring_rst_n]
set_input_delay {*}$ring_edge -min 0 [get_ports ring_rst_n]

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

# ring reset into the core domain
# Through the synchronizer bypass, ring_rst_n also reaches the core's copy of
# the ring reset and the core ends of the ring handshakes. The tester drives it
# in step with ring_clk and holds it over many core cycles, so into the core
# it crosses like the ring's data, with a bound of one core period and no
# hold or removal relation.
set_max_delay 1250 -ignore_clock_latency -from [get_ports ring_rst_n] -to $core_registers
set_false_path -hold -from [get_ports ring_rst_n] -to $core_registers
