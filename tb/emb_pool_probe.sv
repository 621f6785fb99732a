`timescale 1ns/1ps

module emb_pool_probe (
  input logic clk,
  input logic link_up
);

  import emb_tb_pkg::*;

  localparam int SLICES = emb_pkg::SLICES;
  localparam int LATENCY_LIMIT = 9;
  localparam int QUIET_CYCLES = 16;  // hub idle before a read is timed

  // PROBES
  // A pooling read starts in the first cycle in which the source slice raises
  // xbar_out_req for its destination. Its first beat has arrived in the first
  // cycle in which the destination's pooling input holds beat 0, which is
  // emb_pool's head_valid, loaded from xbar_in_* one cycle after the hub's
  // output register.
  logic [SLICES*SLICES-1:0] source_request;  // source s, destination d at s*SLICES+d
  logic [SLICES-1:0]        pool_input;
  logic                     hub_busy;

  for (genvar k = 0; k < SLICES; k++) begin : g_slice
    assign source_request[k*SLICES +: SLICES] = scaup_emb_tb.dut.g_slice[k].u_slice.xbar_out_req;
    assign pool_input[k] = scaup_emb_tb.dut.g_slice[k].u_slice.u_pool.head_valid;
  end

  assign hub_busy = (|scaup_emb_tb.dut.xbar_out_grant) || (|scaup_emb_tb.dut.xbar_out_valid)
                    || (|scaup_emb_tb.dut.xbar_in_valid);

  // TIMING
  bit     fault;
  bit     fault_done = 0;
  longint edges = 0;
  int     quiet = 0;
  int     source = -1;
  int     destination;
  longint start;

  initial begin
    pool_probe_bound = 1;
    fault = $test$plusargs("pool_latency_fault");
  end

  // Sampled at the falling edge, where every probe holds its value for the cycle
  always @(negedge clk) begin
    edges++;
    if (!judging || !link_up) begin
      source = -1;
      quiet = 0;
    end else begin
      if (source >= 0) begin
        if (pool_input[destination]) begin
          int latency;
          latency = int'(edges - start);
          pool_reads++;
          if (latency < pool_read_fastest)
            pool_read_fastest = latency;
          if (latency > pool_read_slowest)
            pool_read_slowest = latency;
          if (latency > LATENCY_LIMIT)
            fail($sformatf("pooling read from slice %0d to slice %0d in an idle hub: first beat at the pooling input %0d cycles after the request, limit %0d",
                           source, destination, latency, LATENCY_LIMIT));
          source = -1;
        end else if (edges - start > 64) begin
          fail($sformatf("pooling read from slice %0d to slice %0d in an idle hub: no first beat at the pooling input within 64 cycles",
                         source, destination));
          source = -1;
        end
      end else if (quiet >= QUIET_CYCLES && $onehot(source_request) && pool_input == '0) begin
        for (int i = 0; i < SLICES * SLICES; i++)
          if (source_request[i]) begin
            source = i / SLICES;
            destination = i % SLICES;
          end
        start = edges;
        if (fault && !fault_done) begin
          // The destination is made to look busy for four more cycles, so its
          // grant and the first beat come two cycles late. The hub is idle,
          // so no beat is lost.
          for (int d = 0; d < SLICES; d++)
            if (d == destination)
              scaup_emb_tb.dut.u_hub.dest_wait[d] = 3'd4;
          fault_done = 1;
          $display("INFO pooling read from slice %0d to slice %0d delayed on purpose", source, destination);
        end
      end
      if (source_request == '0 && pool_input == '0 && !hub_busy)
        quiet++;
      else
        quiet = 0;
    end
  end

endmodule

bind scaup_emb_tb emb_pool_probe u_pool_probe (
  .clk     (clk),
  .link_up (lookup_link_up)
);
