// Crossings between the TAP's BIST registers and the BIST controller.
module emb_tap_bist_sync
  import emb_pkg::*;
#(
  localparam int MACROS = SLICES * (MACRO_BANK1 + 1)
) (
  // CORE CLOCK SIDE
  input  logic              clk,
  input  logic              core_rst_n,
  input  logic              busy,             // controller running
  output logic              start,
  output logic [MACROS-1:0] run_mask,
  output logic              cancel,
  input  logic              done,
  input  logic              running,
  input  logic [MACROS-1:0] fail,
  input  logic [MACROS-1:0] fail_mask,

  // TCK SIDE
  input  logic              tck,
  input  logic              trst_n,
  input  logic              start_toggle,
  input  logic [MACROS-1:0] mask,             // quasi-static, written in tck
  output logic              status_done,
  output logic              status_running,
  output logic [MACROS-1:0] status_fail,
  output logic [MACROS-1:0] status_mask
);

  // START INTO CLK
  // The toggle passes one flop more than the TAP reset, so a toggle cleared
  // by trst_n is always seen after trst_n itself and never reads as a start.
  // While the core or TAP reset is applied, the last seen toggle follows the
  // synchronized one, so a toggle left from before the reset is no start.
  logic trst_sync_n;
  logic toggle_sync;
  logic toggle_delayed;
  logic toggle_seen;
  logic new_toggle;

  emb_sync u_trst_sync (
    .clk (clk),
    .d   (trst_n),
    .q   (trst_sync_n)
  );

  emb_sync u_start_sync (
    .clk (clk),
    .d   (start_toggle),
    .q   (toggle_sync)
  );

  always_ff @(posedge clk) begin
    toggle_delayed <= toggle_sync;
  end

  assign new_toggle = (toggle_delayed != toggle_seen);

  always_ff @(posedge clk) begin
    if (!core_rst_n || !trst_sync_n) begin
      toggle_seen <= toggle_delayed;
      start <= 1'b0;
    end else begin
      toggle_seen <= toggle_delayed;
      start <= new_toggle && !busy;
    end
  end

  // The mask has been stable in tck flops since long before the toggle
  // arrived, and it is taken only together with a start.
  always_ff @(posedge clk) begin
    if (core_rst_n && trst_sync_n && new_toggle && !busy) begin
      run_mask <= mask;
    end
  end

  assign cancel = !trst_sync_n;

  // STATUS INTO TCK
  // Done, fail and the mask of the finished run live in tck flops that only
  // trst_n clears, so a core reset leaves them readable. The clk side changes
  // fail and its mask only at the end of a run, long after done has fallen,
  // so they are stable whenever the synchronized done is high. They are
  // copied at every tck edge while it is high, because tck may be stopped
  // when the run ends. After trst_n, done must be seen low once before it
  // counts, so a level left from before the TAP reset is not taken.
  logic done_sync;
  logic running_sync;
  logic done_armed;

  emb_sync u_done_sync (
    .clk (tck),
    .d   (done),
    .q   (done_sync)
  );

  emb_sync u_running_sync (
    .clk (tck),
    .d   (running),
    .q   (running_sync)
  );

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      done_armed <= 1'b0;
      status_done <= 1'b0;
      status_fail <= '0;
      status_mask <= '0;
    end else begin
      if (!done_sync) begin
        done_armed <= 1'b1;
      end
      if (running_sync) begin
        status_done <= 1'b0;
      end else if (done_sync && done_armed) begin
        status_done <= 1'b1;
        status_fail <= fail;
        status_mask <= fail_mask;
      end
    end
  end

  assign status_running = running_sync;

endmodule
