// FP32 adder with three register stages, round to nearest even and denormals
// flushed to zero. Stage 1 orders the operands by magnitude, stage 2 aligns the
// smaller one and adds, and stage 3 normalizes, rounds and packs into the
// output register. Ordering first keeps every difference non-negative.
module fp_add (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        valid_in,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        valid_out,
  output logic [31:0] sum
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
  logic infinite_a;
  logic infinite_b;
  logic nan_a;
  logic nan_b;

  assign infinite_a = a[30:23] == 8'hff && a[22:0] == '0;
  assign infinite_b = b[30:23] == 8'hff && b[22:0] == '0;
  assign nan_a = a[30:23] == 8'hff && a[22:0] != '0;
  assign nan_b = b[30:23] == 8'hff && b[22:0] != '0;

  // Larger and smaller operand
  logic        swap;
  logic [31:0] larger;
  logic [31:0] smaller;
  logic        subtract;

  assign swap = a[30:0] < b[30:0];
  assign larger = swap ? b : a;
  assign smaller = swap ? a : b;
  assign subtract = a[31] ^ b[31];

  // Stage 1 registers
  logic [23:0] larger_significand_1;
  logic [23:0] smaller_significand_1;
  logic [7:0]  exponent_1;
  logic [7:0]  difference_1;
  logic        sign_1;
  logic        subtract_1;
  logic        zero_sign_1;
  logic        special_nan_1;
  logic        special_infinite_1;
  logic        special_sign_1;

  always_ff @(posedge clk) begin
    larger_significand_1 <= (larger[30:23] == 8'd0) ? 24'd0 : {1'b1, larger[22:0]};
    smaller_significand_1 <= (smaller[30:23] == 8'd0) ? 24'd0 : {1'b1, smaller[22:0]};
    exponent_1 <= larger[30:23];
    difference_1 <= larger[30:23] - smaller[30:23];
    sign_1 <= larger[31];
    subtract_1 <= subtract;
    zero_sign_1 <= a[31] & b[31];
    special_nan_1 <= nan_a | nan_b | (infinite_a & infinite_b & subtract);
    special_infinite_1 <= infinite_a | infinite_b;
    special_sign_1 <= infinite_a ? a[31] : b[31];
  end

  // Alignment
  // The larger significand sits at bits 26 to 3 of a 28-bit window. Bits of the
  // smaller one that fall below bit 0 are ORed into bit 0, which lies below the
  // guard bit of every result that can lose them.
  logic [4:0]  shift;
  logic [53:0] smaller_shifted;
  logic [27:0] larger_window;
  logic [27:0] smaller_window;
  logic [27:0] total;

  assign shift = (difference_1 > 8'd27) ? 5'd27 : difference_1[4:0];
  assign smaller_shifted = {smaller_significand_1, 30'd0} >> shift;
  assign larger_window = {1'b0, larger_significand_1, 3'd0};
  assign smaller_window = {1'b0, smaller_shifted[53:28], smaller_shifted[27] | (|smaller_shifted[26:0])};
  assign total = subtract_1 ? larger_window - smaller_window : larger_window + smaller_window;

  // Stage 2 registers
  logic [27:0] total_2;
  logic [7:0]  exponent_2;
  logic        sign_2;
  logic        zero_sign_2;
  logic        special_nan_2;
  logic        special_infinite_2;
  logic        special_sign_2;

  always_ff @(posedge clk) begin
    total_2 <= total;
    exponent_2 <= exponent_1;
    sign_2 <= sign_1;
    zero_sign_2 <= zero_sign_1;
    special_nan_2 <= special_nan_1;
    special_infinite_2 <= special_infinite_1;
    special_sign_2 <= special_sign_1;
  end

  // Normalization
  logic [4:0]  leading_zeros;
  logic [27:0] normalized;
  logic [9:0]  exponent_unrounded;

  leading_zero_counter #(
    .WIDTH(28)
  ) u_leading_zeros (
    .value(total_2),
    .count(leading_zeros)
  );

  assign normalized = total_2 << leading_zeros;
  assign exponent_unrounded = {2'b0, exponent_2} + 10'd1 - {5'd0, leading_zeros};

  // Rounding
  logic        round_up;
  logic [24:0] rounded;
  logic [9:0]  exponent_final;
  logic        underflow;
  logic        overflow;
  logic [31:0] packed_sum;

  assign round_up = normalized[3] & ((|normalized[2:0]) | normalized[4]);
  assign rounded = {1'b0, normalized[27:4]} + {24'd0, round_up};
  assign exponent_final = exponent_unrounded + {9'd0, rounded[24]};
  assign underflow = exponent_final[9] | (exponent_final == 10'd0);
  assign overflow = ~exponent_final[9] & (exponent_final >= 10'd255);

  always_comb begin
    if (special_nan_2) begin
      packed_sum = 32'h7fc00000;
    end else if (special_infinite_2) begin
      packed_sum = {special_sign_2, 8'hff, 23'd0};
    end else if (leading_zeros == 5'd28) begin
      packed_sum = {zero_sign_2, 31'd0};
    end else if (underflow) begin
      packed_sum = {sign_2, 31'd0};
    end else if (overflow) begin
      packed_sum = {sign_2, 8'hff, 23'd0};
    end else begin
      packed_sum = {sign_2, exponent_final[7:0], rounded[22:0]};
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    sum <= packed_sum;
  end

endmodule
