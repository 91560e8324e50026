module ifu_core_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        req_sync,
  input  logic [2:0]  index,
  input  logic        write,
  input  logic [31:0] wdata,
  output logic        ack,
  output logic [31:0] rdata,
  output logic        reset_flag,
  input  logic        reset_seen,

  output logic        ctl_table_enable,
  output logic        cmd_invalidate,
  input  logic        invalidate_done,
  input  logic        status_sweep_busy,
  input  logic        status_mbist_active,
  input  logic        status_replay_wait,
  input  logic        ev_group,
  input  logic        ev_conflict,
  input  logic        ev_miss,
  input  logic        ev_protocol_error
);

  localparam logic [2:0] IndexCtrl = 3'd1;
  localparam logic [2:0] IndexCmd = 3'd2;
  localparam logic [2:0] IndexStatus = 3'd3;
  localparam logic [2:0] IndexGroups = 3'd4;
  localparam logic [2:0] IndexConflicts = 3'd5;
  localparam logic [2:0] IndexMisses = 3'd6;
  localparam logic [2:0] IndexProtocol = 3'd7;

  logic        access;
  logic        write_access;
  logic        invalidate_wait;
  logic        table_enable;
  logic        protocol_error;
  logic [31:0] groups;
  logic [31:0] conflicts;
  logic [31:0] misses;
  logic [31:0] protocol_errors;
  logic [31:0] read_value;

  // a request is taken only once the apb side has seen the reset flag rise and fall, so one held across a core reset
  // has been failed and dropped first
  assign access = req_sync && !ack && !invalidate_wait && !reset_flag && !reset_seen;
  assign write_access = access && write;

  // handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack <= 1'b0;
      invalidate_wait <= 1'b0;
      cmd_invalidate <= 1'b0;
      reset_flag <= 1'b1;
    end else begin
      cmd_invalidate <= 1'b0;

      // the flag stays up until the apb side has seen it, so a reset of a single clk edge still fails the access in
      // flight
      if (reset_flag && reset_seen) begin
        reset_flag <= 1'b0;
      end
      if (ack && !req_sync) begin
        ack <= 1'b0;
      end

      // an apb reset drops the request under a waiting invalidate, whose sweep then runs on unanswered
      if (invalidate_wait && !req_sync) begin
        invalidate_wait <= 1'b0;
      end else if (invalidate_wait && invalidate_done) begin
        invalidate_wait <= 1'b0;
        ack <= 1'b1;
      end

      // the invalidate write is answered only when its sweep ends
      if (access) begin
        if (write && index == IndexCmd && wdata[0]) begin
          cmd_invalidate <= 1'b1;
          invalidate_wait <= 1'b1;
        end else begin
          ack <= 1'b1;
        end
      end
    end
  end

  // control and status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_enable <= 1'b1;
      protocol_error <= 1'b0;
    end else begin
      if (write_access && index == IndexCtrl) begin
        table_enable <= wdata[0];
      end
      if (ev_protocol_error) begin
        protocol_error <= 1'b1;
      end else if (write_access && index == IndexStatus && wdata[0]) begin
        protocol_error <= 1'b0;
      end
    end
  end

  assign ctl_table_enable = table_enable;

  // event counters, a write takes precedence over a count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      groups <= '0;
      conflicts <= '0;
      misses <= '0;
      protocol_errors <= '0;
    end else begin
      if (write_access && index == IndexGroups) begin
        groups <= wdata;
      end else if (ev_group) begin
        groups <= groups + 32'd1;
      end
      if (write_access && index == IndexConflicts) begin
        conflicts <= wdata;
      end else if (ev_conflict) begin
        conflicts <= conflicts + 32'd1;
      end
      if (write_access && index == IndexMisses) begin
        misses <= wdata;
      end else if (ev_miss) begin
        misses <= misses + 32'd1;
      end
      if (write_access && index == IndexProtocol) begin
        protocol_errors <= wdata;
      end else if (ev_protocol_error) begin
        protocol_errors <= protocol_errors + 32'd1;
      end
    end
  end

  // read data, held for the apb side
  always_comb begin
    case (index)
      IndexCtrl:      read_value = {31'd0, table_enable};
      IndexStatus:    read_value = {28'd0, status_replay_wait, status_mbist_active, status_sweep_busy, protocol_error};
      IndexGroups:    read_value = groups;
      IndexConflicts: read_value = conflicts;
      IndexMisses:    read_value = misses;
      IndexProtocol:  read_value = protocol_errors;
      default:        read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (access && !write) begin
      rdata <= read_value;
    end
  end

endmodule
