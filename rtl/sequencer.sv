// Microcode control and sweep schedule of the tile. The microcode store holds
// 32 entries; the control steps through them one instruction at a time and
// runs a sweep for SWEEP, queues reduce requests and waits for the scalar
// broadcasts. A sweep is a fixed order of slots generated three cycles ahead
// of issue, so that the read requests leave with the slot and their data sits
// in the read-data registers when the lanes issue. The generator holds the
// whole sweep when a halo value is missing or when the window is still being
// sent. It holds for whole slots: in a bubble every lane passes the value
// that falls due through once more unchanged, so each result in flight still
// meets its point when the point issues again.
//
// Slot order. A slot is 8 / LANES cycles; in cycle i lane l works on point
// 8g + LANES*i + l of group g. chain(g) is the slots centre, below, above,
// north, south, east, west of the stencil, then the sweep's dot slots.
//
//   INIT     for g = 0..7: loadb(g) chain(g) with dots (b,b) (r,r)      80 slots
//   A        Pp0 Pp1 Pp2 Pp3, then for g = 0..7: chain(g) with (r0,v),
//            followed by Pp(g+4) while g + 4 <= 7                      72 slots
//   B        S0 X0 S1 X1, then for g = 0..7: chain(g) with (t,s) (t,t),
//            followed by S(g+2) X(g+2) while g + 2 <= 7                88 slots
//   C        X2(0) P(0) R(0), then for g = 0..7: (r0,r)(g), followed by
//            X2(g+1) P(g+1) R(g+1) while g + 1 <= 7                    32 slots
//   CONFIRM  for g = 0..7: (r,r)(g)                                     8 slots
//   ZERO_X   for g = 0..7: one slot of zero writes to x                 8 slots
//
// This is the order of the specification except in INIT. There loadb(g) is
// an extra slot that moves b from the coefficient word into the accumulator
// (fma(+-0, +0, b) with the product's sign taken from b, which returns b as
// the arithmetic reads it), because the centre term needs its coefficient
// word and b from the same single-port memory in one slot. The dot slots
// are swapped, so that (r,r) reads r back from memory like CONFIRM and the
// same read writes r0.
module sequencer #(
  parameter int LANES = 2,
  parameter int CYCLE_BITS = LANES == 2 ? 2 : 3,
  parameter int POSITION = 10 + CYCLE_BITS
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                start,
  output logic                busy,
  input  logic [1:0]          code_write,
  input  logic [4:0]          code_address,
  input  logic [63:0]         code_data,
  input  logic                scalar_valid,
  input  logic [3:0]          scalar_kind,
  output logic [2:0]          sweep_type,
  output logic [POSITION-1:0] position_decode,
  output logic [POSITION-1:0] position_issue,
  output logic [2:0]          vec_read,
  output logic [5:0]          vec_read_address [3],
  output logic                coef_read,
  output logic [5:0]          coef_read_address,
  input  logic [3:0]          present,
  input  logic [3:0]          halo_available,
  output logic [3:0]          halo_reserve,
  input  logic                sender_done,
  output logic                fold_start,
  output logic [1:0]          fold_banks,
  input  logic                fold_busy,
  output logic                reduce_push,
  output logic                reduce_bank,
  input  logic                reduce_empty,
  input  logic                reduce_full,
  output logic [15:0]         issue_cycles
);

  localparam int SLOT = 8 / LANES;

  // Fields of a position: {last, stall, valid, kind, group, cycle}
  localparam int P_VALID = CYCLE_BITS + 7;
  localparam int P_STALL = CYCLE_BITS + 8;
  localparam int P_LAST = CYCLE_BITS + 9;

  // Instructions
  localparam logic [2:0] OP_HALT = 3'd0;
  localparam logic [2:0] OP_SWEEP = 3'd1;
  localparam logic [2:0] OP_REDUCE = 3'd2;
  localparam logic [2:0] OP_WAIT = 3'd3;
  localparam logic [2:0] OP_JUMP = 3'd4;
  localparam logic [2:0] OP_LOOP = 3'd5;
  localparam logic [2:0] OP_SETC = 3'd6;

  // Broadcast kinds
  localparam logic [3:0] KIND_BETA = 4'd1;
  localparam logic [3:0] KIND_ALPHA = 4'd2;
  localparam logic [3:0] KIND_OMEGA = 4'd3;
  localparam logic [3:0] KIND_CONFIRM = 4'd4;
  localparam logic [3:0] KIND_DONE = 4'd5;
  localparam logic [3:0] KIND_ZERO = 4'd6;
  localparam logic [3:0] KIND_BREAKDOWN = 4'd7;
  localparam logic [3:0] KIND_ERROR = 4'd8;
  localparam logic [3:0] KIND_LIMIT = 4'd9;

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
  localparam logic [3:0] SLOT_NORTH = 4'd4;
  localparam logic [3:0] SLOT_WEST = 4'd7;
  localparam logic [3:0] SLOT_DOT0 = 4'd8;
  localparam logic [3:0] SLOT_DOT1 = 4'd9;
  localparam logic [3:0] SLOT_UPDATE0 = 4'd10;
  localparam logic [3:0] SLOT_UPDATE1 = 4'd11;
  localparam logic [3:0] SLOT_UPDATE2 = 4'd12;
  localparam logic [3:0] SLOT_ZERO = 4'd13;

  // Control states
  localparam logic [1:0] CONTROL_IDLE = 2'd0;
  localparam logic [1:0] CONTROL_RUN = 2'd1;
  localparam logic [1:0] CONTROL_SWEEP = 2'd2;

  // Microcode store: the operation in three bits (7 for any unknown one) and
  // the low 16 bits, the only ones that any operation reads
  logic [18:0] code [32];

  function automatic logic [18:0] encode(input logic [31:0] word);
    logic [2:0] operation;
    operation = word[31:28] < 4'd7 ? word[30:28] : 3'd7;
    return {operation, word[15:0]};
  endfunction

  always_ff @(posedge clk) begin
    if (code_write[0]) begin
      code[code_address] <= encode(code_data[31:0]);
    end
    if (code_write[1] && code_address != 5'd31) begin
      code[code_address + 5'd1] <= encode(code_data[63:32]);
    end
  end

  // Control
  logic [1:0]  control;
  logic [4:0]  pc;
  logic [7:0]  counter [4];
  logic        halt_after;
  logic        broadcast_pending;
  logic [3:0]  broadcast_kind;
  logic [18:0] instruction;
  logic [2:0]  operation;
  logic [15:0] field;
  logic        sweep_start;
  logic [2:0]  sweep_start_type;
  logic        sweep_done;
  logic        take_broadcast;

  assign instruction = code[pc];
  assign operation = instruction[18:16];
  assign field = instruction[15:0];
  assign busy = control != CONTROL_IDLE;
  assign take_broadcast = control == CONTROL_RUN && operation == OP_WAIT && broadcast_pending;

  always_comb begin
    sweep_start = 1'b0;
    sweep_start_type = field[2:0];
    if (control == CONTROL_RUN) begin
      if (operation == OP_SWEEP && reduce_empty && !fold_busy && field[2:0] <= SWEEP_ZERO) begin
        sweep_start = 1'b1;
      end
      if (take_broadcast && broadcast_kind == KIND_ZERO) begin
        sweep_start = 1'b1;
        sweep_start_type = SWEEP_ZERO;
      end
    end
  end

  assign reduce_push = control == CONTROL_RUN && operation == OP_REDUCE && !reduce_full;
  assign reduce_bank = field[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control <= CONTROL_IDLE;
      pc <= '0;
      halt_after <= 1'b0;
    end else begin
      case (control)
        CONTROL_IDLE: begin
          if (start) begin
            control <= CONTROL_RUN;
            pc <= '0;
          end
        end
        CONTROL_RUN: begin
          case (operation)
            OP_SWEEP: begin
              if (sweep_start) begin
                control <= CONTROL_SWEEP;
                halt_after <= 1'b0;
              end else if (field[2:0] > SWEEP_ZERO) begin
                pc <= pc + 5'd1;
              end
            end
            OP_REDUCE: begin
              if (reduce_push) begin
                pc <= pc + 5'd1;
              end
            end
            OP_WAIT: begin
              if (take_broadcast) begin
                case (broadcast_kind)
                  KIND_BETA: pc <= field[4:0];
                  KIND_ALPHA, KIND_OMEGA: pc <= pc + 5'd1;
                  KIND_CONFIRM: pc <= field[9:5];
                  KIND_ZERO: begin
                    control <= CONTROL_SWEEP;
                    halt_after <= 1'b1;
                  end
                  KIND_DONE, KIND_BREAKDOWN, KIND_ERROR, KIND_LIMIT: control <= CONTROL_IDLE;
                  default: ;
                endcase
              end
            end
            OP_JUMP: pc <= field[4:0];
            OP_LOOP: begin
              if (counter[field[6:5]] != 8'd0) begin
                pc <= field[4:0];
              end else begin
                pc <= pc + 5'd1;
              end
            end
            OP_SETC: pc <= pc + 5'd1;
            OP_HALT: control <= CONTROL_IDLE;
            default: control <= CONTROL_IDLE;
          endcase
        end
        default: begin
          if (sweep_done) begin
            if (halt_after) begin
              control <= CONTROL_IDLE;
            end else begin
              control <= CONTROL_RUN;
              pc <= pc + 5'd1;
            end
          end
        end
      endcase
    end
  end

  // Loop counters
  for (genvar index = 0; index < 4; index++) begin : g_counter
    always_ff @(posedge clk) begin
      if (control == CONTROL_RUN && field[6:5] == index) begin
        if (operation == OP_SETC) begin
          counter[index] <= field[15:8];
        end else if (operation == OP_LOOP && counter[index] != 8'd0) begin
          counter[index] <= counter[index] - 8'd1;
        end
      end
    end
  end

  // Broadcasts wait here until a WAIT takes them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      broadcast_pending <= 1'b0;
    end else if (scalar_valid && scalar_kind != 4'd0) begin
      broadcast_pending <= 1'b1;
    end else if (take_broadcast || (control == CONTROL_IDLE && start)) begin
      broadcast_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (scalar_valid && scalar_kind != 4'd0) begin
      broadcast_kind <= scalar_kind;
    end
  end

  // Sweep parameters: update groups issued ahead of the first chain, update
  // slots per group and slots per chain
  logic [2:0] lead;
  logic [1:0] updates;
  logic [3:0] chain_length;

  always_comb begin
    case (sweep_type)
      SWEEP_INIT: begin
        lead = 3'd0;
        updates = 2'd0;
        chain_length = 4'd10;
      end
      SWEEP_A: begin
        lead = 3'd4;
        updates = 2'd1;
        chain_length = 4'd8;
      end
      SWEEP_B: begin
        lead = 3'd2;
        updates = 2'd2;
        chain_length = 4'd9;
      end
      SWEEP_C: begin
        lead = 3'd1;
        updates = 2'd3;
        chain_length = 4'd1;
      end
      default: begin
        lead = 3'd0;
        updates = 2'd0;
        chain_length = 4'd1;
      end
    endcase
  end

  // Slot generator
  localparam logic [1:0] STAGE_LEAD = 2'd0;
  localparam logic [1:0] STAGE_CHAIN = 2'd1;
  localparam logic [1:0] STAGE_UPDATE = 2'd2;

  logic       running;
  logic [1:0] stage;
  logic [3:0] update_group;
  logic [1:0] update_slot;
  logic [2:0] chain_group;
  logic [3:0] term;
  logic [CYCLE_BITS-1:0] cycle;
  logic [CYCLE_BITS-1:0] bubble_count;
  logic       bubbling;
  logic       draining;
  logic [3:0] drain_count;
  logic [3:0] kind;
  logic [2:0] group;
  logic       last;
  logic       halo_wait;
  logic       send_wait;
  logic       emit;
  logic       stall;
  logic       slot_end;

  always_comb begin
    if (stage == STAGE_CHAIN) begin
      group = chain_group;
      case (sweep_type)
        SWEEP_INIT: begin
          if (term == 4'd0) begin
            kind = SLOT_LOADB;
          end else if (term <= 4'd7) begin
            kind = term;
          end else begin
            kind = term == 4'd8 ? SLOT_DOT1 : SLOT_DOT0;
          end
        end
        SWEEP_A, SWEEP_B: begin
          if (term <= 4'd6) begin
            kind = term + 4'd1;
          end else begin
            kind = term == 4'd7 ? SLOT_DOT0 : SLOT_DOT1;
          end
        end
        SWEEP_ZERO: kind = SLOT_ZERO;
        default: kind = SLOT_DOT0;
      endcase
    end else begin
      group = update_group[2:0];
      kind = SLOT_UPDATE0 + {2'd0, update_slot};
    end
  end

  assign slot_end = cycle == CYCLE_BITS'(SLOT - 1);
  assign last = stage == STAGE_CHAIN && chain_group == 3'd7 && term == chain_length - 4'd1 && slot_end;

  // Hold checks: every present link must have this cycle's values unclaimed,
  // and a centre slot may not overwrite a window that is still being sent
  logic [1:0] link;

  assign link = kind[1:0];
  assign halo_wait = kind >= SLOT_NORTH && kind <= SLOT_WEST && present[link] && !halo_available[link];
  assign send_wait = kind == SLOT_CENTRE && cycle == '0 && !sender_done;
  assign emit = running && !bubbling && !halo_wait && !send_wait;
  assign stall = running && !emit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      bubbling <= 1'b0;
      draining <= 1'b0;
    end else begin
      if (sweep_start) begin
        running <= 1'b1;
      end else if (emit && last) begin
        running <= 1'b0;
        draining <= 1'b1;
      end else if (sweep_done) begin
        draining <= 1'b0;
      end
      if (running && !bubbling && !emit) begin
        bubbling <= 1'b1;
      end else if (bubble_count == '0) begin
        bubbling <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_start) begin
      sweep_type <= sweep_start_type;
    end
    if (running && !bubbling && !emit) begin
      bubble_count <= CYCLE_BITS'(SLOT - 2);
    end else if (bubbling) begin
      bubble_count <= bubble_count - 1'b1;
    end
    if (emit && last) begin
      drain_count <= 4'(SLOT + 3);
    end else if (draining && drain_count != 4'd0) begin
      drain_count <= drain_count - 4'd1;
    end
  end

  // Position in the sweep
  // The first stage follows the type being started, since sweep_type changes
  // in the same cycle
  logic starts_with_updates;

  assign starts_with_updates = sweep_start_type == SWEEP_A || sweep_start_type == SWEEP_B
                             || sweep_start_type == SWEEP_C;

  always_ff @(posedge clk) begin
    if (sweep_start) begin
      stage <= starts_with_updates ? STAGE_LEAD : STAGE_CHAIN;
      update_group <= '0;
      update_slot <= '0;
      chain_group <= '0;
      term <= '0;
      cycle <= '0;
    end else if (emit) begin
      cycle <= slot_end ? '0 : cycle + 1'b1;
      if (slot_end) begin
        case (stage)
          STAGE_LEAD: begin
            if (update_slot != updates - 2'd1) begin
              update_slot <= update_slot + 2'd1;
            end else begin
              update_slot <= '0;
              update_group <= update_group + 4'd1;
              if (update_group[2:0] == lead - 3'd1) begin
                stage <= STAGE_CHAIN;
              end
            end
          end
          STAGE_CHAIN: begin
            if (term != chain_length - 4'd1) begin
              term <= term + 4'd1;
            end else begin
              term <= '0;
              if (updates != 2'd0 && update_group <= 4'd7) begin
                stage <= STAGE_UPDATE;
              end else begin
                chain_group <= chain_group + 3'd1;
              end
            end
          end
          default: begin
            if (update_slot != updates - 2'd1) begin
              update_slot <= update_slot + 2'd1;
            end else begin
              update_slot <= '0;
              update_group <= update_group + 4'd1;
              chain_group <= chain_group + 3'd1;
              stage <= STAGE_CHAIN;
            end
          end
        endcase
      end
    end
  end

  assign sweep_done = draining && drain_count == 4'd0 && sender_done;
  assign fold_start = sweep_done;

  always_comb begin
    case (sweep_type)
      SWEEP_INIT, SWEEP_B: fold_banks = 2'b11;
      SWEEP_ZERO: fold_banks = 2'b00;
      default: fold_banks = 2'b01;
    endcase
  end

  // Read requests leave with the position. The window's next word (point
  // 8g + 8 of the streamed vector) is read in the first cycle of the below slot.
  logic [4:0] word;
  logic [4:0] next_group_word;
  logic       window_read;

  assign word = {group, cycle[CYCLE_BITS-1 -: 2]};
  assign next_group_word = {group + 3'd1, 2'd0};
  assign window_read = kind == SLOT_BELOW && cycle == '0 && group != 3'd7;

  always_comb begin
    vec_read = '0;
    for (int memory = 0; memory < 3; memory++) begin
      vec_read_address[memory] = {1'b0, word};
    end
    case (sweep_type)
      SWEEP_INIT: begin
        vec_read[0] = kind == SLOT_DOT0;
        vec_read[2] = kind == SLOT_CENTRE || window_read;
        if (window_read) begin
          vec_read_address[2] = {1'b0, next_group_word};
        end
      end
      SWEEP_A: begin
        vec_read[0] = kind == SLOT_UPDATE0 || kind == SLOT_DOT0;
        vec_read_address[0][5] = kind == SLOT_DOT0;
        vec_read[1] = kind == SLOT_UPDATE0 || kind == SLOT_CENTRE || window_read;
        if (window_read) begin
          vec_read_address[1] = {1'b0, next_group_word};
        end
      end
      SWEEP_B: begin
        vec_read[0] = kind == SLOT_UPDATE0 || kind == SLOT_CENTRE || kind == SLOT_DOT0 || window_read;
        if (window_read) begin
          vec_read_address[0] = {1'b0, next_group_word};
        end
        vec_read[1] = kind == SLOT_UPDATE1 || kind == SLOT_DOT1;
        vec_read_address[1][5] = kind == SLOT_DOT1;
        vec_read[2] = kind == SLOT_UPDATE0 || kind == SLOT_UPDATE1;
        vec_read_address[2][5] = kind == SLOT_UPDATE0;
      end
      SWEEP_C: begin
        vec_read[0] = kind == SLOT_UPDATE0 || kind == SLOT_UPDATE2 || kind == SLOT_DOT0;
        vec_read_address[0][5] = kind == SLOT_DOT0;
        vec_read[1] = kind == SLOT_UPDATE1 || kind == SLOT_UPDATE2;
        vec_read_address[1][5] = kind == SLOT_UPDATE2;
        vec_read[2] = kind == SLOT_UPDATE0 || kind == SLOT_UPDATE1;
        vec_read_address[2][5] = kind == SLOT_UPDATE1;
      end
      SWEEP_CONFIRM: begin
        vec_read[0] = 1'b1;
      end
      default: ;
    endcase
    if (!emit) begin
      vec_read = '0;
    end
  end

  // The coefficient word is read once, for the first cycle of its slot, and
  // stays in the read-data register through the slot
  assign coef_read = emit && cycle == '0
                   && (kind <= SLOT_WEST || (sweep_type == SWEEP_INIT && kind == SLOT_DOT1));
  assign coef_read_address = kind == SLOT_LOADB || kind == SLOT_DOT1 ? {3'd7, group} : {kind[2:0] - 3'd1, group};

  for (genvar index = 0; index < 4; index++) begin : g_reserve
    assign halo_reserve[index] = emit && kind == SLOT_NORTH + 4'(index) && present[index];
  end

  // Positions on their way to issue
  logic [POSITION-1:0] position_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position_read[P_STALL:P_VALID] <= '0;
      position_decode[P_STALL:P_VALID] <= '0;
      position_issue[P_STALL:P_VALID] <= '0;
    end else begin
      position_read[P_STALL:P_VALID] <= {stall, emit};
      position_decode[P_STALL:P_VALID] <= position_read[P_STALL:P_VALID];
      position_issue[P_STALL:P_VALID] <= position_decode[P_STALL:P_VALID];
    end
  end

  always_ff @(posedge clk) begin
    position_read[P_LAST] <= last;
    position_read[P_VALID-1:0] <= {kind, group, cycle};
    position_decode[P_LAST] <= position_read[P_LAST];
    position_decode[P_VALID-1:0] <= position_read[P_VALID-1:0];
    position_issue[P_LAST] <= position_decode[P_LAST];
    position_issue[P_VALID-1:0] <= position_decode[P_VALID-1:0];
  end

  // Issue cycles of the latest A, B and C, from first to last issue
  logic        counting;
  logic [15:0] count;
  logic [15:0] count_next;
  logic [15:0] issue_a;
  logic [15:0] issue_b;
  logic [15:0] issue_c;
  logic        issuing;
  logic        issue_last;
  logic [17:0] issue_total;

  assign issuing = (position_issue[P_VALID] || position_issue[P_STALL])
                 && (sweep_type == SWEEP_A || sweep_type == SWEEP_B || sweep_type == SWEEP_C);
  assign issue_last = issuing && position_issue[P_VALID] && position_issue[P_LAST];
  assign count_next = !counting ? 16'd1 : count == 16'hffff ? count : count + 16'd1;
  assign issue_total = 18'(issue_a) + 18'(issue_b) + 18'(issue_c);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counting <= 1'b0;
      issue_a <= '0;
      issue_b <= '0;
      issue_c <= '0;
      issue_cycles <= '0;
    end else begin
      if (issuing) begin
        counting <= !issue_last;
      end
      if (issue_last && sweep_type == SWEEP_A) begin
        issue_a <= count_next;
      end
      if (issue_last && sweep_type == SWEEP_B) begin
        issue_b <= count_next;
      end
      if (issue_last && sweep_type == SWEEP_C) begin
        issue_c <= count_next;
      end
      issue_cycles <= issue_total[17:16] != 2'd0 ? 16'hffff : issue_total[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (issuing) begin
      count <= count_next;
    end
  end

endmodule
