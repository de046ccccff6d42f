// ============================================================================
// hepatica_bev_l2.sv    Two-lane derivative of the BEV block
// ============================================================================

// The flow passes the lane count to every top, so it stands here as a
// parameter. The derivative is built and verified at 2 lanes only.
module hepatica_bev_l2 #(
  parameter int LANES = 2
) (
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 hclk,
  input  logic                 hresetn,

  // fetch engine
  output logic                 fe_req_valid,
  input  logic                 fe_req_ready,
  output logic [48*LANES-1:0]  fe_req_data,
  input  logic                 fe_ret_valid,
  input  logic [240*LANES-1:0] fe_ret_data,

  // compositor and lane fitter
  output logic                 bev_valid,
  output logic                 bev_sof,
  output logic                 bev_eol,
  output logic [29:0]          bev_data,
  output logic                 ev_valid,
  output logic [5:0]           ev_row,
  output logic [4:0]           ev_col,
  output logic [63:0]          ev_data,

  // AHB-Lite
  input  logic                 hsel,
  input  logic [15:0]          haddr,
  input  logic [1:0]           htrans,
  input  logic                 hwrite,
  input  logic [2:0]           hsize,
  input  logic [2:0]           hburst,
  input  logic [3:0]           hprot,
  input  logic [31:0]          hwdata,
  input  logic                 hready,
  output logic                 hreadyout,
  output logic                 hresp,
  output logic [31:0]          hrdata,
  output logic                 irq,

  // test
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [16:0]          scan_in,
  output logic [16:0]          scan_out
);

  hepatica_bev #(
    .LANES (LANES)
  ) u_bev (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .fe_req_valid (fe_req_valid),
    .fe_req_ready (fe_req_ready),
    .fe_req_data  (fe_req_data),
    .fe_ret_valid (fe_ret_valid),
    .fe_ret_data  (fe_ret_data),
    .bev_valid    (bev_valid),
    .bev_sof      (bev_sof),
    .bev_eol      (bev_eol),
    .bev_data     (bev_data),
    .ev_valid     (ev_valid),
    .ev_row       (ev_row),
    .ev_col       (ev_col),
    .ev_data      (ev_data),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hburst       (hburst),
    .hprot        (hprot),
    .hwdata       (hwdata),
    .hready       (hready),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .hrdata       (hrdata),
    .irq          (irq),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

endmodule
