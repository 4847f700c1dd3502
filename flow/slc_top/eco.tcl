# Post-route ECO of slc_top on its extracted wires, in two sessions:
# SLC_ECO_STEP=extract, then repair. It follows the slice's ECO
# (flow/scripts/eco.tcl) and adds what the top needs: the clock trunk
# levelled on routed wires, and setup repair by sizing and buffering as well
# as threshold swaps.
#
# Why after routing: on the routed top of run slc_top_route_3e the placement
# estimate read setup +6.5 ps and no TNS where the extraction read -144.9 ps
# and -33.5 ns. The routed wire capacitance of the signal nets was 1.32 times
# the estimate (1.40 on nets of 5 to 20 fF), while long nets on the upper
# layers came out faster than estimated, so no single scale of the estimate
# reproduces the routed paths: a scale of 1.35 read -301.7 ps on the slice
# status nets and only -2.2 ns of TNS.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(SLC_ROOT)/flow/slc_top/set_rc.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $::env(DONT_USE_CELLS)
set route_spef $::env(RESULTS_DIR)/5_4_eco_route.spef
source $::env(SLC_ROOT)/flow/scripts/clock_groups.tcl

proc extract_wires {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}

proc report_eco {label} {
  puts "eco: $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -violators -no_line_splits
}

# Extraction
# As in the slice: the router misreads extracted wires, so the routed
# database is extracted in a session of its own and the repair reads the SPEF.
if {$::env(SLC_ECO_STEP) eq "extract"} {
  extract_wires $route_spef
  exit
}
# From the fourth round on, nets that the repair changes are estimated from
# placement, not from their incremental global routes: in the fourth round
# of run slc_top_route_11 the resizer stopped with RSZ-0074 on a routed net
# of 23 pins whose incremental global route reached only one of them, also
# with buffering, cloning and pin swaps off.
set late_round [expr {[info exists ::env(SLC_ECO_ROUND)] && $::env(SLC_ECO_ROUND) >= 4}]
if {$late_round} {
  estimate_parasitics -placement
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $route_spef
}

# Port budgets on the routed clocks
# The saved SDC holds the port delays of the tree stage, against a register
# that stood at the mean clock arrival on placement wires. Sign-off takes the
# mean from the routed clocks, so the flow SDC is read again here. On the
# final database of run slc_top_route_5 the path from the core reset
# synchronizer to req3_ready read +28.9 ps with the saved SDC and -12.1 ps
# with the flow SDC read again, as at sign-off.
set ::clock_tree_built 1
read_sdc $::env(SLC_SDC)
report_eco "routed top"

# Incremental global routing from here on. Without it, a third round on the
# database of run slc_top_route_5 stopped with a segmentation fault in
# repair_timing (grt::GlobalRouter::addDirtyNet, called from a cell swap).
global_route -start_incremental

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
# Pins of every routed net, to find the nets whose pins change
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}
# Nets whose pins change outside the resizer
set open_nets [dict create]

# Margins
# Setup keeps 10 ps over zero at SS and slew 7% under the library's 320 ps,
# as in the slice's ECO. Hold keeps 5 ps: at 10 ps the trial on run
# slc_top_route_3e found 553 endpoints and put in 948 hold buffers, most of
# them on paths that already had 0 to 10 ps, and each buffer is a net more to
# route.
set hold_margin 5
set setup_margin 10
set slew_margin 7
set slew_target 300

