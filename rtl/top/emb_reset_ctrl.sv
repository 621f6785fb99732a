// Core reset synchronizer, reset pipeline to the slices and link state.
module emb_reset_ctrl
  import emb_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,           // pin, asynchronous
  input  logic              test_mode,
  input  logic              bist_active,
  input  logic [SLICES-1:0] slice_link_up,

  output logic              core_rst_n,      // BIST controller and TAP crossing
  output logic              func_rst_n,      // every other top flop
  output logic              func_rst_next_n, // D of func_rst_n, for the copies in the lanes
  output logic [SLICES-1:0] slice_rst_n,
  output logic              link_up,
  output logic              link_next,       // D of link_up, for the copies in the lanes and the east port
  output logic              lookup_link_up,
  output logic              pooled_link_up,
  output logic [SLICES-1:0] slices_swept
);

  // RESET SYNCHRONIZER
  // Scan test drives the reset straight from the pin, so the synchronizer
  // flops can sit in a chain without holding the design in reset.
  logic rst_sync_n;

  emb_sync u_rst_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_sync_n)
  );

  assign core_rst_n = test_mode ? rst_n : rst_sync_n;

  // RESET PIPELINE
  logic func_rst_q;

  assign func_rst_next_n = core_rst_n && !bist_active;

  always_ff @(posedge clk) begin
    func_rst_q <= func_rst_next_n;
  end

  assign func_rst_n = func_rst_q;

  // One flop a slice, placed toward that slice's corner of the island.
  always_ff @(posedge clk) begin
    for (int k = 0; k < SLICES; k++) begin
      slice_rst_n[k] <= func_rst_next_n;
    end
  end

  // LINK STATE
  // A slice's link bit counts only after it has been seen low since the last
  // functional reset. The slices' link bits fall two cycles after func_rst_q,
  // so a one-cycle reset would otherwise reload swept_q from bits that have
  // not fallen yet and raise the links inside the reset.
  logic [SLICES-1:0] swept_q;
  logic [SLICES-1:0] link_fell;

  always_ff @(posedge clk) begin
    if (!func_rst_q) begin
      link_fell <= '0;
      swept_q <= '0;
    end else begin
      link_fell <= link_fell | ~slice_link_up;
      swept_q <= slice_link_up & link_fell;
    end
  end

  assign slices_swept = swept_q;
  assign link_next = func_rst_q && (&swept_q);

  always_ff @(posedge clk) begin
    link_up <= link_next;
    lookup_link_up <= link_next;
    pooled_link_up <= link_next;
  end

endmodule
