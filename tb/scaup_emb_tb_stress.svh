// SLICE STRESS ON LANE 0

  // Rows that the engine owes slice `slice`, released one at a time
  function automatic void release_row(int slice, logic [31:0] row);
    foreach (u_engine.outstanding[i])
      if (int'(u_engine.outstanding[i].slice) == slice && u_engine.outstanding[i].row == row)
        u_engine.outstanding[i].due = cycle;
  endfunction

  task automatic wait_requests(int lane, longint target, int limit, string what);
    int waited;
    waited = 0;
    while (total_requests[lane] < target && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (total_requests[lane] < target)
      fail($sformatf("%s: slice %0d sent %0d of %0d requests within %0d cycles", what, lane,
                     total_requests[lane] - (target - emb_pkg::SLOTS), emb_pkg::SLOTS, limit));
  endtask

  // Lookups of `rows` on one lane, cut into samples of at most `size` over the given pooling lanes
  task automatic send_rows(int lane, logic [31:0] rows[$], int size, int pool_lanes[$]);
    int next_pool;
    next_pool = 0;
    for (int first = 0; first < rows.size(); first += size) begin
      int lanes[$];
      logic [31:0] list[$];
      for (int i = first; i < first + size && i < rows.size(); i++) begin
        lanes.push_back(lane);
        list.push_back(rows[i]);
      end
      send_sample(directed_sample(pool_lanes[next_pool], lanes, list));
      next_pool = (next_pool + 1) % pool_lanes.size();
    end
  endtask

  task automatic hit_run(int lane, logic [31:0] row, int first_pool);
    sample_c samples[4];
    for (int i = 0; i < 4; i++) begin
      packet_t packets[$];
      int packet_lanes[$];
      samples[i] = new_sample((first_pool + i) % LANES);
      repeat (4)
        samples[i].add(lane, row);
      samples[i].expect_exact();
      packets.push_back(make_packet(KIND_SAMPLE_END, 32'h4, samples[i].tag));
      packet_lanes.push_back(samples[i].tag[2:0]);
      open_by_hand(samples[i], packets, packet_lanes);
    end
    for (int i = 0; i < 16; i++) begin
      packet_t packet;
      packet = make_packet(KIND_LOOKUP, row, samples[i % 4].tag);
      packet.gap = rand_range(0, 3);
      lane_queue[lane].push_back(packet);
    end
  endtask

  // Two hits on each filled row, eight idle cycles apart, in an otherwise idle
  // slice. The second hit is then decided in the cycle in which the source
  // reads beat 3 of the first hit's row, so one pin is added and one removed
  // in the same cycle.
  task automatic hit_pairs(int lane, logic [31:0] rows[emb_pkg::SLOTS]);
    for (int first = 0; first < emb_pkg::SLOTS; first += 8) begin
      int lanes[$];
      logic [31:0] list[$];
      sample_c sample;
      for (int k = first; k < first + 8; k++)
        repeat (2) begin
          lanes.push_back(lane);
          list.push_back(rows[k]);
        end
      sample = directed_sample((first / 8) % LANES, lanes, list);
      sample.gap = 8;
      send_sample(sample);
    end
    wait_idle();
  endtask

  // Slot pressure. 128 rows of slice 0 are looked up many times with slow
  // pooled lanes, so slots stay pinned while their rows are read. Then 128 new
  // rows must all be pending at once, which needs every pin count back at zero.
  // The new rows take the old rows' slots at the same way of other buckets, so
  // the old rows must miss again when they come back.
  task automatic slot_pressure();
    localparam int LANE = 0;
    int pool_lanes[$] = '{0, 1, 2, 3, 4, 5, 6, 7};
    logic [31:0] old_rows[emb_pkg::SLOTS];
    logic [31:0] new_rows[emb_pkg::SLOTS];
    logic [31:0] rows[$];
    bit used[emb_pkg::SLOTS];
    int distinct;
    longint requests_before;

    wait_idle();
    core_reset(4);
    links_settle();
    for (int k = 0; k < emb_pkg::SLOTS; k++) begin
      old_rows[k] = bucket_row(8'(k), 6000 + k);
      new_rows[k] = bucket_row(8'(emb_pkg::SLOTS + k), 7000 + k);
    end

    // Misses joined while pending, some by long waiter lists
    set_engine_delay(30, 120);
    pooled_ready_permille = 300;
    rows.delete();
    for (int k = 0; k < emb_pkg::SLOTS; k++)
      repeat (k % 16 == 5 ? 13 : 3)
        rows.push_back(old_rows[k]);
    send_rows(LANE, rows, 16, pool_lanes);
    wait_idle();

    // Runs of hits on each filled row, spread over four pooling slices and
    // spaced at random, so later hits meet the reads of earlier ones
    set_engine_delay(20, 60);
    pooled_ready_permille = 1000;
    for (int k = 0; k < emb_pkg::SLOTS; k++)
      hit_run(LANE, old_rows[(k * 37) % emb_pkg::SLOTS], k);
    wait_idle();
    hit_pairs(LANE, old_rows);

    // Every slot pending at once
    set_engine_delay(100000, 100000);
    requests_before = total_requests[LANE];
    rows.delete();
    for (int k = 0; k < emb_pkg::SLOTS; k++)
      rows.push_back(new_rows[k]);
    send_rows(LANE, rows, 16, pool_lanes);
    wait_requests(LANE, requests_before + emb_pkg::SLOTS, 3000, "all slots pending at once");
    distinct = 0;
    foreach (new_rows[k])
      if (last_slot.exists(key_of(LANE, new_rows[k])) && !used[last_slot[key_of(LANE, new_rows[k])]]) begin
        used[last_slot[key_of(LANE, new_rows[k])]] = 1;
        distinct++;
      end
    if (distinct != emb_pkg::SLOTS)
      fail($sformatf("128 pending rows of slice %0d hold only %0d distinct slots", LANE, distinct));
    set_engine_delay(20, 60);
    u_engine.return_now(LANE);
    wait_idle();

    // The old rows lost their slots and must miss again, every sum exact
    requests_before = total_requests[LANE];
    rows.delete();
    for (int k = 0; k < emb_pkg::SLOTS; k++)
      rows.push_back(old_rows[k]);
    send_rows(LANE, rows, 16, pool_lanes);
    wait_idle();
    if (total_requests[LANE] - requests_before != emb_pkg::SLOTS)
      fail($sformatf("%0d of 128 rows whose slots were taken by other buckets were requested again",
                     total_requests[LANE] - requests_before));
  endtask

  // Full buckets hit at every way. After a core reset 128 rows of slice 0 fill
  // 32 buckets of four, one bucket after another. Once every row has been
  // returned and read, each row is looked up again and must hit, because the
  // slice holds no other row. The second pass starts and ends with a bucket of
  // two rows, which moves the third and fourth row of each bucket two places
  // along the order of the misses.
  task automatic full_bucket_hits();
    localparam int LANE = 0;
    int pool_lanes[$] = '{0, 1, 2, 3, 4, 5, 6, 7};
    logic [31:0] rows[$];
    longint requests_before;
    longint second_start;
    int missed;

    for (int pass = 0; pass < 2; pass++) begin
      wait_idle();
      core_reset(4);
      links_settle();
      set_engine_delay(20, 60);
      rows.delete();
      for (int k = 0; k < emb_pkg::SLOTS; k++)
        rows.push_back(bucket_row(8'(40 * pass + (k + 2 * pass) / 4), 30000 + 200 * pass + k));

      // Misses fill the buckets
      requests_before = total_requests[LANE];
      send_rows(LANE, rows, 16, pool_lanes);
      wait_idle();
      if (total_requests[LANE] - requests_before != emb_pkg::SLOTS)
        fail($sformatf("full buckets, pass %0d: %0d requests for %0d new rows after a core reset",
                       pass, total_requests[LANE] - requests_before, emb_pkg::SLOTS));

      // Every row again
      requests_before = total_requests[LANE];
      second_start = cycle;
      send_rows(LANE, rows, 16, pool_lanes);
      wait_idle();
      missed = 0;
      foreach (rows[k])
        if (request_cycle.exists(key_of(LANE, rows[k])) && request_cycle[key_of(LANE, rows[k])] >= second_start) begin
          $display("DETAIL full buckets, pass %0d: row %h of bucket %h, miss %0d after the reset, requested again in cycle %0d",
                   pass, rows[k], 8'(row_hash(rows[k])), k + 1, request_cycle[key_of(LANE, rows[k])]);
          missed++;
        end
      $display("INFO full buckets, pass %0d: %0d rows in %0d buckets looked up again in %0d cycles, %0d requests",
               pass, emb_pkg::SLOTS, emb_pkg::SLOTS / 4 + pass, cycle - second_start, total_requests[LANE] - requests_before);
      if (total_requests[LANE] != requests_before || missed > 0)
        fail($sformatf("full buckets, pass %0d: %0d filled rows of slice %0d missed again with %0d requests, expected every row to hit",
                       pass, missed, LANE, total_requests[LANE] - requests_before));
    end
  endtask

  // A slot moves between two buckets at one way. 127 rows are held pending,
  // so a miss can only take the one slot left. Buckets A and B each hold
  // `way` of those rows, so a new row in either goes to the next way. Row X
  // takes the free slot at that way of A, then row Y takes it at the same way
  // of B, and A still names the slot for X. X must miss when it comes back.
  // A row is looked up and returned right after the reset, so the slot left
  // free in the first round has held a row.
  task automatic slot_between_buckets();
    localparam int LANE = 0;
    int pool_lanes[$] = '{1, 2, 3, 4, 5, 6, 7};
    logic [31:0] first_row;

    wait_idle();
    core_reset(4);
    links_settle();
    set_engine_delay(20, 60);
    first_row = bucket_row(8'd2, 20000);
    send_sample(directed_sample(0, '{LANE}, '{first_row}));
    wait_idle();

    for (int way = 3; way > 0; way--) begin
      int base;
      logic [31:0] held[$];
      logic [31:0] row_x;
      logic [31:0] row_y;
      bit used[emb_pkg::SLOTS];
      int free_count;
      logic [6:0] free_slot;
      longint requests_before;

      base = 64 * (3 - way);
      for (int i = 0; i < way; i++) begin
        held.push_back(bucket_row(8'(base), 20100 + 1000 * way + i));
        held.push_back(bucket_row(8'(base + 1), 20200 + 1000 * way + i));
      end
      for (int i = 0; held.size() < emb_pkg::SLOTS - 1; i++)
        held.push_back(bucket_row(8'(base + 3 + i / 4), 20300 + 1000 * way + i));
      row_x = bucket_row(8'(base), 20900 + 1000 * way);
      row_y = bucket_row(8'(base + 1), 20901 + 1000 * way);

      set_engine_delay(100000, 100000);
      requests_before = total_requests[LANE];
      send_rows(LANE, held, 16, pool_lanes);
      wait_requests(LANE, requests_before + emb_pkg::SLOTS - 1, 3000, "one slot left");
      foreach (held[i])
        if (last_slot.exists(key_of(LANE, held[i])))
          used[last_slot[key_of(LANE, held[i])]] = 1;
      free_count = 0;
      free_slot = '0;
      for (int slot = 0; slot < emb_pkg::SLOTS; slot++)
        if (!used[slot]) begin
          free_count++;
          free_slot = 7'(slot);
        end
      if (free_count != 1)
        fail($sformatf("way %0d: %0d slots of slice %0d are not pending, expected one", way, free_count, LANE));

      move_to_free_slot(LANE, row_x, free_slot, way, "X");
      move_to_free_slot(LANE, row_y, free_slot, way, "Y");
      requests_before = total_requests[LANE];
      move_to_free_slot(LANE, row_x, free_slot, way, "X again");
      if (total_requests[LANE] - requests_before != 1)
        fail($sformatf("way %0d: row %h missed %0d times after its slot went to the same way of another bucket, expected once",
                       way, row_x, total_requests[LANE] - requests_before));

      set_engine_delay(20, 60);
      u_engine.return_now(LANE);
      wait_idle();
    end
  endtask

  // One lookup whose miss must take the free slot. The engine returns the row
  // as soon as it is asked for.
  task automatic move_to_free_slot(int lane, logic [31:0] row, logic [6:0] slot, int way, string what);
    sample_c sample;
    longint requests_before;
    int waited;

    requests_before = total_requests[lane];
    sample = directed_sample(0, '{lane}, '{row});
    send_sample(sample);
    waited = 0;
    while (sample.closed <= 0 && waited < 600) begin
      if (request_cycle.exists(key_of(lane, row)))
        release_row(lane, row);
      @(posedge clk);
      waited++;
    end
    if (sample.closed <= 0)
      fail($sformatf("way %0d, row %s: its sample did not complete", way, what));
    else if (total_requests[lane] != requests_before && last_slot[key_of(lane, row)] != slot)
      fail($sformatf("way %0d, row %s: took slot %0d while slot %0d was the only one not pending",
                     way, what, last_slot[key_of(lane, row)], slot));
  endtask

  // A row fills while lookups join another pending row of the same slice. Each
  // fill of slot x is met by a run of joins to slot x + 8, which must wait for
  // their own row. Lookups decide one every two cycles, so a second pass moves
  // the fills by one cycle against the joins.
  task automatic fill_beside_join();
    localparam int LANE = 0;
    localparam int JOINS = 7;
    logic [31:0] rows[$];
    logic [31:0] slot_row[emb_pkg::SLOTS];
    bit known[emb_pkg::SLOTS];
    int pool_lanes[$] = '{1, 2, 3, 4, 5, 6, 7};
    int next_pool;
    longint requests_before;

    for (int pass = 0; pass < 2; pass++) begin
      wait_idle();
      core_reset(4);
      links_settle();

      // Every slot pending, and which row each one waits for
      set_engine_delay(100000, 100000);
      requests_before = total_requests[LANE];
      rows.delete();
      for (int k = 0; k < emb_pkg::SLOTS; k++)
        rows.push_back(bucket_row(8'(k), 8000 + 200 * pass + k));
      send_rows(LANE, rows, 16, pool_lanes);
      wait_requests(LANE, requests_before + emb_pkg::SLOTS, 3000, "fill beside join");
      foreach (known[s])
        known[s] = 0;
      foreach (rows[k])
        if (last_slot.exists(key_of(LANE, rows[k]))) begin
          slot_row[last_slot[key_of(LANE, rows[k])]] = rows[k];
          known[last_slot[key_of(LANE, rows[k])]] = 1;
        end
      repeat (20) @(posedge clk);

      next_pool = 0;
      for (int slot = 0; slot < emb_pkg::SLOTS; slot++) begin
        int partner;
        sample_c sample;
        packet_t packets[$];
        int packet_lanes[$];
        partner = slot + 8;
        if (slot % 16 >= 8 || !known[slot] || !known[partner])
          continue;

        sample = new_sample(pool_lanes[next_pool]);
        next_pool = (next_pool + 1) % pool_lanes.size();
        repeat (JOINS)
          sample.add(LANE, slot_row[partner]);
        sample.expect_exact();
        packets.push_back(make_packet(KIND_SAMPLE_END, 32'(JOINS), sample.tag));
        packet_lanes.push_back(sample.tag[2:0]);
        open_by_hand(sample, packets, packet_lanes);
        wait_lane_empty(LANE);
        repeat (4) @(posedge clk);

        @(negedge clk);
        repeat (JOINS)
          lane_queue[LANE].push_back(make_packet(KIND_LOOKUP, slot_row[partner], sample.tag));
        repeat (4 + pass) @(posedge clk);
        release_row(LANE, slot_row[slot]);
        repeat (30) @(posedge clk);
        release_row(LANE, slot_row[partner]);
        repeat (10) @(posedge clk);
      end
      set_engine_delay(20, 60);
      u_engine.return_now(LANE);
      wait_idle();
    end
  endtask

  // Sums that cancel to a few low bits in every adder lane. Element j ends as
  // 2^-(16 + j/4), so each lane normalizes from eight different depths. The
  // lookups are far apart, so the rows are added in the order given.
  task automatic cancelling_sums();
    logic [31:0] serial_rows[3];
    logic [511:0] words[3];
    int orders[2][3] = '{'{0, 1, 2}, '{1, 2, 0}};

    set_engine_delay(20, 20);
    for (int sign = 0; sign < 2; sign++) begin
      for (int i = 0; i < 3; i++)
        serial_rows[i] = fresh_row();
      for (int j = 0; j < 32; j++) begin
        words[0][16*j +: 16] = {1'(sign), 15'h3F80};      // +1 or -1
        words[1][16*j +: 16] = {1'(sign), 8'(127 - 16 - j / 4), 7'h0};
        words[2][16*j +: 16] = {1'(!sign), 15'h3F80};     // the opposite
      end
      for (int i = 0; i < 3; i++)
        u_engine.add_directed_row(serial_rows[i], words[i]);

      foreach (orders[order]) begin
        sample_c sample;
        sample = new_sample(0);
        sample.fixed_order = 1;
        sample.end_position = 0;
        sample.gap = 100;
        for (int i = 0; i < 3; i++)
          sample.add(0, serial_rows[orders[order][i]]);
        for (int j = 0; j < 32; j++)
          sample.expect_sum[j] = {1'(sign), 8'(127 - 16 - j / 4), 23'h0};
        send_sample(sample);
        wait_idle();
      end
    end
  endtask

  // Sums near the top of the FP32 range, added in a fixed order. Even
  // elements are positive and odd ones negative, so both infinities show.
  // 7F7F + 7B7F + 777F is the largest finite FP32 value exactly, and 7300
  // lies half an ulp above it, so rounding to even carries into infinity.
  task automatic overflow_sums();
    logic [15:0] magnitudes[6] = '{16'h7F7F, 16'h7F7F, 16'h7B7F, 16'h777F, 16'h7300, 16'h72FF};
    logic [31:0] serial_rows[6];
    logic [31:0] negative_big;
    logic [511:0] words;
    int orders[6][4] = '{'{0, 1, -1, -1}, '{0, 1, 6, -1}, '{0, 6, 1, -1},
                         '{0, 2, 3, -1}, '{0, 2, 3, 4}, '{0, 2, 3, 5}};
    logic [30:0] results[6] = '{31'h7F80_0000, 31'h7F80_0000, 31'h7F7F_0000,
                                31'h7F7F_FFFF, 31'h7F80_0000, 31'h7F7F_FFFF};

    set_engine_delay(20, 20);
    foreach (magnitudes[i]) begin
      serial_rows[i] = fresh_row();
      for (int j = 0; j < 32; j++)
        words[16*j +: 16] = {1'(j % 2), magnitudes[i][14:0]};
      u_engine.add_directed_row(serial_rows[i], words);
    end
    negative_big = fresh_row();
    for (int j = 0; j < 32; j++)
      words[16*j +: 16] = {1'(j % 2 == 0), magnitudes[0][14:0]};
    u_engine.add_directed_row(negative_big, words);

    foreach (orders[order]) begin
      sample_c sample;
      sample = new_sample(order % LANES);
      sample.fixed_order = 1;
      sample.end_position = 0;
      sample.gap = 100;
      foreach (orders[order][i])
        if (orders[order][i] >= 0)
          sample.add(0, orders[order][i] == 6 ? negative_big : serial_rows[orders[order][i]]);
      for (int j = 0; j < 32; j++)
        sample.expect_sum[j] = {1'(j % 2), results[order]};
      send_sample(sample);
      wait_idle();
    end
  endtask

  task automatic slice_zero_stress();
    cancelling_sums();
    slot_pressure();
    full_bucket_hits();
    slot_between_buckets();
    fill_beside_join();
    overflow_sums();
  endtask

  // WAITER LISTS ON EVERY LANE
  function automatic int lookups_taken(int lane, logic [31:0] row);
    if (!transfer_cycles.exists(key_of(lane, row)))
      return 0;
    return transfer_cycles[key_of(lane, row)].size();
  endfunction

  // Every lane runs forty rounds. In each, the engine holds a row while eight
  // lookups wait on it and then returns it. The eight entries go back to the
  // free list every time, so no lookup here ever waits for a waiter entry.
  task automatic long_waiter_lists();
    localparam int ROUNDS = 40;
    localparam int WAITERS = 8;
    int lanes_done;

    set_engine_delay(100000, 100000);
    lanes_done = 0;
    for (int n = 0; n < LANES; n++)
      fork
        automatic int lane = n;
        begin
          for (int round = 0; round < ROUNDS; round++) begin
            logic [31:0] row;
            sample_c sample;
            int waited;
            row = fresh_row();
            sample = new_sample((lane + round) % LANES);
            repeat (WAITERS)
              sample.add(lane, row);
            sample.expect_exact();
            send_sample(sample);
            waited = 0;
            while (!(request_cycle.exists(key_of(lane, row)) && lookups_taken(lane, row) == WAITERS)
                   && waited < 2000) begin
              @(posedge clk);
              waited++;
            end
            if (waited >= 2000) begin
              fail($sformatf("lane %0d round %0d: %0d of %0d lookups of a pending row taken in %0d cycles, with no other row waiting on the lane",
                             lane, round, lookups_taken(lane, row), WAITERS, waited));
              break;
            end
            repeat (12) @(posedge clk);
            release_row(lane, row);
          end
          lanes_done++;
        end
      join_none
    while (lanes_done < LANES)
      @(posedge clk);
    set_engine_delay(20, 60);
    u_engine.return_now(-1);
    wait_idle();
  endtask
