// Strip part of one west lane: lookup entries, sum and status beats, lane credits.
module emb_west_port
  import emb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_next_n,       // D of the top's reset register
  input  logic                   link_up_next,     // D of the top's link register

  // LOOKUP PORT BESIDE THE PINS
  input  logic                   in_valid,
  input  logic [1:0]             in_kind,
  input  logic [ROW_ID_BITS-1:0] in_row,
  input  logic [TAG_BITS-1:0]    in_tag,
  output logic                   ready_q,          // lookup_ready one cycle later
  output logic                   credit_q,         // lookup_credit one cycle later

  // POOLED PORT BESIDE THE PINS
  output logic                   beat_valid,
  output logic                   beat_status,      // a status answer, else a sum beat
  output logic                   beat_last,
  output logic [TAG_BITS-1:0]    beat_tag,
  output logic [POOLED_BITS-1:0] beat_data,
  input  logic                   beat_taken,       // registered at the pooled port
  input  logic                   sum_done,         // registered at the pooled port

  // SLICE LOOKUP LANE
  output logic                   slice_lookup_valid,
  output logic [1:0]             slice_lookup_kind,
  output logic [ROW_ID_BITS-1:0] slice_lookup_row,
  output logic [TAG_BITS-1:0]    slice_lookup_tag,
  input  logic                   slice_lookup_ready,

  // SLICE POOLED LANE
  input  logic                   slice_pooled_valid,
  input  logic                   slice_pooled_last,
  input  logic [TAG_BITS-1:0]    slice_pooled_tag,
  input  logic [POOLED_BITS-1:0] slice_pooled_data,
  output logic                   slice_pooled_ready,

  // CONFIGURATION DECODER
  output logic                   cfg_offer,
  input  logic                   cfg_taken,        // pops the head in this cycle
  output logic                   cfg_write_q,      // the taken packet, zero in other cycles
  output logic [TAG_BITS-1:0]    cfg_addr_q,
  output logic [31:0]            cfg_wdata_q,
  input  logic                   status_valid,     // answer to the lane's oldest read not yet answered
  input  logic [31:0]            status_data
);

  // LANE RESET AND LINK STATE
  // The lane keeps its own copies of the top's reset and link registers,
  // loaded from the same inputs, so that their loads stay inside the lane's
  // band. Synthesis keeps this module whole, so the copies are not merged
  // with the top's registers.
  logic rst_n;
  logic link_up;

  always_ff @(posedge clk) begin
    rst_n <= rst_next_n;
    link_up <= link_up_next;
  end

  // LOOKUP ENTRIES
  // Three entries in order, head first. Every packet from the lookup port
  // enters an entry, and the slice lane is driven by the head's flops alone,
  // because a slice on the island's far side is a whole cycle of wire away.
  logic                   head_valid;
  logic                   head_lookup;      // head_valid and the head is a lookup
  logic [1:0]             head_kind;
  logic [ROW_ID_BITS-1:0] head_row;
  logic [TAG_BITS-1:0]    head_tag;
  logic                   second_valid;
  logic [1:0]             second_kind;
  logic [ROW_ID_BITS-1:0] second_row;
  logic [TAG_BITS-1:0]    second_tag;
  logic                   third_valid;
  logic [1:0]             third_kind;
  logic [ROW_ID_BITS-1:0] third_row;
  logic [TAG_BITS-1:0]    third_tag;
  logic                   head_is_cfg;
  logic                   head_pop;
  logic                   head_load;
  logic                   head_valid_next;
  logic                   head_is_cfg_next;
  logic                   second_valid_next;
  logic                   third_valid_next;
  logic [1:0]             entries_next;
  logic                   ready_sent;       // lookup_ready in this cycle
  logic                   status_room;
  logic                   read_waiting;     // a read in the status queue not yet taken by the decoder
  logic                   read_push;

  // A read leaves the head in the cycle it arrives there and waits for the
  // decoder in the status queue, so it never holds the lookups behind it. A
  // write stays at the head until the decoder takes it, and the decoder takes
  // it only after the lane's earlier reads, so the packets of one lane take
  // effect in order.
  assign head_is_cfg = head_kind[1];
  assign read_push = head_valid && head_is_cfg && head_kind[0] && status_room;
  assign head_pop = head_valid && (head_is_cfg ? (head_kind[0] ? status_room : cfg_taken && !read_waiting)
                                                : slice_lookup_ready);
  assign head_load = head_pop || !head_valid;

  always_comb begin
    head_valid_next = (head_valid && !head_pop) || second_valid || in_valid;
    head_is_cfg_next = head_is_cfg;
    if (head_load) begin
      head_is_cfg_next = second_valid ? second_kind[1] : in_kind[1];
    end
    if (head_pop) begin
      second_valid_next = third_valid || (second_valid && in_valid);
      third_valid_next = third_valid && in_valid;
    end else begin
      second_valid_next = second_valid || (head_valid && in_valid);
      third_valid_next = third_valid || (second_valid && in_valid);
    end
    entries_next = 2'(head_valid_next) + 2'(second_valid_next) + 2'(third_valid_next);
  end

  // Ready reaches the pins one cycle after ready_q, and a packet taken there
  // reaches the entries one cycle later, so ready leaves room for the packets
  // that the two readies already sent may bring and for one more. It falls in
  // the cycle after rst_next_n does, as lookup_ready did when it was driven
  // from here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      second_valid <= 1'b0;
      third_valid <= 1'b0;
      head_lookup <= 1'b0;
      ready_q <= 1'b0;
      ready_sent <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      second_valid <= second_valid_next;
      third_valid <= third_valid_next;
      head_lookup <= head_valid_next && !head_is_cfg_next;
      ready_q <= link_up && rst_next_n && (3'(entries_next) + 3'(ready_sent) + 3'(ready_q) <= 3'd2);
      ready_sent <= ready_q;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      if (second_valid) begin
        head_kind <= second_kind;
        head_row <= second_row;
        head_tag <= second_tag;
      end else begin
        head_kind <= in_kind;
        head_row <= in_row;
        head_tag <= in_tag;
      end
    end
    if (head_pop || !second_valid) begin
      if (third_valid) begin
        second_kind <= third_kind;
        second_row <= third_row;
        second_tag <= third_tag;
      end else begin
        second_kind <= in_kind;
        second_row <= in_row;
        second_tag <= in_tag;
      end
    end
    if (head_pop || !third_valid) begin
      third_kind <= in_kind;
      third_row <= in_row;
      third_tag <= in_tag;
    end
  end

  // SLICE LANE
  assign slice_lookup_valid = head_lookup;
  assign slice_lookup_kind = head_kind;
  assign slice_lookup_row = head_row;
  assign slice_lookup_tag = head_tag;

  // SUM BEATS FROM THE SLICE
  logic                   sum_valid;
  logic                   sum_last;
  logic [TAG_BITS-1:0]    sum_tag;
  logic [POOLED_BITS-1:0] sum_data;
  logic                   sum_spare_valid;
  logic                   sum_spare_last;
  logic [TAG_BITS-1:0]    sum_spare_tag;
  logic [POOLED_BITS-1:0] sum_spare_data;
  logic                   sum_ready_q;
  logic                   sum_push;
  logic                   sum_pop;
  logic                   sum_load;
  logic                   sum_spare_valid_next;

  assign sum_push = slice_pooled_valid && sum_ready_q;
  assign sum_load = !sum_valid || sum_pop;

  always_comb begin
    sum_spare_valid_next = sum_spare_valid;
    if (sum_load) begin
      sum_spare_valid_next = sum_spare_valid && sum_push;
    end else if (sum_push) begin
      sum_spare_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_spare_valid <= 1'b0;
      sum_ready_q <= 1'b0;
    end else begin
      if (sum_load) begin
        sum_valid <= sum_spare_valid || sum_push;
      end
      sum_spare_valid <= sum_spare_valid_next;
      sum_ready_q <= !sum_spare_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_load) begin
      if (sum_spare_valid) begin
        sum_last <= sum_spare_last;
        sum_tag <= sum_spare_tag;
        sum_data <= sum_spare_data;
      end else begin
        sum_last <= slice_pooled_last;
        sum_tag <= slice_pooled_tag;
        sum_data <= slice_pooled_data;
      end
    end
    if (sum_push && (sum_spare_valid || !sum_load)) begin
      sum_spare_last <= slice_pooled_last;
      sum_spare_tag <= slice_pooled_tag;
      sum_spare_data <= slice_pooled_data;
    end
  end

  assign slice_pooled_ready = sum_ready_q;

  // STATUS QUEUE
  // One entry for each read from the cycle it leaves the head until its
  // answer enters the beat register. Four entries cover the four unanswered
  // reads that the dispatcher may have on a lane, so the decoder can answer
  // every one of them while pooled_ready is low. Pointers are one bit wider
  // than the index: tail takes reads from the head, next follows the decoder's
  // answers, and head sends answers to the beat register.
  localparam int STATUS_ENTRIES = 4;

  logic [2:0]          status_tail;
  logic [2:0]          status_next;
  logic [2:0]          status_head;
  logic [TAG_BITS-1:0] status_addr_q [STATUS_ENTRIES];
  logic [31:0]         status_data_q [STATUS_ENTRIES];
  logic                answer_waiting;
  logic                status_pop;

  assign status_room = (status_tail[1:0] != status_head[1:0]) || (status_tail[2] == status_head[2]);
  assign read_waiting = (status_tail != status_next);
  assign answer_waiting = (status_next != status_head);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_tail <= '0;
      status_next <= '0;
      status_head <= '0;
    end else begin
      status_tail <= status_tail + 3'(read_push);
      status_next <= status_next + 3'(status_valid);
      status_head <= status_head + 3'(status_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (read_push) begin
      status_addr_q[status_tail[1:0]] <= head_tag;
    end
    if (status_valid) begin
      status_data_q[status_next[1:0]] <= status_data;
    end
  end

  // CONFIGURATION PACKETS
  // The lane offers its oldest waiting read, or else a write at the head. The
  // taken packet is registered here, zero in every other cycle, so that the
  // decoder gathers the lanes with an OR and no lane select crosses the strip.
  logic write_taken;

  assign cfg_offer = read_waiting || (head_valid && head_is_cfg && !head_kind[0]);
  assign write_taken = cfg_taken && !read_waiting;

  always_ff @(posedge clk) begin
    cfg_write_q <= write_taken;
    cfg_addr_q <= cfg_taken ? (read_waiting ? status_addr_q[status_next[1:0]] : head_tag) : '0;
    cfg_wdata_q <= write_taken ? head_row : '0;
  end

  // BEAT REGISTER
  // The next beat for the pooled port waits in these flops, which drive the
  // west column crossing with no gate in front of it, and only the valid bit
  // passes the credit gate. A status answer may take the register between
  // sum packets, never inside one, because the tensor cluster assembles a
  // sum from consecutive beats.
  logic       beat_held;
  logic       in_sum;
  logic       take_status;
  logic       take_sum;
  logic       send_ready;
  logic       beat_load;
  logic       sum_done_q;
  logic [1:0] port_credits;  // free entries of the pooled port queue

  assign send_ready = link_up && (port_credits != 2'd0);
  assign beat_valid = beat_held && send_ready;
  assign beat_load = !beat_held || beat_valid;
  assign take_status = !in_sum && answer_waiting;
  assign take_sum = !take_status && sum_valid;
  assign status_pop = beat_load && take_status;
  assign sum_pop = beat_load && take_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_held <= 1'b0;
      in_sum <= 1'b0;
    end else begin
      if (beat_load) begin
        beat_held <= take_status || sum_valid;
      end
      if (sum_pop) begin
        in_sum <= !sum_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_load) begin
      beat_status <= take_status;
      if (take_status) begin
        beat_last <= 1'b1;
        beat_tag <= status_addr_q[status_head[1:0]];
        beat_data <= {32'd0, status_data_q[status_head[1:0]]};
      end else begin
        beat_last <= sum_last;
        beat_tag <= sum_tag;
        beat_data <= sum_data;
      end
    end
  end

  // POOLED PORT CREDITS
  // One credit for each entry of the queue beside the pins. A credit comes
  // back on the registered beat_taken and never on pooled_ready itself,
  // because that path would cross the west column twice in one cycle.
  // A beat sent in cycle t leaves the pins in t+1 at the earliest, and its
  // credit can be spent again in t+3, so three entries carry a beat every cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_credits <= 2'd3;
    end else begin
      port_credits <= port_credits - 2'(beat_valid) + 2'(beat_taken);
    end
  end

  always_ff @(posedge clk) begin
    sum_done_q <= sum_done;
  end

  // LANE CREDITS
  // K credits go out one a cycle when the link rises, then one for each
  // sum packet whose last beat leaves the lane. A credit reaches the pins one
  // cycle after credit_q, so credit_q is cleared in the cycle after
  // rst_next_n falls and no pulse leaves once lookup_link_up is low.
  localparam int PENDING_BITS = $clog2(2 * OPEN_SAMPLES);

  logic                    link_seen;
  logic [PENDING_BITS-1:0] credit_pending;
  logic       link_rise;
  logic       credit_send;

  assign link_rise = link_up && !link_seen;
  assign credit_send = (credit_pending != '0);

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      link_seen <= 1'b0;
      credit_pending <= '0;
      credit_q <= 1'b0;
    end else begin
      link_seen <= 1'b1;
      credit_pending <= credit_pending + PENDING_BITS'(sum_done_q) + (link_rise ? PENDING_BITS'(OPEN_SAMPLES) : '0) - PENDING_BITS'(credit_send);
      credit_q <= credit_send && rst_next_n;
    end
  end

endmodule
