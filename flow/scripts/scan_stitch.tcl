# Scan chain stitch by location, run as POST_GLOBAL_PLACE_SKIP_IO_TCL
# Flops are taken clock group by clock group (the registers behind one clock
# gate, or the ungated ones), so that neighbours in a chain share a branch of
# the tree. Stitched by location alone, 4,300 scan inputs took hold buffers
# against the up to 110 ps between groups. Chains have equal length, and
# SDFH has only QN, so every stage inverts.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set chains $::env(SLC_SCAN_CHAINS)
set strip [expr {5.0 * $dbu}]

# Flops with their places
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    utl::error FLW 920 "[$inst getName] is stitched already"
  }
  lassign [$inst getLocation] x y
  set clock_net [[$inst findITerm CLK] getNet]
  set group [expr {$clock_net eq "NULL" ? "" : [$clock_net getName]}]
  lappend flops [list $inst $x $y $group]
}
if {[llength $flops] < $chains} {
  utl::error FLW 921 "[llength $flops] scan flops for $chains chains"
}

proc find_port {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    utl::error FLW 922 "no port $name"
  }
  return $port
}

proc output_net {block inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $output connect $net
  }
  return $net
}

# A scan output that the RTL ties low loses its tie cell
proc free_output {block port} {
  set net [$port getNet]
  if {$net eq "NULL"} {
    return
  }
  $port disconnect
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
    return
  }
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {[string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    }
  }
  if {![llength [$net getITerms]]} {
    odb::dbNet_destroy $net
  }
}

# Groups with their centres, west to east
set members [dict create]
foreach flop $flops {
  dict lappend members [lindex $flop 3] $flop
}
set groups {}
dict for {group group_flops} $members {
  set sum_x 0.0
  set sum_y 0.0
  foreach flop $group_flops {
    set sum_x [expr {$sum_x + [lindex $flop 1]}]
    set sum_y [expr {$sum_y + [lindex $flop 2]}]
  }
  lappend groups [list $group [expr {$sum_x / [llength $group_flops]}] [expr {$sum_y / [llength $group_flops]}]]
}
set groups [lsort -real -index 1 $groups]

# Snake order through 5 um strips
proc snake {flops strip} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {int($y / $strip)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $entry 2]
  }
  return $order
}

# Chains
# Groups go to chains west to east. The group at a boundary is split by x.
set total [llength $flops]
set queue {}
foreach entry $groups {
  lappend queue [lsort -integer -index 1 [dict get $members [lindex $entry 0]]]
}
for {set chain 0} {$chain < $chains} {incr chain} {
  set size [expr {($chain + 1) * $total / $chains - $chain * $total / $chains}]
  set chain_groups {}
  while {$size > 0} {
    set queue [lassign $queue group]
    if {[llength $group] > $size} {
      set queue [linsert $queue 0 [lrange $group $size end]]
      set group [lrange $group 0 [expr {$size - 1}]]
    }
    lappend chain_groups $group
    set size [expr {$size - [llength $group]}]
  }

  # Groups in snake order of their centres through 30 um bands
  set keyed {}
  foreach group $chain_groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach flop $group {
      set sum_x [expr {$sum_x + [lindex $flop 1]}]
      set sum_y [expr {$sum_y + [lindex $flop 2]}]
    }
    set x [expr {$sum_x / [llength $group]}]
    set band [expr {int($sum_y / [llength $group] / (6 * $strip))}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $group]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend order {*}[snake [lindex $entry 2] $strip]
  }

  set scan_in [find_port $block "scan_in\[$chain\]"]
  set scan_out [find_port $block "scan_out\[$chain\]"]
  set source [$scan_in getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $source
  }
  foreach inst $order {
    [$inst findITerm SI] connect $source
    set source [output_net $block $inst]
  }
  free_output $block $scan_out
  $scan_out connect $source

  utl::info FLW 923 "scan chain $chain: [llength $order] flops in [llength $chain_groups] clock groups, [[lindex $order 0] getName] to [[lindex $order end] getName]"
}
