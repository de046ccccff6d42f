// ============================================================================
// bev_addr_gen.sv    Sample coordinates and request beats
// ============================================================================

module bev_addr_gen #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  frame_start,
  input  logic [6:0]            frame_bands,
  input  logic                  holdoff,
  output logic                  rd_en,
  output logic [10:0]           rd_addr,
  input  logic                  rd_valid,
  input  logic [63:0]           rd_data,
  output logic                  fe_req_valid,
  input  logic                  fe_req_ready,
  output logic [48*LANES-1:0]   fe_req_data,
  output logic                  wf_wr_en,
  output logic [95:0]           wf_wr_data,
  output logic                  err_table,
  output logic                  issue_done
);

  localparam int COLUMN_SLOTS = 4;
  localparam int CELL_SLOTS   = 3;
  localparam int ITEMS        = 9;
  localparam int WEIGHT_ITEM  = 8;
  localparam int CELL_BITS    = 256;
  localparam int REQ_BITS     = 48 * LANES;
  localparam int FRAC_BITS    = 20 * LANES;
  localparam int SECOND_INFO  = LANES == 3 ? FRAC_BITS + 14 : FRAC_BITS;

  // --------------------------------------------------------------------------
  // Frame size
  // --------------------------------------------------------------------------

  logic [9:0] last_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_row <= 10'd1023;
    end else if (frame_start) begin
      last_row <= 10'({frame_bands, 4'd0} - 11'd1);
    end
  end

  // ==========================================================================
  // Node column fetch
  // ==========================================================================

  // A node column holds the coordinate words and attributes of nodes (m, n)
  // and (m, n + 1). Columns 0 to 32 of node row n = y / 32 are fetched once
  // for every cell row y, in the order in which patches use them.

  logic        fetch_active;
  logic [5:0]  fetch_m;
  logic [9:0]  fetch_y;
  logic [1:0]  fetch_part;
  logic [2:0]  column_used;
  logic        fetch_issue;
  logic        fetch_last_column;
  logic [10:0] node_top;
  logic [10:0] node_bottom;
  logic [10:0] fetch_word;
  logic [1:0]  attr_select_top;
  logic [1:0]  attr_select_bottom;

  assign node_top          = {1'b0, fetch_y[9:5], 5'd0} + {6'd0, fetch_y[9:5]} + {5'd0, fetch_m};
  assign node_bottom       = node_top + 11'd33;
  assign fetch_last_column = fetch_m == 6'd32 && fetch_y == last_row;

  always_comb begin
    case (fetch_part)
      2'd0:    fetch_word = node_top;
      2'd1:    fetch_word = node_bottom;
      2'd2:    fetch_word = 11'd1089 + {2'd0, node_top[10:2]};
      default: fetch_word = 11'd1089 + {2'd0, node_bottom[10:2]};
    endcase
  end

  // A slot is reserved when the first read of its column is issued.
  assign fetch_issue = fetch_active && !rd_en &&
                       (fetch_part != 2'd0 || column_used < 3'(COLUMN_SLOTS));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_active <= 1'b0;
      fetch_m      <= '0;
      fetch_y      <= '0;
      fetch_part   <= '0;
      rd_en        <= 1'b0;
      rd_addr      <= '0;
    end else if (frame_start) begin
      fetch_active <= 1'b1;
      fetch_m      <= '0;
      fetch_y      <= '0;
      fetch_part   <= '0;
      rd_en        <= 1'b0;
    end else begin
      rd_en <= fetch_issue;
      if (fetch_issue) begin
        rd_addr    <= fetch_word;
        fetch_part <= fetch_part + 2'd1;
        if (fetch_part == 2'd3) begin
          if (fetch_last_column) begin
            fetch_active <= 1'b0;
          end else if (fetch_m == 6'd32) begin
            fetch_m <= '0;
            fetch_y <= fetch_y + 10'd1;
          end else begin
            fetch_m <= fetch_m + 6'd1;
          end
        end
      end
    end
  end

  // Attribute words hold four nodes. The position of the node is kept from the
  // issue of its read until the word returns, at most five cycles later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      attr_select_top    <= '0;
      attr_select_bottom <= '0;
    end else if (fetch_issue) begin
      if (fetch_part == 2'd2) begin
        attr_select_top <= node_top[1:0];
      end
      if (fetch_part == 2'd3) begin
        attr_select_bottom <= node_bottom[1:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Column buffer
  // --------------------------------------------------------------------------

  logic [63:0] column_coord_top    [COLUMN_SLOTS];
  logic [63:0] column_coord_bottom [COLUMN_SLOTS];
  logic [15:0] column_attr_top     [COLUMN_SLOTS];
  logic [15:0] column_attr_bottom  [COLUMN_SLOTS];
  logic [1:0]  column_write_slot;
  logic [1:0]  column_read_slot;
  logic [1:0]  column_next_slot;
  logic [1:0]  capture_part;
  logic [2:0]  column_ready;
  logic        column_done;
  logic [1:0]  column_pop;

  assign column_done      = rd_valid && capture_part == 2'd3;
  assign column_next_slot = column_read_slot + 2'd1;

  always_ff @(posedge clk) begin
    if (rd_valid) begin
      case (capture_part)
        2'd0:    column_coord_top[column_write_slot]    <= rd_data;
        2'd1:    column_coord_bottom[column_write_slot] <= rd_data;
        2'd2:    column_attr_top[column_write_slot]     <= rd_data[16*attr_select_top +: 16];
        default: column_attr_bottom[column_write_slot]  <= rd_data[16*attr_select_bottom +: 16];
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_part      <= '0;
      column_write_slot <= '0;
      column_read_slot  <= '0;
      column_used       <= '0;
      column_ready      <= '0;
    end else if (frame_start) begin
      capture_part      <= '0;
      column_write_slot <= '0;
      column_read_slot  <= '0;
      column_used       <= '0;
      column_ready      <= '0;
    end else begin
      if (rd_valid) begin
        capture_part <= capture_part + 2'd1;
      end
      if (column_done) begin
        column_write_slot <= column_write_slot + 2'd1;
      end
      column_read_slot <= column_read_slot + column_pop;
      column_used      <= column_used + 3'(fetch_issue && fetch_part == 2'd0) - {1'b0, column_pop};
      column_ready     <= column_ready + 3'(column_done) - {1'b0, column_pop};
    end
  end

  // ==========================================================================
  // Patch setup
  // ==========================================================================

  // Along a sample row of a patch the interpolated value is
  // (48 L + a D + 1536) / 3072, with L and R the column values at row b and
  // D = R - L. The setup gives its quotient and remainder at a = 0 and the
  // quotient and remainder of D, so the cells of the patch need only
  // additions. Items 0 to 7 are slot, coordinate and sample row, item 8 is
  // the blend weight.

  logic        setup_active;
  logic        setup_busy;
  logic        setup_issue;
  logic [3:0]  setup_item;
  logic [4:0]  setup_m;
  logic [9:0]  setup_y;
  logic        setup_start;
  logic        setup_last_item;
  logic        setup_row_end;

  logic [15:0] corner_attr [4];
  logic [63:0] corner_word [4];

  // corners: 0 = (m, n), 1 = (m + 1, n), 2 = (m, n + 1), 3 = (m + 1, n + 1)
  assign corner_attr[0] = column_attr_top[column_read_slot];
  assign corner_attr[1] = column_attr_top[column_next_slot];
  assign corner_attr[2] = column_attr_bottom[column_read_slot];
  assign corner_attr[3] = column_attr_bottom[column_next_slot];
  assign corner_word[0] = column_coord_top[column_read_slot];
  assign corner_word[1] = column_coord_top[column_next_slot];
  assign corner_word[2] = column_coord_bottom[column_read_slot];
  assign corner_word[3] = column_coord_bottom[column_next_slot];

  // --------------------------------------------------------------------------
  // Patch descriptor and pair selection
  // --------------------------------------------------------------------------

  logic [1:0] patch_cam_a;
  logic [1:0] patch_cam_b;
  logic       patch_en_b;
  logic       patch_any;
  logic [1:0] patch_select_cam [2];
  logic [3:0] patch_use_pair1  [2];
  logic [3:0] patch_no_match   [2];
  logic       patch_error_a;
  logic       patch_error_b;
  logic       patch_fill;
  logic       patch_table_error;

  assign patch_cam_a         = corner_attr[0][5:4];
  assign patch_cam_b         = corner_attr[0][7:6];
  assign patch_en_b          = corner_attr[0][8];
  assign patch_any           = corner_attr[0][9];
  assign patch_select_cam[0] = patch_cam_a;
  assign patch_select_cam[1] = patch_en_b ? patch_cam_b : patch_cam_a;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int c = 0; c < 4; c++) begin
        patch_use_pair1[s][c] = corner_attr[c][1:0] != patch_select_cam[s] &&
                                corner_attr[c][3:2] == patch_select_cam[s];
        patch_no_match[s][c]  = corner_attr[c][1:0] != patch_select_cam[s] &&
                                corner_attr[c][3:2] != patch_select_cam[s];
      end
    end
  end

  assign patch_error_a     = |patch_no_match[0];
  assign patch_error_b     = patch_en_b && |patch_no_match[1];
  assign patch_fill        = !patch_any || patch_error_a || patch_error_b;
  assign patch_table_error = patch_any && (patch_error_a || patch_error_b);

  // --------------------------------------------------------------------------
  // Setup sequence
  // --------------------------------------------------------------------------

  logic       next_valid;
  logic       desc_en_b;
  logic       desc_fill;
  logic [3:0] desc_use_pair1 [2];
  logic [5:0] desc_b0;

  logic [1:0] next_cam_a;
  logic [1:0] next_cam_b;
  logic       next_en_b;
  logic       next_fill;
  logic       next_table_error;
  logic [1:0] next_req_cam_a;
  logic [1:0] next_req_cam_b;

  assign setup_start     = setup_active && !setup_busy && !next_valid && column_ready >= 3'd2;
  assign setup_last_item = setup_issue && setup_item == 4'(WEIGHT_ITEM);
  assign setup_row_end   = setup_m == 5'd31;
  assign column_pop      = setup_last_item ? (setup_row_end ? 2'd2 : 2'd1) : 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_active <= 1'b0;
      setup_issue  <= 1'b0;
      setup_item   <= '0;
      setup_m      <= '0;
      setup_y      <= '0;
    end else if (frame_start) begin
      setup_active <= 1'b1;
      setup_issue  <= 1'b0;
      setup_item   <= '0;
      setup_m      <= '0;
      setup_y      <= '0;
    end else begin
      if (setup_start) begin
        setup_issue <= 1'b1;
        setup_item  <= '0;
      end else if (setup_last_item) begin
        setup_issue <= 1'b0;
        if (setup_row_end) begin
          setup_m <= '0;
          setup_y <= setup_y + 10'd1;
          if (setup_y == last_row) begin
            setup_active <= 1'b0;
          end
        end else begin
          setup_m <= setup_m + 5'd1;
        end
      end else if (setup_issue) begin
        setup_item <= setup_item + 4'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_en_b         <= 1'b0;
      desc_fill         <= 1'b0;
      desc_use_pair1[0] <= '0;
      desc_use_pair1[1] <= '0;
      desc_b0           <= '0;
      next_cam_a        <= '0;
      next_cam_b        <= '0;
      next_en_b         <= 1'b0;
      next_fill         <= 1'b0;
      next_table_error  <= 1'b0;
      next_req_cam_a    <= '0;
      next_req_cam_b    <= '0;
    end else if (setup_start) begin
      desc_en_b         <= patch_en_b;
      desc_fill         <= patch_fill;
      desc_use_pair1[0] <= patch_use_pair1[0];
      desc_use_pair1[1] <= patch_use_pair1[1];
      desc_b0           <= {setup_y[4:0], 1'b0};
      next_cam_a        <= patch_cam_a;
      next_cam_b        <= patch_cam_b;
      next_en_b         <= patch_en_b;
      next_fill         <= patch_fill;
      next_table_error  <= patch_table_error;
      next_req_cam_a    <= patch_fill ? 2'd0 : patch_cam_a;
      next_req_cam_b    <= patch_fill ? 2'd0 : patch_select_cam[1];
    end
  end

  // --------------------------------------------------------------------------
  // Setup stage 1: corner values
  // --------------------------------------------------------------------------

  // A fill patch interpolates zeros, and a patch without slot B takes a
  // weight of 32 at every corner, which interpolates to exactly 32.

  logic        item_slot;
  logic        item_coord;
  logic        item_row;
  logic        stage1_valid;
  logic [3:0]  stage1_item;
  logic [15:0] stage1_corner [4];
  logic [5:0]  stage1_b;

  assign item_slot  = setup_item[2];
  assign item_coord = setup_item[1];
  assign item_row   = setup_item[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_item  <= '0;
    end else begin
      stage1_valid <= setup_issue && !frame_start;
      stage1_item  <= setup_item;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (setup_item == 4'(WEIGHT_ITEM)) begin
        stage1_corner[c] <= desc_en_b ? {10'd0, corner_attr[c][15:10]} : 16'd32;
      end else if (desc_fill) begin
        stage1_corner[c] <= '0;
      end else begin
        stage1_corner[c] <= corner_word[c][{desc_use_pair1[item_slot][c], item_coord, 4'd0} +: 16];
      end
    end
    stage1_b <= (setup_item != 4'(WEIGHT_ITEM) && item_row) ? {desc_b0[5:1], 1'b1} : desc_b0;
  end

  // --------------------------------------------------------------------------
  // Setup stage 2: column values at row b
  // --------------------------------------------------------------------------

  logic              stage2_valid;
  logic [3:0]        stage2_item;
  logic [21:0]       stage2_left;
  logic [21:0]       stage2_right;
  logic signed [16:0] left_slope;
  logic signed [16:0] right_slope;
  logic [21:0]        left_value;
  logic [21:0]        right_value;

  assign left_slope  = $signed({1'b0, stage1_corner[2]}) - $signed({1'b0, stage1_corner[0]});
  assign right_slope = $signed({1'b0, stage1_corner[3]}) - $signed({1'b0, stage1_corner[1]});
  assign left_value  = 22'($signed({2'b0, stage1_corner[0], 6'd0}) + left_slope * $signed({1'b0, stage1_b}));
  assign right_value = 22'($signed({2'b0, stage1_corner[1], 6'd0}) + right_slope * $signed({1'b0, stage1_b}));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage2_item  <= '0;
    end else begin
      stage2_valid <= stage1_valid && !frame_start;
      stage2_item  <= stage1_item;
    end
  end

  always_ff @(posedge clk) begin
    stage2_left  <= left_value;
    stage2_right <= right_value;
  end

  // --------------------------------------------------------------------------
  // Setup stage 3: start value and step over 1024
  // --------------------------------------------------------------------------

  logic               stage3_valid;
  logic [3:0]         stage3_item;
  logic [15:0]        stage3_q0;
  logic [11:0]        stage3_r0;
  logic signed [12:0] stage3_step_high;
  logic [9:0]         stage3_step_low;
  logic [21:0]        left_rounded;
  logic signed [22:0] step_value;

  assign left_rounded = stage2_left + 22'd32;
  assign step_value   = $signed({1'b0, stage2_right}) - $signed({1'b0, stage2_left});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
      stage3_item  <= '0;
    end else begin
      stage3_valid <= stage2_valid && !frame_start;
      stage3_item  <= stage2_item;
    end
  end

  always_ff @(posedge clk) begin
    stage3_q0        <= left_rounded[21:6];
    stage3_r0        <= {1'b0, left_rounded[5:0], 5'd0} + {2'b0, left_rounded[5:0], 4'd0};
    stage3_step_high <= step_value[22:10];
    stage3_step_low  <= step_value[9:0];
  end

  // --------------------------------------------------------------------------
  // Setup stage 4: step over 3072
  // --------------------------------------------------------------------------

  // With t = D >> 10 in -4096..4095 and p = (t + 4098) * 21846, floor(t / 3)
  // is (p >> 16) - 1366 and t mod 3 is (3 * (p mod 65536)) >> 16. Both hold
  // exactly below t + 4098 = 32768.

  logic        stage4_valid;
  logic [3:0]  stage4_item;
  logic [15:0] stage4_q0;
  logic [11:0] stage4_r0;
  logic [29:0] stage4_scaled;
  logic [9:0]  stage4_step_low;
  logic [13:0] offset_high;

  assign offset_high = 14'($signed(stage3_step_high) + 14'sd4098);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage4_valid <= 1'b0;
      stage4_item  <= '0;
    end else begin
      stage4_valid <= stage3_valid && !frame_start;
      stage4_item  <= stage3_item;
    end
  end

  always_ff @(posedge clk) begin
    stage4_q0       <= stage3_q0;
    stage4_r0       <= stage3_r0;
    stage4_scaled   <= 30'(offset_high) * 30'd21846;
    stage4_step_low <= stage3_step_low;
  end

  // --------------------------------------------------------------------------
  // Setup stage 5: step of the next patch
  // --------------------------------------------------------------------------

  logic [15:0]        next_q0     [ITEMS];
  logic [11:0]        next_r0     [ITEMS];
  logic signed [11:0] next_step_q [ITEMS];
  logic [11:0]        next_step_r [ITEMS];
  logic signed [11:0] third_high;
  logic [1:0]         third_rest;

  assign third_high = 12'($signed({1'b0, stage4_scaled[29:16]}) - 15'sd1366);
  assign third_rest = 2'(({2'b0, stage4_scaled[15:0]} + {1'b0, stage4_scaled[15:0], 1'b0}) >> 16);

  always_ff @(posedge clk) begin
    if (stage4_valid) begin
      next_q0[stage4_item]     <= stage4_q0;
      next_r0[stage4_item]     <= stage4_r0;
      next_step_q[stage4_item] <= third_high;
      next_step_r[stage4_item] <= {third_rest, stage4_step_low};
    end
  end

  logic setup_written;
  logic patch_load;

  assign setup_written = stage4_valid && stage4_item == 4'(WEIGHT_ITEM);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_busy <= 1'b0;
      next_valid <= 1'b0;
    end else if (frame_start) begin
      setup_busy <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      if (setup_start) begin
        setup_busy <= 1'b1;
      end else if (setup_written) begin
        setup_busy <= 1'b0;
      end
      if (setup_written) begin
        next_valid <= 1'b1;
      end else if (patch_load) begin
        next_valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Cell generation
  // ==========================================================================

  logic               cell_active;
  logic               cell_loaded;
  logic [9:0]         cell_x;
  logic [9:0]         cell_y;
  logic [4:0]         cell_in_patch;
  logic               cell_emit;
  logic               cell_patch_end;
  logic               cell_frame_end;
  logic [1:0]         cell_count;

  logic [15:0]        acc_q            [ITEMS];
  logic [11:0]        acc_r            [ITEMS];
  logic signed [11:0] cur_step_q       [ITEMS];
  logic [11:0]        cur_step_limit   [ITEMS];
  logic signed [12:0] cur_double_q     [ITEMS];
  logic [11:0]        cur_double_r     [ITEMS];
  logic [11:0]        cur_double_limit [ITEMS];
  logic [1:0]         cur_cam_a;
  logic [1:0]         cur_cam_b;
  logic               cur_en_b;
  logic               cur_fill;
  logic               cur_table_error;
  logic [1:0]         cur_req_cam_a;
  logic [1:0]         cur_req_cam_b;

  assign cell_emit      = cell_loaded && cell_count < 2'(CELL_SLOTS);
  assign cell_patch_end = cell_emit && cell_in_patch == 5'd23;
  assign cell_frame_end = cell_emit && cell_x == 10'd767 && cell_y == last_row;
  assign patch_load     = cell_active && next_valid && (!cell_loaded || cell_patch_end) && !cell_frame_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_active   <= 1'b0;
      cell_loaded   <= 1'b0;
      cell_x        <= '0;
      cell_y        <= '0;
      cell_in_patch <= '0;
    end else if (frame_start) begin
      cell_active   <= 1'b1;
      cell_loaded   <= 1'b0;
      cell_x        <= '0;
      cell_y        <= '0;
      cell_in_patch <= '0;
    end else begin
      if (cell_frame_end) begin
        cell_active <= 1'b0;
        cell_loaded <= 1'b0;
      end else if (patch_load) begin
        cell_loaded <= 1'b1;
      end else if (cell_patch_end) begin
        cell_loaded <= 1'b0;
      end
      if (cell_emit) begin
        if (cell_patch_end) begin
          cell_in_patch <= '0;
        end else begin
          cell_in_patch <= cell_in_patch + 5'd1;
        end
        if (cell_x == 10'd767) begin
          cell_x <= '0;
          cell_y <= cell_y + 10'd1;
        end else begin
          cell_x <= cell_x + 10'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Accumulators
  // --------------------------------------------------------------------------

  // A step carries into the quotient when the remainder reaches 3072. The
  // carry is found by comparing the remainder with 3072 less the step, kept
  // from the patch load, and selects between two quotient sums formed in
  // parallel, so the loop holds no adder behind another.

  logic [15:0] acc_double_q [ITEMS];
  logic [11:0] acc_double_r [ITEMS];
  logic [15:0] acc_single_q [ITEMS];

  always_comb begin
    for (int i = 0; i < ITEMS; i++) begin
      logic [15:0] double_base;
      logic [15:0] double_base_plus;
      logic [11:0] double_sum;
      logic        double_step_carry;
      logic [15:0] single_base;
      logic [15:0] single_base_plus;
      logic        single_step_carry;
      double_base       = acc_q[i] + {{3{cur_double_q[i][12]}}, cur_double_q[i]};
      double_base_plus  = acc_q[i] + {{3{cur_double_q[i][12]}}, cur_double_q[i]} + 16'd1;
      double_sum        = acc_r[i] + cur_double_r[i];
      double_step_carry = acc_r[i] >= cur_double_limit[i];
      acc_double_q[i]   = double_step_carry ? double_base_plus : double_base;
      acc_double_r[i]   = double_step_carry ? {double_sum[11:10] + 2'd1, double_sum[9:0]} : double_sum;
      single_base       = acc_q[i] + {{4{cur_step_q[i][11]}}, cur_step_q[i]};
      single_base_plus  = acc_q[i] + {{4{cur_step_q[i][11]}}, cur_step_q[i]} + 16'd1;
      single_step_carry = acc_r[i] >= cur_step_limit[i];
      acc_single_q[i]   = single_step_carry ? single_base_plus : single_base;
    end
  end

  // The double step and both carry limits are formed from the next patch's
  // step on the way into the accumulators.
  logic signed [12:0] load_double_q [ITEMS];
  logic [11:0]        load_double_r [ITEMS];

  always_comb begin
    for (int i = 0; i < ITEMS; i++) begin
      logic [12:0] double_rest;
      logic        double_carry;
      double_rest      = {next_step_r[i], 1'b0};
      double_carry     = double_rest >= 13'd3072;
      load_double_q[i] = {next_step_q[i], double_carry};
      load_double_r[i] = double_carry ? 12'(double_rest - 13'd3072) : double_rest[11:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ITEMS; i++) begin
      if (patch_load) begin
        acc_q[i]            <= next_q0[i];
        acc_r[i]            <= next_r0[i];
        cur_step_q[i]       <= next_step_q[i];
        cur_step_limit[i]   <= 12'(13'd3072 - {1'b0, next_step_r[i]});
        cur_double_q[i]     <= load_double_q[i];
        cur_double_r[i]     <= load_double_r[i];
        cur_double_limit[i] <= 12'(13'd3072 - {1'b0, load_double_r[i]});
      end else if (cell_emit) begin
        acc_q[i] <= acc_double_q[i];
        acc_r[i] <= acc_double_r[i];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_cam_a       <= '0;
      cur_cam_b       <= '0;
      cur_en_b        <= 1'b0;
      cur_fill        <= 1'b0;
      cur_table_error <= 1'b0;
      cur_req_cam_a   <= '0;
      cur_req_cam_b   <= '0;
    end else if (patch_load) begin
      cur_cam_a       <= next_cam_a;
      cur_cam_b       <= next_cam_b;
      cur_en_b        <= next_en_b;
      cur_fill        <= next_fill;
      cur_table_error <= next_table_error;
      cur_req_cam_a   <= next_req_cam_a;
      cur_req_cam_b   <= next_req_cam_b;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_table <= 1'b0;
    end else begin
      err_table <= cell_emit && cur_table_error;
    end
  end

  // --------------------------------------------------------------------------
  // Cell record
  // --------------------------------------------------------------------------

  // Values are packed by slot, coordinate, sample row and sample column,
  // at 16 * (8 s + 4 c + 2 j + i).

  logic [CELL_BITS-1:0] cell_values;
  logic [5:0]           cell_weight;
  logic [13:0]          cell_info;
  logic                 cell_sof;
  logic                 cell_eol;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      cell_values[32*i +: 16]      = acc_q[i];
      cell_values[32*i + 16 +: 16] = acc_single_q[i];
    end
  end

  assign cell_weight = acc_q[WEIGHT_ITEM] > 16'd32 ? 6'd32 : acc_q[WEIGHT_ITEM][5:0];
  assign cell_sof    = cell_x == 10'd0 && cell_y == 10'd0;
  assign cell_eol    = cell_x == 10'd767;
  assign cell_info   = {cell_sof, cell_eol, cur_fill, cur_en_b, cur_cam_b, cur_cam_a, cell_weight};

  // --------------------------------------------------------------------------
  // Cell queue
  // --------------------------------------------------------------------------

  logic [CELL_BITS-1:0] queue_values  [CELL_SLOTS];
  logic [13:0]          queue_info    [CELL_SLOTS];
  logic [1:0]           queue_cam_a   [CELL_SLOTS];
  logic [1:0]           queue_cam_b   [CELL_SLOTS];
  logic                 queue_last    [CELL_SLOTS];
  logic                 cell_pop;
  logic [1:0]           queue_kept;

  assign queue_kept = cell_count - 2'(cell_pop);

  always_ff @(posedge clk) begin
    for (int k = 0; k < CELL_SLOTS; k++) begin
      if (cell_emit && 2'(k) == queue_kept) begin
        queue_values[k] <= cell_values;
        queue_info[k]   <= cell_info;
        queue_cam_a[k]  <= cur_req_cam_a;
        queue_cam_b[k]  <= cur_req_cam_b;
        queue_last[k]   <= cell_frame_end;
      end else if (cell_pop && k < CELL_SLOTS - 1) begin
        queue_values[k] <= queue_values[k+1];
        queue_info[k]   <= queue_info[k+1];
        queue_cam_a[k]  <= queue_cam_a[k+1];
        queue_cam_b[k]  <= queue_cam_b[k+1];
        queue_last[k]   <= queue_last[k+1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_count <= '0;
    end else if (frame_start) begin
      cell_count <= '0;
    end else begin
      cell_count <= queue_kept + 2'(cell_emit);
    end
  end

  // ==========================================================================
  // Beat assembly
  // ==========================================================================

  // Lane l carries sample (phase + l) of the head cell, or of the next cell
  // once that index passes 3. At 4 lanes the phase stays 0.

  logic [1:0]          phase;
  logic [2:0]          phase_sum;
  logic                beat_straddle;
  logic                beat_completes;
  logic                beat_valid;
  logic                beat_accept;
  logic                beat_last;
  logic [REQ_BITS-1:0] beat_request;
  logic [95:0]         beat_entry;
  logic                input_ready;

  assign phase_sum      = {1'b0, phase} + 3'(LANES);
  assign beat_straddle  = phase_sum > 3'd4;
  assign beat_completes = phase_sum[2];
  assign beat_valid     = cell_count != 2'd0 && (!beat_straddle || cell_count >= 2'd2);
  assign beat_accept    = beat_valid && input_ready;
  assign beat_last      = queue_last[0] && beat_completes;
  assign cell_pop       = beat_accept && beat_completes;

  always_comb begin
    logic [2:0]  index;
    logic        from_next;
    logic [1:0]  sample;
    logic [15:0] u;
    logic [15:0] v;
    logic [1:0]  cam;
    beat_request = '0;
    beat_entry   = '0;
    for (int l = 0; l < LANES; l++) begin
      index     = {1'b0, phase} + 3'(l);
      from_next = index[2];
      sample    = index[1:0];
      for (int s = 0; s < 2; s++) begin
        if (from_next) begin
          u   = queue_values[1][16 * (8*s + 2*sample[1] + sample[0]) +: 16];
          v   = queue_values[1][16 * (8*s + 4 + 2*sample[1] + sample[0]) +: 16];
          cam = s == 0 ? queue_cam_a[1] : queue_cam_b[1];
        end else begin
          u   = queue_values[0][16 * (8*s + 2*sample[1] + sample[0]) +: 16];
          v   = queue_values[0][16 * (8*s + 4 + 2*sample[1] + sample[0]) +: 16];
          cam = s == 0 ? queue_cam_a[0] : queue_cam_b[0];
        end
        beat_request[24 * (2*l + s) +: 24] = {cam, v[15:5], u[15:5]};
        beat_entry[20*l + 10*s +: 10]      = {v[4:0], u[4:0]};
      end
    end
    beat_entry[FRAC_BITS +: 14] = queue_info[0];
    if (LANES == 3 && beat_straddle) begin
      beat_entry[SECOND_INFO +: 14] = queue_info[1];
    end
    beat_entry[95:94] = phase;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (frame_start) begin
      phase <= '0;
    end else if (beat_accept) begin
      phase <= phase_sum[1:0];
    end
  end

  // ==========================================================================
  // Request port
  // ==========================================================================

  // The port register holds its beat until fe_req_ready. A second register
  // takes the beat that was already on its way, so the pipeline behind it
  // stalls on a registered ready.

  logic                spare_valid;
  logic [REQ_BITS-1:0] spare_request;
  logic [95:0]         spare_entry;
  logic                spare_last;
  logic                port_last;
  logic                port_free;

  assign input_ready = !spare_valid && !holdoff;
  assign port_free   = !fe_req_valid || fe_req_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fe_req_valid <= 1'b0;
      fe_req_data  <= '0;
      wf_wr_data   <= '0;
      port_last    <= 1'b0;
      spare_valid  <= 1'b0;
    end else if (frame_start) begin
      fe_req_valid <= 1'b0;
      port_last    <= 1'b0;
      spare_valid  <= 1'b0;
    end else if (port_free) begin
      fe_req_valid <= spare_valid || beat_accept;
      spare_valid  <= 1'b0;
      if (spare_valid) begin
        fe_req_data <= spare_request;
        wf_wr_data  <= spare_entry;
        port_last   <= spare_last;
      end else if (beat_accept) begin
        fe_req_data <= beat_request;
        wf_wr_data  <= beat_entry;
        port_last   <= beat_last;
      end
    end else if (beat_accept) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_free && beat_accept) begin
      spare_request <= beat_request;
      spare_entry   <= beat_entry;
      spare_last    <= beat_last;
    end
  end

  assign wf_wr_en = fe_req_valid && fe_req_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_done <= 1'b0;
    end else if (frame_start) begin
      issue_done <= 1'b0;
    end else if (wf_wr_en && port_last) begin
      issue_done <= 1'b1;
    end
  end

endmodule
