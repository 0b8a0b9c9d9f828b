// Miss request select

module glb_miss_request
  import glb_pkg::*;
(
  // clock and resets
  input  logic                                          clk,
  input  logic                                          core_rst,
  input  logic                                          fabric_rst_core,

  // read request offers from the banks
  input  logic [BANKS-1:0]                              request_valid,
  input  logic [BANKS-1:0][ENTRY_BITS-1:0]              request_entry,
  input  logic [BANKS-1:0][LINE_BITS-1:0]               request_line,
  output logic [BANKS-1:0]                              request_taken,

  // push into the read address FIFO
  output logic                                          ar_push_valid,
  input  logic                                          ar_push_ready,
  output logic [AXI_ID_BITS-1:0]                        ar_push_id,
  output logic [LINE_BITS-1:0]                          ar_push_line
);

  logic [BANK_BITS-1:0]   last_bank;
  logic [BANK_BITS-1:0]   bank;
  logic                   push;

  // pick round robin, starting after the bank served last
  always_comb begin
    logic [BANK_BITS-1:0] candidate;
    logic                 found;

    bank = '0;
    found = 1'b0;
    for (int step = 1; step <= BANKS; step++) begin
      candidate = last_bank + BANK_BITS'(step);
      if (~found & request_valid[candidate]) begin
        bank = candidate;
        found = 1'b1;
      end
    end
  end

  // Push no read while either domain is in reset: a fabric reset sends the requested
  // entries back to wait, and their reads go out again once it ends.
  assign ar_push_valid = (|request_valid) & ~core_rst & ~fabric_rst_core;
  assign ar_push_id = {bank, (AXI_ID_BITS - BANK_BITS)'(request_entry[bank])};
  assign ar_push_line = request_line[bank];
  assign push = ar_push_valid & ar_push_ready;

  always_comb begin
    request_taken = '0;
    request_taken[bank] = push;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      last_bank <= '0;
    end else if (push) begin
      last_bank <= bank;
    end
  end

endmodule
