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
# Decoupling
# ------------------------------------------------------------------------------

# Decoupling cells go in now, while only global routes exist: their Metal1
# would short wires that the router laid over empty sites. They take
# DECAP_SHARE of the free row area, where the grid drops most, and leave the
# rest to the repairs on routed wires.
set block [ord::get_db_block]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set decap_cells {}
foreach cell $::env(DECAP_CELLS) capacitance $::env(DECAP_CAP_FF) {
  lappend decap_cells $cell $capacitance
}
set largest [[ord::get_db] findMaster [lindex $::env(DECAP_CELLS) 0]]
set largest_area [expr {double([$largest getWidth]) * [$largest getHeight]}]
set target [expr {$::env(DECAP_SHARE) * ($row_area - $cell_area) / $largest_area * [lindex $::env(DECAP_CAP_FF) 0]}]

analyze_power_grid -net VDD -corner slow
insert_decap -target_cap $target -cells $decap_cells -net VDD
global_connect

set decap_count 0
set decap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[lsearch -exact $::env(DECAP_CELLS) [$master getName]] >= 0} {
    incr decap_count
    set decap_area [expr {$decap_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
puts [format "Decoupling: %d cells, %.0f um2, %.1f%% of the free row area, %.0f fF aimed at" $decap_count \
  [expr {$decap_area / $dbu / $dbu}] [expr {100.0 * $decap_area / ($row_area - $cell_area)}] $target]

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
