package ifu_pkg;

  // pair layout {a_block[43:5], a_start, a_exit, a_taken, b_block[43:5], b_start, b_exit, b_taken}
  localparam int DescBits = 46;
  localparam int PairBits = 2 * DescBits;

  localparam int ABlockLsb = DescBits + 7;
  localparam int AStartLsb = DescBits + 4;
  localparam int AExitLsb  = DescBits + 1;
  localparam int BBlockLsb = 7;
  localparam int BStartLsb = 4;
  localparam int BExitLsb  = 1;

  // target table row
  localparam int RowBits     = 128;
  localparam int RowValid    = 127;
  localparam int RowKind     = 126;
  localparam int RowTagMsb   = 125;
  localparam int RowTagLsb   = 111;
  localparam int RowPairMsb  = 109;
  localparam int RowPairLsb  = 18;
  localparam int RowStartMsb = 17;
  localparam int RowStartLsb = 15;

  // lookup key {index, partial tag, start slot, kind}
  localparam int KeyBits = 27;

  function automatic logic [2:0] normal_exit(
    input logic [2:0] start_slot,
    input logic [2:0] exit_slot,
    input logic       taken
  );
    logic [2:0] result;

    result = exit_slot;
    if (!taken) begin
      result = 3'd7;
    end else if (exit_slot < start_slot) begin
      result = start_slot;
    end
    return result;
  endfunction

  // the start slot is part of the key because two pairs can begin in one block (a loop's entry and its wrap)
  function automatic logic [7:0] table_index(
    input logic [28:5] block,
    input logic [2:0]  start_slot,
    input logic        one_ahead
  );
    return block[12:5] ^ block[20:13] ^ block[28:21] ^ {one_ahead, 4'd0, start_slot};
  endfunction

  function automatic logic [KeyBits-1:0] lookup_key(
    input logic [43:5] block,
    input logic [2:0]  start_slot,
    input logic        one_ahead
  );
    return {table_index(block[28:5], start_slot, one_ahead), block[43:29], start_slot, one_ahead};
  endfunction

endpackage
