// ============================================================================
// bev_lane.sv    Sampling lane: bilinear, gain and blend
// ============================================================================

module bev_lane #(
  parameter int LANES = 4,
  parameter int LANE  = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [239:0] quad_in,
  input  logic         r0_valid,
  // Fractions of other lanes, the unused cell, and sof and eol are not read here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [95:0]  head,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [143:0] gains_current,
  input  logic         gains_load,
  input  logic         blend_en,
  output logic         r8_valid,
  output logic [29:0]  r8_sample,
  output logic         r4_valid,
  output logic [29:0]  r4_a,
  output logic [29:0]  r4_b,
  output logic [1:0]   r4_cam_a,
  output logic [1:0]   r4_cam_b,
  output logic         r4_overlap
);

  // ==========================================================================
  // Carry-save arithmetic
  // ==========================================================================

  // Vectors are 22 bits wide. Every sum below is under 2^22, so bits that a
  // compressor carries out of the top are never needed.

  // Each tree is compressed down to two rows in the first stage of its pair,
  // and the second stage holds only the final add. Of the cut levels tried in
  // synthesis, this one gave the closest stage delays.

  // Carry-save pair at the cut of a lerp. Columns 0 to 2 hold a single bit
  // that can never carry into the result, so they are not kept.
  typedef struct packed {
    logic [13:3] sum;
    logic [14:3] carry;
  } lerp_cut_t;

  // Carry-save pair at the cut of a gain product, columns 0 to 3 dropped for
  // the same reason
  typedef struct packed {
    logic [21:4] sum;
    logic [21:4] carry;
  } gain_cut_t;

  function automatic logic [21:0] csa_sum(
    input logic [21:0] x,
    input logic [21:0] y,
    input logic [21:0] z
  );
    return x ^ y ^ z;
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [21:0] csa_carry(
    input logic [21:0] x,
    input logic [21:0] y,
    input logic [21:0] z
  );
    return {(x[20:0] & y[20:0]) | (x[20:0] & z[20:0]) | (y[20:0] & z[20:0]), 1'b0};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // a*(32 - f) + b*f + 16 with f = {select_top, select}. Row i takes b where
  // select[i] is set and a elsewhere, and the unshifted top row adds the a of
  // 32 - f = ~f + 1. With select_top set every row takes b, which is f = 32.
  // The rounding 16 is put in free low columns of rows 3 (4) and 4 (12), each
  // grouped with two live rows so no compressor output is constant.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic lerp_cut_t lerp_front(
    input logic [9:0] a,
    input logic [9:0] b,
    input logic [4:0] select,
    input logic       select_top
  );
    logic [21:0] row_top;
    logic [21:0] row [5];
    logic [21:0] sum_a;
    logic [21:0] carry_a;
    logic [21:0] sum_b;
    logic [21:0] carry_b;
    logic [21:0] sum_c;
    logic [21:0] carry_c;
    logic [21:0] sum_d;
    logic [21:0] carry_d;
    lerp_cut_t   cut;

    // partial products
    row_top = {12'd0, select_top ? b : a};
    for (int i = 0; i < 5; i++) begin
      row[i] = {12'd0, select[i] ? b : a} << i;
    end
    row[3][2]   = 1'b1;
    row[4][3:2] = 2'b11;

    // level 1
    sum_a   = csa_sum(row_top, row[0], row[4]);
    carry_a = csa_carry(row_top, row[0], row[4]);
    sum_b   = csa_sum(row[1], row[2], row[3]);
    carry_b = csa_carry(row[1], row[2], row[3]);

    // level 2
    sum_c   = csa_sum(sum_a, carry_a, sum_b);
    carry_c = csa_carry(sum_a, carry_a, sum_b);

    // level 3
    sum_d   = csa_sum(sum_c, carry_c, carry_b);
    carry_d = csa_carry(sum_c, carry_c, carry_b);

    cut.sum   = sum_d[13:3];
    cut.carry = carry_d[14:3];
    return cut;
  endfunction

  function automatic logic [9:0] lerp_back(input lerp_cut_t cut);
    logic [14:3] total;

    total = {1'b0, cut.sum} + cut.carry;
    return total[14:5];
  endfunction

  // r*g + 512. Row i is g where r[i] is set. The rounding 512 is put in free
  // low columns of rows 8 (128) and 9 (384), which sit in different groups of
  // the first level.
  function automatic gain_cut_t gain_front(
    input logic [9:0]  r,
    input logic [11:0] g
  );
    logic [21:0] row [10];
    logic [21:0] sum_a;
    logic [21:0] carry_a;
    logic [21:0] sum_b;
    logic [21:0] carry_b;
    logic [21:0] sum_c;
    logic [21:0] carry_c;
    logic [21:0] sum_d;
    logic [21:0] carry_d;
    logic [21:0] sum_e;
    logic [21:0] carry_e;
    logic [21:0] sum_f;
    logic [21:0] carry_f;
    logic [21:0] sum_g;
    logic [21:0] carry_g;
    logic [21:0] sum_h;
    logic [21:0] carry_h;
    gain_cut_t   cut;

    // partial products
    for (int i = 0; i < 10; i++) begin
      row[i] = r[i] ? ({10'd0, g} << i) : 22'd0;
    end
    row[8][7]   = 1'b1;
    row[9][8:7] = 2'b11;

    // level 1
    sum_a   = csa_sum(row[1], row[2], row[3]);
    carry_a = csa_carry(row[1], row[2], row[3]);
    sum_b   = csa_sum(row[4], row[5], row[9]);
    carry_b = csa_carry(row[4], row[5], row[9]);
    sum_c   = csa_sum(row[6], row[7], row[8]);
    carry_c = csa_carry(row[6], row[7], row[8]);

    // level 2
    sum_d   = csa_sum(row[0], sum_a, carry_a);
    carry_d = csa_carry(row[0], sum_a, carry_a);
    sum_e   = csa_sum(sum_c, sum_b, carry_b);
    carry_e = csa_carry(sum_c, sum_b, carry_b);

    // level 3
    sum_f   = csa_sum(carry_c, sum_e, carry_e);
    carry_f = csa_carry(carry_c, sum_e, carry_e);

    // level 4
    sum_g   = csa_sum(sum_f, sum_d, carry_d);
    carry_g = csa_carry(sum_f, sum_d, carry_d);

    // level 5
    sum_h   = csa_sum(sum_g, carry_g, carry_f);
    carry_h = csa_carry(sum_g, carry_g, carry_f);

    cut.sum   = sum_h[21:4];
    cut.carry = carry_h[21:4];
    return cut;
  endfunction

  function automatic logic [9:0] gain_back(input gain_cut_t cut);
    logic [21:4] total;

    total = cut.sum + cut.carry;
    return (total[21:20] != 2'd0) ? 10'd1023 : total[19:10];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // ==========================================================================
  // Valids and stage clocks
  // ==========================================================================

  // The lane keeps its own valid chain. Each stage group is clocked only when
  // the stage ahead of it holds a valid sample.
  logic [8:0] valid;
  logic [8:1] stage_clk;

  assign valid[0] = r0_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid[8:1] <= '0;
    end else begin
      valid[8:1] <= valid[7:0];
    end
  end

  for (genvar k = 1; k <= 8; k++) begin : g_stage_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (valid[k-1]),
      .test_enable (scan_en),
      .gclk        (stage_clk[k])
    );
  end

  assign r4_valid = valid[4];
  assign r8_valid = valid[8];

  // ==========================================================================
  // Gains and blend enable, lane copy
  // ==========================================================================

  logic        gains_clk;
  logic [11:0] gain [12];
  logic        blend_on;

  clock_gate u_gains_gate (
    .clk         (clk),
    .enable      (gains_load),
    .test_enable (scan_en),
    .gclk        (gains_clk)
  );

  always_ff @(posedge gains_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 12; i++) begin
        gain[i] <= 12'd1024;
      end
      blend_on <= 1'b0;
    end else begin
      for (int i = 0; i < 12; i++) begin
        gain[i] <= gains_current[12*i +: 12];
      end
      blend_on <= blend_en;
    end
  end

  // ==========================================================================
  // R0: quad and head fields
  // ==========================================================================

  localparam int FRACTION_BASE = 20 * LANE;
  localparam int CELL_BASE     = 20 * LANES;

  logic [239:0] quad;
  logic [4:0]   fraction_u [2];
  logic [4:0]   fraction_v [2];
  logic [11:0]  cell_info;

  always_ff @(posedge clk) begin
    quad <= quad_in;
  end

  for (genvar s = 0; s < 2; s++) begin : g_fraction
    assign fraction_u[s] = head[FRACTION_BASE + 10*s +: 5];
    assign fraction_v[s] = head[FRACTION_BASE + 10*s + 5 +: 5];
  end

  // At 3 lanes a beat can touch two cells, and this lane's sample is in the
  // second one when phase + LANE reaches 4.
  if (LANES == 3) begin : g_two_cells
    always_comb begin
      if (int'(head[95:94]) + LANE >= 4) begin
        cell_info = head[CELL_BASE + 14 +: 12];
      end else begin
        cell_info = head[CELL_BASE +: 12];
      end
    end
  end else begin : g_one_cell
    assign cell_info = head[CELL_BASE +: 12];
  end

  // Cell information {sof, eol, fill, enB, camB, camA, w}, sof and eol unused
  logic       cell_fill;
  logic       cell_en_b;
  logic [1:0] cell_cam_a;
  logic [1:0] cell_cam_b;
  logic [5:0] cell_weight;

  assign cell_fill   = cell_info[11];
  assign cell_en_b   = cell_info[10];
  assign cell_cam_b  = cell_info[9:8];
  assign cell_cam_a  = cell_info[7:6];
  assign cell_weight = cell_info[5:0];

  // Blend selects: weight 32 (or blending off) turns every row to slot A.
  logic       select_top;
  logic [5:0] weight_select;

  assign select_top    = !blend_on || cell_weight[5];
  assign weight_select = {select_top, cell_weight[4:0] | {5{select_top}}};

  // ==========================================================================
  // S1 and S2: horizontal bilinear
  // ==========================================================================

  // Pixel c of corner q (00, 01, 10, 11) of slot s; channel c = 0 is Cr,
  // 1 is Cb and 2 is Y.
  function automatic logic [9:0] pixel(
    input logic [239:0] beat,
    input int           s,
    input int           q,
    input int           c
  );
    return beat[120*s + 30*q + 10*c +: 10];
  endfunction

  lerp_cut_t  row_cut [2][3][2];
  logic [4:0] fraction_v_r1 [2];
  logic [1:0] cam_a_r1;
  logic [1:0] cam_b_r1;
  logic       overlap_r1;
  logic [5:0] weight_select_r1;

  always_ff @(posedge stage_clk[1]) begin
    for (int s = 0; s < 2; s++) begin
      for (int c = 0; c < 3; c++) begin
        row_cut[s][c][0] <= lerp_front(pixel(quad, s, 0, c), pixel(quad, s, 1, c), fraction_u[s], 1'b0);
        row_cut[s][c][1] <= lerp_front(pixel(quad, s, 2, c), pixel(quad, s, 3, c), fraction_u[s], 1'b0);
      end
      fraction_v_r1[s] <= fraction_v[s];
    end
    cam_a_r1         <= cell_cam_a;
    cam_b_r1         <= cell_cam_b;
    overlap_r1       <= cell_en_b && !cell_fill && (cell_cam_a != cell_cam_b);
    weight_select_r1 <= weight_select;
  end

  logic [9:0] row_value [2][3][2];
  logic [4:0] fraction_v_r2 [2];
  logic [1:0] cam_a_r2;
  logic [1:0] cam_b_r2;
  logic       overlap_r2;
  logic [5:0] weight_select_r2;

  always_ff @(posedge stage_clk[2]) begin
    for (int s = 0; s < 2; s++) begin
      for (int c = 0; c < 3; c++) begin
        row_value[s][c][0] <= lerp_back(row_cut[s][c][0]);
        row_value[s][c][1] <= lerp_back(row_cut[s][c][1]);
      end
      fraction_v_r2[s] <= fraction_v_r1[s];
    end
    cam_a_r2         <= cam_a_r1;
    cam_b_r2         <= cam_b_r1;
    overlap_r2       <= overlap_r1;
    weight_select_r2 <= weight_select_r1;
  end

  // ==========================================================================
  // S3 and S4: vertical bilinear, gain pick
  // ==========================================================================

  lerp_cut_t  column_cut [2][3];
  logic [1:0] cam_a_r3;
  logic [1:0] cam_b_r3;
  logic       overlap_r3;
  logic [5:0] weight_select_r3;

  always_ff @(posedge stage_clk[3]) begin
    for (int s = 0; s < 2; s++) begin
      for (int c = 0; c < 3; c++) begin
        column_cut[s][c] <= lerp_front(row_value[s][c][0], row_value[s][c][1], fraction_v_r2[s], 1'b0);
      end
    end
    cam_a_r3         <= cam_a_r2;
    cam_b_r3         <= cam_b_r2;
    overlap_r3       <= overlap_r2;
    weight_select_r3 <= weight_select_r2;
  end

  // The gain of each slot and channel is picked in S4, beside the data path,
  // so that S5 starts at its partial products.
  logic [9:0]  bilinear [2][3];
  logic [11:0] gain_pick [2][3];
  logic [5:0]  weight_select_r4;

  always_ff @(posedge stage_clk[4]) begin
    for (int c = 0; c < 3; c++) begin
      bilinear[0][c]  <= lerp_back(column_cut[0][c]);
      bilinear[1][c]  <= lerp_back(column_cut[1][c]);
      gain_pick[0][c] <= gain[3*int'(cam_a_r3) + 2 - c];
      gain_pick[1][c] <= gain[3*int'(cam_b_r3) + 2 - c];
    end
    r4_cam_a         <= cam_a_r3;
    r4_cam_b         <= cam_b_r3;
    r4_overlap       <= overlap_r3;
    weight_select_r4 <= weight_select_r3;
  end

  assign r4_a = {bilinear[0][2], bilinear[0][1], bilinear[0][0]};
  assign r4_b = {bilinear[1][2], bilinear[1][1], bilinear[1][0]};

  // ==========================================================================
  // S5 and S6: gain
  // ==========================================================================

  gain_cut_t  product_cut [2][3];
  logic [5:0] weight_select_r5;

  always_ff @(posedge stage_clk[5]) begin
    for (int s = 0; s < 2; s++) begin
      for (int c = 0; c < 3; c++) begin
        product_cut[s][c] <= gain_front(bilinear[s][c], gain_pick[s][c]);
      end
    end
    weight_select_r5 <= weight_select_r4;
  end

  logic [9:0] gained [2][3];
  logic [5:0] weight_select_r6;

  always_ff @(posedge stage_clk[6]) begin
    for (int s = 0; s < 2; s++) begin
      for (int c = 0; c < 3; c++) begin
        gained[s][c] <= gain_back(product_cut[s][c]);
      end
    end
    weight_select_r6 <= weight_select_r5;
  end

  // ==========================================================================
  // S7 and S8: blend
  // ==========================================================================

  // o = gA*w + gB*(32 - w) + 16, so slot B is the row taken where a weight
  // bit is clear.
  lerp_cut_t blend_cut [3];

  always_ff @(posedge stage_clk[7]) begin
    for (int c = 0; c < 3; c++) begin
      blend_cut[c] <= lerp_front(gained[1][c], gained[0][c], weight_select_r6[4:0], weight_select_r6[5]);
    end
  end

  always_ff @(posedge stage_clk[8]) begin
    for (int c = 0; c < 3; c++) begin
      r8_sample[10*c +: 10] <= lerp_back(blend_cut[c]);
    end
  end

endmodule