# Clock trunk
# The tree stage levels the top's registers with the slices' registers (each
# slice's clock pin plus its insertion delay, SLC_SLICE_INSERTION_PS) on the
# placement estimate. On the routed wires of run slc_top_route_3e the top's
# registers came 57 ps later than that, and the hold misses from the slices'
# scan outputs into the lane registers follow from it. Here both means are
# read on the extracted wires at SS, midway between early and late as the
# sign-off's port budgets read them, and the last BUFx2 stages of the trunk
# delay (clk_trunk_delay_N, about 25 ps each on the routed trunk) come out
# until the top's registers are within half a stage of the slices'. Their
# neighbours' wires are rerouted below.
#
# The slices' side is the mean of the four clock pins plus the insertion
# after the pin, slice_pin_insertion_ps. Flat timing of run slc_top_route_7b
# (both final netlists and their extracted wires) read the 28,460 slice
# registers at a mean of 720.0 ps and the four slice pins, driven by their
# BUFx12, at 345.2 to 403.7 ps (mean 378.6 ps), so 341.4 ps after the pin.
# SLC_SLICE_INSERTION_PS (380 ps) is the slice's own sign-off figure, which
# counts from an ideal edge at its port and so includes the BUFx4 that the
# specification puts in front of every input; in the top a BUFx12 drives the
# pin and is on the top's tree. With the latest pin plus 380 ps as the goal,
# the ECO of that run kept all eleven trunk stages, the top's registers stood
# at 775.0 ps against the 725.4 ps mean of all registers, and the port path
# from the core reset synchronizer to req3_ready missed setup by 27.7 ps at SS
# in flat timing, whose reference register (nearest that mean) sits in a
# slice. The same offset costs hold on the client inputs at FF (+1.2 ps in
# flat timing, six hold buffers on such an input).
set slice_pin_insertion_ps 341.4
proc slow_mid_arrival {pin_name} {
  set pin [get_pins $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times clk slow]} {
    error "eco: no clk arrival at SS at $pin_name"
  }
  return [sta::time_sta_ui [dict get $times clk slow]]
}
sta::worst_slack_cmd max
set pin_times {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "slc_slice"} continue
  set time [slow_mid_arrival [$inst getName]/clk]
  puts [format "eco: %s clock pin at %.1f ps at SS" [$inst getName] $time]
  lappend pin_times $time
}
if {[llength $pin_times] != 4} {
  error "eco: [llength $pin_times] slice clock pins, expected 4"
}
set goal [expr {[tcl::mathop::+ {*}$pin_times] / 4.0 + $slice_pin_insertion_ps}]
set mean [mean_clock_arrival clk slow]
set trunk {}
for {set index 0} {[$block findInst clk_trunk_delay_$index] ne "NULL"} {incr index} {
  lappend trunk [$block findInst clk_trunk_delay_$index]
}
set stage_ps 25.0
set remove [expr {min([llength $trunk], max(0, int(round(($mean - $goal) / $stage_ps))))}]
puts [format "eco: top registers at %.1f ps, slice registers at %.1f ps at SS; %d of %d trunk delay stages out" \
  $mean $goal $remove [llength $trunk]]
if {$mean < $goal - $stage_ps} {
  puts [format "eco: the top's registers are %.1f ps early; the trunk is left as built" [expr {$goal - $mean}]]
}
for {set index 0} {$index < $remove} {incr index} {
  set delay [lindex $trunk end]
  set trunk [lrange $trunk 0 end-1]
  set feed [[$delay findITerm A] getNet]
  set out [[$delay findITerm Y] getNet]
  foreach iterm [$out getITerms] {
    if {[$iterm getInst] eq $delay} continue
    $iterm disconnect
    $iterm connect $feed
  }
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $out
  dict set open_nets [$feed getName] $feed
}
if {$remove > 0} {
  # The trunk's remaining net has no extracted wire to its new load yet; the
  # figures after routing come from a new extraction.
  puts [format "eco: %d trunk delay stages remain" [llength $trunk]]
}

