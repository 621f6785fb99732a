// Scaup-EMB top level: eight slices around the hub, ports, configuration, TAP and BIST.
module scaup_emb
  import emb_pkg::*;
(
  // WEST EDGE, LOOKUP LANES
  input  logic [7:0]   lookup_valid,
  input  logic [15:0]  lookup_kind,
  input  logic [255:0] lookup_row,
  input  logic [127:0] lookup_tag,
  output logic [7:0]   lookup_ready,
  output logic [7:0]   lookup_credit,
  output logic         lookup_link_up,

  // WEST EDGE, POOLED LANES
  output logic [7:0]   pooled_valid,
  output logic [15:0]  pooled_kind,
  output logic [7:0]   pooled_last,
  output logic [127:0] pooled_tag,
  output logic [511:0] pooled_data,
  input  logic [7:0]   pooled_ready,
  output logic         pooled_link_up,

  // EAST EDGE
  output logic         request_valid,
  output logic [31:0]  request_row,
  output logic [3:0]   request_shard,
  output logic [2:0]   request_slice,
  output logic [6:0]   request_slot,
  output logic         request_link_up,
  input  logic [15:0]  request_credit,
  input  logic         row_valid,
  input  logic [2:0]   row_slice,
  input  logic [6:0]   row_slot,
  input  logic [1:0]   row_beat,
  input  logic [127:0] row_data,

  // SOUTH EDGE
  input  logic         clk,
  input  logic         rst_n,
  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic         trst_n,           // TAP reset
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  scan_in,          // chains are stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0]  scan_out
);

  localparam int N = SLICES;
  localparam int SLICE_MACROS = MACRO_BANK1 + 1;
  localparam int MACROS = N * SLICE_MACROS;

  // RESETS AND LINK STATE
  logic         core_rst_n;
  logic         func_rst_n;
  logic         func_rst_next_n;
  logic [N-1:0] slice_rst_n;
  logic         link_up;
  logic         link_next;
  logic [N-1:0] slice_link_up;
  logic [N-1:0] slices_swept;
  logic         bist_running;

  emb_reset_ctrl u_reset_ctrl (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .bist_active     (bist_running),
    .slice_link_up   (slice_link_up),
    .core_rst_n      (core_rst_n),
    .func_rst_n      (func_rst_n),
    .func_rst_next_n (func_rst_next_n),
    .slice_rst_n     (slice_rst_n),
    .link_up         (link_up),
    .link_next       (link_next),
    .lookup_link_up  (lookup_link_up),
    .pooled_link_up  (pooled_link_up),
    .slices_swept    (slices_swept)
  );

  // SLICE-SIDE NETS
  logic [N-1:0]                  slice_lookup_valid;
  logic [N*2-1:0]                slice_lookup_kind;
  logic [N*ROW_ID_BITS-1:0]      slice_lookup_row;
  logic [N*TAG_BITS-1:0]         slice_lookup_tag;
  logic [N-1:0]                  slice_lookup_ready;
  logic [N-1:0]                  slice_pooled_valid;
  logic [N-1:0]                  slice_pooled_last;
  logic [N*TAG_BITS-1:0]         slice_pooled_tag;
  logic [N*POOLED_BITS-1:0]      slice_pooled_data;
  logic [N-1:0]                  slice_pooled_ready;
  logic [N-1:0]                  slice_request_valid;
  logic [N*ROW_ID_BITS-1:0]      slice_request_row;
  logic [N*4-1:0]                slice_request_shard;
  logic [N*SLOT_BITS-1:0]        slice_request_slot;
  logic [N-1:0]                  slice_request_taken;
  logic [SHARDS-1:0]             shard_available;
  logic [N-1:0]                  slice_row_valid;
  logic [N*SLOT_BITS-1:0]        slice_row_slot;
  logic [N*2-1:0]                slice_row_beat;
  logic [N*BEAT_BITS-1:0]        slice_row_data;
  logic [N*N-1:0]                xbar_out_req;
  logic [N*N-1:0]                xbar_out_grant;
  logic [N-1:0]                  xbar_out_valid;
  logic [N*2-1:0]                xbar_out_beat;
  logic [N*TAG_BITS-1:0]         xbar_out_tag;
  logic [N*BEAT_BITS-1:0]        xbar_out_data;
  logic [N-1:0]                  xbar_in_valid;
  logic [N*2-1:0]                xbar_in_beat;
  logic [N*TAG_BITS-1:0]         xbar_in_tag;
  logic [N*BEAT_BITS-1:0]        xbar_in_data;
  logic [N-1:0]                  cfg_valid;
  logic                          cfg_write;
  logic [7:0]                    cfg_addr;
  logic [31:0]                   cfg_wdata;
  logic [N*32-1:0]               cfg_rdata;
  logic [N-1:0]                  bist_en;
  logic [MACROS-1:0]             bist_sel;
  logic [N-1:0]                  bist_clear;
  logic [N-1:0]                  bist_ce;
  logic [N-1:0]                  bist_we;
  logic [N*8-1:0]                bist_addr;
  logic [N-1:0]                  bist_data;
  logic [MACROS-1:0]             bist_fail;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [N*8-1:0]                slice_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  // WEST LANES
  logic [N-1:0]          cfg_offer;
  logic [N-1:0]          cfg_taken;
  logic [N-1:0]          cfg_taken_write;
  logic [N*TAG_BITS-1:0] cfg_taken_addr;
  logic [N*32-1:0]       cfg_taken_wdata;
  logic [N-1:0]          status_valid;
  logic [31:0]           status_data;

  // Lookup port to strip
  logic [N-1:0]             in_valid;
  logic [N*2-1:0]           in_kind;
  logic [N*ROW_ID_BITS-1:0] in_row;
  logic [N*TAG_BITS-1:0]    in_tag;
  logic [N-1:0]             ready_next;
  logic [N-1:0]             credit_next;

  // Strip to pooled port
  logic [N-1:0]             beat_valid;
  logic [N-1:0]             beat_status;
  logic [N-1:0]             beat_last;
  logic [N*TAG_BITS-1:0]    beat_tag;
  logic [N*POOLED_BITS-1:0] beat_data;
  logic [N-1:0]             beat_taken;
  logic [N-1:0]             sum_done;

  for (genvar k = 0; k < N; k++) begin : g_lane
    emb_lookup_port u_lookup_port (
      .clk           (clk),
      .lookup_valid  (lookup_valid[k]),
      .lookup_kind   (lookup_kind[k*2 +: 2]),
      .lookup_row    (lookup_row[k*32 +: 32]),
      .lookup_tag    (lookup_tag[k*16 +: 16]),
      .lookup_ready  (lookup_ready[k]),
      .lookup_credit (lookup_credit[k]),
      .in_valid      (in_valid[k]),
      .in_kind       (in_kind[k*2 +: 2]),
      .in_row        (in_row[k*ROW_ID_BITS +: ROW_ID_BITS]),
      .in_tag        (in_tag[k*TAG_BITS +: TAG_BITS]),
      .ready_next    (ready_next[k]),
      .credit_next   (credit_next[k])
    );

    emb_west_port u_west_port (
      .clk                (clk),
      .rst_next_n         (func_rst_next_n),
      .link_up_next       (link_next),
      .in_valid           (in_valid[k]),
      .in_kind            (in_kind[k*2 +: 2]),
      .in_row             (in_row[k*ROW_ID_BITS +: ROW_ID_BITS]),
      .in_tag             (in_tag[k*TAG_BITS +: TAG_BITS]),
      .ready_q            (ready_next[k]),
      .credit_q           (credit_next[k]),
      .beat_valid         (beat_valid[k]),
      .beat_status        (beat_status[k]),
      .beat_last          (beat_last[k]),
      .beat_tag           (beat_tag[k*TAG_BITS +: TAG_BITS]),
      .beat_data          (beat_data[k*POOLED_BITS +: POOLED_BITS]),
      .beat_taken         (beat_taken[k]),
      .sum_done           (sum_done[k]),
      .slice_lookup_valid (slice_lookup_valid[k]),
      .slice_lookup_kind  (slice_lookup_kind[k*2 +: 2]),
      .slice_lookup_row   (slice_lookup_row[k*ROW_ID_BITS +: ROW_ID_BITS]),
      .slice_lookup_tag   (slice_lookup_tag[k*TAG_BITS +: TAG_BITS]),
      .slice_lookup_ready (slice_lookup_ready[k]),
      .slice_pooled_valid (slice_pooled_valid[k]),
      .slice_pooled_last  (slice_pooled_last[k]),
      .slice_pooled_tag   (slice_pooled_tag[k*TAG_BITS +: TAG_BITS]),
      .slice_pooled_data  (slice_pooled_data[k*POOLED_BITS +: POOLED_BITS]),
      .slice_pooled_ready (slice_pooled_ready[k]),
      .cfg_offer          (cfg_offer[k]),
      .cfg_taken          (cfg_taken[k]),
      .cfg_write_q        (cfg_taken_write[k]),
      .cfg_addr_q         (cfg_taken_addr[k*TAG_BITS +: TAG_BITS]),
      .cfg_wdata_q        (cfg_taken_wdata[k*32 +: 32]),
      .status_valid       (status_valid[k]),
      .status_data        (status_data)
    );

    emb_pooled_port u_pooled_port (
      .clk          (clk),
      .rst_next_n   (func_rst_next_n),
      .beat_valid   (beat_valid[k]),
      .beat_status  (beat_status[k]),
      .beat_last    (beat_last[k]),
      .beat_tag     (beat_tag[k*TAG_BITS +: TAG_BITS]),
      .beat_data    (beat_data[k*POOLED_BITS +: POOLED_BITS]),
      .beat_taken   (beat_taken[k]),
      .sum_done     (sum_done[k]),
      .pooled_valid (pooled_valid[k]),
      .pooled_kind  (pooled_kind[k*2 +: 2]),
      .pooled_last  (pooled_last[k]),
      .pooled_tag   (pooled_tag[k*16 +: 16]),
      .pooled_data  (pooled_data[k*64 +: 64]),
      .pooled_ready (pooled_ready[k])
    );
  end

  // CONFIGURATION DECODER
  emb_cfg_decoder u_cfg_decoder (
    .clk          (clk),
    .rst_n        (func_rst_n),
    .offer        (cfg_offer),
    .taken        (cfg_taken),
    .taken_write  (cfg_taken_write),
    .taken_addr   (cfg_taken_addr),
    .taken_wdata  (cfg_taken_wdata),
    .status_valid (status_valid),
    .status_data  (status_data),
    .cfg_valid    (cfg_valid),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (cfg_rdata),
    .link_up      (link_up),
    .slices_swept (slices_swept)
  );

  // REQUEST ARBITER
  emb_request_arbiter u_request_arbiter (
    .clk             (clk),
    .rst_n           (func_rst_n),
    .link_up         (link_up),
    .link_next       (link_next),
    .offer_valid     (slice_request_valid),
    .offer_row       (slice_request_row),
    .offer_shard     (slice_request_shard),
    .offer_slot      (slice_request_slot),
    .taken           (slice_request_taken),
    .shard_available (shard_available),
    .request_valid   (request_valid),
    .request_row     (request_row),
    .request_shard   (request_shard),
    .request_slice   (request_slice),
    .request_slot    (request_slot),
    .request_link_up (request_link_up),
    .request_credit  (request_credit)
  );

  // ROW DISTRIBUTOR
  emb_row_distributor u_row_distributor (
    .clk             (clk),
    .rst_n           (func_rst_n),
    .link_up         (link_up),
    .row_valid       (row_valid),
    .row_slice       (row_slice),
    .row_slot        (row_slot),
    .row_beat        (row_beat),
    .row_data        (row_data),
    .slice_row_valid (slice_row_valid),
    .slice_row_slot  (slice_row_slot),
    .slice_row_beat  (slice_row_beat),
    .slice_row_data  (slice_row_data)
  );

  // CROSSBAR HUB
  emb_hub u_hub (
    .clk       (clk),
    .rst_n     (func_rst_n),
    .out_req   (xbar_out_req),
    .out_grant (xbar_out_grant),
    .out_valid (xbar_out_valid),
    .out_beat  (xbar_out_beat),
    .out_tag   (xbar_out_tag),
    .out_data  (xbar_out_data),
    .in_valid  (xbar_in_valid),
    .in_beat   (xbar_in_beat),
    .in_tag    (xbar_in_tag),
    .in_data   (xbar_in_data)
  );

  // TAP AND BIST
  logic              bist_start;
  logic [MACROS-1:0] bist_run_mask;
  logic              bist_cancel;
  logic              bist_finished;
  logic [MACROS-1:0] bist_result;
  logic [MACROS-1:0] bist_result_mask;
  logic [MACROS-1:0] tap_bist_mask;
  logic              tap_start_write;
  logic              tap_test_logic_reset;
  logic              status_done;
  logic              status_running;
  logic [MACROS-1:0] status_fail;
  logic [MACROS-1:0] status_mask;

  emb_tap u_tap (
    .tck               (tck),
    .trst_n            (trst_n),
    .tms               (tms),
    .tdi               (tdi),
    .tdo               (tdo),
    .bist_mask         (tap_bist_mask),
    .bist_start_write  (tap_start_write),
    .test_logic_reset  (tap_test_logic_reset),
    .status_done       (status_done),
    .status_running    (status_running),
    .status_fail       (status_fail),
    .status_mask       (status_mask)
  );

  emb_tap_bist_sync u_tap_bist_sync (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .start            (bist_start),
    .run_mask         (bist_run_mask),
    .cancel           (bist_cancel),
    .finished         (bist_finished),
    .fail             (bist_result),
    .fail_mask        (bist_result_mask),
    .tck              (tck),
    .trst_n           (trst_n),
    .start_write      (tap_start_write),
    .test_logic_reset (tap_test_logic_reset),
    .mask             (tap_bist_mask),
    .status_done      (status_done),
    .status_running   (status_running),
    .status_fail      (status_fail),
    .status_mask      (status_mask)
  );

  emb_bist_controller u_bist_controller (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .start      (bist_start),
    .run_mask   (bist_run_mask),
    .cancel     (bist_cancel),
    .running    (bist_running),
    .finished   (bist_finished),
    .fail       (bist_result),
    .fail_mask  (bist_result_mask),
    .bist_en    (bist_en),
    .bist_sel   (bist_sel),
    .bist_clear (bist_clear),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_fail  (bist_fail)
  );

  // SLICES
  // Slice scan_in is tied low and scan_out is left open until the chains
  // are stitched in placement order after placement.
  for (genvar k = 0; k < N; k++) begin : g_slice
    emb_slice u_slice (
      .clk            (clk),
      .rst_n          (slice_rst_n[k]),
      .slice_id       (3'(k)),
      .scan_en        (scan_en),
      .test_mode      (test_mode),
      .scan_in        (8'd0),
      .scan_out       (slice_scan_out[k*8 +: 8]),
      .lookup_valid   (slice_lookup_valid[k]),
      .lookup_kind    (slice_lookup_kind[k*2 +: 2]),
      .lookup_row     (slice_lookup_row[k*ROW_ID_BITS +: ROW_ID_BITS]),
      .lookup_tag     (slice_lookup_tag[k*TAG_BITS +: TAG_BITS]),
      .lookup_ready   (slice_lookup_ready[k]),
      .lookup_link_up (slice_link_up[k]),
      .pooled_valid   (slice_pooled_valid[k]),
      .pooled_last    (slice_pooled_last[k]),
      .pooled_tag     (slice_pooled_tag[k*TAG_BITS +: TAG_BITS]),
      .pooled_data    (slice_pooled_data[k*POOLED_BITS +: POOLED_BITS]),
      .pooled_ready   (slice_pooled_ready[k]),
      .request_valid  (slice_request_valid[k]),
      .request_row    (slice_request_row[k*ROW_ID_BITS +: ROW_ID_BITS]),
      .request_shard  (slice_request_shard[k*4 +: 4]),
      .request_slot   (slice_request_slot[k*SLOT_BITS +: SLOT_BITS]),
      .request_taken  (slice_request_taken[k]),
      .request_credit (shard_available),
      .row_valid      (slice_row_valid[k]),
      .row_slot       (slice_row_slot[k*SLOT_BITS +: SLOT_BITS]),
      .row_beat       (slice_row_beat[k*2 +: 2]),
      .row_data       (slice_row_data[k*BEAT_BITS +: BEAT_BITS]),
      .xbar_out_req   (xbar_out_req[k*N +: N]),
      .xbar_out_grant (xbar_out_grant[k*N +: N]),
      .xbar_out_valid (xbar_out_valid[k]),
      .xbar_out_beat  (xbar_out_beat[k*2 +: 2]),
      .xbar_out_tag   (xbar_out_tag[k*TAG_BITS +: TAG_BITS]),
      .xbar_out_data  (xbar_out_data[k*BEAT_BITS +: BEAT_BITS]),
      .xbar_in_valid  (xbar_in_valid[k]),
      .xbar_in_beat   (xbar_in_beat[k*2 +: 2]),
      .xbar_in_tag    (xbar_in_tag[k*TAG_BITS +: TAG_BITS]),
      .xbar_in_data   (xbar_in_data[k*BEAT_BITS +: BEAT_BITS]),
      .cfg_valid      (cfg_valid[k]),
      .cfg_write      (cfg_write),
      .cfg_addr       (cfg_addr),
      .cfg_wdata      (cfg_wdata),
      .cfg_rdata      (cfg_rdata[k*32 +: 32]),
      .bist_en        (bist_en[k]),
      .bist_sel       (bist_sel[k*SLICE_MACROS +: SLICE_MACROS]),
      .bist_clear     (bist_clear[k]),
      .bist_ce        (bist_ce[k]),
      .bist_we        (bist_we[k]),
      .bist_addr      (bist_addr[k*8 +: 8]),
      .bist_data      (bist_data[k]),
      .bist_fail      (bist_fail[k*SLICE_MACROS +: SLICE_MACROS])
    );
  end

  // SCAN
  assign scan_out = '0;

  // LATENCY CHECK
  // The arbiter and the east port register are the top's one cycle at the
  // east end of the isolated-miss budget. The check waits for rst_n, since
  // registers that start at one hold func_rst_n high before the reset reaches it.
  always_ff @(posedge clk) begin
    for (int k = 0; k < N; k++) begin
      if (rst_n && func_rst_n && slice_request_taken[k]) begin
        assert (request_valid && (request_slice == 3'(k)));
      end
    end
  end

endmodule
