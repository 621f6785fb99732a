// RUNS OF THE TOP-LEVEL BENCH

  // SHARED STEPS
  task automatic set_engine_delay(int low, int high);
    u_engine.delay_min = low;
    u_engine.delay_max = high;
  endtask

  task automatic set_credit_targets(int target);
    for (int s = 0; s < 16; s++)
      u_engine.credit_target[s] = target;
  endtask

  task automatic check_counters();
    for (int k = 0; k < LANES; k++) begin
      config_read(k, k, emb_pkg::REG_LOOKUPS);
      config_read(k, k, emb_pkg::REG_HITS);
      config_read((k + 3) % LANES, k, emb_pkg::REG_MISSES);
    end
    wait_idle();
  endtask

  task automatic clear_counters();
    for (int k = 0; k < LANES; k++) begin
      config_write(k, k, emb_pkg::REG_LOOKUPS, 32'h0);
      config_write(k, k, emb_pkg::REG_HITS, 32'hFFFF_FFFF);
      config_write(k, k, emb_pkg::REG_MISSES, 32'h1234_5678);
    end
    wait_idle();
  endtask

  task automatic set_shard_fields(logic [2:0] fields[LANES]);
    for (int k = 0; k < LANES; k++)
      config_write(k, k, emb_pkg::REG_CONTROL, {29'h0, fields[k]});
    wait_idle();
  endtask

  function automatic logic [31:0] fresh_row_in_shard(int lane, int shard);
    logic [31:0] row;
    do
      row = fresh_row();
    while (shard_of(row, shard_field[lane]) != 4'(shard));
    return row;
  endfunction

  function automatic logic [31:0] hot_row_avoiding(int lane, int index, int shard);
    while (shard_of(hot_row(lane, index), shard_field[lane]) == 4'(shard))
      index = (index + 1) % hot_rows;
    return hot_row(lane, index);
  endfunction

  // Rows whose hash lands in one bucket
  function automatic logic [31:0] bucket_row(logic [7:0] bucket, int serial);
    return row_from_hash({24'(32'hA5_0000 + serial * 977), bucket});
  endfunction

  task automatic wait_links_down(int limit);
    int waited;
    waited = 0;
    while (lookup_link_up) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("links still up %0d cycles after BIST was started", limit));
        end_run();
      end
    end
  endtask

  logic [31:0] finished_mask = '0;  // mask of the last finished run since the TAP reset

  // During a run BIST_STATUS shows running, not done, and the last finished run's mask
  task automatic check_status_running();
    logic [65:0] status;
    u_tap.read_bist_status(status);
    if (status[33] != 1'b1 || status[32] != 1'b0)
      fail($sformatf("BIST_STATUS %h during a run: running %b done %b", status, status[33], status[32]));
    if (status[65:34] != finished_mask)
      fail($sformatf("BIST_STATUS gives mask %h during a run, expected %h from the last finished run",
                     status[65:34], finished_mask));
  endtask

  // BIST through the TAP; the links fall for the run and rise after the sweep
  task automatic run_bist(logic [31:0] mask, logic [31:0] expected_fail);
    logic [65:0] status;
    expect_link_down = 1;
    u_tap.write_bist(mask, 1'b1);
    wait_links_down(400);
    wait_links_up(5000);
    expect_link_down = 0;
    u_tap.read_bist_status(status);
    $display("INFO BIST mask %h: status fail %h done %b running %b mask %h",
             mask, status[31:0], status[32], status[33], status[65:34]);
    if (status[31:0] != expected_fail)
      fail($sformatf("BIST on mask %h reported fails %h, expected %h", mask, status[31:0], expected_fail));
    if (status[32] != 1'b1 || status[33] != 1'b0)
      fail($sformatf("BIST on mask %h ended with done %b running %b", mask, status[32], status[33]));
    if (status[65:34] != mask)
      fail($sformatf("BIST_STATUS gives mask %h for a run on %h", status[65:34], mask));
    finished_mask = mask;
  endtask

  // Sample opened by hand, for packet orders that the dispatcher never builds by itself
  task automatic open_by_hand(sample_c sample, packet_t packets[$], int packet_lanes[$]);
    int pool_lane;
    pool_lane = sample.tag[2:0];
    while (credits[pool_lane] == 0)
      @(posedge clk);
    credits[pool_lane]--;
    open_count[pool_lane]++;
    sample.opened = cycle;
    open_by_tag[sample.tag] = sample;
    foreach (packets[i])
      lane_queue[packet_lanes[i]].push_back(packets[i]);
  endtask

  // Newest row requested for each {slice, slot} since the links last rose
  logic [31:0] slot_rows[logic [9:0]];

  function automatic void requested_slots();
    longint newest[logic [9:0]];
    slot_rows.delete();
    foreach (last_slot[key]) begin
      logic [9:0] place;
      place = {key[34:32], last_slot[key]};
      if (!newest.exists(place) || request_cycle[key] > newest[place]) begin
        newest[place] = request_cycle[key];
        slot_rows[place] = key[31:0];
      end
    end
  endfunction

  // A bucket that no lookup on the lane has touched since the cache was cleared
  function automatic logic [7:0] untouched_bucket(int lane, int start);
    bit used[256];
    foreach (touched[key])
      if (key[34:32] == 3'(lane))
        used[row_hash(key[31:0]) & 32'hFF] = 1;
    for (int i = 0; i < 256; i++)
      if (!used[(start + i) % 256])
        return 8'((start + i) % 256);
    return 8'(start);
  endfunction

  task automatic wait_lane_empty(int lane);
    while (lane_queue[lane].size() > 0 || offering[lane])
      @(posedge clk);
  endtask

  // Wait for a lane that is inside a sum packet and hold its pooled_ready low
  task automatic hold_sum_packet(int limit, output int lane);
    lane = -1;
    for (int waited = 0; waited < limit && lane < 0; waited++) begin
      @(posedge clk);
      for (int n = 0; n < LANES; n++)
        if (lane < 0 && in_packet[n] && beat_index[n] >= 2 && beat_index[n] <= 12)
          lane = n;
    end
    if (lane < 0) begin
      fail($sformatf("no pooled lane was inside a sum packet within %0d cycles", limit));
      return;
    end
    hold_pooled[lane] = 1;
    repeat (8) @(posedge clk);
    if (!in_packet[lane] || !pooled_valid[lane])
      fail($sformatf("pooled lane %0d left its sum packet while pooled_ready was low", lane));
    $display("INFO pooled lane %0d held after %0d beats of a sum packet", lane, beat_index[lane]);
  endtask

  // SUSTAINED WORKLOAD
  task automatic test_workload();
    int window_cycles;
    real worst;
    real total;
    real start_ns;
    real end_ns;

    set_engine_delay(100, 100);
    set_credit_targets(16);
    pooled_ready_permille = 1000;
    size_min = 4;
    size_max = 16;
    hot_rows = 48;

    // Warm-up: hot rows only, then the cold misses
    cold_permille = 0;
    run_traffic(1500);
    cold_permille = 35;
    run_traffic(1000);

    window_cycles = 8000;
    window_start = cycle;
    start_ns = $realtime;
    run_traffic(window_cycles);
    window_end = cycle;
    end_ns = $realtime;
    stop_traffic();
    wait_idle();

    worst = 0.0;
    total = 0.0;
    for (int n = 0; n < LANES; n++) begin
      real per_lookup;
      per_lookup = window_lookups_done[n] > 0 ? real'(window_cycles) / real'(window_lookups_done[n]) : 1.0e9;
      $display("INFO pooling slice %0d: %0d lookups pooled in %0d cycles, %0.3f cycles a lookup",
               n, window_lookups_done[n], window_cycles, per_lookup);
      if (per_lookup > worst)
        worst = per_lookup;
      total += real'(window_lookups_done[n]);
    end
    $display("INFO mean cycles per pooled lookup over the slices %0.3f", real'(window_cycles) * LANES / total);
    $display("INFO lookups %0d, requests %0d in the window", window_lookups_in, window_requests);
    $display("FIGURE slice_cycles_per_lookup %0.3f", worst);
    $display("FIGURE pool_lanes %0d", emb_pkg::POOL_LANES);
    $display("FIGURE miss_ratio %0.4f", window_lookups_in > 0 ? real'(window_requests) / real'(window_lookups_in) : 0.0);
    $display("FIGURE window_start_ns %0.1f", start_ns);
    $display("FIGURE window_end_ns %0.1f", end_ns);
    if (window_lookups_in == 0 || real'(window_requests) / real'(window_lookups_in) > 0.10)
      fail("the workload window must run a warm cache with at most 10% misses");
  endtask

  // ISOLATED MISSES
  task automatic test_latency();
    set_engine_delay(20, 40);
    for (int pass = 0; pass < 2; pass++) begin
      for (int n = 0; n < LANES; n++) begin
        sample_c sample;
        wait_idle();
        sample = new_sample(pass == 0 ? n : (n + 3) % LANES);
        sample.add(n, fresh_row());
        sample.isolated = 1;
        sample.expect_exact();
        send_sample(sample);
      end
    end
    wait_idle();
    if (latency_count != 2 * LANES)
      fail($sformatf("measured %0d isolated misses, expected %0d", latency_count, 2 * LANES));
    $display("FIGURE request_latency_cycles %0d", max_latency);
  endtask

  // CORE RESET IN MID-TRAFFIC
  int old_rows_returned = 0;

  task automatic test_core_reset();
    sample_c sample;
    int lanes[$];
    logic [31:0] rows[$];
    logic [2:0] fields[LANES];
    int first_lanes[4] = '{0, 2, 3, 4};
    int cut_lane;
    longint cut_sums;
    logic [31:0] old_rows[logic [9:0]];

    set_engine_delay(40, 160);
    pooled_ready_permille = 800;
    cold_permille = 150;
    hot_rows = 64;
    gap_permille = 100;
    random_end = 1;
    foreach (fields[k])
      fields[k] = 3'(k == 2 ? 5 : 0);
    set_shard_fields(fields);

    run_traffic(1500);
    if (u_engine.pending_count() == 0)
      fail("no row outstanding when the core reset was applied");
    hold_sum_packet(3000, cut_lane);

    // Reset while lookups, rows and sums are in flight
    stop_traffic();
    requested_slots();
    old_rows = slot_rows;
    core_reset(6);
    while (lookup_link_up || pooled_link_up)
      @(posedge clk);
    if (cut_lane >= 0) begin
      hold_pooled[cut_lane] = 0;
      $display("INFO pooled_link_up fell after %0d beats of the sum packet on lane %0d", cut_beats[cut_lane], cut_lane);
      if (cut_beats[cut_lane] < 1 || cut_beats[cut_lane] > 15)
        fail($sformatf("pooled lane %0d had %0d beats of its sum packet when pooled_link_up fell, expected a packet cut short",
                       cut_lane, cut_beats[cut_lane]));
    end

    // Old rows return just after the links rise, for slices whose lanes carry no
    // lookup until the first sample has closed, so every such slot is free
    fork
      begin
        int per_slice[LANES];
        while (!request_link_up)
          @(posedge clk);
        foreach (old_rows[place]) begin
          int slice;
          slice = place[9:7];
          if ((slice == 1 || slice >= 5) && per_slice[slice] < 8) begin
            u_engine.inject(3'(slice), place[6:0], row_words(old_rows[place]));
            per_slice[slice]++;
            old_rows_returned++;
          end
        end
      end
    join_none

    // Rows that the engine would have returned are offered while the link is down
    for (int k = 0; k < LANES; k++)
      for (int slot = 0; slot < 4; slot++)
        u_engine.inject(3'(k), 7'(slot), ~row_words(32'(slot)));

    // Packets waiting at every lane for the first cycle of the links
    config_read(0, 8, emb_pkg::REG_LINK);
    config_read(1, 1, emb_pkg::REG_LOOKUPS);
    config_read(2, 2, emb_pkg::REG_CONTROL);
    config_write(3, 3, emb_pkg::REG_CONTROL, 32'h2);
    config_read(3, 3, emb_pkg::REG_CONTROL);
    config_read(4, 8, emb_pkg::REG_UNIT_ID);
    config_read(5, 5, emb_pkg::REG_MISSES);
    config_read(6, 6, emb_pkg::REG_HITS);
    config_write(7, 7, emb_pkg::REG_LOOKUPS, 32'h0);

    // First sample: rows cached before the reset must miss again. It keeps off the
    // lanes whose counters are read or cleared, because those may see later lookups.
    for (int i = 0; i < 12; i++) begin
      int lane;
      lane = first_lanes[i % 4];
      lanes.push_back(lane);
      rows.push_back(hot_row(lane, i));
    end
    sample = directed_sample(5, lanes, rows);
    send_sample(sample);

    links_settle();
    if (cut_lane >= 0)
      cut_sums = completed_samples[cut_lane];
    wait_idle();
    if (sample.closed <= 0)
      fail("the first sample after the core reset did not complete");
    $display("INFO %0d rows from before the reset returned after the links rose", old_rows_returned);
    if (old_rows_returned < 8)
      fail($sformatf("only %0d old rows to return after the links rose", old_rows_returned));
    check_counters();
    same_row_back_to_back();

    run_traffic(1500);
    stop_traffic();
    wait_idle();
    if (cut_lane >= 0 && completed_samples[cut_lane] == cut_sums)
      fail($sformatf("pooled lane %0d sent no whole sum packet after the one cut by the reset", cut_lane));

    for (int gap = 0; gap < 5; gap++)
      row_across_allocation(6, gap, 1000 * gap);
    every_slot_hits();
    reset_in_test_mode();
  endtask

  // With test_mode high the two synchronizer flops are bypassed, so the links
  // rise exactly two cycles sooner after the same reset. Traffic then runs as
  // in functional mode.
  task automatic reset_in_test_mode();
    longint functional_delay;

    core_reset(4);
    links_settle();
    functional_delay = link_delay;
    test_mode = 1'b1;
    core_reset(4);
    links_settle();
    $display("INFO links up %0d cycles after rst_n with test_mode high, %0d with it low", link_delay, functional_delay);
    if (link_delay != functional_delay - 2)
      fail($sformatf("links rose %0d cycles after rst_n with test_mode high and %0d with it low, expected two fewer",
                     link_delay, functional_delay));
    run_traffic(400);
    stop_traffic();
    wait_idle();
    test_mode = 1'b0;
  endtask

  // After a core reset each lane takes 128 rows in 128 buckets, so every slot
  // of every slice holds one. Each row is looked up twice in the first round,
  // a miss and a hit on the pending slot, and hit again in a second round
  // after every read of the first has finished.
  task automatic every_slot_hits();
    int per_sample = emb_pkg::SLOTS / LANES;
    logic [31:0] rows[LANES][emb_pkg::SLOTS];
    longint requests_before[LANES];
    int lanes[$];
    logic [31:0] list[$];

    core_reset(4);
    links_settle();
    set_engine_delay(10, 100);
    for (int n = 0; n < LANES; n++)
      for (int j = 0; j < emb_pkg::SLOTS; j++)
        rows[n][j] = bucket_row(8'(2 * j + n), 7000 + emb_pkg::SLOTS * n + j);

    for (int round = 0; round < 2; round++) begin
      for (int n = 0; n < LANES; n++)
        requests_before[n] = total_requests[n];
      // Two samples a pooling lane, because a sample holds at most 255 lookups
      for (int p = 0; p < LANES; p++)
        for (int half = 0; half < 2; half++) begin
          lanes.delete();
          list.delete();
          for (int i = half * emb_pkg::SLOTS / 2; i < (half + 1) * emb_pkg::SLOTS / 2; i++)
            for (int copy = 0; copy < 2 - round; copy++) begin
              lanes.push_back(i % LANES);
              list.push_back(rows[i % LANES][per_sample * p + i / LANES]);
            end
          send_sample(directed_sample(p, lanes, list));
        end
      wait_idle();
      for (int n = 0; n < LANES; n++) begin
        longint sent;
        sent = total_requests[n] - requests_before[n];
        if (round == 0 && sent != emb_pkg::SLOTS)
          fail($sformatf("lane %0d: %0d requests for %0d new rows after a core reset", n, sent, emb_pkg::SLOTS));
        if (round > 0 && sent != 0)
          fail($sformatf("lane %0d: %0d of %0d rows missed in the second round, though the slice holds no other row",
                         n, sent, emb_pkg::SLOTS));
      end
    end
  endtask

  // One row twice in consecutive cycles to an empty bucket, on the lanes that
  // have taken no lookup since the reset
  task automatic same_row_back_to_back();
    int lanes[4] = '{1, 5, 6, 7};
    logic [31:0] rows[4];
    longint first_count[4];
    int back_to_back;
    sample_c sample;
    packet_t packets[$];
    int packet_lanes[$];

    set_engine_delay(20, 40);
    sample = new_sample(6);
    foreach (lanes[i]) begin
      rows[i] = bucket_row(untouched_bucket(lanes[i], 17 * i), 77 + i);
      first_count[i] = total_requests[lanes[i]];
      repeat (2) begin
        sample.add(lanes[i], rows[i]);
        packets.push_back(make_packet(KIND_LOOKUP, rows[i], sample.tag));
        packet_lanes.push_back(lanes[i]);
      end
    end
    sample.expect_exact();
    packets.push_back(make_packet(KIND_SAMPLE_END, 32'h8, sample.tag));
    packet_lanes.push_back(6);
    open_by_hand(sample, packets, packet_lanes);
    wait_idle();

    back_to_back = 0;
    foreach (lanes[i]) begin
      logic [34:0] key;
      key = key_of(lanes[i], rows[i]);
      if (total_requests[lanes[i]] - first_count[i] != 1)
        fail($sformatf("row %h looked up twice on lane %0d: %0d requests, expected one",
                       rows[i], lanes[i], total_requests[lanes[i]] - first_count[i]));
      if (transfer_cycles[key].size() == 2 && transfer_cycles[key][1] == transfer_cycles[key][0] + 1)
        back_to_back++;
    end
    $display("INFO one row twice in consecutive cycles on %0d of 4 lanes", back_to_back);
    if (back_to_back == 0)
      fail("no lane took the two lookups of one row in consecutive cycles");
  endtask

  // A core reset, then every slot of one slice but one is held pending by the
  // engine. The row that the free slot received before the reset starts at the
  // pins `gap` cycles before the lookup that takes that slot, so the slot is
  // allocated while the old row's beats go by. The row must be dropped whole.
  task automatic row_across_allocation(int lane, int gap, int serial);
    logic [31:0] old_rows[logic [9:0]];
    logic [31:0] probe_row;
    logic [34:0] probe_key;
    logic [511:0] words;
    bit used[128];
    int free_count;
    logic [6:0] free_slot;
    longint requests_before;
    int placed;
    int waited;
    int pool_lane;
    sample_c probe;
    packet_t packets[$];
    int packet_lanes[$];
    packet_t packet;

    requested_slots();
    old_rows = slot_rows;
    core_reset(4);
    links_settle();

    // 127 misses in 127 buckets, their rows held by the engine
    set_engine_delay(100000, 100000);
    requests_before = total_requests[lane];
    placed = 0;
    for (int p = 0; p < LANES; p++) begin
      sample_c sample;
      sample = new_sample(p);
      for (int i = 0; i < 16 && placed < emb_pkg::SLOTS - 1; i++) begin
        sample.add(lane, bucket_row(8'(placed), serial + placed));
        placed++;
      end
      sample.expect_exact();
      send_sample(sample);
    end
    waited = 0;
    while (total_requests[lane] - requests_before < emb_pkg::SLOTS - 1 || lane_queue[lane].size() > 0 || offering[lane]) begin
      @(posedge clk);
      waited++;
      if (waited > 4000) begin
        fail($sformatf("slice %0d sent %0d of %0d requests", lane, total_requests[lane] - requests_before, emb_pkg::SLOTS - 1));
        end_run();
      end
    end
    foreach (last_slot[key])
      if (key[34:32] == 3'(lane))
        used[last_slot[key]] = 1;
    free_count = 0;
    free_slot = '0;
    for (int slot = 0; slot < emb_pkg::SLOTS; slot++)
      if (!used[slot]) begin
        free_count++;
        free_slot = 7'(slot);
      end
    if (free_count != 1)
      fail($sformatf("%0d slots of slice %0d are not pending, expected one", free_count, lane));

    // The probe's sample end goes first, on another lane
    probe_row = bucket_row(8'(200 + gap), serial + 500);
    probe_key = key_of(lane, probe_row);
    pool_lane = (lane + 1) % LANES;
    probe = new_sample(pool_lane);
    probe.add(lane, probe_row);
    probe.expect_exact();
    packets.push_back(make_packet(KIND_SAMPLE_END, 32'h1, probe.tag));
    packet_lanes.push_back(pool_lane);
    open_by_hand(probe, packets, packet_lanes);
    wait_lane_empty(pool_lane);
    while (!u_engine.idle())
      @(posedge clk);
    repeat (4) @(posedge clk);

    // Both are queued between clock edges, so beat 0 and the lookup reach the
    // pins `gap` cycles apart
    if (old_rows.exists({3'(lane), free_slot}))
      words = row_words(old_rows[{3'(lane), free_slot}]);
    else
      words = row_words(fresh_row());
    @(negedge clk);
    u_engine.inject(3'(lane), free_slot, words);
    packet = make_packet(KIND_LOOKUP, probe_row, probe.tag);
    packet.gap = gap;
    lane_queue[lane].push_back(packet);

    waited = 0;
    while (!request_cycle.exists(probe_key) && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (!request_cycle.exists(probe_key)) begin
      fail($sformatf("no request for the lookup that should take slot %0d of slice %0d", free_slot, lane));
    end else begin
      $display("INFO slice %0d slot %0d: old row at the pins in cycle %0d, lookup %0d cycles later, request %0d cycles later",
               lane, free_slot, row_start[{3'(lane), free_slot}], transfer_cycles[probe_key][0] - row_start[{3'(lane), free_slot}],
               request_cycle[probe_key] - row_start[{3'(lane), free_slot}]);
      if (last_slot[probe_key] != free_slot)
        fail($sformatf("the lookup took slot %0d of slice %0d, but only slot %0d was not pending", last_slot[probe_key], lane, free_slot));
      if (transfer_cycles[probe_key][0] < row_start[{3'(lane), free_slot}])
        fail("bench: the lookup reached the pins before the old row");
    end

    // Every held row comes back, and every sum must be exact
    set_engine_delay(20, 60);
    u_engine.return_now(-1);
    wait_idle();
    if (probe.closed <= 0)
      fail("the sample of the lookup that took the free slot did not complete");
  endtask

  // TAP RESET IN MID-TRAFFIC AND DURING BIST
  task automatic test_tap_reset();
    logic [31:0] id;
    logic [127:0] captured;
    longint reset_cycle;

    set_engine_delay(20, 120);
    pooled_ready_permille = 850;
    cold_permille = 100;
    random_end = 1;
    generator_on = 1;

    u_tap.read_idcode(0, id);
    if (id != emb_pkg::UNIT_ID)
      fail($sformatf("IDCODE after the TAP reset read %h", id));
    u_tap.check_bypass();

    repeat (300) @(posedge clk);
    u_tap.pulse_trst();
    u_tap.check_length(4'h1, 0, 32, captured);
    if (captured[31:0] != emb_pkg::UNIT_ID)
      fail($sformatf("IDCODE after a TAP reset in traffic read %h", captured[31:0]));

    // A code that is not in the table acts as BYPASS
    u_tap.check_length(4'h5, 1, 1, captured);
    if (captured[0] != 1'b0)
      fail("instruction 5 is not in the table, so it must act as BYPASS and capture 0");
    repeat (300) @(posedge clk);

    // A TAP reset stops a run
    expect_link_down = 1;
    u_tap.write_bist(32'hFFFF_FFFF, 1'b1);
    wait_links_down(400);
    repeat (600) @(posedge clk);
    if (lookup_link_up)
      fail("links rose while BIST was running");
    u_tap.pulse_trst();
    reset_cycle = u_tap.trst_cycle;
    wait_links_up(700);
    $display("INFO links up %0d cycles after trst_n fell during BIST", link_rise_cycle - reset_cycle);
    if (link_rise_cycle - reset_cycle < 256)
      fail("links rose before the bucket sweep that follows BIST could have finished");
    expect_link_down = 0;
    u_tap.check_length(4'h9, 1, 66, captured);
    if (captured[65:0] != 66'h0)
      fail($sformatf("BIST_STATUS after a TAP reset during BIST is %h, expected zero", captured[65:0]));

    run_traffic(1000);
    tap_state_paths();
  endtask

  // Scans through the pause states and the shorter paths of the TAP
  // controller, while traffic runs
  task automatic tap_state_paths();
    logic [3:0] captured_ir;
    logic [127:0] out;
    logic [31:0] id;
    logic [65:0] status;

    // IDCODE, with a pause in the instruction scan and in the data scan
    u_tap.shift_ir_paused(4'h1, captured_ir);
    if (captured_ir != 4'b0001)
      fail($sformatf("TAP: instruction register captured %b before a pause, expected 0001", captured_ir));
    u_tap.shift_dr_paused(48, 13, {112'h0, 16'hC5A3}, out);
    if (out[31:0] != emb_pkg::UNIT_ID || out[32 +: 16] != 16'hC5A3)
      fail($sformatf("TAP: IDCODE scan with a pause gave %h, then %h", out[31:0], out[32 +: 16]));

    // Capture-DR to Update-DR without a shift changes nothing
    u_tap.update_without_shift();
    u_tap.read_idcode(0, id);
    if (id != emb_pkg::UNIT_ID)
      fail($sformatf("TAP: IDCODE read %h after an update without a shift", id));

    // BYPASS across a pause
    u_tap.shift_ir_paused(4'hF, captured_ir);
    u_tap.shift_dr_paused(33, 20, {96'h0, 32'hB3A5_1C6D}, out);
    if (out[0] !== 1'b0 || out[32:1] !== 32'hB3A5_1C6D)
      fail($sformatf("TAP: BYPASS with a pause gave %h for %h", out[32:0], 32'hB3A5_1C6D));

    // Five TMS ones reach Test-Logic-Reset, which selects IDCODE
    u_tap.reset_by_tms();
    u_tap.read_idcode(0, id);
    if (id != emb_pkg::UNIT_ID)
      fail($sformatf("TAP: IDCODE read %h after a reset by TMS", id));

    // BIST_CTRL written without the start bit starts no run, and the links stay up
    u_tap.write_bist(32'h0F0F_0F0F, 1'b0);
    repeat (300) @(posedge clk);
    u_tap.read_bist_status(status);
    if (status != 66'h0)
      fail($sformatf("BIST_STATUS is %h after a BIST_CTRL write without start, expected zero", status));
    if (!lookup_link_up)
      fail("the links fell after a BIST_CTRL write without start");
    run_traffic(300);
  endtask

  // BIST WITH AN INJECTED FAULT
  task automatic test_bist();
    string fault_name;
    int fault_macro;
    logic [31:0] fault_bit;
    logic [31:0] subset;
    logic [31:0] id;
    logic [65:0] status;

    fault_macro = -1;
    if ($value$plusargs("bist_fault=%s", fault_name))
      fault_macro = macro_of(fault_name);
    if (fault_macro < 0)
      fail("the bist run needs +bist_fault naming one macro instance");
    fault_bit = fault_macro >= 0 ? 32'h1 << fault_macro : 32'h0;

    // The faulty slice caches nothing, so traffic stays exact
    if (fault_macro >= 0)
      lane_enabled[fault_macro / 4] = 0;
    set_engine_delay(20, 100);
    pooled_ready_permille = 900;
    cold_permille = 100;
    generator_on = 1;

    u_tap.read_idcode(1, id);
    if (id != emb_pkg::UNIT_ID)
      fail($sformatf("IDCODE read %h", id));
    u_tap.check_bypass();

    subset = 32'h5A5A_A5A5 & ~fault_bit;
    run_bist(subset, 32'h0);
    run_bist(32'hFFFF_FFFF, fault_bit);

    // A core reset keeps the status and does not restart the run
    core_reset(8);
    links_settle();
    u_tap.read_bist_status(status);
    if (status[31:0] != fault_bit || status[32] != 1'b1 || status[65:34] != 32'hFFFF_FFFF)
      fail($sformatf("BIST_STATUS after a core reset is %h, expected fails %h kept", status, fault_bit));

    // A core reset stops a run, which then leaves the last finished run's
    // fails and mask, with done and running low
    expect_link_down = 1;
    u_tap.write_bist(subset, 1'b1);
    wait_links_down(400);
    fork
      check_status_running();
      begin
        // The status scan outlasts the run, so the reset goes in about 800
        // cycles after the scan starts, past its Capture-DR (about 410 cycles)
        // and well before the run's 2,600 cycles are over.
        repeat (800) @(posedge clk);
        core_reset(8);
      end
    join
    links_settle();
    u_tap.read_bist_status(status);
    if (status != {32'hFFFF_FFFF, 1'b0, 1'b0, fault_bit})
      fail($sformatf("BIST_STATUS after a core reset during a run is %h, expected fails %h, mask ffffffff, done and running 0",
                     status, fault_bit));
    run_traffic(800);
  endtask

  function automatic int macro_of(string name);
    int slice;
    int macro;
    slice = -1;
    macro = -1;
    for (int i = 0; i + 8 < name.len(); i++)
      if (name.substr(i, i + 7) == "g_slice[")
        slice = name.getc(i + 8) - "0";
    for (int i = 0; i + 11 < name.len(); i++) begin
      if (name.substr(i, i + 11) == "u_bucket_ram")
        macro = 0;
      if (name.substr(i, i + 11) == "u_waiter_ram")
        macro = 1;
    end
    for (int i = 0; i + 10 < name.len(); i++) begin
      if (name.substr(i, i + 10) == "u_bank0_ram")
        macro = 2;
      if (name.substr(i, i + 10) == "u_bank1_ram")
        macro = 3;
    end
    if (slice < 0 || slice >= LANES || macro < 0)
      return -1;
    return 4 * slice + macro;
  endfunction

  // BIST WITH MISSES OUTSTANDING
  task automatic test_bist_busy();
    answer_t held[$];

    set_engine_delay(250, 400);
    pooled_ready_permille = 900;
    cold_permille = 300;
    hot_rows = 64;
    run_traffic(700);
    if (u_engine.outstanding.size() < 8)
      fail($sformatf("only %0d misses outstanding when BIST started", u_engine.outstanding.size()));
    held = u_engine.outstanding;

    // The rows held by the engine come back while BIST owns the macros
    fork
      begin
        while (lookup_link_up)
          @(posedge clk);
        repeat (100) @(posedge clk);
        foreach (held[i])
          u_engine.inject(held[i].slice, held[i].slot, held[i].words);
      end
    join_none
    run_bist(32'hFFFF_FFFF, 32'h0);

    set_engine_delay(20, 100);
    run_traffic(1500);
  endtask

  // CONFIGURATION AND STATUS
  task automatic test_config();
    logic [2:0] fields[LANES];
    sample_c sample;
    packet_t packets[$];
    logic [31:0] first;
    logic [31:0] second;
    packet_t packet;

    set_engine_delay(20, 80);
    pooled_ready_permille = 700;

    // Top registers from several lanes
    config_read(0, 8, emb_pkg::REG_UNIT_ID);
    config_read(3, 8, emb_pkg::REG_LINK);
    config_read(5, 8, 8'h07);
    config_write(6, 8, emb_pkg::REG_UNIT_ID, 32'h0);
    config_read(6, 8, emb_pkg::REG_UNIT_ID);
    config_write(7, 8, emb_pkg::REG_LINK, 32'hFFFF_FFFF);
    config_read(7, 8, emb_pkg::REG_LINK);
    config_read(1, 8, 8'h40);
    wait_idle();

    // Slice registers, each written and read back from another lane
    for (int k = 0; k < LANES; k++) begin
      config_write((k + 3) % LANES, k, emb_pkg::REG_CONTROL, 32'(k));
      config_read((k + 3) % LANES, k, emb_pkg::REG_CONTROL);
      config_read((k + 3) % LANES, k, 8'h20);
    end
    config_write(1, 4, 8'h20, 32'hDEAD_BEEF);
    config_read(1, 4, 8'h20);
    wait_idle();
    clear_counters();
    check_counters();

    // Traffic with status reads between lookups and sample ends
    read_permille = 150;
    cold_permille = 120;
    hot_rows = 96;
    generator_on = 1;
    fork
      begin
        repeat (40) begin
          repeat (50) @(posedge clk);
          config_read(rand_range(0, LANES - 1), rand_range(0, LANES - 1), emb_pkg::REG_CONTROL);
          config_read(rand_range(0, LANES - 1), 8, emb_pkg::REG_UNIT_ID);
        end
      end
    join_none
    run_traffic(2500);
    stop_traffic();
    wait_idle();
    check_counters();

    // A write between lookups on one lane changes only the later requests
    for (int k = 0; k < LANES; k++)
      fields[k] = 3'h2;
    set_shard_fields(fields);
    do
      first = fresh_row();
    while (shard_of(first, 3'h2) == shard_of(first, 3'h6));
    do
      second = fresh_row();
    while (shard_of(second, 3'h2) == shard_of(second, 3'h6));
    sample = new_sample(2);
    sample.add(2, first);
    sample.add(2, second);
    sample.expect_exact();
    strict_shard[key_of(2, first)] = shard_of(first, 3'h2);
    strict_shard[key_of(2, second)] = shard_of(second, 3'h6);
    packet = make_packet(KIND_LOOKUP, first, sample.tag);
    packet.isolated = 1;
    packets.push_back(packet);
    packets.push_back(make_packet(KIND_CFG_WRITE, 32'h6, register_tag(2, emb_pkg::REG_CONTROL)));
    packets.push_back(make_packet(KIND_LOOKUP, second, sample.tag));
    packets.push_back(make_packet(KIND_SAMPLE_END, 32'h2, sample.tag));
    open_by_hand(sample, packets, '{2, 2, 2, 2});
    wait_idle();
    config_read(2, 2, emb_pkg::REG_CONTROL);
    wait_idle();

    for (int k = 0; k < LANES; k++)
      fields[k] = 3'h0;
    set_shard_fields(fields);
    config_turns();
  endtask

  // Seven lanes send configuration reads back to back while lane 7 sends one.
  // Every lane gets its turn at the decoder, so the single read is answered
  // long before the others are done.
  task automatic config_turns();
    localparam int READS = 24;
    int left;

    for (int n = 0; n < LANES - 1; n++)
      repeat (READS)
        config_read(n, 8, emb_pkg::REG_UNIT_ID);
    config_read(LANES - 1, 8, emb_pkg::REG_LINK);
    while (lane_queue[LANES - 1].size() > 0 || offering[LANES - 1] || read_queue[LANES - 1].size() > 0)
      @(posedge clk);
    left = 0;
    for (int n = 0; n < LANES - 1; n++)
      left += lane_queue[n].size() + int'(offering[n]) + read_queue[n].size();
    $display("INFO the read on lane %0d was answered with %0d reads of the other lanes still waiting", LANES - 1, left);
    if (left < (LANES - 1) * READS / 2)
      fail($sformatf("the read on lane %0d was answered only when %0d of %0d reads on the other lanes were left",
                     LANES - 1, left, (LANES - 1) * READS));
    wait_idle();
  endtask

  // SHARD CREDITS
  task automatic test_credits();
    sample_c starved[$];
    longint done_before[LANES];
    int requests_before;
    int starved_requests;
    longint slice_requests[LANES];

    set_engine_delay(30, 80);
    set_credit_targets(8);
    pooled_ready_permille = 1000;
    hot_rows = 64;

    // One shard without credit while the others flow. The credits that the
    // engine granted at link-up are used up first.
    u_engine.credit_target[3] = 0;
    for (int p = 0; p < LANES; p++) begin
      sample_c sample;
      sample = new_sample(p);
      sample.add(p, fresh_row_in_shard(p, 3));
      sample.expect_exact();
      send_sample(sample);
    end
    wait_idle();
    if (u_engine.unit_credit[3] != 0)
      fail($sformatf("the unit still holds %0d credits for shard 3", u_engine.unit_credit[3]));
    starved_requests = u_engine.requests_seen[3];
    avoid_shard[3] = 1;
    // Few misses, so that the returned-row port is not what limits the rate
    cold_permille = 20;
    for (int p = 0; p < 3; p++) begin
      sample_c sample;
      sample = new_sample(p);
      sample.add(p + 4, fresh_row_in_shard(p + 4, 3));
      for (int i = 0; i < 5; i++)
        sample.add(i, hot_row_avoiding(i, i + 7 * p, 3));
      sample.expect_exact();
      starved.push_back(sample);
      send_sample(sample);
    end
    repeat (50) @(posedge clk);
    for (int n = 0; n < LANES; n++)
      done_before[n] = completed_samples[n];
    requests_before = total_requests.sum() with (int'(item));
    for (int k = 0; k < LANES; k++)
      slice_requests[k] = total_requests[k];
    run_traffic(2500);
    for (int k = 0; k < LANES; k++)
      $display("INFO slice %0d sent %0d requests while shard 3 had no credit", k, total_requests[k] - slice_requests[k]);
    foreach (starved[i])
      if (!open_by_tag.exists(starved[i].tag))
        fail($sformatf("sample %0d completed without its row from the starved shard", starved[i].id));
    // At least 40% of the pooling rate, with samples of 10 lookups on average
    for (int n = 0; n < LANES; n++)
      if (completed_samples[n] - done_before[n] < 2500 * 4 / (10 * 10 * emb_pkg::ROW_CYCLES))
        fail($sformatf("pooling lane %0d completed only %0d samples while shard 3 had no credit",
                       n, completed_samples[n] - done_before[n]));
    if (errors > 0)
      dump_open_samples();
    if ((total_requests.sum() with (int'(item))) - requests_before < 100)
      fail("requests to the other shards stalled behind the starved shard");
    if (u_engine.requests_seen[3] != starved_requests)
      fail("a request went to the starved shard");
    u_engine.credit_target[3] = 8;
    avoid_shard[3] = 0;
    run_traffic(300);
    stop_traffic();
    wait_idle();
    foreach (starved[i])
      if (starved[i].closed <= 0)
        fail($sformatf("starved sample %0d did not complete after shard 3 got credits", starved[i].id));

    // Miss bursts to one shard, with few credits and with the engine's limit
    cold_permille = 50;
    u_engine.credit_target[9] = 2;
    for (int p = 0; p < 6; p++) begin
      sample_c sample;
      sample = new_sample(p);
      for (int i = 0; i < 8; i++)
        sample.add(i, fresh_row_in_shard(i, 9));
      sample.expect_exact();
      send_sample(sample);
    end
    run_traffic(1500);
    stop_traffic();
    wait_idle();
    u_engine.credit_target[12] = 63;
    for (int p = 0; p < 4; p++) begin
      sample_c sample;
      sample = new_sample(p + 4);
      for (int i = 0; i < 16; i++)
        sample.add(5, fresh_row_in_shard(5, 12));
      sample.expect_exact();
      send_sample(sample);
    end
    wait_idle();
    if (u_engine.requests_seen[9] < 48 || u_engine.requests_seen[12] < 64)
      fail($sformatf("bursts sent %0d requests to shard 9 and %0d to shard 12",
                     u_engine.requests_seen[9], u_engine.requests_seen[12]));
  endtask

  // DIRECTED CASES
  logic [31:0] vectors[0:4095];

  task automatic fixed_order_samples();
    int position;
    int count;
    set_engine_delay(20, 20);
    $readmemh("tests/cases/pool_fixed_order.hex", vectors);
    position = 0;
    count = vectors[position++];
    if (count == 0 || count > 64)
      fail($sformatf("tests/cases/pool_fixed_order.hex gives %0d samples", count));
    for (int s = 0; s < count; s++) begin
      sample_c sample;
      int rows;
      int lane;
      sample = new_sample(s % LANES);
      sample.fixed_order = 1;
      sample.end_position = 0;
      // Lookups far apart, so the rows are added in the order of the file
      sample.gap = 100;
      lane = (3 * s + 1) % LANES;
      rows = vectors[position++];
      for (int r = 0; r < rows; r++) begin
        logic [31:0] row;
        logic [511:0] words;
        row = vectors[position++];
        for (int w = 0; w < 16; w++)
          words[32*w +: 32] = vectors[position++];
        u_engine.add_directed_row(row, words);
        sample.add(lane, row);
      end
      for (int j = 0; j < 32; j++)
        sample.expect_sum[j] = vectors[position++];
      send_sample(sample);
      wait_idle();
    end
  endtask

  // Sample whose lookups all go to one lane
  function automatic sample_c lane_sample(int pool_lane, int lane, logic [31:0] rows[$]);
    int lanes[$];
    foreach (rows[i])
      lanes.push_back(lane);
    return directed_sample(pool_lane, lanes, rows);
  endfunction

  // Directed bucket cases run on every lane at once, each lane with its own
  // bucket, so that one slice that differs from the others is seen.
  task automatic full_bucket_pair();
    logic [31:0] rows[LANES][6];
    logic [31:0] list[$];
    longint requests_before[LANES];

    set_engine_delay(20, 60);
    for (int n = 0; n < LANES; n++)
      for (int i = 0; i < 6; i++)
        rows[n][i] = bucket_row(8'(8'h5A + 16 * n), 6 * n + i);

    // Four rows fill the bucket, then two new rows reach it in consecutive cycles
    for (int n = 0; n < LANES; n++) begin
      list.delete();
      for (int i = 0; i < 4; i++)
        list.push_back(rows[n][i]);
      send_sample(lane_sample((n + 3) % LANES, n, list));
    end
    wait_idle();
    for (int n = 0; n < LANES; n++) begin
      list.delete();
      list.push_back(rows[n][4]);
      list.push_back(rows[n][5]);
      send_sample(lane_sample((n + 4) % LANES, n, list));
    end
    wait_idle();
    for (int n = 0; n < LANES; n++)
      if (last_slot[key_of(n, rows[n][4])] == last_slot[key_of(n, rows[n][5])])
        fail($sformatf("lane %0d: two back-to-back misses to one full bucket got the same slot", n));

    // Both must still be cached
    for (int n = 0; n < LANES; n++) begin
      list.delete();
      list.push_back(rows[n][4]);
      list.push_back(rows[n][5]);
      requests_before[n] = total_requests[n];
      send_sample(lane_sample((n + 5) % LANES, n, list));
    end
    wait_idle();
    for (int n = 0; n < LANES; n++)
      if (total_requests[n] != requests_before[n])
        fail($sformatf("lane %0d: rows %h and %h missed again, so one insert overwrote the other's way",
                       n, rows[n][4], rows[n][5]));

    // All six rows together
    for (int n = 0; n < LANES; n++) begin
      list.delete();
      for (int i = 0; i < 6; i++)
        list.push_back(rows[n][i]);
      send_sample(lane_sample((n + 6) % LANES, n, list));
    end
    wait_idle();
  endtask

  task automatic pending_bucket_wait();
    logic [31:0] rows[LANES][5];
    logic [31:0] list[$];
    int evicted[LANES];
    longint requests_before[LANES];
    longint slowest;

    // Four pending rows hold every way, so the fifth lookup waits for a fill
    set_engine_delay(200, 200);
    for (int n = 0; n < LANES; n++) begin
      list.delete();
      for (int i = 0; i < 5; i++) begin
        rows[n][i] = bucket_row(8'(8'hC3 + 8 * n), 10 + 5 * n + i);
        list.push_back(rows[n][i]);
      end
      send_sample(lane_sample((n + 7) % LANES, n, list));
    end
    wait_idle();
    slowest = 0;
    for (int n = 0; n < LANES; n++) begin
      longint requested[5];
      for (int i = 0; i < 5; i++)
        requested[i] = request_cycle[key_of(n, rows[n][i])];
      if (requested[4] < requested[0] + 200)
        fail($sformatf("lane %0d: a lookup took a way of a bucket whose four ways were all pending: requests in cycles %0d %0d %0d %0d, then %0d",
                       n, requested[0], requested[1], requested[2], requested[3], requested[4]));
      if (transfer_cycles[key_of(n, rows[n][4])][0] - transfer_cycles[key_of(n, rows[n][3])][0] > slowest)
        slowest = transfer_cycles[key_of(n, rows[n][4])][0] - transfer_cycles[key_of(n, rows[n][3])][0];
    end
    $display("INFO fifth row of the pending bucket taken at most %0d cycles after the fourth", slowest);

    // The held lookup took the way and slot of the first row whose slot was
    // filled and unpinned, so the other four rows must still hit
    for (int n = 0; n < LANES; n++) begin
      evicted[n] = -1;
      for (int i = 0; i < 4; i++)
        if (last_slot[key_of(n, rows[n][i])] == last_slot[key_of(n, rows[n][4])])
          evicted[n] = i;
      if (evicted[n] < 0) begin
        fail($sformatf("lane %0d: the fifth row of a full bucket took slot %0d, which none of the four rows held",
                       n, last_slot[key_of(n, rows[n][4])]));
        evicted[n] = 0;
      end
    end
    set_engine_delay(20, 60);
    for (int n = 0; n < LANES; n++) begin
      list.delete();
      for (int i = 0; i < 5; i++)
        if (i != evicted[n])
          list.push_back(rows[n][i]);
      requests_before[n] = total_requests[n];
      send_sample(lane_sample(n, n, list));
    end
    wait_idle();
    for (int n = 0; n < LANES; n++)
      if (total_requests[n] != requests_before[n])
        fail($sformatf("lane %0d: %0d of the four rows left in the bucket missed after the held lookup took row %h's way",
                       n, total_requests[n] - requests_before[n], rows[n][evicted[n]]));
    for (int n = 0; n < LANES; n++) begin
      list.delete();
      list.push_back(rows[n][evicted[n]]);
      send_sample(lane_sample((n + 1) % LANES, n, list));
    end
    wait_idle();
    for (int n = 0; n < LANES; n++)
      if (total_requests[n] != requests_before[n] + 1)
        fail($sformatf("lane %0d: row %h, whose way the held lookup took, sent %0d requests, expected one",
                       n, rows[n][evicted[n]], total_requests[n] - requests_before[n]));
  endtask

  task automatic shared_rows();
    logic [31:0] row;
    longint slice1_before;
    longint slice6_before;
    int lanes[$];
    logic [31:0] list[$];

    set_engine_delay(20, 60);
    row = fresh_row();
    slice1_before = total_requests[1];
    slice6_before = total_requests[6];
    lanes = '{1, 1, 6, 1};
    list = '{row, row, row, row};
    send_sample(directed_sample(2, lanes, list));
    wait_idle();
    if (total_requests[1] - slice1_before != 1 || total_requests[6] - slice6_before != 1)
      fail($sformatf("row on lanes 1 and 6: %0d and %0d requests, expected one each",
                     total_requests[1] - slice1_before, total_requests[6] - slice6_before));
  endtask

  task automatic all_miss_burst();
    logic [31:0] kept[LANES];
    logic [6:0] slot;
    longint count_before[LANES];
    int lanes[$];
    logic [31:0] list[$];

    clear_counters();
    set_engine_delay(10, 200);
    for (int p = 0; p < LANES; p++) begin
      sample_c sample;
      sample = new_sample(p);
      for (int i = 0; i < 16; i++)
        sample.add((p + i) % LANES, fresh_row());
      sample.expect_exact();
      send_sample(sample);
    end
    wait_idle();
    check_counters();

    // A repeated row for a filled slot is dropped, on every lane
    for (int n = 0; n < LANES; n++) begin
      kept[n] = fresh_row();
      lanes.push_back(n);
      list.push_back(kept[n]);
    end
    send_sample(directed_sample(2, lanes, list));
    wait_idle();
    for (int n = 0; n < LANES; n++) begin
      slot = last_slot[key_of(n, kept[n])];
      u_engine.inject(3'(n), slot, ~row_words(kept[n]));
      u_engine.inject(3'(n), slot + 7'd1, ~row_words(kept[n]));
    end
    wait_idle();
    for (int n = 0; n < LANES; n++)
      count_before[n] = total_requests[n];
    send_sample(directed_sample(3, lanes, list));
    wait_idle();
    for (int n = 0; n < LANES; n++)
      if (total_requests[n] != count_before[n])
        fail($sformatf("lane %0d: a cached row missed after a repeated row was offered for its slot", n));
  endtask

  // An idle hub grants a row after its fixed matcher delay, so an isolated hit
  // takes the same time from the west pins to its sum however long the unit
  // was idle before it. Each pooling lane gets four hits after idle times two
  // cycles apart, which covers the phases of a destination's eight-cycle busy
  // window. One cycle of spread is allowed, because the lookup pipeline
  // decides every other cycle.
  task automatic isolated_hits();
    logic [31:0] rows[LANES];
    int lanes[$];
    logic [31:0] list[$];
    int fastest;
    int slowest;

    set_engine_delay(20, 40);
    for (int n = 0; n < LANES; n++) begin
      rows[n] = fresh_row();
      lanes.push_back(n);
      list.push_back(rows[n]);
    end
    send_sample(directed_sample(0, lanes, list));
    fastest = 1000;
    slowest = 0;
    for (int p = 0; p < LANES; p++) begin
      int low;
      int high;
      low = 1000;
      high = 0;
      for (int idle = 0; idle < 8; idle += 2) begin
        sample_c sample;
        logic [34:0] key;
        int latency;
        wait_idle();
        repeat (idle) @(posedge clk);
        sample = new_sample(p);
        sample.end_position = 0;
        sample.add((p + 1) % LANES, rows[(p + 1) % LANES]);
        sample.expect_exact();
        send_sample(sample);
        wait_idle();
        key = key_of((p + 1) % LANES, rows[(p + 1) % LANES]);
        latency = int'(sample.closed - transfer_cycles[key][$]);
        if (latency < low)
          low = latency;
        if (latency > high)
          high = latency;
      end
      if (high > low + 1)
        fail($sformatf("pooling lane %0d: isolated hits took %0d to %0d cycles from the lookup to the last beat of the sum",
                       p, low, high));
      if (low < fastest)
        fastest = low;
      if (high > slowest)
        slowest = high;
    end
    $display("INFO isolated hits: %0d to %0d cycles from the lookup to the last beat of the sum", fastest, slowest);
  endtask

  task automatic single_lookup_rate();
    int per_lane;
    real worst;

    set_engine_delay(20, 60);
    for (int n = 0; n < LANES; n++) begin
      int lanes[$];
      logic [31:0] list[$];
      for (int i = 0; i < 16; i++) begin
        lanes.push_back(n);
        list.push_back(hot_row(n, i));
      end
      send_sample(directed_sample(n, lanes, list));
    end
    wait_idle();

    per_lane = 24;
    for (int p = 0; p < LANES; p++) begin
      first_completion[p] = -1;
      for (int i = 0; i < per_lane; i++) begin
        sample_c sample;
        sample = new_sample(p);
        sample.add((p + 1) % LANES, hot_row((p + 1) % LANES, i % 16));
        sample.expect_exact();
        send_sample(sample);
      end
    end
    wait_idle();
    worst = 0.0;
    for (int p = 0; p < LANES; p++) begin
      real rate;
      rate = real'(last_completion[p] - first_completion[p]) / real'(per_lane - 1);
      if (rate > worst)
        worst = rate;
    end
    $display("FIGURE single_lookup_cycles_per_sample %0.2f", worst);
    if (worst > 16.0 * 1.10)
      fail($sformatf("samples of one lookup take %0.2f cycles each on a pooled lane, against 16", worst));
  endtask

  task automatic samples_beyond_credits();
    set_engine_delay(20, 120);
    cold_permille = 100;
    hot_rows = 32;
    for (int n = 0; n < LANES; n++)
      lane_enabled[n] = n < 2;
    for (int p = 0; p < LANES; p++)
      for (int i = 0; i < 12; i++)
        pending[p].push_back(random_sample(p));
    wait_idle();
    for (int n = 0; n < LANES; n++)
      lane_enabled[n] = 1;
  endtask

  // A hit on a filled row whose release waits behind a busy pooling slice pins
  // the slot. The bucket's other ways are pending, so a miss to that bucket
  // must wait until the row has been read and must not refill the slot first.
  task automatic hit_behind_busy_destination();
    int lane = 4;
    int destination = 1;
    logic [7:0] bucket;
    logic [31:0] filled_row;
    logic [31:0] held[3];
    logic [31:0] late_row;
    logic [31:0] warm[LANES][$];
    sample_c held_sample;
    sample_c hit_sample;
    sample_c flood;
    packet_t packets[$];
    int packet_lanes[$];
    int lanes[$];
    logic [31:0] list[$];
    longint requests_before;
    int waited;

    bucket = untouched_bucket(lane, 60);
    filled_row = bucket_row(bucket, 300);
    foreach (held[i])
      held[i] = bucket_row(bucket, 301 + i);
    late_row = bucket_row(bucket, 304);

    // Rows cached on every lane for the flood, and the filled row of the bucket
    set_engine_delay(20, 40);
    for (int n = 0; n < LANES; n++) begin
      int index;
      index = 200;
      lanes.delete();
      list.delete();
      while (warm[n].size() < 6) begin
        logic [31:0] row;
        row = hot_row(n, index++);
        if ((row_hash(row) & 32'hFF) != 32'(bucket)) begin
          warm[n].push_back(row);
          lanes.push_back(n);
          list.push_back(row);
        end
      end
      if (n == lane) begin
        lanes.push_back(n);
        list.push_back(filled_row);
      end
      send_sample(directed_sample(n, lanes, list));
    end
    wait_idle();

    // Three rows of the bucket stay pending
    set_engine_delay(100000, 100000);
    lanes = '{lane, lane, lane};
    list = '{held[0], held[1], held[2]};
    held_sample = directed_sample(2, lanes, list);
    send_sample(held_sample);
    waited = 0;
    while (!(request_cycle.exists(key_of(lane, held[0])) && request_cycle.exists(key_of(lane, held[1]))
             && request_cycle.exists(key_of(lane, held[2]))) && waited < 500) begin
      @(posedge clk);
      waited++;
    end
    set_engine_delay(4, 4);

    // Every lane floods the destination with hits, then the filled row is hit
    // from the lane under test and the late row misses right behind it
    flood = new_sample(destination);
    for (int n = 0; n < LANES; n++)
      for (int r = 0; r < 6; r++) begin
        flood.add(n, warm[n][r]);
        packets.push_back(make_packet(KIND_LOOKUP, warm[n][r], flood.tag));
        packet_lanes.push_back(n);
      end
    flood.expect_exact();
    packets.push_back(make_packet(KIND_SAMPLE_END, 32'(flood.rows.size()), flood.tag));
    packet_lanes.push_back(destination);
    open_by_hand(flood, packets, packet_lanes);
    wait_lane_empty(lane);

    hit_sample = new_sample(destination);
    hit_sample.add(lane, filled_row);
    hit_sample.add(lane, late_row);
    hit_sample.expect_exact();
    packets.delete();
    packet_lanes.delete();
    packets.push_back(make_packet(KIND_LOOKUP, filled_row, hit_sample.tag));
    packets.push_back(make_packet(KIND_LOOKUP, late_row, hit_sample.tag));
    packets.push_back(make_packet(KIND_SAMPLE_END, 32'h2, hit_sample.tag));
    packet_lanes = '{lane, lane, destination};
    requests_before = total_requests[lane];
    open_by_hand(hit_sample, packets, packet_lanes);

    waited = 0;
    while (!request_cycle.exists(key_of(lane, late_row)) && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    $display("INFO late row of the bucket: lookup %0d cycles after the hit, request %0d cycles after its lookup",
             transfer_cycles[key_of(lane, late_row)][0] - transfer_cycles[key_of(lane, filled_row)][$],
             request_cycle.exists(key_of(lane, late_row)) ? request_cycle[key_of(lane, late_row)] - transfer_cycles[key_of(lane, late_row)][0] : -1);
    u_engine.return_now(lane);
    wait_idle();
    if (total_requests[lane] - requests_before != 1)
      fail($sformatf("the hit and the late miss on bucket %h sent %0d requests, expected one", bucket,
                     total_requests[lane] - requests_before));
    if (hit_sample.closed <= 0 || held_sample.closed <= 0)
      fail("a sample of the pinned-bucket case did not complete");
  endtask

  task automatic test_directed();
    pooled_ready_permille = 1000;
    fixed_order_samples();
    full_bucket_pair();
    pending_bucket_wait();
    shared_rows();
    all_miss_burst();
    single_lookup_rate();
    isolated_hits();
    samples_beyond_credits();
    hit_behind_busy_destination();
    long_waiter_lists();
    slice_zero_stress();
  endtask

  // RANDOM MIX
  task automatic test_random();
    logic [2:0] fields[LANES];
    int low;

    size_min = 1;
    size_max = rand_range(4, 20);
    long_sample_permille = 20;
    cold_permille = rand_range(20, 300);
    hot_rows = rand_range(40, 200);
    gap_permille = 200;
    read_permille = 50;
    random_end = 1;
    garbage_when_idle = 1;
    pooled_ready_permille = rand_range(400, 950);
    low = rand_range(5, 50);
    set_engine_delay(low, low + rand_range(0, 250));
    for (int s = 0; s < 16; s++)
      u_engine.credit_target[s] = rand_range(1, 63);
    u_engine.credit_permille = rand_range(300, 1000);
    $display("INFO sizes 1..%0d, cold %0d permille, %0d hot rows, pooled_ready %0d permille, engine delay %0d..%0d",
             size_max, cold_permille, hot_rows, pooled_ready_permille, u_engine.delay_min, u_engine.delay_max);

    foreach (fields[k])
      fields[k] = 3'(rand_range(0, 7));
    set_shard_fields(fields);
    clear_counters();
    run_traffic(6000);
    stop_traffic();
    wait_idle();
    check_counters();
  endtask
