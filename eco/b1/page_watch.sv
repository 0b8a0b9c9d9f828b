// Page-end lookups of a testbench run

module glb_page_watch;

  localparam int PAGE_LINE_BITS = 7;

  glb_port_digest digest ();

  logic [39:5] base_line = '0;
  logic enable = 1'b0;
  longint lanes = 0;
  longint groups = 0;

  // Follow the base and the prefetch enable from the packets accepted at the index port, and count the lanes of
  // lookups accepted with the enable set whose line is the last of its page. Such a lane is the only kind whose miss
  // B0 and B1 treat differently. A reset of the core clears both settings.
  always @(posedge digest.bench.core_clk) begin
    logic [39:0] address;
    logic [31:0] index;
    bit counted;
    if (digest.bench.idx_valid && digest.bench.idx_ready) begin
      if (digest.bench.idx_type) begin
        case (digest.bench.idx_index[1:0])
          2'd0: base_line = {digest.bench.idx_index[71:64], digest.bench.idx_index[63:37]};
          2'd2: enable = digest.bench.idx_index[32];
          default: ;
        endcase
      end else if (enable) begin
        counted = 1'b0;
        for (int lane = 0; lane < 8; lane++) begin
          index = digest.bench.idx_index[32 * lane +: 32];
          address = {base_line, 5'b0} + {6'b0, index, 2'b00};
          if (address[PAGE_LINE_BITS+4:5] == '1) begin
            lanes++;
            counted = 1'b1;
          end
        end
        groups += counted ? 1 : 0;
      end
    end
    if (!digest.bench.core_rst_n) begin
      base_line = '0;
      enable = 1'b0;
    end
  end

  final begin
    $display("PAGE END %0d lanes in %0d groups accepted with the prefetch enable set", lanes, groups);
  end

endmodule
