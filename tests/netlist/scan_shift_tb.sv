// ============================================================================
// scan_shift_tb.sv    Shift test of every scan chain of the netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  // Chains and memory enable pins of this netlist
  `include "scan_chains.svh"

  // Every chain is checked over at least this many bits past its own length.
  localparam int TAIL   = 64;
  localparam int CYCLES = MAX_LENGTH + TAIL;

  localparam realtime SHIFT_PERIOD = 40.0;

  logic              core_clk = 1'b0;
  logic              hclk     = 1'b0;
  logic [CHAINS-1:0] scan_in  = '0;
  wire  [CHAINS-1:0] scan_out;

  bit pattern [CHAINS][CYCLES];
  int chain_errors [CHAINS];
  int enable_errors;
  bit shifting;

  // --------------------------------------------------------------------------
  // Clocks and block
  // --------------------------------------------------------------------------

  always #(SHIFT_PERIOD / 2) core_clk = ~core_clk;
  always #(SHIFT_PERIOD / 2) hclk     = ~hclk;

  hepatica_bev dut (
    .core_clk     (core_clk),
    .core_rst_n   (1'b1),
    .hclk         (hclk),
    .hresetn      (1'b1),
    .fe_req_valid (),
    .fe_req_ready (1'b0),
    .fe_req_data  (),
    .fe_ret_valid (1'b0),
    .fe_ret_data  ('0),
    .bev_valid    (),
    .bev_sof      (),
    .bev_eol      (),
    .bev_data     (),
    .ev_valid     (),
    .ev_row       (),
    .ev_col       (),
    .ev_data      (),
    .hsel         (1'b0),
    .haddr        (16'd0),
    .htrans       (2'd0),
    .hwrite       (1'b0),
    .hsize        (3'd0),
    .hburst       (3'd0),
    .hprot        (4'd0),
    .hwdata       (32'd0),
    .hready       (1'b1),
    .hreadyout    (),
    .hresp        (),
    .hrdata       (),
    .irq          (),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // --------------------------------------------------------------------------
  // Macro enables
  // --------------------------------------------------------------------------

  // The wrappers hold every memory enable low while scan_en is high, so a
  // shifted pattern never reaches an array.
  always @(macro_enable or posedge core_clk) begin
    if (shifting && macro_enable !== '0) begin
      for (int pin = 0; pin < MACRO_PINS; pin++) begin
        if (macro_enable[pin] !== 1'b0) begin
          enable_errors++;
          if (enable_errors <= 5)
            $display("CHECK FAILED at %0t: %s is %b in shift", $realtime, MACRO_PIN_NAME[pin],
                     macro_enable[pin]);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  // A chain of N flops shows the bit shifted in at rising edge k on its
  // scan_out after rising edge k + N - 1. The random pattern makes any other
  // length fail within a few bits.
  task automatic check_outputs(int edge_index);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int  first;
      bit  expected;
      first = edge_index - CHAIN_LENGTH[chain] + 1;
      if (first < 0)
        continue;
      expected = pattern[chain][first] ^ CHAIN_INVERTED[chain];
      if (scan_out[chain] !== expected) begin
        chain_errors[chain]++;
        if (chain_errors[chain] <= 3)
          $display("CHECK FAILED: chain %0d after edge %0d shows %b, expected bit %0d (%b)",
                   chain, edge_index, scan_out[chain], first, expected);
      end
    end
  endtask

  initial begin
    int failed;

    $timeformat(-9, 2, " ns", 0);
    for (int chain = 0; chain < CHAINS; chain++)
      for (int bit_index = 0; bit_index < CYCLES; bit_index++)
        pattern[chain][bit_index] = $urandom_range(1);

    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = pattern[chain][0];
    #1 shifting = 1'b1;

    // Inputs change and outputs are sampled at the falling edge, half a
    // period away from the shifting edge.
    for (int edge_index = 0; edge_index < CYCLES; edge_index++) begin
      @(negedge core_clk);
      check_outputs(edge_index);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = edge_index + 1 < CYCLES ? pattern[chain][edge_index + 1] : 1'b0;
    end
    shifting = 1'b0;

    // Report
    $display("Chain  Flops  Checked  Errors");
    failed = enable_errors;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d  %5d  %7d  %6d", chain, CHAIN_LENGTH[chain], CYCLES - CHAIN_LENGTH[chain] + 1,
               chain_errors[chain]);
      failed += chain_errors[chain];
    end
    $display("Macro enables high in shift: %0d", enable_errors);
    if (failed != 0)
      $error("SCAN SHIFT FAIL");
    else
      $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
