# After the clock tree: SRAM clock pins, constraints again, setup and hold repair

# Constraints again
# Port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(SLC_SDC)
estimate_parasitics -placement
source $::env(SLC_ROOT)/flow/scripts/clock_groups.tcl

# Gated branches
# The tree builder leaves the gated branches up to 60 ps apart, while port
# registers must stay within 30 ps of the mean and every scan input between
# branches pays the difference in hold buffers. A branch more than 12 ps
# ahead of the target (its upper fifth) gets BUFx12 stages after its clock
# gate until it is within that.
set block [ord::get_db_block]
set branch_means {}
foreach group [clock_groups [$block findNet clk]] {
  lassign $group name gate sinks
  lassign [clock_group_arrivals $sinks] count low mean high
  if {$gate ne "" && $count > 0} {
    lappend branch_means [list $gate $mean]
  }
}
set sorted_means [lsort -real -index 1 $branch_means]
set branch_target [lindex $sorted_means [expr {int(0.8 * [llength $sorted_means])}] 1]
puts [format "post_cts: gated branch target %.1f ps at the slow corner" $branch_target]
set delay_index 0
proc delay_branch {block gate name} {
  set net [[$gate findITerm GCLK] getNet]
  lassign [$gate getLocation] gate_x gate_y
  set dbu [$block getDefUnits]
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [get_nets [$net getName]] \
    -location [list [expr {$gate_x / double($dbu)}] [expr {$gate_y / double($dbu)}]] \
    -buffer_name $name -net_name ${name}_clk
}
# A BUFx12 stage after a gate adds about 22 ps; a second pass corrects
foreach pass {1 2} {
  set changed 0
  foreach entry $branch_means {
    lassign $entry gate mean
    if {$pass == 2} {
      lassign [clock_group_arrivals [lindex [clock_group_sinks [[$gate findITerm GCLK] getNet]] 0]] count low mean high
    }
    set stages [expr {min(4, int(round(($branch_target - $mean) / 22.0)))}]
    if {$mean < $branch_target - 12 && $stages > 0} {
      for {set stage 0} {$stage < $stages} {incr stage} {
        delay_branch $block $gate branch_delay_$delay_index
        incr delay_index
      }
      incr changed
      puts [format "post_cts: pass %d, %s at %.1f ps, %d buffers added" $pass [$gate getName] $mean $stages]
    }
  }
  estimate_parasitics -placement
  if {$changed == 0} break
}

# SRAM clock pins on the register tree
# Each macro gets a BUFx12 beside its pin edge, fed from a net of the ungated
# tree through BUFx12 repeaters every 50 um. The feed net is picked up the
# chain above the nearest leaf buffer so that the macro's arrival at the slow
# corner comes near the registers' mean less SLC_MACRO_EARLY_PS, and moved a
# level where it misses by more than 20 ps. The macros' write and address
# inputs have 190 ps of setup slack or more, so clocking them early costs
# nothing. It pays their 50 ps of input hold (1,900 hold buffers when they
# were clocked with the registers) and gives the same time to the tag read
# paths, which bind. A single buffer at the macro, fed straight from a net
# near the root, loaded that net with 120 um of wire and came out no earlier
# than the registers.
if {![info exists ::macro_clock_pins]} {
  set ::macro_clock_pins {}
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set register_arrivals {}
foreach group [clock_groups [$block findNet clk]] {
  foreach iterm [lindex $group 2] {
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    lappend register_arrivals [get_property [get_pins [iterm_pin_name $iterm]] arrival_max_rise]
  }
}
set mean_arrival [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
set early [expr {[llength $::macro_clock_pins] ? $::env(SLC_MACRO_EARLY_PS) : 0}]
set target [expr {$mean_arrival - $early}]
puts [format "post_cts: registers' mean clock arrival %.1f ps at the slow corner, macro target %.1f ps" $mean_arrival $target]

# Leaf buffers of the ungated tree: those that drive registers
set leaf_buffers {}
set pending [list [$block findNet clk]]
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  set drives_registers 0
  set driver ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
      continue
    }
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
          lappend pending [$output getNet]
        }
      }
    } elseif {[regexp {^S?DFF|^SDF} $master]} {
      set drives_registers 1
    }
  }
  if {$drives_registers && $driver != ""} {
    lappend leaf_buffers $driver
  }
}
if {[llength $::macro_clock_pins] > 0 && [llength $leaf_buffers] == 0} {
  error "post_cts: the tree of clk drives no registers through buffers alone"
}