# Slew
# Each driver of a net over the target steps up in size while that mends the
# net on its extracted wire, and keeps its size where even the largest cell
# falls short (as in the slice). Only pins with a slew limit count: the
# slices' input pins carry none in their views. Counted, they held back the
# step-up of six BUFx3 drivers of configuration masks that sign-off then
# found at up to 329.2 ps (run slc_top_route_5), because no size brought
# the far slice pin under the target.
proc slew_limited {pin} {
  if {[catch {$pin instance} inst] || $inst eq "NULL" || $inst eq ""} {
    return 1
  }
  return [expr {![[[sta::sta_to_db_inst $inst] getMaster] isBlock]}]
}
proc worst_slew {net} {
  set worst 0
  foreach pin [concat [get_pins -of_objects $net] [get_ports -quiet -of_objects $net]] {
    if {![slew_limited $pin]} continue
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}
proc stronger_cell {master} {
  if {![regexp {^(.+x)([0-9]+)(f?_ASAP7_75t_[A-Z]+)$} $master -> stem drive tail]} {
    return ""
  }
  foreach size {2 3 4 5 6 8 10 12 16} {
    if {$size > $drive && [get_lib_cells -quiet */$stem$size$tail] ne ""} {
      return $stem$size$tail
    }
  }
  return ""
}
set weak_nets [dict create]
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin slew_max] > $slew_target && [slew_limited $pin]} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      dict set weak_nets [get_full_name $net] $net
    }
  }
}
foreach port [get_ports * -filter "direction==output"] {
  if {[get_property $port slew_max] > $slew_target} {
    set net [get_nets [get_full_name $port]]
    dict set weak_nets [get_full_name $net] $net
  }
}
dict for {name net} $weak_nets {
  set output [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {$output eq ""} {
    puts "eco: net $name has no cell driver"
    continue
  }
  set driver [get_cells -of_objects $output]
  set master [get_property $driver ref_name]
  if {[[[sta::sta_to_db_inst $driver] getMaster] isBlock]} {
    puts "eco: net $name is driven by macro [get_full_name $driver]"
    continue
  }
  set start $master
  while {[worst_slew $net] > $slew_target} {
    set stronger [stronger_cell $master]
    if {$stronger eq "" || [regexp {^(SDF|DFF|ICG)} $master]} break
    replace_cell $driver $stronger
    set master $stronger
  }
  if {[worst_slew $net] > $slew_target && $master ne $start} {
    replace_cell $driver $start
    set master $start
  }
  puts [format "eco: net %s, %s %s to %s, %.0f ps" $name [get_full_name $driver] $start $master [worst_slew $net]]
}

# Repeaters where the step-up falls short on the extracted wire
# (flow/scripts/slew_repeaters.tcl), for the nets still over the target at a
# limited pin. They come before the repairs, which read their new nets
# without wires until the next extraction. Slow edges at slice pins alone
# get none: in ECO trials on run slc_top_route_5 the incremental router took
# such repeaters' nets through the congested east half of the west strip
# (40 fF and 6.4 kOhm for 52 um), and 11 to 22 repeater inputs ended over
# the limit.
# The repeater step finds nets by their database names, in which the
# brackets of an escaped Verilog name carry a backslash; by the timer's name
# (g_client[0].u_steer.set_mask[76]) it found no net and skipped it without
# a word, and that net kept 413 ps at SS at sign-off (run
# slc_top_eco_trial_8).
set still_weak {}
dict for {name net} $weak_nets {
  if {[worst_slew $net] > $slew_target} {
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL" || $db_net eq ""} {
      error "eco: net $name is not in the database"
    }
    lappend still_weak [$db_net getName]
  }
}
source $::env(SLC_ROOT)/flow/scripts/slew_repeaters.tcl

# Loads on both sides of the driver
# Split by distance from the driver, the far half of such a net can centre on
# the driver itself. On the routed top of run slc_top_route_7 a BUFx5 fed
# seven loads within 26 um and two more 41 and 58 um north of it (360 ps at
# SS at sign-off), and its far half centred 14.4 um away, inside the 20 um
# where no repeater goes. Such nets take the two-means groups instead.
rename slew_rep_halves slew_rep_halves_by_distance
proc slew_rep_halves {sinks dx dy} {
  set halves [slew_rep_halves_by_distance $sinks $dx $dy]
  lassign [slew_rep_centre [lindex $halves 1]] cx cy
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {abs($cx - $dx) + abs($cy - $dy) >= 20 * $dbu} {
    return $halves
  }
  return [lindex [slew_rep_groups $sinks] 0]
}
slew_repeaters $still_weak $slew_target 20 60 BUFx4_ASAP7_75t_R

