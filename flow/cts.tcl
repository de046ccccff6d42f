# ==============================================================================
# cts.tcl    Clock trees and timing repair at both corners
# ==============================================================================

set stage_input $::env(BUILD_DIR)/$::env(CTS_INPUT).odb
source flow/setup.tcl

estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# The pins were placed with the floorplan, so core_clk enters from the south
# edge and hclk from the north. Leaves are capped at the kit's fanout limit,
# which binds clock nets too. The macros' clock pins stay on the register tree
# of core_clk, so that an SRAM is clocked with the flops at its pins.
clock_tree_synthesis \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -max_skew             $::env(CTS_MAX_SKEW) \
  -max_sink_slew        $::env(CTS_MAX_SINK_SLEW)

# A clock with ten registers or fewer can be left without a tree. Its port
# then drives the registers directly, which sign-off does not accept, so such
# a net gets one buffer.
set block [ord::get_db_block]
foreach clock_port {core_clk hclk} {
  set net [[$block findBTerm $clock_port] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] isBlock] || [[[$iterm getInst] getMaster] isSequential]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads]} {
    puts "Clock $clock_port drives [llength $loads] registers without a tree, buffering it"
    insert_buffer -net [$net getName] -buffer_cell $::env(CTS_ROOT_BUFFER) \
      -buffer_name ${clock_port}_root -net_name ${clock_port}_root
  }
}

# ------------------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------------------

# Port budgets count from the mean arrival at the registers, which the tree
# has only now, so the constraints are read again.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

source flow/repair_aims.tcl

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
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
set reports $build/reports
file mkdir $reports

report_design_area
report_clock_skew
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3 > $reports/4_cts_setup.rpt
report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 3 > $reports/4_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_electrical.rpt

save_stage 4_cts
