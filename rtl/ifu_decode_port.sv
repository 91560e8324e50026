module ifu_decode_port #(
  parameter int WIDTH = 381
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             flush,
  input  logic             deliver_block,
  input  logic             dec_ready,
  input  logic             group_valid,
  input  logic [WIDTH-1:0] group_data,
  input  logic             queue_empty,
  input  logic [WIDTH-1:0] head_data,
  output logic             port_open,
  output logic             dec_valid,
  output logic [WIDTH-1:0] port_data,
  output logic             group_delivered,
  output logic             ev_group
);

  logic port_valid;
  logic port_load;
  logic port_clock;

  assign dec_valid = port_valid & ~flush & ~deliver_block;
  assign group_delivered = dec_valid & dec_ready;
  assign port_open = ~port_valid | group_delivered;
  assign port_load = (group_valid | ~queue_empty) & port_open;

  // output register
  // The group register bypasses the queue when the queue is empty, so a group can reach decode
  // one cycle after the merge.
  ifu_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (port_load),
    .test_mode (test_mode),
    .gclk      (port_clock)
  );

  always_ff @(posedge port_clock) begin
    port_data <= queue_empty ? group_data : head_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      port_valid <= 1'b0;
    end else if (port_open) begin
      port_valid <= group_valid | ~queue_empty;
    end
  end

  // delivery event
  // The counter event is taken from a register to keep dec_ready off the counter's carry chain.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_group <= 1'b0;
    end else begin
      ev_group <= group_delivered;
    end
  end

endmodule
