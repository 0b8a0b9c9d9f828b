// Single-port RAM macro, 64 words of 256 bits

module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] memory [64];
  logic [255:0] unknown_word;
  logic         four_state;

  // A two-state simulator reads no X, so an undefined read returns the inverted old word there.
  assign unknown_word = 'x;
  assign four_state = ((^unknown_word) === 1'bx);

  // read or write on the clock edge with the enable
  always_ff @(posedge clk) begin
    if (four_state && (((^ce_in) === 1'bx) || (ce_in !== 1'b0 && (((^we_in) === 1'bx) || ((^addr_in) === 1'bx))))) begin
      rd_out <= 'x;
      if (we_in !== 1'b0) begin
        for (int word = 0; word < 64; word++) begin
          memory[word] <= 'x;
        end
      end
    end else if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        rd_out <= four_state ? 'x : ~memory[addr_in];
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
