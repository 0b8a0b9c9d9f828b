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
  logic held;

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

  // Hold the reset until the other domain's copy of it has come back and gone again, so
  // that a short pulse cannot end here while the other side still runs on old FIFO pointers.
  always_ff @(posedge clk) begin
    returned <= acknowledge | (returned & ~reset_stage2);
    held <= reset_stage2 | (held & ~(returned & ~acknowledge));
  end

  // Register the reset at the root of its distribution, so the port's own path ends at this
  // flop and the logic and the handshake outputs see the reset from flops only. The raw port
  // replaces the synchronizer in test mode, so scan controls the reset directly.
  always_ff @(posedge clk) begin
    reset <= test_mode ? !reset_n : (reset_stage2 | held);
  end

endmodule
