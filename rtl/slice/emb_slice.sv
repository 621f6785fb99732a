// Slice of the embedding cache: cache core, row buffer, crossbar source, pooling and test collar.
module emb_slice (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   slice_id,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         test_mode,     // used only by the scan insertion
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,

  // Lookup lane
  input  logic         lookup_valid,
  input  logic [1:0]   lookup_kind,
  input  logic [31:0]  lookup_row,
  input  logic [15:0]  lookup_tag,
  output logic         lookup_ready,
  output logic         lookup_link_up,

  // Pooled lane
  output logic         pooled_valid,
  output logic         pooled_last,
  output logic [15:0]  pooled_tag,
  output logic [63:0]  pooled_data,
  input  logic         pooled_ready,

  // Remote requests and returned rows
  output logic         request_valid,
  output logic [31:0]  request_row,
  output logic [3:0]   request_shard,
  output logic [6:0]   request_slot,
  input  logic         request_taken,
  input  logic [15:0]  request_credit,
  input  logic         row_valid,
  input  logic [6:0]   row_slot,
  input  logic [1:0]   row_beat,
  input  logic [127:0] row_data,

  // Crossbar
  output logic [7:0]   xbar_out_req,
  input  logic [7:0]   xbar_out_grant,
  output logic         xbar_out_valid,
  output logic [1:0]   xbar_out_beat,
  output logic [15:0]  xbar_out_tag,
  output logic [127:0] xbar_out_data,
  input  logic         xbar_in_valid,
  input  logic [1:0]   xbar_in_beat,
  input  logic [15:0]  xbar_in_tag,
  input  logic [127:0] xbar_in_data,

  // Configuration
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic [31:0]  cfg_rdata,

  // BIST
  input  logic         bist_en,
  input  logic [3:0]   bist_sel,
  input  logic         bist_clear,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  output logic [3:0]   bist_fail
);

  // Chains are stitched after placement.
  assign scan_out = '0;

  // PORT REGISTERS
  // The top's register and the channel take most of the cycle at every input,
  // so each input that reaches logic is registered here first. The reset is
  // registered once for each unit to keep its fanout local.
  logic        reset_cache;
  logic        reset_buffer;
  logic        reset_source;
  logic        reset_pool;
  logic        reset_output;
  logic        reset_regs;
  logic        reset_link;
  logic        taken_q;
  logic [15:0] credit_q;
  logic [7:0]  grant_q;

  always_ff @(posedge clk) begin
    reset_cache <= rst_n;
    reset_buffer <= rst_n;
    reset_source <= rst_n;
    reset_pool <= rst_n;
    reset_output <= rst_n;
    reset_regs <= rst_n;
    reset_link <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_cache) begin
      taken_q <= 1'b0;
      credit_q <= '0;
    end else begin
      taken_q <= request_taken;
      credit_q <= request_credit;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_source) begin
      grant_q <= '0;
    end else begin
      grant_q <= xbar_out_grant;
    end
  end

  // CACHE CORE
  logic         swept;
  logic         end_valid;
  logic [15:0]  end_tag;
  logic [7:0]   end_count;
  logic         end_ready;
  logic         bucket_ce;
  logic         bucket_we;
  logic [7:0]   bucket_addr;
  logic [127:0] bucket_wdata;
  logic [127:0] bucket_rdata;
  logic         waiter_ce;
  logic         waiter_we;
  logic [7:0]   waiter_addr;
  logic [31:0]  waiter_wdata;
  logic [31:0]  waiter_rdata;
  logic [2:0]   shard_field;
  logic         fill_valid;
  logic [6:0]   fill_slot;
  logic [1:0]   fill_beat;
  logic [127:0] fill_data;
  logic         release_valid;
  logic [6:0]   release_slot;
  logic [15:0]  release_tag;
  logic         release_ready;
  logic         read_done_valid;
  logic [6:0]   read_done_slot;
  logic         count_lookup;
  logic         count_hit;
  logic         count_miss;

  emb_cache u_cache (
    .clk             (clk),
    .rst_n           (reset_cache),
    .lookup_valid    (lookup_valid),
    .lookup_kind     (lookup_kind),
    .lookup_row      (lookup_row),
    .lookup_tag      (lookup_tag),
    .lookup_ready    (lookup_ready),
    .swept           (swept),
    .end_valid       (end_valid),
    .end_tag         (end_tag),
    .end_count       (end_count),
    .end_ready       (end_ready),
    .bucket_ce       (bucket_ce),
    .bucket_we       (bucket_we),
    .bucket_addr     (bucket_addr),
    .bucket_wdata    (bucket_wdata),
    .bucket_rdata    (bucket_rdata),
    .waiter_ce       (waiter_ce),
    .waiter_we       (waiter_we),
    .waiter_addr     (waiter_addr),
    .waiter_wdata    (waiter_wdata),
    .waiter_rdata    (waiter_rdata),
    .request_valid   (request_valid),
    .request_row     (request_row),
    .request_shard   (request_shard),
    .request_slot    (request_slot),
    .request_taken   (taken_q),
    .request_credit  (credit_q),
    .shard_field     (shard_field),
    .row_valid       (row_valid),
    .row_slot        (row_slot),
    .row_beat        (row_beat),
    .row_data        (row_data),
    .fill_valid      (fill_valid),
    .fill_slot       (fill_slot),
    .fill_beat       (fill_beat),
    .fill_data       (fill_data),
    .release_valid   (release_valid),
    .release_slot    (release_slot),
    .release_tag     (release_tag),
    .release_ready   (release_ready),
    .read_done_valid (read_done_valid),
    .read_done_slot  (read_done_slot),
    .count_lookup    (count_lookup),
    .count_hit       (count_hit),
    .count_miss      (count_miss)
  );

  // LINK STATE
  always_ff @(posedge clk) begin
    lookup_link_up <= reset_link && swept;
  end

  // ROW BUFFER
  logic         read_valid;
  logic [6:0]   read_slot;
  logic [1:0]   read_beat;
  logic [127:0] read_data;
  logic         buffer_close;
  logic         bank0_ce;
  logic         bank0_we;
  logic [7:0]   bank0_addr;
  logic [127:0] bank0_wdata;
  logic [127:0] bank0_rdata;
  logic         bank1_ce;
  logic         bank1_we;
  logic [7:0]   bank1_addr;
  logic [127:0] bank1_wdata;
  logic [127:0] bank1_rdata;

  emb_row_buffer u_row_buffer (
    .clk          (clk),
    .rst_n        (reset_buffer),
    .fill_valid   (fill_valid),
    .fill_slot    (fill_slot),
    .fill_beat    (fill_beat),
    .fill_data    (fill_data),
    .read_valid   (read_valid),
    .read_slot    (read_slot),
    .read_beat    (read_beat),
    .read_data    (read_data),
    .buffer_close (buffer_close),
    .bank0_ce     (bank0_ce),
    .bank0_we     (bank0_we),
    .bank0_addr   (bank0_addr),
    .bank0_wdata  (bank0_wdata),
    .bank0_rdata  (bank0_rdata),
    .bank1_ce     (bank1_ce),
    .bank1_we     (bank1_we),
    .bank1_addr   (bank1_addr),
    .bank1_wdata  (bank1_wdata),
    .bank1_rdata  (bank1_rdata)
  );

  // CROSSBAR SOURCE
  emb_xbar_source u_xbar_source (
    .clk             (clk),
    .rst_n           (reset_source),
    .release_valid   (release_valid),
    .release_slot    (release_slot),
    .release_tag     (release_tag),
    .release_ready   (release_ready),
    .read_done_valid (read_done_valid),
    .read_done_slot  (read_done_slot),
    .xbar_out_req    (xbar_out_req),
    .xbar_out_grant  (grant_q),
    .xbar_out_valid  (xbar_out_valid),
    .xbar_out_beat   (xbar_out_beat),
    .xbar_out_tag    (xbar_out_tag),
    .xbar_out_data   (xbar_out_data),
    .read_valid      (read_valid),
    .read_slot       (read_slot),
    .read_beat       (read_beat),
    .read_data       (read_data),
    .buffer_close    (buffer_close)
  );

  // POOLING
  // The pool never looks at slice_id, because the hub and the dispatcher bring
  // only samples whose tag[2:0] names this slice.
  // Assertions in the slice start once rst_n has been low at four edges in a
  // row, the shortest core reset. In a gate-level run the reset flops of the top
  // and the slice start at random, and can pulse rst_n low for a cycle or two
  // while the logic that drives the slice's inputs is still unreset.