# Slice outputs near their capacitance limit
# The slice views limit each output pin to its own capacitance plus the load
# that the slice's constraints assume beyond it (SLC_SLICE_OUTPUT_LOAD_FF),
# since some of the slice's output buffers sit 130 um inside it. On the top
# of run slc_top_route_12 sign-off found eight slice output pins over that
# limit (u_slice0/p0_parity_error 32.55 fF against 20.98), and flat timing
# read 323.0 ps at place17614/A behind p1_flush_ack of slice 0.
# repair_design counted those nets in every round and put in no buffer: it
# buffers along a net's estimated tree, which a net driven by a block pin on
# extracted wires does not get here (EST-0027). A pin whose load beyond its
# own capacitance comes within 1 fF of the limit gets a BUFx4 just outside
# the slice's edge beside it; the pin then drives only the buffer's input
# over a wire of a few um, and the buffer drives the net's old loads, whose
# name stays. With no margin, a round that buffered the eight pins left
# u_slice3/p0_flush_ack at 25.35 fF against 25.1 at sign-off, 0.25 fF over,
# which the ECO's own extraction had read under the limit. The repairs
# below may not take such a buffer out or resize it, in this round or a
# later one. From the fourth round on, a new net here stops repair_design
# with EST-0104 (inconsistent parasitics state), so those rounds only list
# such pins.
set out_load_limit [expr {$::env(SLC_SLICE_OUTPUT_LOAD_FF) - 1.0}]
set out_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set out_buffers {}
set out_index 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "slc_slice"} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set port [$pin liberty_port]
    set load 0
    foreach scene_name [sta::scenes] {
      set scene [sta::find_scene $scene_name]
      set beyond [expr {([sta::Net_capacitance $net $scene max] - [sta::LibertyPort_capacitance $port $scene max]) * 1e15}]
      set load [expr {max($load, $beyond)}]
    }
    if {$load <= $out_load_limit} continue
    set pin_name [get_full_name $pin]
    if {$late_round} {
      puts [format "eco: slice output %s drives %.2f fF beyond its own pin; no buffer from the fourth round on" $pin_name $load]
      continue
    }
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
      error "eco: $pin_name is not an output of [$inst getName]"
    }
    set db_net [$iterm getNet]
    if {[$db_net getSigType] ne "SIGNAL"} continue
    lassign [slew_rep_location $iterm] px py
    set box [$inst getBBox]
    # the slice edge nearest the pin
    set width [$out_master getWidth]
    set height [$out_master getHeight]
    set gap [expr {$dbu / 2}]
    set sides [list \
      [list [expr {$px - [$box xMin]}] [expr {[$box xMin] - $gap - $width}] [expr {$py - $height / 2}]] \
      [list [expr {[$box xMax] - $px}] [expr {[$box xMax] + $gap}] [expr {$py - $height / 2}]] \
      [list [expr {$py - [$box yMin]}] [expr {$px - $width / 2}] [expr {[$box yMin] - $gap - $height}]] \
      [list [expr {[$box yMax] - $py}] [expr {$px - $width / 2}] [expr {[$box yMax] + $gap}]]]
    lassign [lindex [lsort -integer -index 0 $sides] 0] edge_d bx by
    while {[$block findInst slice_out_buf_$out_index] ne "NULL"} {
      incr out_index
    }
    set name slice_out_buf_$out_index
    set buffer [odb::dbInst_create $block $out_master $name]
    set stub [odb::dbNet_create $block "${name}_in"]
    $iterm disconnect
    $iterm connect $stub
    [$buffer findITerm A] connect $stub
    [$buffer findITerm Y] connect $db_net
    $buffer setLocation $bx $by
    $buffer setPlacementStatus PLACED
    lappend out_buffers $buffer
    puts [format "eco: slice output %s drives %.2f fF beyond its own pin; %s beside it at (%.1f, %.1f) um drives net %s" \
      $pin_name $load $name [expr {$bx / double($dbu)}] [expr {$by / double($dbu)}] [$db_net getName]]
  }
}
puts "eco: [llength $out_buffers] slice output buffers added"
# those of earlier rounds too
set out_buffers {}
foreach inst [$block getInsts] {
  if {[string match slice_out_buf_* [$inst getName]]} {
    lappend out_buffers $inst
    $inst setDoNotTouch 1
  }
}

