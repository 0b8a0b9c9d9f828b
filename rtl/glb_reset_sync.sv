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
  logic pending;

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
  // port, so a pulse that sets any of these flops always completes one full handshake. The
  // request is set by the port like the synchronizer, holds until the copy has come back and
  // the local reset has ended, and is raised again only once the copy has fallen. A reset seen
  // while the copy is still falling waits as pending for the next round.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      request <= 1'b1;
    end else begin
      request <= ((reset_stage2 | pending) & ~acknowledge) | (request & ~(acknowledge & ~reset_stage2));
    end
  end

  always_ff @(posedge clk) begin
    pending <= ((reset_stage2 & acknowledge) | (pending & acknowledge)) & ~request;
  end

  // Register the reset at the root of its distribution, so the port's own path ends at this
  // flop and the logic and the handshake outputs see the reset from flops only. The domain
  // stays in reset until the handshake is over. The raw port replaces all of this in test
  // mode, so scan controls the reset directly.
  always_ff @(posedge clk) begin
    reset <= test_mode ? !reset_n : (reset_stage2 | request | pending | acknowledge);
  end

endmodule
