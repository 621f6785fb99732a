`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam real PERIOD_NS = 10.0;
  localparam int MARGIN = 16;
  localparam int REPORT_LIMIT = 8;

  // DEVICE UNDER TEST
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  `SCAN_DUT dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // PATTERN
  // Zeros to flush, a walking one, ones to flush, a walking zero, then random bits and a drain.
  localparam int FLUSH = LONGEST + MARGIN;
  localparam int WALK_ONE = FLUSH;
  localparam int ONES = WALK_ONE + FLUSH;
  localparam int WALK_ZERO = ONES + FLUSH;
  localparam int RANDOM = WALK_ZERO + FLUSH;
  localparam int RANDOM_BITS = 2 * LONGEST + MARGIN;
  localparam int CYCLES = RANDOM + RANDOM_BITS + LONGEST + MARGIN;

  bit stream [CHAINS][CYCLES];
  bit observed [CHAINS][CYCLES];
  logic [LONGEST-1:0] shadow [CHAINS];
  logic [LONGEST-1:0] in_chain [CHAINS];
  int errors = 0;
  int probe_errors [CHAINS];

  initial begin
    int unsigned seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    for (int c = 0; c < CHAINS; c++)
      for (int t = 0; t < CYCLES; t++)
        if (t < WALK_ONE || (t > WALK_ONE && t < ONES))
          stream[c][t] = 1'b0;
        else if (t == WALK_ONE)
          stream[c][t] = 1'b1;
        else if (t < RANDOM)
          stream[c][t] = (t != WALK_ZERO);
        else
          stream[c][t] = 1'($urandom);
  end

  function automatic void fail(string text);
    errors++;
    $display("ERROR %s", text);
  endfunction

  // Every flop against the description once every chain is full
  task automatic check_probes(int cycle);
    logic [LONGEST-1:0] expected;
    logic [LONGEST-1:0] wrong;
    for (int c = 0; c < CHAINS; c++) begin
      expected = ~(shadow[c] ^ INVERTED[c]);
      wrong = (held_qn[c] ^ expected) & in_chain[c];
      if (wrong == '0)
        continue;
      for (int p = 0; p < LENGTH[c]; p++) begin
        if (wrong[p]) begin
          if (probe_errors[c] < REPORT_LIMIT)
            fail($sformatf("chain %0d position %0d after %0d shifts: QN %b, expected %b",
                           c, p, cycle + 1, held_qn[c][p], expected[p]));
          probe_errors[c]++;
        end
      end
    end
  endtask

  // SHIFT
  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      shadow[c] = '0;
      in_chain[c] = {LONGEST{1'b1}} >> (LONGEST - LENGTH[c]);
      probe_errors[c] = 0;
    end
    @(negedge clk);
    for (int t = 0; t < CYCLES; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = stream[c][t];
        shadow[c] = {shadow[c][LONGEST-2:0], stream[c][t]};
      end
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++)
        observed[c][t] = scan_out[c];
      if (t >= LONGEST - 1)
        check_probes(t);
    end
    judge();
    $display("SCAN SHIFT %s: %0d chains, %0d shifts, %0d errors", errors ? "FAIL" : "PASS", CHAINS, CYCLES, errors);
    $finish;
  end

  // Shifts from a bit at scan_in to its first change at scan_out after a flush
  function automatic int arrival(int c, int start, bit flushed);
    for (int t = start; t < start + FLUSH; t++)
      if (observed[c][t] != flushed)
        return t + 1 - start;
    return -1;
  endfunction

  // SCAN OUTPUT
  task automatic judge();
    for (int c = 0; c < CHAINS; c++) begin
      bit after_zeros;
      bit after_ones;
      int one_length;
      int zero_length;
      int random_errors;
      int checked;
      after_zeros = observed[c][WALK_ONE - 1];
      after_ones = observed[c][WALK_ZERO - 1];
      one_length = arrival(c, WALK_ONE, after_zeros);
      zero_length = arrival(c, WALK_ZERO, after_ones);
      if (after_zeros != OUTPUT_INVERTED[c] || after_ones != !OUTPUT_INVERTED[c])
        fail($sformatf("chain %0d gives %b after zeros and %b after ones, but the description has output_inverted %0d",
                       c, after_zeros, after_ones, OUTPUT_INVERTED[c]));
      if (one_length != LENGTH[c] || zero_length != LENGTH[c])
        fail($sformatf("chain %0d: a walking one comes out after %0d shifts and a walking zero after %0d, but the description has length %0d (-1: never)",
                       c, one_length, zero_length, LENGTH[c]));
      random_errors = 0;
      checked = 0;
      for (int t = RANDOM; t < RANDOM + RANDOM_BITS; t++) begin
        if (observed[c][t + LENGTH[c] - 1] != (stream[c][t] ^ OUTPUT_INVERTED[c]))
          random_errors++;
        checked++;
      end
      if (random_errors)
        fail($sformatf("chain %0d: %0d of %0d random bits come out wrong", c, random_errors, checked));
      $display("chain %0d: length %0d (walking one %0d, walking zero %0d), output inverted %b, %0d random bits, %0d of them wrong, %0d flop mismatches",
               c, LENGTH[c], one_length, zero_length, after_zeros, checked, random_errors, probe_errors[c]);
    end
  endtask

endmodule
