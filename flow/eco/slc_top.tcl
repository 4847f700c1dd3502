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
  set source [driver $net]
  if {[string match INV* [[$source getMaster] getName]] && [behind_buffers [pin_net $source A]] eq $data0} continue
  lappend load_terms $net
}
if {[llength $load_terms] != 2} {
  error "eco: the load decode of CTRL is not two nets and data\[0\]: $load_terms"
}
lassign [$enable getLocation] x y
set load_no_reset [gate NAND2x1_ASAP7_75t_R eco_ctrl_load_n $x $y [list A [lindex $load_terms 0] B [lindex $load_terms 1]]]
set load [gate NAND3x1_ASAP7_75t_R eco_ctrl_write_n $x $y [list A [lindex $load_terms 0] B [lindex $load_terms 1] C $run]]
set hold [gate NAND2x1_ASAP7_75t_R eco_ctrl_hold_n $x $y [list A $run B $load_no_reset]]

# CTRL[11:8] in the core
# Next state run & (load ? data : no_promote), as OAI22 of the inverted
# load and hold terms with the data flop's QN and the register's own QN.
set no_promote {}
set no_promote_n {}
for {set bit 0} {$bit < 4} {incr bit} {
  set data [inst "u_config.captured_data\\\[[expr {$bit + 8}]\\\]\$_DFFE_PP_"]
  set register [add_register "u_config.no_promote\\\[$bit\\\]\$_SDFFE_PN0P_" $data]
  set register_qn [pin_net $register QN]
  lassign [$data getLocation] x y
  set next [gate OAI22x1_ASAP7_75t_R "eco_no_promote_next$bit" $x $y \
    [list A1 $load A2 [pin_net $data QN] B1 $hold B2 $register_qn]]
  connect $register D $next
  lappend no_promote_n $register_qn

  # The inverter stays beside the register and drives the slices' long wire;
  # the slices' inputs carry no slew limit of their own.
  lappend no_promote [gate INVx6_ASAP7_75t_R "eco_no_promote$bit" $x $y [list A $register_qn]]
  lappend ::eco_anchored "eco_no_promote$bit"
}

# Slice inputs
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
  for {set bit 0} {$bit < 4} {incr bit} {
    set iterm [[inst $slice] findITerm "cfg_no_promote\[$bit\]"]
    if {$iterm eq "NULL"} {
      error "eco: $slice has no pin cfg_no_promote\[$bit\]; is the slice abstract revision B's?"
    }
    $iterm connect [lindex $no_promote $bit]
  }
}

# Ring copy
# The copy registers are held inverted, QN being the copy, so that the read
# below needs no inverter. The capture term is that of the way mask copy:
# its next state is OA21(way_mask, capture_n, NAND2(QN, capture_n)).
set mask_copy [inst {u_status_copy.copy_way_mask\[0\]$_DFFE_PP_}]
set mask_next [driver [pin_net $mask_copy D]]
expect_master $mask_next OA21*
set capture_n [pin_net $mask_next A2]
set mask_hold [driver [pin_net $mask_next B]]
expect_master $mask_hold NAND2*
lassign [$mask_copy getLocation] x y
set capture [gate INVx1_ASAP7_75t_R eco_copy_capture $x $y [list A $capture_n]]
set copy {}
set copy_next {}
for {set bit 0} {$bit < 4} {incr bit} {
  set neighbour [inst "u_status_copy.copy_way_mask\\\[[expr {$bit + 1}]\\\]\$_DFFE_PP_"]
  set register [add_register "u_status_copy.copy_no_promote\\\[$bit\\\]\$_DFFE_PP_" $neighbour]
  set register_qn [pin_net $register QN]
  lassign [$neighbour getLocation] x y
  set next [gate AOI22x1_ASAP7_75t_R "eco_copy_no_promote_next$bit" $x $y \
    [list A1 $capture A2 [lindex $no_promote $bit] B1 $capture_n B2 $register_qn]]
  connect $register D $next
  lappend copy $register_qn
  lappend copy_next "eco_copy_no_promote_next$bit"
}

# Ring read of CTRL[11:8]
# ring_out_data's next state is AO21(ring_in_data, pass, read_word & !pass);
# the read of CTRL adds copy & !pass & (index == 0) to it.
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
  set next [gate AO21x1_ASAP7_75t_R "eco_ring_out_data$bit" $x $y \
    [list A1 $read_ctrl A2 [lindex $copy $bit] B $old_next]]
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

# Repeaters toward the ring copy
# The copy registers lie about 200 um north of CTRL[11:8], beside the way
# mask copies, whose own feeds carry two buffers each. Each bit's feed to its
# copy gets BUFx4 repeaters, one for every 70 um, from the inverter to the
# copy's AOI22; the change order's 40 cells leave room for two a bit.
set repeater_step [expr {70 * [$block getDbUnitsPerMicron]}]
for {set bit 0} {$bit < 4} {incr bit} {
  set net [lindex $no_promote $bit]
  lassign [[driver $net] getLocation] source_x source_y
  set cell [inst [lindex $copy_next $bit]]
  lassign [eco_mean_position $cell] target_x target_y
  set count [expr {(abs($target_x - $source_x) + abs($target_y - $source_y)) / $repeater_step}]
  if {$count == 0} continue
  [$cell findITerm A2] disconnect
  set feed $net
  for {set step 1} {$step <= $count} {incr step} {
    set x [expr {$source_x + ($target_x - $source_x) * $step / ($count + 1)}]
    set y [expr {$source_y + ($target_y - $source_y) * $step / ($count + 1)}]
    set feed [gate BUFx4_ASAP7_75t_R "eco_copy_repeater$bit\_$step" $x $y [list A $feed]]
  }
  connect $cell A2 $feed
  puts "eco: no_promote\[$bit\] to its ring copy through $count repeaters"
}

# Placement and routing of the new cells (flow/eco/place_route.tcl)
eco_place_route 0
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco.sdc
