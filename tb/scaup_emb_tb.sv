`timescale 1ns/1ps

module scaup_emb_tb;

  import emb_tb_pkg::*;

  localparam int LANES = 8;
  localparam int K = emb_pkg::OPEN_SAMPLES;
  localparam int LATENCY_LIMIT = 9;
  localparam int READS_PER_LANE = 4;    // unanswered reads that a lane may hold
  localparam logic [31:0] LINK_ALL_UP = 32'h0000_FF07;
  localparam longint RUN_CYCLE_LIMIT = 80000;
  localparam longint STALL_LIMIT = 12000;
  localparam logic [1:0] KIND_LOOKUP = emb_pkg::KIND_LOOKUP;
  localparam logic [1:0] KIND_SAMPLE_END = emb_pkg::KIND_SAMPLE_END;
  localparam logic [1:0] KIND_CFG_WRITE = emb_pkg::KIND_CFG_WRITE;
  localparam logic [1:0] KIND_CFG_READ = emb_pkg::KIND_CFG_READ;
  localparam logic [1:0] POOLED_SUM = emb_pkg::POOLED_SUM;
  localparam logic [1:0] POOLED_STATUS = emb_pkg::POOLED_STATUS;

  // CLOCK
  real  period_ns;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // DEVICE UNDER TEST
  logic [7:0]   lookup_valid = '0;
  logic [15:0]  lookup_kind = '0;
  logic [255:0] lookup_row = '0;
  logic [127:0] lookup_tag = '0;
  logic [7:0]   lookup_ready;
  logic [7:0]   lookup_credit;
  logic         lookup_link_up;
  logic [7:0]   pooled_valid;
  logic [15:0]  pooled_kind;
  logic [7:0]   pooled_last;
  logic [127:0] pooled_tag;
  logic [511:0] pooled_data;
  logic [7:0]   pooled_ready = '0;
  logic         pooled_link_up;
  logic         request_valid;
  logic [31:0]  request_row;
  logic [3:0]   request_shard;
  logic [2:0]   request_slice;
  logic [6:0]   request_slot;
  logic         request_link_up;
  logic [15:0]  request_credit;
  logic         row_valid;
  logic [2:0]   row_slice;
  logic [6:0]   row_slot;
  logic [1:0]   row_beat;
  logic [127:0] row_data;
  logic         tck;
  logic         tms;
  logic         tdi;
  logic         tdo;
  logic         trst_n;
  logic         test_mode = 1'b0;
  logic [11:0]  scan_out;

  scaup_emb dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .lookup_valid    (lookup_valid),
    .lookup_kind     (lookup_kind),
    .lookup_row      (lookup_row),
    .lookup_tag      (lookup_tag),
    .lookup_ready    (lookup_ready),
    .lookup_credit   (lookup_credit),
    .lookup_link_up  (lookup_link_up),
    .pooled_valid    (pooled_valid),
    .pooled_kind     (pooled_kind),
    .pooled_last     (pooled_last),
    .pooled_tag      (pooled_tag),
    .pooled_data     (pooled_data),
    .pooled_ready    (pooled_ready),
    .pooled_link_up  (pooled_link_up),
    .request_valid   (request_valid),
    .request_row     (request_row),
    .request_shard   (request_shard),
    .request_slice   (request_slice),
    .request_slot    (request_slot),
    .request_link_up (request_link_up),
    .request_credit  (request_credit),
    .row_valid       (row_valid),
    .row_slice       (row_slice),
    .row_slot        (row_slot),
    .row_beat        (row_beat),
    .row_data        (row_data),
    .tck             (tck),
    .tms             (tms),
    .tdi             (tdi),
    .tdo             (tdo),
    .trst_n          (trst_n),
    .scan_en         (1'b0),
    .test_mode       (test_mode),
    .scan_in         (12'h0),
    .scan_out        (scan_out)
  );

  // COLLECTIVE ENGINE AND TAP
  emb_engine_model u_engine (
    .clk             (clk),
    .request_valid   (request_valid),
    .request_row     (request_row),
    .request_shard   (request_shard),
    .request_slice   (request_slice),
    .request_slot    (request_slot),
    .request_link_up (request_link_up),
    .request_credit  (request_credit),
    .row_valid       (row_valid),
    .row_slice       (row_slice),
    .row_slot        (row_slot),
    .row_beat        (row_beat),
    .row_data        (row_data)
  );

  emb_tap_driver u_tap (
    .tck    (tck),
    .tms    (tms),
    .tdi    (tdi),
    .trst_n (trst_n),
    .tdo    (tdo)
  );

  // DISPATCHER STATE
  packet_t lane_queue[LANES][$];
  packet_t offer[LANES];
  bit      offering[LANES];
  sample_c pending[LANES][$];
  sample_c open_by_tag[logic [15:0]];
  int      open_count[LANES];
  int      credits[LANES];
  int      credits_owed[LANES];  // sums whose last beat left, credit pulse not yet seen
  int      tag_sequence[LANES];
  int      sample_serial = 0;
  bit      garbage_when_idle = 0;

  // TENSOR CLUSTER STATE
  typedef struct {
    logic [15:0] tag;
    logic [31:0] value;
    bit          check;
    int          started;
    longint      transferred;
  } read_t;

  read_t       read_queue[LANES][$];
  bit          in_packet[LANES];
  int          beat_index[LANES];
  sample_c     current_sample[LANES];
  int          sums_started[LANES];
  int          sums_done[LANES];
  int          pooled_ready_permille = 1000;
  bit          hold_pooled[LANES];   // pooled_ready held low on the lane
  int          cut_beats[LANES];     // beats received of the packet cut by the last link drop
  logic [7:0]  previous_pooled_valid = '0;
  logic [7:0]  previous_pooled_ready = '0;
  logic [15:0] previous_pooled_kind;
  logic [7:0]  previous_pooled_last;
  logic [127:0] previous_pooled_tag;
  logic [511:0] previous_pooled_data;

  // CACHE AND REGISTER MODEL
  bit          touched[logic [34:0]];
  longint      must_request[logic [34:0]];
  longint      isolated[logic [34:0]];
  int          strict_shard[logic [34:0]];
  logic [6:0]  last_slot[logic [34:0]];
  longint      request_cycle[logic [34:0]];
  longint      transfer_cycles[logic [34:0]][$];
  longint      row_start[logic [9:0]];  // beat 0 of the last row for {slice, slot} at the pins
  logic [2:0]  shard_field[LANES];
  logic [2:0]  previous_field[LANES];
  longint      field_changed[LANES];
  longint      total_lookups[LANES];
  longint      total_requests[LANES];
  longint      base_lookups[LANES];
  longint      base_misses[LANES];
  longint      base_hits_lookups[LANES];
  longint      base_hits_requests[LANES];

  // LINK AND RESET STATE
  bit          previous_lookup_link = 0;
  bit          previous_pooled_link = 0;
  bit          previous_request_link = 0;
  bit          expect_link_down = 1;
  longint      reset_release_cycle = -1;
  longint      reset_low_cycles = 0;
  longint      link_rise_cycle = -1;
  longint      link_delay = -1;          // cycles from the rise of rst_n to the links

  // FIGURES
  int          max_latency = 0;
  int          latency_count = 0;
  longint      window_start = -1;
  longint      window_end = -1;
  longint      window_lookups_done[LANES];
  longint      window_lookups_in = 0;
  longint      window_requests = 0;
  longint      completed_samples[LANES];
  longint      last_completion[LANES];
  longint      first_completion[LANES];
  longint      lane_transfers[LANES];
  longint      lane_waits[LANES];

  // TRAFFIC SETTINGS
  bit          generator_on = 0;
  int          size_min = 4;
  int          size_max = 16;
  int          long_sample_permille = 0;
  int          cold_permille = 50;
  int          hot_rows = 64;
  int          hot_epoch = 0;
  int          gap_permille = 0;
  int          read_permille = 0;
  bit          random_end = 0;
  bit          lane_enabled[LANES];
  bit          pool_enabled[LANES];
  bit          avoid_shard[16];
  int          cold_serial = 0;

  string       test_name;
  int          seed;

  // KEYS AND ROWS
  function automatic logic [34:0] key_of(int lane, logic [31:0] row);
    return {3'(lane), row};
  endfunction

  function automatic logic [31:0] hot_row(int lane, int index);
    return mix32({4'h5, 4'(hot_epoch), 4'(lane), 20'(index)});
  endfunction

  function automatic logic [31:0] fresh_row();
    cold_serial++;
    return mix32({8'hC3, 24'(cold_serial)});
  endfunction

  function automatic bit shard_allowed(int lane, logic [31:0] row);
    return !avoid_shard[shard_of(row, shard_field[lane])];
  endfunction

  function automatic logic [31:0] pick_row(int lane);
    logic [31:0] row;
    for (int attempt = 0; attempt < 64; attempt++) begin
      if (chance(cold_permille))
        row = fresh_row();
      else
        row = hot_row(lane, rand_range(0, hot_rows - 1));
      if (shard_allowed(lane, row))
        return row;
    end
    return row;
  endfunction

  function automatic int pick_lane();
    int lane;
    for (int attempt = 0; attempt < 64; attempt++) begin
      lane = rand_range(0, LANES - 1);
      if (lane_enabled[lane])
        return lane;
    end
    return lane;
  endfunction

  // SAMPLES
  function automatic logic [15:0] next_tag(int pool_lane);
    logic [15:0] tag;
    tag = {13'(tag_sequence[pool_lane]), 3'(pool_lane)};
    tag_sequence[pool_lane]++;
    return tag;
  endfunction

  function automatic sample_c new_sample(int pool_lane);
    sample_c sample;
    sample = new(sample_serial);
    sample_serial++;
    sample.tag = next_tag(pool_lane);
    return sample;
  endfunction

  function automatic sample_c random_sample(int pool_lane);
    sample_c sample;
    int size;
    int lane;
    sample = new_sample(pool_lane);
    size = rand_range(size_min, size_max);
    if (chance(long_sample_permille))
      size = rand_range(17, 60);
    for (int i = 0; i < size; i++) begin
      lane = pick_lane();
      sample.add(lane, pick_row(lane));
    end
    if (random_end)
      sample.end_position = rand_range(0, size);
    if (chance(gap_permille))
      sample.gap = rand_range(1, 6);
    if (chance(read_permille))
      sample.has_read = 1;
    sample.expect_exact();
    return sample;
  endfunction

  function automatic packet_t make_packet(logic [1:0] kind, logic [31:0] row, logic [15:0] tag);
    packet_t packet;
    packet.kind = kind;
    packet.row = row;
    packet.tag = tag;
    packet.gap = 0;
    packet.isolated = 0;
    packet.check_read = 1;
    return packet;
  endfunction

  function automatic void queue_sample_end(sample_c sample);
    int pool_lane;
    pool_lane = sample.tag[2:0];
    if (sample.has_read)
      lane_queue[pool_lane].push_back(make_packet(KIND_CFG_READ, 32'h0, {4'h8, 4'h0, 8'h01}));
    lane_queue[pool_lane].push_back(make_packet(KIND_SAMPLE_END, 32'(sample.rows.size()), sample.tag));
  endfunction

  function automatic void queue_sample(sample_c sample);
    bit ended;
    ended = 0;
    foreach (sample.rows[i]) begin
      packet_t packet;
      if (sample.end_position == i) begin
        queue_sample_end(sample);
        ended = 1;
      end
      packet = make_packet(KIND_LOOKUP, sample.rows[i], sample.tag);
      packet.gap = sample.gap;
      packet.isolated = sample.isolated;
      lane_queue[sample.lanes[i]].push_back(packet);
    end
    if (!ended)
      queue_sample_end(sample);
  endfunction

  function automatic void open_sample(sample_c sample);
    int pool_lane;
    pool_lane = sample.tag[2:0];
    if (open_by_tag.exists(sample.tag))
      $fatal(1, "bench: tag %h is already open", sample.tag);
    credits[pool_lane]--;
    open_count[pool_lane]++;
    sample.opened = cycle;
    open_by_tag[sample.tag] = sample;
    queue_sample(sample);
  endfunction

  // CONFIGURATION PACKETS
  function automatic logic [15:0] register_tag(int target, logic [7:0] address);
    return {4'(target), 4'h0, address};
  endfunction

  function automatic void config_write(int lane, int target, logic [7:0] address, logic [31:0] data);
    lane_queue[lane].push_back(make_packet(KIND_CFG_WRITE, data, register_tag(target, address)));
  endfunction

  function automatic void config_read(int lane, int target, logic [7:0] address, bit check = 1);
    packet_t packet;
    packet = make_packet(KIND_CFG_READ, 32'h0, register_tag(target, address));
    packet.check_read = check;
    lane_queue[lane].push_back(packet);
  endfunction

  function automatic logic [31:0] register_value(logic [15:0] tag);
    int target;
    target = tag[15:12];
    if (tag[11:8] != 4'h0)
      return 32'h0;
    if (target < LANES) begin
      case (tag[7:0])
        8'h00: return {29'h0, shard_field[target]};
        8'h01: return 32'(total_lookups[target] - base_lookups[target]);
        8'h02: return 32'((total_lookups[target] - base_hits_lookups[target])
                          - (total_requests[target] - base_hits_requests[target]));
        8'h03: return 32'(total_requests[target] - base_misses[target]);
        default: return 32'h0;
      endcase
    end
    if (target == 8) begin
      case (tag[7:0])
        8'h00: return emb_pkg::UNIT_ID;
        8'h01: return LINK_ALL_UP;
        default: return 32'h0;
      endcase
    end
    return 32'h0;
  endfunction

  function automatic void apply_write(logic [15:0] tag, logic [31:0] data);
    int target;
    target = tag[15:12];
    if (target >= LANES || tag[11:8] != 4'h0)
      return;
    case (tag[7:0])
      8'h00: begin
        previous_field[target] = shard_field[target];
        shard_field[target] = data[2:0];
        field_changed[target] = cycle;
      end
      8'h01: base_lookups[target] = total_lookups[target];
      8'h02: begin
        base_hits_lookups[target] = total_lookups[target];
        base_hits_requests[target] = total_requests[target];
      end
      8'h03: base_misses[target] = total_requests[target];
      default: ;
    endcase
  endfunction

  function automatic void reset_registers();
    for (int k = 0; k < LANES; k++) begin
      shard_field[k] = 3'h0;
      previous_field[k] = 3'h0;
      field_changed[k] = -1000;
      base_lookups[k] = total_lookups[k];
      base_misses[k] = total_requests[k];
      base_hits_lookups[k] = total_lookups[k];
      base_hits_requests[k] = total_requests[k];
    end
  endfunction

  // LINK MONITOR
  always @(posedge clk) begin
    if (judging) begin
      if (!rst_n)
        reset_low_cycles++;
      else
        reset_low_cycles = 0;

      if (reset_low_cycles > 4 && (lookup_link_up || pooled_link_up || request_link_up))
        fail("a link is up while rst_n has been low for more than four cycles");
      if (!lookup_link_up && lookup_ready != 8'h0)
        fail($sformatf("lookup_ready %b while lookup_link_up is low", lookup_ready));
      if (!lookup_link_up && lookup_credit != 8'h0)
        fail($sformatf("lookup_credit %b while lookup_link_up is low", lookup_credit));
      if (!pooled_link_up && pooled_valid != 8'h0)
        fail($sformatf("pooled_valid %b while pooled_link_up is low", pooled_valid));
      if (!request_link_up && request_valid)
        fail("request_valid while request_link_up is low");

      if ((lookup_link_up && !previous_lookup_link) || (pooled_link_up && !previous_pooled_link)
          || (request_link_up && !previous_request_link)) begin
        if (!(lookup_link_up && pooled_link_up && request_link_up))
          fail($sformatf("links rose apart: lookup %b pooled %b request %b",
                         lookup_link_up, pooled_link_up, request_link_up));
        if (lookup_link_up && !previous_lookup_link) begin
          link_rise_cycle = cycle;
          if (reset_release_cycle >= 0) begin
            link_delay = cycle - reset_release_cycle;
            $display("INFO links up %0d cycles after rst_n rose", link_delay);
            if (cycle - reset_release_cycle < 256 || cycle - reset_release_cycle > 330)
              fail($sformatf("links rose %0d cycles after rst_n, expected the 256-cycle sweep and about 265 in all",
                             cycle - reset_release_cycle));
            reset_release_cycle = -1;
          end
        end
      end

      if ((previous_lookup_link && !lookup_link_up) || (previous_pooled_link && !pooled_link_up)
          || (previous_request_link && !request_link_up)) begin
        if (!expect_link_down)
          fail("a link fell without a core reset or BIST");
      end
    end
  end

  // LANE, REQUEST, POOLED AND CREDIT AGENTS
  always @(posedge clk) begin
    cycle++;

    // Lookup lane transfers
    for (int n = 0; n < LANES; n++) begin
      if (lookup_valid[n] && !lookup_ready[n])
        lane_waits[n]++;
      if (lookup_valid[n] && lookup_ready[n]) begin
        packet_t packet;
        lane_transfers[n]++;
        packet = offer[n];
        offering[n] = 0;
        last_progress = cycle;
        case (packet.kind)
          KIND_LOOKUP: begin
            logic [34:0] key;
            key = key_of(n, packet.row);
            total_lookups[n]++;
            if (cycle >= window_start && window_start >= 0 && (window_end < 0 || cycle < window_end))
              window_lookups_in++;
            transfer_cycles[key].push_back(cycle);
            if (!touched.exists(key)) begin
              touched[key] = 1;
              must_request[key] = cycle;
            end
            if (packet.isolated)
              isolated[key] = cycle;
          end
          KIND_CFG_WRITE: apply_write(packet.tag, packet.row);
          KIND_CFG_READ: begin
            read_t read;
            read.tag = packet.tag;
            read.value = register_value(packet.tag);
            read.check = packet.check_read;
            read.started = sums_started[n];
            read.transferred = cycle;
            read_queue[n].push_back(read);
          end
          default: ;
        endcase
      end
    end

    // Requests at the east pins
    if (request_valid && judging) begin
      logic [34:0] key;
      logic [3:0] expected;
      logic [3:0] earlier;
      int slice;
      slice = request_slice;
      key = key_of(slice, request_row);
      last_progress = cycle;
      total_requests[slice]++;
      if (cycle >= window_start && window_start >= 0 && (window_end < 0 || cycle < window_end))
        window_requests++;
      last_slot[key] = request_slot;
      request_cycle[key] = cycle;
      expected = shard_of(request_row, shard_field[slice]);
      earlier = shard_of(request_row, previous_field[slice]);
      if (strict_shard.exists(key)) begin
        if (request_shard != 4'(strict_shard[key]))
          fail($sformatf("slice %0d row %h went to shard %0d, expected %0d under the shard_field in force at its lookup",
                         slice, request_row, request_shard, strict_shard[key]));
        strict_shard.delete(key);
      end else if (request_shard != expected && !(cycle - field_changed[slice] < 64 && request_shard == earlier)) begin
        fail($sformatf("slice %0d row %h went to shard %0d, expected %0d (shard_field %0d)",
                       slice, request_row, request_shard, expected, shard_field[slice]));
      end
      if (must_request.exists(key))
        must_request.delete(key);
      else if (!touched.exists(key))
        fail($sformatf("slice %0d requested row %h, which was not looked up on lane %0d", slice, request_row, slice));
      if (isolated.exists(key)) begin
        int latency;
        latency = int'(cycle - isolated[key]);
        latency_count++;
        if (latency > max_latency)
          max_latency = latency;
        isolated.delete(key);
      end
    end

    // Returned rows at the east pins
    if (row_valid && row_beat == 2'd0 && judging)
      row_start[{row_slice, row_slot}] = cycle;

    // Isolated misses must reach the east pins within the limit
    begin
      automatic logic [34:0] late[$];
      foreach (isolated[key])
        assert (cycle - isolated[key] <= LATENCY_LIMIT)
        else late.push_back(key);
      foreach (late[i]) begin
        fail($sformatf("isolated miss of row %h on lane %0d: no request within %0d cycles",
                       late[i][31:0], late[i][34:32], LATENCY_LIMIT));
        isolated.delete(late[i]);
      end
    end

    // Pooled lanes
    for (int n = 0; n < LANES; n++) begin
      logic [1:0] kind;
      logic [15:0] tag;
      logic [63:0] data;
      logic last;
      kind = pooled_kind[2*n +: 2];
      tag = pooled_tag[16*n +: 16];
      data = pooled_data[64*n +: 64];
      last = pooled_last[n];

      if (judging && previous_pooled_valid[n] && !previous_pooled_ready[n] && pooled_link_up
          && (!pooled_valid[n] || kind != previous_pooled_kind[2*n +: 2] || last != previous_pooled_last[n]
              || tag != previous_pooled_tag[16*n +: 16] || data != previous_pooled_data[64*n +: 64]))
        fail($sformatf("pooled lane %0d changed a beat that was waiting for pooled_ready", n));

      if (pooled_valid[n] && pooled_ready[n] && judging) begin
        last_progress = cycle;
        if (kind == POOLED_STATUS) begin
          if (in_packet[n])
            fail($sformatf("pooled lane %0d: status answer inside the sum packet of tag %h", n, current_sample[n].tag));
          if (!last)
            fail($sformatf("pooled lane %0d: status answer without pooled_last", n));
          if (read_queue[n].size() == 0) begin
            fail($sformatf("pooled lane %0d: status answer %h for address %h with no read outstanding", n, data[31:0], tag));
          end else begin
            read_t read;
            read = read_queue[n].pop_front();
            if (tag != read.tag)
              fail($sformatf("pooled lane %0d: status answer for address %h, expected %h", n, tag, read.tag));
            else if (read.check && data[31:0] != read.value)
              fail($sformatf("pooled lane %0d: register %h read %h, expected %h", n, tag, data[31:0], read.value));
            if (sums_done[n] < read.started)
              fail($sformatf("pooled lane %0d: status answer overtook a sum packet that had started before the read", n));
          end
        end else if (kind == POOLED_SUM) begin
          if (!in_packet[n]) begin
            if (tag[2:0] != 3'(n))
              fail($sformatf("pooled lane %0d: sum for tag %h, whose pooling lane is %0d", n, tag, tag[2:0]));
            if (!open_by_tag.exists(tag)) begin
              fail($sformatf("pooled lane %0d: sum for tag %h, which is not open", n, tag));
              current_sample[n] = null;
            end else begin
              current_sample[n] = open_by_tag[tag];
            end
            in_packet[n] = 1;
            beat_index[n] = 0;
            sums_started[n]++;
          end else if (current_sample[n] != null && tag != current_sample[n].tag) begin
            fail($sformatf("pooled lane %0d: tag changed from %h to %h inside a sum packet", n, current_sample[n].tag, tag));
          end
          if (last != (beat_index[n] == 15))
            fail($sformatf("pooled lane %0d: pooled_last %b on beat %0d", n, last, beat_index[n]));
          if (current_sample[n] != null) begin
            sample_c sample;
            sample = current_sample[n];
            for (int half = 0; half < 2; half++) begin
              logic [31:0] got;
              logic [31:0] want;
              got = data[32*half +: 32];
              want = sample.expect_sum[2*beat_index[n] + half];
              sample.got_sum[2*beat_index[n] + half] = got;
              if (got != want) begin
                if (!sample.mismatch)
                  fail($sformatf("sample %0d tag %h element %0d: sum %h, expected %h (%0d rows)",
                                 sample.id, sample.tag, 2*beat_index[n] + half, got, want, sample.rows.size()));
                sample.mismatch = 1;
              end
            end
          end
          beat_index[n]++;
          if (last || beat_index[n] == 16) begin
            in_packet[n] = 0;
            sums_done[n]++;
            credits_owed[n]++;
            if (current_sample[n] != null) begin
              sample_c sample;
              sample = current_sample[n];
              sample.closed = cycle;
              if (sample.mismatch)
                explain_mismatch(sample);
              open_by_tag.delete(sample.tag);
              open_count[n]--;
              completed_samples[n]++;
              if (first_completion[n] < 0)
                first_completion[n] = cycle;
              last_completion[n] = cycle;
              if (window_start >= 0 && cycle >= window_start && (window_end < 0 || cycle < window_end))
                window_lookups_done[n] += sample.rows.size();
            end
          end
        end else begin
          fail($sformatf("pooled lane %0d: pooled_kind %0d", n, kind));
        end
      end
    end
    previous_pooled_valid = pooled_valid;
    previous_pooled_ready = pooled_ready;
    previous_pooled_kind = pooled_kind;
    previous_pooled_last = pooled_last;
    previous_pooled_tag = pooled_tag;
    previous_pooled_data = pooled_data;

    // Sample credits
    for (int p = 0; p < LANES; p++) begin
      if (lookup_credit[p] && lookup_link_up && judging) begin
        credits[p]++;
        if (credits_owed[p] > 0)
          credits_owed[p]--;
        if (credits[p] + open_count[p] + credits_owed[p] > K)
          fail($sformatf("pooling lane %0d: %0d credits, %0d open samples and %0d credits owed exceed K = %0d",
                         p, credits[p], open_count[p], credits_owed[p], K));
      end
    end

    // The tensor cluster drops an unfinished sum packet when pooled_link_up falls
    if (previous_pooled_link && !pooled_link_up && judging)
      for (int n = 0; n < LANES; n++) begin
        cut_beats[n] = in_packet[n] ? beat_index[n] : 0;
        in_packet[n] = 0;
        sums_done[n] = sums_started[n];
      end

    // Link drop: the dispatcher and the tensor cluster forget everything
    if (previous_lookup_link && !lookup_link_up && judging)
      flush_after_link_drop();
    previous_lookup_link = lookup_link_up;
    previous_pooled_link = pooled_link_up;
    previous_request_link = request_link_up;

    // Open samples on the credits held
    if (lookup_link_up)
      for (int p = 0; p < LANES; p++)
        if (credits[p] > 0 && pending[p].size() > 0)
          open_sample(pending[p].pop_front());

    // Offer the next packet on each lane
    for (int n = 0; n < LANES; n++) begin
      // A read waits while its lane has four unanswered, as the dispatcher must
      if (!offering[n] && lane_queue[n].size() > 0 &&
          !(lane_queue[n][0].kind == KIND_CFG_READ && read_queue[n].size() >= READS_PER_LANE)) begin
        if (lane_queue[n][0].gap > 0) begin
          lane_queue[n][0].gap--;
        end else begin
          offer[n] = lane_queue[n].pop_front();
          offering[n] = 1;
        end
      end
      if (offering[n]) begin
        lookup_valid[n] <= 1'b1;
        lookup_kind[2*n +: 2] <= offer[n].kind;
        lookup_row[32*n +: 32] <= offer[n].row;
        lookup_tag[16*n +: 16] <= offer[n].tag;
      end else begin
        lookup_valid[n] <= 1'b0;
        lookup_kind[2*n +: 2] <= garbage_when_idle ? 2'(rand32()) : 2'h0;
        lookup_row[32*n +: 32] <= garbage_when_idle ? rand32() : 32'h0;
        lookup_tag[16*n +: 16] <= garbage_when_idle ? 16'(rand32()) : 16'h0;
      end
      pooled_ready[n] <= chance(pooled_ready_permille) && !hold_pooled[n];
    end

    // Watchdogs
    if (cycle > RUN_CYCLE_LIMIT) begin
      fail($sformatf("run passed %0d cycles", RUN_CYCLE_LIMIT));
      end_run();
    end
    if (cycle - last_progress > STALL_LIMIT) begin
      fail($sformatf("no transfer on any port for %0d cycles: %s", STALL_LIMIT, idle_report()));
      end_run();
    end
    if (errors >= 20)
      end_run();
  end

  // Which row the wrong sums lack or hold twice, from the integer rows
  function automatic void explain_mismatch(sample_c sample);
    int difference[32];
    string text;
    if (sample.fixed_order) begin
      for (int j = 0; j < 32; j++)
        $display("DETAIL sample %0d element %0d: sum %h, expected %h", sample.id, j, sample.got_sum[j], sample.expect_sum[j]);
      return;
    end
    for (int j = 0; j < 32; j++)
      difference[j] = f32_to_units(sample.got_sum[j]) - f32_to_units(sample.expect_sum[j]);
    text = "";
    foreach (sample.rows[i]) begin
      bit extra;
      bit missing;
      extra = 1;
      missing = 1;
      for (int j = 0; j < 32; j++) begin
        if (difference[j] != element_value(sample.rows[i], j))
          extra = 0;
        if (difference[j] != -element_value(sample.rows[i], j))
          missing = 0;
      end
      text = {text, $sformatf(" %0d:%h", sample.lanes[i], sample.rows[i])};
      if (last_slot.exists(key_of(sample.lanes[i], sample.rows[i])))
        text = {text, $sformatf("/slot%0d", last_slot[key_of(sample.lanes[i], sample.rows[i])])};
      if (extra)
        text = {text, "(twice)"};
      if (missing)
        text = {text, "(missing)"};
    end
    $display("DETAIL sample %0d tag %h opened %0d closed %0d, lane:row%s", sample.id, sample.tag, sample.opened, cycle, text);
    text = "";
    for (int j = 0; j < 32; j++)
      text = {text, $sformatf(" %0d", difference[j])};
    $display("DETAIL sums minus expected:%s", text);
  endfunction

  function automatic void flush_after_link_drop();
    for (int n = 0; n < LANES; n++) begin
      lane_queue[n].delete();
      offering[n] = 0;
      credits[n] = 0;
      credits_owed[n] = 0;
      open_count[n] = 0;
      read_queue[n].delete();
      pending[n].delete();
    end
    open_by_tag.delete();
    touched.delete();
    must_request.delete();
    isolated.delete();
    strict_shard.delete();
    last_slot.delete();
    request_cycle.delete();
    transfer_cycles.delete();
    row_start.delete();
    reset_registers();
  endfunction

  // IDLE AND END OF RUN
  function automatic bit unit_idle();
    for (int n = 0; n < LANES; n++)
      if (lane_queue[n].size() > 0 || offering[n] || pending[n].size() > 0 || open_count[n] > 0
          || read_queue[n].size() > 0 || in_packet[n])
        return 0;
    return u_engine.pending_count() == 0 && u_engine.inject_done();
  endfunction

  function automatic void dump_open_samples();
    int shown;
    shown = 0;
    foreach (open_by_tag[tag]) begin
      string text;
      sample_c sample;
      sample = open_by_tag[tag];
      text = "";
      foreach (sample.rows[i]) begin
        text = {text, $sformatf(" %0d:%h", sample.lanes[i], sample.rows[i])};
        if (must_request.exists(key_of(sample.lanes[i], sample.rows[i])))
          text = {text, "(not requested)"};
      end
      $display("DETAIL open sample %0d tag %h since cycle %0d, lane:row%s", sample.id, tag, sample.opened, text);
      shown++;
      if (shown == 16)
        break;
    end
  endfunction

  function automatic string idle_report();
    string text;
    text = "";
    for (int n = 0; n < LANES; n++)
      text = {text, $sformatf("lane %0d: queued %0d offered %0b pending %0d open %0d reads %0d credits %0d owed %0d; ",
                              n, lane_queue[n].size(), offering[n], pending[n].size(), open_count[n],
                              read_queue[n].size(), credits[n], credits_owed[n])};
    text = {text, $sformatf("engine holds %0d rows", u_engine.pending_count())};
    return text;
  endfunction

  task automatic wait_idle(int limit = 20000);
    int waited;
    waited = 0;
    while (!unit_idle()) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("unit not idle after %0d cycles: %s", limit, idle_report()));
        dump_open_samples();
        end_run();
      end
    end
    repeat (20) @(posedge clk);
    if (must_request.size() > 0) begin
      foreach (must_request[key])
        fail($sformatf("lookup of row %h on lane %0d was the first since the cache was cleared, but no request left",
                       key[31:0], key[34:32]));
      must_request.delete();
    end
  endtask

  function automatic void end_run();
    report_pool_reads();
    for (int n = 0; n < LANES; n++)
      $display("INFO lane %0d: %0d packets taken, %0d cycles waiting for lookup_ready, %0d sums",
               n, lane_transfers[n], lane_waits[n], completed_samples[n]);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  task automatic finish_test();
    generator_on = 0;
    wait_idle();
    for (int p = 0; p < LANES; p++)
      if (lookup_link_up && credits[p] != K)
        fail($sformatf("pooling lane %0d holds %0d credits at the end, expected K = %0d", p, credits[p], K));
    end_run();
  endtask

  // RESETS
  task automatic wait_links_up(int limit);
    int waited;
    waited = 0;
    while (!lookup_link_up) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("links still down after %0d cycles", limit));
        end_run();
      end
    end
    // K credit pulses per lane follow the rise
    waited = 0;
    while (waited < 100 && !all_credits_back()) begin
      @(posedge clk);
      waited++;
    end
    $display("INFO all lane credits %0d cycles after the links rose", cycle - link_rise_cycle);
    repeat (K + 4) @(posedge clk);
    for (int p = 0; p < LANES; p++)
      if (credits[p] + open_count[p] + credits_owed[p] != K)
        fail($sformatf("pooling lane %0d got %0d credits after the links rose, expected K = %0d",
                       p, credits[p] + open_count[p] + credits_owed[p], K));
  endtask

  // Traffic may already run, so a sum that has left and whose pulse is
  // still on its way counts as a credit
  function automatic bit all_credits_back();
    for (int p = 0; p < LANES; p++)
      if (credits[p] + open_count[p] + credits_owed[p] != K)
        return 0;
    return 1;
  endfunction

  task automatic core_reset(int low_cycles);
    expect_link_down = 1;
    @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b0;
    repeat (low_cycles) @(posedge clk);
    #(period_ns * 0.61);
    rst_n = 1'b1;
    @(posedge clk);
    reset_release_cycle = cycle;
  endtask

  task automatic links_settle();
    wait_links_up(400);
    expect_link_down = 0;
  endtask

  // TRAFFIC GENERATOR
  initial begin
    forever begin
      @(posedge clk);
      if (generator_on)
        for (int p = 0; p < LANES; p++)
          if (pool_enabled[p])
            while (pending[p].size() < 3)
              pending[p].push_back(random_sample(p));
    end
  end

  task automatic run_traffic(int cycles);
    generator_on = 1;
    repeat (cycles) @(posedge clk);
  endtask

  task automatic stop_traffic();
    generator_on = 0;
    for (int p = 0; p < LANES; p++)
      pending[p].delete();
  endtask

  // Sample of fixed rows, queued behind the samples already waiting
  function automatic sample_c directed_sample(int pool_lane, int lanes[$], logic [31:0] rows[$]);
    sample_c sample;
    sample = new_sample(pool_lane);
    foreach (rows[i])
      sample.add(lanes[i], rows[i]);
    sample.expect_exact();
    return sample;
  endfunction

  task automatic send_sample(sample_c sample);
    pending[sample.tag[2:0]].push_back(sample);
  endtask

  `include "scaup_emb_tb_tests.svh"
  `include "scaup_emb_tb_stress.svh"
  `include "scaup_emb_tb_lanes.svh"
  `include "scaup_emb_tb_bist.svh"

  // RUN SELECTION
  initial begin
    for (int n = 0; n < LANES; n++) begin
      lane_enabled[n] = 1;
      pool_enabled[n] = 1;
      credits[n] = 0;
      credits_owed[n] = 0;
      open_count[n] = 0;
      tag_sequence[n] = 0;
      in_packet[n] = 0;
      sums_started[n] = 0;
      sums_done[n] = 0;
      total_lookups[n] = 0;
      total_requests[n] = 0;
      window_lookups_done[n] = 0;
      completed_samples[n] = 0;
      first_completion[n] = -1;
      last_completion[n] = -1;
      offering[n] = 0;
      lane_transfers[n] = 0;
      lane_waits[n] = 0;
      hold_pooled[n] = 0;
      cut_beats[n] = 0;
    end
    foreach (avoid_shard[s])
      avoid_shard[s] = 0;
    reset_registers();
    errors = 0;
    cycle = 0;
    last_progress = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    seed_random(seed);
    for (int i = 0; i < 64; i++) begin
      logic [31:0] mixed;
      mixed = rand32();
      if (row_hash(row_from_hash(mixed)) != mixed)
        fail($sformatf("bench: bucket hash inversion of %h is wrong", mixed));
    end
    $display("INFO test %s seed %0d clock period %0.3f ns", test_name, seed, period_ns);

    // Power-on reset of both domains
    if (test_name == "power_up") begin
      power_up_sequence();
    end else begin
      rst_n = 1'b0;
      judging = 0;
      repeat (8) @(posedge clk);
      judging = 1;
      repeat (4) @(posedge clk);
      #(period_ns * 0.3);
      rst_n = 1'b1;
      @(posedge clk);
      reset_release_cycle = cycle;
      links_settle();
    end

    case (test_name)
      "workload":    test_workload();
      "latency":     test_latency();
      "core_reset":  test_core_reset();
      "tap_reset":   test_tap_reset();
      "bist":        test_bist();
      "bist_crossing": begin
        test_bist_tap_reset();
        test_bist_tms_reset();
        test_bist_core_reset();
        test_bist_status();
      end
      "bist_busy":   test_bist_busy();
      "config": begin
        test_config_reads();
        test_config();
      end
      "credits": begin
        test_credits();
        test_link_edges();
      end
      "directed":    test_directed();
      "random":      test_random();
      "config_reads": test_config_reads();
      "link_edges":  test_link_edges();
      "power_up":         test_power_up();
      "bist_tap_reset":   test_bist_tap_reset();
      "bist_tms_reset":   test_bist_tms_reset();
      "bist_core_reset":  test_bist_core_reset();
      "bist_status":      test_bist_status();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        end_run();
      end
    endcase
    finish_test();
  end

endmodule
