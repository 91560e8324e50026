module ifu_pair_fallback
  import ifu_pkg::*;
(
  input  logic [2:0]          a_start,
  input  logic [2:0]          a_exit,
  input  logic [43:5]         b_block,
  input  logic [2:0]          b_start,
  input  logic [2:0]          b_exit,
  output logic [PairBits-1:0] next_pair
);

  // cut when the live slots of A and B exceed eight
  logic [3:0] live_span;
  logic       cut;

  assign live_span = 4'(a_exit - a_start) + 4'(b_exit - b_start);
  assign cut       = live_span >= 4'd7;

  // first slot of B that the cut left out, b_start + 8 - live A
  logic [2:0] cut_start;

  assign cut_start = b_start + a_start + ~a_exit;

  logic [43:5] b_plus_one;
  logic [43:5] b_plus_two;
  logic [43:5] next_a_block;
  logic [2:0]  next_a_start;
  logic [43:5] next_b_block;

  assign b_plus_one   = b_block + 39'd1;
  assign b_plus_two   = b_block + 39'd2;
  assign next_a_block = cut ? b_block : b_plus_one;
  assign next_a_start = cut ? cut_start : 3'd0;
  assign next_b_block = cut ? b_plus_one : b_plus_two;

  // a taken branch in the cut part of B has no known target, so A runs to slot 7
  assign next_pair = {next_a_block, next_a_start, 3'd7, 1'b0, next_b_block, 3'd0, 3'd7, 1'b0};

endmodule
