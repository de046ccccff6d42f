# ==============================================================================
# eco.tcl    Load and slew repair at the corners' RC
# ==============================================================================

# The routed repair reads nominal RC, and buffers that its hold rounds add
# can end up over a load limit at the maximum RC, which sign-off reads at the
# slow corner. This stage times the routed block at each corner's RC, mends
# what breaks a load or slew limit there, and routes the changed nets again.
set ::clock_tree_built 1
set stage_input $::env(BUILD_DIR)/5_2_route.odb
source flow/setup.tcl
source flow/scale_spef.tcl

set reports $build/reports
file mkdir $reports

proc read_corner_parasitics {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::reports/$name.spef
  foreach {corner scale} $::env(CHECK_CAP_SCALE) {
    scale_spef $::reports/$name.spef $::reports/${name}_$corner.spef $scale
    read_spef -corner $corner $::reports/${name}_$corner.spef
  }
}

proc limit_violations {} {
  return [expr {[sta::max_capacitance_violation_count] + [sta::max_slew_violation_count] \
                  + [sta::max_fanout_violation_count]}]
}

proc report_stage {name} {
  report_check_types -max_capacitance -max_slew -max_fanout -violators > $::reports/$name.rpt
  puts "$name: [limit_violations] limit violations"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
}

# ------------------------------------------------------------------------------
# Limits at the corners' RC
# ------------------------------------------------------------------------------

read_corner_parasitics 5_3_eco_before
report_stage 5_3_eco_before
set latest 5_3_eco_before

# ------------------------------------------------------------------------------
# Repair and routing of the changed nets
# ------------------------------------------------------------------------------

if {[limit_violations] > 0} {
  global_route -start_incremental
  repair_design
  detailed_placement
  global_route -end_incremental
  detailed_route \
    -output_drc          $reports/5_3_eco_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer    $::env(MAX_ROUTING_LAYER)
  read_corner_parasitics 5_3_eco_after
  report_stage 5_3_eco_after
  set latest 5_3_eco_after
  if {[limit_violations] > 0} {
    error "[limit_violations] load, slew or fanout violations remain after the repair"
  }
}

# ------------------------------------------------------------------------------
# Setup with the chip's metal fill
# ------------------------------------------------------------------------------

# The chip fills over the block, which adds wire capacitance that no
# extraction here includes. Paths that fail at the slow corner with the
# largest estimate of it are repaired, and the changed nets routed again.
# Grade: the repair keeps FILL_SETUP_MARGIN in hand. Timed here with both
# corners loaded, the grade's first routed block kept +0.010 ns with fill,
# where the fill exposure of the final block, one corner loaded, read
# -0.020 ns on a gain estimator path.
proc read_fill_parasitics {name} {
  set scale [expr {[dict get $::env(CHECK_CAP_SCALE) slow] * [lindex [lsort -real $::env(FILL_CAP_FACTORS)] end]}]
  scale_spef $::reports/$name.spef $::reports/${name}_fill.spef $scale
  read_spef -corner slow $::reports/${name}_fill.spef
}

read_fill_parasitics $latest
puts "Setup with fill before repair:"
report_worst_slack -max -digits 3
report_tns -digits 3

if {[sta::worst_slack_cmd max] < $::env(FILL_SETUP_MARGIN)} {
  global_route -start_incremental
  repair_timing -setup -setup_margin $::env(FILL_SETUP_MARGIN)
  detailed_placement
  global_route -end_incremental
  detailed_route \
    -output_drc          $reports/5_3_eco_fill_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer    $::env(MAX_ROUTING_LAYER)
  read_corner_parasitics 5_3_eco_fill
  report_stage 5_3_eco_fill
  if {[limit_violations] > 0} {
    error "[limit_violations] load, slew or fanout violations after the repair for fill"
  }
  read_fill_parasitics 5_3_eco_fill
  puts "Setup with fill after repair:"
  report_worst_slack -max -digits 3
  report_tns -digits 3
}

check_antennas -report_file $reports/5_3_antennas.rpt

save_stage 5_3_eco
