// Bucket read-modify-write: sweep, bucket read, tag match, and the hit, join or insert decision.
module emb_bucket (
  input  logic         clk,
  input  logic         rst_n,

  output logic         sweep_active,
  output logic [7:0]   sweep_address,
  output logic         swept,

  input  logic         head_valid,
  input  logic [31:0]  head_row,
  input  logic [15:0]  head_tag,
  output logic         head_take,
  input  logic [2:0]   shard_field,

  output logic         bucket_ce,
  output logic         bucket_we,
  output logic [7:0]   bucket_addr,
  output logic [127:0] bucket_wdata,
  input  logic [127:0] bucket_rdata,

  // slot table, read for the lookup that enters or holds the decision stage
  output logic [7:0]   look_bucket,
  output logic [27:0]  look_slots,     // four 7-bit slot fields of the bucket
  input  logic [3:0]   look_owned,
  input  logic [3:0]   look_filled,
  input  logic [3:0]   look_pin_full,
  input  logic [3:0]   look_evictable,
  input  logic         spare_slot_valid,
  input  logic [6:0]   spare_slot,
  output logic [6:0]   decide_slot,
  input  logic [7:0]   decide_head,

  output logic         use_valid,
  output logic         use_append,
  output logic [6:0]   use_slot,
  output logic [7:0]   use_head,
  output logic         alloc_valid,
  output logic         alloc_spare,
  output logic [6:0]   alloc_slot,
  output logic [7:0]   alloc_bucket,
  output logic [1:0]   alloc_way,
  output logic [7:0]   alloc_head,

  // waiter list
  input  logic         spare_valid,
  input  logic [7:0]   spare_entry,
  output logic         append_valid,
  output logic         append_last,
  output logic [7:0]   append_next,
  output logic [15:0]  append_tag,

  // release of hits on filled slots
  input  logic         hit_space,
  output logic         hit_valid,
  output logic [6:0]   hit_slot,
  output logic [15:0]  hit_tag,

  // staged request
  input  logic         stage_space,
  output logic         stage_valid,
  output logic [31:0]  stage_row,
  output logic [6:0]   stage_slot,
  output logic [3:0]   stage_shard,

  output logic         count_hit,
  output logic         count_miss,
  output logic         busy
);

  // SWEEP
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_address <= 8'd0;
      swept <= 1'b0;
    end else if (sweep_active) begin
      sweep_address <= sweep_address + 8'd1;
      if (sweep_address == 8'd255) begin
        sweep_active <= 1'b0;
        swept <= 1'b1;
      end
    end
  end

  // READ STAGE
  logic [7:0]  head_bucket;
  logic [23:0] head_btag;

  emb_hash u_hash (
    .row    (head_row),
    .bucket (head_bucket),
    .tag    (head_btag)
  );

  logic         match_valid;       // lookup whose bucket read is in flight or retried
  logic         match_data;        // its read data is on bucket_rdata in this cycle
  logic [31:0]  match_row;
  logic [15:0]  match_tag;
  logic [7:0]   match_bucket;
  logic [23:0]  match_btag;

  logic         decide_valid;
  logic         decide_go;
  logic         write_valid;
  logic [7:0]   write_bucket;
  logic [127:0] write_data;

  // The lookup waiting for its match moves on only into an empty decision stage, so the one
  // insert that can land after its read is the write issued in the same cycle as its data.
  logic match_move;
  logic read_retry;

  assign match_move = match_valid && match_data && !decide_valid;
  assign read_retry = match_valid && !match_move;
  assign head_take = head_valid && swept && !match_valid && !write_valid;

  always_comb begin
    bucket_ce = 1'b0;
    bucket_we = 1'b0;
    bucket_addr = head_bucket;
    bucket_wdata = write_data;
    if (sweep_active) begin
      bucket_ce = 1'b1;
      bucket_we = 1'b1;
      bucket_addr = sweep_address;
      bucket_wdata = '0;
    end else if (write_valid) begin
      bucket_ce = 1'b1;
      bucket_we = 1'b1;
      bucket_addr = write_bucket;
    end else if (read_retry) begin
      bucket_ce = 1'b1;
      bucket_addr = match_bucket;
    end else if (head_take) begin
      bucket_ce = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_valid <= 1'b0;
      match_data <= 1'b0;
    end else begin
      if (head_take) begin
        match_valid <= 1'b1;
      end else if (match_move) begin
        match_valid <= 1'b0;
      end
      match_data <= !sweep_active && !write_valid && (read_retry || head_take);
    end
  end

  always_ff @(posedge clk) begin
    if (head_take) begin
      match_row <= head_row;
      match_tag <= head_tag;
      match_bucket <= head_bucket;
      match_btag <= head_btag;
    end
  end

  // MATCH STAGE
  // Same-bucket check: data read before the write of this cycle is replaced by the merged bucket.
  logic [127:0] view;
  logic [3:0]   way_match;
  logic         any_match;
  logic [1:0]   first_way;

  assign view = (write_valid && write_bucket == match_bucket) ? write_data : bucket_rdata;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      way_match[w] = view[32*w + 31] && (view[32*w +: 24] == match_btag);
    end
    any_match = |way_match;
    first_way = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (way_match[w]) begin
        first_way = 2'(w);
      end
    end
  end

  logic [31:0]  decide_row;
  logic [15:0]  decide_tag;
  logic [7:0]   decide_bucket;
  logic [23:0]  decide_btag;
  logic [127:0] decide_data;
  logic         decide_match;
  logic [1:0]   decide_way;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_valid <= 1'b0;
    end else if (match_move) begin
      decide_valid <= 1'b1;
    end else if (decide_go) begin
      decide_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (match_move) begin
      decide_row <= match_row;
      decide_tag <= match_tag;
      decide_bucket <= match_bucket;
      decide_btag <= match_btag;
      decide_data <= view;
      decide_match <= any_match;
      decide_way <= first_way;
    end
  end

  // SLOT TABLE LOOK-AHEAD
  // The slot table is read one cycle ahead of the decision: for the lookup that moves into the
  // decision stage, or again for the one held there. Nothing but a decision takes a slot away, and
  // the decision stage is empty whenever a lookup moves in, so these reads still hold in the next
  // cycle. The filled flag is read as it will be after a fill that completes in this cycle.
  logic [127:0] look_data;
  logic         look_match;
  logic [1:0]   look_way;
  logic [3:0]   look_valid;
  logic [6:0]   look_way_slot [4];

  assign look_data = decide_valid ? decide_data : view;
  assign look_bucket = decide_valid ? decide_bucket : match_bucket;
  assign look_match = decide_valid ? decide_match : any_match;
  assign look_way = decide_valid ? decide_way : first_way;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      look_valid[w] = look_data[32*w + 31];
      look_way_slot[w] = look_data[32*w + 24 +: 7];
      look_slots[7*w +: 7] = look_way_slot[w];
    end
  end

  // Way for an insert. A way whose tag matched without ownership is stale and is reused first, so
  // that a bucket never holds one tag twice. Next come invalid ways; both take the spare slot. Last
  // comes a way whose slot is filled and unpinned, and that slot is taken over.
  logic       open_way_found;
  logic [1:0] open_way;
  logic       reuse_found;
  logic [1:0] reuse_way;
  logic       look_spare;

  always_comb begin
    open_way_found = look_match || !(&look_valid);
    open_way = look_way;
    if (!look_match) begin
      for (int w = 3; w >= 0; w--) begin
        if (!look_valid[w]) begin
          open_way = 2'(w);
        end
      end
    end
    reuse_found = |(look_evictable & look_valid);
    reuse_way = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (look_evictable[w] && look_valid[w]) begin
        reuse_way = 2'(w);
      end
    end
    look_spare = open_way_found && spare_slot_valid;
  end

  logic       hit;
  logic       slot_filled;
  logic       slot_pin_full;
  logic       insert_ok;
  logic       insert_spare;
  logic [1:0] insert_way;
  logic [6:0] insert_slot;

  always_ff @(posedge clk) begin
    if (match_move || decide_valid) begin
      hit <= look_match && look_owned[look_way];
      slot_filled <= look_filled[look_way];
      slot_pin_full <= look_pin_full[look_way];
      decide_slot <= look_way_slot[look_way];
      insert_ok <= look_spare || reuse_found;
      insert_spare <= look_spare;
      insert_way <= look_spare ? open_way : reuse_way;
      insert_slot <= look_spare ? spare_slot : look_way_slot[reuse_way];
    end
  end

  // DECISION STAGE
  logic hit_filled;
  logic hit_pending;
  logic miss;

  assign hit_filled = hit && slot_filled;
  assign hit_pending = hit && !slot_filled;
  assign miss = !hit;

  assign decide_go = decide_valid && (
      (hit_filled && hit_space && !slot_pin_full) ||
      (hit_pending && spare_valid && !slot_pin_full) ||
      (miss && insert_ok && spare_valid && stage_space));

  // OWNER SHARD
  // The shard is selected here rather than at the bucket read, so a CONTROL
  // write that lands while a lookup is in the pipeline applies to its request.
  logic [3:0] decide_shard;

  always_comb begin
    decide_shard = 4'd0;
    for (int f = 0; f < 8; f++) begin
      if (shard_field == 3'(f)) begin
        decide_shard = decide_row[4*f +: 4];
      end
    end
  end

  // SLOT TABLE AND WAITER UPDATES
  assign use_valid = decide_go && hit;
  assign use_append = hit_pending;
  assign use_slot = decide_slot;
  assign use_head = spare_entry;

  assign alloc_valid = decide_go && miss;
  assign alloc_spare = insert_spare;
  assign alloc_slot = insert_slot;
  assign alloc_bucket = decide_bucket;
  assign alloc_way = insert_way;
  assign alloc_head = spare_entry;

  assign append_valid = decide_go && !hit_filled;
  assign append_last = miss;
  assign append_next = decide_head;
  assign append_tag = decide_tag;

  assign hit_valid = decide_go && hit_filled;
  assign hit_slot = decide_slot;
  assign hit_tag = decide_tag;

  // MERGED BUCKET
  logic [127:0] merged;

  always_comb begin
    merged = decide_data;
    for (int w = 0; w < 4; w++) begin
      if (insert_way == 2'(w)) begin
        merged[32*w +: 32] = {1'b1, insert_slot, decide_btag};
      end else if (decide_match && decide_way == 2'(w)) begin
        merged[32*w + 31] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      stage_valid <= 1'b0;
      count_hit <= 1'b0;
      count_miss <= 1'b0;
    end else begin
      write_valid <= alloc_valid;
      stage_valid <= alloc_valid;
      count_hit <= use_valid;
      count_miss <= alloc_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      write_bucket <= decide_bucket;
      write_data <= merged;
      stage_row <= decide_row;
      stage_slot <= insert_slot;
      stage_shard <= decide_shard;
    end
  end

  assign busy = match_valid || decide_valid || write_valid || stage_valid;

endmodule
