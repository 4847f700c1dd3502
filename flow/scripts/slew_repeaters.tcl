# Repeaters for slew on extracted wires, for the post-route ECO of each level
#
# repair_design chooses its buffers on the placement estimate of each wire.
# On long routed wires the extraction reads far slower edges than that
# estimate: on the routed top of run slc_top_route_5, 198 nets still had over
# 300 ps at some pin after the ECO's driver step-up (up to 738 ps, mostly at
# slice input pins, which carry no slew limit of their own), and in the slice
# of run slc_slice_route_5 one scan-enable net of 57 loads over 200 um of
# wire reached 322.8 ps at FF from a BUFx24, the largest buffer.
#
# slew_repeaters takes each net that still reads over the target on its
# extracted wire after the step-up, splits its loads into two groups by
# location (two-means, or by distance from the driver for eight loads or
# more), and gives the group farther from the driver a chain of repeaters,
# evenly spaced between the driver and that group's centre with one for
# every seg_um of the distance, fed from the net itself. A net of one load
# gets the chain towards that load. In ECO trials on the routed top of run
# slc_top_route_5, one repeater halfway left 21 of 195 such nets over 320 ps
# at its own input (up to 461 ps), and one every 120 um left 22. Those nets
# run from the configuration registers down the congested east half of the
# west strip, where the rerouted 85 um to the first repeater extracted at
# 7.4 kOhm and 38.6 fF, so the callers ask for one every 60 um. Clock nets
# (split by the top's leaf step), nets with a port and nets whose far group
# lies within min_um of the driver are left alone, since there the load, not
# the wire, sets the edge. The new cells are placed by the ECO's
# legalization and their nets routed by its incremental routing.

proc slew_rep_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set loc [[$iterm getInst] getLocation]
    set x [lindex $loc 0]
    set y [lindex $loc 1]
  }
  return [list $x $y]
}

# Two-means by Manhattan distance, seeded with the two loads farthest apart.
# Returns {groups centres}.
proc slew_rep_groups {sinks} {
  if {[llength $sinks] == 1} {
    return [list [list $sinks] [list [slew_rep_location [lindex $sinks 0]]]]
  }
  set points {}
  foreach sink $sinks {
    lappend points [slew_rep_location $sink]
  }
  set far -1
  set seeds {0 1}
  set count [llength $sinks]
  for {set a 0} {$a < $count} {incr a} {
    lassign [lindex $points $a] ax ay
    for {set b [expr {$a + 1}]} {$b < $count} {incr b} {
      lassign [lindex $points $b] bx by
      set d [expr {abs($ax - $bx) + abs($ay - $by)}]
      if {$d > $far} {
        set far $d
        set seeds [list $a $b]
      }
    }
  }
  set centres [list [lindex $points [lindex $seeds 0]] [lindex $points [lindex $seeds 1]]]
  for {set round 0} {$round < 8} {incr round} {
    set groups [list {} {}]
    set sums [list {0 0} {0 0}]
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $points $i] x y
      set best 0
      set best_d 1e30
      foreach index {0 1} {
        lassign [lindex $centres $index] cx cy
        set d [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$d < $best_d} {
          set best_d $d
          set best $index
        }
      }
      lset groups $best [concat [lindex $groups $best] [list [lindex $sinks $i]]]
      lassign [lindex $sums $best] sx sy
      lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}]]
    }
    set centres {}
    foreach group $groups sum $sums {
      lassign $sum sx sy
      set n [expr {max(1, [llength $group])}]
      lappend centres [list [expr {$sx / double($n)}] [expr {$sy / double($n)}]]
    }
  }
  return [list $groups $centres]
}

# A net of many loads splits by distance from its driver, the farther half
# apart: two-means split the scan-enable net of the slice into 52 and 5 loads.
proc slew_rep_halves {sinks dx dy} {
  set ranked {}
  foreach sink $sinks {
    lassign [slew_rep_location $sink] x y
    lappend ranked [list [expr {abs($x - $dx) + abs($y - $dy)}] $sink]
  }
  set ranked [lsort -real -index 0 $ranked]
  set half [expr {[llength $ranked] / 2}]
  set near {}
  set far {}
  foreach entry [lrange $ranked 0 [expr {$half - 1}]] {
    lappend near [lindex $entry 1]
  }
  foreach entry [lrange $ranked $half end] {
    lappend far [lindex $entry 1]
  }
  return [list $near $far]
}