# Nets whose global route the resizer cannot walk
# RSZ-0074 stops a repair when the global route of a net reaches fewer of its
# pins than the net has: in the second round of the top of this session's
# build and of a rehearsal on release candidate run 1 (net _07917_, 1 of 8
# loads, at every attempt), and in the fourth round of run
# slc_top_route_11. Such a net is held do-not-touch and the repair runs
# again from where it stopped, which took the second round from 153 to 11
# endpoints under the margin. The hold does not keep the resizer from the
# net's tree, nor does routing the changed nets globally again, so when the
# same net stops setup repair again, it runs again with fewer moves, down to
# threshold swaps alone, and after that leaves the rest to the next round.
# The stage (flow/common/orfs.sh) runs the step again in a new session with
# the nets named in SLC_ECO_HELD_NETS when the session itself ends on the
# error. The hold is released after the repairs.
set held_nets {}
proc hold_net {block name} {
  global held_nets
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name to hold"
  }
  $net setDoNotTouch 1
  lappend held_nets $net
}
if {[info exists ::env(SLC_ECO_HELD_NETS)]} {
  foreach name [string trim $::env(SLC_ECO_HELD_NETS)] {
    hold_net $block $name
    puts "eco: net $name held do-not-touch from the start"
  }
}
proc repair_holding {block args} {
  set setup [expr {[lsearch -exact $args -setup] >= 0}]
  set sequences {{} unbuffer,vt_swap,sizeup,swap vt_swap,sizeup vt_swap}
  set level 0
  set stopped {}
  for {set attempt 1} {$attempt <= 16} {incr attempt} {
    set command $args
    if {$level > 0} {
      lappend command -sequence [lindex $sequences $level]
    }
    utl::teeStringBegin
    set failed [catch {{*}$command} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {![regexp {RSZ-0074\] [^\n]* net '([^']+)'} $text -> name]} {
      error $message
    }
    if {[lsearch -exact $stopped $name] < 0} {
      hold_net $block $name
      lappend stopped $name
      puts "eco: RSZ-0074 on net $name; net held do-not-touch, [lindex $args 0] again"
      continue
    }
    if {!$setup} {
      error "eco: [lindex $args 0] stopped on RSZ-0074 at net $name twice"
    }
    incr level
    if {$level >= [llength $sequences]} {
      puts "eco: setup repair stopped on RSZ-0074 at net $name with every move sequence; the rest is left to the next round"
      return
    }
    puts "eco: RSZ-0074 again on net $name; setup repair again with the moves [lindex $sequences $level]"
  }
  error "eco: [lindex $args 0] stopped on RSZ-0074 sixteen times"
}

# Buffers for the rest. Registers and clock gates keep their size: a larger
# one would move and take its clock net with it.
set_dont_use {SDFH* DFFH* ICG*}
repair_holding $block repair_design -slew_margin $slew_margin -verbose

