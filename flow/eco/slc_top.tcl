# Revision B of slc_top: the no-promote change
#
# The cells are written out by hand from the patched RTL
# (eco/no_promote_rtl.patch). The layout is revision A's routed database,
# relinked to revision B's slice abstract (flow/eco/relink.tcl); every cell
# keeps its place, the new ones go on free sites beside the cells they connect
# to, and only the nets that they touch are rerouted. The same script writes
# the same cells into revision A's synthesized netlist for the equivalence
# check (flow/eco/common.tcl).
source $::env(SLC_ROOT)/flow/eco/common.tcl
eco_open
set block [ord::get_db_block]

# Load decode of CTRL in the core
# CTRL.enable's next state is run & (enable | load & data[0]), with load =
# apply & (captured_index == 0) split over two inputs of the AND3.
set enable [inst {u_config.enable$_SDFFE_PN0P_}]
set enable_next [driver [pin_net $enable D]]
expect_master $enable_next OA21*
set run [pin_net $enable_next B]
set enable_load [driver [pin_net $enable_next A2]]
expect_master $enable_load AND3*
set data0 [inst {u_config.captured_data\[0\]$_DFFE_PP_}]
set load_terms {}
foreach pin {A B C} {
  set net [pin_net $enable_load $pin]
  set source [behind_buffers $net]
  if {[string match INV* [[$source getMaster] getName]] && [behind_buffers [pin_net $source A]] eq $data0} continue
  lappend load_terms $net
}
if {[llength $load_terms] != 2} {
  error "eco: the load decode of CTRL is not two nets and data\[0\]: $load_terms"
}
lassign [$enable getLocation] x y
set load_no_reset [gate NAND2x1_ASAP7_75t_R eco_ctrl_load_n $x $y [list A [lindex $load_terms 0] B [lindex $load_terms 1]]]
set load [gate NAND3x2_ASAP7_75t_R eco_ctrl_write_n $x $y [list A [lindex $load_terms 0] B [lindex $load_terms 1] C $run]]
set hold [gate NAND2x2_ASAP7_75t_R eco_ctrl_hold_n $x $y [list A $run B $load_no_reset]]

# Pins of cfg_no_promote on the slices, lowest first, and a driver point
# halfway between the pins of each pair of slices, just inside the strip.
# The synthesized netlist has no places, so there the pairs are in name order
# and the registers join the clock of CTRL's data flops.
set pin_rows {}
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
  set iterm [[inst $slice] findITerm "cfg_no_promote\[0\]"]
  if {$iterm eq "NULL"} {
    error "eco: $slice has no pin cfg_no_promote\[0\]; is the slice abstract revision B's?"
  }
  if {$::eco_netlist} {
    lappend pin_rows [list $slice 0 0]
  } else {
    set box [$iterm getBBox]
    lappend pin_rows [list $slice [$box xMin] [$box yMin]]
  }
}
set pin_rows [lsort -integer -index 2 $pin_rows]
set dbu [$block getDbUnitsPerMicron]
set driver_points {}
foreach {first second} $pin_rows {
  set x [expr {min([lindex $first 1], [lindex $second 1]) - 4 * $dbu}]
  set y [expr {([lindex $first 2] + [lindex $second 2]) / 2}]
  lappend driver_points [list [list [lindex $first 0] [lindex $second 0]] $x $y]
}

# Core registers nearest the middle of the two driver points, on the core
# clock's leaves, for the CTRL[11:8] registers to join
set neighbours {}
if {$::eco_netlist} {
  for {set bit 0} {$bit < 4} {incr bit} {
    lappend neighbours [list [inst "u_config.captured_data\\\[[expr {$bit + 8}]\\\]\$_DFFE_PP_"] 0]
  }
} else {
  set middle_x [expr {([lindex $driver_points 0 1] + [lindex $driver_points 1 1]) / 2}]
  set middle_y [expr {([lindex $driver_points 0 2] + [lindex $driver_points 1 2]) / 2}]
  set core_leaf [[pin_net [inst {u_config.captured_data\[8\]$_DFFE_PP_}] CLK] getName]
  regsub {^clknet_leaf_[0-9]+_} $core_leaf {} core_clock
  foreach cell [$block getInsts] {
    if {![string match u_config.* [$cell getName]] || ![is_register $cell]} continue
    set leaf [[pin_net $cell CLK] getName]
    if {![regexp "^clknet_leaf_\[0-9\]+_$core_clock\$" $leaf]} continue
    lassign [$cell getLocation] x y
    lappend neighbours [list $cell [expr {abs($x - $middle_x) + abs($y - $middle_y)}]]
  }
  set neighbours [lrange [lsort -integer -index 1 $neighbours] 0 3]
}
if {[llength $neighbours] != 4} {
  error "eco: [llength $neighbours] core registers to join, not four"
}

