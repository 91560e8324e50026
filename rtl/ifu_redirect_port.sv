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

  // port registers
  // the fields are captured raw and normalised after the register, to keep the 39-bit increment out of the input budget
  logic [43:2] pc;
  logic        taken;
  logic [2:0]  exit_slot;
  logic [43:2] target;
  logic [2:0]  b_exit_slot;
  logic        b_taken;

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
      pc          <= redir_pc;
      taken       <= redir_taken;
      exit_slot   <= redir_exit;
      target      <= redir_target;
      b_exit_slot <= redir_b_exit;
      b_taken     <= redir_b_taken;
    end
  end

  // pair 0
  logic [43:5] a_block;
  logic [2:0]  a_start;
  logic [2:0]  a_exit;
  logic [43:5] b_block;
  logic [2:0]  b_start;
  logic [2:0]  b_exit;

  assign a_block = pc[43:5];
  assign a_start = pc[4:2];
  assign a_exit  = normal_exit(a_start, exit_slot, taken);
  assign b_block = taken ? target[43:5] : pc[43:5] + 39'd1;
  assign b_start = taken ? target[4:2] : 3'd0;
  assign b_exit  = normal_exit(b_start, b_exit_slot, b_taken);

  assign redirect_pair     = {a_block, a_start, a_exit, taken, b_block, b_start, b_exit, b_taken};
  assign redirect_conflict = taken && (pc[6:5] == target[6:5]);
  assign redirect_key      = lookup_key(a_block, a_start, 1'b1);

endmodule
