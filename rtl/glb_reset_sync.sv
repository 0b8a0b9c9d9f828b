// Reset synchronizer

module glb_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset
);

  logic reset_stage1;
  logic reset_stage2;

  // assert at once, release after two edges
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      reset_stage1 <= 1'b1;
      reset_stage2 <= 1'b1;
    end else begin
      reset_stage1 <= 1'b0;
      reset_stage2 <= reset_stage1;
    end
  end

  // The raw port drives the reset in test mode, so scan controls it directly.
  assign reset = test_mode ? !reset_n : reset_stage2;

endmodule
