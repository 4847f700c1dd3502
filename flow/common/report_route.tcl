# Routed-design report: setup, hold and the clock tree from extracted
# parasitics with the functional SDC, and a picture. Run through ORFS's 'run'
# target, which gives the libraries and corners.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set out $::env(SLC_REPORT_DIR)
read_db $::env(SLC_REPORT_ODB)
set ::clock_tree_built 1
read_sdc $::env(SLC_REPORT_SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SLC_REPORT_SPEF)
}

# Slack at both corners
set timing [open $out/timing.rpt w]
foreach corner {slow fast} {
  puts $timing [format "corner %s: setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps" $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
    [worst_slack -corner $corner -min]]
}
close $timing
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $out/timing.rpt
report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded -digits 1 > $out/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt

# Clock tree
set clocks [open $out/clock.rpt w]
close $clocks
foreach corner {slow fast} {
  report_clock_skew -setup -corner $corner -digits 1 >> $out/clock.rpt
}
report_design_area
write_verilog $out/final.v

set endpoints [open $out/endpoints.rpt w]
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
  puts $endpoints "[format %8.1f [get_property $path slack]] [get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
}
close $endpoints

gui::show "source $::env(SLC_ROOT)/flow/common/save_image.tcl" false
