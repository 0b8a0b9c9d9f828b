// Reset synchronizer

module glb_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  input  logic acknowledge,
  output logic request,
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

  // The other domain's copy of this reset is raised from this request alone, never from the
  // port. The request follows the second stage, so a pulse that sets either stage flop always
  // completes one full handshake, and it holds until the copy has come back and the local reset
  // has ended. A reset seen again before the returned copy has fallen only keeps the domain in
  // reset for longer.
  always_ff @(posedge clk) begin
    request <= reset_stage2 | (request & ~acknowledge);
  end

  // Register the reset at the root of its distribution, so the port's own path ends at this
  // flop and the logic and the handshake outputs see the reset from flops only. The root takes
  // the reset from the request alone and never from the second stage, so only one flop samples
  // the stage and a runt cannot reset this domain without raising the copy. The domain stays in
  // reset until the handshake is over. The raw port replaces all of this in test mode, so scan
  // controls the reset directly.
  always_ff @(posedge clk) begin
    reset <= test_mode ? !reset_n : (request | acknowledge);
  end

endmodule
