# V1 clearance between the supply's via stacks and the cells' own V1 cuts
#
# The supply's M1-to-M2 via arrays (three cuts on each rail under a strap)
# and the V1 cuts drawn inside some cells (the scan flops SDFHx1 and SDFHx2
# have them 27 nm above or below the rail) are both fixed shapes, so the
# router never compares them. Where a flop's edge lands beside a strap, its
# cut stands 27 to 29 nm corner to corner from a supply cut, under the 30 nm
# of the DRC deck's V1.S.3: the 63 markers of runs slc_slice_route_6 and
# slc_top_route_6 were all of this kind.
#
# v1_clear::conflicts lists the placed cells with a V1 cut less than 27 nm
# from a supply cut that it faces (the deck's V1.S.1 for cuts on parallel
# tracks), or less than 30 nm from an edge of a supply cut that no M2 end cap
# touches (V1.S.3), taking the cell's own cuts to have no end cap.
# v1_clear::move mirrors each cell about its vertical axis where that clears
# it, and else shifts it along its row to the nearest free, site-aligned spot
# without a conflict; it returns the cells it changed, whose nets need new
# wires. Both read only the database's shapes (LEF pins and obstructions).

namespace eval v1_clear {
  variable corner_nm 30
  variable facing_nm 27
  variable bucket 2000
  variable master_cuts [dict create]
}

# V1 rectangles of a master in its own coordinates, from pins and obstructions
proc v1_clear::master_v1 {master} {
  variable master_cuts
  set name [$master getName]
  if {[dict exists $master_cuts $name]} {
    return [dict get $master_cuts $name]
  }
  set rects {}
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      set boxes [concat $boxes [$mpin getGeometry]]
    }
  }
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getName] eq "V1"} {
      lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  dict set master_cuts $name $rects
  return $rects
}

# A master rectangle placed at x, y with an orientation, for a cell of width
# w and height h
proc v1_clear::place_rect {rect x y w h orient} {
  lassign $rect a0 b0 a1 b1
  switch $orient {
    R0   { return [list [expr {$x + $a0}] [expr {$y + $b0}] [expr {$x + $a1}] [expr {$y + $b1}]] }
    MX   { return [list [expr {$x + $a0}] [expr {$y + $h - $b1}] [expr {$x + $a1}] [expr {$y + $h - $b0}]] }
    MY   { return [list [expr {$x + $w - $a1}] [expr {$y + $b0}] [expr {$x + $w - $a0}] [expr {$y + $b1}]] }
    R180 { return [list [expr {$x + $w - $a1}] [expr {$y + $h - $b1}] [expr {$x + $w - $a0}] [expr {$y + $h - $b0}]] }
    default { error "v1_clear: orientation $orient of a standard cell" }
  }
}

# Every V1 cut of the supply nets' vias, in buckets of 2 um, and the supply's
# M2 shapes, in rows of buckets of 2 um (v1_clear::m2)
proc v1_clear::supply_cuts {block} {
  variable bucket
  variable m2
  variable caps
  set m2 [dict create]
  set caps [dict create]
  set cuts [dict create]
  set via_boxes [dict create]
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          set layer [$sbox getTechLayer]
          if {$layer ne "NULL" && [$layer getName] eq "M2"} {
            add_m2 [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
          }
          continue
        }
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        lassign [$sbox getViaXY] vx vy
        # A via's boxes are read once for each via (a rail's via array
        # holds over a thousand cuts)
        set key [$via getName]
        if {![dict exists $via_boxes $key]} {
          set boxes {}
          foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getName] ni {V1 M2}} continue
            lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
          dict set via_boxes $key $boxes
        }
        foreach box [dict get $via_boxes $key] {
          lassign $box layer b0 e0 b1 e1
          set rect [list [expr {$vx + $b0}] [expr {$vy + $e0}] [expr {$vx + $b1}] [expr {$vy + $e1}]]
          if {$layer eq "M2"} {
            add_m2 $rect
            continue
          }
          dict lappend cuts "[expr {($vx + $b0) / $bucket}],[expr {($vy + $e0) / $bucket}]" $rect
          incr count
        }
      }
    }
  }
  if {$count == 0} {
    error "v1_clear: no V1 cut found in the supply nets"
  }
  puts "v1_clear: $count supply V1 cuts"
  return $cuts
}

proc v1_clear::add_m2 {rect} {
  variable bucket
  variable m2
  for {set j [expr {[lindex $rect 1] / $bucket}]} {$j <= [lindex $rect 3] / $bucket} {incr j} {
    dict lappend m2 $j $rect
  }
}

# The sides (L, R, B, T) of a supply cut where the supply's M2 runs on more
# than 5 nm past it over the cut's whole edge: the deck's M2 end cap, whose
# edges V1.S.3 leaves out, together with every edge that touches it
proc v1_clear::cut_caps {cut} {
  variable bucket
  variable m2
  variable caps
  if {[dict exists $caps $cut]} {
    return [dict get $caps $cut]
  }
  lassign $cut c0 d0 c1 d1
  set cap [expr {int(5 * [[ord::get_db_block] getDbUnitsPerMicron] / 1000.0) + 1}]
  set sides {}
  set j [expr {$d0 / $bucket}]
  if {[dict exists $m2 $j]} {
    foreach rect [dict get $m2 $j] {
      lassign $rect r0 s0 r1 s1
      if {$s0 <= $d0 && $s1 >= $d1} {
        if {$r0 <= $c0 - $cap && $r1 >= $c0} { lappend sides L }
        if {$r1 >= $c1 + $cap && $r0 <= $c1} { lappend sides R }
      }
      if {$r0 <= $c0 && $r1 >= $c1} {
        if {$s0 <= $d0 - $cap && $s1 >= $d0} { lappend sides B }
        if {$s1 >= $d1 + $cap && $s0 <= $d1} { lappend sides T }
      }
    }
  }
  set sides [lsort -unique $sides]
  dict set caps $cut $sides
  return $sides
}