# Nets up the chain above a buffer, nearest first, each with its driver
proc feed_chain {buffer} {
  set chain {}
  while {$buffer ne ""} {
    set input_net ""
    foreach input [$buffer getITerms] {
      if {[$input isInputSignal]} {
        set input_net [$input getNet]
      }
    }
    if {$input_net eq "" || $input_net eq "NULL"} break
    set next ""
    foreach driver [$input_net getITerms] {
      if {[$driver isOutputSignal] && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set next [$driver getInst]
      }
    }
    if {$next eq ""} {
      # The root net, driven from the port
      if {[llength [$input_net getBTerms]] > 0} {
        lappend chain [list $input_net [lindex [$input_net getBTerms] 0]]
      }
      break
    }
    lappend chain [list $input_net $next]
    set buffer $next
  }
  return $chain
}

# Place and clock arrival of a feed net's driver: a buffer, or the port
proc driver_location {driver} {
  if {[string match *dbBTerm* $driver]} {
    set box [$driver getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [$driver getLocation]
}

proc driver_arrival {driver} {
  if {[string match *dbBTerm* $driver]} {
    return 0.0
  }
  return [get_property [get_pins [$driver getName]/Y] arrival_max_rise]
}

proc place_beside {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Feed from a tree net to a macro's buffer: a BUFx12 beside the net's
# driver, then one every 50 um along the path, x first
proc feed_repeaters {block master prefix feed driver macro_buffer} {
  set step [expr {50 * [$block getDefUnits]}]
  lassign [driver_location $driver] start_x start_y
  lassign [$macro_buffer getLocation] end_x end_y
  set length [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
  set count [expr {int($length / $step) + 1}]
  set cells {}
  set source $feed
  for {set stage 0} {$stage < $count} {incr stage} {
    set along [expr {$stage * $length / double($count)}]
    set run_x [expr {abs($end_x - $start_x)}]
    if {$along <= $run_x} {
      set x [expr {$start_x + ($end_x > $start_x ? 1 : -1) * $along}]
      set y $start_y
    } else {
      set x $end_x
      set y [expr {$start_y + ($end_y > $start_y ? 1 : -1) * ($along - $run_x)}]
    }
    if {$stage == 0} {
      set x [expr {$x + 2 * [$master getWidth]}]
    }
    set cell [odb::dbInst_create $block $master ${prefix}_$stage]
    $cell setLocation [expr {int($x)}] [expr {int($y)}]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $source
    if {$stage == $count - 1} {
      set net [[$macro_buffer findITerm A] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block ${prefix}_net]
        $net setSigType CLOCK
        [$macro_buffer findITerm A] connect $net
      }
    } else {
      set net [odb::dbNet_create $block ${prefix}_${stage}_clk]
      $net setSigType CLOCK
    }
    [$cell findITerm Y] connect $net
    set source $net
    lappend cells $cell
  }
  return $cells
}

set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set macro_pins [dict create]
foreach iterm $::macro_clock_pins {
  dict lappend macro_pins [[$iterm getInst] getName] $iterm
}
set index 0
set macro_feeds [dict create]
dict for {macro_name iterms} $macro_pins {
  set macro [[lindex $iterms 0] getInst]
  lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
  set nearest ""
  set best_distance 1e30
  foreach leaf $leaf_buffers {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set nearest $leaf
    }
  }
  set chain [feed_chain $nearest]
  if {[llength $chain] == 0} {
    error "post_cts: no buffered net above [$nearest getName]"
  }

  # The macro's buffer, 5 um outside its pin edge and 3 um inside its top
  # and bottom. At the row ends beside a macro the M1 rails are short and
  # far from a strap, and a buffer placed there dropped 11.7 mV (1.7%).
  set macro_net [odb::dbNet_create $block "macro_clkbuf_${index}_clk"]
  $macro_net setSigType CLOCK
  set macro_buffer [odb::dbInst_create $block $buffer_master "macro_clkbuf_$index"]
  [$macro_buffer findITerm Y] connect $macro_net
  set box [$macro getBBox]
  set clearance [expr {5 * $dbu}]
  set inset [expr {3 * $dbu}]
  set buffer_y [expr {min(max($pin_y, [$box yMin] + $inset), [$box yMax] - $inset)}]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    place_beside $macro_buffer [expr {[$box xMin] - $clearance - [$buffer_master getWidth]}] $buffer_y
  } else {
    place_beside $macro_buffer [expr {[$box xMax] + $clearance}] $buffer_y
  }
  foreach iterm $iterms {
    $iterm connect $macro_net
  }

  # The feed level whose driver arrival plus the feed's own delay (about
  # 35 ps for each BUFx12 stage) comes nearest the target
  lassign [$macro_buffer getLocation] buffer_x buffer_y
  set level 0
  set best_error 1e30
  for {set candidate 0} {$candidate < [llength $chain]} {incr candidate} {
    set driver [lindex $chain $candidate 1]
    lassign [driver_location $driver] driver_x driver_y
    set stages [expr {int((abs($driver_x - $buffer_x) + abs($driver_y - $buffer_y)) / (50.0 * $dbu)) + 2}]
    set error [expr {abs([driver_arrival $driver] + 35.0 * $stages - $target)}]
    if {$error < $best_error} {
      set best_error $error
      set level $candidate
    }
  }
  lassign [lindex $chain $level] feed driver
  dict set macro_feeds $macro_name [list $index $chain $level $macro_buffer \
    [feed_repeaters $block $buffer_master macro_clkfeed_$index $feed $driver $macro_buffer]]
  incr index
}

# Arrivals of the macros, and one level up or down where 20 ps off
set macro_name ""
foreach pass {1 2} {
  estimate_parasitics -placement
  set changed 0
  dict for {macro_name entry} $macro_feeds {
    lassign $entry index chain level macro_buffer feed_cells
    set iterms [dict get $macro_pins $macro_name]
    set arrival [get_property [get_pins [iterm_pin_name [lindex $iterms 0]]] arrival_max_rise]
    set feed [lindex $chain $level 0]
    puts [format "post_cts: pass %d, %s clocked at %.1f ps from %s" $pass $macro_name $arrival [$feed getName]]
    if {$pass == 2} continue
    set move 0
    if {$arrival > $target + 20 && $level + 1 < [llength $chain]} {
      set move 1
    } elseif {$arrival < $target - 20 && $level > 0} {
      set move -1
    }
    if {$move == 0} continue
    foreach cell $feed_cells {
      set net [[$cell findITerm Y] getNet]
      set keep [expr {$net eq [[$macro_buffer findITerm A] getNet]}]
      odb::dbInst_destroy $cell
      if {!$keep} {
        odb::dbNet_destroy $net
      }
    }
    incr level $move
    lassign [lindex $chain $level] feed driver
    dict set macro_feeds $macro_name [list $index $chain $level $macro_buffer \
      [feed_repeaters $block $buffer_master macro_clkfeed_$index $feed $driver $macro_buffer]]
    incr changed
  }
  if {$changed == 0} break
}

# Clock-pin slew
# A few branch buffers of the gated trees drive their registers over 60 to
# 100 um of wire, which gives up to 100 ps of slew at every corner, against
# the 60 ps limit at typical (the wire, not the buffer, sets it). Those
# registers get a buffer of their own at their centre.
estimate_parasitics -placement
set slew_target $::env(SLC_CLOCK_SLEW_PS)
set split 0
foreach group [clock_groups [$block findNet clk]] {
  foreach iterm [lindex $group 2] {
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set net [$iterm getNet]
    set slew [get_property [get_pins [iterm_pin_name $iterm]] slew_max_rise]
    if {$slew > $slew_target} {
      dict lappend slow_sinks [$net getName] $iterm
    }
  }
}
if {[info exists slow_sinks]} {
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
    set dbu [$block getDefUnits]
    set location [list [expr {$sum_x / [llength $sinks] / double($dbu)}] [expr {$sum_y / [llength $sinks] / double($dbu)}]]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [get_nets $net_name] -load_pins $pins \
      -location $location -buffer_name slew_clkbuf_$split -net_name slew_clkbuf_${split}_clk
    puts [format "post_cts: %d sinks of %s over %.0f ps moved to slew_clkbuf_%d at (%.1f, %.1f)" \
      [llength $sinks] $net_name $slew_target $split {*}$location]
    incr split
  }
}

# Arrivals by clock group
estimate_parasitics -placement
foreach group [clock_groups [$block findNet clk]] {
  lassign $group name gate sinks
  lassign [clock_group_arrivals $sinks] count low mean high
  puts [format "post_cts: group %-48s %5d sinks, arrival %6.1f %6.1f %6.1f ps" $name $count $low $mean $high]
}
foreach iterm $::macro_clock_pins {
  puts [format "post_cts: macro %s arrival %.1f ps" [iterm_pin_name $iterm] \
    [get_property [get_pins [iterm_pin_name $iterm]] arrival_max_rise]]
}
report_clock_skew -setup
report_clock_skew -hold

# Setup, then hold at both corners
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -verbose
# Every macro input needs 50 ps of hold, so the stock cap of 20% new buffers
# is raised.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 40 -verbose

# Legalize the repair cells
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
