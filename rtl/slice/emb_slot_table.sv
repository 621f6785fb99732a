// Row slot table: state, owner, pin count and waiter list head of 128 slots.
module emb_slot_table
  import emb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // look-ahead reads for the decision stage, one bit for each way of the bucket
  input  logic [7:0]  look_bucket,
  input  logic [27:0] look_slots,     // four 7-bit slot fields of the bucket
  output logic [3:0]  look_owned,
  output logic [3:0]  look_filled,    // after a fill that completes in this cycle
  output logic [3:0]  look_pin_full,
  output logic [3:0]  look_evictable,
  output logic        spare_slot_valid,
  output logic [6:0]  spare_slot,

  // waiter list head of the slot in the decision stage
  input  logic [6:0]  decide_slot,
  output logic [7:0]  decide_head,

  // waiter list head of the slot being walked
  input  logic [6:0]  walk_index,
  output logic [7:0]  walk_head,

  // decision stage updates
  input  logic        use_valid,      // hit: one more use of the slot
  input  logic        use_append,
  input  logic [6:0]  use_slot,
  input  logic [7:0]  use_head,
  input  logic        alloc_valid,
  input  logic        alloc_spare,    // the slot came from spare_slot
  input  logic [6:0]  alloc_slot,
  input  logic [7:0]  alloc_bucket,
  input  logic [1:0]  alloc_way,
  input  logic [7:0]  alloc_head,

  // row returns
  input  logic [6:0]  fill_check_slot,
  output logic        fill_check_pending,
  input  logic        fill_done,
  input  logic [6:0]  fill_done_slot,

  // uses read out by the crossbar source
  input  logic        read_done_valid,
  input  logic [6:0]  read_done_slot,

  // filled slots whose waiters are still to be released
  output logic        walk_valid,
  output logic [6:0]  walk_slot,
  input  logic        walk_take
);

  logic [SLOTS-1:0] live;
  logic [SLOTS-1:0] filled;
  logic [SLOTS-1:0] ready;
  logic [7:0]       owner_bucket [SLOTS];
  logic [1:0]       owner_way [SLOTS];
  logic [3:0]       pin [SLOTS];
  logic [7:0]       head_list [SLOTS];
  logic [SLOTS-1:0] evictable;
  logic [SLOTS-1:0] pin_full;

  logic [7:0]       fresh;          // slots at and above this index were never used
  logic             candidate_valid;
  logic [6:0]       candidate;
  logic [4:0]       scan_group;
  logic [3:0]       walk_group;

  // SLOT FLAGS
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      evictable[s] = live[s] && filled[s] && (pin[s] == 4'd0);
      pin_full[s] = (pin[s] == 4'd15);
    end
  end

  // LOOK-AHEAD READS
  // Every way's slot is read in parallel with the tag compare, and the owner is compared in every
  // slot, so that only single bits are muxed behind the bucket read.
  logic [3:0][SLOTS-1:0] owned_way;
  logic [SLOTS-1:0]      filled_next;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int w = 0; w < 4; w++) begin
        owned_way[w][s] = live[s] && owner_bucket[s] == look_bucket && owner_way[s] == 2'(w);
      end
      filled_next[s] = filled[s] || (fill_done && fill_done_slot == 7'(s));
    end
  end

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      look_owned[w] = owned_way[w][look_slots[7*w +: 7]];
      look_filled[w] = filled_next[look_slots[7*w +: 7]];
      look_pin_full[w] = pin_full[look_slots[7*w +: 7]];
      look_evictable[w] = evictable[look_slots[7*w +: 7]];
    end
  end

  assign decide_head = head_list[decide_slot];
  assign walk_head = head_list[walk_index];
  assign fill_check_pending = live[fill_check_slot] && !filled[fill_check_slot];

  // SPARE SLOT
  // Never-used slots go first. After that a candidate found by the scan below is offered, and it is
  // checked again here in the cycle of use because a hit may have pinned it since it was found.
  assign spare_slot_valid = !fresh[7] || (candidate_valid && evictable[candidate]);
  assign spare_slot = fresh[7] ? candidate : fresh[6:0];

  // STATE, OWNER AND FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live <= '0;
      filled <= '0;
      ready <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (alloc_valid && alloc_slot == 7'(s)) begin
          live[s] <= 1'b1;
          filled[s] <= 1'b0;
        end else if (fill_done && fill_done_slot == 7'(s)) begin
          filled[s] <= 1'b1;
        end
        if (fill_done && fill_done_slot == 7'(s)) begin
          ready[s] <= 1'b1;
        end else if (walk_take && walk_slot == 7'(s)) begin
          ready[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (alloc_valid && alloc_slot == 7'(s)) begin
        owner_bucket[s] <= alloc_bucket;
        owner_way[s] <= alloc_way;
        head_list[s] <= alloc_head;
      end else if (use_valid && use_append && use_slot == 7'(s)) begin
        head_list[s] <= use_head;
      end
    end
  end

  // PIN COUNTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SLOTS; s++) begin
        pin[s] <= 4'd0;
      end
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (alloc_valid && alloc_slot == 7'(s)) begin
          pin[s] <= 4'd1;
        end else if (use_valid && use_slot == 7'(s)) begin
          if (!(read_done_valid && read_done_slot == 7'(s))) begin
            pin[s] <= pin[s] + 4'd1;
          end
        end else if (read_done_valid && read_done_slot == 7'(s)) begin
          pin[s] <= pin[s] - 4'd1;
        end
      end
    end
  end

  // VICTIM SCAN
  // Round robin over groups of four filled, unpinned slots, one group a cycle.
  logic [3:0] group_evictable;
  logic [1:0] group_first;

  always_comb begin
    group_evictable = evictable[4*scan_group +: 4];
    group_first = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (group_evictable[i]) begin
        group_first = 2'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh <= 8'd0;
      candidate_valid <= 1'b0;
      scan_group <= 5'd0;
    end else begin
      if (alloc_valid && alloc_spare && !fresh[7]) begin
        fresh <= fresh + 8'd1;
      end
      if (fresh[7]) begin
        scan_group <= scan_group + 5'd1;
        if (!candidate_valid || !evictable[candidate] || (alloc_valid && alloc_spare)) begin
          candidate_valid <= |group_evictable;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!candidate_valid || !evictable[candidate] || (alloc_valid && alloc_spare)) begin
      candidate <= {scan_group, group_first};
    end
  end

  // WALK SCAN
  // A filled slot waits here until the walker takes it. One group of eight is looked at a cycle.
  logic [7:0] group_ready;
  logic [2:0] ready_first;

  always_comb begin
    group_ready = ready[8*walk_group +: 8];
    ready_first = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (group_ready[i]) begin
        ready_first = 3'(i);
      end
    end
  end

  assign walk_valid = |group_ready;
  assign walk_slot = {walk_group, ready_first};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_group <= 4'd0;
    end else if (!walk_valid || walk_take) begin
      walk_group <= walk_group + 4'd1;
    end
  end

endmodule