`ifndef SYNTHESIS
  logic [3:0] reset_history = '0;  // rst_n low at each of the last four edges
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[2:0], !rst_n};
    reset_seen <= reset_seen || &reset_history;
  end

  pooling_slice: assert property (@(posedge clk) disable iff (!reset_pool || !reset_seen)
                                  xbar_in_valid |-> xbar_in_tag[2:0] == slice_id);
`endif

  logic         sum_valid;
  logic [$clog2(emb_pkg::OPEN_SAMPLES)-1:0] sum_set;
  logic [15:0]  sum_tag;
  logic         sum_busy;
  logic [$clog2(emb_pkg::OPEN_SAMPLES)-1:0] sum_read_set;
  logic [3:0]   sum_read_beat;
  logic [63:0]  sum_read_data;
  logic         sum_read_taken;
  logic         sum_free;

  emb_pool u_pool (
    .clk           (clk),
    .rst_n         (reset_pool),
    .scan_en       (scan_en),
    .xbar_in_valid (xbar_in_valid),
    .xbar_in_beat  (xbar_in_beat),
    .xbar_in_tag   (xbar_in_tag),
    .xbar_in_data  (xbar_in_data),
    .end_valid     (end_valid),
    .end_tag       (end_tag),
    .end_count     (end_count),
    .end_ready     (end_ready),
    .sum_valid     (sum_valid),
    .sum_set       (sum_set),
    .sum_tag       (sum_tag),
    .sum_busy      (sum_busy),
    .read_set      (sum_read_set),
    .read_beat     (sum_read_beat),
    .read_data     (sum_read_data),
    .read_taken    (sum_read_taken),
    .sum_free      (sum_free)
  );

  emb_pooled_out u_pooled_out (
    .clk          (clk),
    .rst_n        (reset_output),
    .sum_valid    (sum_valid),
    .sum_set      (sum_set),
    .sum_tag      (sum_tag),
    .sum_busy     (sum_busy),
    .read_set     (sum_read_set),
    .read_beat    (sum_read_beat),
    .read_data    (sum_read_data),
    .read_taken   (sum_read_taken),
    .sum_free     (sum_free),
    .pooled_valid (pooled_valid),
    .pooled_last  (pooled_last),
    .pooled_tag   (pooled_tag),
    .pooled_data  (pooled_data),
    .pooled_ready (pooled_ready)
  );

  // REGISTERS
  emb_slice_regs u_regs (
    .clk          (clk),
    .rst_n        (reset_regs),
    .cfg_valid    (cfg_valid),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (cfg_rdata),
    .count_lookup (count_lookup),
    .count_hit    (count_hit),
    .count_miss   (count_miss),
    .shard_field  (shard_field)
  );

  // BIST COLLAR AND MACROS
  logic         bucket_macro_ce;
  logic         bucket_macro_we;
  logic [7:0]   bucket_macro_addr;
  logic [127:0] bucket_macro_wdata;
  logic         waiter_macro_ce;
  logic         waiter_macro_we;
  logic [7:0]   waiter_macro_addr;
  logic [31:0]  waiter_macro_wdata;
  logic         bank0_macro_ce;
  logic         bank0_macro_we;
  logic [7:0]   bank0_macro_addr;
  logic [127:0] bank0_macro_wdata;
  logic         bank1_macro_ce;
  logic         bank1_macro_we;
  logic [7:0]   bank1_macro_addr;
  logic [127:0] bank1_macro_wdata;

  emb_bist_collar u_bist_collar (
    .clk                (clk),
    .bist_en            (bist_en),
    .bist_sel           (bist_sel),
    .bist_clear         (bist_clear),
    .bist_ce            (bist_ce),
    .bist_we            (bist_we),
    .bist_addr          (bist_addr),
    .bist_data          (bist_data),
    .bist_fail          (bist_fail),
    .bucket_ce          (bucket_ce),
    .bucket_we          (bucket_we),
    .bucket_addr        (bucket_addr),
    .bucket_wdata       (bucket_wdata),
    .waiter_ce          (waiter_ce),
    .waiter_we          (waiter_we),
    .waiter_addr        (waiter_addr),
    .waiter_wdata       (waiter_wdata),
    .bank0_ce           (bank0_ce),
    .bank0_we           (bank0_we),
    .bank0_addr         (bank0_addr),
    .bank0_wdata        (bank0_wdata),
    .bank1_ce           (bank1_ce),
    .bank1_we           (bank1_we),
    .bank1_addr         (bank1_addr),
    .bank1_wdata        (bank1_wdata),
    .bucket_macro_ce    (bucket_macro_ce),
    .bucket_macro_we    (bucket_macro_we),
    .bucket_macro_addr  (bucket_macro_addr),
    .bucket_macro_wdata (bucket_macro_wdata),
    .bucket_macro_rdata (bucket_rdata),
    .waiter_macro_ce    (waiter_macro_ce),
    .waiter_macro_we    (waiter_macro_we),
    .waiter_macro_addr  (waiter_macro_addr),
    .waiter_macro_wdata (waiter_macro_wdata),
    .waiter_macro_rdata (waiter_rdata),
    .bank0_macro_ce     (bank0_macro_ce),
    .bank0_macro_we     (bank0_macro_we),
    .bank0_macro_addr   (bank0_macro_addr),
    .bank0_macro_wdata  (bank0_macro_wdata),
    .bank0_macro_rdata  (bank0_rdata),
    .bank1_macro_ce     (bank1_macro_ce),
    .bank1_macro_we     (bank1_macro_we),
    .bank1_macro_addr   (bank1_macro_addr),
    .bank1_macro_wdata  (bank1_macro_wdata),
    .bank1_macro_rdata  (bank1_rdata)
  );

  emb_ram_256x128 u_bucket_ram (
    .clk   (clk),
    .ce    (bucket_macro_ce),
    .we    (bucket_macro_we),
    .addr  (bucket_macro_addr),
    .wdata (bucket_macro_wdata),
    .rdata (bucket_rdata)
  );

  emb_ram_256x32 u_waiter_ram (
    .clk   (clk),
    .ce    (waiter_macro_ce),
    .we    (waiter_macro_we),
    .addr  (waiter_macro_addr),
    .wdata (waiter_macro_wdata),
    .rdata (waiter_rdata)
  );

  emb_ram_256x128 u_bank0_ram (
    .clk   (clk),
    .ce    (bank0_macro_ce),
    .we    (bank0_macro_we),
    .addr  (bank0_macro_addr),
    .wdata (bank0_macro_wdata),
    .rdata (bank0_rdata)
  );

  emb_ram_256x128 u_bank1_ram (
    .clk   (clk),
    .ce    (bank1_macro_ce),
    .we    (bank1_macro_we),
    .addr  (bank1_macro_addr),
    .wdata (bank1_macro_wdata),
    .rdata (bank1_rdata)
  );

endmodule
