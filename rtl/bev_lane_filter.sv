// ============================================================================
// bev_lane_filter.sv    Lateral lane-marking filter on BEV luma
// ============================================================================

module bev_lane_filter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bev_valid,
  input  logic        bev_sof,
  input  logic        bev_eol,
  input  logic        bev_fill,
  input  logic [9:0]  bev_luma,
  output logic        lf_valid,
  output logic [7:0]  lf_col,
  output logic [9:0]  lf_row,
  output logic [10:0] lf_pair
);

  // Every delay line below advances once per BEV cell, so gaps in bev_valid
  // do not disturb the window. A response for column x is formed when cell
  // x + 6 arrives.

  // ==========================================================================
  // F1: position, luma and fill windows
  // ==========================================================================

  logic [9:0] next_column;
  logic [9:0] next_row;
  logic [9:0] column;
  logic [9:0] row;

  assign column = bev_sof ? 10'd0 : next_column;
  assign row    = bev_sof ? 10'd0 : next_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_column <= '0;
      next_row    <= '0;
    end else if (bev_valid) begin
      next_column <= bev_eol ? 10'd0 : column + 10'd1;
      next_row    <= bev_eol ? row + 10'd1 : row;
    end
  end

  logic        f1_valid;
  logic [9:0]  f1_column;
  logic [9:0]  f1_row;
  logic [9:0]  luma_window [4];
  logic [11:0] fill_window;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f1_valid <= 1'b0;
    end else begin
      f1_valid <= bev_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (bev_valid) begin
      f1_column      <= column;
      f1_row         <= row;
      luma_window[0] <= bev_luma;
      luma_window[1] <= luma_window[0];
      luma_window[2] <= luma_window[1];
      luma_window[3] <= luma_window[2];
      fill_window    <= {fill_window[10:0], bev_fill};
    end
  end

  // ==========================================================================
  // F2: four-cell sums and their delay line
  // ==========================================================================

  // With cell n newest in F1, sum_line[k] holds S(n - 2 - k), and the fill
  // window covers cells n - 11 to n.
  logic        f2_valid;
  logic        f2_used;
  logic        f2_second;
  logic [7:0]  f2_pair_column;
  logic [9:0]  f2_row;
  logic        f2_fill_near;
  logic [11:0] sum_line [9];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f2_valid <= 1'b0;
    end else begin
      f2_valid <= f1_valid;
    end
  end

  // The response of column x = n - 6 is used for x from 128 to 639, so n runs
  // from 134 to 645 and the evidence column is (n - 134) / 2.
  always_ff @(posedge clk) begin
    if (f1_valid) begin
      f2_used        <= (f1_column >= 10'd134) && (f1_column <= 10'd645);
      f2_second      <= f1_column[0];
      f2_pair_column <= 8'((f1_column - 10'd134) >> 1);
      f2_row         <= f1_row;
      f2_fill_near   <= |fill_window;
      sum_line[0]    <= 12'(luma_window[0]) + 12'(luma_window[1]) + 12'(luma_window[2]) + 12'(luma_window[3]);
      for (int k = 1; k < 9; k++) begin
        sum_line[k] <= sum_line[k-1];
      end
    end
  end

  // ==========================================================================
  // F3: difference
  // ==========================================================================

  // 2*S(x) - S(x - 4) - S(x + 4) + 4 lies within +-8188, so 14 bits hold it.
  logic               f3_valid;
  logic               f3_used;
  logic               f3_second;
  logic [7:0]         f3_pair_column;
  logic [9:0]         f3_row;
  logic               f3_fill_near;
  logic signed [13:0] difference;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f3_valid <= 1'b0;
    end else begin
      f3_valid <= f2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (f2_valid) begin
      f3_used        <= f2_used;
      f3_second      <= f2_second;
      f3_pair_column <= f2_pair_column;
      f3_row         <= f2_row;
      f3_fill_near   <= f2_fill_near;
      difference     <= 14'({sum_line[4], 1'b0}) - 14'(sum_line[0]) - 14'(sum_line[8]) + 14'sd4;
    end
  end

  // ==========================================================================
  // F4: response, column pair, output
  // ==========================================================================

  // The shifted difference never exceeds 1023, so only the floor at 0 is
  // applied.
  logic [9:0] response;
  logic [9:0] first_response;

  assign response = (f3_fill_near || difference[13]) ? 10'd0 : 10'(difference >>> 3);

  always_ff @(posedge clk) begin
    if (f3_valid && f3_used && !f3_second) begin
      first_response <= response;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lf_valid <= 1'b0;
      lf_col   <= '0;
      lf_row   <= '0;
      lf_pair  <= '0;
    end else begin
      lf_valid <= f3_valid && f3_used && f3_second;
      if (f3_valid && f3_used && f3_second) begin
        lf_col  <= f3_pair_column;
        lf_row  <= f3_row;
        lf_pair <= 11'(first_response) + 11'(response);
      end
    end
  end

endmodule
