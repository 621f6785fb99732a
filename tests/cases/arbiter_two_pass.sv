// Round robin from the slices' request offers to the east port register, with shard credits.
module emb_request_arbiter
  import emb_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          link_up,
  input  logic                          link_next,       // D of link_up

  // SLICE OFFERS
  input  logic [SLICES-1:0]             offer_valid,
  input  logic [SLICES*ROW_ID_BITS-1:0] offer_row,
  input  logic [SLICES*4-1:0]           offer_shard,
  input  logic [SLICES*SLOT_BITS-1:0]   offer_slot,
  output logic [SLICES-1:0]             taken,
  output logic [SHARDS-1:0]             shard_available,

  // EAST PINS
  output logic                          request_valid,
  output logic [ROW_ID_BITS-1:0]        request_row,
  output logic [3:0]                    request_shard,
  output logic [2:0]                    request_slice,
  output logic [SLOT_BITS-1:0]          request_slot,
  output logic                          request_link_up,
  input  logic [SHARDS-1:0]             request_credit
);

  localparam int COUNT_BITS = $clog2(MAX_SHARD_CREDITS + 1);

  logic [SHARDS-1:0]     credit_q;
  logic                  credit_q_link_up;
  logic [SHARDS-1:0]     credit_arrived;
  logic [COUNT_BITS:0]   credit_count [SHARDS];   // one request ahead of what is left
  logic [SHARDS-1:0]     credit_nonzero;
  logic [SLICES-1:0]     priority_mask;

  // CREDIT PULSES
  always_ff @(posedge clk) begin
    credit_q_link_up <= link_next;
    credit_q <= request_credit & {SHARDS{credit_q_link_up}};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_arrived <= '0;
    end else begin
      credit_arrived <= credit_q;
    end
  end

  // ELIGIBLE OFFERS
  // The credit check here is the authoritative one. A slice may still offer
  // for a shard whose last credit was taken in the previous cycle.
  logic [SLICES-1:0] eligible;
  logic [SLICES-1:0] pick;
  logic              take;

  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      eligible[k] = link_up && offer_valid[k] && !taken[k] && credit_nonzero[offer_shard[k*4 +: 4]];
    end
  end

  always_comb begin
    logic [SLICES-1:0] masked;
    logic              found;
    masked = eligible & priority_mask;
    pick = '0;
    found = 1'b0;
    for (int k = 0; k < SLICES; k++) begin
      if (masked[k] && !found) begin
        pick[k] = 1'b1;
        found = 1'b1;
      end
    end
    for (int k = 0; k < SLICES; k++) begin
      if (eligible[k] && !found) begin
        pick[k] = 1'b1;
        found = 1'b1;
      end
    end
  end

  assign take = |eligible;

  // SELECTED OFFER
  logic [ROW_ID_BITS-1:0] pick_row;
  logic [3:0]             pick_shard;
  logic [2:0]             pick_slice;
  logic [SLOT_BITS-1:0]   pick_slot;

  always_comb begin
    pick_row = '0;
    pick_shard = '0;
    pick_slice = '0;
    pick_slot = '0;
    for (int k = 0; k < SLICES; k++) begin
      pick_row |= offer_row[k*ROW_ID_BITS +: ROW_ID_BITS] & {ROW_ID_BITS{pick[k]}};
      pick_shard |= offer_shard[k*4 +: 4] & {4{pick[k]}};
      pick_slice |= 3'(k) & {3{pick[k]}};
      pick_slot |= offer_slot[k*SLOT_BITS +: SLOT_BITS] & {SLOT_BITS{pick[k]}};
    end
  end

  // EAST PORT REGISTER
  // The east copy of the link register sits here with the other east
  // outputs. Synthesis keeps this module whole, so it is not merged with
  // the top's link register.
  always_ff @(posedge clk) begin
    request_link_up <= link_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      taken <= '0;
      priority_mask <= '1;
    end else begin
      request_valid <= take;
      taken <= pick;
      if (take) begin
        for (int k = 0; k < SLICES; k++) begin
          priority_mask[k] <= |(pick & SLICES'((1 << k) - 1));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    request_row <= pick_row;
    request_shard <= pick_shard;
    request_slice <= pick_slice;
    request_slot <= pick_slot;
  end

  // SHARD CREDIT COUNTERS
  // A count takes off a request one cycle after it was sent, from a
  // registered copy of the pick, so that no count sits behind the pick in
  // one cycle. What is left for a shard is its count less that request, and
  // flags of the count, registered with it, give that without arithmetic.
  // A credit is dropped only where the engine grants more than
  // MAX_SHARD_CREDITS unused credits, which the interface does not allow.
  logic [SHARDS-1:0] used_q;
  logic [SHARDS-1:0] count_two;
  logic [SHARDS-1:0] count_one;

  always_ff @(posedge clk) begin
    for (int s = 0; s < SHARDS; s++) begin
      logic [COUNT_BITS:0] next_count;
      logic [COUNT_BITS:0] left;
      left = credit_count[s] - (COUNT_BITS + 1)'(used_q[s]);
      next_count = left;
      if (credit_arrived[s] && (left != (COUNT_BITS + 1)'(MAX_SHARD_CREDITS))) begin
        next_count = left + 1'b1;
      end
      if (!rst_n || !link_up) begin
        used_q[s] <= 1'b0;
        credit_count[s] <= '0;
        count_two[s] <= 1'b0;
        count_one[s] <= 1'b0;
      end else begin
        used_q[s] <= take && (pick_shard == 4'(s));
        credit_count[s] <= next_count;
        count_two[s] <= (next_count >= 2);
        count_one[s] <= (next_count == 1);
      end
    end
  end

  assign credit_nonzero = count_two | (count_one & ~used_q);
  assign shard_available = credit_nonzero;

endmodule
