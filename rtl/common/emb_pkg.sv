// Sizes and encodings shared by the slice and the top.
package emb_pkg;

  // UNIT SIZES
  localparam int SLICES = 8;
  localparam int SHARDS = 16;
  localparam int SLOTS = 128;
  localparam int BUCKETS = 256;
  localparam int WAYS = 4;
  localparam int WAITERS = 256;
  localparam int ROW_BEATS = 4;
  localparam int ROW_ELEMENTS = 32;
  localparam int OPEN_SAMPLES = 6;  // K, sample credits per pooling lane
  localparam int POOL_LANES = 4;    // BF16 adds a cycle in each slice
  localparam int ROW_CYCLES = ROW_ELEMENTS / POOL_LANES;
  localparam int POOLED_BEATS = 16;
  localparam int MAX_SHARD_CREDITS = 63;

  // FIELD WIDTHS
  localparam int ROW_ID_BITS = 32;
  localparam int TAG_BITS = 16;
  localparam int SLOT_BITS = 7;
  localparam int BUCKET_BITS = 8;
  localparam int WAITER_BITS = 8;
  localparam int BEAT_BITS = 128;
  localparam int POOLED_BITS = 64;

  // LOOKUP LANE KINDS
  localparam logic [1:0] KIND_LOOKUP = 2'd0;
  localparam logic [1:0] KIND_SAMPLE_END = 2'd1;
  localparam logic [1:0] KIND_CFG_WRITE = 2'd2;
  localparam logic [1:0] KIND_CFG_READ = 2'd3;

  // POOLED LANE KINDS
  localparam logic [1:0] POOLED_SUM = 2'd0;
  localparam logic [1:0] POOLED_STATUS = 2'd1;

  // CONFIGURATION MAP
  localparam logic [3:0] TARGET_TOP = 4'd8;
  localparam logic [7:0] REG_CONTROL = 8'h00;
  localparam logic [7:0] REG_LOOKUPS = 8'h01;
  localparam logic [7:0] REG_HITS = 8'h02;
  localparam logic [7:0] REG_MISSES = 8'h03;
  localparam logic [7:0] REG_UNIT_ID = 8'h00;
  localparam logic [7:0] REG_LINK = 8'h01;
  localparam logic [31:0] UNIT_ID = 32'h15CA_E001;

  // MACROS OF A SLICE, IN BIST MASK ORDER
  localparam int MACRO_BUCKET = 0;
  localparam int MACRO_WAITER = 1;
  localparam int MACRO_BANK0 = 2;
  localparam int MACRO_BANK1 = 3;

endpackage
