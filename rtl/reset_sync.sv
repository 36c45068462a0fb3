// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic first_stage;
  logic second_stage;

  // assert at once, release on the second rising edge
  always_ff @(posedge clk or negedge raw_rst_n) begin
    if (!raw_rst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Bypass the stages in test mode so that scan controls the reset directly.
  assign sync_rst_n = test_mode ? raw_rst_n : second_stage;

endmodule
