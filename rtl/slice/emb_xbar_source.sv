// Crossbar source: release queues per pooling slice, row reads and beats toward the hub.
module emb_xbar_source
  import emb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Releases from the cache
  input  logic                 release_valid,
  input  logic [SLOT_BITS-1:0] release_slot,
  input  logic [TAG_BITS-1:0]  release_tag,
  output logic                 release_ready,
  output logic                 read_done_valid,
  output logic [SLOT_BITS-1:0] read_done_slot,

  // Hub
  output logic [SLICES-1:0]    xbar_out_req,
  input  logic [SLICES-1:0]    xbar_out_grant,
  output logic                 xbar_out_valid,
  output logic [1:0]           xbar_out_beat,
  output logic [TAG_BITS-1:0]  xbar_out_tag,
  output logic [BEAT_BITS-1:0] xbar_out_data,

  // Row buffer
  output logic                 read_valid,
  output logic [SLOT_BITS-1:0] read_slot,
  output logic [1:0]           read_beat,
  input  logic [BEAT_BITS-1:0] read_data,
  input  logic                 buffer_close
);

  // Six entries a destination, because with four the queues of a busy
  // destination filled and stopped the release path, and with it the lane.
  localparam int QUEUE_DEPTH = 6;
  localparam int HELD_TAG_BITS = TAG_BITS - 3;
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);

  // RELEASE QUEUES
  // Shift queues keep every head in a fixed register, so the grant selects
  // the row to read with a single AND-OR level. Queue d holds tag bits 15:3
  // only, because bits 2:0 are d.
  logic [SLICES-1:0][QUEUE_DEPTH-1:0][SLOT_BITS-1:0]     entry_slot;
  logic [SLICES-1:0][QUEUE_DEPTH-1:0][HELD_TAG_BITS-1:0] entry_tag;
  logic [SLICES-1:0][COUNT_BITS-1:0]                     count;
  logic [SLICES-1:0][COUNT_BITS-1:0]                     count_next;
  logic [SLICES-1:0]                                     push;
  logic [SLICES-1:0]                                     pop;
  logic [2:0]                                            destination;

  assign destination = release_tag[2:0];
  assign release_ready = count[destination] != COUNT_BITS'(QUEUE_DEPTH);

  for (genvar d = 0; d < SLICES; d++) begin : gen_queue
    logic [COUNT_BITS-1:0] write_index;

    assign push[d] = release_valid && release_ready && destination == 3'(d);
    assign pop[d] = xbar_out_grant[d] && count[d] != '0;
    assign count_next[d] = count[d] + COUNT_BITS'(push[d]) - COUNT_BITS'(pop[d]);
    assign write_index = count[d] - COUNT_BITS'(pop[d]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[d] <= '0;
      end else begin
        count[d] <= count_next[d];
      end
    end

    always_ff @(posedge clk) begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (push[d] && write_index == COUNT_BITS'(i)) begin
          entry_slot[d][i] <= release_slot;
          entry_tag[d][i] <= release_tag[TAG_BITS-1:3];
        end else if (pop[d] && i < QUEUE_DEPTH - 1) begin
          entry_slot[d][i] <= entry_slot[d][i+1];
          entry_tag[d][i] <= entry_tag[d][i+1];
        end
      end
    end
  end

  // REQUESTS
  // A request is held back while a write buffer is close to full, so the
  // buffered fills can reach the banks.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xbar_out_req <= '0;
    end else begin
      for (int d = 0; d < SLICES; d++) begin
        xbar_out_req[d] <= count_next[d] != '0 && !buffer_close;
      end
    end
  end

  // ROW READ
  // The grant comes from the slice's port register, so beat 0 is read in the
  // cycle after the hub's grant and leaves the slice two cycles later.
  logic                 granted;
  logic [SLOT_BITS-1:0] granted_slot;
  logic [TAG_BITS-1:0]  granted_tag;
  logic                 row_active;
  logic [1:0]           row_beat;
  logic [SLOT_BITS-1:0] row_slot;
  logic [TAG_BITS-1:0]  row_tag;

  always_comb begin
    granted_slot = '0;
    granted_tag = '0;
    for (int d = 0; d < SLICES; d++) begin
      granted_slot = granted_slot | (xbar_out_grant[d] ? entry_slot[d][0] : '0);
      granted_tag = granted_tag | (xbar_out_grant[d] ? {entry_tag[d][0], 3'(d)} : '0);
    end
  end

  assign granted = |xbar_out_grant;
  assign read_valid = granted || row_active;
  assign read_slot = row_active ? row_slot : granted_slot;
  assign read_beat = row_active ? row_beat : 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_active <= 1'b0;
      row_beat <= 2'd0;
    end else if (row_active) begin
      row_active <= row_beat != 2'd3;
      row_beat <= row_beat + 2'd1;
    end else if (granted) begin
      row_active <= 1'b1;
      row_beat <= 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!row_active && granted) begin
      row_slot <= granted_slot;
      row_tag <= granted_tag;
    end
  end

`ifndef SYNTHESIS
  logic [3:0] reset_history = '0;  // rst_n low at each of the last four edges
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[2:0], !rst_n};
    reset_seen <= reset_seen || &reset_history;
  end

  for (genvar d = 0; d < SLICES; d++) begin : gen_grant_check
    grant_needs_row: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                                      xbar_out_grant[d] |-> count[d] != '0);
  end

  one_row_at_a_time: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) row_active |-> !granted);
  one_hot_grant: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) $onehot0(xbar_out_grant));
`endif

  // SOURCE REGISTER
  logic                pending_valid;
  logic [1:0]          pending_beat;
  logic [TAG_BITS-1:0] pending_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      xbar_out_valid <= 1'b0;
      read_done_valid <= 1'b0;
    end else begin
      pending_valid <= read_valid;
      xbar_out_valid <= pending_valid;
      read_done_valid <= read_valid && read_beat == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    pending_beat <= read_beat;
    pending_tag <= row_active ? row_tag : granted_tag;
    xbar_out_beat <= pending_beat;
    xbar_out_tag <= pending_tag;
    xbar_out_data <= read_data;
    read_done_slot <= read_slot;
  end

endmodule
