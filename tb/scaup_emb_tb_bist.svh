// BIST AND TAP RUNS ACROSS TCK AND CLK

  localparam int RUN_END_CYCLES = 2570;     // links fall to the end of a run
  localparam int RUN_LINKS_UP_CYCLES = 2833; // links fall to their rise after a run
  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_BIST_STATUS = 4'h9;

  // One point of each case in the bist_crossing run, every point with +sweep
  function automatic bit sweep();
    return $test$plusargs("sweep");
  endfunction

  // LINK EDGES AT THE PINS
  real    link_fall_ns = 0.0;
  real    link_up_ns = 0.0;
  real    reset_release_ns = 0.0;
  int     link_falls = 0;
  int     link_rises = 0;
  bit     link_seen = 0;

  always @(posedge clk) begin
    if (link_seen && !lookup_link_up) begin
      link_falls++;
      link_fall_ns = $realtime;
    end
    if (!link_seen && lookup_link_up) begin
      link_rises++;
      link_up_ns = $realtime;
    end
    link_seen = lookup_link_up;
  end

  // SHARED STEPS
  function automatic real cycles_since(real start_ns);
    return ($realtime - start_ns) / period_ns;
  endfunction

  task automatic wait_until_ns(real when_ns);
    if (when_ns > $realtime)
      #(when_ns - $realtime);
  endtask

  task automatic set_tck_period(real tck_ns);
    u_tap.tck_half_ns = tck_ns / 2.0;
    $display("INFO tck period %0.1f ns", tck_ns);
  endtask

  task automatic start_run(logic [31:0] mask);
    int falls;
    falls = link_falls;
    expect_link_down = 1;
    u_tap.write_bist(mask, 1'b1);
    for (int waited = 0; link_falls == falls; waited++) begin
      @(posedge clk);
      if (waited > 400) begin
        fail($sformatf("links still up %0d cycles after BIST was started on mask %h", waited, mask));
        return;
      end
    end
  endtask

  // The links must rise once, from low to high cycles after since_ns, counted
  // from the rises seen before the event. A check that fails leaves the links
  // down for a run's length, so later points wait for them rather than end
  // the whole run.
  task automatic wait_links_back(string what, int rises, real since_ns, int low, int high);
    real delay;
    while (link_rises == rises && cycles_since(since_ns) <= high)
      @(posedge clk);
    if (link_rises == rises) begin
      fail($sformatf("%s: links not up within %0d cycles, expected from %0d to %0d", what, high, low, high));
      while (link_rises == rises && cycles_since(since_ns) < high + 6000)
        @(posedge clk);
    end else begin
      delay = (link_up_ns - since_ns) / period_ns;
      $display("INFO %s: links up %0.0f cycles later", what, delay);
      if (delay < low)
        fail($sformatf("%s: links rose %0.0f cycles later, expected from %0d to %0d", what, delay, low, high));
    end
    wait_links_up(6000);
    expect_link_down = 0;
  endtask

  task automatic pulse_core_reset(real low_ns);
    expect_link_down = 1;
    rst_n = 1'b0;
    #(low_ns);
    rst_n = 1'b1;
    reset_release_ns = $realtime;
    @(posedge clk);
    reset_release_cycle = cycle;
  endtask

  function automatic string status_text(logic [65:0] status);
    return $sformatf("mask %h running %b done %b fail %h", status[65:34], status[33], status[32], status[31:0]);
  endfunction

  task automatic expect_status(string what, logic [65:0] expected);
    logic [65:0] status;
    u_tap.read_bist_status(status);
    if (status !== expected)
      fail($sformatf("%s: BIST_STATUS reads %s, expected %s", what, status_text(status), status_text(expected)));
  endtask

  function automatic logic [31:0] fault_from_plusargs();
    string fault_name;
    int fault_macro;
    fault_macro = -1;
    if ($value$plusargs("bist_fault=%s", fault_name))
      fault_macro = macro_of(fault_name);
    if (fault_macro < 0) begin
      fail("this run needs +bist_fault naming one macro instance");
      return 32'h0;
    end
    return 32'h1 << fault_macro;
  endfunction

  // POWER-UP
  // Both resets low with clk running and TCK stopped, trst_n released first,
  // then rst_n, then TCK started.
  task automatic power_up_sequence();
    rst_n = 1'b0;
    judging = 0;
    repeat (8) @(posedge clk);
    judging = 1;
    repeat (52) @(posedge clk);
    #(period_ns * 0.3);
    u_tap.release_trst();
    repeat (10) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    @(posedge clk);
    reset_release_cycle = cycle;
    u_tap.start_tck();
    links_settle();
  endtask

  task automatic test_power_up();
    logic [31:0] id;
    logic [65:0] status;
    u_tap.read_idcode(0, id);
    if (id != emb_pkg::UNIT_ID)
      fail($sformatf("IDCODE after power-up read %h", id));
    u_tap.read_bist_status(status);
    $display("INFO BIST_STATUS after power-up: %s", status_text(status));
    if (status !== 66'h0)
      fail($sformatf("BIST_STATUS after power-up with no run reads %s, expected all zero", status_text(status)));
  endtask

  // IDCODE INTEGRITY SCAN
  // A random pattern follows the 32 captured bits out of tdo.
  task automatic idcode_integrity();
    logic [47:0] pattern;
    logic [127:0] out;
    pattern = {rand32(), rand32()};
    u_tap.load_ir(IR_IDCODE);
    u_tap.shift_dr(80, {80'h0, pattern}, out);
    if (out[31:0] != emb_pkg::UNIT_ID)
      fail($sformatf("IDCODE integrity scan: first 32 bits %h, expected %h", out[31:0], emb_pkg::UNIT_ID));
    if (out[79:32] != pattern)
      fail($sformatf("IDCODE integrity scan: %h came back after 32 bits, expected %h", out[79:32], pattern));
  endtask

  // TRST_N JUST AFTER A RUN ENDS
  task automatic trst_after_run_end(real tck_ns, int offset);
    string what;
    int rises;
    logic [33:0] bits;
    real capture_ns;
    what = $sformatf("trst_n %0d cycles after the links fell, tck %0.0f ns", offset, tck_ns);
    set_tck_period(tck_ns);
    rises = link_rises;
    start_run(32'hFFFF_FFFF);
    wait_until_ns(link_fall_ns + offset * period_ns);
    u_tap.pulse_trst_for(5 * period_ns);
    wait_links_back(what, rises, link_fall_ns, RUN_END_CYCLES, RUN_LINKS_UP_CYCLES + 400);
    u_tap.load_ir(IR_BIST_STATUS);
    u_tap.capture_status(bits, capture_ns);
    if (bits !== 34'h0)
      fail($sformatf("%s: BIST_STATUS reads running %b done %b fail %h, expected all zero until a later run ends",
                     what, bits[33], bits[32], bits[31:0]));
  endtask

  // TRST_N SHORTLY AFTER A START
  // The run started at Update-DR and is stopped, so the links fall once and
  // rise once, after the sweep.
  task automatic trst_after_start(real tck_ns, int offset);
    string what;
    int falls;
    int rises;
    real reset_ns;
    logic [33:0] bits;
    real capture_ns;
    what = $sformatf("trst_n %0d cycles after a start, tck %0.0f ns", offset, tck_ns);
    set_tck_period(tck_ns);
    falls = link_falls;
    rises = link_rises;
    expect_link_down = 1;
    fork
      u_tap.write_bist(32'h3C3C_C3C3, 1'b1);
      begin
        @(u_tap.update_dr);
        wait_until_ns(u_tap.update_dr_ns + offset * period_ns);
        reset_ns = $realtime;
        u_tap.pulse_trst_for(5 * period_ns);
      end
    join
    while (cycles_since(reset_ns) < 700 && !(link_rises > rises && lookup_link_up))
      @(posedge clk);
    repeat (200) @(posedge clk);
    if (link_falls - falls != 1 || link_rises - rises != 1)
      fail($sformatf("%s: links fell %0d times and rose %0d times, expected once each",
                     what, link_falls - falls, link_rises - rises));
    else if ((link_up_ns - link_fall_ns) / period_ns < 256)
      fail($sformatf("%s: links up %0.0f cycles after they fell, before a sweep could end",
                     what, (link_up_ns - link_fall_ns) / period_ns));
    $display("INFO %s: links down for %0.0f cycles, up %0.0f cycles after trst_n fell", what,
             (link_up_ns - link_fall_ns) / period_ns, (link_up_ns - reset_ns) / period_ns);
    if (!lookup_link_up)
      while (!lookup_link_up && cycles_since(reset_ns) < RUN_LINKS_UP_CYCLES + 400)
        @(posedge clk);
    wait_links_up(6000);
    expect_link_down = 0;
    u_tap.load_ir(IR_BIST_STATUS);
    u_tap.capture_status(bits, capture_ns);
    if (bits !== 34'h0)
      fail($sformatf("%s: BIST_STATUS reads running %b done %b fail %h, expected all zero",
                     what, bits[33], bits[32], bits[31:0]));
  endtask

  // STATUS ACROSS THE END OF A RUN
  // Each capture reads running or done, never neither. The first run
  // captures back to back, and later runs bisect the rising TCK edges
  // between the last capture that read running and the first that read done,
  // so one capture lands on the edge where running falls.
  task automatic status_across_run_end(logic [31:0] mask, int tries);
    int last_running;
    int first_ended;
    int target;
    real tck_period;
    tck_period = 2.0 * u_tap.tck_half_ns;
    last_running = -1;
    first_ended = -1;
    for (int attempt = 0; attempt < tries; attempt++) begin
      logic [33:0] bits;
      real capture_ns;
      real update_ns;
      int edge_index;
      bit ended;
      int rises;
      if (attempt > 0 && first_ended - last_running <= 1)
        break;
      rises = link_rises;
      start_run(mask);
      update_ns = u_tap.update_dr_ns;
      u_tap.load_ir(IR_BIST_STATUS);
      if (attempt == 0)
        target = int'((RUN_END_CYCLES - 200) * period_ns / tck_period);
      else
        target = (last_running + first_ended) / 2;
      ended = 0;
      while (!ended) begin
        u_tap.idle_until_capture(update_ns + (target - 0.5) * tck_period);
        u_tap.capture_status(bits, capture_ns);
        edge_index = int'((capture_ns - update_ns) / tck_period + 0.5);
        ended = !bits[33];
        if (bits[33:32] == 2'b00)
          fail($sformatf("BIST_STATUS captured at rising TCK edge %0d after Update-DR reads neither running nor done (fail %h)",
                         edge_index, bits[31:0]));
        if (bits[33:32] == 2'b11)
          fail($sformatf("BIST_STATUS captured at rising TCK edge %0d reads running and done together", edge_index));
        if (ended && (first_ended < 0 || edge_index < first_ended))
          first_ended = edge_index;
        if (!ended && edge_index > last_running)
          last_running = edge_index;
        if (attempt > 0)
          break;
        target = edge_index + 1;
        if (!ended && cycles_since(update_ns) > RUN_LINKS_UP_CYCLES + 2000) begin
          fail("BIST_STATUS still reads running long after the run should have ended");
          break;
        end
      end
      $display("INFO run %0d: running up to TCK edge %0d, ended from edge %0d after Update-DR",
               attempt, last_running, first_ended);
      wait_links_back("status across the end of a run", rises, link_fall_ns, RUN_END_CYCLES, RUN_LINKS_UP_CYCLES + 400);
    end
    if (first_ended - last_running > 1)
      fail($sformatf("status captures left TCK edges %0d to %0d untried", last_running + 1, first_ended - 1));
  endtask

  // START WRITTEN IN THE LAST CYCLES OF A RUN
  task automatic start_late_in_run(logic [31:0] fault_bit, int offset);
    string what;
    logic [31:0] first_mask;
    real fall_ns;
    real update_offset;
    int rises;
    first_mask = 32'hFFFF_FFFF;
    what = $sformatf("start with Update-DR %0d cycles after the links fell", offset);
    rises = link_rises;
    start_run(first_mask);
    fall_ns = link_fall_ns;
    u_tap.write_bist_at(32'h0000_FFFF, 1'b1, fall_ns + offset * period_ns);
    update_offset = (u_tap.update_dr_ns - fall_ns) / period_ns;
    $display("INFO %s: Update-DR fell %0.1f cycles after the links", what, update_offset);
    if (update_offset < offset - 0.5 || update_offset > offset + 0.5)
      fail($sformatf("%s: bench placed Update-DR %0.1f cycles after the links fell", what, update_offset));
    wait_links_back(what, rises, fall_ns, RUN_END_CYCLES + 256, RUN_LINKS_UP_CYCLES + 60);
    expect_status(what, {first_mask, 1'b0, 1'b1, fault_bit});
  endtask

  // START WRITTEN JUST BEFORE A CORE RESET
  task automatic start_before_core_reset(logic [65:0] earlier_status, int offset);
    string what;
    int rises;
    rises = link_rises;
    what = $sformatf("start with rst_n falling %0d cycles after Update-DR", offset);

    // The run may start at Update-DR and then be stopped by the reset
    expect_link_down = 1;
    fork
      u_tap.write_bist(32'h0F0F_0F0F, 1'b1);
      begin
        @(u_tap.update_dr);
        wait_until_ns(u_tap.update_dr_ns + offset * period_ns);
        pulse_core_reset(6 * period_ns);
      end
    join
    wait_links_back(what, rises, reset_release_ns, 256, 330);
    expect_status(what, earlier_status);
  endtask

  // CORE RESET IN THE FIRST CYCLES OF A RUN
  task automatic core_reset_early_in_run(logic [31:0] last_mask, logic [31:0] last_fail, int offset);
    string what;
    int rises;
    what = $sformatf("rst_n %0d cycles after the links fell for a run", offset);
    rises = link_rises;
    start_run(32'h00FF_FF00);
    wait_until_ns(link_fall_ns + offset * period_ns);
    pulse_core_reset(6 * period_ns);
    wait_links_back(what, rises, reset_release_ns, 256, 330);
    expect_status(what, {last_mask, 1'b0, 1'b0, last_fail});
  endtask

  // TEST-LOGIC-RESET THROUGH TMS DURING A RUN
  // From Run-Test/Idle the third rising edge with TMS high enters
  // Test-Logic-Reset.
  task automatic reset_by_tms_in_run(logic [31:0] last_mask, logic [31:0] last_fail, int offset);
    string what;
    real reset_ns;
    int rises;
    what = $sformatf("Test-Logic-Reset %0d cycles after the links fell for a run", offset);
    rises = link_rises;
    start_run(32'h5555_AAAA);
    wait_until_ns(link_fall_ns + offset * period_ns);
    repeat (3)
      u_tap.step_quiet(1'b1);
    reset_ns = u_tap.last_rise_ns;
    repeat (2)
      u_tap.step_quiet(1'b1);
    u_tap.step_quiet(1'b0);
    wait_links_back(what, rises, reset_ns, 256, 340);
    expect_status(what, {last_mask, 1'b0, 1'b0, last_fail});
  endtask

  // RUNS
  task automatic test_bist_tap_reset();
    int run_end_offsets[] = '{2576, 2593, 2611};
    void'(fault_from_plusargs());
    idcode_integrity();
    if (!sweep())
      run_end_offsets = '{2576};
    foreach (run_end_offsets[i])
      trst_after_run_end(40.0, run_end_offsets[i]);
    if (sweep())
      foreach (run_end_offsets[i])
        trst_after_run_end(60.0, run_end_offsets[i]);
    set_tck_period(40.0);
    trst_after_start(40.0, 20);
    run_bist(32'hFFFF_FFFF, fault_from_plusargs());
  endtask

  task automatic test_bist_tms_reset();
    logic [31:0] fault_bit;
    int tms_offsets[] = '{100, 1000, 2000};
    fault_bit = fault_from_plusargs();
    if (!sweep())
      tms_offsets = '{1000};
    run_bist(32'hFFFF_FFFF, fault_bit);
    foreach (tms_offsets[i])
      reset_by_tms_in_run(32'hFFFF_FFFF, fault_bit, tms_offsets[i]);
  endtask

  task automatic test_bist_core_reset();
    logic [31:0] fault_bit;
    logic [65:0] earlier_status;
    int start_offsets[] = '{0, 4, 8, 12};
    int run_offsets[] = '{0, 7, 14, 20};
    fault_bit = fault_from_plusargs();
    if (!sweep()) begin
      start_offsets = '{0};
      run_offsets = '{7};
    end
    u_tap.read_bist_status(earlier_status);
    foreach (start_offsets[i])
      start_before_core_reset(earlier_status, start_offsets[i]);
    run_bist(32'hFFFF_FFFF, fault_bit);
    foreach (run_offsets[i])
      core_reset_early_in_run(32'hFFFF_FFFF, fault_bit, run_offsets[i]);
  endtask

  task automatic test_bist_status();
    logic [31:0] fault_bit;
    int late_offsets[] = '{2550, 2560, 2569};
    fault_bit = fault_from_plusargs();
    if (!sweep())
      late_offsets = '{2560};

    // The status captures take seven runs, past the cycle limit of the
    // bist_crossing run, so they run with +sweep alone.
    if (sweep())
      status_across_run_end(32'hFFFF_FFFF, 7);
    foreach (late_offsets[i])
      start_late_in_run(fault_bit, late_offsets[i]);
  endtask
