// Scalar side of the solver. It watches the column link from tile 7 into
// tile 0, where every allreduce passes two tokens and the second is the global
// sum, and steps through the BiCGSTAB scalar recurrence with one multiplier and
// one divider. Step sizes and decisions go to all eight tiles as one broadcast
// from a single set of registers. The products that stay fixed through a solve,
// and alpha / omega for the next beta, are formed while the tiles sweep, so that
// only rho / rho_old and one product remain between the last sum and BETA.
module scalar_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [31:0] tol2,
  input  logic [15:0] maxiter,
  input  logic        token_valid,
  input  logic [31:0] token_data,
  input  logic [7:0]  tile_busy,
  input  logic        exits_busy,
  output logic        scalar_valid,
  output logic [3:0]  scalar_kind,
  output logic [31:0] scalar_value,
  output logic [2:0]  solver_state,
  output logic [15:0] iterations
);

  localparam logic [31:0] ONE = 32'h3f800000;

  // Broadcast kinds
  localparam logic [3:0] KIND_NONE = 4'd0;
  localparam logic [3:0] KIND_BETA = 4'd1;
  localparam logic [3:0] KIND_ALPHA = 4'd2;
  localparam logic [3:0] KIND_OMEGA = 4'd3;
  localparam logic [3:0] KIND_CONFIRM = 4'd4;
  localparam logic [3:0] KIND_DONE = 4'd5;
  localparam logic [3:0] KIND_ZERO = 4'd6;
  localparam logic [3:0] KIND_BREAKDOWN = 4'd7;
  localparam logic [3:0] KIND_ERROR = 4'd8;
  localparam logic [3:0] KIND_LIMIT = 4'd9;

  // Solver states
  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_BUSY = 3'd1;
  localparam logic [2:0] STATE_CONVERGED = 3'd2;
  localparam logic [2:0] STATE_BREAKDOWN = 3'd3;
  localparam logic [2:0] STATE_ERROR = 3'd4;
  localparam logic [2:0] STATE_LIMIT = 3'd5;

  typedef enum logic [4:0] {
    IDLE,
    TAKE_BB,
    CONFIRM_LIMIT,
    TAKE_R0R0,
    SCALE_R0R0,
    CHECK_LIMIT,
    TEST_RHO,
    TAKE_RR,
    TEST_LIMIT,
    RHO_RATIO,
    BETA,
    TAKE_RV,
    ALPHA,
    TAKE_TS,
    TAKE_TT,
    OMEGA,
    STEP_RATIO,
    TAKE_RHO,
    FINISH
  } step_t;

  // Zero includes denormals, which the arithmetic reads as zero
  function automatic logic is_zero(input logic [31:0] value);
    return value[30:23] == 8'h00;
  endfunction

  function automatic logic is_nan_or_infinite(input logic [31:0] value);
    return value[30:23] == 8'hff;
  endfunction

  // a <= b, false when either is NaN, -0 equal to +0
  function automatic logic less_equal(input logic [31:0] a, input logic [31:0] b);
    logic a_nan;
    logic b_nan;
    a_nan = a[30:23] == 8'hff && a[22:0] != '0;
    b_nan = b[30:23] == 8'hff && b[22:0] != '0;
    if (a_nan || b_nan) begin
      return 1'b0;
    end else if (is_zero(a) && is_zero(b)) begin
      return 1'b1;
    end else if (is_zero(a)) begin
      return ~b[31];
    end else if (is_zero(b)) begin
      return a[31];
    end else if (a[31] != b[31]) begin
      return a[31];
    end else if (a[31]) begin
      return a[30:0] >= b[30:0];
    end else begin
      return a[30:0] <= b[30:0];
    end
  endfunction

  step_t step;
  logic  solving;

  assign solving = step != IDLE && step != FINISH;

  // Watched link
  logic        token_seen;
  logic [31:0] token_value;
  logic        token_second;
  logic        sum_arrives;
  logic        sum_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_seen <= 1'b0;
    end else begin
      token_seen <= token_valid;
    end
  end

  always_ff @(posedge clk) begin
    token_value <= token_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_second <= 1'b0;
    end else if (start) begin
      token_second <= 1'b0;
    end else if (token_seen && solving) begin
      token_second <= ~token_second;
    end
  end

  assign sum_arrives = token_seen & token_second & solving;
  assign sum_error = sum_arrives & is_nan_or_infinite(token_value);

  // Received sums, oldest first
  // Two can be outstanding: bb and r0r0 after INIT, ts and tt after sweep B.
  logic [31:0] sum_first;
  logic [31:0] sum_second;
  logic        sum_first_valid;
  logic        sum_second_valid;
  logic        take_step;
  logic        take_sum;

  assign take_step = step == TAKE_BB || step == TAKE_R0R0 || step == TAKE_RR
                  || step == TAKE_RV || step == TAKE_TS || step == TAKE_TT
                  || step == TAKE_RHO;
  assign take_sum = take_step & sum_first_valid & ~start & ~sum_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_first_valid <= 1'b0;
      sum_second_valid <= 1'b0;
    end else if (start) begin
      sum_first_valid <= 1'b0;
      sum_second_valid <= 1'b0;
    end else if (take_sum) begin
      sum_first_valid <= sum_second_valid | sum_arrives;
      sum_second_valid <= sum_second_valid & sum_arrives;
    end else if (sum_arrives) begin
      sum_first_valid <= 1'b1;
      sum_second_valid <= sum_first_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (take_sum) begin
      sum_first <= sum_second_valid ? sum_second : token_value;
      sum_second <= token_value;
    end else if (sum_arrives) begin
      if (sum_first_valid) begin
        sum_second <= token_value;
      end else begin
        sum_first <= token_value;
      end
    end
  end

  // Arithmetic
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic        mul_start;
  logic        mul_done;
  logic [31:0] product;
  logic        div_start;
  logic        div_done;
  logic [31:0] quotient;

  fp_mul u_mul (
    .clk       (clk),
    .rst_n     (rst_n),
    .valid_in  (mul_start),
    .a         (operand_a),
    .b         (operand_b),
    .valid_out (mul_done),
    .product   (product)
  );

  fp_div u_div (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (div_start),
    .dividend (operand_a),
    .divisor  (operand_b),
    .busy     (),
    .done     (div_done),
    .quotient (quotient)
  );

  // Tiles idle, and no chain token waiting in an exit stage at the
  // cluster's edge: a tile's lap ends when that stage takes its token
  logic tiles_idle;

  always_ff @(posedge clk) begin
    tiles_idle <= tile_busy == '0 && !exits_busy;
  end

  // Recurrence
  logic [31:0] bb;
  logic [31:0] rho;
  logic [31:0] rho_old;
  logic [31:0] alpha;
  logic [31:0] step_ratio;
  logic [31:0] confirm_limit;
  logic [31:0] check_limit;
  logic        omega_zero;
  logic [2:0]  outcome;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= IDLE;
      solver_state <= STATE_IDLE;
      iterations <= '0;
      scalar_valid <= 1'b0;
      scalar_kind <= KIND_NONE;
      mul_start <= 1'b0;
      div_start <= 1'b0;
    end else begin
      scalar_valid <= 1'b0;
      scalar_kind <= KIND_NONE;
      mul_start <= 1'b0;
      div_start <= 1'b0;

      if (start) begin
        step <= TAKE_BB;
        solver_state <= STATE_BUSY;
        iterations <= '0;
        rho_old <= ONE;
        alpha <= ONE;
        step_ratio <= ONE;
        omega_zero <= 1'b0;
      end else if (sum_error) begin
        scalar_valid <= 1'b1;
        scalar_kind <= KIND_ERROR;
        scalar_value <= '0;
        outcome <= STATE_ERROR;
        step <= FINISH;
      end else begin
        case (step)

          // INIT sums
          TAKE_BB: begin
            if (take_sum) begin
              bb <= sum_first;
              if (is_zero(sum_first)) begin
                scalar_valid <= 1'b1;
                scalar_kind <= KIND_ZERO;
                scalar_value <= '0;
                outcome <= STATE_CONVERGED;
                step <= FINISH;
              end else begin
                operand_a <= tol2;
                operand_b <= sum_first;
                mul_start <= 1'b1;
                step <= CONFIRM_LIMIT;
              end
            end
          end

          CONFIRM_LIMIT: begin
            if (mul_done) begin
              confirm_limit <= product;
              step <= TAKE_R0R0;
            end
          end

          TAKE_R0R0: begin
            if (take_sum) begin
              rho <= sum_first;
              operand_a <= tol2;
              operand_b <= sum_first;
              mul_start <= 1'b1;
              step <= SCALE_R0R0;
            end
          end

          SCALE_R0R0: begin
            if (mul_done) begin
              operand_a <= product;
              operand_b <= bb;
              mul_start <= 1'b1;
              step <= CHECK_LIMIT;
            end
          end

          CHECK_LIMIT: begin
            if (mul_done) begin
              check_limit <= product;
              operand_a <= rho;
              operand_b <= rho;
              mul_start <= 1'b1;
              step <= TEST_RHO;
            end
          end

          // Convergence check
          TEST_RHO: begin
            if (mul_done) begin
              if (less_equal(product, check_limit) || omega_zero || is_zero(rho)) begin
                scalar_valid <= 1'b1;
                scalar_kind <= KIND_CONFIRM;
                scalar_value <= '0;
                step <= TAKE_RR;
              end else begin
                step <= TEST_LIMIT;
              end
            end
          end

          TAKE_RR: begin
            if (take_sum) begin
              if (less_equal(sum_first, confirm_limit)) begin
                scalar_valid <= 1'b1;
                scalar_kind <= KIND_DONE;
                scalar_value <= '0;
                outcome <= STATE_CONVERGED;
                step <= FINISH;
              end else if (omega_zero || is_zero(rho)) begin
                scalar_valid <= 1'b1;
                scalar_kind <= KIND_BREAKDOWN;
                scalar_value <= '0;
                outcome <= STATE_BREAKDOWN;
                step <= FINISH;
              end else begin
                step <= TEST_LIMIT;
              end
            end
          end

          // beta = (rho / rho_old) * (alpha / omega)
          TEST_LIMIT: begin
            if (iterations == maxiter) begin
              scalar_valid <= 1'b1;
              scalar_kind <= KIND_LIMIT;
              scalar_value <= '0;
              outcome <= STATE_LIMIT;
              step <= FINISH;
            end else begin
              operand_a <= rho;
              operand_b <= rho_old;
              div_start <= 1'b1;
              step <= RHO_RATIO;
            end
          end

          RHO_RATIO: begin
            if (div_done) begin
              operand_a <= quotient;
              operand_b <= step_ratio;
              mul_start <= 1'b1;
              step <= BETA;
            end
          end

          BETA: begin
            if (mul_done) begin
              scalar_valid <= 1'b1;
              scalar_kind <= KIND_BETA;
              scalar_value <= product;
              iterations <= iterations + 16'd1;
              step <= TAKE_RV;
            end
          end

          // alpha = rho / (r0, v)
          TAKE_RV: begin
            if (take_sum) begin
              if (is_zero(sum_first)) begin
                scalar_valid <= 1'b1;
                scalar_kind <= KIND_BREAKDOWN;
                scalar_value <= '0;
                outcome <= STATE_BREAKDOWN;
                step <= FINISH;
              end else begin
                operand_a <= rho;
                operand_b <= sum_first;
                div_start <= 1'b1;
                step <= ALPHA;
              end
            end
          end

          ALPHA: begin
            if (div_done) begin
              alpha <= quotient;
              scalar_valid <= 1'b1;
              scalar_kind <= KIND_ALPHA;
              scalar_value <= quotient;
              step <= TAKE_TS;
            end
          end

          // omega = (t, s) / (t, t), zero when (t, t) is zero
          TAKE_TS: begin
            if (take_sum) begin
              operand_a <= sum_first;
              step <= TAKE_TT;
            end
          end

          TAKE_TT: begin
            if (take_sum) begin
              rho_old <= rho;
              if (is_zero(sum_first)) begin
                omega_zero <= 1'b1;
                scalar_valid <= 1'b1;
                scalar_kind <= KIND_OMEGA;
                scalar_value <= '0;
                step <= TAKE_RHO;
              end else begin
                operand_b <= sum_first;
                div_start <= 1'b1;
                step <= OMEGA;
              end
            end
          end

          OMEGA: begin
            if (div_done) begin
              omega_zero <= is_zero(quotient);
              scalar_valid <= 1'b1;
              scalar_kind <= KIND_OMEGA;
              scalar_value <= quotient;
              if (is_zero(quotient)) begin
                step <= TAKE_RHO;
              end else begin
                operand_a <= alpha;
                operand_b <= quotient;
                div_start <= 1'b1;
                step <= STEP_RATIO;
              end
            end
          end

          STEP_RATIO: begin
            if (div_done) begin
              step_ratio <= quotient;
              step <= TAKE_RHO;
            end
          end

          TAKE_RHO: begin
            if (take_sum) begin
              rho <= sum_first;
              operand_a <= sum_first;
              operand_b <= sum_first;
              mul_start <= 1'b1;
              step <= TEST_RHO;
            end
          end

          // Final once the stop has reached every tile and every chain
          // token has left the cluster
          FINISH: begin
            if (tiles_idle) begin
              solver_state <= outcome;
              step <= IDLE;
            end
          end

          default: begin
          end

        endcase
      end
    end
  end

endmodule
