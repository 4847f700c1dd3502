# Flat timing of slc_top across its hierarchy, in sta, for one corner
# (CORNER = slow or fast): the top netlist with each slice copy as the slice's
# own netlist, each with its extracted wires, clocks propagated. It also
# gives the clock skew between the registers at both ends of every path that
# crosses a slice's edge.

set platform $::env(FLOW_HOME)/platforms/asap7
proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set corner [setting CORNER slow]
set top_netlist [setting TOP_NETLIST build/slc_top/final.v]
set slice_netlist [setting SLICE_NETLIST build/slc_slice/final.v]
set top_spef [setting TOP_SPEF build/slc_top/final.spef]
set slice_spef [setting SLICE_SPEF build/slc_slice/final.spef]
set report_dir [setting REPORT_DIR build/flat]
foreach file [list $top_netlist $slice_netlist $top_spef $slice_spef] {
  if {![file exists $file]} {
    error "flat_timing: no file $file"
  }
}
file mkdir $report_dir
set process [dict get {slow SS fast FF} $corner]

# Libraries of the corner: every flavour either level uses, and the macros
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    set dated [expr {$group eq "INVBUF" ? "220122" : "211120"}]
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_${dated}.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
}
foreach macro {fakeregfile_64x64 fakeram_256x128 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_verilog $top_netlist
read_verilog $slice_netlist
link_design slc_top

# Extracted wires, the slices' under each copy's path
read_spef $top_spef
set slices [get_cells -filter "ref_name == slc_slice" *]
if {[llength $slices] != 4} {
  error "flat_timing: [llength $slices] slc_slice copies, expected 4"
}
foreach slice $slices {
  read_spef -path [get_full_name $slice] $slice_spef
}

set ::clock_tree_built 1
read_sdc constraints/slc_top.func.sdc
report_parasitic_annotation

# Slack
set out $report_dir/flat_$corner.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins} -digits 1 > $out
report_checks -path_delay min -group_path_count 10 -digits 1 >> $out
set worst_setup [sta::worst_slack -max]
set worst_hold [sta::worst_slack -min]
puts [format "flat_timing %s: setup worst slack %.1f ps, total negative slack %.1f ps" $corner \
  $worst_setup [sta::total_negative_slack -max]]
puts [format "flat_timing %s: hold worst slack %.1f ps, total negative slack %.1f ps" $corner \
  $worst_hold [sta::total_negative_slack -min]]

# Skew at the registers of paths across each slice's edge
# One slice at a time and the worst path to each endpoint: all paths at once
# (100,000) crashed sta.
set worst_early 0.0
set worst_late 0.0
set count 0
set pairs {}
set skew_out [open $report_dir/edge_skew_$corner.rpt w]
foreach slice $slices {
  set edge_pins {}
  foreach pin [get_pins -of_objects $slice] {
    set name [get_property $pin lib_pin_name]
    if {![string match clk $name] && ![string match scan_* $name] && ![string match rst_n $name]} {
      lappend edge_pins $pin
    }
  }
  foreach path [find_timing_paths -through $edge_pins -path_delay max -group_path_count 3000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    # A register path starts at the flop's output, so the launch clock is
    # read at the clock pin of the same instance. Paths from ports are left out.
    set start [get_property $path startpoint]
    set capture [get_property $path endpoint_clock_pin]
    if {$capture eq "" || [get_property $path startpoint_clock] eq "" || [get_property $start is_port]} continue
    set launch ""
    foreach pin [get_pins -of_objects [get_cells -of_objects $start]] {
      if {[get_property $pin lib_pin_name] in {CLK clk}} {
        set launch $pin
      }
    }
    if {$launch eq ""} continue
    lappend pairs [list $launch $capture]
  }
}
# Arrivals are read once the path search is over: reading them between the
# paths of find_timing_paths crashed sta.
foreach pair $pairs {
  lassign $pair launch capture
  set skew [expr {[get_property $capture arrival_max_rise] - [get_property $launch arrival_max_rise]}]
  set worst_early [expr {min($worst_early, $skew)}]
  set worst_late [expr {max($worst_late, $skew)}]
  incr count
  puts $skew_out [format "%8.1f %s -> %s" $skew [get_full_name $launch] [get_full_name $capture]]
}
close $skew_out
if {$count == 0} {
  error "flat_timing: no register-to-register path across a slice edge"
}
puts [format "flat_timing %s: %d paths across slice edges, capture minus launch clock %.1f to %.1f ps" \
  $corner $count $worst_early $worst_late]

# Verdict of the corner
if {$worst_setup < 0 || $worst_hold < 0} {
  puts "flat_timing $corner: FAIL"
  exit 1
}
puts "flat_timing $corner: PASS"
