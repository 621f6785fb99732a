// BIST start and status handshake between the TAP and the BIST controller.
module emb_tap_bist_sync
  import emb_pkg::*;
#(
  localparam int MACROS = SLICES * (MACRO_BANK1 + 1)
) (
  // CORE CLOCK SIDE
  input  logic              clk,
  input  logic              core_rst_n,
  output logic              start,
  output logic [MACROS-1:0] run_mask,
  output logic              cancel,           // TAP in Test-Logic-Reset
  input  logic              finished,         // run ended normally, one cycle
  input  logic [MACROS-1:0] fail,
  input  logic [MACROS-1:0] fail_mask,

  // TCK SIDE
  input  logic              tck,
  input  logic              trst_n,
  input  logic              start_write,      // BIST_CTRL start in Update-DR
  input  logic              test_logic_reset,
  input  logic [MACROS-1:0] mask,             // quasi-static, written in tck
  output logic              status_done,
  output logic              status_running,
  output logic [MACROS-1:0] status_fail,
  output logic [MACROS-1:0] status_mask
);

  // Every start is a request that the core clock side answers exactly once,
  // either as a finished run or as a stopped one. The TAP shows running from
  // the Update-DR of the start until the answer has crossed back, and it takes
  // no other start in that time.

  // TCK SIDE: REQUEST
  logic request;                                  // toggles at each start taken
  logic completed;                                // follows request at the answer
  logic pending;
  logic answer;
  logic answer_sync;
  logic answer_done;
  logic done_q;

  assign pending = (request != completed);

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      request <= 1'b0;
    end else if (start_write && !pending) begin
      request <= !request;
    end
  end

  // TCK SIDE: ANSWER
  // The fail bits, their mask and the kind of answer are written in clk before
  // the answer toggles, and they stay until the next request.
  emb_sync_clear u_answer_sync (
    .clk     (tck),
    .clear_n (trst_n),
    .d       (answer),
    .q       (answer_sync)
  );

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      completed <= 1'b0;
      done_q <= 1'b0;
      status_fail <= '0;
      status_mask <= '0;
    end else if (pending && (answer_sync == request)) begin
      completed <= request;
      done_q <= answer_done;
      if (answer_done) begin
        status_fail <= fail;
        status_mask <= fail_mask;
      end
    end
  end

  assign status_running = pending;
  assign status_done = done_q && !pending;

  // CORE CLOCK SIDE: INPUTS
  // The request passes one flop more than the Test-Logic-Reset flag. A request
  // cleared by trst_n therefore never arrives before the cancel, which makes
  // the answer follow it, and is never taken as a start.
  logic request_sync;
  logic request_seen;
  logic open;
  logic launched;

  emb_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  always_ff @(posedge clk) begin
    request_seen <= request_sync;
  end

  emb_sync u_reset_sync (
    .clk (clk),
    .d   (test_logic_reset),
    .q   (cancel)
  );

  assign open = (request_seen != answer);

  // CORE CLOCK SIDE: START AND ANSWER
  // A request that meets the core reset or Test-Logic-Reset is answered as a
  // stopped run, whether it had started or not, so it never starts later.
  // The answer is not reset, because the TAP side outlives a core reset.
  always_ff @(posedge clk) begin
    start <= 1'b0;
    if (!core_rst_n || cancel) begin
      launched <= 1'b0;
      answer <= request_seen;
      if (open) begin
        answer_done <= 1'b0;
      end
    end else if (open && !launched) begin
      start <= 1'b1;
      launched <= 1'b1;
    end else if (open && finished) begin
      launched <= 1'b0;
      answer <= request_seen;
      answer_done <= 1'b1;
    end
  end

  // The mask was written at the same Update-DR as the request and cannot
  // change again before the request has been seen here.
  always_ff @(posedge clk) begin
    if (core_rst_n && !cancel && open && !launched) begin
      run_mask <= mask;
    end
  end

endmodule
