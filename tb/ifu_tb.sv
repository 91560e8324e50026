`timescale 1ns/1ps

module ifu_tb;

  import ifu_ref_model::*;

  localparam bit [31:0] APB_ID_VALUE = 32'h4346_0100;
  localparam bit [31:0] IDCODE_VALUE = 32'h1C1F_0A6F;
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CTRL = 12'h004;
  localparam bit [11:0] REG_CMD = 12'h008;
  localparam bit [11:0] REG_STATUS = 12'h00C;
  localparam bit [11:0] REG_GROUPS = 12'h010;
  localparam bit [11:0] REG_CONFLICTS = 12'h014;
  localparam bit [11:0] REG_MISSES = 12'h018;
  localparam bit [11:0] REG_PROTOCOL = 12'h01C;
  localparam bit [3:0] IR_IDCODE = 4'b0001;
  localparam bit [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam bit [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam bit [3:0] IR_BYPASS = 4'b1111;
  localparam int UPDATE_DEADLINE = 18;
  localparam int FORCED_WRITE_READY = 17;
  localparam int SWEEP_CYCLES = 256;
  localparam real TCK_PERIOD_NS = 20.0;
  localparam int RESET_PHASES = 16;
  // a redirect that meets one or two fill write bursts waits for them, so it is held to the worst latency
  // measured for that case and not to the eight cycles of a redirect with no fill
  localparam int BURST_REDIRECT_LATENCY = 18;

  // clocks and resets

  real  period_ns = 1.25;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always #5.0 pclk = ~pclk;

  // unit ports

  logic         redir_valid = 1'b0;
  logic         redir_ready;
  logic [43:2]  redir_pc = '0;
  logic         redir_taken = 1'b0;
  logic [2:0]   redir_exit = '0;
  logic [43:2]  redir_target = '0;
  logic [2:0]   redir_b_exit = '0;
  logic         redir_b_taken = 1'b0;
  logic         upd_valid = 1'b0;
  logic         upd_ready;
  logic [43:2]  upd_index_pc = '0;
  logic         upd_one_ahead = 1'b0;
  logic         upd_clear = 1'b0;
  logic [43:5]  upd_a_block = '0;
  logic [2:0]   upd_a_start = '0;
  logic [2:0]   upd_a_exit = '0;
  logic         upd_a_taken = 1'b0;
  logic [43:5]  upd_b_block = '0;
  logic [2:0]   upd_b_start = '0;
  logic [2:0]   upd_b_exit = '0;
  logic         upd_b_taken = 1'b0;
  logic         dec_valid;
  logic         dec_ready = 1'b0;
  logic [255:0] dec_instr;
  logic [31:0]  dec_predecode;
  logic [3:0]   dec_count;
  logic [3:0]   dec_split;
  logic [43:2]  dec_pc;
  logic [43:2]  dec_target_pc;
  logic         dec_taken;
  logic         refill_req_valid;
  logic [43:6]  refill_req_addr;
  logic         refill_req_id;
  logic         refill_req_credit;
  logic         refill_rst_n;
  logic         refill_rsp_valid;
  logic         refill_rsp_id;
  logic         refill_rsp_beat;
  logic [255:0] refill_rsp_data;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         tck;
  logic         trst_n;
  logic         jtag_tms;
  logic         jtag_tdi;
  logic         jtag_tdo;
  logic         jtag_tdo_en;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  ifu dut (
    .clk(clk),
    .rst_n(rst_n),
    .redir_valid(redir_valid),
    .redir_ready(redir_ready),
    .redir_pc(redir_pc),
    .redir_taken(redir_taken),
    .redir_exit(redir_exit),
    .redir_target(redir_target),
    .redir_b_exit(redir_b_exit),
    .redir_b_taken(redir_b_taken),
    .upd_valid(upd_valid),
    .upd_ready(upd_ready),
    .upd_index_pc(upd_index_pc),
    .upd_one_ahead(upd_one_ahead),
    .upd_clear(upd_clear),
    .upd_a_block(upd_a_block),
    .upd_a_start(upd_a_start),
    .upd_a_exit(upd_a_exit),
    .upd_a_taken(upd_a_taken),
    .upd_b_block(upd_b_block),
    .upd_b_start(upd_b_start),
    .upd_b_exit(upd_b_exit),
    .upd_b_taken(upd_b_taken),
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
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .tck(tck),
    .trst_n(trst_n),
    .jtag_tms(jtag_tms),
    .jtag_tdi(jtag_tdi),
    .jtag_tdo(jtag_tdo),
    .jtag_tdo_en(jtag_tdo_en),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  ifu_l2_model u_l2 (
    .clk(clk),
    .refill_rst_n(refill_rst_n),
    .req_valid(refill_req_valid),
    .req_addr(refill_req_addr),
    .req_id(refill_req_id),
    .req_credit(refill_req_credit),
    .rsp_valid(refill_rsp_valid),
    .rsp_id(refill_rsp_id),
    .rsp_beat(refill_rsp_beat),
    .rsp_data(refill_rsp_data)
  );

  ifu_apb_driver u_apb (
    .pclk(pclk),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .paddr(apb_paddr),
    .pwdata(apb_pwdata),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr)
  );

  ifu_jtag_driver u_jtag (
    .tck(tck),
    .trst_n(trst_n),
    .tms(jtag_tms),
    .tdi(jtag_tdi),
    .tdo(jtag_tdo),
    .tdo_en(jtag_tdo_en)
  );

  // run state

  string  test_name = "workload";
  int     seed = 1;
  int     errors = 0;
  longint cycle = 0;
  longint groups_total = 0;
  longint groups_since_clear = 0;
  longint conflict_groups = 0;
  longint redirects_accepted = 0;
  longint updates_accepted = 0;
  longint last_redirect_cycle = -100;
  longint last_transfer_cycle = -100;
  longint last_update_cycle = -100;
  longint last_update_ready_rise = -100;
  bit     previous_upd_ready = 1'b0;
  longint release_cycle = 0;
  int     latency_last = -1;
  bit     latency_armed = 1'b0;
  pair_t  latency_pair = '0;
  group_t latency_group = '0;
  int     fill_beats [2] = '{0, 0};
  longint fill_done_cycles [$];
  int     reset_low_edges = 0;
  int     redirect_wait = 0;
  int     update_wait = 0;
  int     update_wait_max = 0;
  bit     redirect_wait_check = 1'b0;
  bit     update_deadline_check = 1'b0;
  bit     sweep_check = 1'b0;
  int     ready_percent = 100;
  bit     ready_hold_low = 1'b0;
  bit     out_of_reset = 1'b0;
  bit     scoreboard_lost = 1'b0;
  bit     previous_stalled = 1'b0;
  group_t previous_group = '0;
  ifu_stream streams [$];
  int     table_enable_next = -1;

  // back end that checks every slot against the program and redirects on a difference
  bit        backend_enable = 1'b0;
  bit        backend_waiting = 1'b0;
  bit [43:2] backend_pc = '0;
  pair_t     backend_pairs [$];
  longint    backend_redirects = 0;
  longint    backend_retired = 0;
  bit        backend_action = 1'b0;
  bit [43:2] backend_redirect_pc = '0;
  bit        backend_has_update = 1'b0;
  update_t   backend_update = '0;
  int        backend_update_gap = 0;

  // reporting

  task automatic fail(input string message);
    $display("BENCH FAIL %s at %0t ns (cycle %0d)", message, $realtime, cycle);
    errors++;
    if (errors >= 8)
      finish_bench();
  endtask

  task automatic finish_bench();
    int total;
    total = errors + u_l2.errors + u_apb.errors + u_jtag.errors;
    $display("FIGURE cycles %0d", cycle);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in test %s", total, test_name);
    $finish;
  endtask

  function automatic string group_fields(group_t g);
    return $sformatf("%s instr %h predecode %h", group_text(g), g.instr, g.predecode);
  endfunction

  // scoreboard

  function automatic void reset_streams();
    ifu_stream fresh;
    fresh = new();
    streams.delete();
    streams.push_back(fresh);
    scoreboard_lost = 1'b0;
    table_enable_next = -1;
  endfunction

  function automatic void keep_unique(ref ifu_stream list[$]);
    ifu_stream unique_list [$];
    bit seen [string];
    foreach (list[position]) begin
      string key;
      key = list[position].signature();
      if (!seen.exists(key)) begin
        seen[key] = 1'b1;
        unique_list.push_back(list[position]);
      end
    end
    list = unique_list;
  endfunction

  // a new table enable applies from the next redirect, since queued groups were predicted before it
  function automatic void set_table_enable(bit enable);
    table_enable_next = int'(enable);
  endfunction

  // the sweep clears the table, and the stream restarts from a pair that the bench cannot see
  function automatic void note_sweep();
    foreach (streams[position]) begin
      if (streams[position].active) begin
        streams[position].sweep_pending = 1'b1;
        streams[position].sweep_window = 40;
      end else begin
        streams[position].clear_table();
      end
    end
  endfunction

  task automatic score_group(group_t seen);
    ifu_stream survivors [$];
    ifu_stream successors [$];
    group_t expected;
    if (scoreboard_lost)
      return;
    foreach (streams[position]) begin
      if (!streams[position].active)
        continue;
      expected = make_group(streams[position].current);
      if (expected == seen)
        survivors.push_back(streams[position]);
    end
    if (survivors.size() == 0) begin
      if (streams.size() > 0 && streams[0].active) begin
        expected = make_group(streams[0].current);
        fail($sformatf("group %0d differs (%0d candidates): expected %s pair %s, seen %s", groups_total,
                       streams.size(), group_fields(expected), pair_text(streams[0].current),
                       group_fields(seen)));
      end else begin
        fail($sformatf("group delivered with no stream running: %s", group_fields(seen)));
      end
      scoreboard_lost = 1'b1;
      return;
    end
    foreach (survivors[position])
      survivors[position].advance(successors);
    keep_unique(successors);
    if (successors.size() > 64)
      successors = successors[0:63];
    streams = successors;
  endtask

  // a sweep that the bench has announced may have run already, or may still be ahead
  function automatic void split_on_sweep();
    ifu_stream swept [$];
    foreach (streams[position]) begin
      if (streams[position].sweep_pending) begin
        ifu_stream other;
        other = streams[position].copy();
        other.sweep_pending = 1'b0;
        other.clear_table();
        swept.push_back(other);
      end
    end
    foreach (swept[position])
      streams.push_back(swept[position]);
  endfunction

  function automatic void score_redirect(pair_t pair_zero);
    if (streams.size() == 0)
      reset_streams();
    split_on_sweep();
    foreach (streams[position]) begin
      if (streams[position].pending_valid && cycle - streams[position].pending_cycle > UPDATE_DEADLINE)
        streams[position].commit();
      if (table_enable_next >= 0)
        streams[position].table_enable = table_enable_next[0];
      streams[position].start(pair_zero);
    end
    table_enable_next = -1;
    keep_unique(streams);
    scoreboard_lost = 1'b0;
  endfunction

  function automatic void score_update(update_t update);
    split_on_sweep();
    foreach (streams[position])
      streams[position].accept_update(update, cycle);
    keep_unique(streams);
  endfunction

  // monitor, sampled at the rising edge
  always @(posedge clk) begin
    group_t seen;
    bit transfer;
    pair_t pair_zero;
    update_t update;
    cycle++;

    if (rst_n === 1'b0) begin
      reset_low_edges++;
      if (reset_low_edges >= 2) begin
        if (redir_ready !== 1'b0 || upd_ready !== 1'b0 || dec_valid !== 1'b0)
          fail($sformatf("ports open in core reset: redir_ready %b upd_ready %b dec_valid %b", redir_ready,
                         upd_ready, dec_valid));
        if (refill_rst_n !== 1'b0)
          fail("refill_rst_n high in core reset");
      end
    end else begin
      if (reset_low_edges > 0)
        release_cycle = cycle;
      reset_low_edges = 0;
    end

    if (out_of_reset && rst_n === 1'b1) begin
      if ($isunknown({dec_valid, redir_ready, upd_ready, refill_req_valid, refill_rst_n}))
        fail("control output unknown");
      if (sweep_check && cycle - release_cycle < SWEEP_CYCLES - 6 && (redir_ready === 1'b1 || dec_valid === 1'b1))
        fail("redirect port open during the sweep after reset");
      if (dec_valid !== 1'b1 && {dec_count, dec_split, dec_taken} !== 9'b0)
        fail($sformatf("dec_count %h dec_split %h dec_taken %b with dec_valid %b", dec_count, dec_split, dec_taken,
                       dec_valid));
    end

    // refill entries completed, as the edges of their second beats
    if (refill_rst_n === 1'b1 && refill_req_valid === 1'b1)
      fill_beats[refill_req_id] = 0;
    if (refill_rst_n === 1'b1 && refill_rsp_valid === 1'b1) begin
      fill_beats[refill_rsp_id]++;
      if (fill_beats[refill_rsp_id] == 2)
        fill_done_cycles.push_back(cycle);
    end

    if (upd_ready === 1'b1 && !previous_upd_ready)
      last_update_ready_rise = cycle;
    previous_upd_ready = upd_ready === 1'b1;

    seen.instr = dec_instr;
    seen.predecode = dec_predecode;
    seen.count = dec_count;
    seen.split = dec_split;
    seen.pc = dec_pc;
    seen.target = dec_target_pc;
    seen.taken = dec_taken;
    transfer = dec_valid === 1'b1 && dec_ready === 1'b1 && rst_n === 1'b1;

    if (previous_stalled && dec_valid === 1'b1 && seen != previous_group)
      fail($sformatf("stalled group changed: was %s, now %s", group_text(previous_group), group_text(seen)));
    previous_stalled = dec_valid === 1'b1 && dec_ready === 1'b0;
    previous_group = seen;

    if (transfer) begin
      if (last_redirect_cycle == cycle - 1)
        fail("group transferred in the cycle after a redirect was accepted");
      groups_total++;
      groups_since_clear++;
      last_transfer_cycle = cycle;
      if (seen.target[6:5] == seen.pc[6:5])
        conflict_groups++;
      if (latency_armed) begin
        latency_last = int'(cycle - last_redirect_cycle);
        latency_group = seen;
        latency_armed = 1'b0;
      end
      score_group(seen);
      if (backend_enable)
        backend_observe(seen);
    end

    if (redir_valid === 1'b1 && redir_ready === 1'b1 && rst_n === 1'b1) begin
      if (redirect_wait_check && redirect_wait > 0)
        fail($sformatf("redirect waited %0d cycles", redirect_wait));
      redirect_wait = 0;
      redirects_accepted++;
      last_redirect_cycle = cycle;
      latency_armed = 1'b1;
      pair_zero = redirect_pair(redir_pc, redir_taken, redir_exit, redir_target, redir_b_exit, redir_b_taken);
      latency_pair = pair_zero;
      score_redirect(pair_zero);
      if (backend_enable)
        backend_restart(redir_pc);
    end else if (redir_valid === 1'b1) begin
      redirect_wait++;
    end

    if (upd_valid === 1'b1 && upd_ready === 1'b1 && rst_n === 1'b1) begin
      if (update_deadline_check && update_wait > UPDATE_DEADLINE)
        fail($sformatf("update waited %0d cycles", update_wait));
      if (update_wait > update_wait_max)
        update_wait_max = update_wait;
      update_wait = 0;
      updates_accepted++;
      last_update_cycle = cycle;
      update.index_pc = upd_index_pc;
      update.one_ahead = upd_one_ahead;
      update.clear = upd_clear;
      update.pair.a = {upd_a_block, upd_a_start, upd_a_exit, upd_a_taken};
      update.pair.b = {upd_b_block, upd_b_start, upd_b_exit, upd_b_taken};
      score_update(update);
    end else if (upd_valid === 1'b1) begin
      update_wait++;
    end
  end

  // decode readiness, changed away from the sampling edge
  always @(negedge clk) begin
    if (ready_hold_low)
      dec_ready <= 1'b0;
    else if (ready_percent >= 100)
      dec_ready <= 1'b1;
    else
      dec_ready <= int'($urandom_range(0, 99)) < ready_percent;
  end

  // back end model

  function automatic bit [43:2] slot_pc(group_t g, int slot);
    if (slot < int'(g.split))
      return g.pc + 42'(slot);
    return g.target + 42'(slot - int'(g.split));
  endfunction

  function automatic void backend_restart(bit [43:2] pc);
    backend_waiting = 1'b0;
    backend_pc = pc;
    backend_pairs.delete();
  endfunction

  function automatic void backend_observe(group_t g);
    int bad;
    int index;
    bit [43:2] start;
    if (backend_waiting)
      return;
    start = backend_pc;
    bad = -1;
    for (int slot = 0; slot < int'(g.count); slot++) begin
      if (slot_pc(g, slot) != backend_pc) begin
        bad = slot;
        break;
      end
      backend_pc = next_pc(backend_pc);
      backend_retired++;
    end
    if (bad < 0) begin
      backend_pairs.push_back(walk_pair(start));
      return;
    end
    index = backend_pairs.size();
    backend_has_update = index >= 1;
    if (index >= 1) begin
      backend_update.one_ahead = index == 1;
      backend_update.clear = 1'b0;
      backend_update.index_pc = (index == 1) ? start_pc(backend_pairs[0]) : start_pc(backend_pairs[index - 2]);
      backend_update.pair = walk_pair(start);
    end
    backend_redirect_pc = backend_pc;
    backend_redirects++;
    backend_waiting = 1'b1;
    backend_action = 1'b1;
  endfunction

  always @(negedge clk) begin
    if (backend_action) begin
      backend_action = 1'b0;
      fork
        begin
          if (backend_has_update)
            send_update(backend_update);
          repeat (backend_update_gap)
            @(negedge clk);
          send_pair_redirect(walk_pair(backend_redirect_pc));
        end
      join_none
    end
  end

  // core-side drivers

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic send_redirect(bit [43:2] pc, bit taken, bit [2:0] exit_slot, bit [43:2] target, bit [2:0] b_exit,
                               bit b_taken, int limit = 5000);
    longint previous_count;
    int waited;
    @(negedge clk);
    while (redir_valid === 1'b1)
      @(negedge clk);
    previous_count = redirects_accepted;
    redir_valid = 1'b1;
    redir_pc = pc;
    redir_taken = taken;
    redir_exit = exit_slot;
    redir_target = target;
    redir_b_exit = b_exit;
    redir_b_taken = b_taken;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (redirects_accepted == previous_count && waited < limit);
    if (redirects_accepted == previous_count)
      fail("redirect never accepted");
    redir_valid = 1'b0;
    redir_target = {$urandom(), $urandom()};
  endtask

  task automatic send_pair_redirect(pair_t p, int limit = 5000);
    send_redirect({p.a.block, p.a.start}, p.a.taken, p.a.exit_slot, {p.b.block, p.b.start}, p.b.exit_slot,
                  p.b.taken, limit);
  endtask

  // redirects accepted on consecutive edges from first_edge, one pair each
  task automatic redirects_from(longint first_edge, pair_t list[$]);
    longint previous_count;
    while (cycle < first_edge - 1)
      @(negedge clk);
    if (cycle != first_edge - 1)
      fail($sformatf("redirect for edge %0d offered late", first_edge));
    previous_count = redirects_accepted;
    foreach (list[position]) begin
      redir_valid = 1'b1;
      redir_pc = start_pc(list[position]);
      redir_taken = list[position].a.taken;
      redir_exit = list[position].a.exit_slot;
      redir_target = {list[position].b.block, list[position].b.start};
      redir_b_exit = list[position].b.exit_slot;
      redir_b_taken = list[position].b.taken;
      @(negedge clk);
    end
    redir_valid = 1'b0;
    if (redirects_accepted - previous_count != list.size() || last_redirect_cycle != first_edge + list.size() - 1)
      fail($sformatf("%0d of %0d redirects accepted from edge %0d, last at edge %0d", redirects_accepted -
                     previous_count, list.size(), first_edge, last_redirect_cycle));
  endtask

  task automatic check_update_deadline(string what);
    int waited;
    waited = 0;
    while (last_update_ready_rise <= last_update_cycle && waited < 100) begin
      @(posedge clk);
      waited++;
    end
    if (last_update_ready_rise <= last_update_cycle)
      fail($sformatf("%s: upd_ready still low 100 edges after acceptance", what));
    else if (last_update_ready_rise - last_update_cycle > FORCED_WRITE_READY)
      fail($sformatf("%s: upd_ready high again %0d edges after acceptance, expected %0d at the latest", what,
                     last_update_ready_rise - last_update_cycle, FORCED_WRITE_READY));
  endtask

  task automatic send_update(update_t u, int limit = 5000);
    longint previous_count;
    int waited;
    @(negedge clk);
    while (upd_valid === 1'b1)
      @(negedge clk);
    previous_count = updates_accepted;
    upd_valid = 1'b1;
    upd_index_pc = u.index_pc;
    upd_one_ahead = u.one_ahead;
    upd_clear = u.clear;
    {upd_a_block, upd_a_start, upd_a_exit, upd_a_taken} = u.pair.a;
    {upd_b_block, upd_b_start, upd_b_exit, upd_b_taken} = u.pair.b;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (updates_accepted == previous_count && waited < limit);
    if (updates_accepted == previous_count)
      fail("update never accepted");
    upd_valid = 1'b0;
  endtask

  // valid stays high from one update to the next
  task automatic send_updates_held(update_t list[$]);
    longint previous_count;
    int waited;
    @(negedge clk);
    foreach (list[position]) begin
      previous_count = updates_accepted;
      upd_valid = 1'b1;
      upd_index_pc = list[position].index_pc;
      upd_one_ahead = list[position].one_ahead;
      upd_clear = list[position].clear;
      {upd_a_block, upd_a_start, upd_a_exit, upd_a_taken} = list[position].pair.a;
      {upd_b_block, upd_b_start, upd_b_exit, upd_b_taken} = list[position].pair.b;
      waited = 0;
      do begin
        @(negedge clk);
        waited++;
      end while (updates_accepted == previous_count && waited < 200);
      if (updates_accepted == previous_count)
        fail("held update never accepted");
    end
    upd_valid = 1'b0;
  endtask

  function automatic bit [43:2] start_pc(pair_t p);
    return {p.a.block, p.a.start};
  endfunction

  function automatic update_t make_update(bit [43:2] key, bit one_ahead, pair_t p);
    update_t u;
    u.index_pc = key;
    u.one_ahead = one_ahead;
    u.clear = 1'b0;
    u.pair = p;
    return u;
  endfunction

  // a pair whose A and B are the two blocks of one line
  function automatic pair_t line_pair(bit [43:6] line, bit [2:0] start);
    pair_t p;
    p.a = normalise('{block: {line, 1'b0}, start: start, exit_slot: 3'd7, taken: 1'b0});
    p.b = sequential_desc({line, 1'b1});
    return p;
  endfunction

  task automatic wait_line_request(bit [43:6] line, int count, int limit, string what);
    int waited;
    waited = 0;
    while (u_l2.line_request_count(line) < count && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (u_l2.line_request_count(line) < count)
      fail($sformatf("%s: line %0h requested %0d times, expected %0d", what, {line, 6'b0},
                     u_l2.line_request_count(line), count));
  endtask

  task automatic wait_groups(longint count, int limit);
    longint target;
    int waited;
    target = groups_total + count;
    waited = 0;
    while (groups_total < target && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (groups_total < target)
      fail($sformatf("only %0d of %0d groups delivered in %0d cycles", count - (target - groups_total), count,
                     limit));
  endtask

  // decode held off, so the queue fills and no new miss goes out
  task automatic park(int limit);
    ready_hold_low = 1'b1;
    wait_l2_idle(limit);
  endtask

  task automatic wait_l2_idle(int limit);
    int waited;
    waited = 0;
    while (!u_l2.idle() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!u_l2.idle())
      fail("refills still outstanding");
  endtask

  task automatic wait_ready(int limit);
    int waited;
    waited = 0;
    while (redir_ready !== 1'b1 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (redir_ready !== 1'b1)
      fail($sformatf("redir_ready still low after %0d cycles", limit));
  endtask

  // apb tasks

  task automatic apb_read(bit [11:0] addr, output bit [31:0] data);
    bit slverr;
    u_apb.read(addr, data, slverr);
    if (slverr)
      fail($sformatf("apb read of %0h answered with pslverr", addr));
  endtask

  task automatic apb_write(bit [11:0] addr, bit [31:0] data);
    bit slverr;
    u_apb.write(addr, data, slverr);
    if (slverr)
      fail($sformatf("apb write of %0h answered with pslverr", addr));
  endtask

  task automatic apb_expect(bit [11:0] addr, bit [31:0] mask, bit [31:0] value, string what);
    bit [31:0] data;
    apb_read(addr, data);
    if ((data & mask) != value)
      fail($sformatf("%s: register %0h reads %0h, expected %0h under mask %0h", what, addr, data, value, mask));
  endtask

  // groups counter against the bench's own count, with decode stopped
  task automatic check_group_counter();
    bit [31:0] data;
    ready_hold_low = 1'b1;
    wait_cycles(4);
    apb_read(REG_GROUPS, data);
    if (data != 32'(groups_since_clear))
      fail($sformatf("GROUPS reads %0d, %0d groups were delivered", data, groups_since_clear));
    ready_hold_low = 1'b0;
  endtask

  task automatic check_no_protocol_error();
    apb_expect(REG_PROTOCOL, 32'hffff_ffff, 32'h0, "protocol errors");
    apb_expect(REG_STATUS, 32'h1, 32'h0, "protocol error status");
  endtask

  // jtag tasks

  task automatic jtag_read_idcode(string when);
    bit [63:0] data;
    bit [3:0] captured;
    u_jtag.scan_ir(IR_IDCODE, captured);
    if (captured != 4'b0101)
      fail($sformatf("instruction capture %b %s", captured, when));
    u_jtag.scan_dr(32, 64'h0, data);
    if (data[31:0] != IDCODE_VALUE)
      fail($sformatf("IDCODE %h %s", data[31:0], when));
  endtask

  // the instruction register resets to IDCODE, so the data scan starts on the first edge
  task automatic jtag_idcode_from_reset(string when);
    bit [63:0] data;
    u_jtag.scan_dr(32, 64'h0, data);
    if (data[31:0] != IDCODE_VALUE)
      fail($sformatf("IDCODE %h %s", data[31:0], when));
  endtask

  task automatic mbist_status(output bit done, output bit running, output bit [13:0] fails);
    bit [63:0] data;
    bit [3:0] captured;
    u_jtag.scan_ir(IR_MBIST_STATUS, captured);
    u_jtag.scan_dr(16, 64'h0, data);
    done = data[0];
    running = data[1];
    fails = data[15:2];
  endtask

  task automatic mbist_start(bit level);
    bit [63:0] data;
    bit [3:0] captured;
    u_jtag.scan_ir(IR_MBIST_CTRL, captured);
    u_jtag.scan_dr(1, {63'b0, level}, data);
  endtask

  task automatic mbist_wait_done(output bit [13:0] fails);
    bit done;
    bit running;
    int polls;
    bit seen_running;
    polls = 0;
    seen_running = 1'b0;
    do begin
      #(500.0);
      mbist_status(done, running, fails);
      seen_running |= running;
      polls++;
    end while (!done && polls < 40);
    if (!done)
      fail("MBIST never finished");
    if (running)
      fail("MBIST running and done together");
    if (!seen_running && polls == 1)
      fail("MBIST finished previous_count the first poll");
  endtask

  // programs

  bit [43:5] region_base = 39'h0;
  bit [43:6] spare_line_next = 38'h0;

  function automatic bit [43:5] random_block(int span);
    return region_base + 39'($urandom_range(0, span - 1));
  endfunction

  // random pair in the region, B follows A unless A is taken
  function automatic pair_t random_pair(int span);
    pair_t p;
    p.a.block = random_block(span);
    p.a.start = 3'($urandom_range(0, 7));
    p.a.taken = 1'($urandom_range(0, 1));
    p.a.exit_slot = 3'($urandom_range(int'(p.a.start), 7));
    p.b.block = p.a.taken ? random_block(span) : p.a.block + 39'd1;
    p.b.start = p.a.taken ? 3'($urandom_range(0, 7)) : 3'd0;
    p.b.taken = 1'($urandom_range(0, 1));
    p.b.exit_slot = 3'($urandom_range(int'(p.b.start), 7));
    p.a = normalise(p.a);
    p.b = normalise(p.b);
    return p;
  endfunction

  // a cycle of pairs, each taking a branch from A to B and from B to the next A. Blocks come from one
  // aligned stretch of 256 blocks, so no set holds more than one line. A blocks keep offset bit 7 clear
  // and no two pairs share offset ^ start, so every two-ahead and one-ahead row of the loop is distinct.
  pair_t loop_pairs [$];

  function automatic void build_loop(int count, int conflict_every, bit [43:5] base);
    bit [7:0] offsets [$];
    bit used [256];
    bit row_used [128];
    bit [43:5] a_block [$];
    bit [43:5] b_block [$];
    bit [2:0] a_start [$];
    bit [2:0] a_exit [$];
    bit [2:0] b_start [$];
    bit [2:0] b_exit [$];
    foreach (used[position])
      used[position] = 1'b0;
    foreach (row_used[position])
      row_used[position] = 1'b0;
    clear_program();
    loop_pairs.delete();
    for (int position = 0; position < count; position++) begin
      bit [7:0] a_offset;
      bit [7:0] b_offset;
      bit conflict;
      int live_a;
      int live_b;
      bit [2:0] start;
      conflict = conflict_every > 0 && position % conflict_every == conflict_every - 1;
      live_a = $urandom_range(1, 7);
      do begin
        a_offset = 8'($urandom_range(0, 127));
        start = 3'($urandom_range(0, 8 - live_a));
      end while (used[a_offset] || row_used[a_offset[6:0] ^ {4'b0, start}]);
      used[a_offset] = 1'b1;
      row_used[a_offset[6:0] ^ {4'b0, start}] = 1'b1;
      do begin
        b_offset = 8'($urandom_range(0, 255));
      end while (used[b_offset] || (b_offset[1:0] == a_offset[1:0]) != conflict);
      used[b_offset] = 1'b1;
      live_b = $urandom_range(1, 8 - live_a);
      a_block.push_back(base + 39'(a_offset));
      b_block.push_back(base + 39'(b_offset));
      a_start.push_back(start);
      a_exit.push_back(a_start[position] + 3'(live_a - 1));
      b_start.push_back(3'($urandom_range(0, 8 - live_b)));
      b_exit.push_back(b_start[position] + 3'(live_b - 1));
    end
    for (int position = 0; position < count; position++) begin
      int following;
      pair_t p;
      following = (position + 1) % count;
      set_branch({a_block[position], a_exit[position]}, {b_block[position], b_start[position]});
      set_branch({b_block[position], b_exit[position]}, {a_block[following], a_start[following]});
      p.a = '{block: a_block[position], start: a_start[position], exit_slot: a_exit[position], taken: 1'b1};
      p.b = '{block: b_block[position], start: b_start[position], exit_slot: b_exit[position], taken: 1'b1};
      loop_pairs.push_back(p);
    end
    foreach (loop_pairs[position])
      if (walk_pair(start_pc(loop_pairs[position])) != loop_pairs[position]) begin
        $display("BENCH FAIL loop builder: pair %0d does not follow the program", position);
        errors++;
      end
  endfunction

  function automatic bit loop_row(bit [7:0] row);
    foreach (loop_pairs[position])
      if (table_index(start_pc(loop_pairs[position]), 1'b0) == row)
        return 1'b1;
    return loop_pairs.size() > 0 && table_index(start_pc(loop_pairs[0]), 1'b1) == row;
  endfunction

  // a two-ahead key on a row that no pair of the loop reads, of either kind
  function automatic bit [43:2] spare_key();
    bit [43:2] key;
    bit clash;
    do begin
      key = {region_base + 39'h1_0000 + 39'($urandom_range(0, 4095)), 3'($urandom_range(0, 7))};
      clash = 1'b0;
      foreach (loop_pairs[position])
        for (int kind = 0; kind < 2; kind++)
          if (table_index(start_pc(loop_pairs[position]), kind[0]) == table_index(key, 1'b0))
            clash = 1'b1;
    end while (clash);
    return key;
  endfunction

  // a line from which four sequential lines share no set with the loop, so their fills evict none of its lines
  function automatic bit [43:6] spare_line(bit [43:6] first);
    bit [43:6] line;
    bit clash;
    line = first;
    do begin
      clash = 1'b0;
      foreach (loop_pairs[position])
        for (int step = 0; step < 4; step++)
          if (7'(line + 38'(step)) == loop_pairs[position].a.block[12:6]
              || 7'(line + 38'(step)) == loop_pairs[position].b.block[12:6])
            clash = 1'b1;
      if (clash)
        line = line + 38'd4;
    end while (clash);
    return line;
  endfunction

  task automatic train_loop();
    int count;
    count = loop_pairs.size();
    for (int position = 0; position < count; position++)
      send_update(make_update(start_pc(loop_pairs[position]), 1'b0, loop_pairs[(position + 2) % count]));
    send_update(make_update(start_pc(loop_pairs[0]), 1'b1, loop_pairs[1 % count]));
  endtask

  task automatic start_loop(int laps);
    send_pair_redirect(loop_pairs[0]);
    wait_groups(longint'(laps) * loop_pairs.size(), 400 * laps * loop_pairs.size() + 2000);
  endtask

  // groups per 1000 cycles over a window
  task automatic measure_rate(int window, output int rate, output longint groups);
    longint previous_count;
    previous_count = groups_total;
    wait_cycles(window);
    groups = groups_total - previous_count;
    rate = int'(groups * 1000 / window);
  endtask

  // resets

  task automatic core_reset(int low_cycles);
    @(negedge clk);
    rst_n = 1'b0;
    reset_streams();
    groups_since_clear = 0;
    backend_waiting = 1'b0;
    repeat (low_cycles)
      @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset(int low_cycles);
    @(negedge pclk);
    presetn = 1'b0;
    repeat (low_cycles)
      @(negedge pclk);
    presetn = 1'b1;
  endtask

  task automatic initial_reset();
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (8)
      @(negedge clk);
    u_jtag.pulse_trst(20.0);
    @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    reset_streams();
    wait_ready(2000);
    out_of_reset = 1'b1;
  endtask

  // the first group of the last redirect, with its latency, checked against the model
  task automatic check_redirect_latency(int limit, string what, output int latency);
    int waited;
    waited = 0;
    while (latency_armed && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    latency = latency_last;
    if (latency_armed) begin
      fail($sformatf("%s: no group within 200 cycles of the redirect", what));
      latency = 200;
    end else if (latency_group != make_group(latency_pair)) begin
      fail($sformatf("%s: first group %s, expected %s", what, group_fields(latency_group),
                     group_fields(make_group(latency_pair))));
    end
    if (latency > limit)
      fail($sformatf("%s: redirect latency %0d cycles, limit %0d", what, latency, limit));
  endtask

  // a line of a set that no loop block uses, so that its fill never evicts the loop
  function automatic bit [43:6] free_set_line();
    bit loop_set [128];
    foreach (loop_set[set_index])
      loop_set[set_index] = 1'b0;
    foreach (loop_pairs[position]) begin
      loop_set[loop_pairs[position].a.block[12:6]] = 1'b1;
      loop_set[loop_pairs[position].b.block[12:6]] = 1'b1;
    end
    do
      spare_line_next++;
    while (loop_set[spare_line_next[12:6]]);
    return spare_line_next;
  endfunction

  // a pair that misses on one line, or on two when A is taken, trained to continue into the loop
  task automatic train_missing_pair(bit two_lines, output pair_t missing);
    bit [43:6] first_line;
    bit [43:6] second_line;
    first_line = free_set_line();
    second_line = free_set_line();
    for (int start = 0; start < 8; start++) begin
      if (two_lines) begin
        missing.a = normalise('{block: {first_line, 1'b0}, start: 3'(start), exit_slot: 3'd6, taken: 1'b1});
        missing.b = normalise('{block: {second_line, 1'b1}, start: 3'd2, exit_slot: 3'd7, taken: 1'b0});
      end else begin
        missing = line_pair(first_line, 3'(start));
      end
      if (!loop_row(table_index(start_pc(missing), 1'b0)) && !loop_row(table_index(start_pc(missing), 1'b1)))
        break;
    end
    send_update(make_update(start_pc(missing), 1'b1, loop_pairs[0]));
    send_update(make_update(start_pc(missing), 1'b0, loop_pairs[1]));
  endtask

  // a redirect to the running loop, accepted a set number of edges after the second beat of the first fill. The
  // L2 sends each line's beats in consecutive cycles, the first line's 20 cycles after its request.
  task automatic burst_redirect(bit two_lines, int second_delay, int after_beat, string what, output int latency);
    pair_t missing;
    longint requests_before;
    longint request_edge;
    int waited;
    train_missing_pair(two_lines, missing);
    wait_l2_idle(2000);
    wait_cycles(16);

    u_l2.beat_order = 1;
    u_l2.beat_gap_min = 1;
    u_l2.beat_gap_max = 1;
    u_l2.next_latencies = two_lines ? '{20, second_delay} : '{20};
    fill_done_cycles.delete();
    requests_before = u_l2.requests;
    send_pair_redirect(missing);
    waited = 0;
    while (u_l2.requests == requests_before && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    if (u_l2.requests == requests_before)
      fail($sformatf("%s: no refill request for the missing pair", what));
    request_edge = cycle;

    // valid rises at the next falling edge, so the redirect is sent two edges before the accepting one
    while (cycle < request_edge + 21 + after_beat - 2)
      @(negedge clk);
    send_pair_redirect(loop_pairs[0]);
    check_redirect_latency(BURST_REDIRECT_LATENCY, what, latency);

    wait_l2_idle(2000);
    if (fill_done_cycles.size() != (two_lines ? 2 : 1))
      fail($sformatf("%s: %0d fills completed", what, fill_done_cycles.size()));
    else
      $display("%s: redirect accepted at second beat + %0d, first group at accept + %0d", what,
               last_redirect_cycle - fill_done_cycles[0], latency);
    u_l2.next_latencies.delete();
    u_l2.beat_order = 0;
    u_l2.beat_gap_min = 1;
    u_l2.beat_gap_max = 4;
  endtask

  // tests

  task automatic test_workload();
    int rate;
    longint groups;
    longint requests_before;
    int latency_worst;
    int burst_latency;
    region_base = 39'h0_0123_4500;
    build_loop(16, 0, region_base);
    train_loop();
    redirect_wait_check = 1'b1;
    start_loop(3);
    latency_worst = 0;
    for (int trial = 0; trial < 4; trial++) begin
      send_pair_redirect(loop_pairs[0]);
      wait_cycles(40);
      if (latency_last > latency_worst)
        latency_worst = latency_last;
    end
    send_pair_redirect(loop_pairs[0]);
    wait_cycles(64);
    requests_before = u_l2.requests;
    measure_rate(2400, rate, groups);
    if (u_l2.requests != requests_before)
      fail("refill requests during the measured window");
    if (rate < 1000)
      fail($sformatf("sustained rate %0d groups per 1000 cycles (%0d groups in 2400 cycles)", rate, groups));
    if (latency_worst > 8 || latency_worst < 1)
      fail($sformatf("redirect latency %0d cycles", latency_worst));

    // worst redirects against fill write bursts, after the measured window
    spare_line_next = region_base[43:6] + 38'h4000;
    burst_redirect(1'b0, 0, 2, "one fill burst", burst_latency);
    if (burst_latency > latency_worst)
      latency_worst = burst_latency;
    burst_redirect(1'b1, 25, 1, "two fill bursts", burst_latency);
    if (burst_latency > latency_worst)
      latency_worst = burst_latency;
    $display("FIGURE groups_per_kcycle %0d", rate);
    $display("FIGURE redirect_latency_cycles %0d", latency_worst);
    check_group_counter();
    check_no_protocol_error();
  endtask

  task automatic test_conflict();
    int rate;
    int expected;
    longint groups;
    bit [31:0] conflicts;
    region_base = 39'h0_0200_0000;
    build_loop(12, 2, region_base);
    train_loop();
    redirect_wait_check = 1'b1;
    start_loop(3);
    send_pair_redirect(loop_pairs[0]);
    wait_cycles(40);
    measure_rate(2400, rate, groups);
    expected = 1000 * 12 / 18;
    $display("conflict stream: %0d groups per 1000 cycles, %0d expected", rate, expected);
    if (rate < expected - 5 || rate > expected + 5)
      fail($sformatf("conflict stream rate %0d, expected %0d", rate, expected));
    build_loop(8, 1, region_base + 39'h100);
    train_loop();
    ready_percent = 70;
    start_loop(4);
    for (int burst = 0; burst < 12; burst++) begin
      wait_cycles($urandom_range(3, 20));
      ready_hold_low = 1'b1;
      wait_cycles(5);
      ready_hold_low = 1'b0;
    end
    ready_percent = 100;
    wait_cycles(100);
    ready_hold_low = 1'b1;
    wait_cycles(40);
    apb_read(REG_CONFLICTS, conflicts);
    if (conflicts < 32'(conflict_groups) || conflicts > 32'(conflict_groups) + 40)
      fail($sformatf("CONFLICTS reads %0d, %0d conflicting groups delivered", conflicts, conflict_groups));
    ready_hold_low = 1'b0;
    check_group_counter();
    check_no_protocol_error();
  endtask

  task automatic random_traffic(int cycles, int span, int redirect_gap, int update_percent);
    int elapsed;
    elapsed = 0;
    while (elapsed < cycles) begin
      int gap;
      gap = $urandom_range(redirect_gap / 4, redirect_gap);
      if (int'($urandom_range(0, 99)) < update_percent)
        send_update(make_update({random_block(span), 3'($urandom_range(0, 7))}, 1'($urandom_range(0, 1)),
                                random_pair(span)));
      send_pair_redirect(random_pair(span));
      wait_cycles(gap);
      elapsed += gap;
    end
  endtask

  // two sets of the cache as the unit must fill them: the first invalid way, else the round-robin pointer,
  // which is shared by all sets and becomes victim + 1 after every fill
  bit [43:6] model_line [2][4];
  bit        model_valid [2][4];
  int        victim_pointer = 0;

  // the pointer keeps its value, which is free after a reset, because the first fills take invalid ways
  function automatic void set_model_clear();
    foreach (model_valid[set_index, way])
      model_valid[set_index][way] = 1'b0;
  endfunction

  // 1 when the line misses, after the model has filled it
  function automatic bit set_model_access(int set_index, bit [43:6] line);
    int victim;
    for (int way = 0; way < 4; way++)
      if (model_valid[set_index][way] && model_line[set_index][way] == line)
        return 1'b0;
    victim = victim_pointer;
    for (int way = 3; way >= 0; way--)
      if (!model_valid[set_index][way])
        victim = way;
    model_valid[set_index][victim] = 1'b1;
    model_line[set_index][victim] = line;
    victim_pointer = (victim + 1) % 4;
    return 1'b1;
  endfunction

  // six lines of one set and one line of the next, each fetched by a pair that the table predicts to repeat, so
  // no other line is read. The fill in the other set moves the shared pointer before the first eviction.
  task automatic check_set_fills();
    bit [43:6] lines [7];
    pair_t pairs [7];
    int visits [$];
    visits = '{0, 1, 2, 3, 6, 4, 5, 5, 4, 3, 0, 2, 1, 5, 3, 4, 0, 6, 1, 1, 2};
    core_reset(4);
    wait_ready(2000);
    set_model_clear();
    foreach (lines[position]) begin
      lines[position] = {31'h0005_6710 + 31'(position), 7'h2b};
      if (position == 6)
        lines[position] = {31'h0005_6790, 7'h2c};
      pairs[position] = line_pair(lines[position], 3'd4);
      send_update(make_update(start_pc(pairs[position]), 1'b1, pairs[position]));
      send_update(make_update(start_pc(pairs[position]), 1'b0, pairs[position]));
    end
    wait_cycles(30);
    foreach (visits[position]) begin
      int line_index;
      bit expect_miss;
      longint requests_before;
      int line_before;
      line_index = visits[position];
      expect_miss = set_model_access(line_index == 6 ? 1 : 0, lines[line_index]);
      requests_before = u_l2.requests;
      line_before = u_l2.line_request_count(lines[line_index]);
      send_pair_redirect(pairs[line_index]);
      wait_groups(6, 3000);
      if (u_l2.requests - requests_before != longint'(expect_miss) ||
          u_l2.line_request_count(lines[line_index]) - line_before != int'(expect_miss))
        fail($sformatf("set fill visit %0d, line %0h: %0d requests (%0d for the line), expected %0d", position,
                       {lines[line_index], 6'b0}, u_l2.requests - requests_before,
                       u_l2.line_request_count(lines[line_index]) - line_before, expect_miss));
    end
  endtask

  // unit idle and both credits returned
  task automatic wait_credits_returned(int limit);
    int waited;
    int quiet;
    waited = 0;
    quiet = 0;
    while (quiet < 20 && waited < limit) begin
      @(posedge clk);
      waited++;
      if (u_l2.idle() && u_l2.credits_held == 2 && u_l2.credit_due.size() == 0)
        quiet++;
      else
        quiet = 0;
    end
    if (quiet < 20)
      fail($sformatf("credits not returned after %0d cycles, the L2 holds %0d", limit, u_l2.credits_held));
  endtask

  // A pair on lines X and X + 1 that both miss, with the L2's credits held back. One extra credit pulse goes
  // before the redirect, or placement cycles from the first request as timed by the trial before.
  task automatic credit_pulse_trial(bit [43:6] line, bit before_redirect, int placement, string what,
                                    inout int latency);
    pair_t p;
    bit [31:0] protocol_before;
    bit [31:0] protocol_after;
    longint requests_before;
    int sent_before;
    int refused_before;
    int counted;
    int refused;
    int waited;
    longint start;
    p.a = normalise('{block: {line, 1'b1}, start: 3'd0, exit_slot: 3'd7, taken: 1'b0});
    p.b = sequential_desc({line + 38'd1, 1'b0});
    park(4000);
    wait_credits_returned(2000);
    apb_read(REG_PROTOCOL, protocol_before);
    u_l2.hold_credits = 1'b1;
    requests_before = u_l2.requests;
    sent_before = u_l2.extra_credits_sent;
    refused_before = u_l2.extra_credits_refused;

    // pulse and redirect
    if (before_redirect) begin
      u_l2.extra_credit_cycle = u_l2.cycle + 4;
      wait_cycles(10);
    end
    send_pair_redirect(p);
    start = u_l2.cycle;
    if (!before_redirect)
      u_l2.extra_credit_cycle = start + latency + placement;
    ready_hold_low = 1'b0;

    // first request
    waited = 0;
    while (u_l2.requests == requests_before && waited < 400) begin
      @(negedge clk);
      waited++;
    end
    if (u_l2.requests == requests_before) begin
      fail($sformatf("%s: no refill request after the redirect", what));
      return;
    end
    if (before_redirect)
      latency = int'(u_l2.request_cycle - start);
    else if (u_l2.extra_credit_cycle - u_l2.request_cycle != placement)
      fail($sformatf("%s: credit pulse at L2 cycle %0d, first request at %0d", what, u_l2.extra_credit_cycle,
                     u_l2.request_cycle));

    // requests within the credits held at the ports
    wait_cycles(300);
    refused = u_l2.extra_credits_refused - refused_before;
    counted = u_l2.extra_credits_sent - sent_before - refused;
    if (u_l2.extra_credits_sent - sent_before != 1)
      fail($sformatf("%s: extra credit pulse not sent", what));
    if (u_l2.requests - requests_before != 2 + counted)
      fail($sformatf("%s: %0d requests with credits held back, expected %0d", what, u_l2.requests - requests_before,
                     2 + counted));
    apb_expect(REG_PROTOCOL, 32'hffff_ffff, protocol_before + 32'(refused), $sformatf("%s protocol count", what));

    // waiting miss served once credits return
    u_l2.hold_credits = 1'b0;
    wait_line_request(line + 38'd2, 1, 400, $sformatf("%s further miss", what));
    park(4000);
    apb_read(REG_PROTOCOL, protocol_after);
    if (protocol_after != protocol_before + 32'(refused))
      fail($sformatf("%s: PROTOCOL reads %0d once the credits returned, expected %0d", what, protocol_after,
                     protocol_before + 32'(refused)));
  endtask

  // extra credit pulses with two credits held, judged by the credits held at the ports in the pulse's own cycle
  task automatic check_credit_pulses();
    bit [43:6] base;
    int latency;
    base = 38'h00_0163_0000;
    latency = 0;
    u_l2.latency_min = 12;
    u_l2.latency_max = 12;
    u_l2.beat_order = 1;
    ready_percent = 100;
    core_reset(4);
    wait_ready(2000);

    // no request near the pulse
    credit_pulse_trial(base, 1'b1, 0, "credit pulse with no request", latency);
    apb_expect(REG_STATUS, 32'h1, 32'h1, "status after a refused credit pulse");
    apb_write(REG_STATUS, 32'h1);

    // one cycle before the first request
    credit_pulse_trial(base + 38'h40, 1'b0, -1, "credit pulse one cycle before a request", latency);

    // same cycle as the first request
    credit_pulse_trial(base + 38'h80, 1'b0, 0, "credit pulse with a request", latency);
    apb_write(REG_PROTOCOL, 32'h0);
    apb_write(REG_STATUS, 32'h1);
    u_l2.beat_order = 0;
    u_l2.latency_min = 6;
    u_l2.latency_max = 30;
    check_no_protocol_error();
  endtask

  task automatic test_refill();
    bit [31:0] misses;
    longint requests_before;
    region_base = 39'h0_0400_0000;
    ready_percent = 80;
    u_l2.latency_min = 5;
    u_l2.latency_max = 80;
    // credits held at zero from reset
    u_l2.hold_credits = 1'b1;
    core_reset(6);
    wait_ready(2000);
    requests_before = u_l2.requests;
    send_pair_redirect(random_pair(1536));
    wait_cycles(300);
    if (groups_since_clear != 0)
      fail("groups delivered from an empty cache without credits");
    u_l2.hold_credits = 1'b0;
    wait_groups(1, 2000);
    for (int phase = 0; phase < 6; phase++) begin
      u_l2.beat_order = phase % 3;
      u_l2.latency_min = (phase < 3) ? 3 : 40;
      u_l2.latency_max = (phase < 3) ? 30 : 120;
      fork
        random_traffic(900, 1536, 120, 30);
        begin
          wait_cycles($urandom_range(100, 400));
          u_l2.hold_credits = 1'b1;
          wait_cycles($urandom_range(50, 200));
          u_l2.hold_credits = 1'b0;
        end
      join
    end
    ready_percent = 100;
    park(4000);
    if (u_l2.requests - requests_before < 20)
      fail($sformatf("only %0d refills in the refill test", u_l2.requests - requests_before));
    apb_read(REG_MISSES, misses);
    if (misses == 0)
      fail("MISSES reads zero");
    check_group_counter();
    check_no_protocol_error();
    park(4000);
    u_l2.send_stray(1'b1);
    wait_cycles(10);
    apb_expect(REG_PROTOCOL, 32'hffff_ffff, 32'd1, "stray beat count");
    apb_expect(REG_STATUS, 32'h1, 32'h1, "stray beat status");
    apb_write(REG_STATUS, 32'h1);
    apb_expect(REG_STATUS, 32'h1, 32'h0, "status after write-one-to-clear");
    apb_write(REG_PROTOCOL, 32'h0);
    apb_expect(REG_PROTOCOL, 32'hffff_ffff, 32'h0, "protocol count after write");

    // model_case_4: a lone miss in a trained stream is counted once and requested once
    ready_hold_low = 1'b0;
    u_l2.beat_order = 0;
    core_reset(4);
    wait_ready(2000);
    region_base = 39'h0_0500_0000;
    build_loop(8, 0, region_base);
    train_loop();
    start_loop(2);
    for (int trial = 0; trial < 6; trial++) begin
      pair_t p;
      bit [31:0] misses_before;
      bit [31:0] misses_after;
      longint requests_before;
      bit [43:6] line;
      line = region_base[43:6] + 38'h100 + 38'(16 * trial);
      // a start slot whose rows leave the loop's own rows alone
      p = line_pair(line, 3'(trial));
      for (int start = 0; start < 8; start++) begin
        if (!loop_row(table_index(start_pc(p), 1'b0)) && !loop_row(table_index(start_pc(p), 1'b1)))
          break;
        p = line_pair(line, 3'(trial + start + 1));
      end
      u_l2.latency_min = 4 + 12 * trial;
      u_l2.latency_max = u_l2.latency_min;
      send_update(make_update(start_pc(p), 1'b1, loop_pairs[0]));
      send_update(make_update(start_pc(p), 1'b0, loop_pairs[1]));
      wait_cycles(30);
      apb_read(REG_MISSES, misses_before);
      requests_before = u_l2.requests;
      send_pair_redirect(p);
      wait_groups(24, 3000);
      apb_read(REG_MISSES, misses_after);
      if (misses_after - misses_before != 1 || u_l2.requests - requests_before != 1)
        fail($sformatf("model_case_4 latency %0d: %0d misses and %0d requests for one missing line",
                       u_l2.latency_min, misses_after - misses_before, u_l2.requests - requests_before));
    end
    u_l2.latency_min = 6;
    u_l2.latency_max = 30;
    check_no_protocol_error();

    check_set_fills();
    check_no_protocol_error();

    check_credit_pulses();
  endtask

  task automatic test_redirect();
    pair_t first_pair;
    pair_t second_pair;
    pair_t one_ahead_pair;
    pair_t two_ahead_pair;
    bit [43:5] key;
    bit [2:0] trained_start;
    region_base = 39'h0_0600_0000;
    ready_percent = 90;
    redirect_wait_check = 1'b1;
    // storm
    for (int count = 0; count < 120; count++) begin
      send_pair_redirect(random_pair(count < 60 ? 64 : 4096));
      wait_cycles($urandom_range(0, 6));
    end
    wait_cycles(200);
    // during misses and fills
    u_l2.latency_min = 20;
    u_l2.latency_max = 60;
    for (int count = 0; count < 30; count++) begin
      longint requests_before;
      longint beats_before;
      requests_before = u_l2.requests;
      send_pair_redirect(random_pair(8192));
      for (int waited = 0; waited < 200 && u_l2.requests == requests_before; waited++)
        wait_cycles(1);
      if (count % 2 == 0) begin
        wait_cycles($urandom_range(0, 30));
      end else begin
        beats_before = u_l2.beats_sent;
        for (int waited = 0; waited < 200 && u_l2.beats_sent == beats_before; waited++)
          wait_cycles(1);
        wait_cycles($urandom_range(0, 8));
      end
      send_pair_redirect(random_pair(count % 3 == 0 ? 64 : 8192));
      wait_cycles($urandom_range(0, 40));
    end
    wait_cycles(300);
    // both kinds trained for one start pc
    key = region_base + 39'h40;
    first_pair = random_pair(64);
    first_pair.a.block = region_base + 39'h20;
    first_pair.a.taken = 1'b1;
    first_pair.a = normalise(first_pair.a);
    second_pair = random_pair(64);
    second_pair.a.block = key;
    trained_start = second_pair.a.start;
    one_ahead_pair = random_pair(64);
    two_ahead_pair = random_pair(64);
    send_update(make_update(start_pc(first_pair), 1'b1, second_pair));
    send_update(make_update({key, trained_start}, 1'b0, two_ahead_pair));
    send_update(make_update({key, trained_start}, 1'b1, one_ahead_pair));
    // another start slot of the block has its own row
    send_update(make_update({key, trained_start ^ 3'd4}, 1'b1, random_pair(64)));
    // same row and tag as start slot trained_start ^ 2 but another stored start slot, so a redirect there misses
    send_update(make_update({key ^ 39'd1, trained_start ^ 3'd3}, 1'b1, random_pair(64)));
    wait_cycles(30);
    for (int count = 0; count < 8; count++) begin
      send_pair_redirect(first_pair);
      wait_cycles(60);
      second_pair.a.start = 3'(count);
      send_pair_redirect(second_pair);
      wait_cycles(60);
    end
    // taken B in pair 0
    for (int count = 0; count < 24; count++) begin
      pair_t p;
      p = random_pair(64);
      p.b.taken = 1'b1;
      p.b.exit_slot = 3'($urandom_range(int'(p.b.start), 7));
      send_pair_redirect(p);
      wait_cycles($urandom_range(2, 30));
    end
    wait_cycles(200);

    // model_case_6: a second pair misses on a line that is already requested
    u_l2.latency_min = 60;
    u_l2.latency_max = 60;
    for (int trial = 0; trial < 4; trial++) begin
      bit [43:6] line;
      pair_t second;
      park(3000);
      ready_hold_low = 1'b0;
      line = region_base[43:6] + 38'h2000 + 38'(32 * trial);
      second = line_pair(line, 3'd2 + 3'(trial));
      second.a.exit_slot = 3'd5 + 3'(trial % 3);
      second.a.taken = 1'b1;
      second.b = '{block: {line, 1'b0}, start: 3'(trial), exit_slot: 3'd7, taken: 1'b0};
      send_pair_redirect(line_pair(line, 3'(trial)));
      wait_line_request(line, 1, 300, "model_case_6 first miss");
      wait_cycles(1 + 8 * trial);
      send_pair_redirect(second);
      wait_groups(2, 3000);
      if (u_l2.line_request_count(line) != 1)
        fail($sformatf("model_case_6: line %0h requested %0d times", {line, 6'b0}, u_l2.line_request_count(line)));
    end
    u_l2.latency_min = 6;
    u_l2.latency_max = 30;
    check_no_protocol_error();

    // redirect 2 to 5 edges after the second beat of a fill
    ready_hold_low = 1'b0;
    ready_percent = 100;
    build_loop(8, 0, region_base + 39'h8000);
    train_loop();
    start_loop(2);
    spare_line_next = region_base[43:6] + 38'h6000;
    for (int after_beat = 2; after_beat <= 5; after_beat++) begin
      int latency;
      burst_redirect(1'b0, 0, after_beat, "one fill burst", latency);
    end
    check_no_protocol_error();
  endtask

  task automatic test_update();
    pair_t extra [$];
    int redirect_runs [3] = '{16, 32, 64};
    int rate;
    longint groups;
    longint updates_before;
    region_base = 39'h0_0800_0000;
    build_loop(8, 0, region_base);
    train_loop();
    start_loop(3);
    redirect_wait_check = 1'b1;
    update_deadline_check = 1'b1;
    // collisions with the rows that the stream reads
    for (int round = 0; round < 40; round++) begin
      int position;
      update_t u;
      position = $urandom_range(0, loop_pairs.size() - 1);
      case (round % 5)
        0: u = make_update(start_pc(loop_pairs[position]), 1'b0, loop_pairs[(position + 2) % 8]);
        1: u = make_update(start_pc(loop_pairs[position]), 1'b0, random_pair(256));
        2: begin
          u = make_update(start_pc(loop_pairs[position]), 1'b0, loop_pairs[position]);
          u.clear = 1'b1;
        end
        3: begin
          bit [2:0] offset;
          // lands on a row of the stream with its tag, but with another start slot
          offset = 3'($urandom_range(1, 7));
          u = make_update({loop_pairs[position].a.block ^ 39'(offset), loop_pairs[position].a.start ^ offset}, 1'b0,
                          random_pair(256));
        end
        default: u = make_update(start_pc(loop_pairs[0]), 1'b1, random_pair(256));
      endcase
      fork
        send_update(u);
        if (round % 3 == 0)
          send_pair_redirect(loop_pairs[$urandom_range(0, 7)]);
      join
      wait_cycles($urandom_range(0, 12));
    end
    // retrain, then updates held high during the sustained stream
    train_loop();
    wait_cycles(30);
    send_pair_redirect(loop_pairs[0]);
    wait_cycles(100);
    for (int position = 1; position < loop_pairs.size(); position++) begin
      pair_t p;
      p = loop_pairs[$urandom_range(0, 7)];
      p.b.exit_slot = 3'($urandom_range(int'(p.b.start), 7));
      extra.push_back(p);
    end
    updates_before = updates_accepted;
    fork
      measure_rate(1200, rate, groups);
      begin
        update_t held [$];
        for (int round = 0; round < 40; round++) begin
          int position;
          position = 1 + round % (loop_pairs.size() - 1);
          held.push_back(make_update(start_pc(loop_pairs[position]), 1'b1, extra[position - 1]));
        end
        send_updates_held(held);
      end
    join
    $display("updates held high: %0d groups and %0d updates in 1200 cycles, longest wait %0d", groups,
             updates_accepted - updates_before, update_wait_max);
    if (groups < 1200 - (updates_accepted - updates_before) - 8)
      fail($sformatf("%0d groups in 1200 cycles with %0d updates", groups, updates_accepted - updates_before));
    // forced writes in a stream with no free table cycle, upd_ready high again exactly 17 edges after acceptance
    send_pair_redirect(loop_pairs[0]);
    wait_cycles(100);
    for (int round = 0; round < 6; round++) begin
      int position;
      int waited;
      position = (3 * round) % loop_pairs.size();
      send_update(make_update(start_pc(loop_pairs[position]), 1'b0, loop_pairs[(position + 2) % 8]));
      waited = 0;
      while (last_update_ready_rise <= last_update_cycle && waited < 40) begin
        @(posedge clk);
        waited++;
      end
      if (last_update_ready_rise - last_update_cycle != FORCED_WRITE_READY)
        fail($sformatf("forced update write: upd_ready high again %0d edges after acceptance, expected %0d",
                       last_update_ready_rise - last_update_cycle, FORCED_WRITE_READY));
      wait_cycles(5 + 7 * round);
    end
    // a redirect at the deadline, writing a spare row or a loop row unchanged
    for (int round = 0; round < 4; round++) begin
      update_t u;
      if (round % 2 == 0)
        u = make_update(spare_key(), 1'b0, random_pair(256));
      else
        u = make_update(start_pc(loop_pairs[round]), 1'b0, loop_pairs[(round + 2) % 8]);
      send_update(u);
      redirects_from(last_update_cycle + 15, '{loop_pairs[0]});
      check_update_deadline($sformatf("redirect accepted 15 edges after the update, round %0d", round));
      wait_cycles(40);
    end
    // redirects on every edge after the update
    foreach (redirect_runs[index]) begin
      pair_t list [$];
      for (int position = 1; position < redirect_runs[index]; position++)
        list.push_back(loop_pairs[position % 8]);
      list.push_back(loop_pairs[0]);
      send_update(make_update(spare_key(), 1'b0, random_pair(256)));
      redirects_from(last_update_cycle + 1, list);
      check_update_deadline($sformatf("redirects on %0d edges after the update", redirect_runs[index]));
      wait_cycles(40);
    end
    // a redirect whose pair misses, reported in the cycle before the deadline
    for (int round = 0; round < 2; round++) begin
      bit [43:6] line;
      line = spare_line(region_base[43:6] + 38'h800 + 38'(64 * round));
      send_update(make_update(spare_key(), 1'b0, random_pair(256)));
      redirects_from(last_update_cycle + 13, '{line_pair(line, 3'd0)});
      check_update_deadline($sformatf("miss reported before the deadline, round %0d", round));
      wait_groups(1, 300);
      send_pair_redirect(loop_pairs[0]);
      wait_cycles(100);
    end

    // read the one-ahead rows back through redirects
    for (int position = 1; position < loop_pairs.size(); position++) begin
      send_pair_redirect(loop_pairs[position]);
      wait_cycles(30);
    end
    wait_cycles(100);
    check_no_protocol_error();
  endtask

  // loops driven by the back end model
  task automatic run_program_loop(bit [43:2] start, int instructions, int iterations, output longint trained_redirects);
    longint redirects_half;
    longint target;
    backend_enable = 1'b1;
    backend_update_gap = 24;
    send_pair_redirect(walk_pair(start));
    target = backend_retired + longint'(instructions) * iterations / 2;
    while (backend_retired < target)
      wait_cycles(10);
    redirects_half = backend_redirects;
    target = backend_retired + longint'(instructions) * iterations / 2;
    while (backend_retired < target)
      wait_cycles(10);
    trained_redirects = backend_redirects - redirects_half;
    backend_enable = 1'b0;
    wait_cycles(60);
  endtask

  task automatic test_loop();
    bit [43:5] block;
    longint redirects;
    region_base = 39'h0_0a00_0000;
    ready_percent = 100;

    // the twelve-instruction loop: X0 to X7 and Y0 to Y3, back edge at Y3. Its three pairs start at X0, Y0
    // and X4, so two of them share block X and need the start slot in the table key.
    clear_program();
    block = region_base + 39'h40;
    set_branch({block + 39'd1, 3'd3}, {block, 3'd0});
    run_program_loop({block, 3'd0}, 12, 200, redirects);
    $display("FIGURE loop12_trained_redirects %0d", redirects);
    if (redirects != 0)
      fail($sformatf("%0d redirects in the trained half of the twelve-instruction loop", redirects));

    // a trained redirect to X0 takes pair 1 from the one-ahead row
    send_pair_redirect(walk_pair({block, 3'd0}));
    wait_cycles(60);

    // sixteen instructions, back edge at Y7, after a reset that clears the table
    clear_program();
    block = region_base + 39'h10;
    set_branch({block + 39'd1, 3'd7}, {block, 3'd0});
    core_reset(4);
    wait_ready(2000);
    run_program_loop({block, 3'd0}, 16, 200, redirects);
    $display("sixteen-instruction loop: %0d redirects in the trained half", redirects);
    if (redirects != 0)
      fail($sformatf("%0d redirects in the trained half of the sixteen-instruction loop", redirects));
    check_no_protocol_error();
  endtask

  task automatic test_stall();
    region_base = 39'h0_0c00_0000;
    build_loop(10, 3, region_base);
    train_loop();
    start_loop(2);
    // short and long stalls
    ready_percent = 50;
    wait_cycles(600);
    ready_percent = 100;
    for (int burst = 0; burst < 20; burst++) begin
      wait_cycles($urandom_range(1, 15));
      ready_hold_low = 1'b1;
      wait_cycles(5);
      ready_hold_low = 1'b0;
    end
    // redirect with a full queue and decode ready
    for (int count = 0; count < 10; count++) begin
      ready_hold_low = 1'b1;
      wait_cycles(40 + count);
      fork
        begin
          @(negedge clk);
          ready_hold_low = 1'b0;
        end
        send_pair_redirect(count % 2 ? loop_pairs[count] : random_pair(512));
      join
      wait_cycles($urandom_range(5, 40));
    end
    // misses under random stalls
    ready_percent = 35;
    random_traffic(2000, 2048, 150, 20);
    ready_percent = 100;
    wait_cycles(300);
    check_group_counter();
    check_no_protocol_error();
  endtask

  task automatic reset_traffic(int cycles);
    ready_percent = 70;
    send_pair_redirect(loop_pairs[0]);
    wait_cycles(cycles);
  endtask

  // apb reset against the register handshake
  task automatic check_apb_reset_handshake();
    bit [31:0] data;
    bit slverr;
    int waits;

    // an invalidate-all write abandoned mid-sweep, then a write of 0 to CTRL begun soon after the release
    for (int trial = 0; trial < 6; trial++) begin
      int offset;
      int gap;
      offset = 40 + 80 * (trial / 2);
      gap = 3 + trial % 2;
      fork
        u_apb.access(1'b1, REG_CMD, 32'h1, data, slverr, waits);
        begin
          wait (apb_penable === 1'b1);
          note_sweep();
          wait_cycles(offset);
          u_apb.abandon = 1'b1;
          apb_reset(4);
        end
      join
      u_apb.abandon = 1'b0;
      repeat (gap - 1)
        @(negedge pclk);
      u_apb.access(1'b1, REG_CTRL, 32'h0, data, slverr, waits);
      if (slverr)
        fail($sformatf("write begun %0d cycles after an apb reset %0d cycles into a sweep answered with pslverr", gap,
                       offset));
      u_apb.access(1'b0, REG_CTRL, 0, data, slverr, waits);
      if (slverr || data != 32'h0)
        fail($sformatf("apb reset %0d cycles into a sweep, write of 0 begun %0d cycles after: CTRL %h pslverr %0d",
                       offset, gap, data, slverr));
      apb_write(REG_CTRL, 32'h1);
    end

    // a core-register read begun in reset or in the first cycles after the release
    for (int delay = -1; delay < 3; delay++) begin
      if (delay < 0) begin
        fork
          apb_reset(5);
          begin
            repeat (2)
              @(negedge pclk);
            u_apb.access(1'b0, REG_CTRL, 0, data, slverr, waits);
          end
        join
      end else begin
        apb_reset(5);
        repeat (delay)
          @(negedge pclk);
        u_apb.access(1'b0, REG_CTRL, 0, data, slverr, waits);
      end
      if (slverr || data != 32'h1)
        fail($sformatf("CTRL read begun %s: %h pslverr %0d",
                       (delay < 0) ? "in apb reset" : $sformatf("%0d cycles after presetn rose", delay + 1), data,
                       slverr));
    end
  endtask

  // core reset against a held core-register access
  task automatic check_core_reset_handshake();
    bit [31:0] data;
    bit slverr;
    int waits;
    int lengths [6];
    lengths = '{1, 2, 4, 8, 13, 21};

    // a write of 0 to CTRL met by a core reset, after which CTRL holds its reset value
    for (int delay = 0; delay <= 21; delay += 3) begin
      foreach (lengths[position]) begin
        fork
          u_apb.access(1'b1, REG_CTRL, 32'h0, data, slverr, waits);
          begin
            wait (apb_psel === 1'b1);
            wait_cycles(delay);
            core_reset(lengths[position]);
          end
        join
        wait_ready(2000);
        apb_read(REG_CTRL, data);
        if (data != 32'h1) begin
          fail($sformatf("CTRL reads %h after a write of 0 met %0d cycles in by a core reset of %0d cycles", data,
                         delay, lengths[position]));
          apb_write(REG_CTRL, 32'h1);
        end
      end
    end

    // an invalidate-all write in flight across a one-cycle core reset
    for (int phase = 6; phase <= 20; phase += 2) begin
      int closed_cycles;
      closed_cycles = 0;
      fork
        u_apb.access(1'b1, REG_CMD, 32'h1, data, slverr, waits);
        begin
          wait (apb_psel === 1'b1);
          repeat (phase)
            @(posedge pclk);
          core_reset(1);
          wait_ready(2000);
          repeat (400) begin
            @(posedge clk);
            if (redir_ready !== 1'b1)
              closed_cycles++;
          end
        end
      join
      if (!slverr)
        fail($sformatf("invalidate-all across a one-cycle core reset %0d cycles in completed without pslverr",
                       phase));
      if (closed_cycles != 0)
        fail($sformatf("a sweep followed the reset's own, invalidate-all %0d cycles in, %0d cycles closed", phase,
                       closed_cycles));
    end
  endtask

  task automatic test_reset();
    bit [31:0] data;
    bit slverr;
    int waits;
    longint requests_before;
    region_base = 39'h0_0e00_0000;
    build_loop(8, 4, region_base);
    train_loop();
    start_loop(2);
    sweep_check = 1'b1;

    // core reset alone in mid-traffic
    reset_traffic(200);
    fork
      core_reset(60);
      begin
        wait_cycles(20);
        u_apb.access(1'b0, REG_ID, 0, data, slverr, waits);
        if (slverr || data != APB_ID_VALUE)
          fail("ID read during core reset");
        u_apb.access(1'b0, REG_CTRL, 0, data, slverr, waits);
        if (!slverr || waits != 0)
          fail($sformatf("core register in core reset: pslverr %0d after %0d waits", slverr, waits));
      end
      jtag_read_idcode("during core reset");
    join
    // a redirect waits from the first cycle after release
    send_pair_redirect(loop_pairs[0], 3000);
    if (last_redirect_cycle - release_cycle < SWEEP_CYCLES)
      fail($sformatf("redirect accepted %0d cycles after reset", last_redirect_cycle - release_cycle));
    wait_groups(16, 4000);

    // model_case_1: refill channel across core resets, idle, with a request out, with the reply in reset
    ready_percent = 100;
    park(3000);
    core_reset(5);
    ready_hold_low = 1'b0;
    send_pair_redirect(random_pair(2048));
    wait_groups(4, 3000);
    u_l2.latency_min = 150;
    u_l2.latency_max = 150;
    requests_before = u_l2.requests;
    send_pair_redirect(random_pair(2048));
    while (u_l2.requests == requests_before)
      wait_cycles(1);
    wait_cycles(5);
    core_reset(8);
    u_l2.latency_min = 30;
    u_l2.latency_max = 30;
    send_pair_redirect(random_pair(2048));
    wait_groups(4, 3000);
    park(3000);
    ready_hold_low = 1'b0;
    u_l2.reply_in_reset = 1'b1;
    requests_before = u_l2.requests;
    send_pair_redirect(random_pair(2048));
    while (u_l2.requests == requests_before)
      wait_cycles(1);
    forever begin
      @(negedge clk);
      #(0.1);
      if (refill_rsp_valid === 1'b1)
        break;
    end
    rst_n = 1'b0;
    reset_streams();
    groups_since_clear = 0;
    repeat (12)
      @(negedge clk);
    rst_n = 1'b1;
    u_l2.reply_in_reset = 1'b0;
    u_l2.latency_min = 5;
    u_l2.latency_max = 40;
    send_pair_redirect(random_pair(2048));
    wait_groups(8, 3000);

    // model_case_2: a one-cycle core reset placed across the L2's credit pulses after refill_rst_n rises
    for (int offset = 0; offset < 6; offset++) begin
      realtime fall_time;
      int waited;
      park(3000);
      ready_hold_low = 1'b0;
      core_reset(4);
      while (refill_rst_n !== 1'b1)
        @(negedge clk);
      repeat (offset)
        @(negedge clk);
      core_reset(1);
      waited = 0;
      while (refill_rst_n !== 1'b0 && waited < 10) begin
        @(posedge clk);
        waited++;
      end
      fall_time = $realtime;
      while (refill_rst_n !== 1'b1 && waited < 400) begin
        @(posedge clk);
        waited++;
      end
      if (waited >= 400 || $realtime - fall_time < period_ns)
        fail($sformatf("model_case_2 offset %0d: refill_rst_n low for %0.2f ns", offset, $realtime - fall_time));
      wait_ready(2000);
      send_pair_redirect(random_pair(2048));
      wait_groups(8, 3000);
      check_no_protocol_error();
    end

    // retrain the same loop, because a new program would rewrite lines that may still be cached
    train_loop();
    start_loop(1);
    check_no_protocol_error();

    // core reset under a core-register access
    apb_expect(REG_CTRL, 32'h1, 32'h1, "table enable after reset");
    fork
      begin
        u_apb.access(1'b0, REG_GROUPS, 0, data, slverr, waits);
      end
      begin
        @(posedge apb_penable);
        core_reset(40);
      end
    join
    if (!slverr)
      fail("access in flight at core reset completed without pslverr");
    // the loop is trained again, so the runs across the APB and TAP resets below draw no miss
    train_loop();
    send_pair_redirect(loop_pairs[0]);
    wait_groups(8, 3000);

    // apb reset alone in mid-traffic, then an access in its first cycle
    reset_traffic(100);
    apb_reset(4);
    u_apb.access(1'b0, REG_ID, 0, data, slverr, waits);
    if (slverr || data != APB_ID_VALUE)
      fail($sformatf("ID read in the first cycle after presetn: %h pslverr %0d", data, slverr));
    wait_cycles(100);
    if (groups_total == 0 || cycle - last_transfer_cycle > 20)
      fail("fetch stopped across an APB reset");

    // tap reset alone in mid-traffic, tck stopped, then IDCODE from the first edge
    fork
      begin
        bit [63:0] junk;
        bit [3:0] captured;
        u_jtag.scan_ir(IR_BYPASS, captured);
        u_jtag.clock(1'b1);
        u_jtag.clock(1'b0);
        u_jtag.clock(1'b0);
        u_jtag.clock(1'b0);
        u_jtag.clock(1'b0);
      end
    join
    u_jtag.pulse_trst(100.0);
    jtag_idcode_from_reset("in the first cycle after trst_n");
    wait_cycles(50);
    if (cycle - last_transfer_cycle > 20)
      fail("fetch stopped across a TAP reset");

    // register handshake across one-sided resets
    check_apb_reset_handshake();
    check_core_reset_handshake();
    ready_percent = 100;
    wait_cycles(100);
    check_no_protocol_error();
    check_group_counter();
  endtask

  // core-register accesses with no idle cycle between them, each with its own read value and handshake
  task automatic check_apb_chain();
    bit writes [$];
    bit [11:0] addrs [$];
    bit [31:0] wdatas [$];
    bit [31:0] expected [$];
    bit [31:0] rdatas [$];
    bit slverrs [$];
    int waits [$];
    bit [11:0] counters [4];
    counters = '{REG_GROUPS, REG_CONFLICTS, REG_MISSES, REG_PROTOCOL};
    for (int position = 0; position < 4; position++) begin
      bit [31:0] value;
      value = 32'h1357_0000 + 32'(position * 32'h0101_0011);
      writes.push_back(1'b1);
      addrs.push_back(counters[position]);
      wdatas.push_back(value);
      expected.push_back(32'h0);
      writes.push_back(1'b0);
      addrs.push_back(counters[position]);
      wdatas.push_back(32'hffff_ffff);
      expected.push_back(value);
    end
    for (int position = 3; position >= 0; position--) begin
      writes.push_back(1'b0);
      addrs.push_back(counters[position]);
      wdatas.push_back(32'h0);
      expected.push_back(32'h1357_0000 + 32'(position * 32'h0101_0011));
    end
    foreach (counters[position]) begin
      writes.push_back(1'b1);
      addrs.push_back(counters[position]);
      wdatas.push_back(32'h0);
      expected.push_back(32'h0);
    end
    foreach (counters[position]) begin
      writes.push_back(1'b0);
      addrs.push_back(counters[position]);
      wdatas.push_back(32'h0);
      expected.push_back(32'h0);
    end
    for (int value = 0; value < 2; value++) begin
      writes.push_back(1'b1);
      addrs.push_back(REG_CTRL);
      wdatas.push_back(32'(value));
      expected.push_back(32'h0);
      writes.push_back(1'b0);
      addrs.push_back(REG_CTRL);
      wdatas.push_back(32'h0);
      expected.push_back(32'(value));
    end
    writes.push_back(1'b0);
    addrs.push_back(REG_STATUS);
    wdatas.push_back(32'h0);
    expected.push_back(32'h0);
    writes.push_back(1'b0);
    addrs.push_back(REG_ID);
    wdatas.push_back(32'h0);
    expected.push_back(APB_ID_VALUE);
    u_apb.access_chain(writes, addrs, wdatas, rdatas, slverrs, waits);
    if (rdatas.size() != addrs.size())
      fail($sformatf("back-to-back apb: %0d of %0d accesses completed", rdatas.size(), addrs.size()));
    foreach (rdatas[position]) begin
      string what;
      string kind;
      kind = "read";
      if (writes[position])
        kind = "write";
      what = $sformatf("back-to-back apb access %0d, %s %0h", position, kind, addrs[position]);
      if (slverrs[position])
        fail($sformatf("%s answered with pslverr", what));
      if (!writes[position] && rdatas[position] != expected[position])
        fail($sformatf("%s reads %h, expected %h", what, rdatas[position], expected[position]));
      // a core-register access completes through its own handshake, so never without a wait state
      if (addrs[position] != REG_ID && waits[position] == 0)
        fail($sformatf("%s completed without a wait state", what));
      if (addrs[position] == REG_ID && waits[position] != 0)
        fail($sformatf("%s had %0d wait states", what, waits[position]));
    end
  endtask

  task automatic test_apb();
    bit [31:0] data;
    bit slverr;
    int waits;
    bit [43:6] line;
    longint requests_before;
    pair_t p;
    apb_expect(REG_ID, 32'hffff_ffff, APB_ID_VALUE, "identification");
    apb_expect(REG_CTRL, 32'h1, 32'h1, "control after reset");
    apb_expect(REG_CMD, 32'hffff_ffff, 32'h0, "command reads zero");
    apb_expect(REG_STATUS, 32'hf, 32'h0, "status after reset");
    for (int position = 0; position < 4; position++) begin
      bit [11:0] addr;
      addr = REG_GROUPS + 12'(4 * position);
      apb_write(addr, 32'ha5a5_0000 + 32'(position));
      apb_expect(addr, 32'hffff_ffff, 32'ha5a5_0000 + 32'(position), "counter write");
      apb_write(addr, 32'h0);
    end
    groups_since_clear = 0;
    for (int position = 0; position < 4; position++) begin
      bit [11:0] addr;
      addr = (position == 0) ? 12'h020 : (position == 1) ? 12'h040 : (position == 2) ? 12'h100 : 12'hffc;
      u_apb.access(1'b0, addr, 0, data, slverr, waits);
      if (!slverr || data != 0)
        fail($sformatf("unmapped read %0h: pslverr %0d data %h", addr, slverr, data));
      u_apb.access(1'b1, addr, 32'hffff_ffff, data, slverr, waits);
      if (!slverr)
        fail($sformatf("unmapped write %0h without pslverr", addr));
    end
    check_apb_chain();

    // table disabled
    region_base = 39'h0_1000_0000;
    build_loop(8, 0, region_base);
    train_loop();
    start_loop(2);
    ready_hold_low = 1'b1;
    wait_cycles(40);
    apb_write(REG_CTRL, 32'h0);
    apb_expect(REG_CTRL, 32'h1, 32'h0, "table disabled");
    set_table_enable(1'b0);
    ready_hold_low = 1'b0;
    send_pair_redirect(loop_pairs[0]);
    wait_groups(60, 4000);
    ready_hold_low = 1'b1;
    wait_cycles(40);
    apb_write(REG_CTRL, 32'h1);
    set_table_enable(1'b1);
    ready_hold_low = 1'b0;
    start_loop(2);

    // invalidate-all under a running stream
    fork
      begin
        apb_write(REG_CMD, 32'h1);
      end
      begin
        wait (apb_penable === 1'b1);
        note_sweep();
      end
    join
    wait_groups(40, 4000);

    // a fill that the invalidate discards, for a line that software rewrote
    u_l2.check_duplicates = 1'b0;
    for (int trial = 0; trial < 3; trial++) begin
      u_l2.latency_min = (trial == 0) ? 60 : (trial == 1) ? 200 : 400;
      u_l2.latency_max = u_l2.latency_min;
      park(3000);
      ready_hold_low = 1'b0;
      p = random_pair(4096);
      p.a.taken = 1'b0;
      p.a = normalise(p.a);
      p.b = sequential_desc(p.a.block + 39'd1);
      line = p.a.block[43:6];
      send_pair_redirect(p);
      while (u_l2.line_request_count(line) == 0)
        wait_cycles(1);
      for (int slot = 0; slot < 16; slot++)
        image_patch[{line, 4'(slot)}] = 32'h0000_0013 + 32'(trial << 20) + 32'(slot << 7);
      fork
        apb_write(REG_CMD, 32'h1);
        begin
          wait (apb_penable === 1'b1);
          note_sweep();
        end
      join
      wait_groups(4, 3000);
      if (u_l2.line_request_count(line) < 2)
        fail($sformatf("line %0h was not requested again after invalidate-all", {line, 6'b0}));
    end

    // model_case_5: invalidate-all against the write burst of a fill. The reply latency moves the beats across
    // the start of the sweep, and in every case the line must miss again after the sweep.
    for (int trial = 0; trial < 12; trial++) begin
      u_l2.latency_min = 2 + 2 * trial;
      u_l2.latency_max = u_l2.latency_min;
      park(3000);
      ready_hold_low = 1'b0;
      line = region_base[43:6] + 38'h4000 + 38'(32 * trial);
      p = line_pair(line, 3'(trial));
      send_pair_redirect(p);
      wait_line_request(line, 1, 300, "model_case_5 miss");
      fork
        apb_write(REG_CMD, 32'h1);
        begin
          wait (apb_penable === 1'b1);
          note_sweep();
        end
      join
      wait_groups(4, 3000);
      send_pair_redirect(p);
      wait_groups(2, 3000);
      if (u_l2.line_request_count(line) < 2)
        fail($sformatf("model_case_5 latency %0d: line %0h valid after invalidate-all", u_l2.latency_min,
                       {line, 6'b0}));
    end
    u_l2.latency_min = 6;
    u_l2.latency_max = 30;
    park(4000);
    u_l2.check_duplicates = 1'b1;
    check_no_protocol_error();
    check_group_counter();
  endtask

  task automatic test_jtag();
    bit [63:0] data;
    bit [3:0] captured;
    bit done;
    bit running;
    bit [13:0] fails;
    bit [43:6] line;
    pair_t p;
    longint request_cycle;
    u_jtag.reset_by_tms();
    jtag_read_idcode("after a reset by TMS");
    for (int position = 0; position < 4; position++) begin
      bit [3:0] code;
      bit [23:0] expected;
      code = (position == 0) ? IR_BYPASS : (position == 1) ? 4'b0011 : (position == 2) ? 4'b0000 : 4'b0111;
      u_jtag.scan_ir(code, captured);
      if (captured != 4'b0101)
        fail($sformatf("instruction capture %b", captured));
      u_jtag.scan_dr(24, 64'h00a5_3c96, data);
      expected = {23'h25_3c96, 1'b0};
      if (data[23:0] != expected)
        fail($sformatf("bypass with code %b shifted %h", code, data[23:0]));
    end
    mbist_status(done, running, fails);
    if (done || running || fails != 0)
      fail($sformatf("MBIST status at rest: done %0d running %0d fails %h", done, running, fails));

    // full run under a running stream
    region_base = 39'h0_1200_0000;
    build_loop(8, 2, region_base);
    train_loop();
    start_loop(2);
    ready_percent = 80;
    mbist_start(1'b1);
    note_sweep();
    wait_cycles(200);
    apb_expect(REG_STATUS, 32'h4, 32'h4, "MBIST active");
    mbist_wait_done(fails);
    if (fails != 0)
      fail($sformatf("MBIST fail bits %b with no fault", fails));
    mbist_start(1'b0);
    wait_cycles(SWEEP_CYCLES + 100);
    apb_expect(REG_STATUS, 32'h4, 32'h0, "MBIST released");
    mbist_status(done, running, fails);
    if (done || running)
      fail("MBIST status after release");
    wait_groups(40, 3000);

    // start two cycles after a refill request, with the reply during the run
    ready_percent = 100;
    u_l2.latency_min = 80;
    u_l2.latency_max = 90;
    u_l2.check_duplicates = 1'b0;
    park(3000);
    p = random_pair(4096);
    line = p.a.block[43:6];
    u_jtag.scan_ir(IR_MBIST_CTRL, captured);
    u_jtag.scan_dr_hold(1, 64'h1);
    send_pair_redirect(p);
    u_jtag.enter_update();
    while (u_l2.line_request_count(line) == 0)
      @(negedge clk);
    request_cycle = cycle;
    repeat (2)
      @(negedge clk);
    note_sweep();
    $display("MBIST start level updated %0d cycles after the refill request", cycle - request_cycle);
    u_jtag.finish_update();
    ready_hold_low = 1'b0;
    mbist_wait_done(fails);
    if (fails != 0)
      fail($sformatf("MBIST fail bits %b after a start under a refill", fails));
    mbist_start(1'b0);
    wait_groups(4, 4000);
    if (u_l2.line_request_count(line) < 2)
      fail($sformatf("line %0h not fetched again after MBIST", {line, 6'b0}));

    // model_case_3: the MBIST drain meets an entry that already holds both beats. The reply latency moves the
    // beats across the start of the drain.
    for (int trial = 0; trial < 8; trial++) begin
      longint stop_cycle;
      u_l2.latency_min = 2 + 4 * trial;
      u_l2.latency_max = u_l2.latency_min;
      park(3000);
      line = region_base[43:6] + 38'h3000 + 38'(32 * trial);
      p = line_pair(line, 3'(trial));
      u_jtag.scan_ir(IR_MBIST_CTRL, captured);
      u_jtag.scan_dr_hold(1, 64'h1);
      send_pair_redirect(p);
      u_jtag.enter_update();
      wait_line_request(line, 1, 300, "model_case_3 miss");
      request_cycle = cycle;
      note_sweep();
      u_jtag.finish_update();
      ready_hold_low = 1'b0;
      while (redir_ready === 1'b1 && cycle - request_cycle < 400)
        @(negedge clk);
      stop_cycle = cycle;
      mbist_wait_done(fails);
      if (fails != 0)
        fail($sformatf("model_case_3 latency %0d: MBIST fail bits %b", u_l2.latency_min, fails));
      mbist_start(1'b0);
      wait_groups(4, 4000);
      // the pair may have been delivered before the drain, so it is sent again; no line survives MBIST
      send_pair_redirect(p);
      wait_groups(2, 3000);
      if (u_l2.line_request_count(line) < 2)
        fail($sformatf("model_case_3 latency %0d: line %0h not fetched again after MBIST", u_l2.latency_min,
                       {line, 6'b0}));
      $display("model_case_3: beats after %0d cycles, fetch stopped %0d cycles after the request",
               u_l2.latency_min, stop_cycle - request_cycle);
    end
    u_l2.latency_min = 6;
    u_l2.latency_max = 30;
    park(3000);
    ready_hold_low = 1'b0;
    check_no_protocol_error();

    // tap reset with tck stopped during a run
    start_loop(1);
    mbist_start(1'b1);
    note_sweep();
    do begin
      #(200.0);
      mbist_status(done, running, fails);
    end while (!running && !done);
    if (done)
      fail("MBIST finished previous_count the tap reset");
    #(300.0);
    u_jtag.pulse_trst(200.0);
    jtag_idcode_from_reset("in the first cycle after trst_n during MBIST");
    wait_cycles(SWEEP_CYCLES + 100);
    mbist_status(done, running, fails);
    if (done || running)
      fail($sformatf("MBIST not stopped by trst_n: done %0d running %0d", done, running));
    apb_expect(REG_STATUS, 32'h4, 32'h0, "MBIST ended by trst_n");
    wait_groups(20, 3000);
    u_l2.check_duplicates = 1'b1;
    check_no_protocol_error();
  endtask

  task automatic planted_fault(string path, int row, int bit_index, int fail_index);
    bit [13:0] fails;
    ifu_bench_pkg::fault_path = path;
    ifu_bench_pkg::fault_row = row;
    ifu_bench_pkg::fault_bit = bit_index;
    mbist_start(1'b1);
    note_sweep();
    mbist_wait_done(fails);
    if (fails != 14'(1 << fail_index))
      fail($sformatf("fault in %s row %0d bit %0d gave fail bits %b, expected bit %0d", path, row, bit_index,
                     fails, fail_index));
    else
      $display("fault in %s row %0d bit %0d: fail bits %b", path, row, bit_index, fails);
    ifu_bench_pkg::fault_path = "";
    mbist_start(1'b0);
    wait_cycles(SWEEP_CYCLES + 50);
  endtask

  // rst_n falls after a failing run with the start level still 1, at RESET_PHASES phases of tck, and MBIST_STATUS
  // is captured at the first or the second rising tck edge after it
  task automatic status_across_core_reset(string path, int row, int bit_index, int fail_index);
    bit [63:0] data;
    bit [13:0] fails;
    bit done;
    bit running;
    int done_reads;
    done_reads = 0;
    ifu_bench_pkg::fault_path = path;
    ifu_bench_pkg::fault_row = row;
    ifu_bench_pkg::fault_bit = bit_index;
    mbist_start(1'b1);
    note_sweep();
    for (int phase = 0; phase < RESET_PHASES; phase++) begin
      for (int capture_edge = 1; capture_edge <= 2; capture_edge++) begin
        string where;
        where = $sformatf("phase %0d of %0d, capture at tck edge %0d after rst_n", phase, RESET_PHASES,
                          capture_edge);
        mbist_wait_done(fails);
        if (fails != 14'(1 << fail_index))
          fail($sformatf("fault in %s gave fail bits %b before the reset, %s", path, fails, where));

        // the status register is still selected, so the third rising edge from Run-Test/Idle is the capture
        fork
          begin
            u_jtag.clock(1'b1);
            u_jtag.clock(1'b0);
            u_jtag.clock(1'b0);
            u_jtag.shift(16, 64'h0, data);
            u_jtag.clock(1'b1);
            u_jtag.clock(1'b0);
          end
          begin
            repeat (3 - capture_edge)
              @(posedge tck);
            #((phase + 0.25) * TCK_PERIOD_NS / RESET_PHASES);
            rst_n = 1'b0;
            reset_streams();
            groups_since_clear = 0;
            backend_waiting = 1'b0;
          end
        join

        // read zero unless done, and never a pass for a failing run
        done = data[0];
        running = data[1];
        fails = data[15:2];
        if (running)
          fail($sformatf("MBIST_STATUS %b reads running after a finished run, %s", data[15:0], where));
        if (done && fails != 14'(1 << fail_index))
          fail($sformatf("MBIST_STATUS %b reads done with fail bits %b, expected bit %0d, %s", data[15:0], fails,
                         fail_index, where));
        if (!done && fails != 0)
          fail($sformatf("MBIST_STATUS %b reads fail bits without done, %s", data[15:0], where));
        if (done)
          done_reads++;

        // settled in reset, then a new run from the start level
        mbist_status(done, running, fails);
        if (done || running || fails != 0)
          fail($sformatf("MBIST_STATUS in core reset: done %0d running %0d fails %b, %s", done, running, fails,
                         where));
        @(negedge clk);
        rst_n = 1'b1;
        note_sweep();
      end
    end
    $display("MBIST_STATUS across core reset: done read in %0d of %0d captures", done_reads, 2 * RESET_PHASES);
    mbist_wait_done(fails);
    ifu_bench_pkg::fault_path = "";
    mbist_start(1'b0);
    wait_cycles(SWEEP_CYCLES + 50);
  endtask

  // a short core reset after a failing run with the start level still 1 and tck slow: rst_n is low for four clk
  // cycles, the new run takes the macros a sweep after the release, and MBIST_STATUS is captured at the first or the
  // second rising tck edge after rst_n falls, at the given tck frequency and number of reset phases. With
  // clear_fault the fault is taken away as rst_n falls, so the new run passes and may end before the tap has seen
  // the old done fall; a capture that reads done must still show the failing run's bit
  task automatic status_across_short_reset(string path, int row, int bit_index, int fail_index, real tck_mhz,
                                           int phases, bit clear_fault);
    bit [63:0] data;
    bit [13:0] fails;
    bit done;
    bit running;
    int done_reads;
    real tck_period_ns;
    tck_period_ns = 1000.0 / tck_mhz;
    done_reads = 0;
    for (int phase = 0; phase < phases; phase++) begin
      for (int capture_edge = 1; capture_edge <= 2; capture_edge++) begin
        string where;
        where = $sformatf("tck %0.1f MHz, phase %0d of %0d, capture at tck edge %0d after a 4-cycle rst_n%s",
                          tck_mhz, phase, phases, capture_edge, clear_fault ? ", fault taken away" : "");
        // a failing run: the first, or the one that the last reset started with the fault in place
        ifu_bench_pkg::fault_path = path;
        ifu_bench_pkg::fault_row = row;
        ifu_bench_pkg::fault_bit = bit_index;
        if (phase == 0 && capture_edge == 1 || clear_fault) begin
          mbist_start(1'b1);
          note_sweep();
          mbist_wait_done(fails);
          if (fails != 14'(1 << fail_index))
            fail($sformatf("fault in %s gave fail bits %b before the reset, %s", path, fails, where));
        end

        // the status register is still selected, so the third rising edge from Run-Test/Idle is the capture
        u_jtag.half_period = tck_period_ns / 2.0;
        fork
          begin
            u_jtag.clock(1'b1);
            u_jtag.clock(1'b0);
            u_jtag.clock(1'b0);
            u_jtag.shift(16, 64'h0, data);
            u_jtag.clock(1'b1);
            u_jtag.clock(1'b0);
          end
          begin
            repeat (3 - capture_edge)
              @(posedge tck);
            #((phase + 0.25) * tck_period_ns / phases);
            @(negedge clk);
            rst_n = 1'b0;
            if (clear_fault)
              ifu_bench_pkg::fault_path = "";
            reset_streams();
            groups_since_clear = 0;
            backend_waiting = 1'b0;
            repeat (4)
              @(posedge clk);
            @(negedge clk);
            rst_n = 1'b1;
            note_sweep();
          end
        join
        u_jtag.half_period = 10.0;

        // read zero unless done, and never a pass for the failing run
        done = data[0];
        running = data[1];
        fails = data[15:2];
        if (running)
          fail($sformatf("MBIST_STATUS %b reads running after a finished run, %s", data[15:0], where));
        if (done && fails != 14'(1 << fail_index))
          fail($sformatf("MBIST_STATUS %b reads done with fail bits %b, expected bit %0d, %s", data[15:0], fails,
                         fail_index, where));
        if (!done && fails != 0)
          fail($sformatf("MBIST_STATUS %b reads fail bits without done, %s", data[15:0], where));
        if (done)
          done_reads++;

        // the new run from the start level has ended with its own fail bits, since the capture's scan took 21 tck
        // periods after rst_n and the run takes 2,563 clk cycles after a 256-cycle sweep
        mbist_status(done, running, fails);
        if (!done || running || fails != (clear_fault ? 14'd0 : 14'(1 << fail_index)))
          fail($sformatf("the run after the reset reads done %0d running %0d fail bits %b, %s", done, running, fails,
                         where));
        if (clear_fault) begin
          mbist_start(1'b0);
          wait_cycles(SWEEP_CYCLES + 50);
        end
      end
    end
    $display("MBIST_STATUS across a short core reset at tck %0.1f MHz: done read in %0d of %0d captures", tck_mhz,
             done_reads, 2 * phases);
    ifu_bench_pkg::fault_path = "";
    mbist_start(1'b0);
    wait_cycles(SWEEP_CYCLES + 50);
  endtask

  task automatic test_fault();
    int group;
    string half;
    group = seed % 4;
    half = (seed % 2) ? "u_ram_hi" : "u_ram_lo";
    planted_fault($sformatf("u_bank_group_%0d.%s", group, half), 1 + seed % 250, seed % 128,
                  2 * group + seed % 2);
    planted_fault("u_tag_b_lo", 5 + seed % 100, 40, 10);
    planted_fault("u_target_ram_1", 200, 63, 13);
    status_across_core_reset("u_tag_a_hi", 3 + seed % 120, 17, 9);
    status_across_short_reset("u_tag_a_hi", 3 + seed % 120, 17, 9, 1.0, 4, 1'b0);
    status_across_short_reset("u_bank_group_0.u_ram_lo", 7 + seed % 200, 5, 0, 0.2, 1, 1'b1);
    region_base = 39'h0_1400_0000;
    build_loop(6, 0, region_base);
    train_loop();
    start_loop(3);
    check_no_protocol_error();
  endtask

  task automatic test_random();
    region_base = 39'h0_1600_0000 + 39'(seed << 12);
    ready_percent = 60 + seed % 40;
    u_l2.latency_min = 2 + seed % 10;
    u_l2.latency_max = 20 + seed % 60;
    build_loop(12, 3, region_base);
    train_loop();
    start_loop(2);
    fork
      random_traffic(3000, 1024, 80, 40);
      begin
        wait_cycles(1500);
        fork
          apb_write(REG_CMD, 32'h1);
          begin
            wait (apb_penable === 1'b1);
            note_sweep();
          end
        join
      end
    join
    ready_percent = 100;
    park(4000);
    check_group_counter();
    check_no_protocol_error();
  endtask

  // watchdog

  initial begin
    real limit_us;
    string name;
    name = "workload";
    void'($value$plusargs("test=%s", name));
    case (name)
      "workload", "conflict": limit_us = 60.0;
      "jtag": limit_us = 250.0;
      "fault": limit_us = 1500.0;
      default: limit_us = 150.0;
    endcase
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog after %0.1f us", limit_us));
    finish_bench();
  end

  // main sequence

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    image_seed = mix64(64'(seed));
    reset_streams();
    initial_reset();
    case (test_name)
      "workload": test_workload();
      "conflict": test_conflict();
      "refill": test_refill();
      "redirect": test_redirect();
      "update": test_update();
      "loop": test_loop();
      "stall": test_stall();
      "reset": test_reset();
      "apb": test_apb();
      "jtag": test_jtag();
      "fault": test_fault();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(20);
    finish_bench();
  end

endmodule
