module ifu_update_port
  import ifu_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               upd_valid,
  output logic               upd_ready,
  input  logic [43:2]        upd_index_pc,
  input  logic               upd_one_ahead,
  input  logic               upd_clear,
  input  logic [43:5]        upd_a_block,
  input  logic [2:0]         upd_a_start,
  input  logic [2:0]         upd_a_exit,
  input  logic               upd_a_taken,
  input  logic [43:5]        upd_b_block,
  input  logic [2:0]         upd_b_start,
  input  logic [2:0]         upd_b_exit,
  input  logic               upd_b_taken,

  input  logic               accept_enable,
  input  logic               write_done,

  output logic               update_pending,
  output logic               update_overdue,
  output logic [7:0]         update_row,
  output logic [RowBits-1:0] update_data
);

  logic accept;
  logic pending_next;

  assign accept       = upd_valid && upd_ready;
  assign pending_next = (update_pending && !write_done) || accept;

  // age since acceptance
  // overdue is a register, because it selects the target-table address over a redirect or a miss
  logic [3:0] age;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_ready      <= 1'b0;
      update_pending <= 1'b0;
      update_overdue <= 1'b0;
      age            <= 4'd0;
    end else begin
      upd_ready      <= accept_enable && !pending_next;
      update_pending <= pending_next;
      update_overdue <= pending_next && !accept && (update_overdue || (age == 4'd14));
      if (accept) begin
        age <= 4'd0;
      end else if (update_pending && !update_overdue) begin
        age <= age + 4'd1;
      end
    end
  end

  // table row
  logic [2:0] a_exit;
  logic [2:0] b_exit;

  assign a_exit = normal_exit(upd_a_start, upd_a_exit, upd_a_taken);
  assign b_exit = normal_exit(upd_b_start, upd_b_exit, upd_b_taken);

  always_ff @(posedge clk) begin
    if (accept) begin
      update_row  <= table_index(upd_index_pc[28:5], upd_index_pc[4:2], upd_one_ahead);
      update_data <= {!upd_clear, upd_one_ahead, upd_index_pc[43:29], 1'b0,
                      upd_a_block, upd_a_start, a_exit, upd_a_taken,
                      upd_b_block, upd_b_start, b_exit, upd_b_taken,
                      upd_index_pc[4:2], 15'd0};
    end
  end

endmodule
