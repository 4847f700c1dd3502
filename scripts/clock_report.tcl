# Clock tree of a level at one corner: insertion delay and skew by clock
# group, clock-pin slew, in a session with only that corner's libraries.
# openroad -no_init -exit scripts/clock_report.tcl, with ODB, SDC, CORNER
# (slow, typical or fast), OUT and, once routed, SPEF in the environment.

set platform $::env(FLOW_HOME)/platforms/asap7
foreach name {ODB SDC CORNER OUT} {
  if {![info exists ::env($name)]} {
    error "clock_report: $name is not set"
  }
}
set corner $::env(CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]

# Libraries of the corner
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    set dated [expr {$group eq "INVBUF" ? "220122" : "211120"}]
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_${dated}.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
}
foreach macro {fakeregfile_64x64 fakeram_256x128 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "extracted ($::env(SPEF))"
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
source [file dirname [info script]]/../flow/scripts/clock_groups.tcl

set out [open $::env(OUT) w]
puts $out "clock tree at the $corner corner, parasitics $parasitics"
puts $out [format "%-52s %6s %8s %8s %8s %8s" group sinks min mean max "slew"]

# Groups below clk
set all_arrivals {}
set slews {}
set block [ord::get_db_block]
foreach group [clock_groups [$block findNet clk]] {
  lassign $group name gate sinks
  set registers {}
  foreach iterm $sinks {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      lappend registers $iterm
    }
  }
  lassign [clock_group_arrivals $registers] count low mean high
  set worst_slew 0.0
  foreach iterm $registers {
    set pin [get_pins [iterm_pin_name $iterm]]
    set slew [get_property $pin slew_max_rise]
    lappend slews [list $slew [iterm_pin_name $iterm]]
    set worst_slew [expr {max($worst_slew, $slew)}]
    lappend all_arrivals [get_property $pin arrival_max_rise]
  }
  if {$count > 0} {
    puts $out [format "%-52s %6d %8.1f %8.1f %8.1f %8.1f" $name $count $low $mean $high $worst_slew]
  }
}
if {[llength $all_arrivals] == 0} {
  error "clock_report: no registers below clk"
}

# Macros
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "CLOCK" || [string match -nocase *clk* [[$iterm getMTerm] getName]]} {
      if {[$iterm getNet] eq "NULL"} continue
      set pin [get_pins [iterm_pin_name $iterm]]
      puts $out [format "macro %-46s %6s %8.1f %8s %8s %8.1f" [iterm_pin_name $iterm] "" \
        [get_property $pin arrival_max_rise] "" "" [get_property $pin slew_max_rise]]
    }
  }
}

# Whole tree
set sorted [lsort -real $all_arrivals]
set mean [expr {[tcl::mathop::+ {*}$all_arrivals] / [llength $all_arrivals]}]
puts $out [format "registers %d: insertion delay min %.1f mean %.1f max %.1f ps, spread %.1f ps" \
  [llength $all_arrivals] [lindex $sorted 0] $mean [lindex $sorted end] \
  [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
set slews [lsort -real -decreasing -index 0 $slews]
set count_over 0
foreach entry $slews {
  if {[lindex $entry 0] > 60.0} {
    incr count_over
  }
}
puts $out [format "clock-pin slew: worst %.1f ps (%s), %d pins over 60 ps" \
  [lindex $slews 0 0] [lindex $slews 0 1] $count_over]
foreach entry [lrange $slews 0 9] {
  puts $out [format "  %6.1f %s" {*}$entry]
}
close $out
puts "clock_report: $corner written to $::env(OUT)"
