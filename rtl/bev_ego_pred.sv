// ============================================================================
// bev_ego_pred.sv    Steady-state Kalman predictor of ego shift
// ============================================================================

module bev_ego_pred (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               frame_start,
  input  logic signed [15:0] odo_speed,
  input  logic signed [15:0] odo_yaw,
  input  logic        [11:0] k1,
  input  logic        [11:0] k2,
  output logic               move_valid,
  output logic signed  [7:0] move_row,
  output logic signed  [8:0] move_col
);

  // --------------------------------------------------------------------------
  // Saturation and rounding
  // --------------------------------------------------------------------------

  function automatic logic signed [23:0] sat24(input logic signed [28:0] value);
    if (value > 29'sd8388607)
      return 24'sd8388607;
    if (value < -29'sd8388608)
      return -24'sd8388608;
    return value[23:0];
  endfunction

  function automatic logic signed [15:0] sat16(input logic signed [28:0] value);
    if (value > 29'sd32767)
      return 16'sd32767;
    if (value < -29'sd32768)
      return -16'sd32768;
    return value[15:0];
  endfunction

  function automatic logic signed [27:0] round_q12(input logic signed [39:0] product);
    return 28'((product + 40'sd2048) >>> 12);
  endfunction

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  typedef enum logic [3:0] {
    STEP_IDLE,
    STEP_LOAD,
    STEP_MEASURE,
    STEP_ERROR,
    STEP_STATE_GAIN,
    STEP_STATE,
    STEP_RATE_GAIN,
    STEP_RATE,
    STEP_MOVE,
    STEP_DONE
  } step_t;

  step_t       step;
  logic        axis;
  logic [3:0]  mul_count;
  logic        mul_last;
  logic        busy;
  logic        gclk;

  assign mul_last = (mul_count == 4'd15);
  assign busy     = (step != STEP_IDLE);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      step <= STEP_IDLE;
    end else begin
      case (step)
        STEP_IDLE:       if (frame_start) step <= STEP_LOAD;
        STEP_LOAD:       step <= STEP_MEASURE;
        STEP_MEASURE:    if (mul_last) step <= STEP_ERROR;
        STEP_ERROR:      step <= STEP_STATE_GAIN;
        STEP_STATE_GAIN: if (mul_last) step <= STEP_STATE;
        STEP_STATE:      step <= STEP_RATE_GAIN;
        STEP_RATE_GAIN:  if (mul_last) step <= STEP_RATE;
        STEP_RATE:       step <= STEP_MOVE;
        STEP_MOVE:       step <= axis ? STEP_DONE : STEP_ERROR;
        default:         step <= STEP_IDLE;
      endcase
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      move_valid <= 1'b0;
    else
      move_valid <= (step == STEP_DONE);

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // --------------------------------------------------------------------------
  // Shared multiplier
  // --------------------------------------------------------------------------

  // Radix-2 shift-add: the multiplicand is 24-bit signed, the multiplier 16-bit
  // two's complement, so the last step subtracts. The gains enter with four
  // zero bits on top and never take that step.

  logic signed [23:0] mul_a;
  logic signed [23:0] mul_hi;
  logic        [15:0] mul_lo;
  logic signed [24:0] mul_addend;
  logic signed [24:0] mul_sum;
  logic signed [39:0] product;
  logic               mul_run;
  logic               mul_start;
  logic        [15:0] mul_b_start;

  assign product  = {mul_hi, mul_lo};
  assign mul_run  = (step == STEP_MEASURE) || (step == STEP_STATE_GAIN) || (step == STEP_RATE_GAIN);

  always_comb begin
    mul_addend = 25'sd0;
    if (mul_lo[0])
      mul_addend = mul_last ? -25'(mul_a) : 25'(mul_a);
    mul_sum = 25'(mul_hi) + mul_addend;
  end

  // --------------------------------------------------------------------------
  // Filter arithmetic
  // --------------------------------------------------------------------------

  logic signed [23:0] state_s   [2];
  logic signed [23:0] state_r   [2];
  logic        [7:0]  fraction  [2];
  logic signed [15:0] z_col;
  logic signed [23:0] z;
  logic signed [23:0] pred;
  logic signed [23:0] pred_q;
  logic signed [23:0] error;
  logic signed [23:0] state_next;
  logic signed [23:0] rate_next;
  logic signed [15:0] shift;
  logic signed [16:0] carried;
  logic signed [8:0]  move;

  assign z          = axis ? 24'(z_col) : 24'(odo_speed);
  assign pred       = sat24(29'(state_s[axis]) + 29'(state_r[axis]));
  assign error      = sat24(29'(z) - 29'(pred));
  assign state_next = sat24(29'(pred_q) + 29'(round_q12(product)));
  assign rate_next  = sat24(29'(state_r[axis]) + 29'(round_q12(product)));
  assign shift      = sat16(29'(state_s[axis]) + 29'(state_r[axis]));
  assign carried    = 17'($signed({1'b0, fraction[axis]})) + 17'(shift);
  assign move       = carried[16:8];

  // Multiplier operands for the next product
  always_comb begin
    mul_start   = 1'b0;
    mul_b_start = 16'd0;
    case (step)
      STEP_LOAD: begin
        mul_start   = 1'b1;
        mul_b_start = odo_yaw;
      end
      STEP_ERROR: begin
        mul_start   = 1'b1;
        mul_b_start = {4'd0, k1};
      end
      STEP_STATE: begin
        mul_start   = 1'b1;
        mul_b_start = {4'd0, k2};
      end
      default: ;
    endcase
  end

  always_ff @(posedge gclk or negedge rst_n)
    if (!rst_n) begin
      axis        <= 1'b0;
      mul_count   <= 4'd0;
      state_s[0]  <= 24'sd0;
      state_s[1]  <= 24'sd0;
      state_r[0]  <= 24'sd0;
      state_r[1]  <= 24'sd0;
      fraction[0] <= 8'd0;
      fraction[1] <= 8'd0;
      move_row    <= 8'sd0;
      move_col    <= 9'sd0;
    end else begin
      if (mul_start || !mul_run)
        mul_count <= 4'd0;
      else
        mul_count <= mul_count + 4'd1;

      if (step == STEP_LOAD)
        axis <= 1'b0;
      if (step == STEP_MOVE)
        axis <= 1'b1;

      if (step == STEP_STATE)
        state_s[axis] <= state_next;

      if (step == STEP_RATE)
        state_r[axis] <= rate_next;

      if (step == STEP_MOVE) begin
        fraction[axis] <= carried[7:0];
        if (axis)
          move_col <= move;
        else if (move > 9'sd127)
          move_row <= 8'sd127;
        else
          move_row <= move[7:0];
      end
    end

  // Datapath registers without reset, loaded only while the sequencer runs
  always_ff @(posedge gclk) begin
    if (step == STEP_LOAD)
      mul_a <= 24'(odo_speed);
    else if (step == STEP_ERROR)
      mul_a <= error;

    if (mul_start) begin
      mul_hi <= 24'sd0;
      mul_lo <= mul_b_start;
    end else if (mul_run) begin
      mul_hi <= mul_sum[24:1];
      mul_lo <= {mul_sum[0], mul_lo[15:1]};
    end

    if (step == STEP_ERROR) begin
      pred_q <= pred;
      if (!axis)
        z_col <= sat16(29'(round_q12(product)));
    end
  end

endmodule
