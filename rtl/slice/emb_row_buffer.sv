// Row buffer control: two single-port banks, fill write buffers and read forwarding.
module emb_row_buffer
  import emb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Fill beats from the cache, never refused
  input  logic                 fill_valid,
  input  logic [SLOT_BITS-1:0] fill_slot,
  input  logic [1:0]           fill_beat,
  input  logic [BEAT_BITS-1:0] fill_data,

  // Release reads, data in the next cycle
  input  logic                 read_valid,
  input  logic [SLOT_BITS-1:0] read_slot,
  input  logic [1:0]           read_beat,
  output logic [BEAT_BITS-1:0] read_data,
  output logic                 buffer_close,  // a write buffer is close to full

  // Banks
  output logic                 bank0_ce,
  output logic                 bank0_we,
  output logic [7:0]           bank0_addr,
  output logic [BEAT_BITS-1:0] bank0_wdata,
  input  logic [BEAT_BITS-1:0] bank0_rdata,
  output logic                 bank1_ce,
  output logic                 bank1_we,
  output logic [7:0]           bank1_addr,
  output logic [BEAT_BITS-1:0] bank1_wdata,
  input  logic [BEAT_BITS-1:0] bank1_rdata
);

  // A fill goes straight to an idle bank whose buffer is empty. Otherwise it
  // waits in the buffer for a cycle without a read on that bank. Beyond CLOSE_LEVEL
  // entries the release side stops asking for grants. Fills and reads both
  // alternate banks beat by beat, so a search over every fill and read sequence
  // never put more than two beats in one bank's buffer; the third entry is
  // margin, and the overflow assertion below guards it.
  localparam int DEPTH = 3;
  localparam int CLOSE_LEVEL = 2;
  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // BANK AND ADDRESS
  logic       fill_bank;
  logic [7:0] fill_addr;
  logic       read_bank;
  logic [7:0] read_addr;

  assign fill_bank = fill_slot[0] ^ fill_beat[0];
  assign fill_addr = {fill_slot, fill_beat[1]};
  assign read_bank = read_slot[0] ^ read_beat[0];
  assign read_addr = {read_slot, read_beat[1]};

  // READ STAGE
  logic       read_valid_q;
  logic       read_bank_q;
  logic [7:0] read_addr_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_bank_q <= read_bank;
    read_addr_q <= read_addr;
  end

  // WRITE BUFFERS
  logic [1:0]                 bank_ce;
  logic [1:0]                 bank_we;
  logic [1:0][7:0]            bank_addr;
  logic [1:0][BEAT_BITS-1:0]  bank_wdata;
  logic [1:0][BEAT_BITS-1:0]  bank_rdata;
  logic [1:0]                 bank_close;
  logic [1:0]                 forward_hit;
  logic [1:0][BEAT_BITS-1:0]  forward_data;

  assign bank_rdata[0] = bank0_rdata;
  assign bank_rdata[1] = bank1_rdata;

  for (genvar b = 0; b < 2; b++) begin : gen_bank
    logic [DEPTH-1:0]                entry_valid;
    logic [DEPTH-1:0][7:0]           entry_addr;
    logic [DEPTH-1:0][BEAT_BITS-1:0] entry_data;
    logic                            read_here;
    logic                            fill_here;
    logic                            drain;
    logic                            direct;
    logic                            push;
    logic [INDEX_BITS-1:0]           drain_index;
    logic [INDEX_BITS-1:0]           push_index;
    logic                            push_room;
    logic [COUNT_BITS-1:0]           occupancy;
    logic [DEPTH-1:0]                match;

    assign read_here = read_valid && read_bank == 1'(b);
    assign fill_here = fill_valid && fill_bank == 1'(b);
    assign drain = !read_here && |entry_valid;
    assign direct = fill_here && !read_here && !(|entry_valid);
    assign push = fill_here && !direct;

    // A fill whose address is already buffered overwrites that entry. Entries
    // drain in index order, so without this a beat left over from the slot's
    // previous row could reach the bank after the new one.
    always_comb begin
      drain_index = '0;
      for (int i = DEPTH - 1; i >= 0; i--) begin
        if (entry_valid[i]) begin
          drain_index = INDEX_BITS'(i);
        end
      end
    end

    always_comb begin
      push_index = '0;
      push_room = 1'b0;
      for (int i = DEPTH - 1; i >= 0; i--) begin
        if (!entry_valid[i]) begin
          push_index = INDEX_BITS'(i);
          push_room = 1'b1;
        end
      end
      for (int i = DEPTH - 1; i >= 0; i--) begin
        if (entry_valid[i] && entry_addr[i] == fill_addr) begin
          push_index = INDEX_BITS'(i);
          push_room = 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid <= '0;
      end else begin
        if (drain) begin
          entry_valid[drain_index] <= 1'b0;
        end
        if (push) begin
          entry_valid[push_index] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (push) begin
        entry_addr[push_index] <= fill_addr;
        entry_data[push_index] <= fill_data;
      end
    end

    // Macro port, read first
    assign bank_ce[b] = read_here || drain || direct;
    assign bank_we[b] = drain || direct;
    assign bank_addr[b] = read_here ? read_addr : (drain ? entry_addr[drain_index] : fill_addr);
    assign bank_wdata[b] = drain ? entry_data[drain_index] : fill_data;

    always_comb begin
      occupancy = '0;
      for (int i = 0; i < DEPTH; i++) begin
        occupancy = occupancy + COUNT_BITS'(entry_valid[i]);
      end
    end

    assign bank_close[b] = occupancy >= COUNT_BITS'(CLOSE_LEVEL);

    // Forwarding compares the buffer as it stands in the cycle after the read,
    // which holds every beat the read missed: the read bank was not written in
    // the read cycle, and a fill of that cycle has been pushed by now.
    always_comb begin
      forward_data[b] = '0;
      for (int i = 0; i < DEPTH; i++) begin
        match[i] = entry_valid[i] && entry_addr[i] == read_addr_q;
        forward_data[b] = forward_data[b] | (match[i] ? entry_data[i] : '0);
      end
    end

    assign forward_hit[b] = |match;

`ifndef SYNTHESIS
    logic [3:0] reset_history = '0;  // rst_n low at each of the last four edges
    logic       reset_seen = 1'b0;

    always_ff @(posedge clk) begin
      reset_history <= {reset_history[2:0], !rst_n};
      reset_seen <= reset_seen || &reset_history;
    end

    overflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) push |-> push_room);
    single_match: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                                   read_valid_q && read_bank_q == 1'(b) |-> $onehot0(match));
`endif
  end

  assign bank0_ce = bank_ce[0];
  assign bank0_we = bank_we[0];
  assign bank0_addr = bank_addr[0];
  assign bank0_wdata = bank_wdata[0];
  assign bank1_ce = bank_ce[1];
  assign bank1_we = bank_we[1];
  assign bank1_addr = bank_addr[1];
  assign bank1_wdata = bank_wdata[1];

  assign buffer_close = |bank_close;

  // READ DATA
  assign read_data = forward_hit[read_bank_q] ? forward_data[read_bank_q] : bank_rdata[read_bank_q];

endmodule
