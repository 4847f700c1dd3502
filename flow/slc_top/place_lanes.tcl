# Lane registers of every pipe beside their slice pins, run as PRE_GLOBAL_PLACE_TCL
# Left to the placer, the registers gathered with the arbiters at the middle
# of the column, so that 2,600 lane wires ran up to 250 um north and south in
# the west strip. Beside the pins, only the 300-bit request broadcast and the
# grants travel. The registers are held (FIRM) through global placement and
# released after it (scan_stitch.tcl), so that legalization and repair can
# still move them.

source $::env(SLC_ROOT)/flow/slc_top/set_rc.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The register behind a slice input: the pin's driver, or the register that
# drives the inverter in front of the pin (SDFH has only QN).
proc lane_register {net} {
  for {set depth 0} {$depth < 2} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    if {[[$driver getMaster] isSequential]} {
      return $driver
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    if {[llength $inputs] != 1} {
      return NULL
    }
    set net [lindex $inputs 0]
  }
  return NULL
}

# Free stretches of a row: the row less the cells already placed in it (taps)
proc row_taken {row cells} {
  set box [$row getBBox]
  set taken {}
  foreach cell $cells {
    lassign $cell x0 y0 x1 y1
    if {$y0 < [$box yMax] && $y1 > [$box yMin] && $x0 < [$box xMax] && $x1 > [$box xMin]} {
      lappend taken [list $x0 $x1]
    }
  }
  return [lsort -integer -index 0 $taken]
}

# rows that end at the slice column, by their lower edge
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "slc_slice"} {
    lappend slices $inst
  }
}
set slice_x [[[lindex $slices 0] getBBox] xMin]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] < $slice_x && [$box xMax] > $slice_x - 20 * $dbu} {
    dict set rows [$box yMin] $row
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set cells {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock] && [$box xMax] > $slice_x - 20 * $dbu} {
    lappend cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# registers by their pin, south to north
set wanted {}
set seen {}
foreach slice $slices {
  foreach iterm [$slice getITerms] {
    if {![regexp {^lane[01]_p[01]_} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set register [lane_register [$iterm getNet]]
    if {$register eq "NULL"} {
      error "place_lanes: no register drives [$slice getName]/[[$iterm getMTerm] getName]"
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {![dict exists $seen $register]} {
      dict set seen $register 1
      lappend wanted [list $pin_y $register]
    }
  }
}

# Each register goes into the row level with its pin, westward from the
# row's east end, with a register's width free between two, which leaves
# room for the field select in front of it.
set placed 0
set fill {}
foreach entry [lsort -integer -index 0 $wanted] {
  lassign $entry pin_y register
  set bottom [expr {$pin_y - $row_height / 2}]
  set row_y ""
  set best 1e12
  foreach y [dict keys $rows] {
    if {abs($y - $bottom) < $best} {
      set best [expr {abs($y - $bottom)}]
      set row_y $y
    }
  }
  set row [dict get $rows $row_y]
  if {![dict exists $fill $row_y]} {
    dict set fill $row_y [list [[$row getBBox] xMax] [row_taken $row $cells]]
  }
  lassign [dict get $fill $row_y] edge taken
  set width [[$register getMaster] getWidth]
  set x [expr {$edge - $width}]
  foreach span [lreverse $taken] {
    lassign $span left right
    if {$x < $right && $x + $width > $left} {
      set x [expr {$left - $width}]
    }
  }
  set site [[$row getSite] getWidth]
  set origin [[$row getBBox] xMin]
  set x [expr {$origin + (($x - $origin) / $site) * $site}]
  $register setOrient [$row getOrient]
  $register setLocation $x $row_y
  $register setPlacementStatus FIRM
  lappend ::slc_lane_registers $register
  dict set fill $row_y [list [expr {$x - $width}] $taken]
  incr placed
}
puts "place_lanes: $placed lane registers beside their slice pins"
