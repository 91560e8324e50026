module ifu_front_control (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       redirect_valid,
  input  logic       update_pending,
  input  logic       update_overdue,

  input  logic       pair_conflict,
  input  logic       ix_live,
  input  logic       hit_a,
  input  logic       hit_b,

  input  logic [4:0] fq_free_count,

  input  logic       fill_idle,
  input  logic       fill_req,

  input  logic       cmd_invalidate,
  input  logic       mbist_req,
  input  logic       mbist_sel,

  output logic       run,
  output logic       active,
  output logic       run_next,
  output logic       load_redirect,
  output logic       load_saved,
  output logic       advance,
  output logic       issue,
  output logic       second_next,
  output logic       table_read,
  output logic       tag_read,
  output logic       sweep_write,
  output logic       sweep_tag_write,
  output logic [7:0] sweep_row,
  output logic       update_write_request,
  output logic       fill_gnt,
  output logic       capture_a_next,
  output logic       capture_b_next,
  output logic       read_final,
  output logic       rd_valid,
  output logic       miss_valid,
  output logic       miss_a_valid,
  output logic       miss_b_valid,
  output logic       discard_all,
  output logic       deliver_block,
  output logic       invalidate_done,
  output logic       mbist_grant,
  output logic       status_sweep_busy,
  output logic       status_replay_wait,
  output logic       ev_conflict
);

  localparam logic [2:0] StateReset = 3'd0;
  localparam logic [2:0] StateSweep = 3'd1;
  localparam logic [2:0] StateRun   = 3'd2;
  localparam logic [2:0] StateDrain = 3'd3;
  localparam logic [2:0] StateMbist = 3'd4;

  logic [2:0] state;
  logic [2:0] state_next;
  logic [7:0] sweep_count;
  logic       sweep_command;
  logic       invalidate_pending;
  logic [1:0] drain_wait;
  logic       drain_settled;
  logic       pair_valid;
  logic       pair_second;
  logic       tag_live;
  logic       replay_wait;
  logic       wait_first;
  logic       granting;
  logic       read_any;

  // mode changes wait for a fill burst to finish, because a burst is atomic
  logic burst;
  logic start_drain;
  logic start_sweep;
  logic leave_run;
  logic sweep_done;

  assign run         = state == StateRun;
  assign burst       = granting && fill_req;
  assign start_drain = run && mbist_req && !burst;
  assign start_sweep = run && !mbist_req && invalidate_pending && !burst;
  assign leave_run   = start_drain || start_sweep;
  assign active      = run && !leave_run;
  assign sweep_done  = (state == StateSweep) && (sweep_count == 8'd255);

  // queue room for the groups in the read stage and port registers
  logic [4:0] in_flight;
  logic       queue_ok;

  assign in_flight = 5'(read_final) + 5'(rd_valid);
  assign queue_ok  = fq_free_count >= in_flight + 5'd3;

  // fill grants, only where the stream holds and never between the halves of a conflict pair
  logic grant_start;

  assign grant_start = active && fill_req && !granting && !pair_second && !redirect_valid && !miss_valid;
  assign fill_gnt    = burst || grant_start;

  // issue and advance, decided from registers only
  logic can_issue;
  logic first_half;
  logic second_half;
  logic single;

  assign can_issue   = active && pair_valid && tag_live && !replay_wait && !miss_valid && !redirect_valid && !fill_gnt;
  assign first_half  = can_issue && pair_conflict && !pair_second && queue_ok;
  assign second_half = can_issue && pair_second && ix_live;
  assign single      = can_issue && !pair_conflict && ix_live && queue_ok;
  assign issue       = first_half || second_half || single;
  assign advance     = second_half || single;

  // pair register loads
  logic rewind;

  assign load_redirect = redirect_valid;
  assign rewind        = active && miss_valid && !redirect_valid;
  assign load_saved    = rewind || (leave_run && read_any && !redirect_valid);

  always_comb begin
    second_next = pair_second;
    if (load_redirect || load_saved || advance) begin
      second_next = 1'b0;
    end else if (first_half) begin
      second_next = 1'b1;
    end
  end

  // macro reads
  assign table_read = active && (pair_valid || redirect_valid);
  assign tag_read   = table_read && !fill_gnt;

  // target-table write slots in which no prediction is lost
  logic wait_ends;
  logic update_slot;

  assign wait_ends   = replay_wait && fill_idle && !wait_first;
  assign update_slot = fill_gnt
                       || (replay_wait && !wait_ends)
                       || !pair_valid
                       || (!pair_second && !queue_ok);

  // an overdue write also takes the edge that loads a redirect or rewinds a miss, because either can recur on every
  // edge. The key register still loads there, and its read is repeated at the next edge as after any write.
  assign update_write_request = active
                                && (update_overdue || (update_pending && !redirect_valid && !miss_valid && update_slot));

  // sweep
  assign sweep_write     = state == StateSweep;
  assign sweep_tag_write = sweep_write && !sweep_count[7];
  assign sweep_row       = sweep_count;

  // the fill unit sees the last miss and the discard before its idle flag is trusted
  assign drain_settled = drain_wait[1];

  // read stage
  assign capture_a_next = single || first_half;
  assign capture_b_next = single || second_half;

  // mode
  always_comb begin
    state_next = state;
    case (state)
      StateReset: begin
        state_next = StateSweep;
      end
      StateSweep: begin
        if (sweep_done) begin
          state_next = StateRun;
        end
      end
      StateRun: begin
        if (start_drain) begin
          state_next = StateDrain;
        end else if (start_sweep) begin
          state_next = StateSweep;
        end
      end
      StateDrain: begin
        if (!mbist_req) begin
          state_next = StateSweep;
        end else if (fill_idle && drain_settled) begin
          state_next = StateMbist;
        end
      end
      StateMbist: begin
        if (!mbist_req && !mbist_sel) begin
          state_next = StateSweep;
        end
      end
      default: begin
        state_next = StateSweep;
      end
    endcase
  end

  assign run_next = state_next == StateRun;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state              <= StateReset;
      sweep_count        <= 8'd0;
      sweep_command      <= 1'b0;
      invalidate_pending <= 1'b0;
      drain_wait         <= 2'd0;
      invalidate_done    <= 1'b0;
      discard_all        <= 1'b0;
      deliver_block      <= 1'b1;
      mbist_grant        <= 1'b0;
    end else begin
      state              <= state_next;
      sweep_count        <= sweep_write ? sweep_count + 8'd1 : 8'd0;
      sweep_command      <= start_sweep || (sweep_command && !sweep_done);
      invalidate_pending <= (invalidate_pending && !start_sweep) || cmd_invalidate;
      drain_wait         <= (state == StateDrain) ? {drain_wait[0], 1'b1} : 2'd0;
      invalidate_done    <= sweep_done && sweep_command;
      discard_all        <= leave_run;
      deliver_block      <= state_next != StateRun;
      mbist_grant        <= state_next == StateMbist;
    end
  end

  // pair stream
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid   <= 1'b0;
      pair_second  <= 1'b0;
      tag_live     <= 1'b0;
      granting     <= 1'b0;
      read_any     <= 1'b0;
      read_final   <= 1'b0;
      rd_valid     <= 1'b0;
      miss_valid   <= 1'b0;
      miss_a_valid <= 1'b0;
      miss_b_valid <= 1'b0;
      ev_conflict  <= 1'b0;
    end else begin
      if (load_redirect) begin
        pair_valid <= 1'b1;
      end else if (leave_run) begin
        pair_valid <= pair_valid || read_any;
      end
      pair_second  <= second_next;
      tag_live     <= tag_read;
      granting     <= fill_gnt;
      read_any     <= issue;
      read_final   <= advance;
      rd_valid     <= read_final && !miss_valid && !redirect_valid && !leave_run;
      miss_valid   <= (first_half || single) && !(hit_a && hit_b);
      miss_a_valid <= !hit_a && (first_half || single);
      miss_b_valid <= !hit_b && (first_half || single);
      ev_conflict  <= first_half;
    end
  end

  // replay wait after a miss
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_wait <= 1'b0;
      wait_first  <= 1'b0;
    end else begin
      if (load_redirect || !active) begin
        replay_wait <= 1'b0;
      end else if (rewind) begin
        replay_wait <= 1'b1;
      end else if (wait_ends) begin
        replay_wait <= 1'b0;
      end
      wait_first <= rewind;
    end
  end

  assign status_sweep_busy  = state == StateSweep;
  assign status_replay_wait = replay_wait;

endmodule
