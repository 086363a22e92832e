// 24 x 24 bit significand product in carry-save form, radix-4 Booth digits
// reduced by a Wallace tree of 3:2 counters. The two rows add up to the
// product modulo 2^WIDTH, so a wider datapath can take them without a sign
// correction of its own.
module booth_multiplier #(
  parameter int WIDTH = 48
) (
  input  logic [23:0]      multiplicand,
  input  logic [23:0]      multiplier,
  output logic [WIDTH-1:0] sum_row,
  output logic [WIDTH-1:0] carry_row
);

  localparam int SPAN = (WIDTH > 50) ? WIDTH : 50;

  // Booth digits 0 to 11
  logic [25:0] extended;
  logic [11:0] digit_one;
  logic [11:0] digit_two;
  logic [11:0] digit_negative;

  assign extended = {1'b0, multiplier, 1'b0};

  always_comb begin
    for (int k = 0; k < 12; k++) begin
      digit_one[k] = extended[2*k+1] ^ extended[2*k];
      digit_two[k] = (extended[2*k+2] & ~extended[2*k+1] & ~extended[2*k])
                   | (~extended[2*k+2] & extended[2*k+1] & extended[2*k]);
      digit_negative[k] = extended[2*k+2];
    end
  end

  // Partial product rows
  // The sign of each row is encoded as ~s at its top with a one above it, and
  // row 0 as {~s, s, s}. Together these constants add 2^49 to the product, which
  // the ones in row 12 from bit 49 upwards cancel.
  logic [SPAN-1:0] rows [13];

  always_comb begin
    logic [24:0] magnitude;
    logic [24:0] selected;
    for (int k = 0; k < 12; k++) begin
      magnitude = ({25{digit_one[k]}} & {1'b0, multiplicand})
                | ({25{digit_two[k]}} & {multiplicand, 1'b0});
      selected = magnitude ^ {25{digit_negative[k]}};
      rows[k] = '0;
      rows[k][2*k +: 25] = selected;
      if (k == 0) begin
        rows[k][27:25] = {~digit_negative[0], digit_negative[0], digit_negative[0]};
      end else begin
        rows[k][2*k+25] = ~digit_negative[k];
        rows[k][2*k+26] = 1'b1;
        rows[k][2*k-2] = digit_negative[k-1];
      end
    end

    // the top digit is 0 or +1 because the multiplier is unsigned
    rows[12] = '0;
    rows[12][47:24] = multiplicand & {24{multiplier[23]}};
    rows[12][22] = digit_negative[11];
    for (int i = 49; i < SPAN; i++) begin
      rows[12][i] = 1'b1;
    end
  end

  // Wallace tree, 13 rows to 2 in five levels
  function automatic logic [2*SPAN-1:0] compress(input logic [SPAN-1:0] x,
                                                input logic [SPAN-1:0] y,
                                                input logic [SPAN-1:0] z);
    logic [SPAN-1:0] sum;
    logic [SPAN-1:0] carry;
    sum = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {carry, sum};
  endfunction

  logic [SPAN-1:0] level1 [9];
  logic [SPAN-1:0] level2 [6];
  logic [SPAN-1:0] level3 [4];
  logic [SPAN-1:0] level4 [3];
  logic [SPAN-1:0] level5 [2];

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      {level1[2*g+1], level1[2*g]} = compress(rows[3*g], rows[3*g+1], rows[3*g+2]);
    end
    level1[8] = rows[12];

    for (int g = 0; g < 3; g++) begin
      {level2[2*g+1], level2[2*g]} = compress(level1[3*g], level1[3*g+1], level1[3*g+2]);
    end

    for (int g = 0; g < 2; g++) begin
      {level3[2*g+1], level3[2*g]} = compress(level2[3*g], level2[3*g+1], level2[3*g+2]);
    end

    {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];

    {level5[1], level5[0]} = compress(level4[0], level4[1], level4[2]);
  end

  assign sum_row = level5[0][WIDTH-1:0];
  assign carry_row = level5[1][WIDTH-1:0];

endmodule
