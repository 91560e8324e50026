`timescale 1ns/1ps

module ifu_scan_tb;

  // chain lengths, sixteen bits a chain with chain 0 lowest, and the chains whose output is inverted
  parameter logic [255:0] LENGTHS = '0;
  parameter logic [15:0] INVERTED = '0;
  parameter int MARGIN = 192;

  localparam int CHAINS = 16;

  logic        clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  // shift clocks, clk and pclk in phase at 100 MHz
  always #5.0 clk = ~clk;

  ifu dut (
    .clk(clk),
    .rst_n(1'b1),
    .redir_valid(1'b0),
    .redir_ready(),
    .redir_pc(42'h0),
    .redir_taken(1'b0),
    .redir_exit(3'd0),
    .redir_target(42'h0),
    .redir_b_exit(3'd0),
    .redir_b_taken(1'b0),
    .upd_valid(1'b0),
    .upd_ready(),
    .upd_index_pc(42'h0),
    .upd_one_ahead(1'b0),
    .upd_clear(1'b0),
    .upd_a_block(39'h0),
    .upd_a_start(3'd0),
    .upd_a_exit(3'd0),
    .upd_a_taken(1'b0),
    .upd_b_block(39'h0),
    .upd_b_start(3'd0),
    .upd_b_exit(3'd0),
    .upd_b_taken(1'b0),
    .dec_valid(),
    .dec_ready(1'b0),
    .dec_instr(),
    .dec_predecode(),
    .dec_count(),
    .dec_split(),
    .dec_pc(),
    .dec_target_pc(),
    .dec_taken(),
    .refill_req_valid(),
    .refill_req_addr(),
    .refill_req_id(),
    .refill_req_credit(1'b0),
    .refill_rst_n(),
    .refill_rsp_valid(1'b0),
    .refill_rsp_id(1'b0),
    .refill_rsp_beat(1'b0),
    .refill_rsp_data(256'h0),
    .pclk(clk),
    .presetn(1'b1),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'h0),
    .apb_pwdata(32'h0),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr(),
    .tck(1'b0),
    .trst_n(1'b0),
    .jtag_tms(1'b1),
    .jtag_tdi(1'b0),
    .jtag_tdo(),
    .jtag_tdo_en(),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int longest;
  int edges;
  int checked [CHAINS];
  int errors [CHAINS];
  int first_error [CHAINS];
  logic [8191:0] history [CHAINS];
  int failed_chains;

  // pattern of one chain
  // alternating bits, then a walking one in a zero field and a walking zero in a field of ones, each placed by the
  // chain index so that two crossed chains cannot both pass
  function automatic logic pattern(int chain, int position);
    if (position < 32)
      return position[0];
    if (position < 96)
      return position == 40 + chain;
    if (position < 160)
      return position != 104 + chain;
    return ~position[0];
  endfunction

  function automatic int length_of(int chain);
    return int'(LENGTHS[16 * chain +: 16]);
  endfunction

  // delay at which the recorded output carries the pattern, for a failing chain
  task automatic report_delay(int chain);
    for (int delay = 1; delay + MARGIN / 2 <= edges; delay++) begin
      for (int inverted = 0; inverted < 2; inverted++) begin
        bit same;
        same = 1'b1;
        for (int shifted = delay; shifted <= edges; shifted++)
          if (history[chain][shifted] !== (pattern(chain, shifted - delay) ^ inverted[0]))
            same = 1'b0;
        if (same) begin
          $display("SCAN FAIL chain %0d: output follows the %0s pattern after %0d shifts", chain,
                   inverted ? "inverted" : "true", delay);
          return;
        end
      end
    end
    $display("SCAN FAIL chain %0d: output follows the pattern at no delay", chain);
  endtask

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length_of(chain) > longest)
        longest = length_of(chain);
      checked[chain] = 0;
      errors[chain] = 0;
      first_error[chain] = -1;
    end
    if (longest == 0) begin
      $display("SCAN FAIL no chain lengths given");
      $finish;
    end
    edges = longest + MARGIN;
    if (edges > 8191) begin
      $display("SCAN FAIL chains of %0d cells are longer than this testbench records", longest);
      $finish;
    end

    // shift, driving and sampling between rising edges
    for (int shifted = 0; shifted <= edges; shifted++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int length;
        logic expected;
        length = length_of(chain);
        history[chain][shifted] = scan_out[chain];
        if (shifted >= length) begin
          expected = pattern(chain, shifted - length) ^ INVERTED[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (first_error[chain] < 0)
              first_error[chain] = shifted;
          end
        end
        scan_in[chain] = pattern(chain, shifted);
      end
    end

    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0 && checked[chain] >= MARGIN)
        $display("SCAN PASS chain %0d: %0d cells, %0d bits checked after %0d shifts", chain, length_of(chain),
                 checked[chain], length_of(chain));
      else begin
        failed_chains++;
        $display("SCAN FAIL chain %0d: %0d cells, %0d of %0d bits wrong, first after %0d shifts", chain,
                 length_of(chain), errors[chain], checked[chain], first_error[chain]);
        report_delay(chain);
      end
    end
    if (failed_chains == 0)
      $display("SCAN PASS all %0d chains, %0d shifts", CHAINS, edges);
    else
      $display("SCAN FAIL %0d of %0d chains", failed_chains, CHAINS);
    $finish;
  end

endmodule
