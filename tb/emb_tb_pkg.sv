`timescale 1ns/1ps

package emb_tb_pkg;

  // RESULT BOOKKEEPING
  int unsigned errors;
  longint cycle;
  longint last_progress;
  bit judging;  // outputs are judged only once the power-on reset has acted

  // POOLING READS IN AN IDLE HUB
  // Timed by emb_pool_probe, which only the make flow's bench binds, because
  // it reads signals inside the design.
  bit pool_probe_bound = 0;
  int pool_reads = 0;
  int pool_read_fastest = 1000;
  int pool_read_slowest = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // BENCH RANDOM NUMBERS
  // Own xorshift so that a seed gives the same traffic on every simulator.
  logic [63:0] rng_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void seed_random(int unsigned seed);
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ {32'h0, seed} ^ ({32'h0, seed} << 29);
    for (int i = 0; i < 8; i++)
      void'(rand32());
  endfunction

  function automatic logic [31:0] rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[63:32];
  endfunction

  function automatic int rand_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(rand32() % (high - low + 1));
  endfunction

  function automatic bit chance(int permille);
    return int'(rand32() % 1000) < permille;
  endfunction

  // ROW CONTENTS
  // An element is an integer of up to eight significant bits, taken whole or
  // divided by 128, so BF16 holds it exactly and every bit of the element is
  // used. Values are counted in units of 1/128. A sum of 255 rows stays below
  // 2^24 units, so every FP32 sum is exact in any order.
  localparam int UNIT_SHIFT = 7;

  function automatic logic [31:0] mix32(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x ^= x >> 16;
    x *= 32'h7FEB_352D;
    x ^= x >> 15;
    x *= 32'h846C_A68B;
    x ^= x >> 16;
    return x;
  endfunction

  function automatic int element_value(logic [31:0] row, int element);
    logic [31:0] x;
    int value;
    x = mix32(row ^ (32'h9E37_79B9 * (element + 1)));
    value = int'(x[30:0] % 511) - 255;
    return x[31] ? value : value * (1 << UNIT_SHIFT);
  endfunction

  function automatic logic [31:0] int_to_f32(int value);
    logic [31:0] magnitude;
    int msb;
    if (value == 0)
      return 32'h0;
    magnitude = value < 0 ? -value : value;
    msb = 0;
    for (int i = 0; i < 24; i++)
      if (magnitude[i])
        msb = i;
    return {value < 0 ? 1'b1 : 1'b0, 8'(127 + msb), 23'((magnitude << (23 - msb)) & 32'h7F_FFFF)};
  endfunction

  // Integer value of an FP32 sum of integer rows
  function automatic int f32_to_int(logic [31:0] bits);
    int exponent;
    int magnitude;
    exponent = int'(bits[30:23]) - 127;
    if (bits[30:23] == 8'h0)
      return 0;
    if (exponent > 30)
      return bits[31] ? -32'sh4000_0000 : 32'sh4000_0000;
    if (exponent < 0)
      return 0;
    magnitude = exponent >= 23 ? int'({1'b1, bits[22:0]}) << (exponent - 23) : int'({1'b1, bits[22:0]}) >> (23 - exponent);
    return bits[31] ? -magnitude : magnitude;
  endfunction

  function automatic logic [31:0] units_to_f32(int units);
    logic [31:0] bits;
    bits = int_to_f32(units);
    if (units != 0)
      bits[30:23] = bits[30:23] - 8'(UNIT_SHIFT);
    return bits;
  endfunction

  function automatic int f32_to_units(logic [31:0] bits);
    logic [31:0] scaled;
    scaled = bits;
    if (bits[30:23] != 8'h0 && bits[30:23] <= 8'hFE - 8'(UNIT_SHIFT))
      scaled[30:23] = bits[30:23] + 8'(UNIT_SHIFT);
    return f32_to_int(scaled);
  endfunction

  function automatic logic [15:0] units_to_bf16(int units);
    logic [31:0] bits;
    bits = units_to_f32(units);
    return bits[31:16];
  endfunction

  function automatic logic [511:0] row_words(logic [31:0] row);
    logic [511:0] words;
    for (int j = 0; j < 32; j++)
      words[16*j +: 16] = units_to_bf16(element_value(row, j));
    return words;
  endfunction

  // BUCKET HASH
  function automatic logic [31:0] row_hash(logic [31:0] row);
    logic [31:0] x;
    x = row;
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    return x;
  endfunction

  // Row ID whose hash is the given value, to aim rows at one bucket
  function automatic logic [31:0] row_from_hash(logic [31:0] mixed);
    logic [31:0] x;
    logic [31:0] result;
    x = mixed;
    result = x;
    for (int i = 0; i < 7; i++)
      result = x ^ (result << 5);
    x = result;
    for (int i = 0; i < 2; i++)
      result = x ^ (result >> 17);
    x = result;
    for (int i = 0; i < 3; i++)
      result = x ^ (result << 13);
    return result;
  endfunction

  // SHARD FIELD
  function automatic logic [3:0] shard_of(logic [31:0] row, logic [2:0] field);
    return row[4*field +: 4];
  endfunction

  // PACKETS AND SAMPLES
  typedef struct {
    logic [1:0]  kind;
    logic [31:0] row;
    logic [15:0] tag;
    int          gap;        // idle cycles before the packet is offered
    bit          isolated;   // a lookup that must meet the isolated-miss latency
    bit          check_read; // compare the status answer
  } packet_t;

  // A row the collective engine owes the unit, or one it offers unasked
  typedef struct {
    logic [2:0]   slice;
    logic [6:0]   slot;
    logic [31:0]  row;
    longint       due;
    bit           garbage;
    logic [511:0] words;
  } answer_t;

  class sample_c;
    int          id;
    logic [15:0] tag;
    int          lanes[$];
    logic [31:0] rows[$];
    logic [31:0] expect_sum[32];
    int          end_position; // lookups queued ahead of the sample end
    int          gap;          // idle cycles before each lookup
    bit          fixed_order;
    bit          has_read;     // a status read on the pooling lane just ahead of the sample end
    bit          isolated;     // lookups that must meet the isolated-miss latency
    longint      opened;
    longint      closed;
    logic [31:0] got_sum[32];
    bit          mismatch;

    function new(int id_value);
      id = id_value;
      end_position = -1;
      gap = 0;
      fixed_order = 0;
      has_read = 0;
      isolated = 0;
      mismatch = 0;
    endfunction

    function void add(int lane, logic [31:0] row);
      lanes.push_back(lane);
      rows.push_back(row);
    endfunction

    // Sums of the rows in units, exact as FP32
    function void expect_exact();
      for (int j = 0; j < 32; j++) begin
        int total;
        total = 0;
        foreach (rows[i])
          total += element_value(rows[i], j);
        expect_sum[j] = units_to_f32(total);
      end
    endfunction
  endclass

endpackage
