module ifu_front
  import ifu_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_mode,

  input  logic          redir_valid,
  output logic          redir_ready,
  input  logic [43:2]   redir_pc,
  input  logic          redir_taken,
  input  logic [2:0]    redir_exit,
  input  logic [43:2]   redir_target,
  input  logic [2:0]    redir_b_exit,
  input  logic          redir_b_taken,

  input  logic          upd_valid,
  output logic          upd_ready,
  input  logic [43:2]   upd_index_pc,
  input  logic          upd_one_ahead,
  input  logic          upd_clear,
  input  logic [43:5]   upd_a_block,
  input  logic [2:0]    upd_a_start,
  input  logic [2:0]    upd_a_exit,
  input  logic          upd_a_taken,
  input  logic [43:5]   upd_b_block,
  input  logic [2:0]    upd_b_start,
  input  logic [2:0]    upd_b_exit,
  input  logic          upd_b_taken,

  output logic          rd_valid,
  output logic [255:0]  rd_a_data,
  output logic [255:0]  rd_b_data,
  output logic [43:5]   rd_a_block,
  output logic [2:0]    rd_a_start,
  output logic [2:0]    rd_a_exit,
  output logic          rd_a_taken,
  output logic [43:5]   rd_b_block,
  output logic [2:0]    rd_b_start,
  output logic [2:0]    rd_b_exit,
  output logic          rd_b_taken,
  output logic          flush,
  output logic          deliver_block,
  input  logic [4:0]    fq_free_count,

  output logic          refill_req_valid,
  output logic [43:6]   refill_req_addr,
  output logic          refill_req_id,
  input  logic          refill_req_credit,
  output logic          refill_rst_n,
  input  logic          refill_rsp_valid,
  input  logic          refill_rsp_id,
  input  logic          refill_rsp_beat,
  input  logic [255:0]  refill_rsp_data,

  input  logic          ctl_table_enable,
  input  logic          cmd_invalidate,
  output logic          invalidate_done,
  output logic          status_sweep_busy,
  output logic          status_mbist_active,
  output logic          status_replay_wait,
  output logic          ev_conflict,
  output logic          ev_miss,
  output logic          ev_protocol_error,

  input  logic          mbist_req,
  input  logic          mbist_sel,
  output logic          mbist_grant,
  input  logic          mbist_ce,
  input  logic          mbist_we,
  input  logic [7:0]    mbist_addr,
  input  logic          mbist_data,
  input  logic          mbist_check,
  input  logic          mbist_expect,
  input  logic          mbist_clear,
  input  logic          mbist_ce_short,
  input  logic          mbist_check_short,
  output logic [13:0]   mbist_fail
);

  // redirect and update ports
  logic                run_next;
  logic [PairBits-1:0] redirect_pair;
  logic                redirect_conflict;
  logic [KeyBits-1:0]  redirect_key;

  ifu_redirect_port u_redirect_port (
    .clk               (clk),
    .rst_n             (rst_n),
    .redir_valid       (redir_valid),
    .redir_ready       (redir_ready),
    .redir_pc          (redir_pc),
    .redir_taken       (redir_taken),
    .redir_exit        (redir_exit),
    .redir_target      (redir_target),
    .redir_b_exit      (redir_b_exit),
    .redir_b_taken     (redir_b_taken),
    .ready_next        (run_next),
    .redirect_valid    (flush),
    .redirect_pair     (redirect_pair),
    .redirect_conflict (redirect_conflict),
    .redirect_key      (redirect_key)
  );

  logic               update_pending;
  logic               update_overdue;
  logic [7:0]         update_row;
  logic [RowBits-1:0] update_data;
  logic               update_write;

  ifu_update_port u_update_port (
    .clk            (clk),
    .rst_n          (rst_n),
    .upd_valid      (upd_valid),
    .upd_ready      (upd_ready),
    .upd_index_pc   (upd_index_pc),
    .upd_one_ahead  (upd_one_ahead),
    .upd_clear      (upd_clear),
    .upd_a_block    (upd_a_block),
    .upd_a_start    (upd_a_start),
    .upd_a_exit     (upd_a_exit),
    .upd_a_taken    (upd_a_taken),
    .upd_b_block    (upd_b_block),
    .upd_b_start    (upd_b_start),
    .upd_b_exit     (upd_b_exit),
    .upd_b_taken    (upd_b_taken),
    .accept_enable  (run_next),
    .write_done     (update_write),
    .update_pending (update_pending),
    .update_overdue (update_overdue),
    .update_row     (update_row),
    .update_data    (update_data)
  );

  // stream control
  logic       run;
  logic       active;
  logic       load_redirect;
  logic       load_saved;
  logic       advance;
  logic       issue;
  logic       second_next;
  logic       table_read;
  logic       tag_read;
  logic       sweep_write;
  logic       sweep_tag_write;
  logic [7:0] sweep_row;
  logic       update_write_request;
  logic       fill_gnt;
  logic       capture_a_next;
  logic       capture_b_next;
  logic       read_final;
  logic       miss_valid;
  logic       miss_a_valid;
  logic       miss_b_valid;
  logic       discard_all;
  logic       pair_conflict;
  logic       ix_live;
  logic       hit_a;
  logic       hit_b;
  logic       fill_idle;
  logic       fill_req;

  ifu_front_control u_control (
    .clk                  (clk),
    .rst_n                (rst_n),
    .redirect_valid       (flush),
    .update_pending       (update_pending),
    .update_overdue       (update_overdue),
    .pair_conflict        (pair_conflict),
    .ix_live              (ix_live),
    .hit_a                (hit_a),
    .hit_b                (hit_b),
    .fq_free_count        (fq_free_count),
    .fill_idle            (fill_idle),
    .fill_req             (fill_req),
    .cmd_invalidate       (cmd_invalidate),
    .mbist_req            (mbist_req),
    .mbist_sel            (mbist_sel),
    .run                  (run),
    .active               (active),
    .run_next             (run_next),
    .load_redirect        (load_redirect),
    .load_saved           (load_saved),
    .advance              (advance),
    .issue                (issue),
    .second_next          (second_next),
    .table_read           (table_read),
    .tag_read             (tag_read),
    .sweep_write          (sweep_write),
    .sweep_tag_write      (sweep_tag_write),
    .sweep_row            (sweep_row),
    .update_write_request (update_write_request),
    .fill_gnt             (fill_gnt),
    .capture_a_next       (capture_a_next),
    .capture_b_next       (capture_b_next),
    .read_final           (read_final),
    .rd_valid             (rd_valid),
    .miss_valid           (miss_valid),
    .miss_a_valid         (miss_a_valid),
    .miss_b_valid         (miss_b_valid),
    .discard_all          (discard_all),
    .deliver_block        (deliver_block),
    .invalidate_done      (invalidate_done),
    .mbist_grant          (mbist_grant),
    .status_sweep_busy    (status_sweep_busy),
    .status_replay_wait   (status_replay_wait),
    .ev_conflict          (ev_conflict)
  );

  assign ev_miss             = miss_valid;
  assign status_mbist_active = mbist_req || mbist_sel;

  // pair predictor and target table
  logic [43:13]        pair_a_tag;
  logic [43:13]        pair_b_tag;
  logic [1:0]          pair_a_group;
  logic [1:0]          pair_b_group;
  logic [PairBits-1:0] pair_saved;
  logic [12:6]         next_a_set;
  logic [12:6]         next_b_set;
  logic [3:0]          group_read;
  logic [3:0]          group_use_b;
  logic [23:0]         group_set;

  ifu_pair_predictor u_predictor (
    .clk                  (clk),
    .rst_n                (rst_n),
    .test_mode            (test_mode),
    .run                  (run),
    .active               (active),
    .load_redirect        (load_redirect),
    .load_saved           (load_saved),
    .advance              (advance),
    .second_next          (second_next),
    .table_read           (table_read),
    .sweep_write          (sweep_write),
    .sweep_row            (sweep_row),
    .table_enable         (ctl_table_enable),
    .redirect_pair        (redirect_pair),
    .redirect_conflict    (redirect_conflict),
    .redirect_key         (redirect_key),
    .update_pending       (update_pending),
    .update_write_request (update_write_request),
    .update_row           (update_row),
    .update_data          (update_data),
    .update_write         (update_write),
    .pair_a_tag           (pair_a_tag),
    .pair_b_tag           (pair_b_tag),
    .pair_a_group         (pair_a_group),
    .pair_b_group         (pair_b_group),
    .pair_saved           (pair_saved),
    .pair_conflict        (pair_conflict),
    .next_a_set           (next_a_set),
    .next_b_set           (next_b_set),
    .ix_live              (ix_live),
    .group_read           (group_read),
    .group_use_b          (group_use_b),
    .group_set            (group_set),
    .mbist_sel            (mbist_sel),
    .mbist_ce             (mbist_ce),
    .mbist_we             (mbist_we),
    .mbist_addr           (mbist_addr),
    .mbist_data           (mbist_data),
    .mbist_check          (mbist_check),
    .mbist_expect         (mbist_expect),
    .mbist_clear          (mbist_clear),
    .mbist_fail           (mbist_fail[13:12])
  );

  logic [43:5] saved_a_block;
  logic [43:5] saved_b_block;

  assign saved_a_block = pair_saved[ABlockLsb+:39];
  assign saved_b_block = pair_saved[BBlockLsb+:39];

  // fill unit
  logic         fill_tag_ce;
  logic         fill_tag_we;
  logic [6:0]   fill_tag_set;
  logic         fill_tag_hi;
  logic [63:0]  fill_tag_wdata;
  logic         fill_data_we;
  logic         fill_data_pair;
  logic [7:0]   fill_data_row;
  logic [255:0] fill_data_beat0;
  logic [255:0] fill_data_beat1;
  logic [63:0]  tag_a_lo_rdata;
  logic [63:0]  tag_a_hi_rdata;

  ifu_fill u_fill (
    .clk               (clk),
    .rst_n             (rst_n),
    .miss_valid        (miss_valid),
    .miss_a_valid      (miss_a_valid),
    .miss_a_line       (saved_a_block[43:6]),
    .miss_b_valid      (miss_b_valid),
    .miss_b_line       (saved_b_block[43:6]),
    .discard_all       (discard_all),
    .fill_gnt          (fill_gnt),
    .tag_a_lo_rdata    (tag_a_lo_rdata),
    .tag_a_hi_rdata    (tag_a_hi_rdata),
    .fill_idle         (fill_idle),
    .fill_req          (fill_req),
    .fill_tag_ce       (fill_tag_ce),
    .fill_tag_we       (fill_tag_we),
    .fill_tag_set      (fill_tag_set),
    .fill_tag_hi       (fill_tag_hi),
    .fill_tag_wdata    (fill_tag_wdata),
    .fill_data_we      (fill_data_we),
    .fill_data_pair    (fill_data_pair),
    .fill_data_row     (fill_data_row),
    .fill_data_beat0   (fill_data_beat0),
    .fill_data_beat1   (fill_data_beat1),
    .ev_protocol_error (ev_protocol_error),
    .refill_req_valid  (refill_req_valid),
    .refill_req_addr   (refill_req_addr),
    .refill_req_id     (refill_req_id),
    .refill_req_credit (refill_req_credit),
    .refill_rst_n      (refill_rst_n),
    .refill_rsp_valid  (refill_rsp_valid),
    .refill_rsp_id     (refill_rsp_id),
    .refill_rsp_beat   (refill_rsp_beat),
    .refill_rsp_data   (refill_rsp_data)
  );

  // tag lookup
  logic [1:0] way_a;
  logic [1:0] way_b;

  ifu_tag_lookup u_tags (
    .clk            (clk),
    .test_mode      (test_mode),
    .tag_read       (tag_read),
    .next_a_set     (next_a_set),
    .next_b_set     (next_b_set),
    .a_tag          (pair_a_tag),
    .b_tag          (pair_b_tag),
    .hit_a          (hit_a),
    .hit_b          (hit_b),
    .way_a          (way_a),
    .way_b          (way_b),
    .sweep_write    (sweep_tag_write),
    .sweep_row      (sweep_row[6:0]),
    .fill_gnt       (fill_gnt),
    .fill_tag_ce    (fill_tag_ce),
    .fill_tag_we    (fill_tag_we),
    .fill_tag_set   (fill_tag_set),
    .fill_tag_hi    (fill_tag_hi),
    .fill_tag_wdata (fill_tag_wdata),
    .tag_a_lo_rdata (tag_a_lo_rdata),
    .tag_a_hi_rdata (tag_a_hi_rdata),
    .mbist_sel      (mbist_sel),
    .mbist_ce       (mbist_ce_short),
    .mbist_we       (mbist_we),
    .mbist_addr     (mbist_addr[6:0]),
    .mbist_data     (mbist_data),
    .mbist_check    (mbist_check_short),
    .mbist_expect   (mbist_expect),
    .mbist_clear    (mbist_clear),
    .mbist_fail     (mbist_fail[11:8])
  );

  // bank groups
  logic          fill_data_write;
  logic [1023:0] group_data;

  assign fill_data_write = fill_gnt && fill_data_we;

  ifu_bank_group #(
    .GROUP (2'd0)
  ) u_bank_group_0 (
    .clk             (clk),
    .test_mode       (test_mode),
    .issue           (issue),
    .read            (group_read[0]),
    .use_b           (group_use_b[0]),
    .row_set         (group_set[5:0]),
    .way_a           (way_a),
    .way_b           (way_b),
    .rdata           (group_data[255:0]),
    .fill_write      (fill_data_write),
    .fill_data_pair  (fill_data_pair),
    .fill_data_row   (fill_data_row),
    .fill_data_beat0 (fill_data_beat0),
    .fill_data_beat1 (fill_data_beat1),
    .mbist_sel       (mbist_sel),
    .mbist_ce        (mbist_ce),
    .mbist_we        (mbist_we),
    .mbist_addr      (mbist_addr),
    .mbist_data      (mbist_data),
    .mbist_check     (mbist_check),
    .mbist_expect    (mbist_expect),
    .mbist_clear     (mbist_clear),
    .mbist_fail      (mbist_fail[1:0])
  );

  ifu_bank_group #(
    .GROUP (2'd1)
  ) u_bank_group_1 (
    .clk             (clk),
    .test_mode       (test_mode),
    .issue           (issue),
    .read            (group_read[1]),
    .use_b           (group_use_b[1]),
    .row_set         (group_set[11:6]),
    .way_a           (way_a),
    .way_b           (way_b),
    .rdata           (group_data[511:256]),
    .fill_write      (fill_data_write),
    .fill_data_pair  (fill_data_pair),
    .fill_data_row   (fill_data_row),
    .fill_data_beat0 (fill_data_beat0),
    .fill_data_beat1 (fill_data_beat1),
    .mbist_sel       (mbist_sel),
    .mbist_ce        (mbist_ce),
    .mbist_we        (mbist_we),
    .mbist_addr      (mbist_addr),
    .mbist_data      (mbist_data),
    .mbist_check     (mbist_check),
    .mbist_expect    (mbist_expect),
    .mbist_clear     (mbist_clear),
    .mbist_fail      (mbist_fail[3:2])
  );

  ifu_bank_group #(
    .GROUP (2'd2)
  ) u_bank_group_2 (
    .clk             (clk),
    .test_mode       (test_mode),
    .issue           (issue),
    .read            (group_read[2]),
    .use_b           (group_use_b[2]),
    .row_set         (group_set[17:12]),
    .way_a           (way_a),
    .way_b           (way_b),
    .rdata           (group_data[767:512]),
    .fill_write      (fill_data_write),
    .fill_data_pair  (fill_data_pair),
    .fill_data_row   (fill_data_row),
    .fill_data_beat0 (fill_data_beat0),
    .fill_data_beat1 (fill_data_beat1),
    .mbist_sel       (mbist_sel),
    .mbist_ce        (mbist_ce),
    .mbist_we        (mbist_we),
    .mbist_addr      (mbist_addr),
    .mbist_data      (mbist_data),
    .mbist_check     (mbist_check),
    .mbist_expect    (mbist_expect),
    .mbist_clear     (mbist_clear),
    .mbist_fail      (mbist_fail[5:4])
  );

  ifu_bank_group #(
    .GROUP (2'd3)
  ) u_bank_group_3 (
    .clk             (clk),
    .test_mode       (test_mode),
    .issue           (issue),
    .read            (group_read[3]),
    .use_b           (group_use_b[3]),
    .row_set         (group_set[23:18]),
    .way_a           (way_a),
    .way_b           (way_b),
    .rdata           (group_data[1023:768]),
    .fill_write      (fill_data_write),
    .fill_data_pair  (fill_data_pair),
    .fill_data_row   (fill_data_row),
    .fill_data_beat0 (fill_data_beat0),
    .fill_data_beat1 (fill_data_beat1),
    .mbist_sel       (mbist_sel),
    .mbist_ce        (mbist_ce),
    .mbist_we        (mbist_we),
    .mbist_addr      (mbist_addr),
    .mbist_data      (mbist_data),
    .mbist_check     (mbist_check),
    .mbist_expect    (mbist_expect),
    .mbist_clear     (mbist_clear),
    .mbist_fail      (mbist_fail[7:6])
  );

  // read crossbar and port registers
  ifu_read_crossbar u_crossbar (
    .clk            (clk),
    .rst_n          (rst_n),
    .capture_a_next (capture_a_next),
    .capture_b_next (capture_b_next),
    .source_a_next  (pair_a_group),
    .source_b_next  (pair_b_group),
    .group_data     (group_data),
    .rd_a_data      (rd_a_data),
    .rd_b_data      (rd_b_data)
  );

  always_ff @(posedge clk) begin
    if (read_final) begin
      rd_a_block <= saved_a_block;
      rd_a_start <= pair_saved[AStartLsb+:3];
      rd_a_exit  <= pair_saved[AExitLsb+:3];
      rd_a_taken <= pair_saved[DescBits];
      rd_b_block <= saved_b_block;
      rd_b_start <= pair_saved[BStartLsb+:3];
      rd_b_exit  <= pair_saved[BExitLsb+:3];
      rd_b_taken <= pair_saved[0];
    end
  end

endmodule
