module ifu_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        mbist_start_sync,
  output logic        mbist_req,
  input  logic        mbist_grant,
  output logic        mbist_sel,

  output logic        mbist_ce,
  output logic        mbist_we,
  output logic [7:0]  mbist_addr,
  output logic        mbist_data,
  output logic        mbist_check,
  output logic        mbist_expect,
  output logic        mbist_clear,
  output logic        mbist_ce_short,
  output logic        mbist_check_short,

  input  logic [13:0] mbist_fail,
  input  logic        mbist_done_seen,
  output logic        mbist_done,
  output logic        mbist_running,
  output logic [13:0] mbist_fail_hold
);

  localparam logic [2:0] StateIdle = 3'd0;
  localparam logic [2:0] StateRequest = 3'd1;
  localparam logic [2:0] StateRun = 3'd2;
  localparam logic [2:0] StateDrain = 3'd3;
  localparam logic [2:0] StateDone = 3'd4;

  localparam logic [2:0] LastElement = 3'd5;

  logic [2:0]  state;
  logic [2:0]  element;
  logic [7:0]  address;
  logic        phase;
  logic [1:0]  drain_count;

  logic        owns_macros;
  logic        done;
  logic        running;
  logic [13:0] fail_hold;

  logic        op_ce;
  logic        op_we;
  logic [7:0]  op_addr;
  logic        op_data;
  logic        op_ce_short;
  logic        check;
  logic        check_short;
  logic        expect_value;
  logic        clear;

  logic        element_down;
  logic        element_two_ops;
  logic        op_is_write;
  logic        op_value;
  logic        address_last;
  logic        op_last;
  logic [2:0]  next_element;
  logic        take_macros;
  logic        run_complete;

  // march c- element decode
  assign element_down = element == 3'd3 || element == 3'd4;
  assign element_two_ops = element != 3'd0 && element != LastElement;
  assign op_is_write = element == 3'd0 || (element_two_ops && phase);

  always_comb begin
    if (op_is_write) begin
      op_value = element == 3'd1 || element == 3'd3;
    end else begin
      op_value = element == 3'd2 || element == 3'd4;
    end
  end

  assign address_last = element_down ? address == 8'd0 : address == 8'd255;
  assign op_last = element == LastElement && address_last;
  assign next_element = element + 3'd1;

  assign take_macros = state == StateRequest && mbist_start_sync && mbist_grant;
  // a run ends only once the tap's synchronized done, brought back to clk, reads 0, so the fail bits never change
  // while the tap can still capture an earlier done. It can read 1 only after a core reset cleared done less than two
  // rising tck edges and two clk edges before
  assign run_complete = state == StateDrain && mbist_start_sync && drain_count == 2'd2 && !mbist_done_seen;

  // sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= StateIdle;
      element <= '0;
      address <= '0;
      phase <= 1'b0;
      drain_count <= '0;
      owns_macros <= 1'b0;
      done <= 1'b0;
      running <= 1'b0;
    end else begin
      case (state)
        StateIdle: begin
          if (mbist_start_sync) begin
            state <= StateRequest;
          end
        end

        StateRequest: begin
          element <= '0;
          address <= '0;
          phase <= 1'b0;
          if (!mbist_start_sync) begin
            state <= StateIdle;
          end else if (mbist_grant) begin
            state <= StateRun;
            owns_macros <= 1'b1;
            running <= 1'b1;
          end
        end

        StateRun: begin
          if (!mbist_start_sync) begin
            state <= StateIdle;
            owns_macros <= 1'b0;
            running <= 1'b0;
          end else if (op_last) begin
            state <= StateDrain;
            drain_count <= '0;
          end else if (element_two_ops && !phase) begin
            phase <= 1'b1;
          end else begin
            phase <= 1'b0;
            if (address_last) begin
              element <= next_element;
              address <= (next_element == 3'd3 || next_element == 3'd4) ? 8'd255 : 8'd0;
            end else if (element_down) begin
              address <= address - 8'd1;
            end else begin
              address <= address + 8'd1;
            end
          end
        end

        // the last read is compared one cycle after it is issued and lands in the sticky bit one cycle later
        StateDrain: begin
          if (drain_count != 2'd2) begin
            drain_count <= drain_count + 2'd1;
          end
          if (!mbist_start_sync) begin
            state <= StateIdle;
            owns_macros <= 1'b0;
            running <= 1'b0;
          end else if (run_complete) begin
            state <= StateDone;
            done <= 1'b1;
            running <= 1'b0;
          end
        end

        StateDone: begin
          if (!mbist_start_sync) begin
            state <= StateIdle;
            owns_macros <= 1'b0;
            done <= 1'b0;
          end
        end

        default: begin
          state <= StateIdle;
          owns_macros <= 1'b0;
          done <= 1'b0;
          running <= 1'b0;
        end
      endcase
    end
  end

  // fail bits
  // loaded at the edge that sets done and changed at no other edge: neither a core reset nor the next run's start
  // clears them, since the tap can still capture the old done for two rising tck edges after it falls. The tap
  // captures them only while its synchronized done is 1
  always_ff @(posedge clk) begin
    if (rst_n && run_complete) begin
      fail_hold <= mbist_fail;
    end
  end

  // macro operation registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_ce <= 1'b0;
      op_we <= 1'b0;
      op_addr <= '0;
      op_data <= 1'b0;
      op_ce_short <= 1'b0;
      check <= 1'b0;
      check_short <= 1'b0;
      expect_value <= 1'b0;
      clear <= 1'b0;
    end else begin
      op_ce <= 1'b0;
      op_we <= 1'b0;
      op_ce_short <= 1'b0;
      check <= 1'b0;
      check_short <= 1'b0;
      expect_value <= op_data;
      clear <= take_macros;
      if (state == StateRun && mbist_start_sync) begin
        op_ce <= 1'b1;
        op_we <= op_is_write;
        op_addr <= address;
        op_data <= op_value;
        op_ce_short <= !address[7];
      end
      if (state == StateRun || state == StateDrain) begin
        check <= op_ce && !op_we;
        check_short <= op_ce_short && !op_we;
      end
    end
  end

  assign mbist_req = state != StateIdle;
  // test mode hands the macros back to the functional path, so scan capture never sees the engine
  assign mbist_sel = owns_macros && !test_mode;
  assign mbist_ce = op_ce;
  assign mbist_we = op_we;
  assign mbist_addr = op_addr;
  assign mbist_data = op_data;
  assign mbist_ce_short = op_ce_short;
  assign mbist_check = check;
  assign mbist_check_short = check_short;
  assign mbist_expect = expect_value;
  assign mbist_clear = clear;
  assign mbist_done = done;
  assign mbist_running = running;
  assign mbist_fail_hold = fail_hold;

endmodule
