# ==============================================================================
# finish.tcl    Fill, supply connections and routed timing
# ==============================================================================

set ::clock_tree_built 1
set stage_input $::env(BUILD_DIR)/5_3_eco.odb
source flow/setup.tcl

set reports $build/reports
file mkdir $reports

# ------------------------------------------------------------------------------
# Fill and supplies
# ------------------------------------------------------------------------------

# Plain fill only: the kit's decap cells break rule M1.b.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# A net that carries a port's name without reaching the port (a tie net that
# kept the name of a stitched scan output) would alias that port in a netlist
# written from the DEF, so it is renamed.
set block [ord::get_db_block]
foreach port [$block getBTerms] {
  set net [$block findNet [$port getName]]
  if {$net ne "NULL" && [$port getNet] ne $net} {
    set name "[$port getName]_inner"
    puts "Renaming net [$net getName] to $name: it does not reach the port of that name"
    $net rename $name
  }
}

# The database and DEF are written before extraction, which drops the
# router's patches.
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
