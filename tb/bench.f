+define+FUNCTIONAL
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/sram_1p_512x64.sv
rtl/sram_1p_256x32.sv
rtl/sram_2p_256x32.sv
rtl/bev_ahb_slave.sv
rtl/bev_control.sv
rtl/bev_remap_table.sv
rtl/bev_addr_gen.sv
rtl/bev_weights_fifo.sv
rtl/bev_lane.sv
rtl/bev_reduce.sv
rtl/bev_lane_filter.sv
rtl/bev_evidence.sv
rtl/bev_gain_est.sv
rtl/bev_ego_pred.sv
rtl/hepatica_bev.sv
tb/bev_tb_pkg.sv
tb/bev_tb_ahb_master.sv
tb/bev_tb_fetch_engine.sv
tb/bev_tb_scoreboard.sv
tb/hepatica_bev_tb.sv
