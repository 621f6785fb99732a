`timescale 1ns/1ps

module emb_tap_driver (
  output logic tck,
  output logic tms,
  output logic tdi,
  output logic trst_n,
  input  logic tdo
);

  import emb_tb_pkg::*;

  localparam real TCK_HALF_NS = 20.0;

  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_BIST_CTRL = 4'h8;
  localparam logic [3:0] IR_BIST_STATUS = 4'h9;
  localparam logic [3:0] IR_BYPASS = 4'hF;

  // The phase offset keeps tck edges away from clk edges at the start.
  initial begin
    tck = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    trst_n = 1'b0;
    #3.3;
    forever #(TCK_HALF_NS) tck = ~tck;
  end

  // Out of reset into Run-Test/Idle, where every scan starts
  initial begin
    #(5 * TCK_HALF_NS);
    trst_n = 1'b1;
    step_quiet(1'b1);
    step_quiet(1'b0);
  end

  // ONE TCK CYCLE
  // Inputs change on the falling edge and tdo is read at the rising edge.
  task automatic step(input bit tms_value, input bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
    last_progress = cycle;
  endtask

  task automatic step_quiet(input bit tms_value);
    bit unused;
    step(tms_value, 1'b0, unused);
  endtask

  // RESETS
  longint trst_cycle;

  task automatic pulse_trst();
    @(negedge tck);
    #7.1;
    trst_n = 1'b0;
    trst_cycle = cycle;
    tms = 1'b1;
    #(3 * TCK_HALF_NS);
    trst_n = 1'b1;
    step_quiet(1'b1);
    step_quiet(1'b0);
  endtask

  task automatic reset_by_tms();
    repeat (5)
      step_quiet(1'b1);
    step_quiet(1'b0);
  endtask

  // SCANS FROM AND BACK TO RUN-TEST/IDLE
  task automatic shift_ir(input logic [3:0] code, output logic [3:0] captured);
    bit out;
    step_quiet(1'b1);
    step_quiet(1'b1);
    step_quiet(1'b0);
    step_quiet(1'b0);
    for (int i = 0; i < 4; i++) begin
      step(i == 3, code[i], out);
      captured[i] = out;
    end
    step_quiet(1'b1);
    step_quiet(1'b0);
  endtask

  task automatic shift_dr(input int length, input logic [127:0] data_in, output logic [127:0] data_out);
    bit out;
    data_out = '0;
    step_quiet(1'b1);
    step_quiet(1'b0);
    step_quiet(1'b0);
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, data_in[i], out);
      data_out[i] = out;
    end
    step_quiet(1'b1);
    step_quiet(1'b0);
  endtask

  // SCANS THROUGH THE PAUSE STATES
  // Leave Shift for Exit1 and Pause and come back through Exit2.
  task automatic pause_and_resume();
    step_quiet(1'b0);
    step_quiet(1'b0);
    step_quiet(1'b0);
    step_quiet(1'b1);
    step_quiet(1'b0);
  endtask

  // Leave Exit1 through Pause and Exit2 to Update, then Run-Test/Idle.
  task automatic pause_and_update();
    step_quiet(1'b0);
    step_quiet(1'b0);
    step_quiet(1'b1);
    step_quiet(1'b1);
    step_quiet(1'b0);
  endtask

  // Capture-IR goes straight to Exit1-IR, so the captured value is shifted
  // out after a pause, and the scan ends through Pause-IR and Exit2-IR.
  task automatic shift_ir_paused(input logic [3:0] code, output logic [3:0] captured);
    bit out;
    step_quiet(1'b1);
    step_quiet(1'b1);
    step_quiet(1'b0);
    step_quiet(1'b1);
    pause_and_resume();
    for (int i = 0; i < 4; i++) begin
      step(i == 3, code[i], out);
      captured[i] = out;
    end
    pause_and_update();
  endtask

  // A data scan with a pause after `first` bits
  task automatic shift_dr_paused(input int length, input int first, input logic [127:0] data_in,
                                 output logic [127:0] data_out);
    bit out;
    data_out = '0;
    step_quiet(1'b1);
    step_quiet(1'b0);
    step_quiet(1'b0);
    for (int i = 0; i < length; i++) begin
      step(i == first - 1 || i == length - 1, data_in[i], out);
      data_out[i] = out;
      if (i == first - 1 && i != length - 1)
        pause_and_resume();
    end
    pause_and_update();
  endtask

  // Capture-DR straight to Exit1-DR and Update-DR: the register is written
  // back with what it captured, without a shift
  task automatic update_without_shift();
    step_quiet(1'b1);
    step_quiet(1'b0);
    step_quiet(1'b1);
    step_quiet(1'b1);
    step_quiet(1'b0);
  endtask

  task automatic load_ir(input logic [3:0] code);
    logic [3:0] captured;
    shift_ir(code, captured);
    if (captured[1:0] !== 2'b01)
      fail($sformatf("TAP: instruction register captured %b, its two low bits must be 01", captured));
  endtask

  // INSTRUCTIONS
  task automatic read_idcode(input bit load, output logic [31:0] id);
    logic [127:0] out;
    if (load)
      load_ir(IR_IDCODE);
    shift_dr(32, '0, out);
    id = out[31:0];
  endtask

  task automatic check_bypass();
    logic [127:0] pattern;
    logic [127:0] out;
    load_ir(IR_BYPASS);
    pattern = {96'h0, 32'hB3A5_1C6D};
    shift_dr(33, pattern, out);
    if (out[0] !== 1'b0 || out[32:1] !== pattern[31:0])
      fail($sformatf("TAP: BYPASS gave %h for %h, expected the input one bit later after a captured 0",
                     out[32:0], pattern[31:0]));
  endtask

  // A data register of the stated length: what enters at tdi leaves tdo exactly that many bits later
  task automatic check_length(input logic [3:0] code, input bit load, input int length, output logic [127:0] captured);
    logic [127:0] out;
    logic [15:0] pattern;
    pattern = 16'hC5A3;
    if (load)
      load_ir(code);
    shift_dr(length + 16, {112'h0, pattern}, out);
    captured = out & ((128'h1 << length) - 1);
    if (out[length +: 16] !== pattern)
      fail($sformatf("TAP: instruction %h gave %h after %0d bits, expected the %h shifted in first",
                     code, out[length +: 16], length, pattern));
  endtask

  task automatic write_bist(input logic [31:0] mask, input bit start);
    logic [127:0] out;
    load_ir(IR_BIST_CTRL);
    shift_dr(33, {95'h0, start, mask}, out);
  endtask

  task automatic read_bist_status(output logic [65:0] status);
    logic [127:0] out;
    load_ir(IR_BIST_STATUS);
    shift_dr(66, '0, out);
    status = out[65:0];
  endtask

endmodule
