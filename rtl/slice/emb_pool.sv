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
  input  logic [3:0]             read_beat,
  output logic [POOLED_BITS-1:0] read_data,
  input  logic                   sum_free        // last beat of read_set taken
);

  localparam int SETS = OPEN_SAMPLES;
  localparam int LANES = POOL_LANES;
  localparam int PARTS = (BEAT_BITS / 16) / LANES;  // issue cycles per beat
  localparam int GROUPS = ROW_ELEMENTS / LANES;
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int PART_BITS = $clog2(PARTS + 1);

  // INPUT
  // The destination never refuses a beat. With fewer than eight lanes a beat
  // takes several issue cycles, so one row is buffered here.
  logic                 head_valid;
  logic [1:0]           head_beat;
  logic [TAG_BITS-1:0]  head_tag;
  logic [BEAT_BITS-1:0] head_data;
  logic                 head_pop;

  if (PARTS == 1) begin : gen_input_register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_valid <= 1'b0;
      end else begin
        head_valid <= xbar_in_valid;
      end
    end

    always_ff @(posedge clk) begin
      head_beat <= xbar_in_beat;
      head_tag <= xbar_in_tag;
      head_data <= xbar_in_data;
    end
  end else begin : gen_input_buffer
    logic [ROW_BEATS-1:0][1:0]           buffer_beat;
    logic [ROW_BEATS-1:0][TAG_BITS-1:0]  buffer_tag;
    logic [ROW_BEATS-1:0][BEAT_BITS-1:0] buffer_data;
    logic [1:0]                          write_pointer;
    logic [1:0]                          read_pointer;
    logic [2:0]                          fill;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer <= '0;
        fill <= '0;
      end else begin
        write_pointer <= write_pointer + 2'(xbar_in_valid);
        read_pointer <= read_pointer + 2'(head_pop);
        fill <= fill + 3'(xbar_in_valid) - 3'(head_pop);
      end
    end

    always_ff @(posedge clk) begin
      if (xbar_in_valid) begin
        buffer_beat[write_pointer] <= xbar_in_beat;
        buffer_tag[write_pointer] <= xbar_in_tag;
        buffer_data[write_pointer] <= xbar_in_data;
      end
    end

    assign head_valid = fill != '0;
    assign head_beat = buffer_beat[read_pointer];
    assign head_tag = buffer_tag[read_pointer];
    assign head_data = buffer_data[read_pointer];

    input_overflow: assert property (@(posedge clk) disable iff (!rst_n)
                                     xbar_in_valid |-> fill != 3'(ROW_BEATS) || head_pop);
  end

  // SET STATE
  logic [SETS-1:0]                  set_valid;
  logic [SETS-1:0][TAG_BITS-1:0]    set_tag;
  logic [SETS-1:0]                  set_end_seen;
  logic [SETS-1:0][7:0]             set_count;
  logic [SETS-1:0][7:0]             set_rows;
  logic [SETS-1:0][GROUPS-1:0]      set_started;  // group holds a partial sum
  logic [SETS-1:0]                  set_done;

  for (genvar s = 0; s < SETS; s++) begin : gen_done
    assign set_done[s] = set_valid[s] && set_end_seen[s] && set_rows[s] == set_count[s];
  end

  // ISSUE
  logic                  first_group;
  logic                  last_group;
  logic [PART_BITS-1:0] part;
  logic [SETS-1:0]       row_match;
  logic [SETS-1:0]       end_match;
  logic [SET_BITS-1:0]   free_set;
  logic                  free_found;
  logic [SET_BITS-1:0]   row_match_set;
  logic [SET_BITS-1:0]   end_match_set;
  logic [SET_BITS-1:0]   row_set;
  logic [SET_BITS-1:0]   issue_set_next;
  logic                  row_allocate;
  logic                  end_pending;
  logic [TAG_BITS-1:0]   end_pending_tag;
  logic [7:0]            end_pending_count;
  logic                  end_take;
  logic                  end_allocate;

  assign first_group = head_valid && head_beat == 2'd0 && part == '0;
  assign last_group = head_beat == 2'd3 && part == PART_BITS'(PARTS - 1);
  assign head_pop = head_valid && part == PART_BITS'(PARTS - 1);

  // A finished set is never matched, since its tag may open a new sample as
  // soon as the sum leaves.
  always_comb begin
    free_set = '0;
    free_found = 1'b0;
    row_match_set = '0;
    end_match_set = '0;
    for (int s = SETS - 1; s >= 0; s--) begin
      row_match[s] = set_valid[s] && !set_done[s] && set_tag[s] == head_tag;
      end_match[s] = set_valid[s] && !set_done[s] && set_tag[s] == end_pending_tag;
      if (!set_valid[s]) begin
        free_set = SET_BITS'(s);
        free_found = 1'b1;
      end
      if (row_match[s]) begin
        row_match_set = SET_BITS'(s);
      end
      if (end_match[s]) begin
        end_match_set = SET_BITS'(s);
      end
    end
  end

  assign row_allocate = first_group && !(|row_match);
  assign issue_set_next = first_group ? (|row_match ? row_match_set : free_set) : row_set;

  // A sample end is taken only in a cycle that starts no row, so the two never
  // compete for a free set.
  assign end_take = end_pending && !first_group;
  assign end_allocate = end_take && !(|end_match);
  assign end_ready = !end_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part <= '0;
      end_pending <= 1'b0;
    end else begin
      if (head_valid) begin
        part <= head_pop ? '0 : part + 1'b1;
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

  row_needs_set: assert property (@(posedge clk) disable iff (!rst_n) row_allocate |-> free_found);
  end_needs_set: assert property (@(posedge clk) disable iff (!rst_n) end_allocate |-> free_found);

  // ISSUE REGISTER
  logic                    issue_valid;
  logic [SET_BITS-1:0]     issue_set;
  logic [GROUP_BITS-1:0]   issue_group;
  logic                    issue_last;
  logic [LANES-1:0][15:0]  issue_values;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= head_valid;
    end
  end

  always_ff @(posedge clk) begin
    issue_set <= issue_set_next;
    issue_group <= GROUP_BITS'(head_beat * PARTS + int'(part));
    issue_last <= last_group;
    issue_values <= head_data[int'(part) * LANES * 16 +: LANES * 16];
  end

  // ACCUMULATE
  // The adder is four stages deep with no forwarding between rows. That is
  // safe because the hub sends this destination at most one row every
  // 32/POOL_LANES cycles, so an accumulator is read again only after its last
  // sum has been written back.
  logic [LANES*32-1:0]    group_value [SETS][GROUPS];
  logic [POOLED_BITS-1:0] pair_value [SETS][POOLED_BEATS];
  logic [LANES*32-1:0]    operand_group;
  logic [LANES-1:0][31:0] operand;
  logic [LANES-1:0][31:0] result;

  assign operand_group = set_started[issue_set][issue_group] ? group_value[issue_set][issue_group] : '0;
  assign operand = operand_group;

  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    emb_fp32_add u_add (
      .clk   (clk),
      .accum (operand[l]),
      .value (issue_values[l]),
      .sum   (result[l])
    );
  end

  logic [2:0]                  stage_valid;
  logic [2:0][SET_BITS-1:0]    stage_set;
  logic [2:0][GROUP_BITS-1:0]  stage_group;
  logic [2:0]                  stage_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_set <= {stage_set[1:0], issue_set};
    stage_group <= {stage_group[1:0], issue_group};
    stage_last <= {stage_last[1:0], issue_last};
  end

  // Each group of a set has its own clock gate, opened only in the cycle
  // that writes that group.
  for (genvar s = 0; s < SETS; s++) begin : gen_set
    for (genvar g = 0; g < GROUPS; g++) begin : gen_group
      logic                   group_clk;
      logic                   group_write;
      logic [LANES-1:0][31:0] group_sum;

      assign group_write = stage_valid[2] && stage_set[2] == SET_BITS'(s) && stage_group[2] == GROUP_BITS'(g);

      emb_clock_gate u_gate (
        .clk         (clk),
        .enable      (group_write),
        .test_enable (scan_en),
        .gated_clk   (group_clk)
      );

      always_ff @(posedge group_clk) begin
        group_sum <= result;
      end

      assign group_value[s][g] = group_sum;
    end

    // Beat i of the pooled sum holds elements 2i and 2i+1
    for (genvar i = 0; i < POOLED_BEATS; i++) begin : gen_pair
      assign pair_value[s][i] = group_value[s][(2 * i) / LANES][(2 * i) % LANES * 32 +: 64];
    end
  end

  // SET BOOKKEEPING
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_valid <= '0;
      set_end_seen <= '0;
      set_rows <= '0;
      set_started <= '0;
    end else begin
      if (sum_free) begin
        set_valid[read_set] <= 1'b0;
      end
      if (row_allocate) begin
        set_valid[free_set] <= 1'b1;
        set_end_seen[free_set] <= 1'b0;
        set_rows[free_set] <= '0;
        set_started[free_set] <= '0;
      end
      if (end_allocate) begin
        set_valid[free_set] <= 1'b1;
        set_rows[free_set] <= '0;
        set_started[free_set] <= '0;
      end
      if (end_take) begin
        set_end_seen[end_allocate ? free_set : end_match_set] <= 1'b1;
      end
      if (issue_valid) begin
        set_started[issue_set][issue_group] <= 1'b1;
      end
      if (stage_valid[2] && stage_last[2]) begin
        set_rows[stage_set[2]] <= set_rows[stage_set[2]] + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (row_allocate) begin
      set_tag[free_set] <= head_tag;
    end
    if (end_allocate) begin
      set_tag[free_set] <= end_pending_tag;
    end
    if (end_take) begin
      set_count[end_allocate ? free_set : end_match_set] <= end_pending_count;
    end
  end

  // FINISHED SUMS
  logic [SETS-1:0] ready_sets;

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
  assign read_data = pair_value[read_set][read_beat];

endmodule
