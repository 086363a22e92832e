// The tile's one FP32 adder, shared by the row node, the column node and the
// dot-product fold. The fold runs for a few dozen cycles after a sweep and
// owns the adder while it runs; otherwise the row node goes first, so a column
// hop that meets a row hop in the same cycle waits one cycle. Grants are
// registers, decided a cycle ahead from the nodes' next requests, so the
// operands are one AND-OR level over registers and the adder's own output.
// Results are routed by a three-stage owner pipeline beside the adder's own.
module chain_adder (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             fold_busy_next,
  input  logic [1:0]       fold_pair,
  input  logic             fold_first,
  input  logic             fold_second,
  input  logic             fold_sum,
  input  logic [1:0][31:0] fold_ring_a,
  input  logic [1:0][31:0] fold_ring_b,
  input  logic [31:0]      first_hold,
  input  logic [31:0]      second_hold,
  input  logic             row_request_next,
  input  logic [31:0]      row_a,
  input  logic [31:0]      row_b,
  output logic             row_grant,
  input  logic             col_request_next,
  input  logic [31:0]      col_a,
  input  logic [31:0]      col_b,
  output logic             col_grant,
  output logic             row_sum_valid,
  output logic             col_sum_valid,
  output logic [31:0]      sum
);

  logic        issue;
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [2:0]  row_owner;
  logic [2:0]  col_owner;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_grant <= 1'b0;
      col_grant <= 1'b0;
    end else begin
      row_grant <= row_request_next & ~fold_busy_next;
      col_grant <= col_request_next & ~fold_busy_next & ~row_request_next;
    end
  end

  assign issue = fold_pair[0] | fold_pair[1] | fold_first | fold_second | row_grant | col_grant;

  assign operand_a = ({32{fold_pair[0]}} & fold_ring_a[0])
                   | ({32{fold_pair[1]}} & fold_ring_a[1])
                   | ({32{fold_first}} & first_hold)
                   | ({32{fold_second}} & second_hold)
                   | ({32{row_grant}} & row_a)
                   | ({32{col_grant}} & col_a);
  assign operand_b = ({32{fold_pair[0]}} & fold_ring_b[0])
                   | ({32{fold_pair[1]}} & fold_ring_b[1])
                   | ({32{fold_sum}} & sum)
                   | ({32{row_grant}} & row_b)
                   | ({32{col_grant}} & col_b);

  // Owners of the results in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_owner <= '0;
      col_owner <= '0;
    end else begin
      row_owner <= {row_owner[1:0], row_grant};
      col_owner <= {col_owner[1:0], col_grant};
    end
  end

  assign row_sum_valid = row_owner[2];
  assign col_sum_valid = col_owner[2];

  fp_add u_add (
    .clk       (clk),
    .rst_n     (rst_n),
    .valid_in  (issue),
    .a         (operand_a),
    .b         (operand_b),
    .valid_out (),
    .sum       (sum)
  );

endmodule
