# ==============================================================================
# place.tcl    Global placement and scan stitching
# ==============================================================================

set stage_input $::env(BUILD_DIR)/2_floorplan.odb
source flow/setup.tcl

# A first placement gives the flops their places for the chains.
global_placement -density $::env(PLACE_DENSITY) -overflow 0.3

source flow/scan_stitch.tcl

# The real placement then sees the chains and, where it helps, the timing.
set timing_driven [expr {$::env(GPL_TIMING_DRIVEN) ? "-timing_driven" : ""}]
global_placement -incremental -density $::env(PLACE_DENSITY) {*}$timing_driven

save_stage 3_1_global
