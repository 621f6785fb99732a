// Slice registers on the configuration bus: CONTROL and the lookup counters.
module emb_slice_regs
  import emb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] cfg_wdata,  // CONTROL keeps bits 2:0
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] cfg_rdata,

  input  logic        count_lookup,
  input  logic        count_hit,
  input  logic        count_miss,
  output logic [2:0]  shard_field
);

  // WRITES AND COUNTERS
  // A write takes effect at the end of its own cycle. A clear wins over an
  // event counted in the same cycle.
  logic        write;
  logic [31:0] lookups;
  logic [31:0] hits;
  logic [31:0] misses;

  assign write = cfg_valid && cfg_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shard_field <= '0;
      lookups <= '0;
      hits <= '0;
      misses <= '0;
    end else begin
      if (write && cfg_addr == REG_CONTROL) begin
        shard_field <= cfg_wdata[2:0];
      end

      if (write && cfg_addr == REG_LOOKUPS) begin
        lookups <= '0;
      end else if (count_lookup) begin
        lookups <= lookups + 32'd1;
      end

      if (write && cfg_addr == REG_HITS) begin
        hits <= '0;
      end else if (count_hit) begin
        hits <= hits + 32'd1;
      end

      if (write && cfg_addr == REG_MISSES) begin
        misses <= '0;
      end else if (count_miss) begin
        misses <= misses + 32'd1;
      end
    end
  end

  // READS
  logic       read_valid;
  logic [7:0] read_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      read_valid <= cfg_valid && !cfg_write;
      if (read_valid) begin
        case (read_addr)
          REG_CONTROL: cfg_rdata <= {29'd0, shard_field};
          REG_LOOKUPS: cfg_rdata <= lookups;
          REG_HITS: cfg_rdata <= hits;
          REG_MISSES: cfg_rdata <= misses;
          default: cfg_rdata <= '0;
        endcase
      end else begin
        cfg_rdata <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    read_addr <= cfg_addr;
  end

endmodule
