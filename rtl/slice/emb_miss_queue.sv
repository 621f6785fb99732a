// Staged remote requests in 16 owner-shard queues linked through a shared pool.
module emb_miss_queue
  import emb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        stage_valid,
  input  logic [31:0] stage_row,
  input  logic [6:0]  stage_slot,
  input  logic [3:0]  stage_shard,
  output logic        stage_space,     // room for one more request after any being staged now

  output logic        request_valid,
  output logic [31:0] request_row,
  output logic [3:0]  request_shard,
  output logic [6:0]  request_slot,
  input  logic        request_taken,
  input  logic [15:0] request_credit,

  output logic        empty
);

  localparam int ENTRIES = 32;

  logic [31:0] entry_row [ENTRIES];
  logic [6:0]  entry_slot [ENTRIES];
  logic [4:0]  entry_next [ENTRIES];
  logic [ENTRIES-1:0] entry_free;
  logic [5:0]  free_count;

  logic [SHARDS-1:0] queue_busy;      // queue holds at least one entry
  logic [4:0]  queue_head [SHARDS];
  logic [4:0]  queue_tail [SHARDS];

  logic [3:0]  last_shard;            // round-robin pointer: shard last sent
  logic [3:0]  request_shard_prev;

  // FREE ENTRY
  logic [4:0] new_entry;

  always_comb begin
    new_entry = 5'd0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (entry_free[e]) begin
        new_entry = 5'(e);
      end
    end
  end

  assign stage_space = (free_count > 6'd1) || (free_count == 6'd1 && !stage_valid);
  assign empty = (free_count == 6'(ENTRIES));

  // REMOVAL OF THE REQUEST SENT
  // A take reaches this queue two cycles after the offer, through the slice's port register. No
  // offer is made in those two cycles, so the entry taken is still the head of its queue here.
  logic [3:0] sent_shard;
  logic [4:0] sent_entry;
  logic       sent_last;
  logic [3:0] request_shard_held;

  assign sent_shard = request_shard_prev;
  assign sent_entry = queue_head[sent_shard];
  assign sent_last = (queue_head[sent_shard] == queue_tail[sent_shard]);

  always_ff @(posedge clk) begin
    request_shard_held <= request_shard;
    request_shard_prev <= request_shard_held;
  end

  // QUEUES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_busy <= '0;
      entry_free <= '1;
      free_count <= 6'(ENTRIES);
    end else begin
      for (int q = 0; q < SHARDS; q++) begin
        if (request_taken && sent_shard == 4'(q)) begin
          if (stage_valid && stage_shard == 4'(q)) begin
            if (sent_last) begin
              queue_head[q] <= new_entry;
            end else begin
              queue_head[q] <= entry_next[sent_entry];
            end
            queue_tail[q] <= new_entry;
          end else begin
            queue_head[q] <= entry_next[sent_entry];
            if (sent_last) begin
              queue_busy[q] <= 1'b0;
            end
          end
        end else if (stage_valid && stage_shard == 4'(q)) begin
          if (!queue_busy[q]) begin
            queue_head[q] <= new_entry;
          end
          queue_tail[q] <= new_entry;
          queue_busy[q] <= 1'b1;
        end
      end
      for (int e = 0; e < ENTRIES; e++) begin
        if (stage_valid && new_entry == 5'(e)) begin
          entry_free[e] <= 1'b0;
        end else if (request_taken && sent_entry == 5'(e)) begin
          entry_free[e] <= 1'b1;
        end
      end
      free_count <= free_count - 6'(stage_valid) + 6'(request_taken);
    end
  end

  // ENTRIES
  // The link into a new entry is written into the tail of a queue that stays busy.
  logic link_tail;

  assign link_tail = queue_busy[stage_shard] && !(request_taken && sent_shard == stage_shard && sent_last);

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (stage_valid && new_entry == 5'(e)) begin
        entry_row[e] <= stage_row;
        entry_slot[e] <= stage_slot;
      end
      if (stage_valid && link_tail && queue_tail[stage_shard] == 5'(e)) begin
        entry_next[e] <= new_entry;
      end
    end
  end

  // OFFER
  // Only queues whose shard holds a credit compete. An offer is followed by two cycles without one,
  // until its take or its absence is known, and a take by one more while the queue moves on. The
  // registered credit vector has caught up with the request sent by then.
  logic [SHARDS-1:0] eligible;
  logic [SHARDS-1:0] eligible_after;
  logic [3:0]  pick;
  logic        pick_valid;

  always_comb begin
    eligible = queue_busy & request_credit;
    for (int q = 0; q < SHARDS; q++) begin
      eligible_after[q] = eligible[q] && (4'(q) > last_shard);
    end
    pick = 4'd0;
    pick_valid = 1'b0;
    for (int q = SHARDS - 1; q >= 0; q--) begin
      if (eligible[q]) begin
        pick = 4'(q);
        pick_valid = 1'b1;
      end
    end
    for (int q = SHARDS - 1; q >= 0; q--) begin
      if (eligible_after[q]) begin
        pick = 4'(q);
      end
    end
  end

  logic offered;                      // an offer two cycles ago, whose take is not known yet

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      offered <= 1'b0;
      last_shard <= 4'd15;
    end else begin
      request_valid <= pick_valid && !request_valid && !offered && !request_taken;
      offered <= request_valid;
      if (request_taken) begin
        last_shard <= sent_shard;
      end
    end
  end

  always_ff @(posedge clk) begin
    request_shard <= pick;
    request_row <= entry_row[queue_head[pick]];
    request_slot <= entry_slot[queue_head[pick]];
  end

endmodule
