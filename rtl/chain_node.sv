// One node of a reduction ring, row or column. An allreduce is a reduce lap
// and then a broadcast lap. The head sends its local value, keeps the sum that
// returns as the lap's total, sends that round again and absorbs it when it
// comes back. Any other node sends add(incoming, local) on, then keeps a copy
// of the broadcast total and passes it on. A token waits in a one-entry input
// register, and a node finishes one lap before it takes the next token. A
// reduce token leaves five cycles after it arrives: the input register, the
// adder and the output register.
module chain_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        head,
  input  logic        local_valid,
  input  logic        local_valid_next,
  input  logic [31:0] local_value,
  output logic        local_taken,
  output logic        total_valid,
  output logic        total_valid_next,
  output logic [31:0] total,
  input  logic        total_taken,
  output logic        add_request_next,
  output logic [31:0] add_incoming,
  input  logic        add_grant,
  input  logic        sum_valid,
  input  logic [31:0] sum,
  input  logic [31:0] in_data,
  input  logic        in_valid,
  output logic        in_ready,
  output logic [31:0] out_data,
  output logic        out_valid,
  input  logic        out_ready,
  output logic        lap_busy
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] RETURN = 2'd1;
  localparam logic [1:0] ADDING = 2'd2;
  localparam logic [1:0] BROADCAST = 2'd3;

  logic [1:0]  state;
  logic [31:0] held;
  logic        held_valid;
  logic        in_transfer;
  logic        out_free;
  logic        start_lap;
  logic        add_start;
  logic        pass_total;
  logic        absorb;
  logic        consume;
  logic        held_valid_next;
  logic [1:0]  state_next;
  logic        out_valid_next;

  assign in_transfer = in_valid & in_ready;
  assign out_free = ~out_valid;
  assign add_incoming = held;

  // Actions. The adder grants a request a cycle ahead, from the request's
  // next state, so a grant is the start of the add.
  assign start_lap = state == IDLE && head && local_valid && out_free;
  assign add_start = add_grant;
  assign pass_total = (state == RETURN || (state == BROADCAST && !head)) && held_valid && out_free && !total_valid;
  assign absorb = state == BROADCAST && head && held_valid;
  assign consume = add_start | pass_total | absorb;
  assign local_taken = start_lap | add_start;
  assign held_valid_next = (held_valid & ~consume) | in_transfer;
  assign lap_busy = state != IDLE || held_valid || out_valid;

  // Lap state
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (start_lap) begin
          state_next = RETURN;
        end else if (add_start) begin
          state_next = ADDING;
        end
      end
      RETURN: begin
        if (pass_total) begin
          state_next = BROADCAST;
        end
      end
      ADDING: begin
        if (sum_valid) begin
          state_next = BROADCAST;
        end
      end
      default: begin
        if (absorb || pass_total) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  assign out_valid_next = start_lap || pass_total || (state == ADDING && sum_valid) || (out_valid && !out_ready);

  assign add_request_next = state_next == IDLE && !head && held_valid_next && local_valid_next && !out_valid_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // Input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      held_valid <= held_valid_next;
      in_ready <= ~held_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (in_transfer) begin
      held <= in_data;
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= out_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (start_lap) begin
      out_data <= local_value;
    end else if (pass_total) begin
      out_data <= held;
    end else if (state == ADDING && sum_valid) begin
      out_data <= sum;
    end
  end

  // Lap total
  assign total_valid_next = pass_total | (total_valid & ~total_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= total_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_total) begin
      total <= held;
    end
  end

endmodule
