# Revision A's routed top, relinked to revision B's slice abstract
# A database cannot give a master that it holds new pins, so the block goes
# through DEF into a database read with the new abstract. SLC_RELINK_STEP=def
# writes the DEF in a session of its own; SLC_RELINK_STEP=db reads it back.
# DEF has no route guides, and without them the detailed router tore up wires
# beside the new nets (over a hundred violations left after 29 iterations), so
# the guides go along in a file of their own.
set def_file $::env(RESULTS_DIR)/5_revision_a.def
set guide_file $::env(RESULTS_DIR)/5_revision_a.guide
if {$::env(SLC_RELINK_STEP) eq "def"} {
  read_db $::env(RESULTS_DIR)/5_route.odb
  set block [ord::get_db_block]
  puts "relink: revision A routes on levels [$block getMinRoutingLayer] to [$block getMaxRoutingLayer]"
  write_def $def_file
  write_guides $guide_file
  exit
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $def_file
read_guides $guide_file

# The supply rules of flow/slc_top/pdn.tcl, which DEF does not carry either
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set block [ord::get_db_block]
set tech [ord::get_db_tech]
$block setMinRoutingLayer [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
$block setMaxRoutingLayer [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set guided 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]] > 0} {
    incr guided
  }
}
puts "relink: levels [$block getMinRoutingLayer] to [$block getMaxRoutingLayer], $guided nets with guides,\
  [llength [$block getInsts]] instances, [llength [$block getNets]] nets,\
  slice abstract [[[ord::get_db] findMaster slc_slice] getMTermCount] pins"
write_db $::env(RESULTS_DIR)/5_route.odb
