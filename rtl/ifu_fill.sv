module ifu_fill (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         miss_valid,
  input  logic         miss_a_valid,
  input  logic [43:6]  miss_a_line,
  input  logic         miss_b_valid,
  input  logic [43:6]  miss_b_line,
  input  logic         discard_all,
  input  logic         fill_gnt,
  input  logic [63:0]  tag_a_lo_rdata,
  input  logic [63:0]  tag_a_hi_rdata,

  output logic         fill_idle,
  output logic         fill_req,
  output logic         fill_tag_ce,
  output logic         fill_tag_we,
  output logic [6:0]   fill_tag_set,
  output logic         fill_tag_hi,
  output logic [63:0]  fill_tag_wdata,
  output logic         fill_data_we,
  output logic         fill_data_pair,
  output logic [7:0]   fill_data_row,
  output logic [255:0] fill_data_beat0,
  output logic [255:0] fill_data_beat1,
  output logic         ev_protocol_error,

  output logic         refill_req_valid,
  output logic [43:6]  refill_req_addr,
  output logic         refill_req_id,
  input  logic         refill_req_credit,
  output logic         refill_rst_n,
  input  logic         refill_rsp_valid,
  input  logic         refill_rsp_id,
  input  logic         refill_rsp_beat,
  input  logic [255:0] refill_rsp_data
);

  localparam logic [2:0] STEP_READ       = 3'd0;
  localparam logic [2:0] STEP_CAPTURE    = 3'd1;
  localparam logic [2:0] STEP_INVALIDATE = 3'd2;
  localparam logic [2:0] STEP_DATA       = 3'd3;
  localparam logic [2:0] STEP_VALID      = 3'd4;

  // channel reset
  logic refill_rst_q;

  always_ff @(posedge clk) begin
    refill_rst_q <= rst_n;
  end

  assign refill_rst_n = refill_rst_q;

  // refill input registers, cleared while refill_rst_n is low so that a credit
  // or beat sent before the L2 end was reset is never counted
  logic         credit_q;
  logic         rsp_valid_q;
  logic         rsp_id_q;
  logic         rsp_beat_q;
  logic [255:0] rsp_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n || !refill_rst_q) begin
      credit_q <= 1'b0;
      rsp_valid_q <= 1'b0;
    end else begin
      credit_q <= refill_req_credit;
      rsp_valid_q <= refill_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    rsp_id_q <= refill_rsp_id;
    rsp_beat_q <= refill_rsp_beat;
    rsp_data_q <= refill_rsp_data;
  end

  // entry state
  logic [1:0]       entry_valid;
  logic [1:0]       entry_sent;
  logic [1:0]       entry_discarded;
  logic [1:0]       entry_beat0_seen;
  logic [1:0]       entry_beat1_seen;
  logic [1:0][43:6] entry_line;
  logic [1:0][255:0] entry_beat0_data;
  logic [1:0][255:0] entry_beat1_data;

  logic [1:0] credit_count;
  logic       burst_active;
  logic       burst_entry;
  logic [2:0] burst_step;
  logic [1:0] victim;
  logic [1:0] pointer;
  logic [63:0] row_lo;
  logic [63:0] row_hi;
  logic       idle_q;

  // lines already owned by a live entry
  logic [1:0] a_owned;
  logic [1:0] b_owned;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      a_owned[e] = entry_valid[e] && !entry_discarded[e] && entry_line[e] == miss_a_line;
      b_owned[e] = entry_valid[e] && !entry_discarded[e] && entry_line[e] == miss_b_line;
    end
  end

  // allocation
  logic       take_miss;
  logic       a_needed;
  logic       b_needed;
  logic [1:0] allocate_a;
  logic [1:0] allocate_b;

  assign take_miss = miss_valid && !discard_all;
  assign a_needed = take_miss && miss_a_valid && a_owned == 2'b00;
  assign b_needed = take_miss && miss_b_valid && b_owned == 2'b00 && !(miss_a_valid && miss_a_line == miss_b_line);

  always_comb begin
    allocate_a = 2'b00;
    allocate_b = 2'b00;
    if (a_needed) begin
      if (!entry_valid[0]) begin
        allocate_a = 2'b01;
      end else if (!entry_valid[1]) begin
        allocate_a = 2'b10;
      end
    end
    if (b_needed) begin
      if (!entry_valid[0] && !allocate_a[0]) begin
        allocate_b = 2'b01;
      end else if (!entry_valid[1] && !allocate_a[1]) begin
        allocate_b = 2'b10;
      end
    end
  end

  // request issue
  logic [1:0] request_waiting;
  logic       send;
  logic       send_id;
  logic [1:0] sent_now;

  assign request_waiting = entry_valid & ~entry_sent;
  assign send = request_waiting != 2'b00 && credit_count != 2'd0 && !discard_all;
  assign send_id = !request_waiting[0];
  assign sent_now = send ? {send_id, !send_id} : 2'b00;

  // credits held at the port in the pulse's own cycle. The request now on the port reaches the L2 a cycle after
  // the pulse, but credit_count gave up its credit at the edge that sent it, so it is added back.
  logic [1:0] port_credits;
  logic       credit_error;

  assign port_credits = credit_count + {1'b0, refill_req_valid};
  assign credit_error = credit_q && port_credits >= 2'd2;

  // response beats
  logic       beat_expected;
  logic       beat_accept;
  logic       beat_error;
  logic [1:0] beat0_arrive;
  logic [1:0] beat1_arrive;

  assign beat_expected = entry_valid[rsp_id_q] && entry_sent[rsp_id_q]
                         && !(rsp_beat_q ? entry_beat1_seen[rsp_id_q] : entry_beat0_seen[rsp_id_q]);
  assign beat_accept = rsp_valid_q && beat_expected;
  assign beat_error = rsp_valid_q && !beat_expected;

  always_comb begin
    beat0_arrive = 2'b00;
    beat1_arrive = 2'b00;
    if (beat_accept && !rsp_beat_q) begin
      beat0_arrive[rsp_id_q] = 1'b1;
    end
    if (beat_accept && rsp_beat_q) begin
      beat1_arrive[rsp_id_q] = 1'b1;
    end
  end

  // burst progress
  logic burst_done;
  logic [1:0] finished;

  assign burst_done = burst_active && fill_gnt && burst_step == STEP_VALID && !discard_all;

  always_comb begin
    finished = 2'b00;
    finished[burst_entry] = burst_done;
  end

  // entry next state
  logic [1:0] beat0_next;
  logic [1:0] beat1_next;
  logic [1:0] discarded_next;
  logic [1:0] complete_before;
  logic [1:0] drop;
  logic [1:0] valid_next;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      beat0_next[e] = entry_beat0_seen[e] || beat0_arrive[e];
      beat1_next[e] = entry_beat1_seen[e] || beat1_arrive[e];
      discarded_next[e] = entry_discarded[e] || discard_all;
      complete_before[e] = entry_beat0_seen[e] && entry_beat1_seen[e];
      drop[e] = 1'b0;
      if (discard_all && (!entry_sent[e] || complete_before[e])) begin
        drop[e] = 1'b1;
      end
      if (discarded_next[e] && beat0_next[e] && beat1_next[e]) begin
        drop[e] = 1'b1;
      end
      if (finished[e]) begin
        drop[e] = 1'b1;
      end
      valid_next[e] = (entry_valid[e] && !drop[e]) || allocate_a[e] || allocate_b[e];
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (!rst_n) begin
        entry_valid[e] <= 1'b0;
        entry_sent[e] <= 1'b0;
        entry_discarded[e] <= 1'b0;
        entry_beat0_seen[e] <= 1'b0;
        entry_beat1_seen[e] <= 1'b0;
      end else if (allocate_a[e] || allocate_b[e]) begin
        entry_valid[e] <= 1'b1;
        entry_sent[e] <= 1'b0;
        entry_discarded[e] <= 1'b0;
        entry_beat0_seen[e] <= 1'b0;
        entry_beat1_seen[e] <= 1'b0;
      end else begin
        entry_valid[e] <= valid_next[e];
        entry_sent[e] <= valid_next[e] && (entry_sent[e] || sent_now[e]);
        entry_discarded[e] <= valid_next[e] && discarded_next[e];
        entry_beat0_seen[e] <= valid_next[e] && beat0_next[e];
        entry_beat1_seen[e] <= valid_next[e] && beat1_next[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (allocate_a[e]) begin
        entry_line[e] <= miss_a_line;
      end else if (allocate_b[e]) begin
        entry_line[e] <= miss_b_line;
      end
      if (beat0_arrive[e]) begin
        entry_beat0_data[e] <= rsp_data_q;
      end
      if (beat1_arrive[e]) begin
        entry_beat1_data[e] <= rsp_data_q;
      end
    end
  end

  // credit counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_count <= 2'd0;
    end else begin
      credit_count <= credit_count - {1'b0, send} + {1'b0, credit_q && !credit_error};
    end
  end

  // request port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill_req_valid <= 1'b0;
    end else begin
      refill_req_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill_req_id <= 1'b0;
    end else if (send) begin
      refill_req_id <= send_id;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      refill_req_addr <= entry_line[send_id];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_protocol_error <= 1'b0;
    end else begin
      ev_protocol_error <= credit_error || beat_error;
    end
  end

  // victim from the burst's own tag read
  logic [3:0]  way_valid;
  logic [1:0]  victim_pick;
  logic [63:0] invalidate_word;

  assign way_valid = {tag_a_hi_rdata[63], tag_a_hi_rdata[31], tag_a_lo_rdata[63], tag_a_lo_rdata[31]};

  always_comb begin
    if (!way_valid[0]) begin
      victim_pick = 2'd0;
    end else if (!way_valid[1]) begin
      victim_pick = 2'd1;
    end else if (!way_valid[2]) begin
      victim_pick = 2'd2;
    end else if (!way_valid[3]) begin
      victim_pick = 2'd3;
    end else begin
      victim_pick = pointer;
    end
  end

  always_comb begin
    invalidate_word = victim_pick[1] ? tag_a_hi_rdata : tag_a_lo_rdata;
    if (victim_pick[0]) begin
      invalidate_word[63:32] = 32'd0;
    end else begin
      invalidate_word[31:0] = 32'd0;
    end
  end

  logic [43:7] burst_line;
  logic [63:0] valid_word;
  logic [31:0] new_tag;

  assign burst_line = burst_entry ? entry_line[1][43:7] : entry_line[0][43:7];
  assign new_tag = {1'b1, burst_line[43:13]};

  always_comb begin
    valid_word = victim[1] ? row_hi : row_lo;
    if (victim[0]) begin
      valid_word[63:32] = new_tag;
    end else begin
      valid_word[31:0] = new_tag;
    end
  end

  // burst start, straight after a finished burst if another entry is complete
  logic [1:0] ready;
  logic       start;
  logic       start_entry;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      ready[e] = entry_valid[e] && !entry_discarded[e] && complete_before[e] && !finished[e];
    end
  end

  logic [12:6] start_set;

  assign start = (!burst_active || burst_done) && ready != 2'b00 && !discard_all;
  assign start_entry = !ready[0];
  assign start_set = start_entry ? entry_line[1][12:6] : entry_line[0][12:6];

  always_ff @(posedge clk) begin
    if (!rst_n || discard_all) begin
      burst_active <= 1'b0;
      burst_step <= STEP_READ;
    end else if (start) begin
      burst_active <= 1'b1;
      burst_step <= STEP_READ;
    end else if (burst_done) begin
      burst_active <= 1'b0;
      burst_step <= STEP_READ;
    end else if (burst_active && fill_gnt) begin
      burst_step <= burst_step + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      burst_entry <= start_entry;
    end
    if (burst_active && fill_gnt && burst_step == STEP_CAPTURE) begin
      victim <= victim_pick;
      row_lo <= tag_a_lo_rdata;
      row_hi <= tag_a_hi_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= 2'd0;
    end else if (burst_done) begin
      pointer <= victim + 2'd1;
    end
  end

  // macro operations for the next granted edge. discard_all drops a burst at
  // once, because the sweep takes the tag macros and a resumed read-modify-write
  // would write back a row read before it.
  always_ff @(posedge clk) begin
    if (!rst_n || discard_all) begin
      fill_req <= 1'b0;
      fill_tag_ce <= 1'b0;
      fill_tag_we <= 1'b0;
      fill_data_we <= 1'b0;
    end else if (start) begin
      fill_req <= 1'b1;
      fill_tag_ce <= 1'b1;
      fill_tag_we <= 1'b0;
      fill_data_we <= 1'b0;
    end else if (burst_done) begin
      fill_req <= 1'b0;
      fill_tag_ce <= 1'b0;
      fill_tag_we <= 1'b0;
      fill_data_we <= 1'b0;
    end else if (burst_active && fill_gnt) begin
      fill_tag_ce <= burst_step == STEP_CAPTURE || burst_step == STEP_DATA;
      fill_tag_we <= burst_step == STEP_CAPTURE || burst_step == STEP_DATA;
      fill_data_we <= burst_step == STEP_INVALIDATE;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_tag_set <= 7'd0;
      fill_tag_hi <= 1'b0;
      fill_data_pair <= 1'b0;
      fill_data_row <= 8'd0;
    end else if (start) begin
      fill_tag_set <= start_set;
      fill_tag_hi <= 1'b0;
      fill_data_pair <= start_set[6];
    end else if (burst_active && fill_gnt && burst_step == STEP_CAPTURE) begin
      fill_tag_hi <= victim_pick[1];
      fill_data_row <= {burst_line[12:7], victim_pick};
    end
  end

  always_ff @(posedge clk) begin
    if (burst_active && fill_gnt && burst_step == STEP_CAPTURE) begin
      fill_tag_wdata <= invalidate_word;
    end
    if (burst_active && fill_gnt && burst_step == STEP_DATA) begin
      fill_tag_wdata <= valid_word;
    end
  end

  assign fill_data_beat0 = entry_beat0_data[burst_entry];
  assign fill_data_beat1 = entry_beat1_data[burst_entry];

  // idle flag, held low while a miss is being registered
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_q <= 1'b1;
    end else begin
      idle_q <= valid_next == 2'b00;
    end
  end

  assign fill_idle = idle_q && !miss_valid;

endmodule
