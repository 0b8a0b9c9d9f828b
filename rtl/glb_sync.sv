// Two- or three-flop synchronizer

module glb_sync #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sync_stage1;
  logic [WIDTH-1:0] sync_stage2;

  // sample the foreign signal, then settle it
  always_ff @(posedge clk) begin
    if (reset) begin
      sync_stage1 <= '0;
      sync_stage2 <= '0;
    end else begin
      sync_stage1 <= d;
      sync_stage2 <= sync_stage1;
    end
  end

  if (STAGES == 3) begin : g_third
    logic [WIDTH-1:0] sync_stage3;

    // add one edge of delay
    always_ff @(posedge clk) begin
      if (reset) begin
        sync_stage3 <= '0;
      end else begin
        sync_stage3 <= sync_stage2;
      end
    end

    assign q = sync_stage3;
  end else begin : g_two
    assign q = sync_stage2;
  end

endmodule
