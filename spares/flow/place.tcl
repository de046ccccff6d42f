# ==============================================================================
# place.tcl    Global placement, scan stitching and spare clusters
# ==============================================================================

set stage_input $::env(BUILD_DIR)/2_floorplan.odb
source flow/setup.tcl

# A first placement gives the flops their places for the chains.
global_placement -density $::env(PLACE_DENSITY) -overflow 0.3

source flow/scan_stitch.tcl

# Reset synchronizers and spare clusters stand by query on the first
# placement. They stay fixed while the real placement spreads the logic
# around them, and are legalized with it.
source flow/reset_place.tcl
source flow/spare_cells.tcl

set timing_driven [expr {$::env(GPL_TIMING_DRIVEN) ? "-timing_driven" : ""}]
global_placement -incremental -density $::env(PLACE_DENSITY) {*}$timing_driven

foreach inst [concat $reset_placed $spare_cells] {
  $inst setPlacementStatus PLACED
}

save_stage 3_1_global
