module ifu_merger (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         flush,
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
  output logic         group_valid,
  output logic [255:0] group_instr,
  output logic [31:0]  group_predecode,
  output logic [3:0]   group_count,
  output logic [3:0]   group_split,
  output logic [43:2]  group_pc,
  output logic [43:2]  group_target_pc,
  output logic         group_taken
);

  // rotate so that slot i takes slot i + amount
  function automatic logic [255:0] rotate_slots(input logic [255:0] data, input logic [2:0] amount);
    logic [255:0] result;
    result = amount[0] ? {data[31:0], data[255:32]} : data;
    result = amount[1] ? {result[63:0], result[255:64]} : result;
    result = amount[2] ? {result[127:0], result[255:128]} : result;
    return result;
  endfunction

  // live lengths
  logic [3:0] live_a;
  logic [3:0] live_b;
  logic [4:0] total;
  logic [3:0] count;

  assign live_a = {1'b0, rd_a_exit} - {1'b0, rd_a_start} + 4'd1;
  assign live_b = {1'b0, rd_b_exit} - {1'b0, rd_b_start} + 4'd1;
  assign total = {1'b0, live_a} + {1'b0, live_b};
  assign count = (total > 5'd8) ? 4'd8 : total[3:0];

  // align both blocks
  // B's first live slot must land at slot live_a, so B is rotated by b_start - live_a modulo 8.
  // Slots that wrap around are never live, because b_start + live_b - 1 never passes slot 7.
  logic [2:0] b_shift;
  logic [255:0] a_aligned;
  logic [255:0] b_aligned;

  assign b_shift = rd_b_start - live_a[2:0];
  assign a_aligned = rotate_slots(rd_a_data, rd_a_start);
  assign b_aligned = rotate_slots(rd_b_data, b_shift);

  // slot select
  logic [7:0] take_a;
  logic [7:0] live;
  logic [255:0] merged;
  logic [31:0] predecode;

  for (genvar slot = 0; slot < 8; slot++) begin : gen_slot
    assign take_a[slot] = live_a > 4'(slot);
    assign live[slot] = count > 4'(slot);
    assign merged[32*slot +: 32] = take_a[slot] ? a_aligned[32*slot +: 32] : b_aligned[32*slot +: 32] & {32{live[slot]}};

    ifu_predecode u_predecode (
      .opcode    (merged[32*slot +: 7]),
      .live      (live[slot]),
      .predecode (predecode[4*slot +: 4])
    );
  end

  // group register
  logic group_clock;

  ifu_clock_gate u_group_gate (
    .clk       (clk),
    .enable    (rd_valid),
    .test_mode (test_mode),
    .gclk      (group_clock)
  );

  always_ff @(posedge group_clock) begin
    group_instr <= merged;
    group_predecode <= predecode;
    group_count <= count;
    group_split <= live_a;
    group_pc <= {rd_a_block, rd_a_start};
    group_target_pc <= {rd_b_block, rd_b_start};
    group_taken <= rd_a_taken;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= rd_valid & ~flush;
    end
  end

endmodule
