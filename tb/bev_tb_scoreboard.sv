// =============================================================================
// bev_tb_scoreboard.sv
// BEV and evidence stream checks, latency and throughput
// =============================================================================

`timescale 1ns/1ps

module bev_tb_scoreboard #(
  parameter int LANES = 4
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        bev_valid,
  input  logic        bev_sof,
  input  logic        bev_eol,
  input  logic [29:0] bev_data,
  input  logic        ev_valid,
  input  logic [5:0]  ev_row,
  input  logic [4:0]  ev_col,
  input  logic [63:0] ev_data,
  input  logic        return_valid
);

  import bev_tb_pkg::*;

  localparam int MAX_CELLS   = 64 * CELLS_PER_BAND;
  localparam int SHOW_LIMIT  = 5;

  // ---------------------------------------------------------------------------
  // Expected streams
  // ---------------------------------------------------------------------------

  // A cell cannot be both first of the frame and last of a row, so the fill
  // value shows an expected cell that the file did not provide.
  logic [31:0] bev_expected [MAX_CELLS];
  logic [79:0] ev_expected  [EV_WORDS];

  int errors;

  task automatic load_frame(input string folder, input int frame, input int cells);
    string bev_path;
    string ev_path;
    int    lines;

    bev_path = $sformatf("%s/bev_%0d.hex", folder, frame);
    ev_path  = $sformatf("%s/ev_%0d.hex", folder, frame);
    if (cells < 1 || cells > MAX_CELLS) begin
      errors++;
      $display("CHECK FAILED: frame %0d has %0d cells, the testbench holds 1 to %0d", frame,
               cells, MAX_CELLS);
      return;
    end

    lines = file_lines(bev_path);
    if (lines != cells) begin
      errors++;
      $display("CHECK FAILED: %s has %0d lines, expected %0d", bev_path, lines, cells);
    end
    lines = file_lines(ev_path);
    if (lines != EV_WORDS) begin
      errors++;
      $display("CHECK FAILED: %s has %0d lines, expected %0d", ev_path, lines, EV_WORDS);
    end

    for (int i = 0; i < cells; i++)
      bev_expected[i] = '1;
    foreach (ev_expected[i])
      ev_expected[i] = '1;
    $readmemh(bev_path, bev_expected, 0, cells - 1);
    $readmemh(ev_path, ev_expected);
    for (int i = 0; i < cells; i++)
      if (bev_expected[i] === '1 || $isunknown(bev_expected[i])) begin
        errors++;
        $display("CHECK FAILED: %s line %0d missing or invalid", bev_path, i + 1);
        break;
      end
    for (int i = 0; i < EV_WORDS; i++)
      if (ev_expected[i][79:75] != 5'd0 || $isunknown(ev_expected[i])) begin
        errors++;
        $display("CHECK FAILED: %s line %0d missing or invalid", ev_path, i + 1);
        break;
      end
  endtask

  // ---------------------------------------------------------------------------
  // Frame window
  // ---------------------------------------------------------------------------

  bit      armed;
  bit      muted;
  bit      compare_data;
  bit      check_bubbles;
  int      cells_expected;
  int      cell_count;
  int      ev_count;
  int      bubbles;
  int      first_bubble;
  int      latency_min;
  int      latency_max;
  int      shown_bev;
  int      shown_ev;
  int      shown_latency;
  longint  edge_number;
  longint  beat_head;
  longint  return_edges [$];
  realtime first_time;
  realtime last_time;

  task automatic arm(input int cells, input bit compare, input bit bubbles_checked);
    armed          = 1'b1;
    muted          = 1'b0;
    compare_data   = compare;
    check_bubbles  = bubbles_checked;
    cells_expected = cells;
    cell_count     = 0;
    ev_count       = 0;
    bubbles        = 0;
    first_bubble   = -1;
    latency_min    = 1 << 30;
    latency_max    = -1;
    shown_bev      = 0;
    shown_ev       = 0;
    shown_latency  = 0;
    beat_head      = 0;
    return_edges.delete();
  endtask

  task automatic disarm();
    armed = 1'b0;
    muted = 1'b0;
    return_edges.delete();
  endtask

  // Outputs are not judged until the next arm or disarm, for a stream that the
  // specification leaves undefined.
  task automatic mute();
    muted = 1'b1;
  endtask

  // Called after the frame-done interrupt. Leaves the window closed, so any
  // further output counts as unexpected.
  task automatic finish_frame(input int frame);
    if (cell_count != cells_expected) begin
      errors++;
      $display("CHECK FAILED: frame %0d gave %0d BEV cells, expected %0d", frame, cell_count,
               cells_expected);
    end
    if (ev_count != EV_WORDS) begin
      errors++;
      $display("CHECK FAILED: frame %0d gave %0d evidence words, expected %0d", frame,
               ev_count, EV_WORDS);
    end
    if (check_bubbles && bubbles != 0) begin
      errors++;
      $display("CHECK FAILED: frame %0d has %0d cycles without a BEV cell, the first before cell %0d",
               frame, bubbles, first_bubble);
    end
    armed = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Edge process
  // ---------------------------------------------------------------------------

  bit reset_seen;

  always @(posedge core_clk) begin
    longint      needed;
    int          latency;
    logic [31:0] seen_cell;
    logic [79:0] seen_word;

    edge_number++;
    if (!core_rst_n)
      reset_seen = 1'b1;

    // This edge registers the return.
    if (armed && return_valid)
      return_edges.push_back(edge_number);

    if (reset_seen && core_rst_n && $isunknown({bev_valid, ev_valid})) begin
      errors++;
      $display("[%0.1f ns] CHECK FAILED: bev_valid or ev_valid unknown", $realtime);
    end

    // BEV stream
    if (muted) begin
      // nothing is judged
    end else if (bev_valid === 1'b1) begin
      seen_cell = {bev_sof, bev_eol, bev_data};
      if (!armed || cell_count >= cells_expected) begin
        errors++;
        if (shown_bev < SHOW_LIMIT)
          $display("[%0.1f ns] CHECK FAILED: unexpected BEV cell %08h", $realtime, seen_cell);
        shown_bev++;
      end else begin
        // The cell was launched at the edge before this one.
        needed = (4 * longint'(cell_count) + 3) / longint'(LANES);
        while (beat_head < needed && return_edges.size() > 0) begin
          void'(return_edges.pop_front());
          beat_head++;
        end
        if (beat_head != needed || return_edges.size() == 0) begin
          errors++;
          if (shown_latency < SHOW_LIMIT)
            $display("[%0.1f ns] CHECK FAILED: BEV cell %0d before the return of its beat %0d",
                     $realtime, cell_count, needed);
          shown_latency++;
        end else begin
          latency = int'(edge_number - 1 - return_edges[0]);
          if (latency < latency_min)
            latency_min = latency;
          if (latency > latency_max)
            latency_max = latency;
          if (latency != BEV_LATENCY) begin
            errors++;
            if (shown_latency < SHOW_LIMIT)
              $display("[%0.1f ns] CHECK FAILED: BEV cell %0d latency %0d cycles, expected %0d",
                       $realtime, cell_count, latency, BEV_LATENCY);
            shown_latency++;
          end
        end
        if (compare_data && (seen_cell !== bev_expected[cell_count])) begin
          errors++;
          if (shown_bev < SHOW_LIMIT)
            $display("[%0.1f ns] CHECK FAILED: BEV cell %0d (x %0d, y %0d) is %08h, expected %08h",
                     $realtime, cell_count, cell_count % 768, cell_count / 768, seen_cell,
                     bev_expected[cell_count]);
          shown_bev++;
        end
        if (cell_count == 0)
          first_time = $realtime;
        last_time = $realtime;
        cell_count++;
      end
    end else if (armed && cell_count > 0 && cell_count < cells_expected) begin
      if (bubbles == 0)
        first_bubble = cell_count;
      bubbles++;
    end

    // Evidence stream
    if (!muted && ev_valid === 1'b1) begin
      seen_word = {5'd0, ev_row, ev_col, ev_data};
      if (!armed || ev_count >= EV_WORDS) begin
        errors++;
        if (shown_ev < SHOW_LIMIT)
          $display("[%0.1f ns] CHECK FAILED: unexpected evidence word row %0d col %0d", $realtime,
                   ev_row, ev_col);
        shown_ev++;
      end else begin
        if (compare_data && seen_word !== ev_expected[ev_count]) begin
          errors++;
          if (shown_ev < SHOW_LIMIT)
            $display("[%0.1f ns] CHECK FAILED: evidence word %0d is row %0d col %0d %016h, expected row %0d col %0d %016h",
                     $realtime, ev_count, ev_row, ev_col, ev_data, ev_expected[ev_count][74:69],
                     ev_expected[ev_count][68:64], ev_expected[ev_count][63:0]);
          shown_ev++;
        end
        ev_count++;
      end
    end
  end

endmodule
