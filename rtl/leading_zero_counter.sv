// Leading-zero count as a binary tree of (any one, count) pairs. An all-zero
// value counts as WIDTH, because a one is appended below the value before the
// tree is padded to a power of two.
module leading_zero_counter #(
  parameter int WIDTH = 75,
  parameter int COUNT_BITS = $clog2(WIDTH + 1)
) (
  input  logic [WIDTH-1:0]      value,
  output logic [COUNT_BITS-1:0] count
);

  localparam int LEVELS = $clog2(WIDTH + 1);
  localparam int LEAVES = 1 << LEVELS;

  logic [LEAVES-1:0] padded;

  always_comb begin
    padded = '0;
    padded[LEAVES-1 -: WIDTH] = value;
    padded[LEAVES-1-WIDTH] = 1'b1;
  end

  // Node j of level l covers leaves j*2^l to j*2^l + 2^l - 1, counted from the top bit.
  logic              found [LEVELS+1][LEAVES];
  logic [LEVELS-1:0] zeros [LEVELS+1][LEAVES];

  always_comb begin
    for (int l = 0; l <= LEVELS; l++) begin
      for (int j = 0; j < LEAVES; j++) begin
        found[l][j] = 1'b0;
        zeros[l][j] = '0;
      end
    end

    for (int j = 0; j < LEAVES; j++) begin
      found[0][j] = padded[LEAVES-1-j];
    end

    for (int l = 1; l <= LEVELS; l++) begin
      for (int j = 0; j < (LEAVES >> l); j++) begin
        found[l][j] = found[l-1][2*j] | found[l-1][2*j+1];
        if (found[l-1][2*j]) begin
          zeros[l][j] = zeros[l-1][2*j];
        end else begin
          zeros[l][j] = zeros[l-1][2*j+1] | (LEVELS'(1) << (l - 1));
        end
      end
    end
  end

  assign count = COUNT_BITS'(zeros[LEVELS][0]);

endmodule
