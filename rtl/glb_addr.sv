// Address stage

module glb_addr
  import glb_pkg::*;
(
  input  logic                                 clk,

  // I register and configuration
  input  logic                                 pass_lookup,
  input  logic [5:0]                           i_tag,
  input  logic [255:0]                         i_index,
  input  logic [LINE_BITS-1:0]                 base_line,
  input  logic [31:0]                          hash_seed,

  // A register
  output logic [GROUP_TAG_BITS-1:0]            a_tag,
  output logic [LANES-1:0][LINE_BITS-1:0]      a_line,
  output logic [LANES-1:0][WORD_BITS-1:0]      a_word,
  output logic [LANES-1:0][BANKS-1:0]          a_bank,
  output logic [LANES*(LANES-1)/2-1:0]         a_same_line,
  output logic [LANES*(LANES-1)/2-1:0]         a_same_bank
);

  localparam int PAIRS = LANES * (LANES - 1) / 2;

  // position of lane pair (low, high) in the pair vectors
  function automatic int pair_index(input int low, input int high);
    return low * (2 * LANES - low - 1) / 2 + (high - low - 1);
  endfunction

  logic [LANES-1:0][LINE_BITS-1:0]  line;
  logic [LANES-1:0][WORD_BITS-1:0]  word;
  logic [LANES-1:0][LINE_BITS-1:0]  hashed;
  logic [LANES-1:0][BANK_BITS-1:0]  bank_number;
  logic [LANES-1:0][BANKS-1:0]      bank;
  logic [PAIRS-1:0]                 same_line;
  logic [PAIRS-1:0]                 same_bank;

  // The base is line aligned, so the element address is the base line plus index[31:3]
  // above a word offset of index[2:0].
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [INDEX_BITS-1:0] index;

    assign index = i_index[INDEX_BITS*lane +: INDEX_BITS];

    // line and word
    assign line[lane] = base_line + LINE_BITS'(index[INDEX_BITS-1:WORD_BITS]);
    assign word[lane] = index[WORD_BITS-1:0];

    // fold the seeded line into two bits
    assign hashed[lane] = line[lane] ^ LINE_BITS'(hash_seed);

    always_comb begin
      bank_number[lane] = {1'b0, hashed[lane][LINE_BITS-1]};
      for (int slice = 0; slice < LINE_BITS / BANK_BITS; slice++) begin
        bank_number[lane] = bank_number[lane] ^ hashed[lane][BANK_BITS*slice +: BANK_BITS];
      end
    end

    // decode the bank
    always_comb begin
      for (int b = 0; b < BANKS; b++) begin
        bank[lane][b] = (bank_number[lane] == BANK_BITS'(b));
      end
    end
  end

  // Compare indices above the word offset. Two lanes share a line exactly when these
  // agree, which keeps the comparators off the adders.
  for (genvar low = 0; low < LANES - 1; low++) begin : g_low
    for (genvar high = low + 1; high < LANES; high++) begin : g_high
      assign same_line[pair_index(low, high)] = (i_index[INDEX_BITS*low + WORD_BITS +: INDEX_BITS - WORD_BITS] == i_index[INDEX_BITS*high + WORD_BITS +: INDEX_BITS - WORD_BITS]);
      assign same_bank[pair_index(low, high)] = (bank_number[low] == bank_number[high]);
    end
  end

  // load the A register
  always_ff @(posedge clk) begin
    if (pass_lookup) begin
      a_tag <= i_tag;
      a_line <= line;
      a_word <= word;
      a_bank <= bank;
      a_same_line <= same_line;
      a_same_bank <= same_bank;
    end
  end

endmodule
