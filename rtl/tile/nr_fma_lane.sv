// FP16 fused multiply-add lane that computes a * b + c with one rounding to nearest even.
// Subnormal operands and results are flushed to zero, and every NaN result is 16'h7E00.
// The product and the aligned addend meet in a 35-bit window, so the sum is exact apart from
// a sticky bit, and is then normalized and rounded. A result loads four edges after the lane
// input register and is held until the next one, when it moves to the previous-result register.
module nr_fma_lane (
  input  logic        clk,
  input  logic        reset,
  input  logic        issue,
  input  logic [15:0] operand_a,
  input  logic [15:0] operand_b,
  input  logic [15:0] operand_c,
  input  logic        negate_product,
  input  logic        negate_addend,
  input  logic        multiplier_one,
  input  logic        addend_zero,
  output logic [15:0] result,
  output logic [15:0] previous
);

  // Lane input register

  logic        input_valid;
  logic [15:0] input_a;
  logic [15:0] input_b;
  logic [15:0] input_c;
  logic        input_negate_product;
  logic        input_negate_addend;
  logic        input_multiplier_one;
  logic        input_addend_zero;

  always_ff @(posedge clk) begin
    if (reset)
      input_valid <= 1'b0;
    else
      input_valid <= issue;
  end

  always_ff @(posedge clk) begin
    input_a <= operand_a;
    input_b <= operand_b;
    input_c <= operand_c;
    input_negate_product <= negate_product;
    input_negate_addend <= negate_addend;
    input_multiplier_one <= multiplier_one;
    input_addend_zero <= addend_zero;
  end

  // Stage 1: unpack, multiply and align

  logic [15:0] multiplicand;
  logic [15:0] multiplier;
  logic [15:0] addend;

  assign multiplicand = input_a;
  assign multiplier = input_multiplier_one ? 16'h3C00 : input_b;
  assign addend = input_addend_zero ? 16'h8000 : input_c;

  logic [4:0]  multiplicand_exponent;
  logic [4:0]  multiplier_exponent;
  logic [4:0]  addend_exponent;
  logic        multiplicand_is_zero;
  logic        multiplier_is_zero;
  logic        addend_is_zero;
  logic        multiplicand_is_infinite;
  logic        multiplier_is_infinite;
  logic        addend_is_infinite;
  logic        multiplicand_is_nan;
  logic        multiplier_is_nan;
  logic        addend_is_nan;
  logic [10:0] addend_significand;

  assign multiplicand_exponent = multiplicand[14:10];
  assign multiplier_exponent = multiplier[14:10];
  assign addend_exponent = addend[14:10];

  // Subnormal operands count as zero.
  assign multiplicand_is_zero = multiplicand_exponent == 5'd0;
  assign multiplier_is_zero = multiplier_exponent == 5'd0;
  assign addend_is_zero = addend_exponent == 5'd0;

  assign multiplicand_is_infinite = multiplicand_exponent == 5'd31 && multiplicand[9:0] == 10'd0;
  assign multiplier_is_infinite = multiplier_exponent == 5'd31 && multiplier[9:0] == 10'd0;
  assign addend_is_infinite = addend_exponent == 5'd31 && addend[9:0] == 10'd0;

  assign multiplicand_is_nan = multiplicand_exponent == 5'd31 && multiplicand[9:0] != 10'd0;
  assign multiplier_is_nan = multiplier_exponent == 5'd31 && multiplier[9:0] != 10'd0;
  assign addend_is_nan = addend_exponent == 5'd31 && addend[9:0] != 10'd0;

  assign addend_significand = addend_is_zero ? 11'd0 : {1'b1, addend[9:0]};

  logic product_sign;
  logic addend_sign;
  logic subtract;

  assign product_sign = multiplicand[15] ^ multiplier[15] ^ input_negate_product;
  assign addend_sign = addend[15] ^ input_negate_addend;
  assign subtract = product_sign ^ addend_sign;

  // Special results

  // A zero product with a non-zero addend is left to the datapath, which returns the addend
  // exactly. The remaining special results are NaN, infinity and zero, so we carry them as
  // four bits.
  logic product_is_zero;
  logic product_is_infinite;
  logic invalid;
  logic special;
  logic special_sign;
  logic special_infinite;

  assign product_is_zero = multiplicand_is_zero || multiplier_is_zero;
  assign product_is_infinite = multiplicand_is_infinite || multiplier_is_infinite;

  assign invalid = multiplicand_is_nan
                || multiplier_is_nan
                || addend_is_nan
                || (multiplicand_is_infinite && multiplier_is_zero)
                || (multiplicand_is_zero && multiplier_is_infinite)
                || (product_is_infinite && addend_is_infinite && subtract);

  assign special_infinite = product_is_infinite || addend_is_infinite;
  assign special = invalid || special_infinite || (product_is_zero && addend_is_zero);

  always_comb begin
    if (invalid)
      special_sign = 1'b0;
    else if (product_is_infinite)
      special_sign = product_sign;
    else if (addend_is_infinite)
      special_sign = addend_sign;
    else
      special_sign = product_sign && addend_sign;
  end

  // The product's least significant bit is bit 0 of the window and the addend starts with its
  // least significant bit at bit 24, from where it is shifted right by
  // multiplicand_exponent + multiplier_exponent - addend_exponent - 1. When that is negative, or
  // the product is zero, the addend stays at bit 24. The product bits, true or not, are then
  // below a quarter of the addend's last place, so the sum rounds to the addend.
  logic [5:0]  exponent_sum;
  logic [6:0]  alignment;
  logic        addend_dominant;
  logic [5:0]  alignment_shift;
  logic [21:0] product;
  logic [34:0] aligned_addend;
  logic        addend_sticky;
  logic [5:0]  window_exponent;

  assign exponent_sum = {1'b0, multiplicand_exponent} + {1'b0, multiplier_exponent};
  assign alignment = {1'b0, exponent_sum} - {2'b00, addend_exponent} - 7'd1;
  assign addend_dominant = alignment[6] || product_is_zero;
  assign alignment_shift = addend_dominant ? 6'd0 : alignment[5:0];

  // The leading ones are constant. A zero product is covered by the alignment above.
  assign product = {1'b1, multiplicand[9:0]} * {1'b1, multiplier[9:0]};
  assign aligned_addend = {addend_significand, 24'd0} >> alignment_shift;

  always_comb begin
    addend_sticky = 1'b0;
    for (int i = 0; i < 11; i++) begin
      if (addend_significand[i] && alignment_shift >= 6'(25 + i))
        addend_sticky = 1'b1;
    end
  end

  // Biased result exponent plus one for a sum whose leading one is in window bit 34
  assign window_exponent = addend_dominant ? {1'b0, addend_exponent} + 6'd1 : exponent_sum;

  logic        multiply_valid;
  logic [21:0] multiply_product;
  logic [34:0] multiply_addend;
  logic        multiply_sticky;
  logic        multiply_subtract;
  logic        multiply_product_sign;
  logic        multiply_addend_sign;
  logic [5:0]  multiply_exponent;
  logic        multiply_special;
  logic        multiply_special_sign;
  logic        multiply_special_infinite;
  logic        multiply_special_nan;

  always_ff @(posedge clk) begin
    if (reset)
      multiply_valid <= 1'b0;
    else
      multiply_valid <= input_valid;
  end

  always_ff @(posedge clk) begin
    multiply_product <= product;
    multiply_addend <= aligned_addend;
    multiply_sticky <= addend_sticky;
    multiply_subtract <= subtract;
    multiply_product_sign <= product_sign;
    multiply_addend_sign <= addend_sign;
    multiply_exponent <= window_exponent;
    multiply_special <= special;
    multiply_special_sign <= special_sign;
    multiply_special_infinite <= special_infinite;
    multiply_special_nan <= invalid;
  end

  // Stage 2: add

  // A sticky addend is always smaller than the product. When subtracting, the sticky
  // fraction is taken from the integer part, so the carry-in is dropped.
  logic [35:0] addend_term;
  logic        carry_in;
  logic [35:0] sum;
  logic        sum_negative;
  logic [34:0] magnitude;

  assign addend_term = multiply_subtract ? ~{1'b0, multiply_addend} : {1'b0, multiply_addend};
  assign carry_in = multiply_subtract && !multiply_sticky;
  assign sum = {14'd0, multiply_product} + addend_term + {35'd0, carry_in};
  assign sum_negative = sum[35];
  assign magnitude = sum_negative ? ~sum[34:0] + 35'd1 : sum[34:0];

  logic        add_valid;
  logic [34:0] add_magnitude;
  logic        add_sticky;
  logic        add_sign;
  logic [5:0]  add_exponent;
  logic        add_special;
  logic        add_special_sign;
  logic        add_special_infinite;
  logic        add_special_nan;

  always_ff @(posedge clk) begin
    if (reset)
      add_valid <= 1'b0;
    else
      add_valid <= multiply_valid;
  end

  always_ff @(posedge clk) begin
    add_magnitude <= magnitude;
    add_sticky <= multiply_sticky;
    add_sign <= sum_negative ? multiply_addend_sign : multiply_product_sign;
    add_exponent <= multiply_exponent;
    add_special <= multiply_special;
    add_special_sign <= multiply_special_sign;
    add_special_infinite <= multiply_special_infinite;
    add_special_nan <= multiply_special_nan;
  end

  // Stage 3: normalize

  logic [5:0]  leading_zeros;
  logic [34:0] shift_32;
  logic [34:0] shift_16;
  logic [34:0] shift_8;
  logic [34:0] shift_4;
  logic [34:0] shift_2;
  logic [33:0] normalized;
  logic        sum_is_zero;
  logic [6:0]  normalized_exponent;

  assign leading_zeros[5] = add_magnitude[34:3] == 32'd0;
  assign shift_32 = leading_zeros[5] ? {add_magnitude[2:0], 32'd0} : add_magnitude;
  assign leading_zeros[4] = shift_32[34:19] == 16'd0;
  assign shift_16 = leading_zeros[4] ? {shift_32[18:0], 16'd0} : shift_32;
  assign leading_zeros[3] = shift_16[34:27] == 8'd0;
  assign shift_8 = leading_zeros[3] ? {shift_16[26:0], 8'd0} : shift_16;
  assign leading_zeros[2] = shift_8[34:31] == 4'd0;
  assign shift_4 = leading_zeros[2] ? {shift_8[30:0], 4'd0} : shift_8;
  assign leading_zeros[1] = shift_4[34:33] == 2'd0;
  assign shift_2 = leading_zeros[1] ? {shift_4[32:0], 2'd0} : shift_4;
  assign leading_zeros[0] = !shift_2[34];
  assign normalized = leading_zeros[0] ? {shift_2[32:0], 1'b0} : shift_2[33:0];

  assign sum_is_zero = add_magnitude == 35'd0;
  assign normalized_exponent = {1'b0, add_exponent} - {1'b0, leading_zeros} - 7'd1;

  logic        normalize_valid;
  logic [9:0]  normalize_fraction;
  logic        normalize_round;
  logic        normalize_sticky;
  logic [6:0]  normalize_exponent;
  logic        normalize_sign;
  logic        normalize_zero;
  logic        normalize_special;
  logic        normalize_special_sign;
  logic        normalize_special_infinite;
  logic        normalize_special_nan;

  always_ff @(posedge clk) begin
    if (reset)
      normalize_valid <= 1'b0;
    else
      normalize_valid <= add_valid;
  end

  always_ff @(posedge clk) begin
    normalize_fraction <= normalized[33:24];
    normalize_round <= normalized[23];
    normalize_sticky <= normalized[22:0] != 23'd0 || add_sticky;
    normalize_exponent <= normalized_exponent;
    normalize_sign <= add_sign;
    normalize_zero <= sum_is_zero;
    normalize_special <= add_special;
    normalize_special_sign <= add_special_sign;
    normalize_special_infinite <= add_special_infinite;
    normalize_special_nan <= add_special_nan;
  end

  // Stage 4: round and pack

  logic        round_up;
  logic [10:0] rounded;
  logic [6:0]  final_exponent;
  logic        overflow;
  logic        underflow;
  logic [15:0] special_result;
  logic [15:0] packed_result;

  assign round_up = normalize_round && (normalize_sticky || normalize_fraction[0]);
  assign rounded = {1'b0, normalize_fraction} + {10'd0, round_up};
  assign final_exponent = normalize_exponent + {6'd0, rounded[10]};
  assign overflow = $signed(final_exponent) >= 7'sd31;
  assign underflow = $signed(final_exponent) <= 7'sd0;

  assign special_result = {normalize_special_sign,
                           {5{normalize_special_infinite || normalize_special_nan}},
                           normalize_special_nan,
                           9'd0};

  // A carry out of the fraction leaves its bits zero and moves the exponent up.
  always_comb begin
    if (normalize_special)
      packed_result = special_result;
    else if (normalize_zero)
      packed_result = 16'h0000;
    else if (overflow)
      packed_result = {normalize_sign, 15'h7C00};
    else if (underflow)
      packed_result = {normalize_sign, 15'h0000};
    else
      packed_result = {normalize_sign, final_exponent[4:0], rounded[9:0]};
  end

  always_ff @(posedge clk) begin
    if (reset)
      result <= 16'h0000;
    else if (normalize_valid)
      result <= packed_result;
  end

  always_ff @(posedge clk) begin
    if (reset)
      previous <= 16'h0000;
    else if (normalize_valid)
      previous <= result;
  end

endmodule
