// Adds a BF16 value into an FP32 accumulator in four pipeline stages.
module emb_fp32_add (
  input  logic        clk,
  input  logic [31:0] accum,  // FP32, stage 1
  input  logic [15:0] value,  // BF16, stage 1
  output logic [31:0] sum     // FP32, stage 4
);

  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;

  // The accumulator is read into stage 1 straight from the caller's mux, and
  // the sum leaves stage 4 unregistered into the caller's accumulator flops,
  // so a value read in cycle t is written back at the end of cycle t+3.

  // STAGE 1: DECODE, ORDER BY MAGNITUDE
  logic        accum_zero;
  logic        accum_inf;
  logic        accum_nan;
  logic        value_zero;
  logic        value_inf;
  logic        value_nan;
  logic [30:0] accum_magnitude;
  logic [30:0] value_magnitude;
  logic        swap;
  logic [7:0]  big_exponent;
  logic [7:0]  exponent_difference;

  assign accum_zero = accum[30:23] == 8'd0;
  assign accum_inf = accum[30:23] == 8'hFF && accum[22:0] == 23'd0;
  assign accum_nan = accum[30:23] == 8'hFF && accum[22:0] != 23'd0;
  assign value_zero = value[14:7] == 8'd0;
  assign value_inf = value[14:7] == 8'hFF && value[6:0] == 7'd0;
  assign value_nan = value[14:7] == 8'hFF && value[6:0] != 7'd0;

  // Subnormal inputs count as zero of their sign
  assign accum_magnitude = accum_zero ? 31'd0 : accum[30:0];
  assign value_magnitude = value_zero ? 31'd0 : {value[14:0], 16'd0};

  assign swap = value_magnitude > accum_magnitude;
  assign big_exponent = swap ? value_magnitude[30:23] : accum_magnitude[30:23];
  assign exponent_difference = swap ? value_magnitude[30:23] - accum_magnitude[30:23]
                                    : accum_magnitude[30:23] - value_magnitude[30:23];

  logic        s1_big_sign;
  logic        s1_small_sign;
  logic [7:0]  s1_exponent;
  logic [23:0] s1_big_mantissa;
  logic [23:0] s1_small_mantissa;
  logic [4:0]  s1_shift;
  logic        s1_nan;
  logic        s1_inf;
  logic        s1_inf_sign;

  always_ff @(posedge clk) begin
    s1_big_sign <= swap ? value[15] : accum[31];
    s1_small_sign <= swap ? accum[31] : value[15];
    s1_exponent <= big_exponent;
    s1_big_mantissa <= swap ? {!value_zero, value_magnitude[22:0]} : {!accum_zero, accum_magnitude[22:0]};
    s1_small_mantissa <= swap ? {!accum_zero, accum_magnitude[22:0]} : {!value_zero, value_magnitude[22:0]};
    s1_shift <= exponent_difference > 8'd27 ? 5'd27 : exponent_difference[4:0];
    s1_nan <= accum_nan || value_nan || (accum_inf && value_inf && accum[31] != value[15]);
    s1_inf <= accum_inf || value_inf;
    s1_inf_sign <= accum_inf ? accum[31] : value[15];
  end

  // STAGE 2: ALIGN AND ADD
  // The smaller mantissa keeps a guard and a round bit, and every bit shifted
  // past them is folded into a sticky bit in the last place.
  logic [52:0] aligned;
  logic [26:0] small_operand;
  logic [26:0] big_operand;
  logic [27:0] raw_sum;

  assign aligned = {s1_small_mantissa, 29'd0} >> s1_shift;
  assign small_operand = {aligned[52:27], |aligned[26:0]};
  assign big_operand = {s1_big_mantissa, 3'd0};
  assign raw_sum = (s1_big_sign != s1_small_sign) ? {1'b0, big_operand} - {1'b0, small_operand}
                                                  : {1'b0, big_operand} + {1'b0, small_operand};

  logic [27:0] s2_raw;
  logic [7:0]  s2_exponent;
  logic        s2_sign;
  logic        s2_zero_sign;
  logic        s2_nan;
  logic        s2_inf;
  logic        s2_inf_sign;

  always_ff @(posedge clk) begin
    s2_raw <= raw_sum;
    s2_exponent <= s1_exponent;
    s2_sign <= s1_big_sign;
    s2_zero_sign <= s1_big_sign && s1_small_sign;
    s2_nan <= s1_nan;
    s2_inf <= s1_inf;
    s2_inf_sign <= s1_inf_sign;
  end

  // STAGE 3: NORMALIZE
  logic [4:0]  leading_zeros;
  logic [26:0] shifted_left;
  logic [23:0] normal_mantissa;
  logic        normal_guard;
  logic        normal_sticky;
  logic [9:0]  normal_exponent;

  always_comb begin
    leading_zeros = 5'd27;
    for (int i = 0; i < 27; i++) begin
      if (s2_raw[i]) begin
        leading_zeros = 5'(26 - i);
      end
    end
  end

  assign shifted_left = s2_raw[26:0] << leading_zeros;

  always_comb begin
    if (s2_raw[27]) begin
      normal_mantissa = s2_raw[27:4];
      normal_guard = s2_raw[3];
      normal_sticky = |s2_raw[2:0];
      normal_exponent = {2'b00, s2_exponent} + 10'd1;
    end else begin
      normal_mantissa = shifted_left[26:3];
      normal_guard = shifted_left[2];
      normal_sticky = |shifted_left[1:0];
      normal_exponent = {2'b00, s2_exponent} - {5'd0, leading_zeros};
    end
  end

  logic [23:0] s3_mantissa;
  logic        s3_guard;
  logic        s3_sticky;
  logic [9:0]  s3_exponent;
  logic        s3_sign;
  logic        s3_zero;
  logic        s3_zero_sign;
  logic        s3_nan;
  logic        s3_inf;
  logic        s3_inf_sign;

  always_ff @(posedge clk) begin
    s3_mantissa <= normal_mantissa;
    s3_guard <= normal_guard;
    s3_sticky <= normal_sticky;
    s3_exponent <= normal_exponent;
    s3_sign <= s2_sign;
    s3_zero <= s2_raw == 28'd0;
    s3_zero_sign <= s2_zero_sign;
    s3_nan <= s2_nan;
    s3_inf <= s2_inf;
    s3_inf_sign <= s2_inf_sign;
  end

  // STAGE 4: ROUND TO NEAREST EVEN
  // A result below the normal range is exact here, because it needs a
  // cancellation that loses no bits, so it is flushed without rounding.
  logic [24:0] rounded;
  logic [9:0]  final_exponent;
  logic [22:0] final_mantissa;

  assign rounded = {1'b0, s3_mantissa} + {24'd0, s3_guard && (s3_sticky || s3_mantissa[0])};
  assign final_exponent = s3_exponent + {9'd0, rounded[24]};
  assign final_mantissa = rounded[24] ? rounded[23:1] : rounded[22:0];

  always_comb begin
    if (s3_nan) begin
      sum = QUIET_NAN;
    end else if (s3_inf) begin
      sum = {s3_inf_sign, 8'hFF, 23'd0};
    end else if (s3_zero) begin
      sum = {s3_zero_sign, 31'd0};
    end else if (!final_exponent[9] && final_exponent[8:0] >= 9'd255) begin
      sum = {s3_sign, 8'hFF, 23'd0};
    end else if (final_exponent[9] || final_exponent == 10'd0) begin
      sum = {s3_sign, 31'd0};
    end else begin
      sum = {s3_sign, final_exponent[7:0], final_mantissa};
    end
  end

endmodule
