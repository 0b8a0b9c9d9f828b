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
  logic returned;
  logic awaiting;

  // Assert at once. Release two edges after the port, and only once the other domain's copy
  // of this reset has come back and gone again, so that a short pulse cannot end here while
  // the other side still runs on the old FIFO pointers.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      reset_stage1 <= 1'b1;
      reset_stage2 <= 1'b1;
      returned <= 1'b0;
      awaiting <= 1'b1;
    end else begin
      reset_stage1 <= 1'b0;
      reset_stage2 <= reset_stage1;
      if (acknowledge) begin
        returned <= 1'b1;
      end
      if (returned && !acknowledge && !reset_stage2) begin
        awaiting <= 1'b0;
      end
    end
  end

  // The raw port drives the reset in test mode, so scan controls it directly.
  assign reset = test_mode ? !reset_n : awaiting;

endmodule
