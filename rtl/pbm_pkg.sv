// Edson-PBM sizes and entry layout
package pbm_pkg;

  // sizing parameter, 1,536 to 2,560 cells a bank
  localparam int BANK_CELLS = 2048;

  localparam int BANKS = 4;
  localparam int IW = $clog2(BANK_CELLS);
  localparam int CW = 2 + IW;
  localparam int MACROS = BANK_CELLS / 256;
  localparam int MW = $clog2(MACROS);
  localparam int FW = $clog2(BANKS * BANK_CELLS + 1);

  // traffic fields
  localparam int QW = 9;
  localparam int PW = 6;
  localparam int LW = 6;
  localparam int BW = 8;
  localparam int KW = 7;
  localparam int TW = 4;
  localparam int COUNT_W = 14;

  // scan chains, balanced at about 800 flops a chain: 2 in a bank, 12 in the
  // tally, and at the top 4 of its own in clk and 1 in mgmt_clk after them
  localparam int BANK_CHAINS = 2;
  localparam int TALLY_CHAINS = 12;
  localparam int TOP_CHAINS = 25;

  // entry layout: next, eop, bytes, copies, then parity
  localparam int E_EOP = CW;
  localparam int E_BYTES = CW + 1;
  localparam int E_COPIES = CW + 1 + BW;
  localparam int E_PARITY = CW + 1 + BW + KW;
  localparam int PARITY_BITS = 32 - E_PARITY;

  // result sources
  localparam logic [1:0] SRC_TX0 = 2'd0;
  localparam logic [1:0] SRC_TX1 = 2'd1;
  localparam logic [1:0] SRC_RECLAIM = 2'd2;

  // parity bits of an entry; three at 13-bit pointers, two at 14
  function automatic logic [PARITY_BITS-1:0] entry_parity(
      input logic [CW-1:0] next,
      input logic eop,
      input logic [BW-1:0] bytes,
      input logic [KW-1:0] copies);
    logic [2:0] three;
    logic [1:0] two;
    three = {^copies, ^{eop, bytes}, ^next};
    two = {^{eop, bytes, copies}, ^next};
    if (PARITY_BITS == 3) begin
      return PARITY_BITS'(three);
    end
    return PARITY_BITS'(two);
  endfunction

  // build an entry with its parity
  function automatic logic [31:0] make_entry(
      input logic [CW-1:0] next,
      input logic eop,
      input logic [BW-1:0] bytes,
      input logic [KW-1:0] copies);
    return {entry_parity(next, eop, bytes, copies), copies, bytes, eop, next};
  endfunction

endpackage
