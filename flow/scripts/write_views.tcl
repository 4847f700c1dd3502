# Hand-off views of a level for one corner (SLC_VIEW_CORNER), in a session of its own

set corner $::env(SLC_VIEW_CORNER)
set views $::env(SLC_VIEWS)
set design $::env(DESIGN_NAME)
set build $::env(SLC_ROOT)/build/$design
if {[info exists ::env(SLC_BUILD)]} {
  set build $::env(SLC_BUILD)
}

# Libraries of the one corner
switch $corner {
  slow    { set libraries [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
  fast    { set libraries [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
  typical { set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
  default { error "write_views: unknown corner $corner" }
}
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $libraries {
  read_liberty $library
}

# Routed database, extracted wires, constraints without the port driver
read_db $build/final.odb
read_spef $build/final.spef
set ::clock_tree_built 1
read_sdc $::env(SLC_VIEWS_SDC)
set_clock_latency -source 0 [all_clocks]
report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
if {$corner == "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
