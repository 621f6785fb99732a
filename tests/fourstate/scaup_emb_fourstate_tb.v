`timescale 1ns/1ps

module scaup_emb_fourstate_tb;

  localparam real CLK_HALF_NS = 0.588;
  localparam real TCK_HALF_NS = 20.0;
  localparam integer RESET_CYCLES = 16;
  localparam integer JUDGE_AFTER = 8;     // reset cycles before the outputs are judged
  localparam integer LINK_LIMIT = 400;
  localparam integer IDLE_CYCLES = 300;
  localparam integer LOOKUP_LIMIT = 600;
  localparam integer CREDITS = 6;
  localparam [15:0] SAMPLE_TAG = 16'h0028;   // pooling lane 0
  localparam [31:0] ROW_ID = 32'h1234_5673;  // owner shard 3 under shard_field 0
  localparam [31:0] ONE = 32'h3F80_0000;

  // CLOCKS AND PINS
  reg          clk = 1'b0;
  reg          tck = 1'b0;
  reg          rst_n;
  reg          trst_n;
  reg          tms = 1'b1;
  reg          tdi = 1'b0;
  reg  [7:0]   lookup_valid = 8'h0;
  reg  [15:0]  lookup_kind = 16'h0;
  reg  [255:0] lookup_row = 256'h0;
  reg  [127:0] lookup_tag = 128'h0;
  reg  [7:0]   pooled_ready = 8'h0;
  reg  [15:0]  request_credit = 16'h0;
  reg          row_valid = 1'b0;
  reg  [2:0]   row_slice = 3'h0;
  reg  [6:0]   row_slot = 7'h0;
  reg  [1:0]   row_beat = 2'h0;
  reg  [127:0] row_data = 128'h0;

  wire [7:0]   lookup_ready;
  wire [7:0]   lookup_credit;
  wire         lookup_link_up;
  wire [7:0]   pooled_valid;
  wire [15:0]  pooled_kind;
  wire [7:0]   pooled_last;
  wire [127:0] pooled_tag;
  wire [511:0] pooled_data;
  wire         pooled_link_up;
  wire         request_valid;
  wire [31:0]  request_row;
  wire [3:0]   request_shard;
  wire [2:0]   request_slice;
  wire [6:0]   request_slot;
  wire         request_link_up;
  wire         tdo;
  wire [11:0]  scan_out;

  always #(CLK_HALF_NS) clk = ~clk;

  initial begin
    #3.3;
    forever #(TCK_HALF_NS) tck = ~tck;
  end

  scaup_emb dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .lookup_valid    (lookup_valid),
    .lookup_kind     (lookup_kind),
    .lookup_row      (lookup_row),
    .lookup_tag      (lookup_tag),
    .lookup_ready    (lookup_ready),
    .lookup_credit   (lookup_credit),
    .lookup_link_up  (lookup_link_up),
    .pooled_valid    (pooled_valid),
    .pooled_kind     (pooled_kind),
    .pooled_last     (pooled_last),
    .pooled_tag      (pooled_tag),
    .pooled_data     (pooled_data),
    .pooled_ready    (pooled_ready),
    .pooled_link_up  (pooled_link_up),
    .request_valid   (request_valid),
    .request_row     (request_row),
    .request_shard   (request_shard),
    .request_slice   (request_slice),
    .request_slot    (request_slot),
    .request_link_up (request_link_up),
    .request_credit  (request_credit),
    .row_valid       (row_valid),
    .row_slice       (row_slice),
    .row_slot        (row_slot),
    .row_beat        (row_beat),
    .row_data        (row_data),
    .tck             (tck),
    .tms             (tms),
    .tdi             (tdi),
    .tdo             (tdo),
    .trst_n          (trst_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (12'h0),
    .scan_out        (scan_out)
  );

  // CONTROL OUTPUT MONITOR
  integer cycle = 0;
  integer errors = 0;
  reg     judging = 1'b0;
  integer lane;

  task report_unknown(input [8*24-1:0] name, input [511:0] value);
    begin
      errors = errors + 1;
      $display("FOURSTATE ERROR cycle %0d: %0s is %b", cycle, name, value[15:0]);
      if (errors == 20)
        finish;
    end
  endtask

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (judging) begin
      if (^lookup_ready === 1'bx)    report_unknown("lookup_ready", lookup_ready);
      if (^lookup_credit === 1'bx)   report_unknown("lookup_credit", lookup_credit);
      if (^lookup_link_up === 1'bx)  report_unknown("lookup_link_up", lookup_link_up);
      if (^pooled_valid === 1'bx)    report_unknown("pooled_valid", pooled_valid);
      if (^pooled_link_up === 1'bx)  report_unknown("pooled_link_up", pooled_link_up);
      if (^request_valid === 1'bx)   report_unknown("request_valid", request_valid);
      if (^request_link_up === 1'bx) report_unknown("request_link_up", request_link_up);
      if (^tdo === 1'bx)             report_unknown("tdo", tdo);

      // A beat or request that is offered carries known framing
      for (lane = 0; lane < 8; lane = lane + 1)
        if (pooled_valid[lane] === 1'b1 && ^{pooled_kind[2*lane +: 2], pooled_last[lane]} === 1'bx)
          report_unknown("pooled_kind, pooled_last", {pooled_kind[2*lane +: 2], pooled_last[lane]});
      if (request_valid === 1'b1 && ^{request_shard, request_slice, request_slot} === 1'bx)
        report_unknown("request fields", {request_shard, request_slice, request_slot});
    end
  end

  // LINK AND CREDIT COUNTS
  integer credit_pulses = 0;
  integer sum_beats = 0;
  integer requests = 0;
  reg     sum_wrong = 1'b0;

  always @(posedge clk) begin
    if (judging) begin
      if (lookup_credit[0] === 1'b1)
        credit_pulses = credit_pulses + 1;
      if (request_valid === 1'b1)
        requests = requests + 1;
      if (pooled_valid[0] === 1'b1 && pooled_ready[0]) begin
        sum_beats = sum_beats + 1;
        if (pooled_data[63:0] !== {ONE, ONE} || pooled_tag[15:0] !== SAMPLE_TAG)
          sum_wrong = 1'b1;
      end
    end
  end

  // STEPS
  task wait_cycles(input integer count);
    begin
      repeat (count) @(posedge clk);
    end
  endtask

  task finish;
    begin
      if (errors == 0) begin
        $display("FOURSTATE PASS after %0d cycles", cycle);
      end else begin
        $display("FOURSTATE FAIL: %0d errors", errors);
      end
      $finish;
    end
  endtask

  task abandon(input [8*64-1:0] reason);
    begin
      errors = errors + 1;
      $display("FOURSTATE ERROR cycle %0d: %0s", cycle, reason);
      finish;
    end
  endtask

  // One packet on lane 0, held until lookup_ready takes it
  task send_packet(input [1:0] kind, input [31:0] row, input [15:0] tag);
    begin
      @(negedge clk);
      lookup_valid[0] = 1'b1;
      lookup_kind[1:0] = kind;
      lookup_row[31:0] = row;
      lookup_tag[15:0] = tag;
      @(posedge clk);
      while (lookup_ready[0] !== 1'b1)
        @(posedge clk);
      @(negedge clk);
      lookup_valid[0] = 1'b0;
      lookup_kind[1:0] = 2'h0;
      lookup_row[31:0] = 32'h0;
      lookup_tag[15:0] = 16'h0;
    end
  endtask

  // The four beats of a row whose elements are all 1.0 in BF16
  task return_row(input [2:0] slice, input [6:0] slot);
    integer beat;
    begin
      for (beat = 0; beat < 4; beat = beat + 1) begin
        @(negedge clk);
        row_valid = 1'b1;
        row_slice = slice;
        row_slot = slot;
        row_beat = beat;
        row_data = {8{16'h3F80}};
      end
      @(negedge clk);
      row_valid = 1'b0;
      row_slice = 3'h0;
      row_slot = 7'h0;
      row_beat = 2'h0;
      row_data = 128'h0;
    end
  endtask

  integer waited;
  reg [2:0] answer_slice;
  reg [6:0] answer_slot;

  // Both resets fall from unknown, so the asynchronous TAP reset sees an edge
  initial begin
    #0.5;
    rst_n = 1'b0;
    trst_n = 1'b0;
    wait_cycles(JUDGE_AFTER);
    judging = 1'b1;
    wait_cycles(RESET_CYCLES - JUDGE_AFTER);
    @(negedge clk);
    rst_n = 1'b1;
    trst_n = 1'b1;

    waited = 0;
    while (lookup_link_up !== 1'b1) begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > LINK_LIMIT)
        abandon("links still down after the reset");
    end
    $display("FOURSTATE links up %0d cycles after the reset", waited);

    // Idle with links up
    wait_cycles(IDLE_CYCLES);
    if (credit_pulses != CREDITS)
      abandon("lane 0 did not get its sample credits after the links rose");

    // One shard credit for every shard, then one lookup that misses
    @(negedge clk);
    request_credit = 16'hFFFF;
    @(negedge clk);
    request_credit = 16'h0;
    send_packet(2'd1, 32'd1, SAMPLE_TAG);
    send_packet(2'd0, ROW_ID, SAMPLE_TAG);

    waited = 0;
    while (request_valid !== 1'b1) begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > LOOKUP_LIMIT)
        abandon("no request for the lookup");
    end
    if (request_row !== ROW_ID)
      abandon("the request names another row");
    answer_slice = request_slice;
    answer_slot = request_slot;
    wait_cycles(20);
    return_row(answer_slice, answer_slot);

    // The sum leaves on pooled lane 0 and gives the credit back
    @(negedge clk);
    pooled_ready = 8'hFF;
    waited = 0;
    while (sum_beats < 16) begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > LOOKUP_LIMIT)
        abandon("the sum of the lookup did not leave");
    end
    wait_cycles(IDLE_CYCLES);
    if (sum_wrong)
      abandon("the sum of one row of ones is not 1.0 in every element");
    if (requests != 1)
      abandon("one lookup sent more than one request");
    if (credit_pulses != CREDITS + 1)
      abandon("no sample credit came back after the sum");
    finish;
  end

  // Watchdog
  initial begin
    #5000;
    abandon("watchdog");
  end

endmodule
