module ifu_apb (
  input  logic        pclk,
  input  logic        rst_apb_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        clk,
  input  logic        rst_core_n,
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

  localparam logic [31:0] IdValue = 32'h4346_0100;

  logic        start;
  logic        mapped;
  logic [2:0]  index;

  logic        pending;
  logic        req;
  logic        ready;
  logic        slverr;
  logic [31:0] prdata;
  logic [2:0]  hold_index;
  logic        hold_write;
  logic [31:0] hold_wdata;

  logic        ack_sync;
  logic        core_reset_sync;
  logic        core_active;
  logic        req_sync;
  logic        ack;
  logic [31:0] core_rdata;
  logic        reset_flag;
  logic        reset_seen;

  // an access phase also starts a transfer, because its setup phase can fall in the last cycle of reset
  assign start = apb_psel && !pending && !ready;

  // address decode
  assign mapped = apb_paddr[11:5] == 7'd0 && apb_paddr[1:0] == 2'd0;
  assign index = apb_paddr[4:2];

  // apb side
  always_ff @(posedge pclk) begin
    if (!rst_apb_n) begin
      pending <= 1'b0;
      req <= 1'b0;
      ready <= 1'b0;
      slverr <= 1'b0;
      prdata <= '0;
    end else begin
      if (ready && apb_penable) begin
        ready <= 1'b0;
        slverr <= 1'b0;
        prdata <= '0;
      end

      if (start) begin
        if (!mapped) begin
          ready <= 1'b1;
          slverr <= 1'b1;
        end else if (index == 3'd0) begin
          ready <= 1'b1;
          prdata <= apb_pwrite ? 32'd0 : IdValue;
        end else if (!core_active) begin
          ready <= 1'b1;
          slverr <= 1'b1;
        end else begin
          pending <= 1'b1;
          req <= !ack_sync;
        end
      end

      if (pending) begin
        if (!core_active) begin
          pending <= 1'b0;
          req <= 1'b0;
          ready <= 1'b1;
          slverr <= 1'b1;
        end else if (req && ack_sync) begin
          pending <= 1'b0;
          req <= 1'b0;
          ready <= 1'b1;
          prdata <= hold_write ? 32'd0 : core_rdata;
        end else if (!req && !ack_sync) begin
          req <= 1'b1;
        end
      end
    end
  end

  // request payload, held until the next request
  always_ff @(posedge pclk) begin
    if (start && mapped && index != 3'd0) begin
      hold_index <= index;
      hold_write <= apb_pwrite;
      hold_wdata <= apb_pwdata;
    end
  end

  assign apb_prdata = prdata;
  assign apb_pready = ready;
  assign apb_pslverr = slverr;

  // crossings
  // the synchronizers into pclk have no reset, so that an apb reset never hides the state of the core side
  ifu_sync u_ack_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (ack),
    .q     (ack_sync)
  );

  ifu_sync u_reset_flag_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (reset_flag),
    .q     (core_reset_sync)
  );

  assign core_active = !core_reset_sync;

  ifu_sync u_reset_seen_sync (
    .clk   (clk),
    .rst_n (rst_core_n),
    .d     (core_reset_sync),
    .q     (reset_seen)
  );

  ifu_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_core_n),
    .d     (req),
    .q     (req_sync)
  );

  // core side
  ifu_core_regs u_core_regs (
    .clk                 (clk),
    .rst_n               (rst_core_n),
    .req_sync            (req_sync),
    .index               (hold_index),
    .write               (hold_write),
    .wdata               (hold_wdata),
    .ack                 (ack),
    .rdata               (core_rdata),
    .reset_flag          (reset_flag),
    .reset_seen          (reset_seen),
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
