// Registered reset stage of one region

// The core reset leaves its synchronizer on one leaf of the tree and is taken again here by a register on the
// region's own leaf, which stands beside the region's logic. Every region thus leaves reset on the same edge, one
// cycle after the synchronizer, and each reset net crosses only its own region in a cycle.
module reset_stage (
  input  logic clk,
  input  logic sync_rst_n,
  input  logic raw_rst_n,
  input  logic test_mode,
  output logic region_rst_n
);

  logic stage;

  // assert with the synchronizer, release on the next rising edge
  always_ff @(posedge clk or negedge sync_rst_n) begin
    if (!sync_rst_n) begin
      stage <= 1'b0;
    end else begin
      stage <= 1'b1;
    end
  end

  // Bypass the stage in test mode, as the synchronizer is bypassed, so that scan controls the reset directly.
  assign region_rst_n = test_mode ? raw_rst_n : stage;

endmodule
