// ============================================================================
// bev_weights_fifo.sv    Side information of in-flight request beats
// ============================================================================

module bev_weights_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        holdoff,
  input  logic        wr_en,
  input  logic [95:0] wr_data,
  input  logic        fe_ret_valid,
  output logic        r0_valid,
  output logic [95:0] head,
  output logic        err_late,
  output logic        err_none
);

  localparam int MACROS = 3;

  logic [7:0]  wr_ptr;
  logic [7:0]  wr_ptr_next;
  logic [7:0]  rd_ptr;
  logic [7:0]  rd_ptr_next;
  logic [8:0]  outstanding;
  logic [8:0]  outstanding_up;
  logic [8:0]  outstanding_down;
  logic        outstanding_full;
  logic        can_accept;
  logic        accept;
  logic        drop;
  logic [7:0]  read_row;
  logic        bypass_hit;
  logic [95:0] bypass_data;
  logic [95:0] macro_dout;

  // --------------------------------------------------------------------------
  // Return acceptance
  // --------------------------------------------------------------------------

  assign can_accept = outstanding != 9'd0;
  assign accept     = fe_ret_valid && can_accept;
  assign drop       = fe_ret_valid && !holdoff && outstanding == 9'd0;

  // --------------------------------------------------------------------------
  // Pointers and outstanding count
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr      <= '0;
      wr_ptr_next <= 8'd1;
      rd_ptr      <= '0;
      rd_ptr_next <= 8'd1;
    end else begin
      if (wr_en) begin
        wr_ptr      <= wr_ptr_next;
        wr_ptr_next <= wr_ptr_next + 8'd1;
      end
      if (accept) begin
        rd_ptr      <= rd_ptr_next;
        rd_ptr_next <= rd_ptr_next + 8'd1;
      end
    end
  end

  // The count saturates so that a fetch engine that stops returning cannot
  // wrap it back into the legal range. Both neighbours of the count are
  // formed ahead of the late request and return strobes, which only select.
  assign outstanding_up   = outstanding == 9'd511 ? outstanding : outstanding + 9'd1;
  assign outstanding_down = outstanding - 9'd1;
  assign outstanding_full = outstanding >= 9'd256;

  // LATE stands for the count, so it is set in every cycle in which more than
  // 256 beats are outstanding, as well as at the request that takes it there.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
      err_late    <= 1'b0;
      err_none    <= 1'b0;
    end else begin
      case ({wr_en, accept})
        2'b10:   outstanding <= outstanding_up;
        2'b01:   outstanding <= outstanding_down;
        default: outstanding <= outstanding;
      endcase
      err_late <= (outstanding > 9'd256) || (wr_en && !accept && outstanding_full);
      err_none <= drop;
    end
  end

  // --------------------------------------------------------------------------
  // Entry storage
  // --------------------------------------------------------------------------

  // The head row is read in every cycle, ahead of the return that may take
  // it, so the row advances with the raw return valid through one mux.
  assign read_row = accept ? rd_ptr_next : rd_ptr;

  for (genvar i = 0; i < MACROS; i++) begin : g_macro
    sram_2p_256x32 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .wr_en   (wr_en),
      .wr_addr (wr_ptr),
      .wr_data (wr_data[32*i +: 32]),
      .rd_en   (1'b1),
      .rd_addr (read_row),
      .rd_data (macro_dout[32*i +: 32])
    );
  end

  // --------------------------------------------------------------------------
  // Same-row bypass
  // --------------------------------------------------------------------------

  // A row read in the edge that writes it returns stale data. This happens
  // for a return one cycle after its request (L = 1), so the written entry
  // is kept and replaces the macro output.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bypass_hit <= 1'b0;
    end else begin
      bypass_hit <= wr_en && read_row == wr_ptr;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_en) begin
      bypass_data <= wr_data;
    end
  end

  // --------------------------------------------------------------------------
  // Head register (R0)
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r0_valid <= 1'b0;
    end else begin
      r0_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    head <= bypass_hit ? bypass_data : macro_dout;
  end

endmodule
