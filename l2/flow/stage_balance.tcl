# ==============================================================================
# stage_balance.tcl    Worst path of each stage of the R0 to R9 span, two lanes
# ==============================================================================

# Stages timed on global routes or extracted wires have their clock tree.
if {$::env(BALANCE_PARASITICS) ne "placement"} {
  set ::clock_tree_built 1
}
set stage_input $::env(BUILD_DIR)/$::env(BALANCE_STAGE).odb
source flow/setup.tcl

# Placed wires by default, global routes or extracted wires for later stages
if {$::env(BALANCE_PARASITICS) eq "extracted"} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $build/stage_balance.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $build/stage_balance.spef
  }
} else {
  estimate_parasitics -$::env(BALANCE_PARASITICS)
}

# ------------------------------------------------------------------------------
# Stage registers
# ------------------------------------------------------------------------------

# Registers that close each stage, by name in the flat netlist. S1 to S8 end
# in every lane's stage registers, S9 in the reduction's output register.
# The block is instance u_bev of the derivative's top.
set stages {
  S1 R1 {u_bev.lane[*].u_lane.row_cut*}
  S2 R2 {u_bev.lane[*].u_lane.row_value*}
  S3 R3 {u_bev.lane[*].u_lane.column_cut*}
  S4 R4 {u_bev.lane[*].u_lane.bilinear* u_bev.lane[*].u_lane.gain_pick*}
  S5 R5 {u_bev.lane[*].u_lane.product_cut*}
  S6 R6 {u_bev.lane[*].u_lane.gained*}
  S7 R7 {u_bev.lane[*].u_lane.blend_cut*}
  S8 R8 {u_bev.lane[*].u_lane.r8_sample*}
  S9 R9 {u_bev.u_reduce.bev_data* u_bev.u_reduce.partial*}
}

set period      7.84
set uncertainty 0.24
set spread_limit [expr {0.25 * $period}]

# ------------------------------------------------------------------------------
# Worst path into each stage
# ------------------------------------------------------------------------------

# The delay of a stage is the period that its worst register-to-register path
# needs, setup time and clock skew included: period - uncertainty - slack.
set failed 0
set delays {}
set lines {}
foreach {stage ends patterns} $stages {
  set registers [get_cells -quiet $patterns]
  if {![llength $registers]} {
    puts "Error: no register matches $patterns"
    set failed 1
    continue
  }
  set data_pins [get_pins -of_objects $registers -filter "lib_pin_name == D"]
  set paths [find_timing_paths -from [all_registers -clock_pins] -to $data_pins \
    -path_delay max -group_path_count 1 -endpoint_path_count 1 -corner slow]
  set worst ""
  foreach path $paths {
    if {[get_name [get_property $path endpoint_clock]] ne "core_clk"} {
      continue
    }
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    puts "Error: no core_clk path ends in $stage"
    set failed 1
    continue
  }
  set slack [get_property $worst slack]
  set delay [expr {$period - $uncertainty - $slack}]
  dict set delays $stage $delay
  lappend lines [format "%-6s %-5s %8d %9.3f %8.3f  %s -> %s" $stage $ends [llength $registers] \
    $delay $slack [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

puts [format "%-6s %-5s %8s %9s %8s  %s" Stage Ends Flops "Delay/ns" "Slack" "Worst path"]
foreach line $lines {
  puts $line
}
if {$failed || [dict size $delays] != [expr {[llength $stages] / 3}]} {
  puts "Stage balance: FAIL, a stage could not be timed"
  exit 1
}
set values [dict values $delays]
set longest  [tcl::mathfunc::max {*}$values]
set shortest [tcl::mathfunc::min {*}$values]
set spread   [expr {$longest - $shortest}]
puts [format "Spread %.3f ns (limit %.2f ns, design target 1.50 ns), longest stage %.3f ns (design target 5.50 ns)" \
  $spread $spread_limit $longest]
if {$spread > $spread_limit} {
  puts "Stage balance: FAIL"
  exit 1
}
puts "Stage balance: pass"
