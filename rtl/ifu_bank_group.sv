module ifu_bank_group #(
  parameter logic [1:0] GROUP = 2'd0
) (
  input  logic         clk,
  input  logic         test_mode,

  input  logic         issue,
  input  logic         read,
  input  logic         use_b,
  input  logic [5:0]   row_set,
  input  logic [1:0]   way_a,
  input  logic [1:0]   way_b,
  output logic [255:0] rdata,

  input  logic         fill_write,
  input  logic         fill_data_pair,
  input  logic [7:0]   fill_data_row,
  input  logic [255:0] fill_data_beat0,
  input  logic [255:0] fill_data_beat1,

  input  logic         mbist_sel,
  input  logic         mbist_ce,
  input  logic         mbist_we,
  input  logic [7:0]   mbist_addr,
  input  logic         mbist_data,
  input  logic         mbist_check,
  input  logic         mbist_expect,
  input  logic         mbist_clear,
  output logic [1:0]   mbist_fail
);

  logic         write;
  logic         ce;
  logic [1:0]   way;
  logic [7:0]   addr;
  logic [255:0] wdata;

  assign write = fill_write && (fill_data_pair == GROUP[1]);
  assign ce    = write || (issue && read);
  assign way   = use_b ? way_b : way_a;
  assign addr  = write ? fill_data_row : {row_set, way};
  assign wdata = GROUP[0] ? fill_data_beat1 : fill_data_beat0;

  ifu_data_ram u_ram_lo (
    .clk          (clk),
    .test_mode    (test_mode),
    .ce           (ce),
    .we           (write),
    .addr         (addr),
    .wdata        (wdata[127:0]),
    .rdata        (rdata[127:0]),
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

  ifu_data_ram u_ram_hi (
    .clk          (clk),
    .test_mode    (test_mode),
    .ce           (ce),
    .we           (write),
    .addr         (addr),
    .wdata        (wdata[255:128]),
    .rdata        (rdata[255:128]),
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

endmodule
