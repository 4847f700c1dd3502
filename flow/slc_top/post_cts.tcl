# After the clock tree of slc_top: slice clock gates on the tree, then the
# queue macros, constraints and repair as in the slice (flow/scripts/post_cts.tcl)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set insertion $::env(SLC_SLICE_INSERTION_PS)
set tree_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
# about 15 ps a stage, finer than the 10 ps window twice over
set level_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set repeater_spacing [expr {60 * $dbu}]

set ::clock_tree_built 1
read_sdc $::env(SLC_SDC)
source $::env(SLC_ROOT)/flow/slc_top/set_rc.tcl

# Arrival of clk at a pin at SS, midway between early and late (ps)
proc slow_arrival {pin_name} {
  # brings the arrivals up to date after an edit
  sta::worst_slack_cmd max
  set pin [get_pins $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times clk slow]} {
    error "post_cts: no clk arrival at $pin_name"
  }
  return [sta::time_sta_ui [dict get $times clk slow]]
}

proc top_mean_arrival {} {
  estimate_parasitics -placement
  return [mean_clock_arrival clk slow]
}

proc clock_buffer {master name feed x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_out"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc output_net {buffer} {
  return [[$buffer findITerm Y] getNet]
}

# Loads that follow a buffer put in front of them
proc move_loads {loads net} {
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
}

# Every input on net clk except those named
proc root_loads {except} {
  set loads {}
  foreach iterm [[[ord::get_db_block] findNet clk] getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact $except [$iterm getInst]] < 0} {
      lappend loads $iterm
    }
  }
  return $loads
}

# The top's registers as built
set mean [top_mean_arrival]
set root_pin [lindex [root_loads {}] 0]
set root_name "[[$root_pin getInst] getName]/[[$root_pin getMTerm] getName]"
lassign [$root_pin getAvgXY] found root_x root_y
puts [format "post_cts: top registers at %.1f ps, %s at %.1f ps" $mean $root_name [slow_arrival $root_name]]

# Spine to each slice
# A slice is clocked from its own buffered wire off the root, which ends in a
# BUFx12 and the slice's gate beside the slice's clock pin, so the gate's
# weak output drives only a few microns. Repeaters stand every 60 um.
set spines {}
set spine_starts {}
foreach entry $::slice_gate_pins {
  lassign $entry slice gate_clock
  set gate [$gate_clock getInst]
  set slice_name [$slice getName]
  lassign [[$slice findITerm clk] getAvgXY] found pin_x pin_y
  set end_x [expr {$pin_x - 6 * $dbu}]
  set length [expr {abs($end_x - $root_x) + abs($pin_y - $root_y)}]
  set count [expr {max(1, int(ceil($length / double($repeater_spacing))))}]
  set feed [$block findNet clk]
  set buffers {}
  for {set step 1} {$step <= $count} {incr step} {
    set travelled [expr {$length * $step / double($count)}]
    set run_x [expr {abs($end_x - $root_x)}]
    if {$travelled <= $run_x} {
      set x [expr {$root_x + ($end_x > $root_x ? 1 : -1) * $travelled}]
      set y $root_y
    } else {
      set x $end_x
      set y [expr {$root_y + ($pin_y > $root_y ? 1 : -1) * ($travelled - $run_x)}]
    }
    set buffer [clock_buffer $tree_master "${slice_name}_clk_spine_$step" $feed $x $y]
    lappend buffers $buffer
    set feed [output_net $buffer]
  }
  $gate_clock connect $feed
  $gate setLocation [expr {round($pin_x - 4 * $dbu)}] [expr {round($pin_y)}]
  $gate setPlacementStatus PLACED

  # The slice's clock pin is 23 fF (its Liberty view), which took the ICGx1
  # about 190 ps to drive at SS (run slc_top_cts_3c). A BUFx12 after the gate
  # drives it instead.
  set slice_clock [$slice findITerm clk]
  set pin_buffer [clock_buffer $tree_master "${slice_name}_clk_pin" [$slice_clock getNet] \
    [expr {$pin_x - 2 * $dbu}] $pin_y]
  move_loads [list $slice_clock] [output_net $pin_buffer]
  lappend spines [list $slice $buffers]
  lappend spine_starts [lindex $buffers 0]
}

# The new buffers stand where they were put, on top of other cells. The
# legalizer moves them by up to tens of microns, which changed the arrivals by
# as much as 100 ps (run slc_top_cts_3a), so every measurement below follows
# a legalization.
proc legalize {} {
  detailed_placement
  estimate_parasitics -placement
}
legalize

proc slice_arrivals {spines} {
  estimate_parasitics -placement
  set arrivals {}
  foreach entry $spines {
    set slice [lindex $entry 0]
    dict set arrivals $slice [slow_arrival [$slice getName]/clk]
  }
  return $arrivals
}