# Setup
# Sizing, buffering and threshold swaps within LVT and RVT, on the extracted
# wires of every net that the repair leaves alone.
# From the fourth round on, the repair swaps no pins. The fourth round of
# run slc_top_route_8b found one endpoint at -0.87 ps, mended it by one pin
# swap to +10.9 ps on the estimate, and read -5.2 ps once the two changed
# nets were routed again.
# It only sizes then, since a buffer move rebuilds its net from global
# routes whatever the estimate, and it stops at 5 ps: in run slc_top_route_11
# sizing reached +7.4 ps and, working on toward 20 ps, hit RSZ-0074 again.
set setup_options {}
if {$late_round} {
  set setup_margin 5
  set setup_options {-skip_pin_swap -skip_buffering -skip_gate_cloning}
}
repair_holding $block repair_timing -setup -setup_margin $setup_margin {*}$setup_options -verbose

# Hold
repair_holding $block repair_timing -hold -hold_margin $hold_margin -verbose
foreach buffer $out_buffers {
  $buffer setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
puts "eco: [llength $held_nets] nets were held do-not-touch during the repairs"
report_eco "after repair"

# Clock leaf nets
# On the routed top of run slc_top_route_3e, eight leaf nets of BUFx12 broke
# the 60 ps clock-pin slew limit at TT (57 pins, worst 128.6 ps): their sinks
# lay in two groups up to 90 um apart, for instance the spare-data registers
# of queue 0 and the request registers of port 2 on one leaf. On those wires
# the slew at SS was only about 5 ps over that at TT, so a leaf whose sinks
# see over 55 ps at SS is split: its sinks fall into two groups by location
# (two-means), and the group farther from the leaf buffer gets a BUFx12 of
# its own at its centre, fed from the same net as the leaf buffer, so that
# both groups keep the same number of stages from the root. This comes after
# the timing repairs: a new clock net has no extracted wire in this session,
# and when the split came first (and on upper tree nets too), the hold repair
# saw 1,343 endpoints under its margin where the routed top had 211 at FF.
# Only leaf nets are split, so that no subtree moves.
set clock_slew_target 55
proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}
proc two_groups {sinks} {
  # seeds: the two sinks farthest apart
  set far 0
  set seeds [list [lindex $sinks 0] [lindex $sinks end]]
  foreach a $sinks {
    lassign [pin_location $a] ax ay
    foreach b $sinks {
      lassign [pin_location $b] bx by
      set d [expr {abs($ax - $bx) + abs($ay - $by)}]
      if {$d > $far} {
        set far $d
        set seeds [list $a $b]
      }
    }
  }
  set centres [list [pin_location [lindex $seeds 0]] [pin_location [lindex $seeds 1]]]
  for {set round 0} {$round < 8} {incr round} {
    set groups [list {} {}]
    foreach sink $sinks {
      lassign [pin_location $sink] x y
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
      lset groups $best [concat [lindex $groups $best] [list $sink]]
    }
    set centres {}
    foreach group $groups {
      set sx 0
      set sy 0
      foreach sink $group {
        lassign [pin_location $sink] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      set count [expr {max(1, [llength $group])}]
      lappend centres [list [expr {$sx / $count}] [expr {$sy / $count}]]
    }
  }
  return [list $groups $centres]
}
set split_count 0
set split_index 0
set leaf_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || [llength $sinks] < 2} continue
  # leaves only: every sink a register, a macro, one of the tree builder's
  # dummy loads (clkload*, a cell whose output drives nothing) or a register
  # group's own buffer from the tree stage (slew_clkbuf_*), so that no subtree
  # changes depth. In run slc_top_route_4 a leaf with such a buffer 95 um
  # from its driver broke the clock-pin slew limit at 13 registers.
  set leaf_net 1
  foreach sink $sinks {
    set inst [$sink getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF|DLL|DHL)} [$master getName]]} continue
    if {[string match slew_clkbuf_* [$inst getName]]} continue
    set drives 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set drives 1
      }
    }
    if {$drives} {
      set leaf_net 0
    }
  }
  if {!$leaf_net} continue
  set leaf [$driver getInst]
  if {![string match BUF* [[$leaf getMaster] getName]]} continue
  set worst 0
  foreach sink $sinks {
    set worst [expr {max($worst, [get_property [get_pins [iterm_pin_name $sink]] slew_max])}]
  }
  if {$worst <= $clock_slew_target} continue
  lassign [two_groups $sinks] groups centres
  lassign [pin_location $driver] dx dy
  set far_index 0
  set far_d -1
  foreach index {0 1} {
    lassign [lindex $centres $index] cx cy
    set d [expr {abs($cx - $dx) + abs($cy - $dy)}]
    if {$d > $far_d} {
      set far_d $d
      set far_index $index
    }
  }
  set moving [lindex $groups $far_index]
  if {[llength $moving] == 0 || [llength $moving] == [llength $sinks]} continue
  lassign [lindex $centres $far_index] cx cy
  set feed [[$leaf findITerm A] getNet]
  # names stay free across rounds
  while {[$block findInst clk_leaf_split_$split_index] ne "NULL"} {
    incr split_index
  }
  set name "clk_leaf_split_$split_index"
  set buffer [odb::dbInst_create $block $leaf_master $name]
  set out [odb::dbNet_create $block "${name}_out"]
  $out setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $out
  $buffer setLocation [expr {round($cx)}] [expr {round($cy)}]
  $buffer setPlacementStatus PLACED
  foreach sink $moving {
    $sink disconnect
    $sink connect $out
  }
  puts [format "eco: clock net %s, %.1f ps at SS on %d sinks; %d of them to %s at (%.1f, %.1f) um" \
    [$net getName] $worst [llength $sinks] [llength $moving] $name [expr {$cx / $dbu}] [expr {$cy / $dbu}]]
  incr split_count
}
puts "eco: $split_count clock leaf nets split"


