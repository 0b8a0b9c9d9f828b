// Reset copy for the other clock domain

module glb_reset_copy (
  input  logic clk,
  input  logic request,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset
);

  logic sync_stage1;
  logic sync_stage2;

  // The domain that takes this copy keeps running, so its logic sees the reset rise and fall on
  // its own clock edges. The copy follows the other domain's request through two plain flops.
  // The raw port enters at the second flop in test mode, so it reaches the logic through a flop
  // there too.
  always_ff @(posedge clk) begin
    sync_stage1 <= request;
    sync_stage2 <= test_mode ? !reset_n : sync_stage1;
  end

  assign reset = sync_stage2;

endmodule
