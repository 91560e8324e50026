module ifu_predecode (
  input  logic [6:0] opcode,
  input  logic       live,
  output logic [3:0] predecode
);

  localparam logic [6:0] OPCODE_BRANCH = 7'b1100011;
  localparam logic [6:0] OPCODE_JAL = 7'b1101111;
  localparam logic [6:0] OPCODE_JALR = 7'b1100111;

  assign predecode[0] = live & (opcode == OPCODE_BRANCH);
  assign predecode[1] = live & (opcode == OPCODE_JAL);
  assign predecode[2] = live & (opcode == OPCODE_JALR);
  assign predecode[3] = live & (opcode[1:0] != 2'b11);

endmodule
