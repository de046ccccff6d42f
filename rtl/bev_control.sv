// ============================================================================
// bev_control.sv    Core-side registers, crossing and frame sequencing
// ============================================================================

module bev_control (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         x_req,
  input  logic [15:2]  x_addr,
  input  logic         x_write,
  input  logic [31:0]  x_wdata,
  output logic         x_ack,
  output logic [31:0]  x_rdata,
  output logic         x_err,
  input  logic         hrst_core_n,
  output logic         frame_done_toggle,

  output logic         frame_start,
  output logic         holdoff,
  output logic         blank_start,
  input  logic         bev_valid,
  input  logic         bev_eol,
  output logic         bev_last,
  input  logic         flush_done,
  input  logic         blank_done,

  output logic [6:0]   frame_bands,
  output logic [7:0]   decay,
  output logic [29:0]  fill_colour,
  output logic [15:0]  odo_speed,
  output logic [15:0]  odo_yaw,
  output logic [11:0]  pred_k1,
  output logic [11:0]  pred_k2,
  output logic [3:0]   gain_iter,
  output logic [3:0]   gain_tol,
  output logic         seed_we,
  output logic [3:0]   seed_index,
  output logic [11:0]  seed_value,
  input  logic [143:0] gains_working,
  input  logic [143:0] gains_current,
  input  logic         blend_en,
  input  logic [5:0]   base_row,
  input  logic [7:0]   base_col,

  input  logic         err_table,
  input  logic         err_late,
  input  logic         err_none,

  output logic         tbl_req,
  output logic         tbl_write,
  output logic [11:0]  tbl_addr,
  output logic [31:0]  tbl_wdata,
  input  logic         tbl_ack,
  input  logic [31:0]  tbl_rdata
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  // Word index within 0x3000. The fabric side answers unmapped addresses and
  // IRQ_STATUS and IRQ_ENABLE itself, so those never reach the core.
  localparam logic [5:0] REG_CONTROL     = 6'h00;
  localparam logic [5:0] REG_STATUS      = 6'h01;
  localparam logic [5:0] REG_FRAME_BANDS = 6'h04;
  localparam logic [5:0] REG_DECAY       = 6'h05;
  localparam logic [5:0] REG_FILL        = 6'h06;
  localparam logic [5:0] REG_ODO_SPEED   = 6'h07;
  localparam logic [5:0] REG_ODO_YAW     = 6'h08;
  localparam logic [5:0] REG_PRED_GAIN   = 6'h09;
  localparam logic [5:0] REG_GAIN_CTRL   = 6'h0A;
  localparam logic [5:0] REG_FRAME_COUNT = 6'h0B;
  localparam logic [5:0] REG_ERRORS      = 6'h0C;
  localparam logic [5:0] REG_ROLL        = 6'h0D;

  typedef enum logic [2:0] {
    HOLD   = 3'd0,
    IDLE   = 3'd1,
    ACTIVE = 3'd2,
    FLUSH  = 3'd3,
    BLANK  = 3'd4
  } frame_state_t;

  typedef enum logic [1:0] {
    X_IDLE  = 2'd0,
    X_EXEC  = 2'd1,
    X_TABLE = 2'd2,
    X_ACK   = 2'd3
  } cross_state_t;

  frame_state_t frame_state;
  cross_state_t cross_state;

  logic         req_sync;
  logic [15:2]  cmd_addr;
  logic         cmd_write;
  logic [31:0]  cmd_wdata;

  logic [7:0]   hold_count;
  logic [9:0]   row_count;
  logic [31:0]  frame_count;
  logic [2:0]   errors;

  // --------------------------------------------------------------------------
  // Crossing, core side
  // --------------------------------------------------------------------------

  sync_2ff #(.WIDTH(1)) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (x_req),
    .q     (req_sync)
  );

  // The fabric holds address and data stable while x_req is high, so they are
  // captured once, on the synchronized request.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_addr  <= '0;
      cmd_write <= 1'b0;
      cmd_wdata <= '0;
    end else if (cross_state == X_IDLE && req_sync) begin
      cmd_addr  <= x_addr;
      cmd_write <= x_write;
      cmd_wdata <= x_wdata;
    end
  end

  // --------------------------------------------------------------------------
  // Access decode
  // --------------------------------------------------------------------------

  logic        is_table;
  logic [5:0]  reg_index;
  logic [3:0]  gain_index;
  logic        reg_config;
  logic [31:0] reg_rdata;
  logic        in_idle;

  assign is_table   = cmd_addr[15:12] < 4'd3;
  assign reg_index  = cmd_addr[7:2];
  assign gain_index = cmd_addr[5:2];
  assign in_idle    = frame_state == IDLE;

  // Padded to 16 entries, so the gain read stays in range for any index
  logic [191:0] working_padded;
  logic [191:0] current_padded;

  assign working_padded = {48'd0, gains_working};
  assign current_padded = {48'd0, gains_current};

  always_comb begin
    reg_config = 1'b0;
    reg_rdata  = '0;
    case (reg_index)
      REG_CONTROL:     reg_rdata = '0;
      REG_STATUS:      reg_rdata = {28'd0, blend_en, frame_state};
      REG_FRAME_BANDS: begin
        reg_config = 1'b1;
        reg_rdata  = {25'd0, frame_bands};
      end
      REG_DECAY:       begin
        reg_config = 1'b1;
        reg_rdata  = {24'd0, decay};
      end
      REG_FILL:        begin
        reg_config = 1'b1;
        reg_rdata  = {2'd0, fill_colour};
      end
      REG_ODO_SPEED:   begin
        reg_config = 1'b1;
        reg_rdata  = {16'd0, odo_speed};
      end
      REG_ODO_YAW:     begin
        reg_config = 1'b1;
        reg_rdata  = {16'd0, odo_yaw};
      end
      REG_PRED_GAIN:   begin
        reg_config = 1'b1;
        reg_rdata  = {4'd0, pred_k2, 4'd0, pred_k1};
      end
      REG_GAIN_CTRL:   begin
        reg_config = 1'b1;
        reg_rdata  = {20'd0, gain_tol, 4'd0, gain_iter};
      end
      REG_FRAME_COUNT: reg_rdata = frame_count;
      REG_ERRORS:      reg_rdata = {29'd0, errors};
      REG_ROLL:        reg_rdata = {16'd0, base_col, 2'd0, base_row};

      // GAIN_SEED at 0x3040, GAIN_CUR at 0x3080
      default: begin
        if (reg_index[5]) begin
          reg_rdata = {20'd0, current_padded[12 * gain_index +: 12]};
        end else begin
          reg_config = 1'b1;
          reg_rdata  = {20'd0, working_padded[12 * gain_index +: 12]};
        end
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Access outcome
  // --------------------------------------------------------------------------

  logic executing;
  logic start_request;
  logic table_go;
  logic access_error;
  logic config_write;
  logic seed_write;
  logic errors_write;

  assign executing     = (cross_state == X_EXEC) & hrst_core_n;
  assign start_request = !is_table & (reg_index == REG_CONTROL) & cmd_write & cmd_wdata[0];
  assign table_go      = executing & is_table & in_idle;
  assign config_write  = executing & !is_table & cmd_write & reg_config & in_idle;
  assign seed_write    = config_write & (reg_index[5:4] == 2'b01);
  assign errors_write  = executing & !is_table & cmd_write & (reg_index == REG_ERRORS);

  always_comb begin
    if (is_table) begin
      access_error = !in_idle;
    end else if (cmd_write && (reg_config || start_request)) begin
      access_error = !in_idle;
    end else begin
      access_error = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Crossing handshake
  // --------------------------------------------------------------------------

  // hresetn, synchronized here, returns the handshake to idle and stops the
  // execution of the command in hand. A table access cut by it still
  // completes in the table, and its late tbl_ack is ignored.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cross_state <= X_IDLE;
      x_ack       <= 1'b0;
      tbl_req     <= 1'b0;
    end else if (!hrst_core_n) begin
      cross_state <= X_IDLE;
      x_ack       <= 1'b0;
      tbl_req     <= 1'b0;
    end else begin
      case (cross_state)
        X_IDLE: begin
          if (req_sync) begin
            cross_state <= X_EXEC;
          end
        end

        X_EXEC: begin
          if (table_go) begin
            cross_state <= X_TABLE;
            tbl_req     <= 1'b1;
          end else begin
            cross_state <= X_ACK;
            x_ack       <= 1'b1;
          end
        end

        X_TABLE: begin
          tbl_req <= 1'b0;
          if (tbl_ack) begin
            cross_state <= X_ACK;
            x_ack       <= 1'b1;
          end
        end

        X_ACK: begin
          if (!req_sync) begin
            cross_state <= X_IDLE;
            x_ack       <= 1'b0;
          end
        end
      endcase
    end
  end

  // Read data and outcome are loaded with the acknowledge and carry no reset,
  // so the core reset cannot change them while the fabric side takes them.
  always_ff @(posedge clk) begin
    if (executing && !table_go) begin
      x_err   <= access_error;
      x_rdata <= (access_error || cmd_write) ? 32'd0 : reg_rdata;
    end else if (cross_state == X_TABLE && tbl_ack) begin
      x_err   <= 1'b0;
      x_rdata <= cmd_write ? 32'd0 : tbl_rdata;
    end
  end

  assign tbl_write = cmd_write;
  assign tbl_addr  = cmd_addr[13:2];
  assign tbl_wdata = cmd_wdata;

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------

  logic [6:0] bands_written;

  always_comb begin
    if (cmd_wdata[6:0] == 7'd0) begin
      bands_written = 7'd1;
    end else if (cmd_wdata[6:0] > 7'd64) begin
      bands_written = 7'd64;
    end else begin
      bands_written = cmd_wdata[6:0];
    end
  end

  // These hold plain enables rather than a clock gate. A gated flop sees no
  // edge while the core reset is held from time zero, so a two-state
  // simulation would never load its reset value.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_bands <= 7'd64;
      decay       <= 8'hF0;
      fill_colour <= {10'd64, 10'd512, 10'd512};
      odo_speed   <= 16'd0;
      odo_yaw     <= 16'd0;
      pred_k1     <= 12'h800;
      pred_k2     <= 12'h200;
      gain_iter   <= 4'd8;
      gain_tol    <= 4'd1;
    end else if (config_write) begin
      case (reg_index)
        REG_FRAME_BANDS: frame_bands <= bands_written;
        REG_DECAY:       decay       <= cmd_wdata[7:0];
        REG_FILL:        fill_colour <= cmd_wdata[29:0];
        REG_ODO_SPEED:   odo_speed   <= cmd_wdata[15:0];
        REG_ODO_YAW:     odo_yaw     <= cmd_wdata[15:0];
        REG_PRED_GAIN:   begin
          pred_k1 <= cmd_wdata[11:0];
          pred_k2 <= cmd_wdata[27:16];
        end
        REG_GAIN_CTRL:   begin
          gain_iter <= cmd_wdata[3:0];
          gain_tol  <= cmd_wdata[11:8];
        end
        default:         ;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Gain seeds
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_we    <= 1'b0;
      seed_index <= '0;
      seed_value <= '0;
    end else begin
      seed_we <= seed_write;
      if (seed_write) begin
        seed_index <= gain_index;
        seed_value <= cmd_wdata[11:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Error flags
  // --------------------------------------------------------------------------

  // A new error in the cycle of a clearing write wins, so no event is lost.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      errors <= '0;
    end else begin
      errors <= {err_none, err_late, err_table} | (errors & ~(errors_write ? cmd_wdata[2:0] : 3'd0));
    end
  end

  // --------------------------------------------------------------------------
  // Frame sequencer
  // --------------------------------------------------------------------------

  logic start_accept;

  assign start_accept = executing & start_request & in_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_state <= HOLD;
      hold_count  <= '0;
      holdoff     <= 1'b1;
      frame_start <= 1'b0;
      blank_start <= 1'b0;
      frame_count <= '0;
    end else begin
      frame_start <= 1'b0;
      blank_start <= 1'b0;
      case (frame_state)
        HOLD: begin
          hold_count <= hold_count + 8'd1;
          if (hold_count == 8'd255) begin
            frame_state <= IDLE;
            holdoff     <= 1'b0;
          end
        end

        IDLE: begin
          if (start_accept) begin
            frame_state <= ACTIVE;
            frame_start <= 1'b1;
          end
        end

        ACTIVE: begin
          if (bev_last) begin
            frame_state <= FLUSH;
          end
        end

        FLUSH: begin
          if (flush_done) begin
            frame_state <= BLANK;
            blank_start <= 1'b1;
          end
        end

        BLANK: begin
          if (blank_done) begin
            frame_state <= IDLE;
            frame_count <= frame_count + 32'd1;
          end
        end

        default: begin
          frame_state <= HOLD;
          holdoff     <= 1'b1;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Frame-done event
  // --------------------------------------------------------------------------

  // The toggle changes only at a frame done, and is cleared while the fabric
  // is seen in reset, so the fabric side finds no stale edge when it leaves
  // reset. It carries no core reset, because clearing it there would send a
  // false frame-done edge to a fabric side that is running. An event while
  // the fabric is in reset is lost.
  always_ff @(posedge clk) begin
    if (!hrst_core_n) begin
      frame_done_toggle <= 1'b0;
    end else if (frame_state == BLANK && blank_done) begin
      frame_done_toggle <= ~frame_done_toggle;
    end
  end

  // --------------------------------------------------------------------------
  // Last row of the frame
  // --------------------------------------------------------------------------

  logic [10:0] frame_rows;
  logic        last_row;

  assign frame_rows = {frame_bands, 4'd0};
  assign last_row   = {1'b0, row_count} == frame_rows - 11'd1;
  assign bev_last  = (frame_state == ACTIVE) & bev_valid & bev_eol & last_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_count <= '0;
    end else if (frame_start) begin
      row_count <= '0;
    end else if (bev_valid && bev_eol) begin
      row_count <= row_count + 10'd1;
    end
  end

endmodule
