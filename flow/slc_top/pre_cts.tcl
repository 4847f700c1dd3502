# Before the clock tree of slc_top: queue macro and slice clock pins off the tree

# queue macros, as in the slice
source $::env(SLC_ROOT)/flow/scripts/pre_cts.tcl

# Slice clock gates off net clk
# The tree builder would treat each slice as one more sink. Each slice's gate
# is hung on the tree afterwards (post_cts.tcl), early enough that the slice's
# own insertion delay brings its registers level with the top's.
set ::slice_gate_pins {}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "slc_slice"} {
    continue
  }
  set net [[$inst findITerm clk] getNet]
  set gate NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "pre_cts: the clock of [$inst getName] does not come from a clock gate"
  }
  set gate_clock [$gate findITerm CLK]
  lappend ::slice_gate_pins [list $inst $gate_clock [$gate_clock getNet]]
  $gate_clock disconnect
}
puts "pre_cts: [llength $::slice_gate_pins] slice clock gates taken off the tree"
