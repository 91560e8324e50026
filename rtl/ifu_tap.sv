module ifu_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  output logic        jtag_tdo,
  output logic        jtag_tdo_en,

  output logic        mbist_start,
  input  logic        mbist_done_sync,
  input  logic        mbist_running_sync,
  input  logic [13:0] mbist_fail_hold
);

  localparam logic [3:0] TestLogicReset = 4'h0;
  localparam logic [3:0] RunTestIdle = 4'h1;
  localparam logic [3:0] SelectDrScan = 4'h2;
  localparam logic [3:0] CaptureDr = 4'h3;
  localparam logic [3:0] ShiftDr = 4'h4;
  localparam logic [3:0] Exit1Dr = 4'h5;
  localparam logic [3:0] PauseDr = 4'h6;
  localparam logic [3:0] Exit2Dr = 4'h7;
  localparam logic [3:0] UpdateDr = 4'h8;
  localparam logic [3:0] SelectIrScan = 4'h9;
  localparam logic [3:0] CaptureIr = 4'hA;
  localparam logic [3:0] ShiftIr = 4'hB;
  localparam logic [3:0] Exit1Ir = 4'hC;
  localparam logic [3:0] PauseIr = 4'hD;
  localparam logic [3:0] Exit2Ir = 4'hE;
  localparam logic [3:0] UpdateIr = 4'hF;

  localparam logic [3:0] InstrIdcode = 4'b0001;
  localparam logic [3:0] InstrMbistCtrl = 4'b1000;
  localparam logic [3:0] InstrMbistStatus = 4'b1001;
  localparam logic [3:0] IrCaptureValue = 4'b0101;
  localparam logic [31:0] IdcodeValue = 32'h1C1F_0A6F;

  logic [3:0]  state;
  logic [3:0]  next_state;
  logic [3:0]  ir_shift;
  logic [3:0]  ir;
  logic [31:0] dr_shift;
  logic        start;
  logic        tdo;
  logic        tdo_en;
  logic [13:0] fail_capture;

  // controller
  always_comb begin
    case (state)
      TestLogicReset: next_state = jtag_tms ? TestLogicReset : RunTestIdle;
      RunTestIdle:    next_state = jtag_tms ? SelectDrScan : RunTestIdle;
      SelectDrScan:   next_state = jtag_tms ? SelectIrScan : CaptureDr;
      CaptureDr:      next_state = jtag_tms ? Exit1Dr : ShiftDr;
      ShiftDr:        next_state = jtag_tms ? Exit1Dr : ShiftDr;
      Exit1Dr:        next_state = jtag_tms ? UpdateDr : PauseDr;
      PauseDr:        next_state = jtag_tms ? Exit2Dr : PauseDr;
      Exit2Dr:        next_state = jtag_tms ? UpdateDr : ShiftDr;
      UpdateDr:       next_state = jtag_tms ? SelectDrScan : RunTestIdle;
      SelectIrScan:   next_state = jtag_tms ? TestLogicReset : CaptureIr;
      CaptureIr:      next_state = jtag_tms ? Exit1Ir : ShiftIr;
      ShiftIr:        next_state = jtag_tms ? Exit1Ir : ShiftIr;
      Exit1Ir:        next_state = jtag_tms ? UpdateIr : PauseIr;
      PauseIr:        next_state = jtag_tms ? Exit2Ir : PauseIr;
      Exit2Ir:        next_state = jtag_tms ? UpdateIr : ShiftIr;
      default:        next_state = jtag_tms ? SelectDrScan : RunTestIdle;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TestLogicReset;
    end else begin
      state <= next_state;
    end
  end

  // instruction register
  always_ff @(posedge tck) begin
    if (state == CaptureIr) begin
      ir_shift <= IrCaptureValue;
    end else if (state == ShiftIr) begin
      ir_shift <= {jtag_tdi, ir_shift[3:1]};
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir <= InstrIdcode;
    end else if (state == TestLogicReset) begin
      ir <= InstrIdcode;
    end else if (state == UpdateIr) begin
      ir <= ir_shift;
    end
  end

  // data registers
  assign fail_capture = mbist_done_sync ? mbist_fail_hold : 14'd0;

  always_ff @(posedge tck) begin
    if (state == CaptureDr) begin
      case (ir)
        InstrIdcode:      dr_shift <= IdcodeValue;
        InstrMbistCtrl:   dr_shift <= {31'd0, start};
        InstrMbistStatus: dr_shift <= {16'd0, fail_capture, mbist_running_sync, mbist_done_sync};
        default:          dr_shift <= '0;
      endcase
    end else if (state == ShiftDr) begin
      case (ir)
        InstrIdcode:      dr_shift <= {jtag_tdi, dr_shift[31:1]};
        InstrMbistStatus: dr_shift <= {16'd0, jtag_tdi, dr_shift[15:1]};
        default:          dr_shift <= {31'd0, jtag_tdi};
      endcase
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      start <= 1'b0;
    end else if (state == TestLogicReset) begin
      start <= 1'b0;
    end else if (state == UpdateDr && ir == InstrMbistCtrl) begin
      start <= dr_shift[0];
    end
  end

  assign mbist_start = start;

  // test data out on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      tdo_en <= state == ShiftIr || state == ShiftDr;
      if (state == ShiftIr) begin
        tdo <= ir_shift[0];
      end else if (state == ShiftDr) begin
        tdo <= dr_shift[0];
      end
    end
  end

  assign jtag_tdo = tdo;
  assign jtag_tdo_en = tdo_en;

endmodule
