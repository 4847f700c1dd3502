# Scan chains for slc_top, stitched by location after global placement.
# Chain k (0 to 7) runs scan_in[k], chain k % 2 of slice k / 2 (the RTL wires
# that part), a segment of clk flops, then scan_out[k]. Chain 8 runs
# scan_in[8], the ring_clk flops, then scan_out[8]. SDFH has only QN, so each
# chain inverts at every flop. Port buffers from placement stay at the ports.

set block [ord::get_db_block]

proc scan_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The net on an iterm or port, made if there is none.
proc scan_net_of {object name} {
  set net [$object getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $object connect $net
  }
  return $net
}

# The instance that drives a net, or NULL.
proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Drop tie cells and buffers that are left driving nothing.
proc scan_sweep {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? "" : $iterm}}] ""]
    if {[llength $loads]} {
      return
    }
    set driver [scan_driver $net]
    set next NULL
    if {$driver ne "NULL"} {
      if {![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
        return
      }
      set input [$driver findITerm A]
      if {$input ne "NULL"} {
        set next [$input getNet]
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# Rewire an input pin to another net.
proc scan_join {net iterm} {
  set old [$iterm getNet]
  if {$old eq $net} {
    return
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  if {$old ne "NULL"} {
    scan_sweep $old
  }
}

# The net that scan_in[k] reaches through its port buffer, if it has one.
proc scan_in_net {index} {
  set port [[ord::get_db_block] findBTerm "scan_in\[$index\]"]
  set net [scan_net_of $port "scan_in_$index"]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [scan_net_of [$inst findITerm Y] "scan_in_${index}_buffered"]
    }
  }
  return $net
}

# The input port that drives a net through buffers, or nothing.
proc scan_fed_by {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [scan_driver $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Drive scan_out[k] from a net, through its port buffer if it has one.
proc scan_out_join {index net} {
  set port [[ord::get_db_block] findBTerm "scan_out\[$index\]"]
  set old [$port getNet]
  if {$old ne "NULL"} {
    set driver [scan_driver $old]
    if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
      scan_join $net [$driver findITerm A]
      return
    }
    $port disconnect
    scan_sweep $old
  }

  # A port tied low in the RTL has no port buffer, so it gets one here, at
  # the pin.
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$index"]
  set port_net [odb::dbNet_create $block "scan_out_port_$index"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $port connect $port_net
  lassign [scan_centre [[lindex [$port getBPins] 0] getBBox]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Greedy nearest-neighbour order, starting next to the given point.
proc scan_tour {insts start} {
  set left {}
  foreach inst $insts {
    dict set left $inst [scan_centre [$inst getBBox]]
  }
  lassign $start x y
  set order {}
  while {[dict size $left]} {
    set best ""
    set best_distance 0
    dict for {inst place} $left {
      set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    lappend order $best
    lassign [dict get $left $best] x y
    dict unset left $best
  }
  return $order
}

# The flop nearest a point, leaving out synchronizer first stages.
proc scan_nearest {insts point} {
  lassign $point x y
  set best ""
  set best_distance 0
  foreach inst $insts {
    if {[string match *stage1* [$inst getName]]} {
      continue
    }
    lassign [scan_centre [$inst getBBox]] u v
    set distance [expr {abs($u - $x) + abs($v - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# A chain must not end on a synchronizer's first stage, which would then
# drive the scan output as a second load.
proc scan_fix_end {order} {
  set last [expr {[llength $order] - 1}]
  if {$last > 0 && [string match *stage1* [[lindex $order $last] getName]]} {
    set order [lreplace $order $last-1 $last [lindex $order $last] [lindex $order $last-1]]
  }
  return $order
}

proc scan_flops_of {clock} {
  set found {}
  foreach cell [all_registers -clock $clock] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc scan_thread {order net} {
  foreach inst $order {
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
      error "scan_stitch: [$inst getName] is stitched already"
    }
    [$inst findITerm SI] connect $net
    set net [scan_net_of [$inst findITerm QN] "[$inst getName]_scan"]
  }
  return $net
}

# scan flops by clock
set core [scan_flops_of clk]
set ring [scan_flops_of ring_clk]
set all_scan 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr all_scan
  }
}
if {$all_scan != [llength $core] + [llength $ring]} {
  error "scan_stitch: $all_scan scan flops, but [llength $core] on clk and [llength $ring] on ring_clk"
}

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "slc_slice" && [regexp {(\d+)$} [$inst getName] -> index]} {
    dict set slices $index $inst
  }
}
if {[dict size $slices] != 4} {
  error "scan_stitch: expected 4 slices, found [dict size $slices]"
}

# core chains: each ends on the clk flop nearest its scan_out pin, so that the
# functional path to the port stays short; the other clk flops split north to
# south into eight segments of equal length, two for each slice
set ends {}
for {set chain 0} {$chain < 8} {incr chain} {
  set pin [scan_centre [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]]
  set end [scan_nearest $core $pin]
  dict set ends $chain $end
  set core [lsearch -all -inline -not -exact $core $end]
}
set by_height [lsort -integer -decreasing -index 1 [lmap inst $core {list $inst [lindex [scan_centre [$inst getBBox]] 1]}]]
set count [llength $by_height]
for {set chain 0} {$chain < 8} {incr chain} {
  set slice [dict get $slices [expr {$chain / 2}]]
  set half [expr {$chain % 2}]
  set first [expr {$chain * $count / 8}]
  set last [expr {($chain + 1) * $count / 8 - 1}]
  set segment [lmap pair [lrange $by_height $first $last] {lindex $pair 0}]

  set slice_in [$slice findITerm "scan_in\[$half\]"]
  set slice_out [$slice findITerm "scan_out\[$half\]"]
  if {$slice_in eq "NULL" || $slice_out eq "NULL"} {
    error "scan_stitch: [$slice getName] has no scan pins $half"
  }
  if {[$slice_in getNet] eq "NULL" || [scan_fed_by [$slice_in getNet]] ne "scan_in\[$chain\]"} {
    error "scan_stitch: [$slice getName] scan_in\[$half\] is not on scan_in\[$chain\]"
  }

  # The segment starts next to the slice's scan output.
  set order [scan_tour $segment [scan_centre [$slice_out getBBox]]]
  lappend order [dict get $ends $chain]
  scan_out_join $chain [scan_thread $order [scan_net_of $slice_out "slice_scan_out_$chain"]]
  puts "scan_stitch: chain $chain, [$slice getName] chain $half, then [llength $order] top flops"
}

# ring chain
set start [scan_centre [[lindex [[$block findBTerm "scan_in\[8\]"] getBPins] 0] getBBox]]
set order [scan_fix_end [scan_tour $ring $start]]
scan_out_join 8 [scan_thread $order [scan_in_net 8]]
puts "scan_stitch: chain 8, [llength $order] ring flops"

# lane registers free again for legalization and repair (place_lanes.tcl)
if {[info exists ::slc_lane_registers]} {
  foreach register $::slc_lane_registers {
    $register setPlacementStatus PLACED
  }
}
