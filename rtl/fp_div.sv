// FP32 divider by radix-2 restoring division of the significands, round to
// nearest even and denormals flushed to zero. The dividend significand is
// doubled when it is below the divisor's, so the 25 quotient bits always start
// with a one. They give 24 bits and the guard bit, and the remainder the sticky bit.
// Start to done is 27 cycles: start in cycle t, done and the new quotient in cycle t+27.
module fp_div (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [31:0] dividend,
  input  logic [31:0] divisor,
  output logic        busy,
  output logic        done,
  output logic [31:0] quotient
);

  // Sequence
  // count is 26 in the cycle after start, each cycle from 26 down to 2
  // produces one quotient bit, and the rounding step runs at 1. busy is high
  // in cycles t+1 to t+26, so the next start can come with done.
  logic [4:0] count;
  logic       accept;

  assign busy = count != 5'd0;
  assign accept = start & ~busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 5'd0;
      done <= 1'b0;
    end else begin
      done <= count == 5'd1;
      if (accept) begin
        count <= 5'd26;
      end else if (busy) begin
        count <= count - 5'd1;
      end
    end
  end

  // Operand classes
  logic zero_dividend;
  logic zero_divisor;
  logic infinite_dividend;
  logic infinite_divisor;
  logic nan_dividend;
  logic nan_divisor;

  assign zero_dividend = dividend[30:23] == 8'd0;
  assign zero_divisor = divisor[30:23] == 8'd0;
  assign infinite_dividend = dividend[30:23] == 8'hff && dividend[22:0] == '0;
  assign infinite_divisor = divisor[30:23] == 8'hff && divisor[22:0] == '0;
  assign nan_dividend = dividend[30:23] == 8'hff && dividend[22:0] != '0;
  assign nan_divisor = divisor[30:23] == 8'hff && divisor[22:0] != '0;

  // Operands at start
  logic        below;
  logic [24:0] remainder_start;

  assign below = dividend[22:0] < divisor[22:0];
  assign remainder_start = below ? {1'b1, dividend[22:0], 1'b0} : {1'b0, 1'b1, dividend[22:0]};

  // Recurrence
  logic [24:0] remainder;
  logic [23:0] divisor_significand;
  logic [24:0] quotient_bits;
  logic [25:0] trial;
  logic        quotient_bit;

  assign trial = {1'b0, remainder} - {2'b0, divisor_significand};
  assign quotient_bit = ~trial[25];

  always_ff @(posedge clk) begin
    if (accept) begin
      remainder <= remainder_start;
      divisor_significand <= {1'b1, divisor[22:0]};
      quotient_bits <= '0;
    end else if (count >= 5'd2) begin
      remainder <= quotient_bit ? {trial[23:0], 1'b0} : {remainder[23:0], 1'b0};
      quotient_bits <= {quotient_bits[23:0], quotient_bit};
    end
  end

  // Exponent and special results
  logic [9:0] exponent;
  logic       sign;
  logic       result_zero;
  logic       special_nan;
  logic       special_infinite;

  always_ff @(posedge clk) begin
    if (accept) begin
      exponent <= {2'b0, dividend[30:23]} - {2'b0, divisor[30:23]} + 10'd127 - {9'd0, below};
      sign <= dividend[31] ^ divisor[31];
      result_zero <= zero_dividend | infinite_divisor;
      special_nan <= nan_dividend | nan_divisor
                   | (zero_dividend & zero_divisor)
                   | (infinite_dividend & infinite_divisor);
      special_infinite <= infinite_dividend | zero_divisor;
    end
  end

  // Rounding
  logic        round_up;
  logic [24:0] rounded;
  logic [9:0]  exponent_final;
  logic        underflow;
  logic        overflow;
  logic [31:0] packed_quotient;

  assign round_up = quotient_bits[0] & ((remainder != '0) | quotient_bits[1]);
  assign rounded = {1'b0, quotient_bits[24:1]} + {24'd0, round_up};
  assign exponent_final = exponent + {9'd0, rounded[24]};
  assign underflow = exponent_final[9] | (exponent_final == 10'd0);
  assign overflow = ~exponent_final[9] & (exponent_final >= 10'd255);

  always_comb begin
    if (special_nan) begin
      packed_quotient = 32'h7fc00000;
    end else if (special_infinite) begin
      packed_quotient = {sign, 8'hff, 23'd0};
    end else if (result_zero || underflow) begin
      packed_quotient = {sign, 31'd0};
    end else if (overflow) begin
      packed_quotient = {sign, 8'hff, 23'd0};
    end else begin
      packed_quotient = {sign, exponent_final[7:0], rounded[22:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (count == 5'd1) begin
      quotient <= packed_quotient;
    end
  end

endmodule
