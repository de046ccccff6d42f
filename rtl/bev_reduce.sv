// ============================================================================
// bev_reduce.sv    Supersample reduction and BEV output register
// ============================================================================

module bev_reduce #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                r0_valid,
  // Only the phase and sof, eol and fill of cell 0 are read here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [95:0]         head,
  // A beat of phase 0 never reads the partial sum, so frame start needs no
  // action here.
  input  logic                frame_start,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [29:0]         fill_colour,
  input  logic [LANES*30-1:0] r8_samples,
  output logic                bev_valid,
  output logic                bev_sof,
  output logic                bev_eol,
  output logic [29:0]         bev_data,
  output logic                bev_fill
);

  localparam int CELL_BASE = 20 * LANES;

  // ==========================================================================
  // Cell 0 information, R1 to R8
  // ==========================================================================

  // Cell 0 is the cell that completes in a beat, so its information travels
  // beside the lanes for 8 cycles.
  logic [8:1] valid_line;
  logic [8:1] sof_line;
  logic [8:1] eol_line;
  logic [8:1] fill_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_line <= '0;
      sof_line   <= '0;
      eol_line   <= '0;
      fill_line  <= '0;
    end else begin
      valid_line <= {valid_line[7:1], r0_valid};
      sof_line   <= {sof_line[7:1], head[CELL_BASE + 13]};
      eol_line   <= {eol_line[7:1], head[CELL_BASE + 12]};
      fill_line  <= {fill_line[7:1], head[CELL_BASE + 11]};
    end
  end

  // ==========================================================================
  // S9: sum, round, fill select
  // ==========================================================================

  logic [LANES-1:0] in_first;
  logic             emit;
  logic [11:0]      cell_sum [3];
  logic [9:0]       average [3];
  logic [29:0]      cell_value;

  // Sum of the samples that belong to cell 0
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      cell_sum[c] = '0;
      for (int l = 0; l < LANES; l++) begin
        if (in_first[l]) begin
          cell_sum[c] = cell_sum[c] + 12'(r8_samples[30*l + 10*c +: 10]);
        end
      end
    end
  end

  if (LANES == 4) begin : g_whole_cells
    assign in_first = '1;
    assign emit     = valid_line[8];

    for (genvar c = 0; c < 3; c++) begin : g_channel
      assign average[c] = 10'((cell_sum[c] + 12'd2) >> 2);
    end
  end else begin : g_partial_cells
    // closing: the beat completes a cell that began in an earlier beat, so
    // the partial sum joins it.
    logic closing;

    // Beat decode, R1 to R8
    if (LANES == 2) begin : g_two_beats
      // Phase is 0 or 2, and the beat of phase 2 completes the cell.
      logic [8:1] closing_line;
      logic [8:1] emit_line;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          closing_line <= '0;
          emit_line    <= '0;
        end else begin
          closing_line <= {closing_line[7:1], head[95]};
          emit_line    <= {emit_line[7:1], r0_valid && head[95]};
        end
      end

      assign closing  = closing_line[8];
      assign in_first = '1;
      assign emit     = emit_line[8];
    end else begin : g_three_lanes
      // Phase runs 0, 3, 2, 1. Every beat but phase 0 completes a cell. Lane 1
      // is in cell 1 at phase 3, and lane 2 at phases 2 and 3.
      logic [1:0] phase;
      logic [8:1] closing_line;
      logic [8:1] emit_line;
      logic [8:1] first_line [1:2];

      assign phase = head[95:94];

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          closing_line  <= '0;
          emit_line     <= '0;
          first_line[1] <= '0;
          first_line[2] <= '0;
        end else begin
          closing_line  <= {closing_line[7:1], phase != 2'd0};
          emit_line     <= {emit_line[7:1], r0_valid && (phase != 2'd0)};
          first_line[1] <= {first_line[1][7:1], phase != 2'd3};
          first_line[2] <= {first_line[2][7:1], !phase[1]};
        end
      end

      assign closing  = closing_line[8];
      assign in_first = {first_line[2][8], first_line[1][8], 1'b1};
      assign emit     = emit_line[8];
    end

    // Partial sum of a cell's samples from its earlier beats
    logic [11:0] partial [3];
    logic [11:0] next_sum [3];

    always_comb begin
      for (int c = 0; c < 3; c++) begin
        next_sum[c] = '0;
        for (int l = 0; l < LANES; l++) begin
          if (!in_first[l]) begin
            next_sum[c] = next_sum[c] + 12'(r8_samples[30*l + 10*c +: 10]);
          end
        end
      end
    end

    for (genvar c = 0; c < 3; c++) begin : g_channel
      logic [11:0] carried;

      assign carried    = closing ? partial[c] : 12'd0;
      assign average[c] = 10'((carried + cell_sum[c] + 12'd2) >> 2);

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          partial[c] <= '0;
        end else if (valid_line[8]) begin
          partial[c] <= closing ? next_sum[c] : cell_sum[c];
        end
      end
    end
  end

  assign cell_value = fill_line[8] ? fill_colour : {average[2], average[1], average[0]};

  // ==========================================================================
  // R9
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bev_valid <= 1'b0;
      bev_sof   <= 1'b0;
      bev_eol   <= 1'b0;
      bev_data  <= '0;
      bev_fill  <= 1'b0;
    end else begin
      bev_valid <= emit;
      bev_sof   <= emit && sof_line[8];
      bev_eol   <= emit && eol_line[8];
      if (emit) begin
        bev_data <= cell_value;
        bev_fill <= fill_line[8];
      end
    end
  end

endmodule