proc slew_rep_centre {sinks} {
  set sx 0.0
  set sy 0.0
  foreach sink $sinks {
    lassign [slew_rep_location $sink] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set count [expr {max(1, [llength $sinks])}]
  return [list [expr {$sx / $count}] [expr {$sy / $count}]]
}

# Worst slew at any pin of a net, on the wires that STA holds (the extraction)
proc slew_rep_worst {net_name} {
  set worst 0
  set net [get_nets -quiet $net_name]
  if {$net eq ""} {
    return 0
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# target: slew (in the libraries' unit, ps) above which a net gets a repeater;
# min_um: least distance from driver to the far group's centre; seg_um: the
# longest stretch of that distance left to one repeater; default_master: the
# repeater where the driver is not a buffer of at least that drive.
# Returns the number of repeaters put in.
proc slew_repeaters {net_names target min_um seg_um default_master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set db [ord::get_db]
  set rep_index 0
  set added 0
  foreach name $net_names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
    if {[$net getBTermCount] > 0} continue
    set worst [slew_rep_worst $name]
    if {$worst <= $target} continue
    set driver NULL
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    if {$driver eq "NULL" || [llength $sinks] == 0} continue
    if {[[[$driver getInst] getMaster] isBlock]} continue
    lassign [slew_rep_location $driver] dx dy
    if {[llength $sinks] >= 8} {
      set groups [slew_rep_halves $sinks $dx $dy]
      set centres [list [slew_rep_centre [lindex $groups 0]] [slew_rep_centre [lindex $groups 1]]]
    } else {
      lassign [slew_rep_groups $sinks] groups centres
    }
    set far_index 0
    set far_d -1
    foreach index {0 1} {
      if {[llength [lindex $groups $index]] == 0} continue
      lassign [lindex $centres $index] cx cy
      set d [expr {abs($cx - $dx) + abs($cy - $dy)}]
      if {$d > $far_d} {
        set far_d $d
        set far_index $index
      }
    }
    if {$far_d < $min_um * $dbu} {
      puts [format "eco: net %s at %.0f ps, far loads within %.1f um of the driver; no repeater" \
        $name $worst [expr {$far_d / double($dbu)}]]
      continue
    }
    set moving [lindex $groups $far_index]
    lassign [lindex $centres $far_index] cx cy
    set driver_master [[$driver getInst] getMaster]
    set master [$db findMaster $default_master]
    if {[regexp {^BUFx([0-9]+)} [$driver_master getName] -> drive] && $drive >= 4} {
      set master $driver_master
    }
    # a chain of repeaters, evenly spaced, one for every seg_um of distance
    set count [expr {max(1, int(ceil($far_d / double($seg_um * $dbu))) - 1)}]
    set feed $net
    set names {}
    for {set step 1} {$step <= $count} {incr step} {
      while {[$block findInst slew_rep_$rep_index] ne "NULL"} {
        incr rep_index
      }
      set rep_name slew_rep_$rep_index
      set repeater [odb::dbInst_create $block $master $rep_name]
      set out [odb::dbNet_create $block "${rep_name}_out"]
      [$repeater findITerm A] connect $feed
      [$repeater findITerm Y] connect $out
      set fraction [expr {$step / double($count + 1)}]
      $repeater setLocation [expr {round($dx + ($cx - $dx) * $fraction)}] [expr {round($dy + ($cy - $dy) * $fraction)}]
      $repeater setPlacementStatus PLACED
      set feed $out
      lappend names $rep_name
      incr added
    }
    foreach sink $moving {
      $sink disconnect
      $sink connect $feed
    }
    puts [format "eco: net %s at %.0f ps on %d loads; %s (%s) drive %d of them, %.1f um from the driver" \
      $name $worst [llength $sinks] [join $names ", "] [$master getName] [llength $moving] [expr {$far_d / double($dbu)}]]
  }
  puts "eco: $added slew repeaters"
  return $added
}
