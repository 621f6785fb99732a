// Waiter lists in the 256x32 array: appends, free list, and the release walk of filled slots.
module emb_waiter (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        sweep_active,
  input  logic [7:0]  sweep_address,

  // free entry for the decision stage
  output logic        spare_valid,
  output logic [7:0]  spare_entry,

  // append from the decision stage; it takes spare_entry
  input  logic        append_valid,
  input  logic        append_last,     // first waiter of a new slot ends the list
  input  logic [7:0]  append_next,
  input  logic [15:0] append_tag,

  // walk of filled slots
  input  logic        walk_valid,
  input  logic [6:0]  walk_slot,
  output logic        walk_take,
  output logic [6:0]  walk_index,      // slot whose list head is read in WALK_HEAD
  input  logic [7:0]  walk_head,

  output logic        release_valid,
  output logic [6:0]  release_slot,
  output logic [15:0] release_tag,
  input  logic        release_ready,

  output logic        waiter_ce,
  output logic        waiter_we,
  output logic [7:0]  waiter_addr,
  output logic [31:0] waiter_wdata,
  input  logic [31:0] waiter_rdata
);

  // Entry layout: tag in bits 15:0, link in 23:16, end of list in 24.

  // APPEND WRITE
  logic        write_valid;
  logic [7:0]  write_entry;
  logic [31:0] write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= append_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (append_valid) begin
      write_entry <= spare_entry;
      write_data <= {7'd0, append_last, append_next, append_tag};
    end
  end

  // WALKER
  typedef enum logic [2:0] {
    WALK_IDLE,
    WALK_HEAD,
    WALK_READ,
    WALK_DATA,
    WALK_RELEASE,
    WALK_SPLICE
  } walk_state_t;

  walk_state_t walk_state;
  logic [6:0]  walk_slot_held;
  logic [7:0]  walk_pointer;
  logic [7:0]  walk_first;
  logic [8:0]  walk_count;
  logic        walk_last;
  logic [7:0]  walk_next;
  logic [15:0] walk_tag;

  // FREE LIST
  logic [7:0]  list_head;
  logic [8:0]  list_count;
  logic [1:0]  spare_count;
  logic [7:0]  spare0;
  logic [7:0]  spare1;
  logic        fetch_pending;      // read of list_head in flight

  // PORT ARBITRATION
  // Append writes go first, then the splice of a walked list, walker reads and free-list reads.
  logic grant_splice;
  logic grant_walk;
  logic grant_fetch;
  logic want_fetch;
  logic [1:0] spare_after;

  assign spare_after = spare_count - 2'(append_valid);
  assign want_fetch = !fetch_pending && (list_count != 9'd0) && (spare_after != 2'd2) && !sweep_active;
  assign grant_splice = !write_valid && (walk_state == WALK_SPLICE) && !fetch_pending;
  assign grant_walk = !write_valid && (walk_state == WALK_READ);
  assign grant_fetch = !write_valid && !grant_splice && !grant_walk && want_fetch;

  always_comb begin
    waiter_ce = 1'b0;
    waiter_we = 1'b0;
    waiter_addr = list_head;
    waiter_wdata = write_data;
    if (sweep_active) begin
      waiter_ce = 1'b1;
      waiter_we = 1'b1;
      waiter_addr = sweep_address;
      waiter_wdata = {8'd0, sweep_address + 8'd1, 16'd0};
    end else if (write_valid) begin
      waiter_ce = 1'b1;
      waiter_we = 1'b1;
      waiter_addr = write_entry;
    end else if (grant_splice) begin
      waiter_ce = 1'b1;
      waiter_we = 1'b1;
      waiter_addr = walk_pointer;
      waiter_wdata = {8'd0, list_head, 16'd0};
    end else if (grant_walk) begin
      waiter_ce = 1'b1;
      waiter_addr = walk_pointer;
    end else if (grant_fetch) begin
      waiter_ce = 1'b1;
      waiter_addr = list_head;
    end
  end

  // SPARE ENTRIES
  assign spare_valid = (spare_count != 2'd0);
  assign spare_entry = spare0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_head <= 8'd0;
      list_count <= 9'd256;
      spare_count <= 2'd0;
      fetch_pending <= 1'b0;
    end else begin
      fetch_pending <= grant_fetch;
      if (fetch_pending) begin
        list_head <= waiter_rdata[23:16];
      end else if (grant_splice) begin
        list_head <= walk_first;
      end
      list_count <= list_count - 9'(fetch_pending) + (grant_splice ? walk_count : 9'd0);
      spare_count <= spare_count - 2'(append_valid) + 2'(fetch_pending);
    end
  end

  always_ff @(posedge clk) begin
    if (append_valid) begin
      spare0 <= (spare_count == 2'd2) ? spare1 : list_head;
    end else if (spare_count == 2'd0) begin
      spare0 <= list_head;
    end
    if (fetch_pending && (spare_count - 2'(append_valid)) == 2'd1) begin
      spare1 <= list_head;
    end
  end

  // WALK
  assign walk_take = (walk_state == WALK_IDLE) && walk_valid && !sweep_active;
  assign release_valid = (walk_state == WALK_RELEASE);
  assign release_slot = walk_slot_held;
  assign walk_index = walk_slot_held;
  assign release_tag = walk_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_state <= WALK_IDLE;
    end else begin
      case (walk_state)
        WALK_IDLE: begin
          if (walk_take) begin
            walk_state <= WALK_HEAD;
          end
        end
        WALK_HEAD: begin
          walk_state <= WALK_READ;
        end
        WALK_READ: begin
          if (grant_walk) begin
            walk_state <= WALK_DATA;
          end
        end
        WALK_DATA: begin
          walk_state <= WALK_RELEASE;
        end
        WALK_RELEASE: begin
          if (release_ready) begin
            walk_state <= walk_last ? WALK_SPLICE : WALK_READ;
          end
        end
        WALK_SPLICE: begin
          if (grant_splice) begin
            walk_state <= WALK_IDLE;
          end
        end
        default: begin
          walk_state <= WALK_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (walk_take) begin
      walk_slot_held <= walk_slot;
    end
    if (walk_state == WALK_HEAD) begin
      walk_pointer <= walk_head;
      walk_first <= walk_head;
      walk_count <= 9'd0;
    end
    if (walk_state == WALK_DATA) begin
      walk_tag <= waiter_rdata[15:0];
      walk_next <= waiter_rdata[23:16];
      walk_last <= waiter_rdata[24];
      walk_count <= walk_count + 9'd1;
    end
    if (walk_state == WALK_RELEASE && release_ready && !walk_last) begin
      walk_pointer <= walk_next;
    end
  end

endmodule
