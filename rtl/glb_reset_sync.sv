// Reset synchronizer

module glb_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  input  logic acknowledge,
  output logic reset
);

  logic reset_stage1;
  logic reset_stage2;
  logic awaiting;

  // assert at once, release after two edges
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      reset_stage1 <= 1'b1;
      reset_stage2 <= 1'b1;
      awaiting <= 1'b1;
    end else begin
      reset_stage1 <= 1'b0;
      reset_stage2 <= reset_stage1;
      if (acknowledge) begin
        awaiting <= 1'b0;
      end
    end
  end

  // Hold the reset until the other domain has taken its copy and let it go, so that a short
  // pulse cannot end here while the other side still runs on the old FIFO pointers.
  assign reset = test_mode ? !reset_n : (reset_stage2 | awaiting | acknowledge);

endmodule
