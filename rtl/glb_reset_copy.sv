// Reset copy for the other clock domain

module glb_reset_copy (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset
);

  logic reset_stage1;
  logic reset_stage2;
  logic sync_stage1;
  logic sync_stage2;

  // catch even a short pulse
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      reset_stage1 <= 1'b1;
      reset_stage2 <= 1'b1;
    end else begin
      reset_stage1 <= 1'b0;
      reset_stage2 <= reset_stage1;
    end
  end

  // The domain that takes this copy keeps running, so its logic must see the reset rise on
  // a clock edge too. Two plain flops resynchronize the asynchronous assertion. The raw port
  // enters at the second flop in test mode, so it reaches the logic through a flop there too.
  always_ff @(posedge clk) begin
    sync_stage1 <= reset_stage2;
    sync_stage2 <= test_mode ? !reset_n : sync_stage1;
  end

  assign reset = sync_stage2;

endmodule