# CTRL[11:8]
# Next state run & (load ? data : no_promote), as OAI22 of the inverted
# load and hold terms with the data flop's QN and the register's own QN.
# The register stands halfway between the two pairs of slices, so that its
# QN reaches both inverters and the ring copy over about 180 um each way;
# beside CTRL it had 330 um to the farthest and read 437 ps there.
set no_promote_n {}
for {set bit 0} {$bit < 4} {incr bit} {
  set data [inst "u_config.captured_data\\\[[expr {$bit + 8}]\\\]\$_DFFE_PP_"]
  set register [add_register "u_config.no_promote\\\[$bit\\\]\$_SDFFE_PN0P_" [lindex $neighbours $bit 0]]
  set register_qn [pin_net $register QN]
  if {!$::eco_netlist} {
    $register swapMaster [master [string map {SDFHx1_ SDFHx4_} [[$register getMaster] getName]]]
  }
  lassign [$data getLocation] x y
  set next [gate OAI22x1_ASAP7_75t_R "eco_no_promote_next$bit" $x $y \
    [list A1 $load A2 [pin_net $data QN] B1 $hold B2 $register_qn]]
  connect $register D $next
  lappend no_promote_n $register_qn

  # One inverter for each pair of slices, between their pins: a single
  # driver for all four reached the farthest pin at 980 ps over 490 um of
  # wire (run slc_top_b_3). INVx8 rather than INVx13 keeps the register's
  # QN lighter.
  set pair 0
  foreach point $driver_points {
    lassign $point slices x y
    set name "eco_no_promote$bit\_$pair"
    set output [gate INVx8_ASAP7_75t_R $name $x $y [list A $register_qn]]
    lappend ::eco_anchored $name
    foreach slice $slices {
      [[inst $slice] findITerm "cfg_no_promote\[$bit\]"] connect $output
    }
    incr pair
  }
}

# Ring copy
# Next state capture ? no_promote : copy, as AOI22 of the capture terms with
# the CTRL register's QN and the copy's own QN. The capture term is that of
# the way mask copy, whose next state is OA21(way_mask, capture_n,
# NAND2(QN, capture_n)). The copies take the CTRL register's QN, which runs
# past the northern pair's inverter to them.
set mask_copy [inst {u_status_copy.copy_way_mask\[0\]$_DFFE_PP_}]
set mask_next [driver [pin_net $mask_copy D]]
expect_master $mask_next OA21*
set capture_n [pin_net $mask_next A2]
set mask_hold [driver [pin_net $mask_next B]]
expect_master $mask_hold NAND2*
lassign [$mask_copy getLocation] x y
set capture [gate INVx1_ASAP7_75t_R eco_copy_capture $x $y [list A $capture_n]]
set copy_n {}
set copy_next {}
for {set bit 0} {$bit < 4} {incr bit} {
  set neighbour [inst "u_status_copy.copy_way_mask\\\[[expr {$bit + 1}]\\\]\$_DFFE_PP_"]
  set register [add_register "u_status_copy.copy_no_promote\\\[$bit\\\]\$_DFFE_PP_" $neighbour]
  set register_qn [pin_net $register QN]
  lassign [$neighbour getLocation] x y
  set next [gate AOI22x1_ASAP7_75t_R "eco_copy_no_promote_next$bit" $x $y \
    [list A1 $capture A2 [lindex $no_promote_n $bit] B1 $capture_n B2 $register_qn]]
  connect $register D $next
  lappend copy_n $register_qn
  lappend copy_next "eco_copy_no_promote_next$bit"
}

# Ring read of CTRL[11:8]
# ring_out_data's next state is AO21(ring_in_data, pass, read_word & !pass);
# the read of CTRL ORs in copy & !pass & (index == 0), as a NOR2 of the
# copy's QN with the inverted read term.
set out8 [inst {u_ring_node.ring_out_data\[8\]$_DFF_P_}]
set out_next [driver [pin_net $out8 D]]
expect_master $out_next AO21*
set pass [pin_net $out_next A2]
set index {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend index [port_input "ring_in_addr\[$bit\]"]
}
lassign [$out8 getLocation] x y
set index_low [gate OR4x1_ASAP7_75t_R eco_ctrl_index_low $x $y \
  [list A [lindex $index 0] B [lindex $index 1] C [lindex $index 2] D [lindex $index 3]]]
set index_high [gate OR4x1_ASAP7_75t_R eco_ctrl_index_high $x $y \
  [list A [lindex $index 4] B [lindex $index 5] C [lindex $index 6] D [lindex $index 7]]]
set read_ctrl_n [gate OR3x1_ASAP7_75t_R eco_ctrl_read_n $x $y [list A $pass B $index_low C $index_high]]
for {set bit 0} {$bit < 4} {incr bit} {
  set out [inst "u_ring_node.ring_out_data\\\[[expr {$bit + 8}]\\\]\$_DFF_P_"]
  set old_next [pin_net $out D]
  [$out findITerm D] disconnect
  lassign [$out getLocation] x y
  set read_bit [gate NOR2x1_ASAP7_75t_R "eco_ring_read$bit" $x $y [list A $read_ctrl_n B [lindex $copy_n $bit]]]
  set next [gate OR2x2_ASAP7_75t_R "eco_ring_out_data$bit" $x $y [list A $old_next B $read_bit]]
  connect $out D $next
}

puts "eco: [llength $::new_cells] cells added"
if {$::eco_netlist} {
  eco_write_netlist
  exit
}
source $::env(SLC_ROOT)/flow/eco/place_route.tcl

# Cells listed in ::eco_anchored start where this script put them
rename eco_mean_position eco_pin_mean
proc eco_mean_position {cell} {
  if {[lsearch -exact $::eco_anchored [$cell getName]] >= 0} {
    return [$cell getLocation]
  }
  return [eco_pin_mean $cell]
}

# Placement and routing of the new cells (flow/eco/place_route.tcl)
eco_place_route 0 1
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco.sdc
