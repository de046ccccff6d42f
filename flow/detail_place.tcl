# ==============================================================================
# detail_place.tcl    Legal placement and placed timing
# ==============================================================================

set stage_input $::env(BUILD_DIR)/3_2_resized.odb
source flow/setup.tcl

detailed_placement
optimize_mirroring
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
set reports $build/reports
file mkdir $reports

report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -corner slow -group_path_count 5 -format end > $reports/3_place_ends.rpt
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3 > $reports/3_place_worst.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.rpt

save_stage 3_3_detailed
