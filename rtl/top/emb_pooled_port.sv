// Pooled port of one west lane, placed beside its pins.
module emb_pooled_port
  import emb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_next_n,       // D of the top's reset register

  // BEATS FROM THE STRIP
  input  logic                   beat_valid,
  input  logic                   beat_status,      // a status answer, else a sum beat
  input  logic                   beat_last,
  input  logic [TAG_BITS-1:0]    beat_tag,
  input  logic [POOLED_BITS-1:0] beat_data,
  output logic                   beat_taken,       // a beat left the pins in the previous cycle
  output logic                   sum_done,         // that beat ended a sum packet

  // POOLED PINS
  output logic                   pooled_valid,
  output logic [1:0]             pooled_kind,
  output logic                   pooled_last,
  output logic [TAG_BITS-1:0]    pooled_tag,
  output logic [POOLED_BITS-1:0] pooled_data,
  input  logic                   pooled_ready
);

  // LANE RESET
  logic rst_n;

  always_ff @(posedge clk) begin
    rst_n <= rst_next_n;
  end

  // BEAT QUEUE
  // Three entries in order. The pooled pins are the head entry's flops.
  // A beat from the strip is always written in the cycle it arrives, because
  // the strip sends it only on a credit for a free entry.
  logic                   head_status;
  logic                   second_valid;
  logic                   second_status;
  logic                   second_last;
  logic [TAG_BITS-1:0]    second_tag;
  logic [POOLED_BITS-1:0] second_data;
  logic                   third_valid;
  logic                   third_status;
  logic                   third_last;
  logic [TAG_BITS-1:0]    third_tag;
  logic [POOLED_BITS-1:0] third_data;
  logic                   pop;

  assign pop = pooled_valid && pooled_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pooled_valid <= 1'b0;
      second_valid <= 1'b0;
      third_valid <= 1'b0;
    end else if (pop) begin
      pooled_valid <= second_valid || beat_valid;
      second_valid <= third_valid || (second_valid && beat_valid);
      third_valid <= third_valid && beat_valid;
    end else begin
      pooled_valid <= pooled_valid || beat_valid;
      second_valid <= second_valid || (pooled_valid && beat_valid);
      third_valid <= third_valid || (second_valid && beat_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (pop || !pooled_valid) begin
      if (second_valid) begin
        head_status <= second_status;
        pooled_last <= second_last;
        pooled_tag <= second_tag;
        pooled_data <= second_data;
      end else begin
        head_status <= beat_status;
        pooled_last <= beat_last;
        pooled_tag <= beat_tag;
        pooled_data <= beat_data;
      end
    end
    if (pop || !second_valid) begin
      if (third_valid) begin
        second_status <= third_status;
        second_last <= third_last;
        second_tag <= third_tag;
        second_data <= third_data;
      end else begin
        second_status <= beat_status;
        second_last <= beat_last;
        second_tag <= beat_tag;
        second_data <= beat_data;
      end
    end
    if (pop || !third_valid) begin
      third_status <= beat_status;
      third_last <= beat_last;
      third_tag <= beat_tag;
      third_data <= beat_data;
    end
  end

  assign pooled_kind = head_status ? POOLED_STATUS : POOLED_SUM;

  // RETURNS TO THE STRIP
  // No reset: both flops clear one cycle after pooled_valid does, and the
  // strip ignores them while the lane is in reset.
  always_ff @(posedge clk) begin
    beat_taken <= pop;
    sum_done <= pop && !head_status && pooled_last;
  end

endmodule
