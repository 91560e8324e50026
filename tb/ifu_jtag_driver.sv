`timescale 1ns/1ps

module ifu_jtag_driver (
  output logic tck,
  output logic trst_n,
  output logic tms,
  output logic tdi,
  input  logic tdo,
  input  logic tdo_en
);

  typedef enum int {
    RESET, IDLE, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  // 50 MHz unless a test sets another period
  real half_period = 10.0;

  tap_state_t state = RESET;
  int errors = 0;

  initial begin
    tck = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
  end

  function automatic tap_state_t next_state(tap_state_t current, bit mode);
    case (current)
      RESET:      return mode ? RESET : IDLE;
      IDLE:       return mode ? SELECT_DR : IDLE;
      SELECT_DR:  return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:   return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:   return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:   return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:   return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:  return mode ? SELECT_DR : IDLE;
      SELECT_IR:  return mode ? RESET : CAPTURE_IR;
      CAPTURE_IR: return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:   return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:   return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:   return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:   return mode ? UPDATE_IR : SHIFT_IR;
      default:    return mode ? SELECT_DR : IDLE;
    endcase
  endfunction

  // one tck period: inputs set in the low phase, tdo sampled at the rising edge
  task automatic step(input bit mode, input bit data, output bit out);
    tms = mode;
    tdi = data;
    #(half_period);
    out = tdo;
    if (tdo_en !== ((state == SHIFT_DR || state == SHIFT_IR) ? 1'b1 : 1'b0)) begin
      $display("BENCH FAIL jtag: tdo_en %b in state %s at %0t", tdo_en, state.name(), $realtime);
      errors++;
    end
    tck = 1'b1;
    state = next_state(state, mode);
    #(half_period);
    tck = 1'b0;
  endtask

  task automatic clock(input bit mode);
    bit out;
    step(mode, 1'b0, out);
  endtask

  task automatic reset_by_tms();
    repeat (5)
      clock(1'b1);
    clock(1'b0);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles)
      clock(1'b0);
  endtask

  // asynchronous reset with tck stopped
  task automatic pulse_trst(input real low_ns);
    trst_n = 1'b0;
    #(low_ns);
    state = RESET;
    trst_n = 1'b1;
  endtask

  task automatic shift(input int width, input bit [63:0] data_in, output bit [63:0] data_out);
    bit out;
    data_out = '0;
    for (int position = 0; position < width; position++) begin
      step(position == width - 1, data_in[position], out);
      data_out[position] = out;
    end
  endtask

  // from Run-Test/Idle or Test-Logic-Reset, back to Run-Test/Idle
  task automatic scan_ir(input bit [3:0] code, output bit [3:0] captured);
    bit [63:0] data_out;
    if (state == RESET)
      clock(1'b0);
    clock(1'b1);
    clock(1'b1);
    clock(1'b0);
    clock(1'b0);
    shift(4, {60'b0, code}, data_out);
    captured = data_out[3:0];
    clock(1'b1);
    clock(1'b0);
  endtask

  task automatic scan_dr(input int width, input bit [63:0] data_in, output bit [63:0] data_out);
    if (state == RESET)
      clock(1'b0);
    clock(1'b1);
    clock(1'b0);
    clock(1'b0);
    shift(width, data_in, data_out);
    clock(1'b1);
    clock(1'b0);
  endtask

  // shift a data register and stop in Exit1-DR, so that the update can be timed by the caller
  task automatic scan_dr_hold(input int width, input bit [63:0] data_in);
    bit [63:0] data_out;
    clock(1'b1);
    clock(1'b0);
    clock(1'b0);
    shift(width, data_in, data_out);
  endtask

  // rising edge into Update-DR, with tck then held high until finish_update
  realtime update_rise = 0.0;

  task automatic enter_update();
    tms = 1'b1;
    #(half_period);
    tck = 1'b1;
    update_rise = $realtime;
    state = next_state(state, 1'b1);
  endtask

  // tck stays high for at least half a period, so a caller that returns at once cannot make a zero-width pulse
  task automatic finish_update();
    if ($realtime - update_rise < half_period)
      #(half_period - ($realtime - update_rise));
    tck = 1'b0;
    clock(1'b0);
  endtask

endmodule
