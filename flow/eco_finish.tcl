# ==============================================================================
# eco_finish.tcl    Final database and routed timing of the ECO
# ==============================================================================

set ::clock_tree_built 1
set stage_input $::env(BUILD_DIR)/7_1_eco_irq.odb
source flow/setup.tcl

set reports $build/reports
file mkdir $reports

check_placement -verbose
write_def $build/final.def
write_db  $build/final.odb

# ------------------------------------------------------------------------------
# Routed timing
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/final.spef
}

report_design_area
report_wire_length -summary
report_clock_skew
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3 > $reports/6_final_setup.rpt
report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 3 > $reports/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.rpt
