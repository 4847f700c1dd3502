# Hold buffers of the top by the kind of endpoint each one feeds, on a
# database given in ODB; a buffer that feeds two kinds counts under both
read_db $::env(ODB)
set block [ord::get_db_block]
set counts [dict create]
proc classify {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master getName] eq "slc_slice"} { return "slice input" }
  if {[$master isBlock]} { return "queue macro" }
  if {[regexp {^(SDF|DFF)} [$master getName]]} {
    if {$pin eq "SI"} { return "top register scan input" }
    return "top register data"
  }
  if {[regexp {^ICG} [$master getName]]} { return "clock gate" }
  return ""
}
set total 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  incr total
  # follow the chain of buffers to the first endpoint
  set frontier [list [[$inst findITerm Y] getNet]]
  set found {}
  set guard 0
  while {[llength $frontier] > 0 && [incr guard] < 50} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL"} continue
      foreach it [$net getITerms] {
        if {![$it isInputSignal]} continue
        set kind [classify $it]
        if {$kind ne ""} { lappend found $kind; continue }
        set out [[$it getInst] findITerm Y]
        if {$out ne "NULL" && [regexp {^(BUF|INV)} [[[$it getInst] getMaster] getName]]} {
          lappend next [$out getNet]
        } else {
          lappend found "logic"
        }
      }
      if {[$net getBTermCount] > 0} { lappend found "output port" }
    }
    set frontier $next
  }
  foreach kind [lsort -unique $found] { dict incr counts $kind }
}
puts "hold buffers: $total"
dict for {kind count} $counts { puts [format "  %-26s %6d" $kind $count] }
