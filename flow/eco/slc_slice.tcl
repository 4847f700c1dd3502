# Revision B of slc_slice: the no-promote change
#
# The cells are written out by hand from the patched RTL
# (eco/no_promote_rtl.patch). On revision A's routed database every cell keeps
# its place, the new ones go on free sites beside the cells they connect to,
# and only the nets that they touch are rerouted. The same script writes the
# same cells into revision A's synthesized netlist for the equivalence check
# (flow/eco/common.tcl).
source $::env(SLC_ROOT)/flow/eco/common.tcl
eco_open
set block [ord::get_db_block]

# Ports
# cfg_no_promote takes the next four M4 positions above cfg_way_mask[63] on
# the west edge, at the configuration pins' own pitch and shape.
set port_nets {}
for {set bit 0} {$bit < 4} {incr bit} {
  set name "cfg_no_promote\[$bit\]"
  set net [odb::dbNet_create $block $name]
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType INPUT
  $bterm setSigType SIGNAL
  lappend port_nets $net
}
if {!$::eco_netlist} {
  set last_pin [lindex [[$block findBTerm {cfg_way_mask[63]}] getBPins] 0]
  set last_box [lindex [$last_pin getBoxes] 0]
  set pin_pitch 96
  for {set bit 0} {$bit < 4} {incr bit} {
    set bpin [odb::dbBPin_create [[lindex $port_nets $bit] get1stBTerm]]
    set offset [expr {($bit + 1) * $pin_pitch}]
    odb::dbBox_create $bpin [$last_box getTechLayer] [$last_box xMin] [expr {[$last_box yMin] + $offset}] \
      [$last_box xMax] [expr {[$last_box yMax] + $offset}]
    $bpin setPlacementStatus [$last_pin getPlacementStatus]
  }

  # Constraints of the new ports, as those of cfg_way_mask[63]. The timer
  # does not see ports made in this session, so the lines are added to the
  # written SDC.
  set sdc_file [open $::env(RESULTS_DIR)/5_route.sdc]
  set port_constraints {}
  foreach line [split [read $sdc_file] "\n"] {
    if {[string first "\[get_ports {cfg_way_mask\[63\]}\]" $line] < 0} continue
    for {set bit 0} {$bit < 4} {incr bit} {
      lappend port_constraints [string map [list {cfg_way_mask[63]} "cfg_no_promote\[$bit\]"] $line]
    }
  }
  close $sdc_file
  if {[llength $port_constraints] == 0} {
    error "eco: no constraint of cfg_way_mask\[63\] to copy"
  }
}

# Configuration registers
# Each bit takes the input path of cfg_way_mask[63] cell for cell (input
# buffer and hold buffers, which meet its hold at the fast corner) and a flop
# beside the way mask register nearest to its pin, on that register's clock
# leaf, scan enable and chain: the new flop goes into the chain just ahead of
# it.
proc input_path {port_net} {
  set cells {}
  set net $port_net
  while 1 {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      error "eco: [$net getName] does not lead to one register"
    }
    set cell [[lindex $loads 0] getInst]
    set cell_master [[$cell getMaster] getName]
    if {[is_register $cell]} {
      return [list $cells $cell]
    }
    lappend cells $cell_master
    set net [pin_net $cell Y]
  }
}
lassign [input_path [[$block findBTerm {cfg_way_mask[63]}] getNet]] path_cells path_register
puts "eco: input path of cfg_way_mask\[63\]: $path_cells to [$path_register getName]"

