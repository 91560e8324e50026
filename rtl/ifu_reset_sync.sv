module ifu_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_in,
  output logic rst_out
);

  logic sync_stage1;
  logic sync_stage2;

  always_ff @(posedge clk or negedge rst_in) begin
    if (!rst_in) begin
      sync_stage1 <= 1'b0;
      sync_stage2 <= 1'b0;
    end else begin
      sync_stage1 <= 1'b1;
      sync_stage2 <= sync_stage1;
    end
  end

  // scan drives the reset straight from the pin
  assign rst_out = test_mode ? rst_in : sync_stage2;

endmodule
