// Partial sums of the two dot-product banks and their fold into local values.
// Each lane keeps the partials of its own points in a ring of 8 / LANES
// registers per bank that turns once a cycle through a sweep, so the head
// always holds the partial of the point being issued. A dot result re-enters
// at the tail one slot after its issue. After the sweep the fold adds the
// eight partials in the fixed tree of the specification on the shared adder,
// with fixed timing, and the local values wait for the row node in the order
// of the sequencer's reduce requests.
module dot_accumulator #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   rotate,
  input  logic [1:0]             ring_write,
  input  logic [LANES-1:0][31:0] feedback,
  output logic [LANES-1:0][31:0] ring_head0,
  output logic [LANES-1:0][31:0] ring_head1,
  input  logic                   fold_start,
  input  logic [1:0]             fold_banks,
  output logic                   fold_busy,
  output logic                   fold_busy_next,
  output logic [1:0]             fold_pair,
  output logic                   fold_first,
  output logic                   fold_second,
  output logic                   fold_sum,
  output logic [1:0][31:0]       fold_ring_a,
  output logic [1:0][31:0]       fold_ring_b,
  output logic [31:0]            first_hold,
  output logic [31:0]            second_hold,
  input  logic [31:0]            sum,
  input  logic                   reduce_push,
  input  logic                   reduce_bank,
  output logic                   reduce_empty,
  output logic                   reduce_full,
  output logic                   local_valid,
  output logic                   local_valid_next,
  output logic [31:0]            local_value,
  input  logic                   local_taken
);

  localparam int RING = 8 / LANES;

  // Fold timetable, in cycles from the start of a bank. Level one adds the
  // partials in pairs (P0 + P1 first); Q0 waits in the first hold register
  // for Q1, Q2 for Q3, and Q0 + Q1 in the second hold register for Q2 + Q3.
  localparam int PAIR_STEP = LANES == 2 ? 1 : 2;
  localparam int FIRST_HOLD_A = 3;
  localparam int FIRST_ADD_A = LANES == 2 ? 4 : 5;
  localparam int FIRST_HOLD_B = LANES == 2 ? 5 : 7;
  localparam int FIRST_ADD_B = LANES == 2 ? 6 : 9;
  localparam int SECOND_HOLD = LANES == 2 ? 7 : 8;
  localparam int FINAL_ADD = LANES == 2 ? 9 : 12;
  localparam int FINAL_SUM = FINAL_ADD + 3;

  logic [31:0] ring [2][LANES][RING];
  logic        fold_rotate;
  logic        fold_bank;
  logic [3:0]  fold_cycle;
  logic [1:0]  fold_pending;
  logic [1:0]  fold_done;
  logic [31:0] local_sum [2];
  logic [1:0]  local_ready;
  logic        final_sum;

  // Rings
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      logic turn;

      assign turn = rotate || (fold_rotate && fold_bank == bank);

      always_ff @(posedge clk) begin
        if (turn) begin
          for (int entry = 0; entry < RING - 1; entry++) begin
            ring[bank][lane][entry] <= ring[bank][lane][entry+1];
          end
          ring[bank][lane][RING-1] <= ring_write[bank] ? feedback[lane] : ring[bank][lane][0];
        end
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_head
    assign ring_head0[lane] = ring[0][lane][0];
    assign ring_head1[lane] = ring[1][lane][0];
  end

  // Fold sequence. The adder's operand selects are decoded a cycle ahead
  // into registers, from the next state of the fold.
  logic       last_bank;
  logic       bank_next;
  logic [3:0] cycle_next;
  logic [1:0] pending_next;
  logic       pair_next;

  assign fold_rotate = fold_busy && fold_cycle < 4'(RING);
  assign last_bank = fold_pending == (2'b01 << fold_bank);

  always_comb begin
    fold_busy_next = fold_busy;
    bank_next = fold_bank;
    cycle_next = fold_cycle;
    pending_next = fold_pending;
    if (fold_start && fold_banks != 2'b00) begin
      fold_busy_next = 1'b1;
      bank_next = ~fold_banks[0];
      cycle_next = '0;
      pending_next = fold_banks;
    end else if (fold_busy) begin
      if (fold_cycle == 4'(FINAL_SUM)) begin
        pending_next[fold_bank] = 1'b0;
        fold_busy_next = !last_bank;
        bank_next = 1'b1;
        cycle_next = '0;
      end else begin
        cycle_next = fold_cycle + 4'd1;
      end
    end
  end

  assign pair_next = fold_busy_next && cycle_next < 4'(RING) && cycle_next % 4'(PAIR_STEP) == 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fold_busy <= 1'b0;
      fold_pending <= '0;
      fold_done <= '0;
      fold_bank <= 1'b0;
      fold_cycle <= '0;
      fold_pair <= '0;
      fold_first <= 1'b0;
      fold_second <= 1'b0;
      fold_sum <= 1'b0;
    end else begin
      fold_busy <= fold_busy_next;
      fold_pending <= pending_next;
      fold_bank <= bank_next;
      fold_cycle <= cycle_next;
      if (fold_start && fold_banks != 2'b00) begin
        fold_done <= fold_banks;
      end
      fold_pair <= {pair_next && bank_next, pair_next && !bank_next};
      fold_first <= fold_busy_next && (cycle_next == 4'(FIRST_ADD_A) || cycle_next == 4'(FIRST_ADD_B));
      fold_second <= fold_busy_next && cycle_next == 4'(FINAL_ADD);
      fold_sum <= fold_busy_next && (cycle_next == 4'(FIRST_ADD_A) || cycle_next == 4'(FIRST_ADD_B)
                                || cycle_next == 4'(FINAL_ADD));
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_fold_ring
    assign fold_ring_a[bank] = ring[bank][0][0];
    assign fold_ring_b[bank] = LANES == 2 ? ring[bank][LANES-1][0] : ring[bank][0][1];
  end

  always_ff @(posedge clk) begin
    if (fold_busy && (fold_cycle == 4'(FIRST_HOLD_A) || fold_cycle == 4'(FIRST_HOLD_B))) begin
      first_hold <= sum;
    end
    if (fold_busy && fold_cycle == 4'(SECOND_HOLD)) begin
      second_hold <= sum;
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_local
    always_ff @(posedge clk) begin
      if (final_sum && fold_bank == bank) begin
        local_sum[bank] <= sum;
      end
    end
  end

  // Local values are released together once the whole fold is done, so that
  // no reduce token meets the fold at the adder. The head of the request
  // queue, its value and whether it is ready are registers of their own, so
  // that the row node's request and the adder's operand start at registers.
  logic [1:0] queue_bank;
  logic [1:0] queue_count;
  logic [1:0] count_next;
  logic       head_bank;
  logic       head_next;
  logic       pop;
  logic [1:0] cleared;
  logic [1:0] ready_next;

  assign head_bank = queue_bank[0];
  assign pop = local_valid & local_taken;
  assign reduce_empty = queue_count == 2'd0;
  assign reduce_full = queue_count == 2'd2;
  assign final_sum = fold_busy && fold_cycle == 4'(FINAL_SUM);
  // A bank's local value stays ready until a new fold of that bank starts,
  // so that every REDUCE of it in between sends the same value
  assign cleared = fold_start ? fold_banks : 2'b00;
  assign ready_next = (local_ready & ~cleared) | (final_sum && last_bank ? fold_done : 2'b00);
  assign count_next = queue_count + {1'b0, reduce_push} - {1'b0, pop};
  assign local_valid_next = count_next != 2'd0 && ready_next[head_next];

  always_comb begin
    if (pop) begin
      head_next = queue_count == 2'd2 ? queue_bank[1] : reduce_bank;
    end else if (queue_count == 2'd0) begin
      head_next = reduce_bank;
    end else begin
      head_next = head_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_ready <= '0;
      local_valid <= 1'b0;
      queue_count <= '0;
    end else begin
      local_ready <= ready_next;
      local_valid <= local_valid_next;
      queue_count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    local_value <= final_sum && fold_bank == head_next ? sum : local_sum[head_next];
  end

  // Reduce requests, oldest first
  always_ff @(posedge clk) begin
    if (pop) begin
      queue_bank[0] <= queue_count == 2'd2 ? queue_bank[1] : reduce_bank;
      queue_bank[1] <= reduce_bank;
    end else if (reduce_push) begin
      queue_bank[queue_count[0]] <= reduce_bank;
    end
  end

endmodule
