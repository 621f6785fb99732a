// Pooling: per-sample FP32 accumulator sets fed by crossbar beats and sample ends.
module emb_pool
  import emb_pkg::*;
#(
  localparam int SET_BITS = $clog2(OPEN_SAMPLES)
)
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Beats from the hub
  input  logic                   xbar_in_valid,
  input  logic [1:0]             xbar_in_beat,
  input  logic [TAG_BITS-1:0]    xbar_in_tag,
  input  logic [BEAT_BITS-1:0]   xbar_in_data,

  // Sample ends from the cache
  input  logic                   end_valid,
  input  logic [TAG_BITS-1:0]    end_tag,
  input  logic [7:0]             end_count,
  output logic                   end_ready,

  // Finished sums toward the pooled output
  output logic                   sum_valid,
  output logic [SET_BITS-1:0]    sum_set,
  output logic [TAG_BITS-1:0]    sum_tag,
  input  logic                   sum_busy,       // read_set is being streamed
  input  logic [SET_BITS-1:0]    read_set,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]             read_beat,      // only the beat within a group is used
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [POOLED_BITS-1:0] read_data,
  input  logic                   read_taken,     // read_beat is taken in this cycle
  input  logic                   sum_free        // last beat of read_set taken
);

  localparam int SETS = OPEN_SAMPLES;
  localparam int LANES = POOL_LANES;
  localparam int PARTS = (BEAT_BITS / 16) / LANES;  // issue cycles per beat
  localparam int GROUPS = ROW_ELEMENTS / LANES;     // issue cycles per row
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int ADD_DEPTH = 4;                     // adder read to write-back, cycles
  localparam int PAIRS = LANES / 2;                 // pooled beats per group
  localparam int PAIR_BITS = $clog2(PAIRS);

  // INPUT
  // The destination never refuses a beat. A row's tag is needed only when its
  // first group issues, so it is held once per row rather than per beat.
  logic                   head_valid;
  logic [LANES-1:0][15:0] head_values;
  logic [GROUP_BITS-1:0]  group;         // group of the row at the head
  logic [TAG_BITS-1:0]    row_tag;
  logic [1:0]             arrival_beat;

  always_ff @(posedge clk) begin
    if (xbar_in_valid && xbar_in_beat == 2'd0) begin
      row_tag <= xbar_in_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_beat <= '0;
    end else if (xbar_in_valid) begin
      arrival_beat <= arrival_beat + 2'd1;
    end
  end

`ifndef SYNTHESIS
  logic [3:0] reset_history = '0;  // rst_n low at each of the last four edges
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[2:0], !rst_n};
    reset_seen <= reset_seen || &reset_history;
  end

  beats_in_order: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                                   xbar_in_valid |-> xbar_in_beat == arrival_beat);
`endif

  if (PARTS == 1) begin : gen_input_register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_valid <= 1'b0;
      end else begin
        head_valid <= xbar_in_valid;
      end
    end

    always_ff @(posedge clk) begin
      head_values <= xbar_in_data;
    end
  end else begin : gen_input_buffer
    // A beat takes several issue cycles here. With one row every
    // 32/POOL_LANES cycles and no stall at the issue, at most three beats
    // are held at once.
    localparam int ENTRIES = 3;

    logic [ENTRIES-1:0][BEAT_BITS-1:0] buffer_data;
    logic [BEAT_BITS-1:0]              head_data;
    logic [$clog2(PARTS)-1:0]          part;
    logic                              head_pop;
    logic [1:0]                        write_pointer;
    logic [1:0]                        read_pointer;
    logic [1:0]                        fill;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer <= '0;
        fill <= '0;
      end else begin
        if (xbar_in_valid) begin
          write_pointer <= write_pointer == 2'(ENTRIES - 1) ? '0 : write_pointer + 2'd1;
        end
        if (head_pop) begin
          read_pointer <= read_pointer == 2'(ENTRIES - 1) ? '0 : read_pointer + 2'd1;
        end
        fill <= fill + 2'(xbar_in_valid) - 2'(head_pop);
      end
    end

    for (genvar e = 0; e < ENTRIES; e++) begin : gen_entry
      logic                 entry_clk;
      logic [BEAT_BITS-1:0] entry_data;

      emb_clock_gate u_gate (
        .clk         (clk),
        .enable      (xbar_in_valid && write_pointer == 2'(e)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_data <= xbar_in_data;
      end

      assign buffer_data[e] = entry_data;
    end

    assign head_valid = fill != '0;
    assign head_data = buffer_data[read_pointer];
    assign part = group[$clog2(PARTS)-1:0];
    assign head_pop = head_valid && part == '1;
    assign head_values = head_data[int'(part) * LANES * 16 +: LANES * 16];

`ifndef SYNTHESIS
    input_overflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                                     xbar_in_valid |-> fill != 2'(ENTRIES) || head_pop);
`endif
  end

  // SET STATE
  logic [SETS-1:0]               set_valid;
  logic [SETS-1:0][TAG_BITS-1:0] set_tag;
  logic [SETS-1:0]               set_end_seen;
  logic [SETS-1:0][7:0]          set_count;
  logic [SETS-1:0][7:0]          set_rows;
  logic [SETS-1:0]               set_fresh;  // no row has issued yet
  logic [SETS-1:0]               set_done;

  for (genvar s = 0; s < SETS; s++) begin : gen_done
    assign set_done[s] = set_valid[s] && set_end_seen[s] && set_rows[s] == set_count[s];
  end

  // ISSUE
  logic                  first_group;
  logic                  last_group;
  logic [TAG_BITS-1:0]   match_tag;
  logic [SETS-1:0]       match;
  logic [SET_BITS-1:0]   match_set;
  logic [SET_BITS-1:0]   free_set;
  logic                  free_found;
  logic [SET_BITS-1:0]   row_set;
  logic [SET_BITS-1:0]   issue_set_next;
  logic [SETS-1:0]       issue_set_pick;
  logic                  row_allocate;
  logic                  end_pending;
  logic [TAG_BITS-1:0]   end_pending_tag;
  logic [7:0]            end_pending_count;
  logic                  end_take;
  logic                  end_allocate;

  assign first_group = head_valid && group == '0;
  assign last_group = group == GROUP_BITS'(GROUPS - 1);

  // Rows and sample ends share one tag compare. A sample end is taken only in
  // a cycle that starts no row, so the two never compete for a free set. A
  // finished set is never matched, since its tag may open a new sample as
  // soon as the sum leaves. The tags of open samples differ, so at most one
  // set matches.
  assign match_tag = first_group ? row_tag : end_pending_tag;

  always_comb begin
    free_set = '0;
    free_found = 1'b0;
    match_set = '0;
    for (int s = SETS - 1; s >= 0; s--) begin
      match[s] = set_valid[s] && !set_done[s] && set_tag[s] == match_tag;
      if (!set_valid[s]) begin
        free_set = SET_BITS'(s);
        free_found = 1'b1;
      end
      if (match[s]) begin
        match_set = SET_BITS'(s);
      end
    end
  end

  assign row_allocate = first_group && !(|match);
  assign issue_set_next = first_group ? (|match ? match_set : free_set) : row_set;

  for (genvar s = 0; s < SETS; s++) begin : gen_issue_set
    assign issue_set_pick[s] = first_group ? match[s] : row_set == SET_BITS'(s);
  end

  assign end_take = end_pending && !first_group;
  assign end_allocate = end_take && !(|match);
  assign end_ready = !end_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group <= '0;
      end_pending <= 1'b0;
    end else begin
      if (head_valid) begin
        group <= group + 1'b1;
      end
      if (end_valid && end_ready) begin
        end_pending <= 1'b1;
      end else if (end_take) begin
        end_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (end_valid && end_ready) begin
      end_pending_tag <= end_tag;
      end_pending_count <= end_count;
    end
    if (first_group) begin
      row_set <= issue_set_next;
    end
  end

`ifndef SYNTHESIS
  row_needs_set: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) row_allocate |-> free_found);
  end_needs_set: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) end_allocate |-> free_found);
  one_match: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) $onehot0(match));
`endif

  // ACCUMULATOR POSITION
  // Each set is a ring of groups that moves one group toward position 0 at
  // every write-back into it, with the sum entering at the top. The group
  // that issues next therefore sits at the position given by the number of
  // that set's groups still inside the adder.
  logic                               issue_valid;
  logic [ADD_DEPTH-2:0]               stage_valid;
  logic [ADD_DEPTH-2:0][SET_BITS-1:0] stage_set;
  logic [ADD_DEPTH-2:0]               stage_last;
  logic [SET_BITS-1:0]                issue_set;
  logic                               issue_last;
  logic [SETS-1:0][ADD_DEPTH-1:0]     issue_pick;  // set and position read by the adder
  logic [LANES-1:0][15:0]             issue_values;

  for (genvar s = 0; s < SETS; s++) begin : gen_in_flight
    logic [$clog2(ADD_DEPTH)-1:0] in_flight;

    always_comb begin
      in_flight = '0;
      if (issue_valid && issue_set == SET_BITS'(s)) begin
        in_flight = in_flight + 1'b1;
      end
      for (int j = 0; j < ADD_DEPTH - 2; j++) begin
        if (stage_valid[j] && stage_set[j] == SET_BITS'(s)) begin
          in_flight = in_flight + 1'b1;
        end
      end
    end

    // A new sample reads +0.0 until its first row has issued
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        issue_pick[s] <= '0;
      end else begin
        for (int p = 0; p < ADD_DEPTH; p++) begin
          issue_pick[s][p] <= head_valid && issue_set_pick[s] && !set_fresh[s] && in_flight == $clog2(ADD_DEPTH)'(p);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= head_valid;
    end
  end

  always_ff @(posedge clk) begin
    issue_set <= issue_set_next;
    issue_last <= last_group;
    issue_values <= head_values;
  end

  // ACCUMULATE
  // The adder is four stages deep with no forwarding between rows. That is
  // safe because the hub sends this destination at most one row every
  // 32/POOL_LANES cycles, so an accumulator is read again only after its last
  // sum has been written back.
  //
  // Odd positions of a ring hold their sums inverted. The flops have only an
  // inverted output, so a move between positions then needs no inverter.
  logic [SETS-1:0][GROUPS-1:0][LANES*32-1:0]    ring;
  logic [SETS-1:0][ADD_DEPTH-1:0][LANES*32-1:0] position_value;
  logic [LANES-1:0][31:0]                       operand;
  logic [LANES-1:0][31:0]                       result;

  for (genvar s = 0; s < SETS; s++) begin : gen_position
    for (genvar p = 0; p < ADD_DEPTH; p++) begin : gen_value
      assign position_value[s][p] = p % 2 == 1 ? ~ring[s][p] : ring[s][p];
    end
  end

  always_comb begin
    operand = '0;
    for (int s = 0; s < SETS; s++) begin
      for (int p = 0; p < ADD_DEPTH; p++) begin
        operand = operand | ({LANES * 32{issue_pick[s][p]}} & position_value[s][p]);
      end
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    emb_fp32_add u_add (
      .clk   (clk),
      .accum (operand[l]),
      .value (issue_values[l]),
      .sum   (result[l])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[ADD_DEPTH-3:0], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_set <= {stage_set[ADD_DEPTH-3:0], issue_set};
    stage_last <= {stage_last[ADD_DEPTH-3:0], issue_last};
  end

  // Streaming a finished sum moves its set one group every PAIRS beats, so
  // the pooled output always reads position 0. A set moves GROUPS times for
  // every row and every sum sent, so it is back in place when it is idle.
  logic output_move;

  assign output_move = read_taken && read_beat[PAIR_BITS-1:0] == PAIR_BITS'(PAIRS - 1);

  for (genvar s = 0; s < SETS; s++) begin : gen_set
    logic                            set_clk;
    logic                            set_move;
    logic [GROUPS-1:0][LANES*32-1:0] set_ring;

    assign set_move = (stage_valid[ADD_DEPTH-2] && stage_set[ADD_DEPTH-2] == SET_BITS'(s))
                   || (output_move && read_set == SET_BITS'(s));

    emb_clock_gate u_gate (
      .clk         (clk),
      .enable      (set_move),
      .test_enable (scan_en),
      .gated_clk   (set_clk)
    );

    always_ff @(posedge set_clk) begin
      set_ring <= ~{result, set_ring[GROUPS-1:1]};
    end

    assign ring[s] = set_ring;
  end

  // SET BOOKKEEPING
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_valid <= '0;
      set_end_seen <= '0;
      set_rows <= '0;
      set_fresh <= '0;
    end else begin
      if (sum_free) begin
        set_valid[read_set] <= 1'b0;
      end
      if (row_allocate) begin
        set_valid[free_set] <= 1'b1;
        set_end_seen[free_set] <= 1'b0;
        set_rows[free_set] <= '0;
        set_fresh[free_set] <= 1'b1;
      end
      if (end_allocate) begin
        set_valid[free_set] <= 1'b1;
        set_rows[free_set] <= '0;
        set_fresh[free_set] <= 1'b1;
      end
      if (end_take) begin
        set_end_seen[end_allocate ? free_set : match_set] <= 1'b1;
      end
      if (head_valid && last_group) begin
        set_fresh[issue_set_next] <= 1'b0;
      end
      if (stage_valid[ADD_DEPTH-2] && stage_last[ADD_DEPTH-2]) begin
        set_rows[stage_set[ADD_DEPTH-2]] <= set_rows[stage_set[ADD_DEPTH-2]] + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (row_allocate) begin
      set_tag[free_set] <= row_tag;
    end
    if (end_allocate) begin
      set_tag[free_set] <= end_pending_tag;
    end
    if (end_take) begin
      set_count[end_allocate ? free_set : match_set] <= end_pending_count;
    end
  end

  // FINISHED SUMS
  logic [SETS-1:0]        ready_sets;
  logic [LANES*32-1:0]    window;

  always_comb begin
    ready_sets = set_done;
    if (sum_busy) begin
      ready_sets[read_set] = 1'b0;
    end
    sum_set = '0;
    for (int s = SETS - 1; s >= 0; s--) begin
      if (ready_sets[s]) begin
        sum_set = SET_BITS'(s);
      end
    end
  end

  assign sum_valid = |ready_sets;
  assign sum_tag = set_tag[sum_set];
  assign window = ring[read_set][0];
  assign read_data = window[int'(read_beat[PAIR_BITS-1:0]) * POOLED_BITS +: POOLED_BITS];

endmodule
