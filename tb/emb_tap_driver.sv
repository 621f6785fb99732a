`timescale 1ns/1ps

module emb_tap_driver (
  output logic tck,
  output logic tms,
  output logic tdi,
  output logic trst_n,
  input  logic tdo
);

  import emb_tb_pkg::*;

  real tck_half_ns = 20.0;
  real tck_hold_low_ns = 0.0;  // added once to the next low phase, then cleared
  bit  power_up_hold = 0;      // tck idle and trst_n low until the bench lets go

  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_BIST_CTRL = 4'h8;
  localparam logic [3:0] IR_BIST_STATUS = 4'h9;
  localparam logic [3:0] IR_BYPASS = 4'hF;

  // The phase offset keeps tck edges away from clk edges at the start.
  // TCK may be held low for a while, which moves every later edge.
  initial begin
    string test;
    tck = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    trst_n = 1'b1;
    if ($value$plusargs("test=%s", test) && test == "power_up")
      power_up_hold = 1;
    #3.3;
    wait (!power_up_hold);
    forever begin
      #(tck_half_ns + tck_hold_low_ns);
      tck_hold_low_ns = 0.0;
      tck = 1'b1;
      #(tck_half_ns);
      tck = 1'b0;
    end
  end

  // The TAP flops reset on the falling edge of trst_n, so trst_n starts high
  // for a moment even at power-up, where the pin is held low.
  initial begin
    #0.1;
    trst_n = 1'b0;
  end

  // Out of reset into Run-Test/Idle, where every scan starts
  initial begin
    #(5 * 20.0);
    if (!power_up_hold) begin
      trst_n = 1'b1;
      step_quiet(1'b1);
      step_quiet(1'b0);
    end
  end

  // ONE TCK CYCLE
  // Inputs change on the falling edge and tdo is read at the rising edge.
  real    last_rise_ns = 0.0;
  longint update_dr_cycle = -1;
  real    update_dr_ns = 0.0;
  event   update_dr;
  bit     update_next = 0;  // the next falling edge is the one in Update-DR

  task automatic step(input bit tms_value, input bit tdi_value, output bit tdo_value);
    @(negedge tck);
    if (update_next) begin
      update_next = 0;
      update_dr_cycle = cycle;
      update_dr_ns = $realtime;
      -> update_dr;
    end
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    last_rise_ns = $realtime;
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
    #(3 * tck_half_ns);
    trst_n = 1'b1;
    step_quiet(1'b1);
    step_quiet(1'b0);
  endtask

  // A short pulse placed by the bench, which may come between TCK edges
  task automatic pulse_trst_for(real width_ns);
    trst_n = 1'b0;
    trst_cycle = cycle;
    tms = 1'b1;
    #(width_ns);
    trst_n = 1'b1;
    step_quiet(1'b1);
    step_quiet(1'b0);
  endtask

  // Release after a power-up with TCK stopped, then start TCK and walk to Run-Test/Idle
  task automatic release_trst();
    trst_n = 1'b1;
  endtask

  task automatic start_tck();
    power_up_hold = 0;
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
    update_next = 1;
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

  // BIST_CTRL scan timed so that its Update-DR falls at the given time. The
  // bench idles in Run-Test/Idle and then holds TCK low for the remainder,
  // because the scan alone can only be placed to a whole TCK period.
  task automatic write_bist_at(input logic [31:0] mask, input bit start, input real update_ns);
    logic [127:0] out;
    real period;
    real predicted;
    load_ir(IR_BIST_CTRL);
    period = 2.0 * tck_half_ns;
    predicted = last_rise_ns + 0.5 * period + 37.0 * period;
    if (predicted > update_ns)
      fail($sformatf("TAP: a BIST_CTRL write asked for %0.1f ns cannot reach Update-DR before %0.1f ns", update_ns, predicted));
    while (predicted + period <= update_ns) begin
      step_quiet(1'b0);
      predicted = last_rise_ns + 0.5 * period + 37.0 * period;
    end
    if (update_ns > predicted)
      tck_hold_low_ns = update_ns - predicted;
    shift_dr(33, {95'h0, start, mask}, out);
  endtask

  // BIST_STATUS up to running: fail, done and running, without the mask
  task automatic capture_status(output logic [33:0] bits, output real capture_ns);
    bit out;
    step_quiet(1'b1);
    step_quiet(1'b0);
    step_quiet(1'b0);
    capture_ns = last_rise_ns;
    for (int i = 0; i < 34; i++) begin
      step(i == 33, 1'b0, out);
      bits[i] = out;
    end
    step_quiet(1'b1);
    step_quiet(1'b0);
  endtask

  // Idle until the next capture_status would capture at the given rising edge
  task automatic idle_until_capture(input real capture_ns);
    real period;
    period = 2.0 * tck_half_ns;
    while (last_rise_ns + 3.0 * period < capture_ns - 0.5 * period)
      step_quiet(1'b0);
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
