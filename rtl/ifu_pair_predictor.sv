module ifu_pair_predictor
  import ifu_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,

  input  logic                run,
  input  logic                active,
  input  logic                load_redirect,
  input  logic                load_saved,
  input  logic                advance,
  input  logic                second_next,
  input  logic                table_read,
  input  logic                sweep_write,
  input  logic [7:0]          sweep_row,
  input  logic                table_enable,

  input  logic [PairBits-1:0] redirect_pair,
  input  logic                redirect_conflict,
  input  logic [KeyBits-1:0]  redirect_key,

  input  logic                update_pending,
  input  logic                update_write_request,
  input  logic [7:0]          update_row,
  input  logic [RowBits-1:0]  update_data,
  output logic                update_write,

  output logic [43:13]        pair_a_tag,
  output logic [43:13]        pair_b_tag,
  output logic [1:0]          pair_a_group,
  output logic [1:0]          pair_b_group,
  output logic [PairBits-1:0] pair_saved,
  output logic                pair_conflict,
  output logic [12:6]         next_a_set,
  output logic [12:6]         next_b_set,
  output logic                ix_live,

  output logic [3:0]          group_read,
  output logic [3:0]          group_use_b,
  output logic [23:0]         group_set,

  input  logic                mbist_sel,
  input  logic                mbist_ce,
  input  logic                mbist_we,
  input  logic [7:0]          mbist_addr,
  input  logic                mbist_data,
  input  logic                mbist_check,
  input  logic                mbist_expect,
  input  logic                mbist_clear,
  output logic [1:0]          mbist_fail
);

  logic [PairBits-1:0] pair;

  assign pair_a_tag   = pair[ABlockLsb+8+:31];
  assign pair_b_tag   = pair[BBlockLsb+8+:31];
  assign pair_a_group = pair[ABlockLsb+:2];
  assign pair_b_group = pair[BBlockLsb+:2];

  // lookup keys
  logic [KeyBits-1:0] ix;
  logic [KeyBits-1:0] ix_saved;
  logic [KeyBits-1:0] ix_next;
  logic [KeyBits-1:0] key_one_ahead;
  logic [KeyBits-1:0] key_two_ahead;

  assign key_one_ahead = lookup_key(pair[ABlockLsb+:39], pair[AStartLsb+:3], 1'b1);
  assign key_two_ahead = lookup_key(pair[ABlockLsb+:39], pair[AStartLsb+:3], 1'b0);

  always_comb begin
    ix_next = ix;
    if (load_redirect) begin
      ix_next = redirect_key;
    end else if (!run) begin
      ix_next = key_one_ahead;
    end else if (load_saved) begin
      ix_next = ix_saved;
    end else if (advance) begin
      ix_next = key_two_ahead;
    end
  end

  // table row compare
  logic [RowBits-1:0]  row;
  logic [PairBits-1:0] entry_pair;
  logic                entry_conflict;
  logic                hit;


  assign entry_pair     = row[RowPairMsb:RowPairLsb];
  assign entry_conflict = entry_pair[ABlockLsb+:2] == entry_pair[BBlockLsb+:2];
  assign hit            = table_enable
                          && row[RowValid]
                          && (row[RowKind] == ix[0])
                          && (row[RowTagMsb:RowTagLsb] == ix[18:4])
                          && (row[RowStartMsb:RowStartLsb] == ix[3:1]);

  // next pair
  logic [PairBits-1:0] fallback_pair;
  logic [PairBits-1:0] next_pair;

  ifu_pair_fallback u_fallback (
    .a_start   (pair[AStartLsb+:3]),
    .a_exit    (pair[AExitLsb+:3]),
    .b_block   (pair[BBlockLsb+:39]),
    .b_start   (pair[BStartLsb+:3]),
    .b_exit    (pair[BExitLsb+:3]),
    .next_pair (fallback_pair)
  );

  always_comb begin
    next_pair = pair;
    if (load_redirect) begin
      next_pair = redirect_pair;
    end else if (load_saved) begin
      next_pair = pair_saved;
    end else if (advance) begin
      next_pair = hit ? entry_pair : fallback_pair;
    end
  end

  // block address bits 12:5
  logic [12:5] next_a_block;
  logic [12:5] next_b_block;

  assign next_a_block = next_pair[ABlockLsb+:8];
  assign next_b_block = next_pair[BBlockLsb+:8];
  assign next_a_set   = next_a_block[12:6];
  assign next_b_set   = next_b_block[12:6];

  // bank-group steering
  logic [1:0]  next_a_group;
  logic [1:0]  next_b_group;
  logic [3:0]  read_next;
  logic [3:0]  use_b_next;
  logic [23:0] set_next;

  assign next_a_group = next_a_block[6:5];
  assign next_b_group = next_b_block[6:5];

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      if (second_next) begin
        read_next[g]  = next_b_group == 2'(g);
        use_b_next[g] = 1'b1;
      end else begin
        read_next[g]  = (next_a_group == 2'(g)) || (next_b_group == 2'(g));
        use_b_next[g] = (next_b_group == 2'(g)) && (next_a_group != 2'(g));
      end
      set_next[6*g+:6] = use_b_next[g] ? next_b_block[12:7] : next_a_block[12:7];
    end
  end

  // table access
  logic               conflict_write;
  logic               table_ce;
  logic               table_we;
  logic [7:0]         table_addr;
  logic [RowBits-1:0] table_wdata;

  // a pair that conflicts holds the stream for one cycle, so the row read at the edge that loads it is never used
  assign conflict_write = active
                          && update_pending
                          && !update_write_request
                          && ((advance && !load_redirect && !load_saved && hit && entry_conflict)
                              || (load_redirect && redirect_conflict));
  assign update_write   = update_write_request || conflict_write;

  assign table_ce    = sweep_write || update_write || table_read;
  assign table_we    = sweep_write || update_write;
  assign table_addr  = sweep_write ? sweep_row : (update_write ? update_row : ix_next[KeyBits-1:KeyBits-8]);
  assign table_wdata = sweep_write ? '0 : update_data;

  ifu_target_ram u_target_ram_0 (
    .clk          (clk),
    .test_mode    (test_mode),
    .ce           (table_ce),
    .we           (table_we),
    .addr         (table_addr),
    .wdata        (table_wdata[63:0]),
    .rdata        (row[63:0]),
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

  ifu_target_ram u_target_ram_1 (
    .clk          (clk),
    .test_mode    (test_mode),
    .ce           (table_ce),
    .we           (table_we),
    .addr         (table_addr),
    .wdata        (table_wdata[127:64]),
    .rdata        (row[127:64]),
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

  // pair and key registers
  always_ff @(posedge clk) begin
    pair_saved    <= pair;
    pair_conflict <= next_a_group == next_b_group;
    ix            <= ix_next;
    ix_saved      <= ix;
    group_set     <= set_next;
  end

  // pair is reset although a redirect loads every bit, because synthesis folds its hold into the fallback
  // increment, and four-state netlist simulation then keeps an unknown bit after the first redirect
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair        <= '0;
      ix_live     <= 1'b0;
      group_read  <= 4'd0;
      group_use_b <= 4'd0;
    end else begin
      pair        <= next_pair;
      ix_live     <= table_read && !update_write;
      group_read  <= read_next;
      group_use_b <= use_b_next;
    end
  end

endmodule
