// ============================================================================
// sram_1p_512x64.sv    Single-port 512x64 macro with read capture
// ============================================================================

module sram_1p_512x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        en,
  input  logic        we,
  input  logic  [8:0] addr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  output logic [63:0] rdata,
  output logic        rvalid
);

  logic        mem_enable;
  logic        mem_write;
  logic        mem_read;
  logic [63:0] mem_dout;
  logic        read_stage1;
  logic        read_stage2;

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------

  // Enables are forced low in scan shift so that shifted patterns never
  // reach the array.
  assign mem_enable = en & ~scan_en;
  assign mem_write  = mem_enable & we;
  assign mem_read   = mem_enable & ~we;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (mem_enable),
    .A_WEN       (mem_write),
    .A_REN       (mem_read),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (mem_dout),
    .A_BM        (wmask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // --------------------------------------------------------------------------
  // Read capture
  // --------------------------------------------------------------------------

  // The macro output settles about 6.4 ns after the read edge, too late for
  // the next edge. It is captured two edges after the read (multicycle path
  // of 2), which holds only if no access is made in the cycle after a read.
  always_ff @(posedge clk) begin
    read_stage1 <= mem_read;
    read_stage2 <= read_stage1;
    rvalid      <= read_stage2;
  end

  always_ff @(posedge clk) begin
    if (read_stage2)
      rdata <= mem_dout;
  end

  always_ff @(posedge clk) begin
    if (read_stage1 && !scan_en)
      no_access_after_read : assert (!en);
  end

endmodule
