module ifu_back #(
  parameter int FQ_DEPTH = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         rd_valid,
  input  logic [255:0] rd_a_data,
  input  logic [255:0] rd_b_data,
  input  logic [43:5]  rd_a_block,
  input  logic [2:0]   rd_a_start,
  input  logic [2:0]   rd_a_exit,
  input  logic         rd_a_taken,
  input  logic [43:5]  rd_b_block,
  input  logic [2:0]   rd_b_start,
  input  logic [2:0]   rd_b_exit,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         rd_b_taken,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         flush,
  input  logic         deliver_block,
  output logic [4:0]   fq_free_count,
  output logic         group_delivered,
  output logic         ev_group,
  output logic         dec_valid,
  input  logic         dec_ready,
  output logic [255:0] dec_instr,
  output logic [31:0]  dec_predecode,
  output logic [3:0]   dec_count,
  output logic [3:0]   dec_split,
  output logic [43:2]  dec_pc,
  output logic [43:2]  dec_target_pc,
  output logic         dec_taken
);

  localparam int GROUP_WIDTH = 256 + 32 + 4 + 4 + 42 + 42 + 1;

  // merge and predecode
  logic         group_valid;
  logic [255:0] group_instr;
  logic [31:0]  group_predecode;
  logic [3:0]   group_count;
  logic [3:0]   group_split;
  logic [43:2]  group_pc;
  logic [43:2]  group_target_pc;
  logic         group_taken;

  ifu_merger u_merger (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .flush           (flush),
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
    .group_valid     (group_valid),
    .group_instr     (group_instr),
    .group_predecode (group_predecode),
    .group_count     (group_count),
    .group_split     (group_split),
    .group_pc        (group_pc),
    .group_target_pc (group_target_pc),
    .group_taken     (group_taken)
  );

  logic [GROUP_WIDTH-1:0] group_data;

  assign group_data = {group_instr, group_predecode, group_count, group_split, group_pc, group_target_pc, group_taken};

  // fetch queue
  logic                   port_open;
  logic                   queue_empty;
  logic [GROUP_WIDTH-1:0] head_data;

  ifu_fetch_queue #(
    .DEPTH (FQ_DEPTH),
    .WIDTH (GROUP_WIDTH)
  ) u_fetch_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .flush       (flush),
    .merge_valid (rd_valid),
    .group_valid (group_valid),
    .group_data  (group_data),
    .port_open   (port_open),
    .queue_empty (queue_empty),
    .head_data   (head_data),
    .free_count  (fq_free_count)
  );

  // decode port
  logic [GROUP_WIDTH-1:0] port_data;

  ifu_decode_port #(
    .WIDTH (GROUP_WIDTH)
  ) u_decode_port (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .flush           (flush),
    .deliver_block   (deliver_block),
    .dec_ready       (dec_ready),
    .group_valid     (group_valid),
    .group_data      (group_data),
    .queue_empty     (queue_empty),
    .head_data       (head_data),
    .port_open       (port_open),
    .dec_valid       (dec_valid),
    .port_data       (port_data),
    .group_delivered (group_delivered),
    .ev_group        (ev_group)
  );

  // group fields
  // the output register has no reset, so the group's control fields are forced to zero while no group is offered
  logic [3:0] port_count;
  logic [3:0] port_split;
  logic       port_taken;

  assign {dec_instr, dec_predecode, port_count, port_split, dec_pc, dec_target_pc, port_taken} = port_data;
  assign dec_count = port_count & {4{dec_valid}};
  assign dec_split = port_split & {4{dec_valid}};
  assign dec_taken = port_taken & dec_valid;

endmodule
