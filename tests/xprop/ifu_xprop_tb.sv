`timescale 1ns/1ps

module ifu_xprop_tb;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         tck = 1'b0;
  logic         rst_n = 1'b1;
  logic         presetn = 1'b1;
  logic         trst_n = 1'b1;
  logic         redir_valid = 1'b0;
  logic         upd_valid = 1'b0;
  logic         dec_ready = 1'b0;
  logic         refill_req_credit = 1'b0;
  logic         refill_rsp_valid = 1'b0;
  logic         refill_rsp_id = 1'b0;
  logic         refill_rsp_beat = 1'b0;
  logic [255:0] refill_rsp_data = {8{32'h0000_0013}};
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic         jtag_tms = 1'b1;

  wire          redir_ready;
  wire          upd_ready;
  wire          dec_valid;
  wire [255:0]  dec_instr;
  wire [31:0]   dec_predecode;
  wire [3:0]    dec_count;
  wire [3:0]    dec_split;
  wire [43:2]   dec_pc;
  wire [43:2]   dec_target_pc;
  wire          dec_taken;
  wire          refill_req_valid;
  wire [43:6]   refill_req_addr;
  wire          refill_req_id;
  wire          refill_rst_n;
  wire [31:0]   apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire          jtag_tdo;
  wire          jtag_tdo_en;
  wire [15:0]   scan_out;

  always #0.625 clk = ~clk;
  always #5.0 pclk = ~pclk;
  always #10.0 tck = ~tck;

  ifu dut (
    .clk(clk),
    .rst_n(rst_n),
    .redir_valid(redir_valid),
    .redir_ready(redir_ready),
    .redir_pc(42'h0_0040_0100),
    .redir_taken(1'b0),
    .redir_exit(3'd7),
    .redir_target(42'h0),
    .redir_b_exit(3'd7),
    .redir_b_taken(1'b0),
    .upd_valid(upd_valid),
    .upd_ready(upd_ready),
    .upd_index_pc(42'h0_0080_0202),
    .upd_one_ahead(1'b0),
    .upd_clear(1'b0),
    .upd_a_block(39'h0_0010_0041),
    .upd_a_start(3'd0),
    .upd_a_exit(3'd7),
    .upd_a_taken(1'b0),
    .upd_b_block(39'h0_0010_0042),
    .upd_b_start(3'd0),
    .upd_b_exit(3'd7),
    .upd_b_taken(1'b0),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready),
    .dec_instr(dec_instr),
    .dec_predecode(dec_predecode),
    .dec_count(dec_count),
    .dec_split(dec_split),
    .dec_pc(dec_pc),
    .dec_target_pc(dec_target_pc),
    .dec_taken(dec_taken),
    .refill_req_valid(refill_req_valid),
    .refill_req_addr(refill_req_addr),
    .refill_req_id(refill_req_id),
    .refill_req_credit(refill_req_credit),
    .refill_rst_n(refill_rst_n),
    .refill_rsp_valid(refill_rsp_valid),
    .refill_rsp_id(refill_rsp_id),
    .refill_rsp_beat(refill_rsp_beat),
    .refill_rsp_data(refill_rsp_data),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(32'h0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .tck(tck),
    .trst_n(trst_n),
    .jtag_tms(jtag_tms),
    .jtag_tdi(1'b0),
    .jtag_tdo(jtag_tdo),
    .jtag_tdo_en(jtag_tdo_en),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'h0),
    .scan_out(scan_out)
  );

  wire [29:0] control = {redir_ready, upd_ready, dec_valid, dec_count, dec_split, dec_taken, refill_req_valid,
                         refill_req_id, refill_rst_n, apb_pready, apb_pslverr, jtag_tdo_en, scan_out};

  integer errors = 0;
  integer cycle = 0;
  bit     checking = 1'b0;

  // control outputs, once every domain has seen reset for a few of its edges
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (checking && ^control === 1'bx) begin
      errors = errors + 1;
      if (errors <= 5)
        $display("XPROP FAIL cycle %0d: redir_ready %b upd_ready %b dec_valid %b dec_count %b dec_split %b dec_taken %b refill_req_valid %b refill_req_id %b refill_rst_n %b apb_pready %b apb_pslverr %b jtag_tdo_en %b scan_out %b",
                 cycle, redir_ready, upd_ready, dec_valid, dec_count, dec_split, dec_taken, refill_req_valid,
                 refill_req_id, refill_rst_n, apb_pready, apb_pslverr, jtag_tdo_en, scan_out);
    end
  end

  // two credits, then both beats of each request ten cycles later
  integer credits_sent = 0;
  integer reply_at = -1;
  logic   reply_id = 1'b0;
  always @(negedge clk) begin
    refill_req_credit <= 1'b0;
    refill_rsp_valid <= 1'b0;
    if (refill_rst_n !== 1'b1) begin
      credits_sent = 0;
      reply_at = -1;
    end else begin
      if (credits_sent < 2) begin
        refill_req_credit <= 1'b1;
        credits_sent = credits_sent + 1;
      end
      if (refill_req_valid === 1'b1 && reply_at < 0) begin
        reply_at = cycle + 10;
        reply_id = refill_req_id;
      end
      if (reply_at >= 0 && cycle >= reply_at) begin
        refill_rsp_valid <= 1'b1;
        refill_rsp_id <= reply_id;
        refill_rsp_beat <= (cycle != reply_at);
        if (cycle != reply_at) begin
          reply_at = -1;
          credits_sent = 1;
        end
      end
    end
  end

  initial begin
    #1.0;
    rst_n = 1'b0;
    presetn = 1'b0;
    trst_n = 1'b0;
    repeat (40)
      @(posedge clk);
    checking = 1'b1;
    repeat (8)
      @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    presetn = 1'b1;
    trst_n = 1'b1;
    dec_ready = 1'b1;

    // redirect and update after the sweep
    repeat (400)
      @(posedge clk);
    #0.3;
    redir_valid = 1'b1;
    upd_valid = 1'b1;
    repeat (2)
      @(posedge clk);
    #0.3;
    redir_valid = 1'b0;
    upd_valid = 1'b0;

    // apb read of the identification register
    @(negedge pclk);
    apb_psel = 1'b1;
    @(negedge pclk);
    apb_penable = 1'b1;
    repeat (8)
      @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;

    // tap to Shift-DR and back
    @(negedge tck);
    jtag_tms = 1'b0;
    @(negedge tck);
    jtag_tms = 1'b1;
    @(negedge tck);
    jtag_tms = 1'b0;
    repeat (3)
      @(negedge tck);
    jtag_tms = 1'b1;
    repeat (2)
      @(negedge tck);
    jtag_tms = 1'b0;

    repeat (300)
      @(posedge clk);
    if (errors == 0)
      $display("XPROP PASS %0d cycles", cycle);
    else
      $display("XPROP FAIL %0d cycles with an unknown control output", errors);
    $finish;
  end

endmodule
