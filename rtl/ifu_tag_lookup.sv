module ifu_tag_lookup (
  input  logic         clk,
  input  logic         test_mode,

  input  logic         tag_read,
  input  logic [12:6]  next_a_set,
  input  logic [12:6]  next_b_set,
  input  logic [43:13] a_tag,
  input  logic [43:13] b_tag,
  output logic         hit_a,
  output logic         hit_b,
  output logic [1:0]   way_a,
  output logic [1:0]   way_b,

  input  logic         sweep_write,
  input  logic [6:0]   sweep_row,

  input  logic         fill_gnt,
  input  logic         fill_tag_ce,
  input  logic         fill_tag_we,
  input  logic [6:0]   fill_tag_set,
  input  logic         fill_tag_hi,
  input  logic [63:0]  fill_tag_wdata,
  output logic [63:0]  tag_a_lo_rdata,
  output logic [63:0]  tag_a_hi_rdata,

  input  logic         mbist_sel,
  input  logic         mbist_ce,
  input  logic         mbist_we,
  input  logic [6:0]   mbist_addr,
  input  logic         mbist_data,
  input  logic         mbist_check,
  input  logic         mbist_expect,
  input  logic         mbist_clear,
  output logic [3:0]   mbist_fail
);

  // macro controls
  logic        fill_write_lo;
  logic        fill_write_hi;
  logic        fill_read;
  logic        a_lo_ce;
  logic        a_hi_ce;
  logic        b_lo_ce;
  logic        b_hi_ce;
  logic        lo_we;
  logic        hi_we;
  logic [6:0]  other_addr;
  logic [6:0]  a_addr;
  logic [6:0]  b_addr;
  logic [63:0] wdata;

  assign fill_write_lo = fill_gnt && fill_tag_we && !fill_tag_hi;
  assign fill_write_hi = fill_gnt && fill_tag_we && fill_tag_hi;
  assign fill_read     = fill_gnt && fill_tag_ce && !fill_tag_we;

  assign a_lo_ce = tag_read || sweep_write || fill_read || fill_write_lo;
  assign a_hi_ce = tag_read || sweep_write || fill_read || fill_write_hi;
  assign b_lo_ce = tag_read || sweep_write || fill_write_lo;
  assign b_hi_ce = tag_read || sweep_write || fill_write_hi;
  assign lo_we   = sweep_write || fill_write_lo;
  assign hi_we   = sweep_write || fill_write_hi;

  // the lookup address arrives late, so it enters the last multiplexer
  assign other_addr = sweep_write ? sweep_row : fill_tag_set;
  assign a_addr     = tag_read ? next_a_set : other_addr;
  assign b_addr     = tag_read ? next_b_set : other_addr;
  assign wdata      = sweep_write ? 64'd0 : fill_tag_wdata;

  logic [63:0] b_lo_rdata;
  logic [63:0] b_hi_rdata;

  ifu_tag_ram u_tag_a_lo (
    .clk          (clk),
    .test_mode    (test_mode),
    .ce           (a_lo_ce),
    .we           (lo_we),
    .addr         (a_addr),
    .wdata        (wdata),
    .rdata        (tag_a_lo_rdata),
    .mbist_sel    (mbist_sel),
    .mbist_ce     (mbist_ce),
    .mbist_we     (mbist_we),
    .mbist_addr   (mbist_addr),
    .mbist_data   (mbist_data),
    .mbist_check  (mbist_check),
    .mbist_expect (mbist_expect),
    .mbist_clear  (mbist_clear),
    .mbist_fail   (mbist_fail[0])
  );

  ifu_tag_ram u_tag_a_hi (
    .clk          (clk),
    .test_mode    (test_mode),
    .ce           (a_hi_ce),
    .we           (hi_we),
    .addr         (a_addr),
    .wdata        (wdata),
    .rdata        (tag_a_hi_rdata),
    .mbist_sel    (mbist_sel),
    .mbist_ce     (mbist_ce),
    .mbist_we     (mbist_we),
    .mbist_addr   (mbist_addr),
    .mbist_data   (mbist_data),
    .mbist_check  (mbist_check),
    .mbist_expect (mbist_expect),
    .mbist_clear  (mbist_clear),
    .mbist_fail   (mbist_fail[1])
  );

  ifu_tag_ram u_tag_b_lo (
    .clk          (clk),
    .test_mode    (test_mode),
    .ce           (b_lo_ce),
    .we           (lo_we),
    .addr         (b_addr),
    .wdata        (wdata),
    .rdata        (b_lo_rdata),
    .mbist_sel    (mbist_sel),
    .mbist_ce     (mbist_ce),
    .mbist_we     (mbist_we),
    .mbist_addr   (mbist_addr),
    .mbist_data   (mbist_data),
    .mbist_check  (mbist_check),
    .mbist_expect (mbist_expect),
    .mbist_clear  (mbist_clear),
    .mbist_fail   (mbist_fail[2])
  );

  ifu_tag_ram u_tag_b_hi (
    .clk          (clk),
    .test_mode    (test_mode),
    .ce           (b_hi_ce),
    .we           (hi_we),
    .addr         (b_addr),
    .wdata        (wdata),
    .rdata        (b_hi_rdata),
    .mbist_sel    (mbist_sel),
    .mbist_ce     (mbist_ce),
    .mbist_we     (mbist_we),
    .mbist_addr   (mbist_addr),
    .mbist_data   (mbist_data),
    .mbist_check  (mbist_check),
    .mbist_expect (mbist_expect),
    .mbist_clear  (mbist_clear),
    .mbist_fail   (mbist_fail[3])
  );

  // way compare, {valid, tag} per 32-bit word
  logic [3:0] match_a;
  logic [3:0] match_b;

  assign match_a[0] = tag_a_lo_rdata[31:0] == {1'b1, a_tag};
  assign match_a[1] = tag_a_lo_rdata[63:32] == {1'b1, a_tag};
  assign match_a[2] = tag_a_hi_rdata[31:0] == {1'b1, a_tag};
  assign match_a[3] = tag_a_hi_rdata[63:32] == {1'b1, a_tag};
  assign match_b[0] = b_lo_rdata[31:0] == {1'b1, b_tag};
  assign match_b[1] = b_lo_rdata[63:32] == {1'b1, b_tag};
  assign match_b[2] = b_hi_rdata[31:0] == {1'b1, b_tag};
  assign match_b[3] = b_hi_rdata[63:32] == {1'b1, b_tag};

  assign hit_a = |match_a;
  assign hit_b = |match_b;
  assign way_a = {match_a[3] || match_a[2], match_a[3] || match_a[1]};
  assign way_b = {match_b[3] || match_b[2], match_b[3] || match_b[1]};

endmodule
