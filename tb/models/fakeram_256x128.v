module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [127:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [127:0] wd_in;
  input clk;
  input ce_in;

  reg [127:0] mem [0:255];
  string instance_path;
  integer row;

  initial instance_path = $sformatf("%m");

  function automatic bit path_contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit fault_here();
    return ifu_bench_pkg::fault_path.len() > 0 && path_contains(instance_path, ifu_bench_pkg::fault_path);
  endfunction

  always @(posedge clk) begin : access
    reg [127:0] word;

    if (ce_in === 1'b1 && (^addr_in === 1'bx || we_in === 1'bx)) begin
      // unknown address or write enable spoils the whole array
      for (row = 0; row < 256; row = row + 1) mem[row] <= 'x;
      rd_out <= 'x;
    end else if (ce_in === 1'b1) begin
      word = mem[addr_in];
      if (int'(addr_in) == ifu_bench_pkg::fault_row && fault_here()) word = word | (128'd1 << ifu_bench_pkg::fault_bit);
      rd_out <= word;
      if (we_in) mem[addr_in] <= wd_in;
    end else begin
      if (ce_in !== 1'b0 && we_in !== 1'b0) begin
        for (row = 0; row < 256; row = row + 1) mem[row] <= 'x;
      end
      rd_out <= 'x;
    end
  end

endmodule
