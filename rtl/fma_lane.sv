// Fused multiply-add round((-1)^negate_product * mul_a * mul_b + add_c) with one
// rounding to nearest even and denormals flushed to zero. Stage 1 forms the
// product in carry-save form and aligns add_c against it in a 75-bit window.
// Stage 2 adds the three rows and takes the magnitude, stage 3 normalizes it by
// a leading-zero count, and stage 4 rounds and packs into the output register.
module fma_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        issue,
  input  logic [31:0] mul_a,
  input  logic [31:0] mul_b,
  input  logic [31:0] add_c,
  input  logic        negate_product,
  output logic        result_valid,
  output logic [31:0] result
);

  // Window bit i weighs 2^(i - 47) times 2^(window exponent - 127). The product
  // occupies bits 48 to 1 and an unshifted addend bits 74 to 51. Bit 0 is a
  // sticky bit for the addend bits shifted out below the window.

  // Valid pipeline
  logic [3:0] valid_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[2:0], issue};
    end
  end

  assign result_valid = valid_stage[3];

  // Operand fields
  logic        sign_a;
  logic        sign_b;
  logic        sign_c;
  logic [7:0]  exponent_a;
  logic [7:0]  exponent_b;
  logic [7:0]  exponent_c;
  logic [22:0] fraction_a;
  logic [22:0] fraction_b;
  logic [22:0] fraction_c;

  assign {sign_a, exponent_a, fraction_a} = mul_a;
  assign {sign_b, exponent_b, fraction_b} = mul_b;
  assign {sign_c, exponent_c, fraction_c} = add_c;

  // Operand classes
  logic zero_a;
  logic zero_b;
  logic zero_c;
  logic infinite_a;
  logic infinite_b;
  logic infinite_c;
  logic nan_a;
  logic nan_b;
  logic nan_c;

  assign zero_a = exponent_a == 8'd0;
  assign zero_b = exponent_b == 8'd0;
  assign zero_c = exponent_c == 8'd0;
  assign infinite_a = exponent_a == 8'hff && fraction_a == '0;
  assign infinite_b = exponent_b == 8'hff && fraction_b == '0;
  assign infinite_c = exponent_c == 8'hff && fraction_c == '0;
  assign nan_a = exponent_a == 8'hff && fraction_a != '0;
  assign nan_b = exponent_b == 8'hff && fraction_b != '0;
  assign nan_c = exponent_c == 8'hff && fraction_c != '0;

  // Signs and special results
  logic product_sign;
  logic subtract;
  logic product_zero;
  logic product_infinite;
  logic special_nan;
  logic special_infinite;
  logic special_sign;

  assign product_sign = sign_a ^ sign_b ^ negate_product;
  assign subtract = product_sign ^ sign_c;
  assign product_zero = zero_a | zero_b;
  assign product_infinite = infinite_a | infinite_b;
  assign special_nan = nan_a | nan_b | nan_c
                     | (product_infinite & product_zero)
                     | (product_infinite & infinite_c & subtract);
  assign special_infinite = product_infinite | infinite_c;
  assign special_sign = product_infinite ? product_sign : sign_c;

  // Product tree
  // The hidden bits are taken as one here. A zero operand clears the product
  // at the stage register instead, which keeps the exponent test off the tree.
  logic [74:0] tree_sum;
  logic [74:0] tree_carry;

  booth_multiplier #(
    .WIDTH(75)
  ) u_multiplier (
    .multiplicand({1'b1, fraction_a}),
    .multiplier  ({1'b1, fraction_b}),
    .sum_row     (tree_sum),
    .carry_row   (tree_carry)
  );

  // Addend alignment
  // shift_amount = 27 - (exponent_c - (exponent_a + exponent_b - 127)). When it is
  // negative the window follows the addend and the product is dropped. The
  // product is then below an eighth of the addend's last place, so the rounded
  // result is the addend whatever the product's sign.
  logic [9:0]  shift_amount;
  logic        product_far;
  logic [6:0]  addend_shift;
  logic [9:0]  window_exponent;
  logic [23:0] addend_significand;
  logic [98:0] addend_shifted;
  logic [74:0] addend_window;

  assign shift_amount = {2'b0, exponent_a} + {2'b0, exponent_b} - {2'b0, exponent_c} - 10'd100;
  assign product_far = product_zero | (~zero_c & shift_amount[9]);

  always_comb begin
    if (product_far) begin
      addend_shift = 7'd0;
      window_exponent = {2'b0, exponent_c} - 10'd27;
    end else begin
      addend_shift = (shift_amount > 10'd75) ? 7'd75 : shift_amount[6:0];
      window_exponent = {2'b0, exponent_a} + {2'b0, exponent_b} - 10'd127;
    end
  end

  assign addend_significand = zero_c ? 24'd0 : {1'b1, fraction_c};
  assign addend_shifted = {addend_significand, 75'd0} >> addend_shift;
  assign addend_window = {addend_shifted[98:25], addend_shifted[24] | (|addend_shifted[23:0])};

  // Stage 1 registers
  logic [74:0] product_sum_1;
  logic [74:0] product_carry_1;
  logic [74:0] addend_1;
  logic        subtract_1;
  logic        product_sign_1;
  logic [9:0]  window_exponent_1;
  logic        special_nan_1;
  logic        special_infinite_1;
  logic        special_sign_1;

  always_ff @(posedge clk) begin
    product_sum_1 <= tree_sum & {75{~product_far}};
    product_carry_1 <= tree_carry & {75{~product_far}};
    addend_1 <= addend_window;
    subtract_1 <= subtract;
    product_sign_1 <= product_sign;
    window_exponent_1 <= window_exponent;
    special_nan_1 <= special_nan;
    special_infinite_1 <= special_infinite;
    special_sign_1 <= special_sign;
  end

  // Three rows to two
  logic [75:0] row_product_sum;
  logic [75:0] row_product_carry;
  logic [75:0] row_addend;
  logic [75:0] half_sum;
  logic [75:0] half_carry;

  assign row_product_sum = {product_sum_1, 1'b0};
  assign row_product_carry = {product_carry_1, 1'b0};
  assign row_addend = {1'b0, addend_1} ^ {76{subtract_1}};
  assign half_sum = row_product_sum ^ row_product_carry ^ row_addend;
  assign half_carry = {(row_product_sum[74:0] & row_product_carry[74:0])
                     | (row_product_sum[74:0] & row_addend[74:0])
                     | (row_product_carry[74:0] & row_addend[74:0]), 1'b0};

  // Magnitude of the sum
  // For a subtraction the rows hold product + ~addend. If that is negative its
  // complement is the magnitude, otherwise the sum plus one is.
  logic [75:0] total;
  logic [75:0] total_plus_one;
  logic        negative;
  logic [74:0] magnitude;

  assign total = half_sum + half_carry;
  assign total_plus_one = half_sum + half_carry + 76'd1;
  assign negative = subtract_1 & total[75];

  always_comb begin
    if (negative) begin
      magnitude = ~total[74:0];
    end else if (subtract_1) begin
      magnitude = total_plus_one[74:0];
    end else begin
      magnitude = total[74:0];
    end
  end

  // Stage 2 registers
  logic [74:0] magnitude_2;
  logic        result_sign_2;
  logic        zero_sign_2;
  logic [9:0]  window_exponent_2;
  logic        special_nan_2;
  logic        special_infinite_2;
  logic        special_sign_2;

  always_ff @(posedge clk) begin
    magnitude_2 <= magnitude;
    result_sign_2 <= product_sign_1 ^ negative;
    zero_sign_2 <= product_sign_1 & ~subtract_1;
    window_exponent_2 <= window_exponent_1;
    special_nan_2 <= special_nan_1;
    special_infinite_2 <= special_infinite_1;
    special_sign_2 <= special_sign_1;
  end

  // Normalization
  logic [6:0]  leading_zeros;
  logic [74:0] normalized;
  logic        magnitude_zero;
  logic [9:0]  exponent_unrounded;

  leading_zero_counter #(
    .WIDTH(75)
  ) u_leading_zeros (
    .value(magnitude_2),
    .count(leading_zeros)
  );

  assign normalized = magnitude_2 << leading_zeros;
  assign magnitude_zero = leading_zeros == 7'd75;
  assign exponent_unrounded = window_exponent_2 + 10'd27 - {3'b0, leading_zeros};

  // Stage 3 registers
  logic [23:0] significand_3;
  logic        guard_3;
  logic        sticky_3;
  logic [9:0]  exponent_3;
  logic        result_zero_3;
  logic        result_sign_3;
  logic        special_nan_3;
  logic        special_infinite_3;
  logic        special_sign_3;

  always_ff @(posedge clk) begin
    significand_3 <= normalized[74:51];
    guard_3 <= normalized[50];
    sticky_3 <= |normalized[49:0];
    exponent_3 <= exponent_unrounded;
    result_zero_3 <= magnitude_zero;
    result_sign_3 <= magnitude_zero ? zero_sign_2 : result_sign_2;
    special_nan_3 <= special_nan_2;
    special_infinite_3 <= special_infinite_2;
    special_sign_3 <= special_sign_2;
  end

  // Rounding
  logic        round_up;
  logic [24:0] rounded;
  logic [9:0]  exponent_final;
  logic        underflow;
  logic        overflow;
  logic [31:0] packed_result;

  assign round_up = guard_3 & (sticky_3 | significand_3[0]);
  assign rounded = {1'b0, significand_3} + {24'd0, round_up};
  assign exponent_final = exponent_3 + {9'd0, rounded[24]};
  assign underflow = exponent_final[9] | (exponent_final == 10'd0);
  assign overflow = ~exponent_final[9] & (exponent_final >= 10'd255);

  always_comb begin
    if (special_nan_3) begin
      packed_result = 32'h7fc00000;
    end else if (special_infinite_3) begin
      packed_result = {special_sign_3, 8'hff, 23'd0};
    end else if (result_zero_3 || underflow) begin
      packed_result = {result_sign_3, 31'd0};
    end else if (overflow) begin
      packed_result = {result_sign_3, 8'hff, 23'd0};
    end else begin
      packed_result = {result_sign_3, exponent_final[7:0], rounded[22:0]};
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    result <= packed_result;
  end

endmodule
