// ============================================================================
// port_trace.sv    Cycle trace of the evidence and BEV ports
// ============================================================================

module port_trace (
  input logic        core_clk,
  input logic        core_rst_n,
  input logic        bev_valid,
  input logic        bev_sof,
  input logic        ev_valid,
  input logic [5:0]  ev_row,
  input logic [4:0]  ev_col,
  input logic [63:0] ev_data
);

  // Cycles count core_clk edges from time 0, so that two runs of the same
  // test can be compared line by line.
  longint unsigned cycle = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (bev_valid && bev_sof)
      $display("TRACE %0d %0.1f ns SOF", cycle, $realtime);
    if (ev_valid)
      $display("TRACE %0d %0.1f ns EV row %0d col %0d data %h", cycle, $realtime, ev_row, ev_col, ev_data);
  end

  always @(negedge core_rst_n)
    $display("TRACE %0d %0.1f ns RESET", cycle, $realtime);

endmodule

bind hepatica_bev port_trace u_port_trace (.*);
