# Picture of a revision B layout with the change's cells highlighted:
# ODB, PNG and RESOLUTION (um a pixel) from the environment
read_db $::env(ODB)
set names {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(eco_|no_promote|u_config\.no_promote|u_status_copy\.copy_no_promote)} [$inst getName]]} {
    lappend names [$inst getName]
  }
}
puts "eco_picture: [llength $names] cells of the change"
set ::eco_names $names
gui::show {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  foreach name $::eco_names {
    select -type Inst -name $name -highlight 0
  }
  gui::clear_selections
  save_image -resolution $::env(RESOLUTION) $::env(PNG)
  gui::hide
} false
