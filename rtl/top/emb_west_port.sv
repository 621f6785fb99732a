// Strip part of one west lane: lookup entries, sum and status beats, lane credits.
module emb_west_port
  import emb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_next_n,       // D of the top's reset register
  input  logic                   link_up_next,     // D of the top's link register

  // LOOKUP PINS
  input  logic                   lookup_valid,
  input  logic [1:0]             lookup_kind,
  input  logic [ROW_ID_BITS-1:0] lookup_row,
  input  logic [TAG_BITS-1:0]    lookup_tag,
  output logic                   lookup_ready,
  output logic                   lookup_credit,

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
  output logic                   cfg_offer_write,
  output logic [TAG_BITS-1:0]    cfg_offer_addr,
  output logic [31:0]            cfg_offer_wdata,
  input  logic                   cfg_taken,        // pops the head in this cycle
  input  logic                   status_valid,
  input  logic [TAG_BITS-1:0]    status_addr,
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

  // LOOKUP INPUT REGISTER
  // The lane logic sits in the strip along the island's west edge, 300 to
  // 450 um from the pins, so the pins reach only these flops. The data flops
  // load in every cycle, and only the valid flop has a gate in front of it.
  // That flop has no reset because it clears one cycle after ready_q does,
  // and the entries ignore it while the lane is in reset.
  logic                   in_valid;
  logic [1:0]             in_kind;
  logic [ROW_ID_BITS-1:0] in_row;
  logic [TAG_BITS-1:0]    in_tag;
  logic                   ready_q;

  always_ff @(posedge clk) begin
    in_valid <= lookup_valid && ready_q;
    in_kind <= lookup_kind;
    in_row <= lookup_row;
    in_tag <= lookup_tag;
  end

  assign lookup_ready = ready_q;

  // LOOKUP ENTRIES
  // Three entries in order, head first. An empty lane passes a lookup from
  // the input register straight to the slice. A configuration packet always
  // enters an entry, because the decoder reads its fields again in the cycle
  // after the offer.
  logic                   head_valid;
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
  logic                   in_is_cfg;
  logic                   head_is_cfg;
  logic                   head_pop;
  logic                   in_pass;
  logic                   in_write;
  logic                   second_valid_next;
  logic                   third_valid_next;
  logic                   status_room;

  assign in_is_cfg = in_kind[1];
  assign head_is_cfg = head_kind[1];
  assign head_pop = head_valid && (head_is_cfg ? cfg_taken : slice_lookup_ready);
  assign in_pass = !head_valid && in_valid && !in_is_cfg && slice_lookup_ready;
  assign in_write = in_valid && !in_pass;

  always_comb begin
    if (head_pop) begin
      second_valid_next = third_valid || (second_valid && in_write);
      third_valid_next = third_valid && in_write;
    end else begin
      second_valid_next = second_valid || (head_valid && in_write);
      third_valid_next = third_valid || (second_valid && in_write);
    end
  end

  // Ready must leave room for a transfer in this cycle and one in the next.
  // Only ready_q shows whether this cycle may have one, because lookup_valid
  // feeds nothing but the input register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      second_valid <= 1'b0;
      third_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      head_valid <= (head_valid && !head_pop) || second_valid || in_write;
      second_valid <= second_valid_next;
      third_valid <= third_valid_next;
      ready_q <= link_up && !third_valid_next && !(second_valid_next && ready_q);
    end
  end

  always_ff @(posedge clk) begin
    if (head_pop || !head_valid) begin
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
  assign slice_lookup_valid = head_valid ? !head_is_cfg : (in_valid && !in_is_cfg);
  assign slice_lookup_kind = head_valid ? head_kind : in_kind;
  assign slice_lookup_row = head_valid ? head_row : in_row;
  assign slice_lookup_tag = head_valid ? head_tag : in_tag;

  // Reads wait at the head until their answer has a place in the status queue.
  assign cfg_offer = head_valid && head_is_cfg && (!head_kind[0] || status_room);
  assign cfg_offer_write = !head_kind[0];
  assign cfg_offer_addr = head_tag;
  assign cfg_offer_wdata = head_row;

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
  logic [1:0]          status_count;
  logic                status_write_index;
  logic                status_read_index;
  logic [TAG_BITS-1:0] status_addr_q [2];
  logic [31:0]         status_data_q [2];
  logic                status_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_count <= '0;
      status_write_index <= 1'b0;
      status_read_index <= 1'b0;
    end else begin
      status_count <= status_count + 2'(status_valid) - 2'(status_pop);
      if (status_valid) begin
        status_write_index <= !status_write_index;
      end
      if (status_pop) begin
        status_read_index <= !status_read_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (status_valid) begin
      status_addr_q[status_write_index] <= status_addr;
      status_data_q[status_write_index] <= status_data;
    end
  end

  assign status_room = (status_count != 2'd2);

  // BEAT CHOICE
  // A status answer may take the port between sum packets, never inside
  // one, because the tensor cluster assembles a sum from consecutive beats.
  logic       in_sum;
  logic       take_status;
  logic       take_sum;
  logic       send_ready;
  logic [1:0] port_credits;  // free entries of the pooled port queue

  assign take_status = !in_sum && (status_count != 2'd0);
  assign take_sum = !take_status && sum_valid;
  assign send_ready = link_up && (port_credits != 2'd0);
  assign status_pop = send_ready && take_status;
  assign sum_pop = send_ready && take_sum;
  assign beat_valid = status_pop || sum_pop;
  assign beat_status = take_status;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_sum <= 1'b0;
    end else if (sum_pop) begin
      in_sum <= !sum_last;
    end
  end

  always_comb begin
    if (take_status) begin
      beat_last = 1'b1;
      beat_tag = status_addr_q[status_read_index];
      beat_data = {32'd0, status_data_q[status_read_index]};
    end else begin
      beat_last = sum_last;
      beat_tag = sum_tag;
      beat_data = sum_data;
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

  // LANE CREDITS
  // K credits go out one a cycle when the link rises, then one for each
  // sum packet whose last beat leaves the lane.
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
      lookup_credit <= 1'b0;
    end else begin
      link_seen <= 1'b1;
      credit_pending <= credit_pending + PENDING_BITS'(sum_done) + (link_rise ? PENDING_BITS'(OPEN_SAMPLES) : '0) - PENDING_BITS'(credit_send);
      lookup_credit <= credit_send;
    end
  end

endmodule
