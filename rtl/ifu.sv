module ifu #(
  parameter int FQ_DEPTH = 16
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         redir_valid,
  output logic         redir_ready,
  input  logic [43:2]  redir_pc,
  input  logic         redir_taken,
  input  logic [2:0]   redir_exit,
  input  logic [43:2]  redir_target,
  input  logic [2:0]   redir_b_exit,
  input  logic         redir_b_taken,

  input  logic         upd_valid,
  output logic         upd_ready,
  input  logic [43:2]  upd_index_pc,
  input  logic         upd_one_ahead,
  input  logic         upd_clear,
  input  logic [43:5]  upd_a_block,
  input  logic [2:0]   upd_a_start,
  input  logic [2:0]   upd_a_exit,
  input  logic         upd_a_taken,
  input  logic [43:5]  upd_b_block,
  input  logic [2:0]   upd_b_start,
  input  logic [2:0]   upd_b_exit,
  input  logic         upd_b_taken,

  output logic         dec_valid,
  input  logic         dec_ready,
  output logic [255:0] dec_instr,
  output logic [31:0]  dec_predecode,
  output logic [3:0]   dec_count,
  output logic [3:0]   dec_split,
  output logic [43:2]  dec_pc,
  output logic [43:2]  dec_target_pc,
  output logic         dec_taken,

  output logic         refill_req_valid,
  output logic [43:6]  refill_req_addr,
  output logic         refill_req_id,
  input  logic         refill_req_credit,
  output logic         refill_rst_n,
  input  logic         refill_rsp_valid,
  input  logic         refill_rsp_id,
  input  logic         refill_rsp_beat,
  input  logic [255:0] refill_rsp_data,

  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         tck,
  input  logic         trst_n,
  input  logic         jtag_tms,
  input  logic         jtag_tdi,
  output logic         jtag_tdo,
  output logic         jtag_tdo_en,

  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out
);

  // chains are stitched after placement
  assign scan_out = '0;

  // resets
  logic rst_core_n;
  logic rst_apb_n;

  ifu_reset_sync u_core_reset (
    .clk       (clk),
    .test_mode (test_mode),
    .rst_in    (rst_n),
    .rst_out   (rst_core_n)
  );

  ifu_reset_sync u_apb_reset (
    .clk       (pclk),
    .test_mode (test_mode),
    .rst_in    (presetn),
    .rst_out   (rst_apb_n)
  );

  // front to back
  logic         rd_valid;
  logic [255:0] rd_a_data;
  logic [255:0] rd_b_data;
  logic [43:5]  rd_a_block;
  logic [2:0]   rd_a_start;
  logic [2:0]   rd_a_exit;
  logic         rd_a_taken;
  logic [43:5]  rd_b_block;
  logic [2:0]   rd_b_start;
  logic [2:0]   rd_b_exit;
  logic         rd_b_taken;
  logic         flush;
  logic         deliver_block;
  logic [4:0]   fq_free_count;

  // control and status
  logic ctl_table_enable;
  logic cmd_invalidate;
  logic invalidate_done;
  logic status_sweep_busy;
  logic status_mbist_active;
  logic status_replay_wait;
  logic ev_group;
  logic ev_conflict;
  logic ev_miss;
  logic ev_protocol_error;

  // memory test
  logic        mbist_start;
  logic        mbist_start_sync;
  logic        mbist_req;
  logic        mbist_grant;
  logic        mbist_sel;
  logic        mbist_ce;
  logic        mbist_we;
  logic [7:0]  mbist_addr;
  logic        mbist_data;
  logic        mbist_check;
  logic        mbist_expect;
  logic        mbist_clear;
  logic        mbist_ce_short;
  logic        mbist_check_short;
  logic [13:0] mbist_fail;
  logic        mbist_done;
  logic        mbist_running;
  logic [13:0] mbist_fail_hold;
  logic        mbist_done_sync;
  logic        mbist_running_sync;
  logic        mbist_done_seen;

  ifu_front u_front (
    .clk                 (clk),
    .rst_n               (rst_core_n),
    .test_mode           (test_mode),
    .redir_valid         (redir_valid),
    .redir_ready         (redir_ready),
    .redir_pc            (redir_pc),
    .redir_taken         (redir_taken),
    .redir_exit          (redir_exit),
    .redir_target        (redir_target),
    .redir_b_exit        (redir_b_exit),
    .redir_b_taken       (redir_b_taken),
    .upd_valid           (upd_valid),
    .upd_ready           (upd_ready),
    .upd_index_pc        (upd_index_pc),
    .upd_one_ahead       (upd_one_ahead),
    .upd_clear           (upd_clear),
    .upd_a_block         (upd_a_block),
    .upd_a_start         (upd_a_start),
    .upd_a_exit          (upd_a_exit),
    .upd_a_taken         (upd_a_taken),
    .upd_b_block         (upd_b_block),
    .upd_b_start         (upd_b_start),
    .upd_b_exit          (upd_b_exit),
    .upd_b_taken         (upd_b_taken),
    .rd_valid            (rd_valid),
    .rd_a_data           (rd_a_data),
    .rd_b_data           (rd_b_data),
    .rd_a_block          (rd_a_block),
    .rd_a_start          (rd_a_start),
    .rd_a_exit           (rd_a_exit),
    .rd_a_taken          (rd_a_taken),
    .rd_b_block          (rd_b_block),
    .rd_b_start          (rd_b_start),
    .rd_b_exit           (rd_b_exit),
    .rd_b_taken          (rd_b_taken),
    .flush               (flush),
    .deliver_block       (deliver_block),
    .fq_free_count       (fq_free_count),
    .refill_req_valid    (refill_req_valid),
    .refill_req_addr     (refill_req_addr),
    .refill_req_id       (refill_req_id),
    .refill_req_credit   (refill_req_credit),
    .refill_rst_n        (refill_rst_n),
    .refill_rsp_valid    (refill_rsp_valid),
    .refill_rsp_id       (refill_rsp_id),
    .refill_rsp_beat     (refill_rsp_beat),
    .refill_rsp_data     (refill_rsp_data),
    .ctl_table_enable    (ctl_table_enable),
    .cmd_invalidate      (cmd_invalidate),
    .invalidate_done     (invalidate_done),
    .status_sweep_busy   (status_sweep_busy),
    .status_mbist_active (status_mbist_active),
    .status_replay_wait  (status_replay_wait),
    .ev_conflict         (ev_conflict),
    .ev_miss             (ev_miss),
    .ev_protocol_error   (ev_protocol_error),
    .mbist_req           (mbist_req),
    .mbist_sel           (mbist_sel),
    .mbist_grant         (mbist_grant),
    .mbist_ce            (mbist_ce),
    .mbist_we            (mbist_we),
    .mbist_addr          (mbist_addr),
    .mbist_data          (mbist_data),
    .mbist_check         (mbist_check),
    .mbist_expect        (mbist_expect),
    .mbist_clear         (mbist_clear),
    .mbist_ce_short      (mbist_ce_short),
    .mbist_check_short   (mbist_check_short),
    .mbist_fail          (mbist_fail)
  );

  // verilator lint_off UNUSEDSIGNAL
  logic group_delivered;
  // verilator lint_on UNUSEDSIGNAL

  ifu_back #(
    .FQ_DEPTH (FQ_DEPTH)
  ) u_back (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .test_mode       (test_mode),
    .rd_valid        (rd_valid),
    .rd_a_data       (rd_a_data),
    .rd_b_data       (rd_b_data),
    .rd_a_block      (rd_a_block),
    .rd_a_start      (rd_a_start),
    .rd_a_exit       (rd_a_exit),
    .rd_a_taken      (rd_a_taken),
    .rd_b_block      (rd_b_block),
    .rd_b_start      (rd_b_start),
    .rd_b_exit       (rd_b_exit),
    .rd_b_taken      (rd_b_taken),
    .flush           (flush),
    .deliver_block   (deliver_block),
    .fq_free_count   (fq_free_count),
    .group_delivered (group_delivered),
    .ev_group        (ev_group),
    .dec_valid       (dec_valid),
    .dec_ready       (dec_ready),
    .dec_instr       (dec_instr),
    .dec_predecode   (dec_predecode),
    .dec_count       (dec_count),
    .dec_split       (dec_split),
    .dec_pc          (dec_pc),
    .dec_target_pc   (dec_target_pc),
    .dec_taken       (dec_taken)
  );

  ifu_mbist u_mbist (
    .clk               (clk),
    .rst_n             (rst_core_n),
    .test_mode         (test_mode),
    .mbist_start_sync  (mbist_start_sync),
    .mbist_req         (mbist_req),
    .mbist_grant       (mbist_grant),
    .mbist_sel         (mbist_sel),
    .mbist_ce          (mbist_ce),
    .mbist_we          (mbist_we),
    .mbist_addr        (mbist_addr),
    .mbist_data        (mbist_data),
    .mbist_check       (mbist_check),
    .mbist_expect      (mbist_expect),
    .mbist_clear       (mbist_clear),
    .mbist_ce_short    (mbist_ce_short),
    .mbist_check_short (mbist_check_short),
    .mbist_fail        (mbist_fail),
    .mbist_done_seen   (mbist_done_seen),
    .mbist_done        (mbist_done),
    .mbist_running     (mbist_running),
    .mbist_fail_hold   (mbist_fail_hold)
  );

  // test access
  ifu_sync u_mbist_start_sync (
    .clk   (clk),
    .rst_n (rst_core_n),
    .d     (mbist_start),
    .q     (mbist_start_sync)
  );

  // the fail bits need no synchronizer, because they change only while the synchronized done is 0 (u_mbist waits
  // for its return to clk before it ends a run)
  // this synchronizer has no reset, so that trst_n stays a purely asynchronous reset
  ifu_sync #(
    .WIDTH (2)
  ) u_mbist_status_sync (
    .clk   (tck),
    .rst_n (1'b1),
    .d     ({mbist_running, mbist_done}),
    .q     ({mbist_running_sync, mbist_done_sync})
  );

  // the tap's synchronized done, back in clk; no reset, since after a core reset the tap can still show the old done
  ifu_sync u_mbist_done_seen_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (mbist_done_sync),
    .q     (mbist_done_seen)
  );

  ifu_tap u_tap (
    .tck                (tck),
    .trst_n             (trst_n),
    .jtag_tms           (jtag_tms),
    .jtag_tdi           (jtag_tdi),
    .jtag_tdo           (jtag_tdo),
    .jtag_tdo_en        (jtag_tdo_en),
    .mbist_start        (mbist_start),
    .mbist_done_sync    (mbist_done_sync),
    .mbist_running_sync (mbist_running_sync),
    .mbist_fail_hold    (mbist_fail_hold)
  );

  ifu_apb u_apb (
    .pclk                (pclk),
    .rst_apb_n           (rst_apb_n),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .clk                 (clk),
    .rst_core_n          (rst_core_n),
    .ctl_table_enable    (ctl_table_enable),
    .cmd_invalidate      (cmd_invalidate),
    .invalidate_done     (invalidate_done),
    .status_sweep_busy   (status_sweep_busy),
    .status_mbist_active (status_mbist_active),
    .status_replay_wait  (status_replay_wait),
    .ev_group            (ev_group),
    .ev_conflict         (ev_conflict),
    .ev_miss             (ev_miss),
    .ev_protocol_error   (ev_protocol_error)
  );

endmodule
