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

# The driver point nearer the ring copies, which take that inverter's output
set mask_copy [inst {u_status_copy.copy_way_mask\[0\]$_DFFE_PP_}]
lassign [$mask_copy getLocation] copy_x copy_y
set near_pair 1
if {!$::eco_netlist} {
  set near_d -1
  set pair 0
  foreach point $driver_points {
    lassign $point slices x y
    set d [expr {abs($x - $copy_x) + abs($y - $copy_y)}]
    if {$near_d < 0 || $d < $near_d} {
      set near_d $d
      set near_pair $pair
    }
    incr pair
  }
}

# Registers for the CTRL[11:8] registers to join: on the clock leaf of the
# bit's data register, the one nearest the point a third of the way from
# the far pair's driver point to the near pair's. The register's QN then
# runs about as far to the far inverter as to the near pair's repeater,
# which is halfway to that inverter. With the register halfway between the
# pairs (run slc_top_b_6), its 160 um to the far inverters read up to
# 454.9 ps there at SS. On a leaf of its own near that point (run
# slc_top_b_7) it was clocked 75.7 ps after its data register, 9 um away,
# and missed hold at FF by 20.8 ps.
set neighbours {}
if {$::eco_netlist} {
  for {set bit 0} {$bit < 4} {incr bit} {
    lappend neighbours [list [inst "u_config.captured_data\\\[[expr {$bit + 8}]\\\]\$_DFFE_PP_"] 0]
  }
} else {
  set far_point [lindex $driver_points [expr {1 - $near_pair}]]
  set near_point [lindex $driver_points $near_pair]
  set middle_x [expr {(2 * [lindex $far_point 1] + [lindex $near_point 1]) / 3}]
  set middle_y [expr {(2 * [lindex $far_point 2] + [lindex $near_point 2]) / 3}]
  set chosen [dict create]
  for {set bit 0} {$bit < 4} {incr bit} {
    set data [inst "u_config.captured_data\\\[[expr {$bit + 8}]\\\]\$_DFFE_PP_"]
    set ranked {}
    foreach iterm [[pin_net $data CLK] getITerms] {
      set cell [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match SDFH* [[$cell getMaster] getName]] || [dict exists $chosen [$cell getName]]} continue
      lassign [$cell getLocation] x y
      lappend ranked [list $cell [expr {abs($x - $middle_x) + abs($y - $middle_y)}]]
    }
    if {[llength $ranked] == 0} {
      error "eco: no register left on the clock leaf of [$data getName]"
    }
    set nearest [lindex [lsort -integer -index 1 $ranked] 0]
    dict set chosen [[lindex $nearest 0] getName] 1
    lappend neighbours $nearest
  }
}

# CTRL[11:8]
# Next state run & (load ? data : no_promote), as OAI22 of the inverted
# load and hold terms with the data flop's QN and the register's own QN.
# The register's QN feeds the far pair's inverter directly and the near
# pair's through a repeater halfway, and the ring copies take the near
# inverter's output. With the QN on both inverters and the copies (about
# 560 um of wire, run slc_top_b_5), the inverters' inputs read up to
# 518.5 ps at SS.
set no_promote {}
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

  # One inverter for each pair of slices, between their pins: a single
  # driver for all four reached the farthest pin at 980 ps over 490 um of
  # wire (run slc_top_b_3). The far pair's is an INVx11: as an INVx8 it left
  # u_slice2/cfg_no_promote[1] at 234.9 ps (run slc_top_b_8), and on the
  # same wires an INVx11 reads 217.9 ps there and 307.4 ps at its own input,
  # an INVx13 211.8 ps and 317.1 ps.
  lassign [$register getLocation] register_x register_y
  set pair 0
  foreach point $driver_points {
    lassign $point slices x y
    set feed $register_qn
    if {$pair == $near_pair} {
      set name "eco_no_promote_repeater$bit"
      set feed [gate BUFx4_ASAP7_75t_R $name [expr {($register_x + $x) / 2}] [expr {($register_y + $y) / 2}] \
        [list A $register_qn]]
      lappend ::eco_anchored $name
    }
    set name "eco_no_promote$bit\_$pair"
    set master INVx8_ASAP7_75t_R
    if {$pair != $near_pair} {
      set master INVx11_ASAP7_75t_R
    }
    set output [gate $master $name $x $y [list A $feed]]
    lappend ::eco_anchored $name
    foreach slice $slices {
      [[inst $slice] findITerm "cfg_no_promote\[$bit\]"] connect $output
    }
    if {$pair == $near_pair} {
      lappend no_promote $output
    }
    incr pair
  }
}

# Ring copy
# Each copy holds the inverted bit, so that its QN is the bit itself: next
# state capture ? !no_promote : copy, as AOI22 of the capture terms with the
# near inverter's output and the copy's own QN. The capture term is that of
# the way mask copy, whose next state is OA21(way_mask, capture_n,
# NAND2(QN, capture_n)).
set mask_next [driver [pin_net $mask_copy D]]
expect_master $mask_next OA21*
set capture_n [pin_net $mask_next A2]
set mask_hold [driver [pin_net $mask_next B]]
expect_master $mask_hold NAND2*
lassign [$mask_copy getLocation] x y
set capture [gate INVx1_ASAP7_75t_R eco_copy_capture $x $y [list A $capture_n]]
set copy {}
for {set bit 0} {$bit < 4} {incr bit} {
  set neighbour [inst "u_status_copy.copy_way_mask\\\[[expr {$bit + 1}]\\\]\$_DFFE_PP_"]
  set register [add_register "u_status_copy.copy_no_promote_n\\\[$bit\\\]\$_DFFE_PP_" $neighbour]
  set register_qn [pin_net $register QN]
  lassign [$neighbour getLocation] x y
  set next [gate AOI22x1_ASAP7_75t_R "eco_copy_no_promote_next$bit" $x $y \
    [list A1 $capture A2 [lindex $no_promote $bit] B1 $capture_n B2 $register_qn]]
  connect $register D $next
  lappend copy $register_qn
}

# Ring read of CTRL[11:8]
# ring_out_data's next state is AO21(ring_in_data, pass, read_word & !pass);
# the read of CTRL ORs in copy & !pass & (index == 0), as one AO21 of the
# read term with the copy's QN.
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
set read_ctrl [gate NOR3x1_ASAP7_75t_R eco_ctrl_read $x $y [list A $pass B $index_low C $index_high]]
for {set bit 0} {$bit < 4} {incr bit} {
  set out [inst "u_ring_node.ring_out_data\\\[[expr {$bit + 8}]\\\]\$_DFF_P_"]
  set old_next [pin_net $out D]
  [$out findITerm D] disconnect
  lassign [$out getLocation] x y
  set next [gate AO21x2_ASAP7_75t_R "eco_ring_out_data$bit" $x $y [list A1 $read_ctrl A2 [lindex $copy $bit] B $old_next]]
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
