# ==============================================================================
# reset_path.tcl    Raw core reset path of scan shift, routed block
# ==============================================================================

set ::clock_tree_built 1
set build   $::env(BUILD_DIR)
set reports $::env(FIGURES_DIR)
file mkdir $reports

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $build/final.odb

source flow/scale_spef.tcl
set spef $reports/reset_path_slow.spef
scale_spef $build/final.spef $spef [dict get $::env(CHECK_CAP_SCALE) slow]
read_spef $spef
read_sdc constraints/shift.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# ------------------------------------------------------------------------------
# Bypass of the core reset synchronizer
# ------------------------------------------------------------------------------

# The gate that the synchronizer's second stage drives, which the raw reset
# reaches too in test mode
set stage2 [get_cells [lindex $::env(RESET_SYNC_FLOPS) 0]]
set stage2_net [get_nets -of_objects [get_pins -of_objects $stage2 -filter "direction == output"]]
set bypass {}
foreach pin [get_pins -of_objects $stage2_net -filter "direction == input"] {
  set cell [get_cells -of_objects $pin]
  if {[llength [get_pins -quiet -of_objects $cell -filter "is_clock == 1"]]} {
    continue
  }
  set output [get_pins -of_objects $cell -filter "direction == output"]
  if {[llength [find_timing_paths -from [get_ports core_rst_n] -through $output -path_delay max]]} {
    lappend bypass $cell
  }
}
if {[llength $bypass] != 1} {
  error "found [llength $bypass] gates that both the raw reset and [get_full_name $stage2] reach, not one"
}
set bypass_output [get_pins -of_objects $bypass -filter "direction == output"]

# ------------------------------------------------------------------------------
# Raw path and recovery
# ------------------------------------------------------------------------------

set path [lindex [find_timing_paths -from [get_ports core_rst_n] -through $bypass_output -path_delay max \
  -group_path_count 1] 0]
if {$path eq ""} {
  error "no timed path from core_rst_n through [get_full_name $bypass_output]"
}
set at_bypass {}
set buffers 0
foreach point [get_property $path points] {
  set pin [get_property $point pin]
  if {[get_full_name $pin] eq [get_full_name $bypass_output]} {
    set at_bypass [get_property $point arrival]
    break
  }
  if {[get_property $pin direction] eq "output"} {
    incr buffers
  }
}
set slack [get_property $path slack]
set report [open $reports/reset_path.rpt w]
foreach line [list \
  "Raw core reset, scan shift, slow corner, wire capacitance x[dict get $::env(CHECK_CAP_SCALE) slow]" \
  [format "Bypass gate            %s" [get_full_name $bypass]] \
  [format "Pin to bypass output   %.3f ns through %d cells" $at_bypass [expr {$buffers}]] \
  [format "Worst endpoint         %s" [get_full_name [get_property $path endpoint]]] \
  [format "Arrival at endpoint    %.3f ns" [get_property $path arrival]] \
  [format "Recovery slack         %.3f ns" $slack]] {
  puts $line
  puts $report $line
}
close $report
