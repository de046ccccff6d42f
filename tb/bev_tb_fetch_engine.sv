// =============================================================================
// bev_tb_fetch_engine.sv
// Frame-store fetch engine model serving the test images
// =============================================================================

`timescale 1ns/1ps

module bev_tb_fetch_engine #(
  parameter int LANES = 4
) (
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   fe_req_valid,
  input  logic [48*LANES-1:0]    fe_req_data,
  output logic                   fe_req_ready,
  output logic                   fe_ret_valid,
  output logic [240*LANES-1:0]   fe_ret_data,
  output logic                   ret_current
);

  import bev_tb_pkg::*;

  localparam int REQUESTS = 2 * LANES;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------

  bit          ready_random;
  int          ready_percent  = 75;
  bit          latency_random;
  int          latency        = 24;
  int          image          = 0;
  int unsigned random_state   = 32'h1234_5678;

  task automatic configure(input bit random_ready, input bit random_latency,
                           input int fixed_latency, input int unsigned seed);
    ready_random   = random_ready;
    latency_random = random_latency;
    latency        = fixed_latency;
    random_state   = next_random(seed ^ 32'h5EED_F00D);
  endtask

  function automatic int unsigned draw();
    random_state = next_random(random_state);
    return random_state;
  endfunction

  // ---------------------------------------------------------------------------
  // State and statistics
  // ---------------------------------------------------------------------------

  longint              edge_number;
  longint              last_return_edge;
  longint              edges_since_release;
  longint              handshakes;
  longint              returns;
  longint              stale_returns;
  int                  errors;
  bit                  reset_seen;
  bit                  stalled;
  logic [48*LANES-1:0] stalled_data;

  logic [48*LANES-1:0] pending_request [$];
  longint              pending_edge    [$];
  bit                  pending_current [$];
  int                  pending_image   [$];

  // One return with no request behind it, at the next free edge
  bit stray_pending;

  task automatic send_stray_return();
    stray_pending = 1'b1;
  endtask

  // One return with no request behind it, registered at the given core_clk
  // edge after the core reset release (edge 1 is the first with the reset high)
  int stray_edge;

  task automatic send_stray_return_at(input int edge_after_release);
    stray_edge = edge_after_release;
  endtask

  // Moves every pending return, and those of later requests, back by the given
  // number of edges, as a fetch engine that stalls would.
  task automatic delay_returns(input int edges);
    foreach (pending_edge[i])
      pending_edge[i] += longint'(edges);
    last_return_edge += longint'(edges);
  endtask

  task automatic clear_counts();
    handshakes    = 0;
    returns       = 0;
    stale_returns = 0;
  endtask

  initial begin
    fe_req_ready = 1'b0;
    fe_ret_valid = 1'b0;
    fe_ret_data  = '0;
    ret_current  = 1'b0;
  end

  function automatic logic [240*LANES-1:0] beat_data(input logic [48*LANES-1:0] request,
                                                     input int request_image);
    logic [240*LANES-1:0] data;
    for (int k = 0; k < REQUESTS; k++)
      data[120*k +: 120] = quad(request[24*k +: 24], request_image);
    return data;
  endfunction

  // ---------------------------------------------------------------------------
  // Edge process
  // ---------------------------------------------------------------------------

  always @(posedge core_clk) begin
    longint return_edge;
    int     draw_latency;
    logic [240*LANES-1:0] junk;

    edge_number++;

    // Core reset
    if (!core_rst_n) begin
      reset_seen          = 1'b1;
      edges_since_release = 0;
      stalled             = 1'b0;
      foreach (pending_current[i])
        pending_current[i] = 1'b0;
    end else begin
      edges_since_release++;
    end

    // Request port checks
    if (reset_seen && core_rst_n) begin
      if ($isunknown(fe_req_valid)) begin
        errors++;
        $display("[%0.1f ns] CHECK FAILED: fe_req_valid unknown", $realtime);
      end else if (fe_req_valid && edges_since_release <= longint'(HOLDOFF_CYCLES)) begin
        errors++;
        $display("[%0.1f ns] CHECK FAILED: fe_req_valid high %0d cycles after core reset release",
                 $realtime, edges_since_release);
      end else if (stalled && (!fe_req_valid || fe_req_data !== stalled_data)) begin
        errors++;
        $display("[%0.1f ns] CHECK FAILED: request dropped or changed before fe_req_ready",
                 $realtime);
      end
    end else if (reset_seen && fe_req_valid !== 1'b0) begin
      errors++;
      $display("[%0.1f ns] CHECK FAILED: fe_req_valid not low during core reset", $realtime);
    end

    // Handshake
    if (core_rst_n && fe_req_valid === 1'b1 && fe_req_ready) begin
      if ($isunknown(fe_req_data)) begin
        errors++;
        $display("[%0.1f ns] CHECK FAILED: fe_req_data unknown at a handshake", $realtime);
      end
      draw_latency = latency_random ? 1 + int'(draw() % MAX_LATENCY) : latency;
      return_edge  = edge_number + longint'(draw_latency);
      if (return_edge <= last_return_edge)
        return_edge = last_return_edge + 1;
      last_return_edge = return_edge;
      pending_request.push_back(fe_req_data);
      pending_edge.push_back(return_edge);
      pending_current.push_back(1'b1);
      pending_image.push_back(image);
      handshakes++;
    end
    stalled      = core_rst_n && fe_req_valid === 1'b1 && !fe_req_ready;
    stalled_data = fe_req_data;

    // Return for the next edge
    if (stray_edge != 0 && core_rst_n && edges_since_release + 1 == longint'(stray_edge)) begin
      if (pending_edge.size() > 0 && pending_edge[0] == edge_number + 1) begin
        errors++;
        $display("[%0.1f ns] CHECK FAILED: stray return at edge %0d after release meets a return",
                 $realtime, stray_edge);
      end
      stray_pending = 1'b1;
      stray_edge    = 0;
    end
    if (pending_edge.size() > 0 && pending_edge[0] <= edge_number) begin
      errors++;
      $display("[%0.1f ns] CHECK FAILED: fetch model missed a return edge", $realtime);
    end
    if (pending_edge.size() > 0 && pending_edge[0] == edge_number + 1) begin
      fe_ret_valid <= #(DRIVE_DELAY) 1'b1;
      fe_ret_data  <= #(DRIVE_DELAY) beat_data(pending_request[0], pending_image[0]);
      ret_current  <= #(DRIVE_DELAY) pending_current[0];
      if (pending_current[0])
        returns++;
      else
        stale_returns++;
      void'(pending_request.pop_front());
      void'(pending_edge.pop_front());
      void'(pending_current.pop_front());
      void'(pending_image.pop_front());
    end else begin
      // The data lines carry noise between returns, because only fe_ret_valid qualifies them.
      junk = '0;
      for (int w = 0; w < 240 * LANES / 32; w++)
        junk[32*w +: 32] = draw();
      fe_ret_valid <= #(DRIVE_DELAY) stray_pending;
      fe_ret_data  <= #(DRIVE_DELAY) junk;
      ret_current  <= #(DRIVE_DELAY) 1'b0;
      stray_pending = 1'b0;
    end

    // Ready for the next edge
    fe_req_ready <= #(DRIVE_DELAY) ready_random ? (int'(draw() % 100) < ready_percent) : 1'b1;
  end

endmodule
