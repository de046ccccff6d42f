// ============================================================================
// bev_ahb_slave.sv    AHB-Lite slave and fabric side of the crossing
// ============================================================================

module bev_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        core_rst_fab_n,
  input  logic        core_rst_level_n,

  input  logic        hsel,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  // Byte lanes, bursts and protection are ignored, and htrans[1] alone
  // tells NONSEQ and SEQ from IDLE and BUSY.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        irq,

  output logic        x_req,
  output logic [15:2] x_addr,
  output logic        x_write,
  output logic [31:0] x_wdata,
  input  logic        x_ack,
  input  logic [31:0] x_rdata,
  input  logic        x_err,
  input  logic        frame_done_toggle
);

  // --------------------------------------------------------------------------
  // Address map
  // --------------------------------------------------------------------------

  localparam logic [15:2] ADDR_IRQ_STATUS = 14'h0C02;   // 0x3008
  localparam logic [15:2] ADDR_IRQ_ENABLE = 14'h0C03;   // 0x300C

  typedef enum logic [2:0] {
    READY     = 3'd0,
    LOCAL     = 3'd1,
    ERROR_1   = 3'd2,
    ERROR_2   = 3'd3,
    CORE_DATA = 3'd4,
    CORE_WAIT = 3'd5,
    CORE_REQ  = 3'd6,
    CORE_DONE = 3'd7
  } slave_state_t;

  slave_state_t state;

  logic         ack_sync;
  logic         done_sync;
  logic         done_prev;
  logic         irq_status;
  logic         irq_enable;
  logic [15:2]  phase_addr;
  logic         phase_write;
  logic         ready_reg;
  logic         resp_reg;
  logic         core_refused;
  logic         core_done;

  // --------------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------------

  sync_2ff #(.WIDTH(1)) u_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (x_ack),
    .q     (ack_sync)
  );

  sync_2ff #(.WIDTH(1)) u_done_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (frame_done_toggle),
    .q     (done_sync)
  );

  // --------------------------------------------------------------------------
  // Address phase
  // --------------------------------------------------------------------------

  logic accept;
  logic is_table;
  logic is_local;
  logic is_mapped;

  assign accept   = hsel & hready & htrans[1] & hreadyout;
  assign is_table = haddr[15:12] < 4'd3;
  assign is_local = (haddr[15:2] == ADDR_IRQ_STATUS) | (haddr[15:2] == ADDR_IRQ_ENABLE);

  always_comb begin
    is_mapped = is_table;
    if (haddr[15:8] == 8'h30) begin
      case (haddr[7:6])
        2'b00:   is_mapped = haddr[5:2] <= 4'hD;
        2'b01,
        2'b10:   is_mapped = haddr[5:2] < 4'd12;
        default: is_mapped = 1'b0;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Transfer control
  // --------------------------------------------------------------------------

  logic core_target;

  assign core_target = (hsize == 3'd2) & is_mapped & !is_local;

  // The core reset must stop a transfer at the first hclk edge after it
  // falls, so core_rst_fab_n asserts asynchronously. It is read by one
  // register for each decision, never by several at once, so a fall near an
  // edge cannot split them: core_refused answers a new core-side access with
  // the first cycle of ERROR, and core_done completes an acknowledged access
  // with OKAY. The state follows those registers, and the synchronized level
  // core_rst_level_n returns a waiting access to ERROR.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      core_refused <= 1'b0;
      core_done    <= 1'b0;
    end else begin
      core_refused <= accept & core_target & !core_rst_fab_n;
      core_done    <= (state == CORE_REQ) & ack_sync & !x_err & core_rst_fab_n;
    end
  end

  assign hreadyout = ready_reg | core_done;
  assign hresp     = resp_reg | core_refused;

  // The register outputs are high out of reset, so a transfer in the first
  // hclk cycle after hresetn rises is sampled and served.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state     <= READY;
      ready_reg <= 1'b1;
      resp_reg  <= 1'b0;
      x_req     <= 1'b0;
    end else begin
      case (state)
        READY,
        ERROR_2,
        CORE_DONE: begin
          resp_reg <= 1'b0;
          if (state == CORE_DONE && !core_done) begin
            state    <= ERROR_1;
            resp_reg <= 1'b1;
          end else if (accept) begin
            ready_reg <= 1'b0;
            if (hsize != 3'd2 || !is_mapped) begin
              state    <= ERROR_1;
              resp_reg <= 1'b1;
            end else if (is_local) begin
              state <= LOCAL;
            end else begin
              state <= CORE_DATA;
            end
          end else begin
            state     <= READY;
            ready_reg <= 1'b1;
          end
        end

        LOCAL: begin
          state     <= READY;
          ready_reg <= 1'b1;
        end

        ERROR_1: begin
          state     <= ERROR_2;
          ready_reg <= 1'b1;
        end

        // A new request waits until the acknowledge of the previous one has
        // fallen, because the four-phase handshake must return to idle first.
        CORE_DATA,
        CORE_WAIT: begin
          if (core_refused) begin
            state     <= ERROR_2;
            resp_reg  <= 1'b1;
            ready_reg <= 1'b1;
          end else if (!core_rst_level_n) begin
            state    <= ERROR_1;
            resp_reg <= 1'b1;
          end else if (!ack_sync) begin
            state <= CORE_REQ;
            x_req <= 1'b1;
          end else begin
            state <= CORE_WAIT;
          end
        end

        CORE_REQ: begin
          if (ack_sync) begin
            x_req <= 1'b0;
            if (x_err) begin
              state    <= ERROR_1;
              resp_reg <= 1'b1;
            end else begin
              state <= CORE_DONE;
            end
          end else if (!core_rst_level_n) begin
            state    <= ERROR_1;
            resp_reg <= 1'b1;
            x_req    <= 1'b0;
          end
        end

        default: begin
          state     <= READY;
          ready_reg <= 1'b1;
          resp_reg  <= 1'b0;
          x_req     <= 1'b0;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Address phase and crossing data
  // --------------------------------------------------------------------------

  // The address phase is held for the data phase. The command for the core is
  // loaded from it in CORE_DATA, with the write data, and x_req rises no
  // earlier, so the command is stable while x_req is high. hresetn holds the
  // state in READY, so the command cannot change while the core may still be
  // loading it, and it carries no reset.
  always_ff @(posedge hclk) begin
    if (accept) begin
      phase_addr  <= haddr[15:2];
      phase_write <= hwrite;
    end
    if (state == CORE_DATA) begin
      x_addr  <= phase_addr;
      x_write <= phase_write;
      x_wdata <= hwdata;
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hrdata <= '0;
    end else if (state == LOCAL) begin
      hrdata <= {31'd0, (phase_addr == ADDR_IRQ_STATUS) ? irq_status : irq_enable};
    end else if (state == CORE_REQ && ack_sync) begin
      hrdata <= x_rdata;
    end
  end

  // --------------------------------------------------------------------------
  // Interrupt
  // --------------------------------------------------------------------------

  logic done_event;
  logic status_clear;
  logic enable_write;

  assign done_event   = done_sync ^ done_prev;
  assign status_clear = (state == LOCAL) & phase_write & (phase_addr == ADDR_IRQ_STATUS) & hwdata[0];
  assign enable_write = (state == LOCAL) & phase_write & (phase_addr == ADDR_IRQ_ENABLE);

  // A frame-done event in the cycle of a clearing write wins, so no event is lost.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      done_prev  <= 1'b0;
      irq_status <= 1'b0;
      irq_enable <= 1'b0;
      irq        <= 1'b0;
    end else begin
      done_prev  <= done_sync;
      irq_status <= done_event | (irq_status & ~status_clear);
      if (enable_write) begin
        irq_enable <= hwdata[0];
      end
      irq        <= irq_status & irq_enable;
    end
  end

endmodule