# Cells changed
set swapped 0
set resized 0
set added [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {![dict exists $before $name]} {
    dict incr added [$master getName]
  } elseif {[dict get $before $name] ne [$master getName]} {
    set old [[ord::get_db] findMaster [dict get $before $name]]
    if {[$old getWidth] == [$master getWidth]} {
      incr swapped
    } else {
      incr resized
    }
  }
}
set removed 0
dict for {name master} $before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "eco: $swapped cells swapped to another threshold voltage, $resized resized, $removed removed"
dict for {master count} $added {
  puts "eco: $count $master added"
}

# Placement
# Only new and resized cells move: every other one is locked while the
# placer legalizes them into the space that the fillers leave.
remove_fillers
set moved {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  if {[dict exists $before $name]} {
    set old [[ord::get_db] findMaster [dict get $before $name]]
    if {[$old getWidth] == [[$inst getMaster] getWidth]} {
      $inst setPlacementStatus LOCKED
      continue
    }
  }
  lappend moved $inst
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Wires of changed nets
# Threshold swaps keep their pins, so only the nets of moved cells and the
# nets whose pins changed (new nets, and nets that gained or lost a load when
# a buffer went in or out) lose their wires.
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set open_nets [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set open_nets $name $net
  }
}
set open_count 0
dict for {name net} $open_nets {
  # a net removed with its buffer
  if {[$block findNet $name] eq "NULL"} continue
  incr open_count
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $moved] cells placed, $open_count nets to route"

# Global route
# Only the nets that the edits made dirty are routed; every other net keeps
# its guides from the first global route, which match its wires.
global_route -end_incremental -congestion_iterations 30 -verbose

