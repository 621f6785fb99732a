`timescale 1ns/1ps

module emb_engine_model (
  input  logic         clk,
  input  logic         request_valid,
  input  logic [31:0]  request_row,
  input  logic [3:0]   request_shard,
  input  logic [2:0]   request_slice,
  input  logic [6:0]   request_slot,
  input  logic         request_link_up,
  output logic [15:0]  request_credit,
  output logic         row_valid,
  output logic [2:0]   row_slice,
  output logic [6:0]   row_slot,
  output logic [1:0]   row_beat,
  output logic [127:0] row_data
);

  import emb_tb_pkg::*;

  localparam int MAX_UNIT_CREDIT = emb_pkg::MAX_SHARD_CREDITS;

  // SETTINGS FROM THE TEST
  int credit_target[16];
  int credit_permille = 1000;
  int delay_min = 100;
  int delay_max = 100;
  logic [15:0] pulse_once = '0;  // one pulse for each bit at the next edge, whatever the link state

  // STATE
  int           unit_credit[16];
  int           requests_seen[16];
  answer_t      outstanding[$];
  answer_t      inject_queue[$];
  answer_t      current;
  bit           active;
  int           beat;
  logic [511:0] directed_rows[logic [31:0]];

  initial begin
    foreach (credit_target[s])
      credit_target[s] = 8;
    foreach (unit_credit[s])
      unit_credit[s] = 0;
    foreach (requests_seen[s])
      requests_seen[s] = 0;
    active = 0;
    beat = 0;
    request_credit = '0;
    row_valid = 1'b0;
    row_slice = '0;
    row_slot = '0;
    row_beat = '0;
    row_data = '0;
  end

  // TEST INTERFACE
  function automatic logic [511:0] row_contents(logic [31:0] row);
    if (directed_rows.exists(row))
      return directed_rows[row];
    return row_words(row);
  endfunction

  function automatic void add_directed_row(logic [31:0] row, logic [511:0] words);
    directed_rows[row] = words;
  endfunction

  // A row that no request asked for; the unit must drop it.
  function automatic void inject(logic [2:0] slice, logic [6:0] slot, logic [511:0] words);
    answer_t answer;
    answer.slice = slice;
    answer.slot = slot;
    answer.row = '0;
    answer.due = 0;
    answer.garbage = 1;
    answer.words = words;
    inject_queue.push_back(answer);
  endfunction

  // Rows held with a long delay are returned now; a negative slice means every slice
  function automatic void return_now(int slice);
    foreach (outstanding[i])
      if (slice < 0 || int'(outstanding[i].slice) == slice)
        outstanding[i].due = 0;
  endfunction

  function automatic bit idle();
    return !active && inject_queue.size() == 0;
  endfunction

  function automatic int pending_count();
    return outstanding.size() + (active && !current.garbage ? 1 : 0);
  endfunction

  function automatic bit inject_done();
    return inject_queue.size() == 0 && !(active && current.garbage);
  endfunction

  // REQUESTS, CREDITS AND RETURNED ROWS
  always @(posedge clk) begin
    logic [15:0] pulses;
    pulses = '0;

    if (request_valid && judging) begin
      answer_t answer;
      if (unit_credit[request_shard] <= 0)
        fail($sformatf("engine: request for row %h to shard %0d without a credit", request_row, request_shard));
      else
        unit_credit[request_shard]--;
      requests_seen[request_shard]++;
      foreach (outstanding[i]) begin
        if (outstanding[i].slice == request_slice && outstanding[i].slot == request_slot)
          fail($sformatf("engine: slice %0d slot %0d asked again for row %h before row %h was returned",
                         request_slice, request_slot, request_row, outstanding[i].row));
        if (outstanding[i].slice == request_slice && outstanding[i].row == request_row)
          fail($sformatf("engine: slice %0d asked twice for row %h", request_slice, request_row));
      end
      answer.slice = request_slice;
      answer.slot = request_slot;
      answer.row = request_row;
      answer.due = cycle + rand_range(delay_min, delay_max);
      answer.garbage = 0;
      answer.words = row_contents(request_row);
      outstanding.push_back(answer);
    end

    if (!request_link_up || !judging) begin
      // Everything held for the unit is dropped while the link is down.
      outstanding.delete();
      foreach (unit_credit[s])
        unit_credit[s] = 0;
      if (active && !current.garbage)
        active = 0;
    end else begin
      foreach (credit_target[s])
        if (unit_credit[s] < credit_target[s] && unit_credit[s] < MAX_UNIT_CREDIT && chance(credit_permille)) begin
          pulses[s] = 1'b1;
          unit_credit[s]++;
        end
    end

    // Pulses asked for by the test count only where the link is up
    for (int s = 0; s < 16; s++)
      if (pulse_once[s]) begin
        pulses[s] = 1'b1;
        if (request_link_up && judging)
          unit_credit[s]++;
      end
    pulse_once = '0;
    request_credit <= pulses;

    // Next beat: injected rows first, then the due answers in random order
    if (!active) begin
      if (inject_queue.size() > 0) begin
        current = inject_queue.pop_front();
        active = 1;
        beat = 0;
      end else if (request_link_up && judging) begin
        automatic int due[$];
        foreach (outstanding[i])
          if (outstanding[i].due <= cycle)
            due.push_back(i);
        if (due.size() > 0) begin
          int pick;
          pick = due[rand_range(0, due.size() - 1)];
          current = outstanding[pick];
          outstanding.delete(pick);
          active = 1;
          beat = 0;
        end
      end
    end

    if (active) begin
      row_valid <= 1'b1;
      row_slice <= current.slice;
      row_slot <= current.slot;
      row_beat <= 2'(beat);
      row_data <= current.words[128*beat +: 128];
      last_progress = cycle;
      if (beat == 3)
        active = 0;
      else
        beat++;
    end else begin
      row_valid <= 1'b0;
      row_data <= '0;
    end
  end

  // RETURNED BEATS ARE BACK TO BACK
  logic       previous_valid;
  logic [2:0] previous_slice;
  logic [6:0] previous_slot;
  logic [1:0] previous_beat;

  initial previous_valid = 1'b0;

  always @(posedge clk) begin
    if (row_valid && row_beat != 2'd0)
      assert (previous_valid && previous_beat == row_beat - 2'd1 && previous_slice == row_slice && previous_slot == row_slot)
      else fail($sformatf("engine: beat %0d for slice %0d slot %0d does not follow beat %0d of the same row",
                          row_beat, row_slice, row_slot, row_beat - 2'd1));
    if (previous_valid && previous_beat != 2'd3 && request_link_up)
      assert (row_valid && row_beat == previous_beat + 2'd1)
      else fail("engine: a returned row stopped before its fourth beat");
    previous_valid <= row_valid;
    previous_slice <= row_slice;
    previous_slot <= row_slot;
    previous_beat <= row_beat;
  end

endmodule
