// ============================================================================
// bev_remap_table.sv    Remap node table in three 512x64 macros
// ============================================================================

module bev_remap_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        tbl_req,
  input  logic        tbl_write,
  input  logic [11:0] tbl_addr,
  input  logic [31:0] tbl_wdata,
  output logic        tbl_ack,
  output logic [31:0] tbl_rdata,
  input  logic        rd_en,
  input  logic [10:0] rd_addr,
  output logic        rd_valid,
  output logic [63:0] rd_data
);

  localparam int MACROS = 3;

  logic              host_pending;
  logic              host_issued;
  logic              host_write;
  logic [10:0]       host_word;
  logic              host_high;
  logic [31:0]       host_wdata;
  logic              host_issue;
  logic              host_read_stage1;
  logic              host_read_stage2;
  logic              host_read_stage3;
  logic              host_write_done;
  logic              read_last_cycle;
  logic              rd_en_last_cycle;

  logic [MACROS-1:0] macro_en;
  logic              macro_we;
  logic [8:0]        macro_addr;
  logic [63:0]       macro_wdata;
  logic [63:0]       macro_wmask;
  logic [63:0]       macro_rdata [MACROS];
  logic [MACROS-1:0] macro_rvalid;
  logic [63:0]       return_data;
  logic              return_valid;

  // --------------------------------------------------------------------------
  // Host request
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_pending <= 1'b0;
      host_issued  <= 1'b0;
    end else if (tbl_req && !host_pending) begin
      host_pending <= 1'b1;
      host_issued  <= 1'b0;
    end else if (host_write_done || host_read_stage3) begin
      host_pending <= 1'b0;
      host_issued  <= 1'b0;
    end else if (host_issue) begin
      host_issued <= 1'b1;
    end
  end

  // The command behind the macro pins carries no reset. A core reset during
  // an access then drops the enables with the address and data still held,
  // so it can reach no word but the addressed one.
  always_ff @(posedge clk) begin
    if (tbl_req && !host_pending) begin
      host_write <= tbl_write;
      host_word  <= tbl_addr[11:1];
      host_high  <= tbl_addr[0];
      host_wdata <= tbl_wdata;
    end
  end

  // The address generator never waits, so a host access takes a cycle in
  // which it does not read and that does not follow any read.
  assign host_issue = host_pending && !host_issued && !rd_en && !read_last_cycle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_last_cycle  <= 1'b0;
      rd_en_last_cycle <= 1'b0;
      host_read_stage1 <= 1'b0;
      host_read_stage2 <= 1'b0;
      host_read_stage3 <= 1'b0;
      host_write_done  <= 1'b0;
    end else begin
      read_last_cycle  <= rd_en || (host_issue && !host_write);
      rd_en_last_cycle <= rd_en;
      host_read_stage1 <= host_issue && !host_write;
      host_read_stage2 <= host_read_stage1;
      host_read_stage3 <= host_read_stage2;
      host_write_done  <= host_issue && host_write;
    end
  end

  // --------------------------------------------------------------------------
  // Macro access
  // --------------------------------------------------------------------------

  always_comb begin
    for (int i = 0; i < MACROS; i++) begin
      macro_en[i] = (rd_en && rd_addr[10:9] == 2'(i)) || (host_issue && host_word[10:9] == 2'(i));
    end
  end

  assign macro_we    = host_issue && host_write;
  assign macro_addr  = rd_en ? rd_addr[8:0] : host_word[8:0];
  assign macro_wdata = {host_wdata, host_wdata};
  assign macro_wmask = host_high ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  for (genvar i = 0; i < MACROS; i++) begin : g_macro
    sram_1p_512x64 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .en      (macro_en[i]),
      .we      (macro_we),
      .addr    (macro_addr),
      .wdata   (macro_wdata),
      .wmask   (macro_wmask),
      .rdata   (macro_rdata[i]),
      .rvalid  (macro_rvalid[i])
    );
  end

  // --------------------------------------------------------------------------
  // Read return
  // --------------------------------------------------------------------------

  always_comb begin
    return_data = '0;
    for (int i = 0; i < MACROS; i++) begin
      return_data = return_data | (macro_rdata[i] & {64{macro_rvalid[i]}});
    end
  end

  assign return_valid = |macro_rvalid;
  assign rd_valid     = return_valid && !host_read_stage3;
  assign rd_data      = return_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tbl_ack   <= 1'b0;
      tbl_rdata <= '0;
    end else begin
      tbl_ack <= host_write_done || host_read_stage3;
      if (host_read_stage3) begin
        tbl_rdata <= host_high ? return_data[63:32] : return_data[31:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read cadence
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rd_en_last_cycle) begin
      rd_en_every_second_cycle : assert (!rd_en);
    end
  end

endmodule
