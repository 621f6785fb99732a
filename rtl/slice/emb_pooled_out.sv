// Pooled output: streams a finished sum as 16 beats of 64 bits through a skid buffer.
module emb_pooled_out
  import emb_pkg::*;
#(
  localparam int SET_BITS = $clog2(OPEN_SAMPLES)
)
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Finished sums
  input  logic                   sum_valid,
  input  logic [SET_BITS-1:0]    sum_set,
  input  logic [TAG_BITS-1:0]    sum_tag,
  output logic                   sum_busy,
  output logic [SET_BITS-1:0]    read_set,
  output logic [3:0]             read_beat,
  input  logic [POOLED_BITS-1:0] read_data,
  output logic                   read_taken,
  output logic                   sum_free,

  // Pooled lane
  output logic                   pooled_valid,
  output logic                   pooled_last,
  output logic [TAG_BITS-1:0]    pooled_tag,
  output logic [POOLED_BITS-1:0] pooled_data,
  input  logic                   pooled_ready
);

  logic                   skid_valid;
  logic                   skid_last;
  logic [TAG_BITS-1:0]    skid_tag;
  logic [POOLED_BITS-1:0] skid_data;

  // BEAT SEQUENCE
  logic                active;
  logic [TAG_BITS-1:0] active_tag;
  logic                push_ready;
  logic                push;
  logic                push_last;

  assign push_ready = !skid_valid;
  assign push = active && push_ready;
  assign push_last = read_beat == 4'(POOLED_BEATS - 1);
  assign read_taken = push;
  assign sum_free = push && push_last;
  assign sum_busy = active;

  // The next finished sum starts right behind the last beat of the current
  // one, so a sample of four lookups keeps the lane busy without a gap.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      read_beat <= '0;
    end else if (!active || sum_free) begin
      active <= sum_valid;
      read_beat <= '0;
    end else if (push) begin
      read_beat <= read_beat + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if ((!active || sum_free) && sum_valid) begin
      read_set <= sum_set;
      active_tag <= sum_tag;
    end
  end

  // SKID BUFFER
  logic                   output_load;

  assign output_load = !pooled_valid || pooled_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pooled_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (output_load) begin
      pooled_valid <= skid_valid || push;
      skid_valid <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      pooled_last <= skid_valid ? skid_last : push_last;
      pooled_tag <= skid_valid ? skid_tag : active_tag;
      pooled_data <= skid_valid ? skid_data : read_data;
    end else if (push) begin
      skid_last <= push_last;
      skid_tag <= active_tag;
      skid_data <= read_data;
    end
  end

endmodule
