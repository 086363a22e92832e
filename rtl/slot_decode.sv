// Decode of the sweep positions on their way through the lanes. One cycle
// ahead of issue it sets the operand selects, one-hot and shared by the lanes,
// and loads each lane's stencil operand from the window or a halo FIFO. In the
// issue cycle it captures the window and starts the sender, and it carries the
// write of each result to its memory four cycles later and the dot results
// into the partial-sum rings one slot later.
module slot_decode #(
  parameter int LANES = 2,
  parameter int CYCLE_BITS = LANES == 2 ? 2 : 3,
  parameter int POSITION = 10 + CYCLE_BITS,
  parameter int HALVES = LANES == 1 ? 2 : 1,
  parameter int SLOT = 8 / LANES,
  parameter int STENCIL_SOURCES = 10 / LANES + 4
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic [2:0]                            sweep_type,
  input  logic [3:0]                            present,
  input  logic [POSITION-1:0]                   position_decode,
  input  logic [POSITION-1:0]                   position_issue,
  output logic [2*HALVES+4:0]                   select_a,
  output logic [3*HALVES+1:0]                   select_b,
  output logic [3*HALVES+3:0]                   select_c,
  output logic                                  negate_fixed,
  output logic                                  negate_feedback,
  output logic                                  negate_coef,
  output logic                                  coef_shift,
  output logic [LANES-1:0][STENCIL_SOURCES-1:0] select_stencil,
  output logic                                  stencil_load,
  output logic [3:0]                            halo_pop,
  output logic                                  issue,
  output logic                                  capture,
  output logic [1:0]                            capture_word,
  output logic                                  capture_below,
  output logic                                  capture_above,
  output logic                                  sender_start,
  output logic                                  copy_write,
  output logic [5:0]                            copy_address,
  output logic [1:0]                            copy_halves,
  output logic [2:0]                            result_write,
  output logic [2:0]                            result_high,
  output logic [4:0]                            result_word,
  output logic                                  result_zero,
  output logic [1:0]                            result_halves,
  output logic                                  rotate,
  output logic [1:0]                            ring_write
);

  // Sweeps
  localparam logic [2:0] SWEEP_INIT = 3'd0;
  localparam logic [2:0] SWEEP_A = 3'd1;
  localparam logic [2:0] SWEEP_B = 3'd2;
  localparam logic [2:0] SWEEP_C = 3'd3;
  localparam logic [2:0] SWEEP_CONFIRM = 3'd4;
  localparam logic [2:0] SWEEP_ZERO = 3'd5;

  // Slot kinds
  localparam logic [3:0] SLOT_LOADB = 4'd0;
  localparam logic [3:0] SLOT_CENTRE = 4'd1;
  localparam logic [3:0] SLOT_BELOW = 4'd2;
  localparam logic [3:0] SLOT_ABOVE = 4'd3;
  localparam logic [3:0] SLOT_NORTH = 4'd4;
  localparam logic [3:0] SLOT_WEST = 4'd7;
  localparam logic [3:0] SLOT_DOT0 = 4'd8;
  localparam logic [3:0] SLOT_DOT1 = 4'd9;
  localparam logic [3:0] SLOT_UPDATE0 = 4'd10;
  localparam logic [3:0] SLOT_UPDATE1 = 4'd11;
  localparam logic [3:0] SLOT_UPDATE2 = 4'd12;
  localparam logic [3:0] SLOT_ZERO = 4'd13;

  // Operand sources. A: coefficient, beta, alpha, omega, feedback, then the
  // lane's halves of memories 0 and 1. B: halves of memories 0 to 2, stencil,
  // coefficient. C: halves of memories 0 to 2, feedback, ring of bank 0, ring
  // of bank 1, coefficient. No source selected reads as +0.
  localparam int A_COEF = 0;
  localparam int A_BETA = 1;
  localparam int A_ALPHA = 2;
  localparam int A_OMEGA = 3;
  localparam int A_FEEDBACK = 4;
  localparam int A_MEMORY = 5;
  localparam int B_STENCIL = 3 * HALVES;
  localparam int B_COEF = 3 * HALVES + 1;
  localparam int C_FEEDBACK = 3 * HALVES;
  localparam int C_RING0 = 3 * HALVES + 1;
  localparam int C_RING1 = 3 * HALVES + 2;
  localparam int C_COEF = 3 * HALVES + 3;
  localparam int WINDOW_SOURCES = 10 / LANES;

  localparam int P_GROUP = CYCLE_BITS;
  localparam int P_KIND = CYCLE_BITS + 3;
  localparam int P_VALID = CYCLE_BITS + 7;
  localparam int P_STALL = CYCLE_BITS + 8;

  // Position one cycle ahead of issue
  logic [CYCLE_BITS-1:0] cycle;
  logic [2:0]            group;
  logic [3:0]            kind;
  logic                  valid;
  logic                  stall;
  int                    half;
  logic                  first_group;
  logic                  init;

  assign cycle = position_decode[CYCLE_BITS-1:0];
  assign group = position_decode[P_GROUP +: 3];
  assign kind = position_decode[P_KIND +: 4];
  assign valid = position_decode[P_VALID];
  assign stall = position_decode[P_STALL];
  assign half = HALVES == 2 ? int'(cycle[0]) : 0;
  assign first_group = group == 3'd0;
  assign init = sweep_type == SWEEP_INIT;

  // Operand selects
  logic [2*HALVES+4:0] a_next;
  logic [3*HALVES+1:0] b_next;
  logic [3*HALVES+3:0] c_next;
  logic                negate_fixed_next;
  logic                negate_feedback_next;
  logic                negate_coef_next;

  always_comb begin
    a_next = '0;
    b_next = '0;
    c_next = '0;
    negate_fixed_next = 1'b0;
    negate_feedback_next = 1'b0;
    negate_coef_next = 1'b0;
    if (stall) begin
      // Bubble: the value due now goes once more round the lane unchanged
      c_next[C_FEEDBACK] = 1'b1;
      negate_feedback_next = 1'b1;
    end else if (valid) begin
      case (kind)
        SLOT_LOADB: begin
          c_next[C_COEF] = 1'b1;
          negate_coef_next = 1'b1;
        end
        SLOT_CENTRE: begin
          a_next[A_COEF] = 1'b1;
          case (sweep_type)
            SWEEP_INIT: b_next[2 * HALVES + half] = 1'b1;
            SWEEP_A: b_next[HALVES + half] = 1'b1;
            default: b_next[half] = 1'b1;
          endcase
          c_next[C_FEEDBACK] = init;
          negate_fixed_next = init;
        end
        SLOT_DOT0: begin
          case (sweep_type)
            SWEEP_INIT: begin
              a_next[A_MEMORY + half] = 1'b1;
              b_next[half] = 1'b1;
              c_next[C_RING0] = !first_group;
            end
            SWEEP_CONFIRM: begin
              a_next[A_MEMORY + half] = 1'b1;
              b_next[half] = 1'b1;
              c_next[C_FEEDBACK] = !first_group;
            end
            default: begin
              a_next[A_FEEDBACK] = 1'b1;
              b_next[half] = 1'b1;
              c_next[C_RING0] = !first_group;
            end
          endcase
        end
        SLOT_DOT1: begin
          if (init) begin
            a_next[A_COEF] = 1'b1;
            b_next[B_COEF] = 1'b1;
          end else begin
            a_next[A_MEMORY + HALVES + half] = 1'b1;
            b_next[HALVES + half] = 1'b1;
          end
          c_next[C_RING1] = !first_group;
        end
        SLOT_UPDATE0: begin
          case (sweep_type)
            SWEEP_A: begin
              a_next[A_BETA] = 1'b1;
              b_next[HALVES + half] = 1'b1;
              c_next[half] = 1'b1;
            end
            SWEEP_B: begin
              a_next[A_ALPHA] = 1'b1;
              b_next[2 * HALVES + half] = 1'b1;
              c_next[half] = 1'b1;
              negate_fixed_next = 1'b1;
            end
            default: begin
              a_next[A_OMEGA] = 1'b1;
              b_next[half] = 1'b1;
              c_next[2 * HALVES + half] = 1'b1;
            end
          endcase
        end
        SLOT_UPDATE1: begin
          if (sweep_type == SWEEP_B) begin
            a_next[A_ALPHA] = 1'b1;
            b_next[HALVES + half] = 1'b1;
            c_next[2 * HALVES + half] = 1'b1;
          end else begin
            a_next[A_OMEGA] = 1'b1;
            b_next[2 * HALVES + half] = 1'b1;
            c_next[HALVES + half] = 1'b1;
            negate_fixed_next = 1'b1;
          end
        end
        SLOT_UPDATE2: begin
          a_next[A_OMEGA] = 1'b1;
          b_next[HALVES + half] = 1'b1;
          c_next[half] = 1'b1;
          negate_fixed_next = 1'b1;
        end
        SLOT_ZERO: ;
        default: begin
          // below, above and the four halo terms
          a_next[A_COEF] = 1'b1;
          b_next[B_STENCIL] = 1'b1;
          c_next[C_FEEDBACK] = 1'b1;
          negate_fixed_next = init;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    select_a <= a_next;
    select_b <= b_next;
    select_c <= c_next;
    negate_fixed <= negate_fixed_next;
    negate_feedback <= negate_feedback_next;
    negate_coef <= negate_coef_next;
  end

  // Stencil operands. Window entry e holds point 8g + e - 1 of the streamed
  // vector (entry 0 is the last point of the previous group, entry 9 the first
  // of the next); a lane sees the entries of its own parity.
  logic below;
  logic above;
  logic halo;

  assign below = valid && kind == SLOT_BELOW;
  assign above = valid && kind == SLOT_ABOVE;
  assign halo = valid && kind >= SLOT_NORTH && kind <= SLOT_WEST;
  assign stencil_load = below | above | halo;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_stencil
    logic [2:0] offset;

    assign offset = 3'(LANES * cycle + lane);

    always_comb begin
      select_stencil[lane] = '0;
      if (below && !(first_group && offset == 3'd0)) begin
        select_stencil[lane][int'(cycle)] = 1'b1;
      end
      if (above && !(group == 3'd7 && offset == 3'd7)) begin
        select_stencil[lane][int'(cycle) + 2 / LANES] = 1'b1;
      end
      if (halo && present[kind[1:0]]) begin
        select_stencil[lane][WINDOW_SOURCES + int'(kind[1:0])] = 1'b1;
      end
    end
  end

  for (genvar link = 0; link < 4; link++) begin : g_pop
    assign halo_pop[link] = halo && kind[1:0] == link && present[link];
  end

  // Issue cycle
  logic [CYCLE_BITS-1:0] issue_cycle;
  logic [2:0]            issue_group;
  logic [3:0]            issue_kind;
  logic                  issue_valid;
  logic                  issue_stall;
  logic [4:0]            issue_word;
  logic [1:0]            issue_halves;

  assign issue_cycle = position_issue[CYCLE_BITS-1:0];
  assign issue_group = position_issue[P_GROUP +: 3];
  assign issue_kind = position_issue[P_KIND +: 4];
  assign issue_valid = position_issue[P_VALID];
  assign issue_stall = position_issue[P_STALL];
  assign issue_word = {issue_group, issue_cycle[CYCLE_BITS-1 -: 2]};
  assign issue_halves = HALVES == 2 ? (issue_cycle[0] ? 2'b10 : 2'b01) : 2'b11;

  assign issue = (issue_valid && issue_kind != SLOT_ZERO) || issue_stall;
  assign capture = issue_valid && issue_kind == SLOT_CENTRE;
  assign capture_word = issue_cycle[CYCLE_BITS-1 -: 2];
  assign capture_below = capture && issue_cycle == '0;
  assign capture_above = issue_valid && issue_kind == SLOT_BELOW && issue_cycle == '0 && issue_group != 3'd7;
  assign sender_start = capture_below;

  // After each issue that used a coefficient the next point's field moves down
  assign coef_shift = issue_valid
                    && (issue_kind <= SLOT_WEST || (sweep_type == SWEEP_INIT && issue_kind == SLOT_DOT1));

  // r0 = r: the (r,r) slot reads r back, and writes it to the upper half
  assign copy_write = issue_valid && sweep_type == SWEEP_INIT && issue_kind == SLOT_DOT0;
  assign copy_address = {1'b1, issue_word};
  assign copy_halves = issue_halves;

  // Result writes. Memory 0 takes results only in its lower half.
  logic [2:0] write_next;
  logic [2:1] high_next;
  logic       zero_next;

  always_comb begin
    write_next = '0;
    high_next = '0;
    zero_next = 1'b0;
    if (issue_valid) begin
      case (sweep_type)
        SWEEP_INIT: begin
          if (issue_kind == SLOT_WEST) begin
            write_next[0] = 1'b1;
          end
          if (issue_kind == SLOT_CENTRE) begin
            write_next[2:1] = 2'b11;
            high_next[2] = 1'b1;
            zero_next = 1'b1;
          end
        end
        SWEEP_A: begin
          write_next[1] = issue_kind == SLOT_UPDATE0;
          write_next[2] = issue_kind == SLOT_WEST;
          high_next[2] = 1'b1;
        end
        SWEEP_B: begin
          write_next[0] = issue_kind == SLOT_UPDATE0;
          write_next[2] = issue_kind == SLOT_UPDATE1;
          write_next[1] = issue_kind == SLOT_WEST;
          high_next[1] = 1'b1;
        end
        SWEEP_C: begin
          write_next[2] = issue_kind == SLOT_UPDATE0;
          write_next[1] = issue_kind == SLOT_UPDATE1;
          write_next[0] = issue_kind == SLOT_UPDATE2;
        end
        SWEEP_ZERO: begin
          write_next[2] = 1'b1;
          zero_next = 1'b1;
        end
        default: ;
      endcase
    end
  end

  // Write tags, four cycles to the result
  logic [2:0] tag_write [4];
  logic [2:1] tag_high [4];
  logic       tag_zero [4];
  logic [4:0] tag_word [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 4; stage++) begin
        tag_write[stage] <= '0;
      end
    end else begin
      tag_write[0] <= write_next;
      for (int stage = 1; stage < 4; stage++) begin
        tag_write[stage] <= tag_write[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_high[0] <= high_next;
    tag_zero[0] <= zero_next;
    tag_word[0] <= issue_word;
    for (int stage = 1; stage < 4; stage++) begin
      tag_high[stage] <= tag_high[stage-1];
      tag_zero[stage] <= tag_zero[stage-1];
      tag_word[stage] <= tag_word[stage-1];
    end
  end

  assign result_write = tag_write[3];
  assign result_high = {tag_high[3], 1'b0};
  assign result_zero = tag_zero[3];
  assign result_word = tag_word[3];

  if (HALVES == 2) begin : g_tag_halves
    logic [1:0] tag_halves [4];

    always_ff @(posedge clk) begin
      tag_halves[0] <= issue_halves;
      for (int stage = 1; stage < 4; stage++) begin
        tag_halves[stage] <= tag_halves[stage-1];
      end
    end

    assign result_halves = tag_halves[3];
  end else begin : g_whole_words
    assign result_halves = 2'b11;
  end

  // Dot results enter the rings one slot after issue; the rings turn from the
  // first issue to one slot after the last, a whole number of turns
  logic       active;
  logic [1:0] dot_next;
  logic       active_delay [SLOT];
  logic [1:0] dot_delay [SLOT];

  assign active = issue && sweep_type != SWEEP_ZERO;
  assign dot_next = {issue_valid && issue_kind == SLOT_DOT1, issue_valid && issue_kind == SLOT_DOT0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < SLOT; stage++) begin
        active_delay[stage] <= 1'b0;
        dot_delay[stage] <= '0;
      end
    end else begin
      active_delay[0] <= active;
      dot_delay[0] <= dot_next;
      for (int stage = 1; stage < SLOT; stage++) begin
        active_delay[stage] <= active_delay[stage-1];
        dot_delay[stage] <= dot_delay[stage-1];
      end
    end
  end

  assign rotate = active | active_delay[SLOT-1];
  assign ring_write = dot_delay[SLOT-1];

endmodule
