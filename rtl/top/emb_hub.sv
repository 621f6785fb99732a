// Crossbar hub: pipelined request-grant-accept matcher and the 8x8 beat crossbar.
module emb_hub
  import emb_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // SOURCES
  input  logic [SLICES*SLICES-1:0]      out_req,     // source s, destination d at s*SLICES+d
  output logic [SLICES*SLICES-1:0]      out_grant,
  input  logic [SLICES-1:0]             out_valid,
  input  logic [SLICES*2-1:0]           out_beat,
  input  logic [SLICES*TAG_BITS-1:0]    out_tag,
  input  logic [SLICES*BEAT_BITS-1:0]   out_data,

  // DESTINATIONS
  output logic [SLICES-1:0]             in_valid,
  output logic [SLICES*2-1:0]           in_beat,
  output logic [SLICES*TAG_BITS-1:0]    in_tag,
  output logic [SLICES*BEAT_BITS-1:0]   in_data
);

  localparam int N = SLICES;
  localparam int SOURCE_BUSY = ROW_BEATS;
  localparam int DEST_BUSY = ROW_CYCLES;
  localparam int WAIT_BITS = $clog2(DEST_BUSY > SOURCE_BUSY ? DEST_BUSY : SOURCE_BUSY);

  // Lowest request at or above the priority mask, else the lowest request.
  function automatic logic [N-1:0] round_robin(input logic [N-1:0] request, input logic [N-1:0] mask);
    logic [N-1:0] masked;
    logic [N-1:0] lower_masked;
    logic [N-1:0] lower_any;
    masked = request & mask;
    lower_masked = '0;
    lower_any = '0;
    for (int i = 1; i < N; i++) begin
      lower_masked[i] = lower_masked[i-1] | masked[i-1];
      lower_any[i] = lower_any[i-1] | request[i-1];
    end
    if (|masked) begin
      return masked & ~lower_masked;
    end
    return request & ~lower_any;
  endfunction

  // Priority mask that puts the winner last.
  function automatic logic [N-1:0] after(input logic [N-1:0] winner);
    logic [N-1:0] mask;
    mask[0] = 1'b0;
    for (int i = 1; i < N; i++) begin
      mask[i] = mask[i-1] | winner[i-1];
    end
    return mask;
  endfunction

  // MATCHER STATE
  // grant_q is the grant of this cycle. The wait counters give how many more
  // cycles a port stays busy after its grant cycle.
  logic [N-1:0]         grant_q [N];         // [source][destination]
  logic [N-1:0]         source_granted;
  logic [N-1:0]         dest_granted;
  logic [WAIT_BITS-1:0] source_wait [N];
  logic [WAIT_BITS-1:0] dest_wait [N];
  logic [N-1:0]         grant_mask [N];      // per destination, over sources
  logic [N-1:0]         accept_mask [N];     // per source, over destinations

  // First-iteration results, for the grant two cycles ahead
  logic [N-1:0]         first_q [N];
  logic [N-1:0]         first_source_q;
  logic [N-1:0]         first_dest_q;
  logic [N-1:0]         request_q [N];

  always_comb begin
    for (int s = 0; s < N; s++) begin
      source_granted[s] = |grant_q[s];
    end
    for (int d = 0; d < N; d++) begin
      dest_granted[d] = 1'b0;
      for (int s = 0; s < N; s++) begin
        dest_granted[d] |= grant_q[s][d];
      end
    end
  end

  // FIRST ITERATION
  // Runs one cycle ahead of the grant it feeds. It may use a port that the
  // second iteration grants in the same cycle, and such a match is dropped
  // in the next cycle.
  logic [N-1:0] source_free_first;
  logic [N-1:0] dest_free_first;
  logic [N-1:0] first_grant [N];             // [destination][source]
  logic [N-1:0] first_accept [N];            // [source][destination]

  always_comb begin
    for (int s = 0; s < N; s++) begin
      source_free_first[s] = !source_granted[s] && !first_source_q[s] && (source_wait[s] <= WAIT_BITS'(2));
    end
    for (int d = 0; d < N; d++) begin
      dest_free_first[d] = !dest_granted[d] && !first_dest_q[d] && (dest_wait[d] <= WAIT_BITS'(2));
    end
    for (int d = 0; d < N; d++) begin
      logic [N-1:0] column;
      for (int s = 0; s < N; s++) begin
        column[s] = out_req[s*N + d] && source_free_first[s] && dest_free_first[d];
      end
      first_grant[d] = round_robin(column, grant_mask[d]);
    end
    for (int s = 0; s < N; s++) begin
      logic [N-1:0] offers;
      for (int d = 0; d < N; d++) begin
        offers[d] = first_grant[d][s];
      end
      first_accept[s] = round_robin(offers, accept_mask[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < N; s++) begin
        first_q[s] <= '0;
      end
      first_source_q <= '0;
      first_dest_q <= '0;
    end else begin
      for (int s = 0; s < N; s++) begin
        first_q[s] <= first_accept[s];
        first_source_q[s] <= |first_accept[s];
      end
      for (int d = 0; d < N; d++) begin
        logic any;
        any = 1'b0;
        for (int s = 0; s < N; s++) begin
          any |= first_accept[s][d];
        end
        first_dest_q[d] <= any;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < N; s++) begin
      request_q[s] <= out_req[s*N +: N];
    end
  end

  // SECOND ITERATION
  // Works on the registered requests and on ports that the first iteration
  // left unmatched. It feeds the grant of the next cycle.
  logic [N-1:0] kept [N];                    // [source][destination]
  logic [N-1:0] source_free_second;
  logic [N-1:0] dest_free_second;
  logic [N-1:0] second_grant [N];            // [destination][source]
  logic [N-1:0] second_accept [N];           // [source][destination]
  logic [N-1:0] grant_next [N];

  always_comb begin
    for (int s = 0; s < N; s++) begin
      for (int d = 0; d < N; d++) begin
        kept[s][d] = first_q[s][d] && !source_granted[s] && !dest_granted[d];
      end
    end
    for (int s = 0; s < N; s++) begin
      source_free_second[s] = !source_granted[s] && !first_source_q[s] && (source_wait[s] <= WAIT_BITS'(1));
    end
    for (int d = 0; d < N; d++) begin
      dest_free_second[d] = !dest_granted[d] && !first_dest_q[d] && (dest_wait[d] <= WAIT_BITS'(1));
    end
    for (int d = 0; d < N; d++) begin
      logic [N-1:0] column;
      for (int s = 0; s < N; s++) begin
        column[s] = request_q[s][d] && source_free_second[s] && dest_free_second[d];
      end
      second_grant[d] = round_robin(column, grant_mask[d]);
    end
    for (int s = 0; s < N; s++) begin
      logic [N-1:0] offers;
      for (int d = 0; d < N; d++) begin
        offers[d] = second_grant[d][s];
      end
      second_accept[s] = round_robin(offers, accept_mask[s]);
      grant_next[s] = kept[s] | second_accept[s];
    end
  end

  // GRANT REGISTER, BUSY COUNTERS AND POINTERS
  // Pointers move only on first-iteration matches that became grants, as in
  // iSLIP, so they do not starve a port.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < N; i++) begin
        grant_q[i] <= '0;
        source_wait[i] <= '0;
        dest_wait[i] <= '0;
        grant_mask[i] <= '1;
        accept_mask[i] <= '1;
      end
    end else begin
      for (int s = 0; s < N; s++) begin
        grant_q[s] <= grant_next[s];
        if (source_granted[s]) begin
          source_wait[s] <= WAIT_BITS'(SOURCE_BUSY - 1);
        end else if (source_wait[s] != '0) begin
          source_wait[s] <= source_wait[s] - 1'b1;
        end
        if (|kept[s]) begin
          accept_mask[s] <= after(kept[s]);
        end
      end
      for (int d = 0; d < N; d++) begin
        logic [N-1:0] winner;
        if (dest_granted[d]) begin
          dest_wait[d] <= WAIT_BITS'(DEST_BUSY - 1);
        end else if (dest_wait[d] != '0) begin
          dest_wait[d] <= dest_wait[d] - 1'b1;
        end
        for (int s = 0; s < N; s++) begin
          winner[s] = kept[s][d];
        end
        if (|winner) begin
          grant_mask[d] <= after(winner);
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < N; s++) begin
      out_grant[s*N +: N] = grant_q[s];
    end
  end

  // SELECT PIPELINE
  // A source registers the grant, sends its row three cycles after it, and
  // the hub input register holds beat 0 one cycle later, so the select for a
  // destination is the grant delayed by four cycles and held for the four
  // beats.
  logic [N-1:0] select_valid [3];
  logic [2:0]   select_source [4][N];
  logic [2:0]   beats_left [N];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 3; stage++) begin
        select_valid[stage] <= '0;
      end
      for (int d = 0; d < N; d++) begin
        beats_left[d] <= '0;
      end
    end else begin
      select_valid[0] <= dest_granted;
      select_valid[1] <= select_valid[0];
      select_valid[2] <= select_valid[1];
      for (int d = 0; d < N; d++) begin
        if (select_valid[2][d]) begin
          beats_left[d] <= 3'(ROW_BEATS);
        end else if (beats_left[d] != '0) begin
          beats_left[d] <= beats_left[d] - 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < N; d++) begin
      for (int s = 0; s < N; s++) begin
        if (grant_q[s][d]) begin
          select_source[0][d] <= 3'(s);
        end
      end
      select_source[1][d] <= select_source[0][d];
      select_source[2][d] <= select_source[1][d];
      if (select_valid[2][d]) begin
        select_source[3][d] <= select_source[2][d];
      end
    end
  end

  // HUB INPUT REGISTER
  logic [N-1:0]           hold_valid;
  logic [1:0]             hold_beat [N];
  logic [TAG_BITS-1:0]    hold_tag [N];
  logic [BEAT_BITS-1:0]   hold_data [N];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= '0;
    end else begin
      hold_valid <= out_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < N; s++) begin
      hold_beat[s] <= out_beat[s*2 +: 2];
      hold_tag[s] <= out_tag[s*TAG_BITS +: TAG_BITS];
      hold_data[s] <= out_data[s*BEAT_BITS +: BEAT_BITS];
    end
  end

  // HUB OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= '0;
    end else begin
      for (int d = 0; d < N; d++) begin
        in_valid[d] <= (beats_left[d] != '0) && hold_valid[select_source[3][d]];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < N; d++) begin
      in_beat[d*2 +: 2] <= hold_beat[select_source[3][d]];
      in_tag[d*TAG_BITS +: TAG_BITS] <= hold_tag[select_source[3][d]];
      in_data[d*BEAT_BITS +: BEAT_BITS] <= hold_data[select_source[3][d]];
    end
  end

endmodule
