module ifu_redirect_port
  import ifu_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                redir_valid,
  output logic                redir_ready,
  input  logic [43:2]         redir_pc,
  input  logic                redir_taken,
  input  logic [2:0]          redir_exit,
  input  logic [43:2]         redir_target,
  input  logic [2:0]          redir_b_exit,
  input  logic                redir_b_taken,

  input  logic                ready_next,

  output logic                redirect_valid,
  output logic [PairBits-1:0] redirect_pair,
  output logic                redirect_conflict,
  output logic [KeyBits-1:0]  redirect_key
);

  logic accept;

  assign accept = redir_valid && redir_ready;

  // pair 0
  logic [43:5] a_block;
  logic [2:0]  a_start;
  logic [2:0]  a_exit;
  logic [43:5] b_block;
  logic [2:0]  b_start;
  logic [2:0]  b_exit;

  assign a_block = redir_pc[43:5];
  assign a_start = redir_pc[4:2];
  assign a_exit  = normal_exit(a_start, redir_exit, redir_taken);
  assign b_block = redir_taken ? redir_target[43:5] : redir_pc[43:5] + 39'd1;
  assign b_start = redir_taken ? redir_target[4:2] : 3'd0;
  assign b_exit  = normal_exit(b_start, redir_b_exit, redir_b_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      redir_ready    <= 1'b0;
      redirect_valid <= 1'b0;
    end else begin
      redir_ready    <= ready_next;
      redirect_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      redirect_pair     <= {a_block, a_start, a_exit, redir_taken, b_block, b_start, b_exit, redir_b_taken};
      redirect_conflict <= redir_taken && (redir_pc[6:5] == redir_target[6:5]);
      redirect_key      <= lookup_key(a_block, 1'b1);
    end
  end

endmodule
