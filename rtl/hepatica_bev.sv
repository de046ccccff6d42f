// ============================================================================
// hepatica_bev.sv    Top level of the surround-view BEV block
// ============================================================================

module hepatica_bev #(
  parameter int LANES = 4
) (
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  hclk,
  input  logic                  hresetn,

  // fetch engine
  output logic                  fe_req_valid,
  input  logic                  fe_req_ready,
  output logic [48*LANES-1:0]   fe_req_data,
  input  logic                  fe_ret_valid,
  input  logic [240*LANES-1:0]  fe_ret_data,

  // compositor and lane fitter
  output logic                  bev_valid,
  output logic                  bev_sof,
  output logic                  bev_eol,
  output logic [29:0]           bev_data,
  output logic                  ev_valid,
  output logic [5:0]            ev_row,
  output logic [4:0]            ev_col,
  output logic [63:0]           ev_data,

  // AHB-Lite
  input  logic                  hsel,
  input  logic [15:0]           haddr,
  input  logic [1:0]            htrans,
  input  logic                  hwrite,
  input  logic [2:0]            hsize,
  input  logic [2:0]            hburst,
  input  logic [3:0]            hprot,
  input  logic [31:0]           hwdata,
  input  logic                  hready,
  output logic                  hreadyout,
  output logic                  hresp,
  output logic [31:0]           hrdata,
  output logic                  irq,

  // test
  input  logic                  scan_en,
  input  logic                  test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0]           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [16:0]           scan_out
);

  // Scan chains are stitched in the layout flow.
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic rst_n;
  logic hrst_core_n;
  logic core_rst_fab_n;
  logic core_rst_level_n;

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  // Each domain sees the other's reset as a level synchronized on both edges,
  // which it uses as data. These synchronizers carry no reset, so the level
  // is right after any order of the two resets, since both clocks run while
  // a reset is held.
  sync_2ff #(.WIDTH(1), .HAS_RESET(1'b0)) u_fabric_reset_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (hresetn),
    .q     (hrst_core_n)
  );

  sync_2ff #(.WIDTH(1), .HAS_RESET(1'b0)) u_core_reset_level_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_rst_level_n)
  );

  // The slave must also refuse a transfer at the first hclk edge after the
  // core reset falls, so it gets an asynchronously asserted copy as well.
  reset_sync u_core_reset_fabric_sync (
    .clk       (hclk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_fab_n)
  );

  // --------------------------------------------------------------------------
  // Nets
  // --------------------------------------------------------------------------

  logic                  x_req;
  logic [15:2]           x_addr;
  logic                  x_write;
  logic [31:0]           x_wdata;
  logic                  x_ack;
  logic [31:0]           x_rdata;
  logic                  x_err;
  logic                  frame_done_toggle;

  logic                  frame_start;
  logic                  holdoff;
  logic                  blank_start;
  logic                  bev_last;
  logic                  flush_done;
  logic                  blank_done;

  logic [6:0]            frame_bands;
  logic [7:0]            decay;
  logic [29:0]           fill_colour;
  logic [15:0]           odo_speed;
  logic [15:0]           odo_yaw;
  logic [11:0]           pred_k1;
  logic [11:0]           pred_k2;
  logic [3:0]            gain_iter;
  logic [3:0]            gain_tol;
  logic                  seed_we;
  logic [3:0]            seed_index;
  logic [11:0]           seed_value;

  logic [143:0]          gains_working;
  logic [143:0]          gains_current;
  logic                  gains_load;
  logic                  blend_en;
  logic                  blend_en_current;

  logic                  err_table;
  logic                  err_late;
  logic                  err_none;

  logic                  tbl_req;
  logic                  tbl_write;
  logic [11:0]           tbl_addr;
  logic [31:0]           tbl_wdata;
  logic                  tbl_ack;
  logic [31:0]           tbl_rdata;

  logic                  table_rd_en;
  logic [10:0]           table_rd_addr;
  logic                  table_rd_valid;
  logic [63:0]           table_rd_data;

  logic                  wf_wr_en;
  logic [95:0]           wf_wr_data;
  logic                  r0_valid;
  logic [95:0]           head;

  logic [LANES*30-1:0]   r8_samples;
  logic [LANES-1:0]      r4_valid;
  logic [LANES*30-1:0]   r4_a;
  logic [LANES*30-1:0]   r4_b;
  logic [LANES*2-1:0]    r4_cam_a;
  logic [LANES*2-1:0]    r4_cam_b;
  logic [LANES-1:0]      r4_overlap;

  logic                  bev_fill;

  // No unit takes these. The reduction delays the head's valid itself.
  /* verilator lint_off UNUSEDSIGNAL */
  logic                  issue_done;
  logic [LANES-1:0]      r8_valid;
  /* verilator lint_on UNUSEDSIGNAL */

  logic                  lf_valid;
  logic [7:0]            lf_col;
  logic [9:0]            lf_row;
  logic [10:0]           lf_pair;

  logic                  move_valid;
  logic signed [7:0]     move_row;
  logic signed [8:0]     move_col;
  logic [5:0]            base_row;
  logic [7:0]            base_col;

  // --------------------------------------------------------------------------
  // Host interface
  // --------------------------------------------------------------------------

  bev_ahb_slave u_ahb (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .core_rst_fab_n    (core_rst_fab_n),
    .core_rst_level_n  (core_rst_level_n),
    .hsel              (hsel),
    .haddr             (haddr),
    .htrans            (htrans),
    .hwrite            (hwrite),
    .hsize             (hsize),
    .hburst            (hburst),
    .hprot             (hprot),
    .hwdata            (hwdata),
    .hready            (hready),
    .hreadyout         (hreadyout),
    .hresp             (hresp),
    .hrdata            (hrdata),
    .irq               (irq),
    .x_req             (x_req),
    .x_addr            (x_addr),
    .x_write           (x_write),
    .x_wdata           (x_wdata),
    .x_ack             (x_ack),
    .x_rdata           (x_rdata),
    .x_err             (x_err),
    .frame_done_toggle (frame_done_toggle)
  );

  bev_control u_control (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .x_req             (x_req),
    .x_addr            (x_addr),
    .x_write           (x_write),
    .x_wdata           (x_wdata),
    .x_ack             (x_ack),
    .x_rdata           (x_rdata),
    .x_err             (x_err),
    .hrst_core_n       (hrst_core_n),
    .frame_done_toggle (frame_done_toggle),
    .frame_start       (frame_start),
    .holdoff           (holdoff),
    .blank_start       (blank_start),
    .bev_valid         (bev_valid),
    .bev_eol           (bev_eol),
    .bev_last          (bev_last),
    .flush_done        (flush_done),
    .blank_done        (blank_done),
    .frame_bands       (frame_bands),
    .decay             (decay),
    .fill_colour       (fill_colour),
    .odo_speed         (odo_speed),
    .odo_yaw           (odo_yaw),
    .pred_k1           (pred_k1),
    .pred_k2           (pred_k2),
    .gain_iter         (gain_iter),
    .gain_tol          (gain_tol),
    .seed_we           (seed_we),
    .seed_index        (seed_index),
    .seed_value        (seed_value),
    .gains_working     (gains_working),
    .gains_current     (gains_current),
    .blend_en          (blend_en),
    .base_row          (base_row),
    .base_col          (base_col),
    .err_table         (err_table),
    .err_late          (err_late),
    .err_none          (err_none),
    .tbl_req           (tbl_req),
    .tbl_write         (tbl_write),
    .tbl_addr          (tbl_addr),
    .tbl_wdata         (tbl_wdata),
    .tbl_ack           (tbl_ack),
    .tbl_rdata         (tbl_rdata)
  );

  // --------------------------------------------------------------------------
  // Requests
  // --------------------------------------------------------------------------

  bev_remap_table u_remap (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .tbl_req   (tbl_req),
    .tbl_write (tbl_write),
    .tbl_addr  (tbl_addr),
    .tbl_wdata (tbl_wdata),
    .tbl_ack   (tbl_ack),
    .tbl_rdata (tbl_rdata),
    .rd_en     (table_rd_en),
    .rd_addr   (table_rd_addr),
    .rd_valid  (table_rd_valid),
    .rd_data   (table_rd_data)
  );

  bev_addr_gen #(
    .LANES (LANES)
  ) u_addr_gen (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .frame_start  (frame_start),
    .frame_bands  (frame_bands),
    .holdoff      (holdoff),
    .rd_en        (table_rd_en),
    .rd_addr      (table_rd_addr),
    .rd_valid     (table_rd_valid),
    .rd_data      (table_rd_data),
    .fe_req_valid (fe_req_valid),
    .fe_req_ready (fe_req_ready),
    .fe_req_data  (fe_req_data),
    .wf_wr_en     (wf_wr_en),
    .wf_wr_data   (wf_wr_data),
    .err_table    (err_table),
    .issue_done   (issue_done)
  );

  bev_weights_fifo u_weights (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .holdoff      (holdoff),
    .wr_en        (wf_wr_en),
    .wr_data      (wf_wr_data),
    .fe_ret_valid (fe_ret_valid),
    .r0_valid     (r0_valid),
    .head         (head),
    .err_late     (err_late),
    .err_none     (err_none)
  );

  // --------------------------------------------------------------------------
  // Sampling lanes
  // --------------------------------------------------------------------------

  // Every lane keeps its own copy of the gains, blend enable and stage valids,
  // so only the sources are distributed here.
  for (genvar l = 0; l < LANES; l++) begin : lane
    bev_lane #(
      .LANES (LANES),
      .LANE  (l)
    ) u_lane (
      .clk           (core_clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .quad_in       (fe_ret_data[240*l +: 240]),
      .r0_valid      (r0_valid),
      .head          (head),
      .gains_current (gains_current),
      .gains_load    (gains_load),
      .blend_en      (blend_en_current),
      .r8_valid      (r8_valid[l]),
      .r8_sample     (r8_samples[30*l +: 30]),
      .r4_valid      (r4_valid[l]),
      .r4_a          (r4_a[30*l +: 30]),
      .r4_b          (r4_b[30*l +: 30]),
      .r4_cam_a      (r4_cam_a[2*l +: 2]),
      .r4_cam_b      (r4_cam_b[2*l +: 2]),
      .r4_overlap    (r4_overlap[l])
    );
  end

  // --------------------------------------------------------------------------
  // Output
  // --------------------------------------------------------------------------

  bev_reduce #(
    .LANES (LANES)
  ) u_reduce (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .r0_valid    (r0_valid),
    .head        (head),
    .fill_colour (fill_colour),
    .frame_start (frame_start),
    .r8_samples  (r8_samples),
    .bev_valid   (bev_valid),
    .bev_sof     (bev_sof),
    .bev_eol     (bev_eol),
    .bev_data    (bev_data),
    .bev_fill    (bev_fill)
  );

  // --------------------------------------------------------------------------
  // Evidence
  // --------------------------------------------------------------------------

  bev_lane_filter u_lane_filter (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .bev_valid (bev_valid),
    .bev_sof   (bev_sof),
    .bev_eol   (bev_eol),
    .bev_fill  (bev_fill),
    .bev_luma  (bev_data[29:20]),
    .lf_valid  (lf_valid),
    .lf_col    (lf_col),
    .lf_row    (lf_row),
    .lf_pair   (lf_pair)
  );

  bev_evidence u_evidence (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .frame_start (frame_start),
    .frame_bands (frame_bands),
    .decay       (decay),
    .move_valid  (move_valid),
    .move_row    (move_row),
    .move_col    (move_col),
    .lf_valid    (lf_valid),
    .lf_col      (lf_col),
    .lf_row      (lf_row),
    .lf_pair     (lf_pair),
    .flush_start (bev_last),
    .flush_done  (flush_done),
    .ev_valid    (ev_valid),
    .ev_row      (ev_row),
    .ev_col      (ev_col),
    .ev_data     (ev_data),
    .base_row    (base_row),
    .base_col    (base_col)
  );

  // --------------------------------------------------------------------------
  // Gains and ego motion
  // --------------------------------------------------------------------------

  bev_gain_est #(
    .LANES (LANES)
  ) u_gain (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .frame_start      (frame_start),
    .blank_start      (blank_start),
    .gain_iter        (gain_iter),
    .gain_tol         (gain_tol),
    .seed_we          (seed_we),
    .seed_index       (seed_index),
    .seed_value       (seed_value),
    .r4_valid         (r4_valid),
    .r4_a             (r4_a),
    .r4_b             (r4_b),
    .r4_cam_a         (r4_cam_a),
    .r4_cam_b         (r4_cam_b),
    .r4_overlap       (r4_overlap),
    .gains_working    (gains_working),
    .gains_current    (gains_current),
    .gains_load       (gains_load),
    .blend_en_current (blend_en_current),
    .blend_en         (blend_en),
    .blank_done       (blank_done)
  );

  bev_ego_pred u_ego (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .frame_start (frame_start),
    .odo_speed   (odo_speed),
    .odo_yaw     (odo_yaw),
    .k1          (pred_k1),
    .k2          (pred_k2),
    .move_valid  (move_valid),
    .move_row    (move_row),
    .move_col    (move_col)
  );

endmodule
