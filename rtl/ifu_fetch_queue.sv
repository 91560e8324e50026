module ifu_fetch_queue #(
  parameter int DEPTH = 12,
  parameter int WIDTH = 381
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             flush,
  input  logic             merge_valid,
  input  logic             group_valid,
  input  logic [WIDTH-1:0] group_data,
  input  logic             port_open,
  output logic             queue_empty,
  output logic [WIDTH-1:0] head_data,
  output logic [4:0]       free_count
);

  logic [DEPTH-1:0] write_pointer;
  logic [DEPTH-1:0] read_pointer;
  logic [4:0] occupancy;
  logic write;
  logic read;
  logic leave;

  // port_open carries the unregistered dec_ready, so these terms are kept two gates deep
  assign queue_empty = occupancy == 5'd0;
  assign read = ~queue_empty & port_open;
  assign write = group_valid & ~(queue_empty & port_open);
  assign leave = (group_valid | ~queue_empty) & port_open;

  // pointers and counts
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_pointer <= DEPTH'(1);
      read_pointer <= DEPTH'(1);
      occupancy <= 5'd0;
      free_count <= 5'(DEPTH);
    end else begin
      if (write) begin
        write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
      end
      if (read) begin
        read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
      end
      occupancy <= occupancy + 5'(write) - 5'(read);
      free_count <= free_count - 5'(merge_valid) + 5'(leave);
    end
  end

  // entries
  logic [DEPTH-1:0][WIDTH-1:0] selected;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
    logic entry_clock;
    logic [WIDTH-1:0] stored;

    ifu_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (write & write_pointer[entry]),
      .test_mode (test_mode),
      .gclk      (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= group_data;
    end

    assign selected[entry] = stored & {WIDTH{read_pointer[entry]}};
  end

  // head select
  always_comb begin
    head_data = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head_data = head_data | selected[entry];
    end
  end

endmodule
