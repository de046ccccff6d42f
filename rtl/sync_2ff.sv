// ============================================================================
// sync_2ff.sv    Two-flop synchronizer for level signals
// ============================================================================

module sync_2ff #(
  parameter int WIDTH     = 1,
  parameter bit HAS_RESET = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sync_stage1_reg;
  logic [WIDTH-1:0] sync_stage2_reg;

  // Without a reset the flops follow their input through every reset, which
  // suits a level that must be right whenever its own domain leaves reset.
  if (HAS_RESET) begin : g_reset
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sync_stage1_reg <= '0;
        sync_stage2_reg <= '0;
      end else begin
        sync_stage1_reg <= d;
        sync_stage2_reg <= sync_stage1_reg;
      end
    end
  end else begin : g_free
    always_ff @(posedge clk) begin
      sync_stage1_reg <= d;
      sync_stage2_reg <= sync_stage1_reg;
    end
  end

  assign q = sync_stage2_reg;

endmodule
