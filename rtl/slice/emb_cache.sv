// Cache core of the slice: lookup lane, bucket pipeline, slot table, waiters, misses and fills.
module emb_cache (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         lookup_valid,
  input  logic [1:0]   lookup_kind,
  input  logic [31:0]  lookup_row,
  input  logic [15:0]  lookup_tag,
  output logic         lookup_ready,
  output logic         swept,

  output logic         end_valid,
  output logic [15:0]  end_tag,
  output logic [7:0]   end_count,
  input  logic         end_ready,

  output logic         bucket_ce,
  output logic         bucket_we,
  output logic [7:0]   bucket_addr,
  output logic [127:0] bucket_wdata,
  input  logic [127:0] bucket_rdata,

  output logic         waiter_ce,
  output logic         waiter_we,
  output logic [7:0]   waiter_addr,
  output logic [31:0]  waiter_wdata,
  input  logic [31:0]  waiter_rdata,

  output logic         request_valid,
  output logic [31:0]  request_row,
  output logic [3:0]   request_shard,
  output logic [6:0]   request_slot,
  input  logic         request_taken,
  input  logic [15:0]  request_credit,
  input  logic [2:0]   shard_field,

  input  logic         row_valid,
  input  logic [6:0]   row_slot,
  input  logic [1:0]   row_beat,
  input  logic [127:0] row_data,

  output logic         fill_valid,
  output logic [6:0]   fill_slot,
  output logic [1:0]   fill_beat,
  output logic [127:0] fill_data,

  output logic         release_valid,
  output logic [6:0]   release_slot,
  output logic [15:0]  release_tag,
  input  logic         release_ready,

  input  logic         read_done_valid,
  input  logic [6:0]   read_done_slot,

  output logic         count_lookup,
  output logic         count_hit,
  output logic         count_miss
);

  // LOOKUP LANE
  logic        head_valid;
  logic [31:0] head_row;
  logic [15:0] head_tag;
  logic        head_take;

  emb_lookup_in u_lookup_in (
    .clk          (clk),
    .rst_n        (rst_n),
    .swept        (swept),
    .lookup_valid (lookup_valid),
    .lookup_kind  (lookup_kind),
    .lookup_row   (lookup_row),
    .lookup_tag   (lookup_tag),
    .lookup_ready (lookup_ready),
    .head_valid   (head_valid),
    .head_row     (head_row),
    .head_tag     (head_tag),
    .head_take    (head_take),
    .end_valid    (end_valid),
    .end_tag      (end_tag),
    .end_count    (end_count),
    .end_ready    (end_ready),
    .count_lookup (count_lookup)
  );

  // BUCKET PIPELINE
  logic        sweep_active;
  logic [7:0]  sweep_address;
  logic [7:0]  look_bucket;
  logic [27:0] look_slots;
  logic [3:0]  look_owned;
  logic [3:0]  look_filled;
  logic [3:0]  look_pin_full;
  logic [3:0]  look_evictable;
  logic        spare_slot_valid;
  logic [6:0]  spare_slot;
  logic [6:0]  decide_slot;
  logic [7:0]  decide_head;
  logic        use_valid;
  logic        use_append;
  logic [6:0]  use_slot;
  logic [7:0]  use_head;
  logic        alloc_valid;
  logic        alloc_spare;
  logic [6:0]  alloc_slot;
  logic [7:0]  alloc_bucket;
  logic [1:0]  alloc_way;
  logic [7:0]  alloc_head;
  logic        spare_valid;
  logic [7:0]  spare_entry;
  logic        append_valid;
  logic        append_last;
  logic [7:0]  append_next;
  logic [15:0] append_tag;
  logic        hit_space;
  logic        hit_valid;
  logic [6:0]  hit_slot;
  logic [15:0] hit_tag;
  logic        stage_space;
  logic        stage_valid;
  logic [31:0] stage_row;
  logic [6:0]  stage_slot;
  logic [3:0]  stage_shard;
  logic        pipeline_busy;

  logic        walk_valid;
  logic [6:0]  walk_slot;
  logic        walk_take;
  logic [6:0]  walk_index;
  logic [7:0]  walk_head;

  emb_bucket u_bucket (
    .clk                (clk),
    .rst_n              (rst_n),
    .sweep_active       (sweep_active),
    .sweep_address      (sweep_address),
    .swept              (swept),
    .head_valid         (head_valid),
    .head_row           (head_row),
    .head_tag           (head_tag),
    .head_take          (head_take),
    .shard_field        (shard_field),
    .bucket_ce          (bucket_ce),
    .bucket_we          (bucket_we),
    .bucket_addr        (bucket_addr),
    .bucket_wdata       (bucket_wdata),
    .bucket_rdata       (bucket_rdata),
    .look_bucket        (look_bucket),
    .look_slots         (look_slots),
    .look_owned         (look_owned),
    .look_filled        (look_filled),
    .look_pin_full      (look_pin_full),
    .look_evictable     (look_evictable),
    .spare_slot_valid   (spare_slot_valid),
    .spare_slot         (spare_slot),
    .decide_slot        (decide_slot),
    .decide_head        (decide_head),
    .use_valid          (use_valid),
    .use_append         (use_append),
    .use_slot           (use_slot),
    .use_head           (use_head),
    .alloc_valid        (alloc_valid),
    .alloc_spare        (alloc_spare),
    .alloc_slot         (alloc_slot),
    .alloc_bucket       (alloc_bucket),
    .alloc_way          (alloc_way),
    .alloc_head         (alloc_head),
    .spare_valid        (spare_valid),
    .spare_entry        (spare_entry),
    .append_valid       (append_valid),
    .append_last        (append_last),
    .append_next        (append_next),
    .append_tag         (append_tag),
    .hit_space          (hit_space),
    .hit_valid          (hit_valid),
    .hit_slot           (hit_slot),
    .hit_tag            (hit_tag),
    .stage_space        (stage_space),
    .stage_valid        (stage_valid),
    .stage_row          (stage_row),
    .stage_slot         (stage_slot),
    .stage_shard        (stage_shard),
    .count_hit          (count_hit),
    .count_miss         (count_miss),
    .busy               (pipeline_busy)
  );

  // SLOT TABLE
  logic [6:0] fill_check_slot;
  logic       fill_check_pending;
  logic       fill_done;
  logic [6:0] fill_done_slot;

  emb_slot_table u_slot_table (
    .clk                (clk),
    .rst_n              (rst_n),
    .look_bucket        (look_bucket),
    .look_slots         (look_slots),
    .look_owned         (look_owned),
    .look_filled        (look_filled),
    .look_pin_full      (look_pin_full),
    .look_evictable     (look_evictable),
    .spare_slot_valid   (spare_slot_valid),
    .spare_slot         (spare_slot),
    .decide_slot        (decide_slot),
    .decide_head        (decide_head),
    .walk_index         (walk_index),
    .walk_head          (walk_head),
    .use_valid          (use_valid),
    .use_append         (use_append),
    .use_slot           (use_slot),
    .use_head           (use_head),
    .alloc_valid        (alloc_valid),
    .alloc_spare        (alloc_spare),
    .alloc_slot         (alloc_slot),
    .alloc_bucket       (alloc_bucket),
    .alloc_way          (alloc_way),
    .alloc_head         (alloc_head),
    .fill_check_slot    (fill_check_slot),
    .fill_check_pending (fill_check_pending),
    .fill_done          (fill_done),
    .fill_done_slot     (fill_done_slot),
    .read_done_valid    (read_done_valid),
    .read_done_slot     (read_done_slot),
    .walk_valid         (walk_valid),
    .walk_slot          (walk_slot),
    .walk_take          (walk_take)
  );

  // WAITER LISTS
  logic        walk_release_valid;
  logic [6:0]  walk_release_slot;
  logic [15:0] walk_release_tag;
  logic        walk_release_ready;

  emb_waiter u_waiter (
    .clk           (clk),
    .rst_n         (rst_n),
    .sweep_active  (sweep_active),
    .sweep_address (sweep_address),
    .spare_valid   (spare_valid),
    .spare_entry   (spare_entry),
    .append_valid  (append_valid),
    .append_last   (append_last),
    .append_next   (append_next),
    .append_tag    (append_tag),
    .walk_valid    (walk_valid),
    .walk_slot     (walk_slot),
    .walk_take     (walk_take),
    .walk_index    (walk_index),
    .walk_head     (walk_head),
    .release_valid (walk_release_valid),
    .release_slot  (walk_release_slot),
    .release_tag   (walk_release_tag),
    .release_ready (walk_release_ready),
    .waiter_ce     (waiter_ce),
    .waiter_we     (waiter_we),
    .waiter_addr   (waiter_addr),
    .waiter_wdata  (waiter_wdata),
    .waiter_rdata  (waiter_rdata)
  );

  // RELEASES
  emb_release u_release (
    .clk           (clk),
    .rst_n         (rst_n),
    .hit_valid     (hit_valid),
    .hit_slot      (hit_slot),
    .hit_tag       (hit_tag),
    .hit_space     (hit_space),
    .walk_valid    (walk_release_valid),
    .walk_slot     (walk_release_slot),
    .walk_tag      (walk_release_tag),
    .walk_ready    (walk_release_ready),
    .release_valid (release_valid),
    .release_slot  (release_slot),
    .release_tag   (release_tag),
    .release_ready (release_ready)
  );

  // STAGED REQUESTS
  logic queue_empty;

  emb_miss_queue u_miss_queue (
    .clk            (clk),
    .rst_n          (rst_n),
    .stage_valid    (stage_valid),
    .stage_row      (stage_row),
    .stage_slot     (stage_slot),
    .stage_shard    (stage_shard),
    .stage_space    (stage_space),
    .request_valid  (request_valid),
    .request_row    (request_row),
    .request_shard  (request_shard),
    .request_slot   (request_slot),
    .request_taken  (request_taken),
    .request_credit (request_credit),
    .empty          (queue_empty)
  );

  // RETURNED ROWS
  emb_fill u_fill (
    .clk           (clk),
    .rst_n         (rst_n),
    .row_valid     (row_valid),
    .row_slot      (row_slot),
    .row_beat      (row_beat),
    .row_data      (row_data),
    .check_slot    (fill_check_slot),
    .check_pending (fill_check_pending),
    .fill_valid    (fill_valid),
    .fill_slot     (fill_slot),
    .fill_beat     (fill_beat),
    .fill_data     (fill_data),
    .done          (fill_done),
    .done_slot     (fill_done_slot)
  );

  // MISS LATENCY
  // A lookup taken while the unit is idle that misses with its shard credit held must offer its
  // request six cycles after it was taken at the lane.
  logic       idle;
  logic [5:0] taken_idle;
  logic [1:0] staged_with_credit;

  assign idle = !head_valid && !pipeline_busy && queue_empty && !request_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_idle <= '0;
      staged_with_credit <= '0;
    end else begin
      taken_idle <= {taken_idle[4:0], lookup_valid && lookup_ready && lookup_kind == 2'd0 && idle};
      staged_with_credit <= {staged_with_credit[0] && request_credit[stage_shard], stage_valid && request_credit[stage_shard]};
    end
  end

`ifndef SYNTHESIS
  logic [3:0] reset_history = '0;  // rst_n low at each of the last four edges
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[2:0], !rst_n};
    reset_seen <= reset_seen || &reset_history;
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && taken_idle[5] && staged_with_credit[1]) begin
      assert (request_valid);
    end
  end
`endif

endmodule
