# Clock groups of a built tree: the registers and macros that each clock gate
# drives, and those on the ungated tree, with their arrivals

# Sinks below a net, through buffers and inverters, stopping at clock gates
proc clock_group_sinks {net} {
  set sinks {}
  set gates {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[string match ICG* $master]} {
        lappend gates $inst
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $sinks $gates]
}

# Every group: name, clock-gate instance (or empty), sink iterms
proc clock_groups {root_net} {
  set groups {}
  set pending [list [list ungated "" $root_net]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending entry]
    lassign $entry name gate net
    lassign [clock_group_sinks $net] sinks gates
    lappend groups [list $name $gate $sinks]
    foreach child $gates {
      set output [$child findITerm GCLK]
      if {[$output getNet] ne "NULL"} {
        lappend pending [list [$child getName] $child [$output getNet]]
      }
    }
  }
  return $groups
}

proc iterm_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Arrival (rise, late) at each sink of a group: count, min, mean, max in ps
proc clock_group_arrivals {sinks} {
  set values {}
  foreach iterm $sinks {
    set pin [get_pins [iterm_pin_name $iterm]]
    lappend values [get_property $pin arrival_max_rise]
  }
  if {[llength $values] == 0} {
    return [list 0 0 0 0]
  }
  set sorted [lsort -real $values]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [list [llength $values] [lindex $sorted 0] [expr {$total / [llength $values]}] [lindex $sorted end]]
}
