// Configuration registers

module glb_config
  import glb_pkg::*;
(
  input  logic                 clk,
  input  logic                 core_rst,

  // configuration packet leaving the I register
  input  logic                 pass_config,
  input  logic [1:0]           command,
  input  logic [39:0]          operand,

  output logic [LINE_BITS-1:0] base_line,
  output logic [31:0]          hash_seed,
  output logic                 prefetch_enable
);

  // Write at the edge where the packet leaves the I register, so that the group behind
  // it in the I register already computes with the new value.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      base_line <= '0;
    end else if (pass_config & (command == CMD_SET_BASE)) begin
      base_line <= operand[39:5];
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      hash_seed <= '0;
    end else if (pass_config & (command == CMD_SET_SEED)) begin
      hash_seed <= operand[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      prefetch_enable <= 1'b0;
    end else if (pass_config & (command == CMD_SET_PREFETCH)) begin
      prefetch_enable <= operand[0];
    end
  end

endmodule
