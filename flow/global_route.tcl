# ==============================================================================
# global_route.tcl    Global routes, timing repair and antennas
# ==============================================================================

set ::clock_tree_built 1
set stage_input $::env(BUILD_DIR)/4_cts.odb
source flow/setup.tcl

set reports $build/reports
file mkdir $reports

# ------------------------------------------------------------------------------
# Global routes
# ------------------------------------------------------------------------------

# Signals and clocks stay on Metal2 to Metal5, Metal1 serves only for pin
# access. Metal2 carries most pin access, so it keeps the least capacity.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file $reports/5_1_congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

# ------------------------------------------------------------------------------
# Timing repair on global routes
# ------------------------------------------------------------------------------

source flow/repair_aims.tcl

global_route -start_incremental
# A weak gate on a long wire passed the estimate and broke the library's
# slew limit once routed, so repair works to a lower limit of its own.
set_max_transition $::env(REPAIR_MAX_SLEW) [current_design]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
aim_stages
aim_reset_trees
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
release_stages
aim_macro_hold
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
release_macro_hold
release_reset_trees

detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repaired.rpt

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# The SRAM pins carry gate areas in their LEF, so nets into the macros are
# judged and repaired like those into cells. The margin covers the long
# wires that detailed routing may add to a global route.
repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
check_antennas -report_file $reports/5_1_antennas.rpt

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
report_design_area
report_clock_skew
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3 > $reports/5_1_setup.rpt
report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 3 > $reports/5_1_hold.rpt

save_stage 5_1_grt
