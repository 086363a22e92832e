// FP32 multiplier with three register stages, round to nearest even and
// denormals flushed to zero. Stage 1 reduces the Booth partial products to two
// rows, stage 2 adds them and picks the normalized bits, and stage 3 rounds and
// packs into the output register.
module fp_mul (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        valid_in,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        valid_out,
  output logic [31:0] product
);

  // Valid pipeline
  logic [2:0] valid_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[1:0], valid_in};
    end
  end

  assign valid_out = valid_stage[2];

  // Operand classes
  logic zero_a;
  logic zero_b;
  logic infinite_a;
  logic infinite_b;
  logic nan_a;
  logic nan_b;

  assign zero_a = a[30:23] == 8'd0;
  assign zero_b = b[30:23] == 8'd0;
  assign infinite_a = a[30:23] == 8'hff && a[22:0] == '0;
  assign infinite_b = b[30:23] == 8'hff && b[22:0] == '0;
  assign nan_a = a[30:23] == 8'hff && a[22:0] != '0;
  assign nan_b = b[30:23] == 8'hff && b[22:0] != '0;

  // Product tree
  logic [47:0] tree_sum;
  logic [47:0] tree_carry;

  booth_multiplier #(
    .WIDTH(48)
  ) u_multiplier (
    .multiplicand({1'b1, a[22:0]}),
    .multiplier  ({1'b1, b[22:0]}),
    .sum_row     (tree_sum),
    .carry_row   (tree_carry)
  );

  // Stage 1 registers
  logic [47:0] product_sum_1;
  logic [47:0] product_carry_1;
  logic [9:0]  exponent_1;
  logic        sign_1;
  logic        zero_1;
  logic        special_nan_1;
  logic        special_infinite_1;

  always_ff @(posedge clk) begin
    product_sum_1 <= tree_sum;
    product_carry_1 <= tree_carry;
    exponent_1 <= {2'b0, a[30:23]} + {2'b0, b[30:23]} - 10'd127;
    sign_1 <= a[31] ^ b[31];
    zero_1 <= zero_a | zero_b;
    special_nan_1 <= nan_a | nan_b | ((infinite_a | infinite_b) & (zero_a | zero_b));
    special_infinite_1 <= infinite_a | infinite_b;
  end

  // Carry-propagate sum and normalization by one place
  logic [47:0] full_product;
  logic        high;

  assign full_product = product_sum_1 + product_carry_1;
  assign high = full_product[47];

  // Stage 2 registers
  logic [23:0] significand_2;
  logic        guard_2;
  logic        sticky_2;
  logic [9:0]  exponent_2;
  logic        sign_2;
  logic        zero_2;
  logic        special_nan_2;
  logic        special_infinite_2;

  always_ff @(posedge clk) begin
    significand_2 <= high ? full_product[47:24] : full_product[46:23];
    guard_2 <= high ? full_product[23] : full_product[22];
    sticky_2 <= (|full_product[21:0]) | (high & full_product[22]);
    exponent_2 <= exponent_1 + {9'd0, high};
    sign_2 <= sign_1;
    zero_2 <= zero_1;
    special_nan_2 <= special_nan_1;
    special_infinite_2 <= special_infinite_1;
  end

  // Rounding
  logic        round_up;
  logic [24:0] rounded;
  logic [9:0]  exponent_final;
  logic        underflow;
  logic        overflow;
  logic [31:0] packed_product;

  assign round_up = guard_2 & (sticky_2 | significand_2[0]);
  assign rounded = {1'b0, significand_2} + {24'd0, round_up};
  assign exponent_final = exponent_2 + {9'd0, rounded[24]};
  assign underflow = exponent_final[9] | (exponent_final == 10'd0);
  assign overflow = ~exponent_final[9] & (exponent_final >= 10'd255);

  always_comb begin
    if (special_nan_2) begin
      packed_product = 32'h7fc00000;
    end else if (special_infinite_2) begin
      packed_product = {sign_2, 8'hff, 23'd0};
    end else if (zero_2 || underflow) begin
      packed_product = {sign_2, 31'd0};
    end else if (overflow) begin
      packed_product = {sign_2, 8'hff, 23'd0};
    end else begin
      packed_product = {sign_2, exponent_final[7:0], rounded[22:0]};
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    product <= packed_product;
  end

endmodule
