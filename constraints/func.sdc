# ==============================================================================
# func.sdc    Functional mode constraints of hepatica_bev
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name core_clk -period 7.84 [get_ports core_clk]
create_clock -name hclk     -period 10.0 [get_ports hclk]

set_clock_uncertainty -setup 0.24 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional mode: scan shift off, so every scan flop takes its data input.
set_case_analysis 0 [get_ports scan_en]

# Functional mode: the reset synchronizers are in the reset path.
set_case_analysis 0 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_edge   [at_mean_arrival core_clk]
set fabric_edge [at_mean_arrival hclk]

# Fetch engine, west
set fetch_in  [get_ports {fe_req_ready fe_ret_valid fe_ret_data*}]
set fetch_out [get_ports {fe_req_valid fe_req_data*}]
set_input_delay  {*}$core_edge -max 3.1 $fetch_in
set_input_delay  {*}$core_edge -min 0.0 $fetch_in
set_output_delay {*}$core_edge -max 3.1 $fetch_out
set_output_delay {*}$core_edge -min 0.0 $fetch_out

# Compositor and lane fitter, east
set stream_out [get_ports {bev_* ev_*}]
set_output_delay {*}$core_edge -max 3.5 $stream_out
set_output_delay {*}$core_edge -min 0.0 $stream_out

# AHB-Lite, north (hresetn is released synchronously to hclk by the fabric)
set host_in  [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready hresetn}]
set host_out [get_ports {hreadyout hresp hrdata* irq}]
set_input_delay  {*}$fabric_edge -max 5.0 $host_in
set_input_delay  {*}$fabric_edge -min 0.0 $host_in
set_output_delay {*}$fabric_edge -max 5.0 $host_out
set_output_delay {*}$fabric_edge -min 0.0 $host_out

# Scan, south (chain 16 is the hclk chain)
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set fabric_scan_in  [get_ports {scan_in[16]}]
set fabric_scan_out [get_ports {scan_out[16]}]
set test_in         [get_ports {scan_en test_mode}]
set_input_delay  {*}$core_edge   -max 1.96 $core_scan_in
set_input_delay  {*}$core_edge   -min 0.0  $core_scan_in
set_output_delay {*}$core_edge   -max 1.96 $core_scan_out
set_output_delay {*}$core_edge   -min 0.0  $core_scan_out
set_input_delay  {*}$fabric_edge -max 2.5  $fabric_scan_in
set_input_delay  {*}$fabric_edge -min 0.0  $fabric_scan_in
set_output_delay {*}$fabric_edge -max 2.5  $fabric_scan_out
set_output_delay {*}$fabric_edge -min 0.0  $fabric_scan_out
set_input_delay  {*}$core_edge   -max 1.96 $test_in
set_input_delay  {*}$core_edge   -min 0.0  $test_in
set_input_delay  {*}$fabric_edge -max 2.5  $test_in -add_delay
set_input_delay  {*}$fabric_edge -min 0.0  $test_in -add_delay

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------

# Fabric to core: the request and hresetn into their sync_2ff, and the command
# held with the request. One core period bounds the settling time.
set_max_delay 7.84 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]

# Core to fabric: the acknowledge and frame-done toggle into their sync_2ff and
# the read data held with the acknowledge, with the same bound.
set_max_delay 7.84 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]

# The clocks are unrelated, so hold across them has no meaning. The bound stays.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

# The same for the other direction.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# ------------------------------------------------------------------------------
# Asynchronous reset
# ------------------------------------------------------------------------------

# core_rst_n is asserted asynchronously and released through a reset_sync in
# each domain, and also reaches the fabric side as a level through a sync_2ff.
# Bound its raw paths to one core period and drop hold on them.
set_max_delay 7.84 -ignore_clock_latency -from [get_ports core_rst_n]

# The raw reset has no clock, so a hold check on it has no edge to refer to.
set_false_path -hold -from [get_ports core_rst_n]

# ------------------------------------------------------------------------------
# Two-cycle read of the 512x64 macros
# ------------------------------------------------------------------------------

# A 512x64 read takes about 6.4 ns at the slow corner. Its data feeds only the
# capture flops in sram_1p_512x64, which load it two edges after the read, and
# the wrapper asserts that no access follows a read in the next cycle
# (no_access_after_read), so the output is stable for both cycles.
set wide_macros [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist" *]
set_multicycle_path 2 -setup -from $wide_macros

# Hold stays at the launch edge of the two-cycle read.
set_multicycle_path 1 -hold -from $wide_macros
