# End of the clock tree stage of slc_top: repair on global-route parasitics
# Repair after the tree on placement parasitics missed setup by 145 ps and the
# slew limit on 896 pins once routed (run slc_top_route_3e). The flow's own
# repair at global routing did not end in its incremental route (run
# slc_top_grt_2), and a second global route in one session did not converge
# (run slc_top_route_3g). So the design is routed here only to estimate its
# wires, repaired, and routed afresh by the global-route stage.

global_route -congestion_iterations 30
estimate_parasitics -global_routing

# Trunk delay again
# On routed wires the top's registers came 57 ps after the slices' (run
# slc_top_route_3e), so the trunk is levelled once more on these parasitics,
# a BUFx2 stage at a time as after the tree.
set block [ord::get_db_block]
set slice_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "slc_slice"} {
    set times [::clock_arrival::at_vertex [lindex [[get_pins [$inst getName]/clk] vertices] 0] rise 1]
    lappend slice_pins [sta::time_sta_ui [dict get $times clk slow]]
  }
}
set goal [expr {[tcl::mathfunc::max {*}$slice_pins] + $::env(SLC_SLICE_INSERTION_PS)}]
set mean [mean_clock_arrival clk slow]
set trunk {}
for {set index 0} {[set delay [$block findInst clk_trunk_delay_$index]] ne "NULL"} {incr index} {
  lappend trunk $delay
}
set change [expr {int(round(($mean - $goal) / 23.0))}]
puts [format "grt_repair: top registers at %.1f ps, slice registers at %.1f ps, %d trunk buffers, change %d" \
  $mean $goal [llength $trunk] [expr {-$change}]]
for {set step 0} {$step < min($change, [llength $trunk])} {incr step} {
  set delay [lindex $trunk end]
  set trunk [lrange $trunk 0 end-1]
  set feed [[$delay findITerm A] getNet]
  set out [[$delay findITerm Y] getNet]
  foreach iterm [$out getITerms] {
    if {$iterm ne [$delay findITerm Y]} {
      $iterm disconnect
      $iterm connect $feed
    }
  }
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $out
}
estimate_parasitics -global_routing
puts [format "grt_repair: top registers at %.1f ps after the trunk change" [mean_clock_arrival clk slow]]

# Slew and capacitance, with margin
# Detailed routing lengthened the strip's long nets past the 320 ps limit on
# 896 pins at SS (run slc_top_route_3e), so repair keeps 15% in hand.
repair_design -slew_margin 15 -cap_margin 10 -verbose

# Setup, then hold at both corners
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 40 -verbose

# Clock-pin slew
# Legalizing the hold buffers after the tree moved registers away from their
# leaf buffers, and 57 clock pins read over the 60 ps limit at TT after
# routing (run slc_top_route_3e). Registers over SLC_CLOCK_SLEW_PS at SS get a
# buffer of their own at their centre, as after the tree.
source $::env(SLC_ROOT)/flow/scripts/clock_groups.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set slow_sinks {}
foreach group [clock_groups [$block findNet clk]] {
  foreach iterm [lindex $group 2] {
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set slew [get_property [get_pins [iterm_pin_name $iterm]] slew_max_rise]
    if {$slew > $::env(SLC_CLOCK_SLEW_PS)} {
      dict lappend slow_sinks [[$iterm getNet] getName] $iterm
    }
  }
}
set split 0
dict for {net_name sinks} $slow_sinks {
  set pins {}
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    lappend pins [get_pins [iterm_pin_name $iterm]]
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set location [list [expr {$sum_x / [llength $sinks] / double($dbu)}] [expr {$sum_y / [llength $sinks] / double($dbu)}]]
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [get_nets $net_name] -load_pins $pins \
    -location $location -buffer_name grt_clkbuf_$split -net_name grt_clkbuf_${split}_clk
  puts [format "grt_repair: %d sinks of %s moved to grt_clkbuf_%d at (%.1f, %.1f)" [llength $sinks] $net_name $split {*}$location]
  incr split
}

# Legalize
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
