// Register file macro, 64 words of 64 bits

module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [64];
  logic [63:0] unknown_word;
  logic        four_state;
  logic        collision;

  // A two-state simulator reads no X, so an undefined read returns the inverted old word there.
  assign unknown_word = 'x;
  assign four_state = ((^unknown_word) === 1'bx);

  // A read of the word being written in the same cycle is undefined.
  assign collision = wen_in && (waddr_in == raddr_in);

  // read on the clock edge with the enable
  always_ff @(posedge rclk) begin
    if (four_state && ((^ren_in) === 1'bx)) begin
      rdata_out <= 'x;
    end else if (ren_in) begin
      if (collision !== 1'b0) begin
        rdata_out <= four_state ? 'x : ~memory[raddr_in];
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

  // write the masked bits
  always_ff @(posedge wclk) begin
    if (four_state && (((^wen_in) === 1'bx) || (wen_in !== 1'b0 && ((^waddr_in) === 1'bx)))) begin
      for (int word = 0; word < 64; word++) begin
        memory[word] <= 'x;
      end
    end else if (wen_in) begin
      memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
    end
  end

endmodule
