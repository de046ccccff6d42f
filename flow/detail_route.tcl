# ==============================================================================
# detail_route.tcl    Detailed routing
# ==============================================================================

set ::clock_tree_built 1
set stage_input $::env(BUILD_DIR)/5_1_grt.odb
source flow/setup.tcl

set reports $build/reports
file mkdir $reports

detailed_route \
  -output_drc          $reports/5_2_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer    $::env(MAX_ROUTING_LAYER) \
  -verbose 1

# Repair on the routed wires is the layout tool's own step, so it stands in a
# hook of the tool layer.
if {[info exists ::env(POST_ROUTE_HOOK)] && $::env(POST_ROUTE_HOOK) ne ""} {
  source $::env(POST_ROUTE_HOOK)
}

check_antennas -report_file $reports/5_2_antennas.rpt

save_stage 5_2_route
