// ============================================================================
// xprop_tb.sv    Unknown control outputs of the netlist after reset
// ============================================================================

`timescale 1ns/1ps

module xprop_tb;

  localparam realtime CORE_PERIOD   = 7.84;
  localparam realtime FABRIC_PERIOD = 10.0;

  // Minimum reset length of the specification, in hclk cycles
  localparam int RESET_CYCLES = 16;

  // Longer than the hold-off after the core reset, so reads find IDLE
  localparam int IDLE_CYCLES  = 300;
  localparam int TAIL_CYCLES  = 100;
  localparam int WAIT_LIMIT   = 64;

  logic         core_clk   = 1'b0;
  logic         hclk       = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         hresetn    = 1'b1;

  logic         hsel   = 1'b0;
  logic [15:0]  haddr  = 16'd0;
  logic [1:0]   htrans = 2'd0;
  logic [2:0]   hsize  = 3'd0;

  wire          fe_req_valid;
  wire  [191:0] fe_req_data;
  wire          bev_valid;
  wire          bev_sof;
  wire          bev_eol;
  wire  [29:0]  bev_data;
  wire          ev_valid;
  wire  [5:0]   ev_row;
  wire  [4:0]   ev_col;
  wire  [63:0]  ev_data;
  wire          hreadyout;
  wire          hresp;
  wire  [31:0]  hrdata;
  wire          irq;
  wire  [16:0]  scan_out;

  bit checking;
  bit in_reset;
  int errors;
  int core_samples;
  int fabric_samples;

  // --------------------------------------------------------------------------
  // Clocks and block
  // --------------------------------------------------------------------------

  always #(CORE_PERIOD / 2)   core_clk = ~core_clk;
  always #(FABRIC_PERIOD / 2) hclk     = ~hclk;

  // Idle inputs: the fetch engine is ready and returns nothing.
  hepatica_bev dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .fe_req_valid (fe_req_valid),
    .fe_req_ready (1'b1),
    .fe_req_data  (fe_req_data),
    .fe_ret_valid (1'b0),
    .fe_ret_data  ('0),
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
    .hwrite       (1'b0),
    .hsize        (hsize),
    .hburst       (3'd0),
    .hprot        (4'd3),
    .hwdata       (32'd0),
    .hready       (hreadyout),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .hrdata       (hrdata),
    .irq          (irq),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (17'd0),
    .scan_out     (scan_out)
  );

  // --------------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------------

  // In reset and with idle inputs every core-side control output is low.
  function automatic void check_core_outputs();
    core_samples++;
    if ({fe_req_valid, bev_valid, bev_sof, bev_eol, ev_valid} !== 5'b0) begin
      errors++;
      if (errors <= 10)
        $display("CHECK FAILED at %0t: fe_req_valid %b bev_valid %b bev_sof %b bev_eol %b ev_valid %b",
                 $realtime, fe_req_valid, bev_valid, bev_sof, bev_eol, ev_valid);
    end
  endfunction

  // The AHB outputs may move during transfers but must never be unknown, and
  // in reset they hold their reset values.
  function automatic void check_fabric_outputs();
    fabric_samples++;
    if ($isunknown({hreadyout, hresp, irq}) || (in_reset && {hreadyout, hresp, irq} !== 3'b100)
        || irq !== 1'b0) begin
      errors++;
      if (errors <= 10)
        $display("CHECK FAILED at %0t: hreadyout %b hresp %b irq %b", $realtime, hreadyout, hresp, irq);
    end
  endfunction

  always @(negedge core_clk) begin
    if (checking)
      check_core_outputs();
  end

  always @(negedge hclk) begin
    if (checking)
      check_fabric_outputs();
  end

  // --------------------------------------------------------------------------
  // AHB reads
  // --------------------------------------------------------------------------

  // Inputs change at the falling edge of hclk, and the slave's outputs are
  // read there too, half a period after the edge that set them.
  task automatic ahb_read(input logic [15:0] address, input bit error_expected, input logic [31:0] expected);
    int waits = 0;
    @(negedge hclk);
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = address;
    hsize  = 3'd2;
    while (hreadyout !== 1'b1 && waits < WAIT_LIMIT) begin
      @(negedge hclk);
      waits++;
    end
    @(negedge hclk);
    hsel   = 1'b0;
    htrans = 2'b00;
    while (hreadyout !== 1'b1 && waits < WAIT_LIMIT) begin
      @(negedge hclk);
      waits++;
    end
    if (waits >= WAIT_LIMIT) begin
      errors++;
      $display("CHECK FAILED: read of 0x%h got no response in %0d cycles", address, WAIT_LIMIT);
    end else if (hresp !== error_expected || (!error_expected && hrdata !== expected)) begin
      errors++;
      $display("CHECK FAILED: read of 0x%h gave 0x%h with hresp %b, expected 0x%h with hresp %b",
               address, hrdata, hresp, expected, error_expected);
    end else begin
      $display("Read 0x%h: 0x%h, hresp %b, %0d wait states", address, hrdata, hresp, waits);
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    $timeformat(-9, 2, " ns", 0);
    repeat (2) @(posedge core_clk);

    // Both resets fall together with both clocks running, 1 ns after a core
    // edge and over 2 ns before the next edge of either clock. The outputs are
    // checked within that gap, so a flop whose reset is missing cannot be
    // cleared by its clock before the check sees it.
    #1;
    core_rst_n = 1'b0;
    hresetn    = 1'b0;
    in_reset   = 1'b1;
    #0.5;
    check_core_outputs();
    check_fabric_outputs();
    checking = 1'b1;

    repeat (RESET_CYCLES) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    #2 core_rst_n = 1'b1;
    in_reset = 1'b0;

    repeat (IDLE_CYCLES) @(posedge core_clk);

    // Reset values of the register map (Hepatica-BEV Interface, section 4.2)
    ahb_read(16'h3004, 1'b0, 32'h0000_0001);
    ahb_read(16'h3010, 1'b0, 32'h0000_0040);
    ahb_read(16'h3014, 1'b0, 32'h0000_00F0);
    ahb_read(16'h3024, 1'b0, 32'h0200_0800);
    ahb_read(16'h3028, 1'b0, 32'h0000_0108);
    ahb_read(16'h300C, 1'b0, 32'h0000_0000);
    ahb_read(16'h3038, 1'b1, 32'h0000_0000);

    repeat (TAIL_CYCLES) @(posedge core_clk);

    $display("Samples: %0d core_clk, %0d hclk", core_samples, fabric_samples);
    if (core_samples < IDLE_CYCLES || fabric_samples < RESET_CYCLES + IDLE_CYCLES / 2) begin
      errors++;
      $display("CHECK FAILED: too few samples");
    end
    if (errors != 0)
      $error("XPROP FAIL: %0d errors", errors);
    else
      $display("XPROP PASS");
    $finish;
  end

endmodule
