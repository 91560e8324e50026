module ifu_tag_ram (
  input  logic           clk,
  input  logic           test_mode,

  input  logic           ce,
  input  logic           we,
  input  logic [6:0]     addr,
  input  logic [63:0]    wdata,
  output logic [63:0]    rdata,

  input  logic           mbist_sel,
  input  logic           mbist_ce,
  input  logic           mbist_we,
  input  logic [6:0]     mbist_addr,
  input  logic           mbist_data,
  input  logic           mbist_check,
  input  logic           mbist_expect,
  input  logic           mbist_clear,
  output logic           mbist_fail
);

  localparam int DataWidth = 64;
  localparam int ControlWidth = 7 + 2;

  logic                    macro_ce;
  logic                    macro_we;
  logic [6:0]              macro_addr;
  logic [DataWidth-1:0]    macro_wdata;
  logic [DataWidth-1:0]    macro_rdata;
  logic [ControlWidth-1:0] control;
  logic [DataWidth-1:0]    control_fold;
  logic [DataWidth-1:0]    bypass;
  logic                    bypass_clk;
  logic                    fail;

  // mbist input select
  assign macro_ce = mbist_sel ? mbist_ce : ce;
  assign macro_we = mbist_sel ? mbist_we : we;
  assign macro_addr = mbist_sel ? mbist_addr : addr;
  assign macro_wdata = mbist_sel ? {DataWidth{mbist_data}} : wdata;

  fakeram7_128x64 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (macro_wdata),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

  // sticky compare
  always_ff @(posedge clk) begin
    if (mbist_clear) begin
      fail <= 1'b0;
    end else if (mbist_check && macro_rdata != {DataWidth{mbist_expect}}) begin
      fail <= 1'b1;
    end
  end

  assign mbist_fail = fail;

  // test bypass
  // the register folds the macro's own inputs, after the MBIST select, so that the macro and the register load one
  // write bus and the placer has no second copy of it to run along the strip
  assign control = {macro_addr, macro_ce, macro_we};

  always_comb begin
    for (int i = 0; i < DataWidth; i++) begin
      control_fold[i] = control[i % ControlWidth];
    end
  end

  // the gate also opens on every functional access, because a gate held shut leaves the bypass unclocked and
  // untimed in the functional modes
  ifu_clock_gate u_bypass_gate (
    .clk       (clk),
    .enable    (ce),
    .test_mode (test_mode),
    .gclk      (bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    bypass <= macro_wdata ^ control_fold;
  end

  assign rdata = test_mode ? bypass : macro_rdata;

endmodule
