# ==============================================================================
# views.tcl    Hand-off views of the routed block
# ==============================================================================

# One session for each corner: with both corners loaded, a timing model of
# the fast corner takes the slow corner's clock-to-output delays and hides
# hold misses at the top.
set ::clock_tree_built 1
set corner $::env(VIEW_CORNER)
set build  $::env(BUILD_DIR)
set views  $build/views
file mkdir $views

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
switch $corner {
  slow    { set libs $::env(SLOW_LIB_FILES) }
  fast    { set libs $::env(FAST_LIB_FILES) }
  default { error "VIEW_CORNER must be slow or fast, not $corner" }
}
foreach lib $libs {
  read_liberty $lib
}
read_db $build/final.odb

# The block's own model must not carry the driving cell of the ports, which
# the chip's netlist supplies, so the constraints are read without it.
set source [open constraints/func.sdc]
set text   [read $source]
close $source
set kept {}
set dropped 0
foreach line [split $text \n] {
  if {[string match "set_driving_cell *" [string trim $line]]} {
    incr dropped
    continue
  }
  lappend kept $line
}
if {$dropped != 1} {
  error "expected one set_driving_cell line in constraints/func.sdc, found $dropped"
}
set views_sdc $views/func_views.sdc
set target [open $views_sdc w]
puts $target [join $kept \n]
close $target
read_sdc $views_sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# Routed parasitics at this corner's RC
set scale [dict get $::env(CHECK_CAP_SCALE) $corner]
source flow/scale_spef.tcl
scale_spef $build/final.spef $views/final_$corner.spef $scale
read_spef $views/final_$corner.spef

write_timing_model -library_name $::env(DESIGN_NAME)_$corner $views/$::env(DESIGN_NAME)_$corner.lib

# Corner-free views, once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
  write_sdc -map_hpins $views/$::env(DESIGN_NAME).sdc
}