# Detailed route
# The clock nets' double-spacing rule is set aside while routing, as in the
# slice: on a database read back the router takes every clock wire beside a
# cell pin for a spacing violation and reroutes the tree.
set clock_rules {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend clock_rules $net [$net getNonDefaultRule]
    $net setNonDefaultRule NULL
  }
}
# A pin that the old wires beside it leave without an access point stops the
# router (DRT-1231): in the third round of release candidate run 1, the scan
# input of u_status_copy.copy_way_mask[53] 20 minutes into the detailed route,
# on a net that the round had not touched. The stage then runs this step again
# in a new session (flow/common/orfs.sh) with those pins in
# SLC_ECO_ACCESS_PINS, and the wires of every net on a cell beside a moved
# cell or beside the cell of such a pin are taken up too; those nets keep
# their guides from the first global route. Run again in the same session
# after the error, the router left 66 shorts that it did not work on.
proc nets_beside {block cells} {
  set dbu [$block getDbUnitsPerMicron]
  set bin [expr {5 * $dbu}]
  set halo [expr {$dbu / 2}]
  set bins [dict create]
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock]} continue
    set box [$other getBBox]
    dict lappend bins "[expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]" $other
  }
  set nets [dict create]
  foreach cell $cells {
    set box [$cell getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    for {set i [expr {$x0 / $bin - 1}]} {$i <= $x1 / $bin} {incr i} {
      for {set j [expr {$y0 / $bin - 1}]} {$j <= $y1 / $bin} {incr j} {
        if {![dict exists $bins "$i,$j"]} continue
        foreach other [dict get $bins "$i,$j"] {
          set other_box [$other getBBox]
          if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 || [$other_box yMax] < $y0 || [$other_box yMin] > $y1} continue
          foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
              dict set nets [$net getName] $net
            }
          }
        }
      }
    }
  }
  return $nets
}
if {[info exists ::env(SLC_ECO_ACCESS_PINS)] && [string trim $::env(SLC_ECO_ACCESS_PINS)] ne ""} {
  set cells $moved
  foreach pin_name [split [string trim $::env(SLC_ECO_ACCESS_PINS)] " "] {
    if {$pin_name eq ""} continue
    set cell_name [regsub {/[^/]+$} $pin_name {}]
    set cell [$block findInst $cell_name]
    if {$cell eq "NULL"} {
      set cell [$block findInst [string map {\\ {}} $cell_name]]
    }
    if {$cell eq "NULL"} {
      error "eco: no cell for the pin $pin_name without an access point"
    }
    lappend cells $cell
  }
  set again 0
  dict for {name net} [nets_beside $block $cells] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr again
    }
  }
  puts "eco: pins without an access point before: $::env(SLC_ECO_ACCESS_PINS); $again more nets lose their wires"
}
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1
foreach {net rule} $clock_rules {
  $net setNonDefaultRule $rule
}
set violations [drt::detailed_route_num_drvs]
if {$violations > 0 || ![design_is_routed]} {
  error "eco: detailed routing left $violations violations or open nets"
}

# Fill
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/5_4_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco.sdc

# Slack from the new wires, after the database is written
extract_wires $::env(RESULTS_DIR)/5_4_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}
report_eco "after routing"
sta::worst_slack_cmd max
set pin_times {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "slc_slice"} {
    lappend pin_times [slow_mid_arrival [$inst getName]/clk]
  }
}
set goal [expr {[tcl::mathop::+ {*}$pin_times] / 4.0 + $slice_pin_insertion_ps}]
set mean [mean_clock_arrival clk slow]
puts [format "eco: top registers at %.1f ps against %.1f ps for the slice registers, after routing" $mean $goal]

# The round's verdict, which the stage reads to decide on another round
# (flow/common/orfs.sh, top_eco): met when the worst setup and hold slack of
# every corner are at least zero on the new extraction.
set setup_after [sta::worst_slack -max]
set hold_after [sta::worst_slack -min]
set verdict [expr {$setup_after >= 0 && $hold_after >= 0 ? "met" : "unmet"}]
set handle [open $::env(RESULTS_DIR)/5_4_eco.slack w]
puts $handle [format "%s setup %.2f hold %.2f" $verdict $setup_after $hold_after]
close $handle
puts [format "eco: round %s, setup %.2f ps, hold %.2f ps after routing" $verdict $setup_after $hold_after]
