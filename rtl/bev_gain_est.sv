// ============================================================================
// bev_gain_est.sv    Overlap sums and camera gain iteration
// ============================================================================

module bev_gain_est #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 frame_start,
  input  logic                 blank_start,
  input  logic [3:0]           gain_iter,
  input  logic [3:0]           gain_tol,
  input  logic                 seed_we,
  input  logic [3:0]           seed_index,
  input  logic [11:0]          seed_value,
  input  logic [LANES-1:0]     r4_valid,
  input  logic [LANES*30-1:0]  r4_a,
  input  logic [LANES*30-1:0]  r4_b,
  input  logic [LANES*2-1:0]   r4_cam_a,
  input  logic [LANES*2-1:0]   r4_cam_b,
  input  logic [LANES-1:0]     r4_overlap,
  output logic [143:0]         gains_working,
  output logic [143:0]         gains_current,
  output logic                 gains_load,
  output logic                 blend_en_current,
  output logic                 blend_en,
  output logic                 blank_done
);

  localparam int PAIRS = 6;
  localparam int SUMS  = PAIRS * 2 * 3;

  // --------------------------------------------------------------------------
  // Tap registers
  // --------------------------------------------------------------------------

  logic [PAIRS-1:0] tap_pair  [LANES];
  logic [29:0]      tap_low   [LANES];
  logic [29:0]      tap_high  [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_tap
    logic [1:0] cam_a;
    logic [1:0] cam_b;
    logic [3:0] cameras;
    logic [5:0] pair_onehot;
    logic       swap;

    assign cam_a   = r4_cam_a[2*lane +: 2];
    assign cam_b   = r4_cam_b[2*lane +: 2];
    assign cameras = (4'd1 << cam_a) | (4'd1 << cam_b);
    assign swap    = (cam_a > cam_b);

    // Pair order (0,1) (0,2) (0,3) (1,2) (1,3) (2,3)
    assign pair_onehot = {cameras[2] & cameras[3],
                          cameras[1] & cameras[3],
                          cameras[1] & cameras[2],
                          cameras[0] & cameras[3],
                          cameras[0] & cameras[2],
                          cameras[0] & cameras[1]};

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        tap_pair[lane] <= '0;
      else if (r4_valid[lane] && r4_overlap[lane])
        tap_pair[lane] <= pair_onehot;
      else
        tap_pair[lane] <= '0;

    always_ff @(posedge clk) begin
      tap_low[lane]  <= swap ? r4_b[30*lane +: 30] : r4_a[30*lane +: 30];
      tap_high[lane] <= swap ? r4_a[30*lane +: 30] : r4_b[30*lane +: 30];
    end
  end

  // --------------------------------------------------------------------------
  // Beat groups
  // --------------------------------------------------------------------------

  // The samples of one beat belong to one cell, or at 3 lanes to at most two
  // cells, and every sample of a cell has the same cameras. The lanes that
  // share lane 0's pair form the first group, the rest share the last lane's
  // pair, so each pair adds one group sum instead of one value per lane.

  logic [PAIRS-1:0] first_pair;
  logic [PAIRS-1:0] second_pair;
  logic [LANES-1:0] lane_hit;
  logic [LANES-1:0] in_first;
  logic [LANES-1:0] in_second;
  logic [11:0]      first_sum  [2][3];
  logic [11:0]      second_sum [2][3];
  logic [PAIRS-1:0] first_pair_q;
  logic [PAIRS-1:0] second_pair_q;
  logic [11:0]      first_sum_q  [2][3];
  logic [11:0]      second_sum_q [2][3];

  assign first_pair = tap_pair[0];

  if (LANES == 3) begin : g_second
    assign second_pair = (tap_pair[LANES-1] == first_pair) ? '0 : tap_pair[LANES-1];
  end else begin : g_single
    assign second_pair = '0;
  end

  always_comb
    for (int lane = 0; lane < LANES; lane++) begin
      lane_hit[lane]  = (tap_pair[lane] != '0);
      in_first[lane]  = lane_hit[lane] && (tap_pair[lane] == first_pair);
      in_second[lane] = lane_hit[lane] && (tap_pair[lane] == second_pair);
    end

  always_comb
    for (int side = 0; side < 2; side++)
      for (int channel = 0; channel < 3; channel++) begin
        first_sum[side][channel]  = 12'd0;
        second_sum[side][channel] = 12'd0;
        for (int lane = 0; lane < LANES; lane++) begin
          if (in_first[lane])
            first_sum[side][channel] = first_sum[side][channel]
                                     + 12'(side == 1 ? tap_high[lane][29 - 10 * channel -: 10]
                                                     : tap_low[lane][29 - 10 * channel -: 10]);
          if (in_second[lane])
            second_sum[side][channel] = second_sum[side][channel]
                                      + 12'(side == 1 ? tap_high[lane][29 - 10 * channel -: 10]
                                                      : tap_low[lane][29 - 10 * channel -: 10]);
        end
      end

  // Group registers
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      first_pair_q  <= '0;
      second_pair_q <= '0;
    end else begin
      first_pair_q  <= first_pair;
      second_pair_q <= second_pair;

      // Every overlap sample must fall into one of the groups
      assert ((in_first | in_second) == lane_hit);
    end

  always_ff @(posedge clk) begin
    first_sum_q  <= first_sum;
    second_sum_q <= second_sum;
  end

  // --------------------------------------------------------------------------
  // Overlap sums
  // --------------------------------------------------------------------------

  // Each pair has its own clock gate, so a sum register needs no load enable.
  // The two groups never share a pair, so the pair takes at most one of them.

  // Index (pair * 2 + side) * 3 + channel, side 0 is the lower camera
  logic [31:0] sum_q [SUMS];

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    logic pair_clk;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (first_pair_q[pair] | second_pair_q[pair] | frame_start),
      .test_enable (scan_en),
      .gclk        (pair_clk)
    );

    for (genvar side = 0; side < 2; side++) begin : g_side
      for (genvar channel = 0; channel < 3; channel++) begin : g_channel
        logic [11:0] beat_sum;
        logic [31:0] sum;

        assign beat_sum = ({12{first_pair_q[pair]}} & first_sum_q[side][channel])
                        | ({12{second_pair_q[pair]}} & second_sum_q[side][channel]);

        always_ff @(posedge pair_clk or negedge rst_n)
          if (!rst_n)
            sum <= 32'd0;
          else if (frame_start)
            sum <= 32'd0;
          else
            sum <= sum + 32'(beat_sum);

        assign sum_q[(pair * 2 + side) * 3 + channel] = sum;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Gains
  // --------------------------------------------------------------------------

  logic [11:0] gain [12];
  logic        commit;
  logic [1:0]  channel;
  logic [11:0] gain_new;
  logic [11:0] gain_pending [3];

  for (genvar index = 0; index < 12; index++) begin : g_gain
    logic [11:0] gain_commit;

    if (index / 3 == 3) begin : g_last
      assign gain_commit = gain_new;
    end else begin : g_pending
      assign gain_commit = gain_pending[index / 3];
    end

    assign gains_working[12*index +: 12] = gain[index];

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        gain[index] <= 12'd1024;
      else if (seed_we && seed_index == 4'(index))
        gain[index] <= seed_value;
      else if (commit && channel == 2'(index % 3))
        gain[index] <= gain_commit;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      gains_current    <= {12{12'd1024}};
      blend_en_current <= 1'b0;
      gains_load       <= 1'b0;
    end else begin
      gains_load <= frame_start;
      if (frame_start) begin
        gains_current    <= gains_working;
        blend_en_current <= blend_en;
      end
    end

  // --------------------------------------------------------------------------
  // Iteration sequencer
  // --------------------------------------------------------------------------

  // Order: channel, then camera, then the three partners of the camera. The
  // four new gains of a channel are committed together, which gives the
  // Jacobi update because channels do not interact.

  typedef enum logic [2:0] {
    ITER_IDLE,
    ITER_OWN,
    ITER_OTHER,
    ITER_MULTIPLY,
    ITER_DIVIDE,
    ITER_UPDATE,
    ITER_DONE
  } iter_t;

  iter_t       iter_state;
  logic [3:0]  iter_left;
  logic [1:0]  camera;
  logic [1:0]  partner_step;
  logic        converged;
  logic        iter_busy;
  logic        iter_clk;

  logic [1:0]  partner;
  logic [1:0]  camera_low;
  logic [1:0]  camera_high;
  logic [2:0]  pair_index;
  logic        own_side;
  logic        read_side;
  logic [5:0]  read_index;
  logic [31:0] read_sum;
  logic [3:0]  own_index;
  logic [3:0]  partner_index;
  logic [11:0] own_gain;
  logic [11:0] partner_gain;

  logic [31:0] own_sum;
  logic [33:0] denominator;
  logic [45:0] numerator;
  logic [43:0] multiplicand;
  logic [11:0] multiplier;
  logic [45:0] remainder;
  logic [45:0] divisor;
  logic [12:0] quotient;
  logic [3:0]  divide_count;
  logic        pair_used;
  logic [46:0] trial;
  logic [11:0] ratio;
  logic [12:0] gain_sum;
  logic signed [12:0] gain_step;
  logic [11:0] gain_change;
  logic        last_partner;
  logic        last_camera;
  logic        last_channel;

  assign iter_busy = (iter_state != ITER_IDLE);

  clock_gate u_iter_clock_gate (
    .clk         (clk),
    .enable      (iter_busy),
    .test_enable (scan_en),
    .gclk        (iter_clk)
  );

  // Partner camera and the pair that holds both
  assign partner     = (partner_step < camera) ? partner_step : partner_step + 2'd1;
  assign camera_low  = (camera < partner) ? camera : partner;
  assign camera_high = (camera < partner) ? partner : camera;
  assign own_side    = (camera > partner);

  always_comb
    case ({camera_low, camera_high})
      4'b0001: pair_index = 3'd0;
      4'b0010: pair_index = 3'd1;
      4'b0011: pair_index = 3'd2;
      4'b0110: pair_index = 3'd3;
      4'b0111: pair_index = 3'd4;
      default: pair_index = 3'd5;
    endcase

  assign read_side  = (iter_state == ITER_OWN) ? own_side : !own_side;
  assign read_index = (6'(pair_index) * 6'd2 + 6'(read_side)) * 6'd3 + 6'(channel);

  // Sum and gain selection
  assign own_index     = 4'(camera) * 4'd3 + 4'(channel);
  assign partner_index = 4'(partner) * 4'd3 + 4'(channel);

  always_comb begin
    read_sum     = 32'd0;
    own_gain     = 12'd0;
    partner_gain = 12'd0;
    for (int index = 0; index < SUMS; index++)
      if (read_index == 6'(index))
        read_sum = sum_q[index];
    for (int index = 0; index < 12; index++) begin
      if (own_index == 4'(index))
        own_gain = gain[index];
      if (partner_index == 4'(index))
        partner_gain = gain[index];
    end
  end

  assign pair_used     = (own_sum != 32'd0) && (read_sum != 32'd0);
  assign last_partner  = (partner_step == 2'd2);
  assign last_camera   = (camera == 2'd3);
  assign last_channel  = (channel == 2'd2);

  // Restoring division step
  assign trial = {1'b0, remainder} - {1'b0, divisor};

  // Quotient above 4095 is clamped, a zero denominator keeps the gain
  assign ratio       = (denominator == 34'd0) ? own_gain
                     : quotient[12]           ? 12'd4095
                     :                          quotient[11:0];
  assign gain_sum    = 13'(own_gain) + 13'(ratio) + 13'd1;
  assign gain_new    = 12'(gain_sum >> 1);
  assign gain_step   = $signed({1'b0, gain_new}) - $signed({1'b0, own_gain});
  assign gain_change = gain_step[12] ? 12'(-gain_step) : gain_step[11:0];
  assign commit      = (iter_state == ITER_UPDATE) && last_camera;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      iter_state   <= ITER_IDLE;
      iter_left    <= 4'd0;
      channel      <= 2'd0;
      camera       <= 2'd0;
      partner_step <= 2'd0;
      converged    <= 1'b0;
      blend_en     <= 1'b0;
      blank_done   <= 1'b0;
      divide_count <= 4'd0;
    end else begin
      blank_done <= (iter_state == ITER_DONE);

      case (iter_state)
        ITER_IDLE:
          if (blank_start) begin
            iter_left    <= gain_iter;
            channel      <= 2'd0;
            camera       <= 2'd0;
            partner_step <= 2'd0;
            converged    <= 1'b1;
            iter_state   <= (gain_iter == 4'd0) ? ITER_DONE : ITER_OWN;
          end

        ITER_OWN:
          iter_state <= ITER_OTHER;

        ITER_OTHER:
          iter_state <= ITER_MULTIPLY;

        ITER_MULTIPLY:
          if (multiplier == 12'd0) begin
            partner_step <= last_partner ? 2'd0 : partner_step + 2'd1;
            iter_state   <= last_partner ? ITER_DIVIDE : ITER_OWN;
            divide_count <= 4'd0;
          end

        ITER_DIVIDE:
          if (divide_count == 4'd13 || denominator == 34'd0)
            iter_state <= ITER_UPDATE;
          else
            divide_count <= divide_count + 4'd1;

        ITER_UPDATE: begin
          if (gain_change > 12'(gain_tol))
            converged <= 1'b0;
          camera <= camera + 2'd1;
          if (last_camera) begin
            channel <= last_channel ? 2'd0 : channel + 2'd1;
            if (last_channel) begin
              iter_left <= iter_left - 4'd1;
              if (iter_left != 4'd1)
                converged <= 1'b1;
            end
          end
          if (last_camera && last_channel && iter_left == 4'd1)
            iter_state <= ITER_DONE;
          else
            iter_state <= ITER_OWN;
        end

        ITER_DONE:
          iter_state <= ITER_IDLE;

        default:
          iter_state <= ITER_IDLE;
      endcase

      // The flag follows the last iteration of the blanking only
      if (seed_we)
        blend_en <= 1'b0;
      else if (iter_state == ITER_UPDATE && last_camera && last_channel && iter_left == 4'd1
               && converged && gain_change <= 12'(gain_tol))
        blend_en <= 1'b1;
    end

  // --------------------------------------------------------------------------
  // Ratio datapath
  // --------------------------------------------------------------------------

  always_ff @(posedge iter_clk or negedge rst_n)
    if (!rst_n) begin
      own_sum    <= 32'd0;
      multiplier <= 12'd0;
    end else if (iter_state == ITER_OWN) begin
      own_sum <= read_sum;
    end else if (iter_state == ITER_OTHER) begin
      multiplier <= pair_used ? partner_gain : 12'd0;
    end else if (iter_state == ITER_MULTIPLY) begin
      multiplier <= multiplier >> 1;
    end

  always_ff @(posedge iter_clk) begin
    case (iter_state)
      ITER_OTHER:
        multiplicand <= 44'(read_sum);

      ITER_MULTIPLY: begin
        multiplicand <= multiplicand << 1;
        if (multiplier == 12'd0 && last_partner) begin
          remainder <= numerator + 46'(denominator >> 1);
          divisor   <= 46'(denominator) << 12;
          quotient  <= 13'd0;
        end
      end

      ITER_DIVIDE:
        if (divide_count != 4'd13) begin
          if (!trial[46])
            remainder <= trial[45:0];
          quotient <= {quotient[11:0], !trial[46]};
          divisor  <= divisor >> 1;
        end

      ITER_UPDATE:
        for (int index = 0; index < 3; index++)
          if (camera == 2'(index))
            gain_pending[index] <= gain_new;

      default: ;
    endcase
  end

  always_ff @(posedge iter_clk or negedge rst_n)
    if (!rst_n) begin
      numerator   <= 46'd0;
      denominator <= 34'd0;
    end else if (iter_state == ITER_UPDATE) begin
      numerator   <= 46'd0;
      denominator <= 34'd0;
    end else if (iter_state == ITER_OTHER) begin
      if (pair_used)
        denominator <= denominator + 34'(own_sum);
    end else if (iter_state == ITER_MULTIPLY) begin
      if (multiplier[0])
        numerator <= numerator + 46'(multiplicand);
    end

endmodule
