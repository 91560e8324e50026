`timescale 1ns/1ps

module ifu_l2_model (
  input  logic         clk,
  input  logic         refill_rst_n,
  input  logic         req_valid,
  input  logic [43:6]  req_addr,
  input  logic         req_id,
  output logic         req_credit,
  output logic         rsp_valid,
  output logic         rsp_id,
  output logic         rsp_beat,
  output logic [255:0] rsp_data
);

  import ifu_ref_model::*;

  typedef struct {
    bit [43:6]  line;
    bit         id;
    bit         beat;
    bit [255:0] data;
    longint     due;
  } beat_t;

  // settings, changed by the testbench
  int  latency_min = 6;
  int  latency_max = 30;
  int  beat_gap_min = 1;
  int  beat_gap_max = 4;
  int  next_latencies [$];
  int  beat_order = 0;
  int  credit_delay = 2;
  bit  hold_credits = 1'b0;
  bit  check_duplicates = 1'b1;
  bit  reply_in_reset = 1'b0;
  longint extra_credit_cycle = -1;

  int     errors = 0;
  int     requests = 0;
  int     beats_sent = 0;
  int     credits_held = 0;
  int     credits_owed = 0;
  int     credits_ahead = 0;
  longint cycle = 0;
  longint request_cycle = -1;
  int     extra_credits_sent = 0;
  int     extra_credits_refused = 0;
  bit     outstanding [2] = '{1'b0, 1'b0};
  bit [43:6] outstanding_line [2] = '{'0, '0};
  int     line_requests [bit [43:6]];
  beat_t  schedule [$];
  longint credit_due [$];
  bit     stray_pending = 1'b0;
  bit     stray_id = 1'b0;

  // the channel is judged only once its reset has been seen, because a netlist starts from any state
  bit     reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!refill_rst_n)
      reset_seen <= 1'b1;
  end

  initial begin
    req_credit = 1'b0;
    rsp_valid = 1'b0;
    rsp_id = 1'b0;
    rsp_beat = 1'b0;
    rsp_data = '0;
  end

  function automatic bit [255:0] block_data(bit [43:5] block);
    bit [255:0] data;
    for (int slot = 0; slot < 8; slot++)
      data[32*slot +: 32] = image_word({block, 3'(slot)});
    return data;
  endfunction

  function automatic bit idle();
    return !outstanding[0] && !outstanding[1] && schedule.size() == 0;
  endfunction

  function automatic int line_request_count(bit [43:6] line);
    if (line_requests.exists(line))
      return line_requests[line];
    return 0;
  endfunction

  // a beat for an entry that has nothing outstanding
  task automatic send_stray(bit id);
    stray_id = id;
    stray_pending = 1'b1;
    wait (!stray_pending);
  endtask

  // requests and their checks
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (reset_seen && refill_rst_n && req_valid) begin
      automatic beat_t first_beat;
      automatic beat_t second_beat;
      automatic int latency = 0;
      automatic bit swap = 1'b0;
      requests++;
      request_cycle = cycle;
      if (credits_held == 0) begin
        $display("BENCH FAIL l2: request for line %0h without a credit at %0t", {req_addr, 6'b0}, $realtime);
        errors++;
      end else begin
        credits_held--;
      end
      if (outstanding[req_id]) begin
        $display("BENCH FAIL l2: request id %0d reused while outstanding at %0t", req_id, $realtime);
        errors++;
      end
      if (check_duplicates && outstanding[!req_id] && outstanding_line[!req_id] == req_addr) begin
        $display("BENCH FAIL l2: line %0h requested twice at %0t", {req_addr, 6'b0}, $realtime);
        errors++;
      end
      line_requests[req_addr] = line_request_count(req_addr) + 1;
      outstanding[req_id] = 1'b1;
      outstanding_line[req_id] = req_addr;
      latency = latency_min + int'($urandom_range(0, latency_max - latency_min));
      if (next_latencies.size() > 0)
        latency = next_latencies.pop_front();
      case (beat_order)
        1: swap = 1'b0;
        2: swap = 1'b1;
        default: swap = 1'($urandom_range(0, 1));
      endcase
      first_beat.line = req_addr;
      first_beat.id = req_id;
      first_beat.beat = swap;
      first_beat.data = block_data({req_addr, swap});
      first_beat.due = cycle + latency;
      second_beat = first_beat;
      second_beat.beat = !swap;
      second_beat.data = block_data({req_addr, !swap});
      second_beat.due = cycle + latency + int'($urandom_range(beat_gap_min, beat_gap_max));
      schedule.push_back(first_beat);
      schedule.push_back(second_beat);
    end
  end

  // beats and credits, driven away from the sampling edge
  always @(negedge clk) begin
    rsp_valid <= 1'b0;
    req_credit <= 1'b0;
    if (!refill_rst_n) begin
      if (!reply_in_reset)
        schedule.delete();
      outstanding[0] = 1'b0;
      outstanding[1] = 1'b0;
      credits_held = 0;
      credits_owed = 2;
      credits_ahead = 0;
      credit_due.delete();
    end
    if (refill_rst_n && credits_owed > 0 && credit_due.size() == 0) begin
      for (int count = 0; count < credits_owed; count++)
        credit_due.push_back(cycle + credit_delay + count);
      credits_owed = 0;
    end
    if (refill_rst_n && !hold_credits && credit_due.size() > 0 && credit_due[0] <= cycle) begin
      void'(credit_due.pop_front());
      if (credits_ahead > 0) begin
        credits_ahead--;
      end else begin
        credits_held++;
        req_credit <= 1'b1;
      end
    end else if (refill_rst_n && cycle == extra_credit_cycle) begin
      extra_credits_sent++;
      req_credit <= 1'b1;
      // a request in this cycle takes its credit first. A counted pulse stands for the next credit owed, so
      // the channel keeps two credits in all.
      if (credits_held - int'(req_valid) < 2) begin
        credits_held++;
        credits_ahead++;
      end else begin
        extra_credits_refused++;
      end
    end
    if (stray_pending) begin
      rsp_valid <= 1'b1;
      rsp_id <= stray_id;
      rsp_beat <= 1'($urandom_range(0, 1));
      rsp_data <= {8{32'h0000_0013}};
      stray_pending = 1'b0;
    end else if (refill_rst_n || reply_in_reset) begin
      automatic int ready [$];
      automatic int pick = 0;
      foreach (schedule[position])
        if (schedule[position].due <= cycle)
          ready.push_back(position);
      if (ready.size() > 0) begin
        pick = ready[$urandom_range(0, ready.size() - 1)];
        if (beat_order != 0)
          pick = ready[0];
        rsp_valid <= 1'b1;
        rsp_id <= schedule[pick].id;
        rsp_beat <= schedule[pick].beat;
        rsp_data <= schedule[pick].data;
        beats_sent++;
        if (refill_rst_n && !schedule_has_other(pick)) begin
          outstanding[schedule[pick].id] = 1'b0;
          credit_due.push_back(cycle + credit_delay);
        end
        schedule.delete(pick);
      end
    end
  end

  function automatic bit schedule_has_other(int pick);
    foreach (schedule[position])
      if (position != pick && schedule[position].id == schedule[pick].id)
        return 1'b1;
    return 1'b0;
  endfunction

endmodule
