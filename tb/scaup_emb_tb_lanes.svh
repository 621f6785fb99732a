// LOOKUP LANES AND LINK EDGES

  localparam int LANE_PACE_LIMIT = 4;   // cycles between packets of a lane with reads waiting
  localparam real POOL_RATE_LIMIT = 1.10;

  // HALF-CYCLE MONITOR STATE
  longint      negedge_count = 0;
  bit          request_up_seen = 0;
  longint      request_rise_at = -1;
  int          watched_shard = -1;
  longint      credit_pulse_at = -1;
  longint      pulse_planned_at = -1;  // the test's credit pulse is on the pins in this cycle
  bit          lane_logging = 0;
  longint      lane_log_time[LANES][$];
  logic [1:0]  lane_log_kind[LANES][$];
  bit          read_limit_check = 0;

  // Sampling at the falling edge sees every pin as it stands for
  // the whole cycle, and keeps clear of the order of the rising-edge blocks.
  always @(negedge clk) begin
    negedge_count++;

    // Link rise and credit pulses at the east pins
    if (request_link_up && !request_up_seen)
      request_rise_at = negedge_count;
    request_up_seen = request_link_up;
    if (watched_shard >= 0 && request_credit[watched_shard] && credit_pulse_at < 0)
      credit_pulse_at = negedge_count;
    if (watched_shard >= 0 && pulse_planned_at == negedge_count + 1)
      u_engine.pulse_once[watched_shard] = 1'b1;

    // Lane transfers
    if (lane_logging)
      for (int n = 0; n < LANES; n++)
        if (lookup_valid[n] && lookup_ready[n]) begin
          lane_log_time[n].push_back(negedge_count);
          lane_log_kind[n].push_back(lookup_kind[2*n +: 2]);
        end

    if (read_limit_check)
      for (int n = 0; n < LANES; n++)
        if (read_queue[n].size() > READS_PER_LANE) begin
          fail($sformatf("bench: lane %0d holds %0d unanswered reads, more than %0d", n, read_queue[n].size(), READS_PER_LANE));
          read_limit_check = 0;
        end
  end

  function automatic void report_pool_reads();
    if (!pool_probe_bound)
      return;
    if (pool_reads == 0)
      $display("INFO pooling reads in an idle hub: none timed");
    else
      $display("INFO pooling reads in an idle hub: %0d timed, %0d to %0d cycles from the request to the first beat at the pooling input",
               pool_reads, pool_read_fastest, pool_read_slowest);
  endfunction

  // LANE TRANSFER LOG
  task automatic start_lane_log();
    for (int n = 0; n < LANES; n++) begin
      lane_log_time[n].delete();
      lane_log_kind[n].delete();
    end
    lane_logging = 1;
  endtask

  function automatic string kind_name(logic [1:0] kind);
    case (kind)
      KIND_LOOKUP:     return "lookup";
      KIND_SAMPLE_END: return "sample end";
      KIND_CFG_WRITE:  return "write";
      default:         return "read";
    endcase
  endfunction

  // Every packet of the lane must be taken, each within LANE_PACE_LIMIT
  // cycles of the packet before it
  function automatic void check_lane_pace(int lane, int packets, string what);
    for (int i = 1; i < lane_log_time[lane].size(); i++)
      if (lane_log_time[lane][i] - lane_log_time[lane][i-1] > LANE_PACE_LIMIT) begin
        fail($sformatf("%s: lane %0d took its %s (packet %0d of %0d) %0d cycles after the %s before it, limit %0d",
                       what, lane, kind_name(lane_log_kind[lane][i]), i + 1, packets,
                       lane_log_time[lane][i] - lane_log_time[lane][i-1], kind_name(lane_log_kind[lane][i-1]), LANE_PACE_LIMIT));
        return;
      end
    if (lane_log_time[lane].size() != packets)
      fail($sformatf("%s: lane %0d took %0d of its %0d packets", what, lane, lane_log_time[lane].size(), packets));
  endfunction

  task automatic wait_lane_taken(int lane, int limit, string what);
    int waited;
    waited = 0;
    while ((lane_queue[lane].size() > 0 || offering[lane]) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (lane_queue[lane].size() > 0 || offering[lane])
      fail($sformatf("%s: lane %0d still holds %0d packets after %0d cycles", what, lane,
                     lane_queue[lane].size() + int'(offering[lane]), limit));
  endtask

  function automatic packet_t read_packet(int target, logic [7:0] address);
    return make_packet(KIND_CFG_READ, 32'h0, register_tag(target, address));
  endfunction

  // LINK REGISTER
  task automatic link_register();
    config_read(0, 8, emb_pkg::REG_LINK);
    wait_idle();
  endtask

  // READS BESIDE LOOKUPS
  // Two reads on every lane in consecutive cycles, then lookups of cached
  // rows on lane 6 for a sample that lane 7 closes behind its own reads. The
  // lookups must go at the lane's own pace while the reads wait.
  task automatic reads_beside_lookups();
    localparam int LANE = 6;
    localparam int POOL = 7;
    logic [31:0] rows[$];
    sample_c sample;
    packet_t packets[$];
    int packet_lanes[$];

    set_engine_delay(20, 40);
    pooled_ready_permille = 1000;
    for (int i = 0; i < 3; i++)
      rows.push_back(hot_row(LANE, 100 + i));
    send_sample(lane_sample(POOL, LANE, rows));
    wait_idle();

    start_lane_log();
    for (int n = 0; n < LANES; n++)
      repeat (2)
        config_read(n, 8, emb_pkg::REG_UNIT_ID);
    sample = new_sample(POOL);
    foreach (rows[i]) begin
      sample.add(LANE, rows[i]);
      packets.push_back(make_packet(KIND_LOOKUP, rows[i], sample.tag));
      packet_lanes.push_back(LANE);
    end
    sample.expect_exact();
    packets.push_back(make_packet(KIND_SAMPLE_END, 32'(rows.size()), sample.tag));
    packet_lanes.push_back(POOL);
    open_by_hand(sample, packets, packet_lanes);
    wait_idle();
    lane_logging = 0;

    check_lane_pace(LANE, 5, "two reads on every lane");
    check_lane_pace(POOL, 3, "two reads on every lane");
    if (lane_log_time[LANE].size() == 5)
      $display("INFO two reads on every lane: lane %0d took its three lookups %0d, %0d and %0d cycles after its second read",
               LANE, lane_log_time[LANE][2] - lane_log_time[LANE][1], lane_log_time[LANE][3] - lane_log_time[LANE][1],
               lane_log_time[LANE][4] - lane_log_time[LANE][1]);
  endtask

  // READS BEHIND A HELD POOLED LANE
  // Pooled lane 7 is held with a sum packet waiting, so no answer can leave
  // it. Lookup lane 7 then carries `reads` reads and the lookups of a sample
  // pooled on lane 0, which must close while the reads still wait.
  task automatic reads_behind_held_lane(int reads);
    localparam int LANE = 7;
    localparam int POOL = 0;
    logic [15:0] addresses[READS_PER_LANE] = '{16'h8000, 16'h7000, 16'h8040, 16'h0100};
    logic [31:0] rows[$];
    sample_c waiting;
    sample_c sample;
    packet_t packets[$];
    int packet_lanes[$];
    int waited;
    string what;

    what = $sformatf("%0d reads on lane %0d behind its held pooled lane", reads, LANE);
    set_engine_delay(20, 40);
    for (int i = 0; i < 4; i++)
      rows.push_back(hot_row(LANE, 110 + i));
    send_sample(lane_sample(POOL, LANE, rows));
    wait_idle();

    // A sum packet waits on pooled lane 7
    hold_pooled[LANE] = 1;
    waiting = directed_sample(LANE, '{LANE, 6}, '{hot_row(LANE, 120 + reads), hot_row(6, 120 + reads)});
    send_sample(waiting);
    waited = 0;
    while (!pooled_valid[LANE] && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    if (!pooled_valid[LANE])
      fail($sformatf("%s: no sum packet waiting on pooled lane %0d", what, LANE));
    repeat (4) @(posedge clk);

    start_lane_log();
    for (int i = 0; i < reads; i++)
      packets.push_back(make_packet(KIND_CFG_READ, 32'h0, addresses[i]));
    sample = new_sample(POOL);
    foreach (rows[i]) begin
      sample.add(LANE, rows[i]);
      packets.push_back(make_packet(KIND_LOOKUP, rows[i], sample.tag));
    end
    sample.expect_exact();
    foreach (packets[i])
      packet_lanes.push_back(LANE);
    packets.push_back(make_packet(KIND_SAMPLE_END, 32'(rows.size()), sample.tag));
    packet_lanes.push_back(POOL);
    open_by_hand(sample, packets, packet_lanes);

    waited = 0;
    while (sample.closed <= 0 && waited < 300) begin
      @(posedge clk);
      waited++;
    end
    lane_logging = 0;
    if (sample.closed <= 0)
      fail($sformatf("%s: the sample pooled on lane %0d did not close within 300 cycles while pooled_ready[%0d] was low",
                     what, POOL, LANE));
    else
      $display("INFO %s: the sample pooled on lane %0d closed %0d cycles after it opened, %0d reads unanswered",
               what, POOL, sample.closed - sample.opened, read_queue[LANE].size());
    check_lane_pace(LANE, reads + rows.size(), what);

    // The answers leave in order once the lane is released
    hold_pooled[LANE] = 0;
    wait_idle();
  endtask

  // ORDER ON ONE LANE
  // Each lane's pooled lane is held while its packets go in, so every read
  // waits for its answer.
  task automatic config_order();
    logic [2:0] fields[LANES];
    logic [31:0] early;
    logic [31:0] late;
    logic [31:0] rows[$];
    sample_c sample;
    packet_t packets[$];
    int cut_lane;
    int waited;

    // A lookup, a read, a write and a read of CONTROL, and a lookup on lane 2.
    // The first lookup keeps the old field and the second takes the new one.
    set_engine_delay(20, 60);
    foreach (fields[k])
      fields[k] = 3'h2;
    set_shard_fields(fields);
    do
      early = fresh_row();
    while (shard_of(early, 3'h2) == shard_of(early, 3'h6));
    do
      late = fresh_row();
    while (shard_of(late, 3'h2) == shard_of(late, 3'h6));
    hold_pooled[2] = 1;
    hold_pooled[5] = 1;
    sample = new_sample(2);
    sample.add(2, early);
    sample.add(2, late);
    sample.expect_exact();
    strict_shard[key_of(2, early)] = shard_of(early, 3'h2);
    strict_shard[key_of(2, late)] = shard_of(late, 3'h6);
    packets.push_back(make_packet(KIND_LOOKUP, early, sample.tag));
    packets.push_back(read_packet(2, emb_pkg::REG_CONTROL));
    packets.push_back(make_packet(KIND_CFG_WRITE, 32'h6, register_tag(2, emb_pkg::REG_CONTROL)));
    packets.push_back(read_packet(2, emb_pkg::REG_CONTROL));
    packets.push_back(make_packet(KIND_LOOKUP, late, sample.tag));
    packets.push_back(make_packet(KIND_SAMPLE_END, 32'h2, sample.tag));
    open_by_hand(sample, packets, '{2, 2, 2, 2, 2, 2});

    // A counter read, cleared and read again on lane 5
    config_read(5, 5, emb_pkg::REG_LOOKUPS);
    config_write(5, 5, emb_pkg::REG_LOOKUPS, 32'h0);
    config_read(5, 5, emb_pkg::REG_LOOKUPS);
    config_read(5, 8, emb_pkg::REG_UNIT_ID);
    wait_lane_taken(2, 200, "read, write and read of CONTROL behind a held pooled lane");
    wait_lane_taken(5, 200, "read, clear and read of LOOKUPS behind a held pooled lane");
    repeat (40) @(posedge clk);
    hold_pooled[2] = 0;
    hold_pooled[5] = 0;
    wait_idle();
    foreach (fields[k])
      fields[k] = 3'h0;
    set_shard_fields(fields);

    // Reads while a sum packet is half sent on lane 3 must follow it
    cut_lane = 3;
    rows.delete();
    for (int i = 0; i < 2; i++)
      rows.push_back(hot_row(cut_lane, 130 + i));
    send_sample(lane_sample(cut_lane, cut_lane, rows));
    wait_idle();
    send_sample(lane_sample(cut_lane, cut_lane, rows));
    waited = 0;
    while (!(in_packet[cut_lane] && beat_index[cut_lane] >= 4) && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    if (!in_packet[cut_lane])
      fail($sformatf("no sum packet under way on pooled lane %0d", cut_lane));
    hold_pooled[cut_lane] = 1;
    config_read(cut_lane, 8, emb_pkg::REG_UNIT_ID);
    config_read(cut_lane, cut_lane, emb_pkg::REG_CONTROL);
    wait_lane_taken(cut_lane, 200, "reads during a sum packet");
    repeat (20) @(posedge clk);
    hold_pooled[cut_lane] = 0;
    wait_idle();
  endtask

  // SUSTAINED WORKLOAD WITH STATUS READS
  // The workload run's traffic, with one read on every lane every 64 cycles.
  task automatic workload_with_reads();
    localparam int WINDOW = 8000;
    logic [15:0] addresses[4] = '{16'h8000, 16'h0000, 16'h8040, 16'h0100};
    bit reading;
    int turn;
    real worst;
    real ratio;

    set_engine_delay(100, 100);
    set_credit_targets(16);
    pooled_ready_permille = 1000;
    size_min = 4;
    size_max = 16;
    hot_rows = 48;
    cold_permille = 0;
    run_traffic(1500);
    cold_permille = 35;
    run_traffic(1000);

    reading = 1;
    turn = 0;
    fork
      while (reading) begin
        repeat (64) @(posedge clk);
        if (reading) begin
          for (int n = 0; n < LANES; n++) begin
            logic [15:0] address;
            address = addresses[(turn + n) % 4];
            if (address == 16'h0000)
              address = register_tag(n, emb_pkg::REG_CONTROL);
            lane_queue[n].push_back(make_packet(KIND_CFG_READ, 32'h0, address));
          end
          turn++;
        end
      end
    join_none
    window_start = cycle;
    run_traffic(WINDOW);
    window_end = cycle;
    reading = 0;
    stop_traffic();
    wait_idle();

    worst = 0.0;
    for (int n = 0; n < LANES; n++) begin
      real per_lookup;
      per_lookup = window_lookups_done[n] > 0 ? real'(WINDOW) / real'(window_lookups_done[n]) : 1.0e9;
      if (per_lookup > worst)
        worst = per_lookup;
    end
    ratio = worst / real'(emb_pkg::ROW_CYCLES);
    $display("INFO workload with a read on every lane every 64 cycles: %0d reads, worst slice %0.3f cycles a lookup, pool_rate_ratio %0.3f, miss ratio %0.4f",
             turn * LANES, worst, ratio, window_lookups_in > 0 ? real'(window_requests) / real'(window_lookups_in) : 0.0);
    if (ratio > POOL_RATE_LIMIT)
      fail($sformatf("workload with a read on every lane every 64 cycles: pool_rate_ratio %0.3f, limit %0.2f", ratio, POOL_RATE_LIMIT));
    if (window_lookups_in == 0 || real'(window_requests) / real'(window_lookups_in) > 0.10)
      fail("the workload window must run a warm cache with at most 10% misses");
  endtask

  task automatic test_config_reads();
    read_limit_check = 1;
    link_register();
    reads_beside_lookups();
    for (int reads = 1; reads <= READS_PER_LANE; reads++)
      reads_behind_held_lane(reads);
    config_order();
    workload_with_reads();
    read_limit_check = 0;
  endtask

  // SHARD CREDITS AT THE LINK RISE
  // The engine sends one pulse for a shard a few cycles before
  // request_link_up rises, and none after. The count starts at zero at the
  // rise, so lookups that miss on that shard must wait for later pulses.
  task automatic credit_before_rise(int early, int shard, longint offset);
    longint mark;
    int requests_before;
    logic [31:0] rows[$];
    string what;

    what = $sformatf("pulse on shard %0d %0d cycles before the rise", shard, early);
    wait_idle();
    u_engine.credit_target[shard] = 0;
    watched_shard = shard;
    credit_pulse_at = -1;
    core_reset(4);
    mark = negedge_count;
    pulse_planned_at = mark + offset - early;
    links_settle();
    pulse_planned_at = -1;
    if (request_rise_at - mark != offset)
      fail($sformatf("bench: request_link_up rose %0d cycles after the reset, %0d after the first one", request_rise_at - mark, offset));
    if (credit_pulse_at != request_rise_at - early)
      fail($sformatf("bench: the %s reached the pins %0d cycles before the rise", what, request_rise_at - credit_pulse_at));

    // Two misses on the shard, then one pulse for each
    requests_before = u_engine.requests_seen[shard];
    rows.push_back(fresh_row_in_shard(1, shard));
    rows.push_back(fresh_row_in_shard(2, shard));
    send_sample(directed_sample(1, '{1, 2}, rows));
    repeat (100) @(posedge clk);
    if (u_engine.requests_seen[shard] != requests_before)
      fail($sformatf("%s: %0d requests to the shard with no pulse since request_link_up rose",
                     what, u_engine.requests_seen[shard] - requests_before));
    for (int pulse = 1; pulse <= 2; pulse++) begin
      u_engine.pulse_once[shard] = 1'b1;
      repeat (60) @(posedge clk);
      if (u_engine.requests_seen[shard] - requests_before != pulse)
        fail($sformatf("%s: %0d requests to the shard after %0d pulses since the rise, expected %0d",
                       what, u_engine.requests_seen[shard] - requests_before, pulse, pulse));
    end
    wait_idle();
    $display("INFO %s: %0d requests after two pulses since the rise", what, u_engine.requests_seen[shard] - requests_before);
    watched_shard = -1;
    u_engine.credit_target[shard] = 8;
  endtask

  task automatic credit_at_link_rise();
    longint mark;
    longint offset;

    // Reference reset, for the cycle in which request_link_up rises
    wait_idle();
    core_reset(4);
    mark = negedge_count;
    links_settle();
    offset = request_rise_at - mark;
    for (int early = 1; early <= 3; early++)
      credit_before_rise(early, 4 + early, offset);
  endtask

  // ISOLATED HITS IN AN IDLE HUB
  task automatic idle_hub_reads();
    logic [31:0] rows[LANES];
    int lanes[$];
    logic [31:0] list[$];
    int reads_before;

    set_engine_delay(20, 40);
    for (int n = 0; n < LANES; n++) begin
      rows[n] = fresh_row();
      lanes.push_back(n);
      list.push_back(rows[n]);
    end
    send_sample(directed_sample(0, lanes, list));
    wait_idle();
    reads_before = pool_reads;
    for (int p = 0; p < LANES; p++) begin
      sample_c sample;
      sample = new_sample(p);
      sample.add((p + 1) % LANES, rows[(p + 1) % LANES]);
      sample.expect_exact();
      send_sample(sample);
      wait_idle();
    end
    if (pool_probe_bound && pool_reads - reads_before < LANES)
      fail($sformatf("only %0d of %0d isolated hits were timed as pooling reads in an idle hub", pool_reads - reads_before, LANES));
  endtask

  task automatic test_link_edges();
    credit_at_link_rise();
    idle_hub_reads();
  endtask
