// ============================================================================
// reset_sync.sv    Reset synchronizer, asynchronous assert
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic sync_stage1_reg;
  logic sync_stage2_reg;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      sync_stage1_reg <= 1'b0;
      sync_stage2_reg <= 1'b0;
    end else begin
      sync_stage1_reg <= 1'b1;
      sync_stage2_reg <= sync_stage1_reg;
    end
  end

  // The reset pin drives the domain directly in test mode so that scan
  // controls every asynchronous reset.
  assign rst_n_out = test_mode ? rst_n_in : sync_stage2_reg;

endmodule
