module ifu_read_crossbar (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          capture_a_next,
  input  logic          capture_b_next,
  input  logic [1:0]    source_a_next,
  input  logic [1:0]    source_b_next,

  input  logic [1023:0] group_data,
  output logic [255:0]  rd_a_data,
  output logic [255:0]  rd_b_data
);

  // selects, registered with the data read
  logic       capture_a;
  logic       capture_b;
  logic [1:0] source_a;
  logic [1:0] source_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_a <= 1'b0;
      capture_b <= 1'b0;
    end else begin
      capture_a <= capture_a_next;
      capture_b <= capture_b_next;
    end
  end

  always_ff @(posedge clk) begin
    source_a <= source_a_next;
    source_b <= source_b_next;
  end

  // port registers
  always_ff @(posedge clk) begin
    if (capture_a) begin
      rd_a_data <= group_data[256*source_a+:256];
    end
    if (capture_b) begin
      rd_b_data <= group_data[256*source_b+:256];
    end
  end

endmodule
