// Operand multiplexers in front of one FMA lane. The selects are one-hot
// registers set a cycle ahead, so each operand is a single AND-OR level over
// registers. The coefficient read-data register shifts the lane's field of
// the current point into place. The feedback is the result of this lane's
// operation one slot earlier: the lane's output itself with two lanes, whose
// slot equals the FMA latency, or that output four cycles later with one lane.
module lane_operands #(
  parameter int LANES = 2,
  parameter int LANE = 0,
  parameter int HALVES = LANES == 1 ? 2 : 1
) (
  input  logic                clk,
  input  logic [2*HALVES+4:0] select_a,
  input  logic [3*HALVES+1:0] select_b,
  input  logic [3*HALVES+3:0] select_c,
  input  logic                negate_fixed,
  input  logic                negate_feedback,
  input  logic                negate_coef,
  input  logic [31:0]         coefficient,
  input  logic [31:0]         beta,
  input  logic [31:0]         alpha,
  input  logic [31:0]         omega,
  input  logic [2:0][63:0]    memory_word,
  input  logic [31:0]         stencil,
  input  logic [31:0]         ring0,
  input  logic [31:0]         ring1,
  input  logic [31:0]         result,
  output logic [31:0]         feedback,
  output logic [31:0]         mul_a,
  output logic [31:0]         mul_b,
  output logic [31:0]         add_c,
  output logic                negate
);

  // This lane's halves of the three memory words
  logic [31:0] memory_half [3][HALVES];

  for (genvar memory = 0; memory < 3; memory++) begin : g_memory
    if (HALVES == 1) begin : g_fixed
      assign memory_half[memory][0] = memory_word[memory][32*LANE +: 32];
    end else begin : g_both
      assign memory_half[memory][0] = memory_word[memory][31:0];
      assign memory_half[memory][1] = memory_word[memory][63:32];
    end
  end

  // Feedback
  if (LANES == 2) begin : g_direct
    assign feedback = result;
  end else begin : g_delay
    logic [31:0] delay [4];

    always_ff @(posedge clk) begin
      delay[0] <= result;
      for (int stage = 1; stage < 4; stage++) begin
        delay[stage] <= delay[stage-1];
      end
    end

    assign feedback = delay[3];
  end

  // Operands
  always_comb begin
    mul_a = ({32{select_a[0]}} & coefficient)
          | ({32{select_a[1]}} & beta)
          | ({32{select_a[2]}} & alpha)
          | ({32{select_a[3]}} & omega)
          | ({32{select_a[4]}} & feedback);
    mul_b = ({32{select_b[3*HALVES]}} & stencil)
          | ({32{select_b[3*HALVES+1]}} & coefficient);
    add_c = ({32{select_c[3*HALVES]}} & feedback)
          | ({32{select_c[3*HALVES+1]}} & ring0)
          | ({32{select_c[3*HALVES+2]}} & ring1)
          | ({32{select_c[3*HALVES+3]}} & coefficient);
    for (int memory = 0; memory < 2; memory++) begin
      for (int part = 0; part < HALVES; part++) begin
        mul_a |= {32{select_a[5+HALVES*memory+part]}} & memory_half[memory][part];
      end
    end
    for (int memory = 0; memory < 3; memory++) begin
      for (int part = 0; part < HALVES; part++) begin
        mul_b |= {32{select_b[HALVES*memory+part]}} & memory_half[memory][part];
        add_c |= {32{select_c[HALVES*memory+part]}} & memory_half[memory][part];
      end
    end
  end

  // Bubbles and the b load pass the addend through with the product's sign
  // taken from it, so that a zero keeps its sign. The sign comes from the
  // source register, not through the addend's multiplexer.
  assign negate = negate_fixed | (negate_feedback & feedback[31]) | (negate_coef & coefficient[31]);

endmodule
