# ==============================================================================
# shift.sdc    Scan shift mode constraints of hepatica_bev_l2
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name hclk     -period 40.0 [get_ports hclk]

set_clock_uncertainty -setup 0.24 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift mode: every scan flop takes its scan input, and the macro enables are
# held low by their wrappers.
set_case_analysis 1 [get_ports scan_en]

# Shift mode: the reset pins bypass the reset synchronizers, so the tester
# holds every asynchronous reset directly.
set_case_analysis 1 [get_ports test_mode]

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

# Core ports, a quarter of the shift period (chains 0 to 15 on core_clk)
set core_in  [get_ports {fe_req_ready fe_ret_valid fe_ret_data*}]
set core_out [get_ports {fe_req_valid fe_req_data* bev_* ev_*}]
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_in  [get_ports "scan_in\[$chain\]"]
  lappend core_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$core_edge -max 10.0 $core_in
set_input_delay  {*}$core_edge -min 0.0  $core_in
set_output_delay {*}$core_edge -max 10.0 $core_out
set_output_delay {*}$core_edge -min 0.0  $core_out

# Fabric ports, a quarter of the shift period (chain 16 on hclk)
set fabric_in  [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready scan_in[16]}]
set fabric_out [get_ports {hreadyout hresp hrdata* irq scan_out[16]}]
set_input_delay  {*}$fabric_edge -max 10.0 $fabric_in
set_input_delay  {*}$fabric_edge -min 0.0  $fabric_in
set_output_delay {*}$fabric_edge -max 10.0 $fabric_out
set_output_delay {*}$fabric_edge -min 0.0  $fabric_out

# Scan control, held by case analysis above
set test_in [get_ports {scan_en test_mode}]
set_input_delay  {*}$core_edge   -max 10.0 $test_in
set_input_delay  {*}$core_edge   -min 0.0  $test_in
set_input_delay  {*}$fabric_edge -max 10.0 $test_in -add_delay
set_input_delay  {*}$fabric_edge -min 0.0  $test_in -add_delay

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------

# Fabric to core: the request into its sync_2ff and the command held with it.
# The clocks stay unrelated in shift, and one core period bounds the settling
# time as in functional mode.
set_max_delay 7.84 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]

# Core to fabric: the acknowledge and frame-done toggle into their sync_2ff and
# the read data held with the acknowledge, with the same bound.
set_max_delay 7.84 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]

# The clocks are unrelated, so hold across them has no meaning. The bound stays.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

# The same for the other direction.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------

# In test mode core_rst_n reaches the flops through the reset_sync bypasses
# and hresetn resets the slave directly. Each also reaches the other domain's
# level sync_2ff. The tester holds them still during shift. Both are bounded
# to one core period here.
set_max_delay 7.84 -ignore_clock_latency -from [get_ports {core_rst_n hresetn}]

# The raw resets have no clock, so a hold check on them has no edge to refer to.
set_false_path -hold -from [get_ports {core_rst_n hresetn}]