# Whether a cell placed at x, y would have a V1 cut too near a supply cut:
# under 27 nm face to face (V1.S.1), or under 30 nm from an edge of the
# supply cut that no end cap touches (V1.S.3, taking no end cap on the
# cell's side)
proc v1_clear::conflict_at {cuts master x y orient} {
  variable bucket
  variable corner_nm
  variable facing_nm
  set rects [master_v1 $master]
  if {$rects eq {}} {
    return 0
  }
  set w [$master getWidth]
  set h [$master getHeight]
  set nm [expr {[[ord::get_db_block] getDbUnitsPerMicron] / 1000.0}]
  set corner [expr {$corner_nm * $nm}]
  set facing [expr {$facing_nm * $nm}]
  foreach rect $rects {
    lassign [place_rect $rect $x $y $w $h $orient] x0 y0 x1 y1
    for {set i [expr {$x0 / $bucket - 1}]} {$i <= $x1 / $bucket + 1} {incr i} {
      for {set j [expr {$y0 / $bucket - 1}]} {$j <= $y1 / $bucket + 1} {incr j} {
        if {![dict exists $cuts "$i,$j"]} continue
        foreach cut [dict get $cuts "$i,$j"] {
          lassign $cut c0 d0 c1 d1
          set dx [expr {max(0, $c0 - $x1, $x0 - $c1)}]
          set dy [expr {max(0, $d0 - $y1, $y0 - $d1)}]
          if {($dx == 0 || $dy == 0) && max($dx, $dy) < $facing} {
            return 1
          }
          if {hypot($dx, $dy) >= $corner} continue
          # The supply cut's edges that face the cell's cut
          set caps [cut_caps $cut]
          set vertical [expr {$x1 <= $c0 ? "L" : ($x0 >= $c1 ? "R" : "")}]
          set horizontal [expr {$y1 <= $d0 ? "B" : ($y0 >= $d1 ? "T" : "")}]
          if {$vertical ne "" && $vertical ni $caps && "B" ni $caps && "T" ni $caps} {
            return 1
          }
          if {$horizontal ne "" && $horizontal ni $caps && "L" ni $caps && "R" ni $caps} {
            return 1
          }
        }
      }
    }
  }
  return 0
}

proc v1_clear::conflicts {block cuts} {
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    if {[master_v1 $master] eq {}} continue
    set box [$inst getBBox]
    if {[conflict_at $cuts $master [$box xMin] [$box yMin] [$inst getOrient]]} {
      lappend found $inst
    }
  }
  return $found
}

# Mirror each conflicting cell where that clears it, else shift it along its
# row, at most 60 sites either way, to the nearest site where it overlaps
# nothing and has no conflict
proc v1_clear::move {block cuts insts} {
  if {$insts eq {}} {
    return {}
  }
  # Rows by their y, and what occupies each row's height
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
  }
  set taken [dict create]
  set targets [dict create]
  foreach inst $insts {
    dict set targets [[$inst getBBox] yMin] 1
  }
  foreach other [$block getInsts] {
    if {![$other isPlaced]} continue
    set box [$other getBBox]
    dict for {y _} $targets {
      if {[$box yMin] < $y + 1 && [$box yMax] > $y + 1} {
        dict lappend taken $y [list [$box xMin] [$box xMax] $other]
      }
    }
  }
  set moved {}
  foreach inst $insts {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set w [$master getWidth]
    set orient [$inst getOrient]
    set mirrored [dict get {R0 MY MY R0 MX R180 R180 MX} $orient]
    if {![conflict_at $cuts $master $x $y $mirrored]} {
      $inst setOrient $mirrored
      $inst setLocation $x $y
      lappend moved $inst
      puts [format "v1_clear: %s (%s) mirrored in place" [$inst getName] [$master getName]]
      continue
    }
    set spot ""
    foreach row [dict get $rows $y] {
      lassign $row r0 r1 site row_orient
      if {$x < $r0 || $x + $w > $r1} continue
      for {set k 1} {$k <= 60 && $spot eq ""} {incr k} {
        foreach step [list $k [expr {-$k}]] {
          set nx [expr {$x + $step * $site}]
          if {$nx < $r0 || $nx + $w > $r1} continue
          set free 1
          foreach span [dict get $taken $y] {
            lassign $span a0 a1 owner
            if {$owner ne $inst && $nx < $a1 && $nx + $w > $a0} {
              set free 0
              break
            }
          }
          if {$free && ![conflict_at $cuts $master $nx $y $orient]} {
            set spot $nx
            break
          }
        }
      }
    }
    if {$spot eq ""} {
      puts "v1_clear: no free spot within 60 sites for [$inst getName]"
      continue
    }
    $inst setLocation $spot $y
    # The cell's new span replaces its old one in its row
    set spans {}
    foreach span [dict get $taken $y] {
      if {[lindex $span 2] ne $inst} {
        lappend spans $span
      }
    }
    lappend spans [list $spot [expr {$spot + $w}] $inst]
    dict set taken $y $spans
    lappend moved $inst
    puts [format "v1_clear: %s (%s) moved %.3f um" [$inst getName] [$master getName] \
      [expr {($spot - $x) / double([$block getDbUnitsPerMicron])}]]
  }
  return $moved
}
