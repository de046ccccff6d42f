# ==============================================================================
# synth.tcl    Synthesis of hepatica_bev at the slow corner
# ==============================================================================

set_thread_count $::env(FLOW_THREADS)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The standard cells come first because the first Liberty file sets the units.
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
set_dont_use $::env(DONT_USE_CELLS)

# ------------------------------------------------------------------------------
# Register rules
# ------------------------------------------------------------------------------

# Registers keep their polarity, so the layout's checks pair them with the RTL.
set_design_rules -same_polarity

# The per-lane copies of the gains, blend enable and stage valids are equal
# registers by design. Keep them, or flat synthesis merges them into one
# register that drives every lane.
set_register_policy keep
set_keep_registers

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

read_rtl -top $::env(DESIGN_NAME) -parameter LANES=$::env(LANES) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $::env(SYNTH_STAGES)

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

report_results
report_estimate
report_cell_usage -flat
write_netlist $::env(SYNTH_NETLIST)