set way_registers {}
foreach cell [$block getInsts] {
  if {[string match {way_mask\\\[*} [$cell getName]]} {
    lappend way_registers $cell
  }
}
set no_promote_qn {}
set used {}
for {set bit 0} {$bit < 4} {incr bit} {
  set port_net [lindex $port_nets $bit]
  set pin_y 0
  if {!$::eco_netlist} {
    set pin_box [[lindex [[lindex [$port_net getBTerms] 0] getBPins] 0] getBoxes]
    set pin_y [[lindex $pin_box 0] yMin]
  }
  set best ""
  set best_distance 1e30
  foreach cell $way_registers {
    if {[lsearch -exact $used $cell] >= 0} continue
    lassign [$cell getLocation] x y
    set distance [expr {abs($x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $cell
      set best_distance $distance
    }
  }
  lappend used $best
  lassign [$best getLocation] x y

  set net $port_net
  set step 0
  foreach cell_master $path_cells {
    set cell [add_cell $cell_master "eco_no_promote_in$bit\_$step" [expr {$x - 2000 * ([llength $path_cells] - $step)}] $y]
    connect $cell A $net
    set net [new_net "eco_no_promote_in$bit\_$step\_y"]
    connect $cell Y $net
    incr step
  }

  set register [add_register "no_promote\\\[$bit\\\]\$_DFF_P_" $best]
  connect $register D $net

  # The flop's QN alone gave 458 ps of slew at SS at the far pipe
  set buffered [gate BUFx6f_ASAP7_75t_R "eco_no_promote_buffer$bit" $x $y [list A [pin_net $register QN]]]
  lappend no_promote_qn $buffered
  puts "eco: no_promote\[$bit\] beside [$best getName], clock [[pin_net $best CLK] getName]"
}

# Compare stage of each pipe
# plru_write_valid's next state is ANDed with the inverse of no_promote at the
# lookup's partition (compare_part, the stage T register). The inverse comes
# from the new flops' QN, and a tree of AO22 cells picks the partition's bit.
proc true_net {register} {
  set qn [pin_net $register QN]
  foreach iterm [$qn getITerms] {
    set cell [$iterm getInst]
    if {[string match INV* [[$cell getMaster] getName]] && [$iterm isInputSignal]} {
      return [pin_net $cell Y]
    }
  }
  return ""
}
foreach pipe {0 1} {
  set valid [inst "u_pipe$pipe.u_compare.plru_write_valid\$_SDFF_PN0_"]
  lassign [$valid getLocation] x y
  foreach bit {0 1} {
    set part [inst "u_pipe$pipe.u_read.compare_part\\\[$bit\\\]\$_DFF_P_"]
    set part_n($bit) [pin_net $part QN]
    set part_p($bit) [true_net $part]
    if {$part_p($bit) eq ""} {
      lassign [$part getLocation] px py
      set inverter [add_cell INVx1_ASAP7_75t_R "eco_p$pipe\_part$bit" $px $py]
      connect $inverter A $part_n($bit)
      set part_p($bit) [new_net "eco_p$pipe\_part$bit\_y"]
      connect $inverter Y $part_p($bit)
    }
  }

  set low [add_cell AO22x1_ASAP7_75t_R "eco_p$pipe\_select_low" $x $y]
  connect $low A1 $part_n(0)
  connect $low A2 [lindex $no_promote_qn 0]
  connect $low B1 $part_p(0)
  connect $low B2 [lindex $no_promote_qn 1]
  set low_net [new_net "eco_p$pipe\_select_low_y"]
  connect $low Y $low_net

  set high [add_cell AO22x1_ASAP7_75t_R "eco_p$pipe\_select_high" $x $y]
  connect $high A1 $part_n(0)
  connect $high A2 [lindex $no_promote_qn 2]
  connect $high B1 $part_p(0)
  connect $high B2 [lindex $no_promote_qn 3]
  set high_net [new_net "eco_p$pipe\_select_high_y"]
  connect $high Y $high_net

  set select [add_cell AO22x1_ASAP7_75t_R "eco_p$pipe\_promote_allowed" $x $y]
  connect $select A1 $part_n(1)
  connect $select A2 $low_net
  connect $select B1 $part_p(1)
  connect $select B2 $high_net
  set allowed [new_net "eco_p$pipe\_promote_allowed_y"]
  connect $select Y $allowed

  set next [pin_net $valid D]
  [$valid findITerm D] disconnect
  set gate [add_cell AND2x2_ASAP7_75t_R "eco_p$pipe\_plru_write_valid" $x $y]
  connect $gate A $next
  connect $gate B $allowed
  set gated [new_net "eco_p$pipe\_plru_write_valid_y"]
  connect $gate Y $gated
  connect $valid D $gated
}

if {$::eco_netlist} {
  eco_write_netlist
  exit
}
source $::env(SLC_ROOT)/flow/eco/place_route.tcl

# Repeaters toward the pipes
# With a BUFx6f alone the select cells of the far pipe still saw 458 ps of
# slew at SS, at the end of about 150 um of wire, so each bit gets a chain
# toward each select cell with a BUFx4 for every 60 um, the spacing of the
# post-route ECO's repeaters (flow/scripts/slew_repeaters.tcl). The select
# cells' places are those that the legalization will start them from.
set repeater_step [expr {60 * [$block getDbUnitsPerMicron]}]
for {set bit 0} {$bit < 4} {incr bit} {
  set net [lindex $no_promote_qn $bit]
  lassign [[driver $net] getLocation] source_x source_y
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach load $loads {
    set cell [$load getInst]
    lassign [eco_mean_position $cell] target_x target_y
    set count [expr {(abs($target_x - $source_x) + abs($target_y - $source_y)) / $repeater_step}]
    if {$count == 0} continue
    set pin [[$load getMTerm] getName]
    $load disconnect
    set feed $net
    for {set step 1} {$step <= $count} {incr step} {
      set x [expr {$source_x + ($target_x - $source_x) * $step / ($count + 1)}]
      set y [expr {$source_y + ($target_y - $source_y) * $step / ($count + 1)}]
      set feed [gate BUFx4_ASAP7_75t_R "eco_no_promote_repeater$bit\_[$cell getName]\_$step" $x $y [list A $feed]]
    }
    connect $cell $pin $feed
    puts "eco: no_promote\[$bit\] to [$cell getName]/$pin through $count repeaters"
  }
}

# Placement and routing of the new cells (flow/eco/place_route.tcl)
eco_place_route 1

# The timer does not see the new ports, so their constraints are added to the
# written SDC.
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco.sdc
set sdc_file [open $::env(RESULTS_DIR)/5_4_eco.sdc a]
puts $sdc_file [join $port_constraints "\n"]
close $sdc_file
puts "eco: [llength $port_constraints] constraints of the new ports written"