# Spines levelled
# Slices more than 10 ps ahead of the latest get a delay buffer in front of
# their gates, and the round is repeated until none is. That also keeps the
# gated-branch step of flow/scripts/post_cts.tcl (12 ps) from touching them.
set arrivals [slice_arrivals $spines]
dict for {slice time} $arrivals {
  puts [format "post_cts: %s clock pin at %.1f ps by its spine" [$slice getName] $time]
}
set padded 0
set round 0
while {1} {
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set early {}
  foreach entry $::slice_gate_pins {
    lassign $entry slice gate_clock
    if {[dict get $arrivals $slice] < $latest - 10} {
      lappend early $entry
    }
  }
  if {[llength $early] == 0} {
    break
  }
  if {[incr round] > 20} {
    error "post_cts: levelling the slice spines does not converge"
  }
  foreach entry $early {
    lassign $entry slice gate_clock
    lassign [[$gate_clock getInst] getLocation] gate_x gate_y
    set delay [clock_buffer $level_master "[$slice getName]_clk_delay_$padded" [$gate_clock getNet] \
      [expr {$gate_x - 2 * $dbu}] $gate_y]
    move_loads [list $gate_clock] [output_net $delay]
    incr padded
  }
  legalize
  set arrivals [slice_arrivals $spines]
}
dict for {slice time} $arrivals {
  puts [format "post_cts: %s clock pin at %.1f ps levelled" [$slice getName] $time]
}

# Delay on the trunk
# The slice's registers are clocked the insertion delay after its pin. When
# that is later than the top's mean, the trunk to the top's own tree gets
# delay buffers of its own until the two meet; when it is earlier, the
# spines would hang lower in the tree instead (not the case so far).
# The goal allows for the routed wires: on run slc_top_route_3e, and again
# read from its extraction, the top's tree came out 57 to 87 ps later against
# the slice pins than this estimate had it (SLC_TRUNK_ROUTED_LATE_PS). The
# post-route ECO (flow/slc_top/eco.tcl) measures the rest.
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
set goal [expr {$latest + $insertion - $::env(SLC_TRUNK_ROUTED_LATE_PS)}]
set mean [top_mean_arrival]
if {$mean > $goal + 20} {
  error [format "post_cts: the top's registers (%.1f ps) are later than the slices' (%.1f ps); hang the spines lower" $mean $goal]
}
# Trunk delay buffers stand 1.5 um apart along the row of the root, so that
# legalization hardly moves them. A round adds or takes off buffers by the
# estimate, then legalizes and measures again.
set trunk_buffers {}
set loads [root_loads $spine_starts]
set trunk_net [[lindex $loads 0] getNet]
set step_ps 25.0
for {set round 1} {1} {incr round} {
  if {$round > 6} {
    error [format "post_cts: the trunk delay does not converge ([llength $trunk_buffers] buffers, mean %.1f ps, goal %.1f ps)" $mean $goal]
  }
  # One BUFx2 is about 23 ps at SS, so half a step is as close as it gets.
  if {abs($mean - $goal) <= max(10, $step_ps / 2 + 1)} {
    break
  }
  if {$mean < $goal} {
    set count [expr {max(1, int(($goal - $mean) / $step_ps))}]
    for {set index 0} {$index < $count} {incr index} {
      set position [llength $trunk_buffers]
      set feed [expr {$position == 0 ? $trunk_net : [output_net [lindex $trunk_buffers end]]}]
      set delay [clock_buffer $delay_master "clk_trunk_delay_$position" $feed \
        [expr {$root_x + 1.5 * $dbu * ($position + 1)}] $root_y]
      move_loads $loads [output_net $delay]
      lappend trunk_buffers $delay
    }
  } else {
    set count [expr {min([llength $trunk_buffers], max(1, int(($mean - $goal) / $step_ps)))}]
    if {$count == 0} {
      error [format "post_cts: the top's registers (%.1f ps) are later than the slices' (%.1f ps) with no trunk delay; hang the spines lower" $mean $goal]
    }
    for {set index 0} {$index < $count} {incr index} {
      set delay [lindex $trunk_buffers end]
      set trunk_buffers [lrange $trunk_buffers 0 end-1]
      set feed [[$delay findITerm A] getNet]
      set out [output_net $delay]
      move_loads $loads $feed
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $out
    }
  }
  legalize
  set before $mean
  set mean [top_mean_arrival]
  puts [format "post_cts: trunk round %d, %d delay buffers, top registers at %.1f ps (goal %.1f ps)" \
    $round [llength $trunk_buffers] $mean $goal]
  if {[llength $trunk_buffers] > 0} {
    set step_ps [expr {max(10.0, min(40.0, abs($mean - $before) / max(1, $count)))}]
  }
}
set trunk [llength $trunk_buffers]
puts [format "post_cts: %d spine and %d trunk delay buffers; top registers at %.1f ps, slice registers at %.1f ps (%s ps after the pin)" \
  $padded $trunk $mean $goal $insertion]

# queue macros, constraints and repair
source $::env(SLC_ROOT)/flow/scripts/post_cts.tcl
