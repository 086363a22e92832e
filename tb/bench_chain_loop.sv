// Closes one row or column chain of the cluster through the bench, as the chip does.
// In head mode the bench plays the chip's head of this ring: it starts each allreduce's reduce lap with a
// local -0 once open_allreduces allows it, turns the returning sum into the broadcast and absorbs it.
module bench_chain_loop (
  input  logic        clk,
  input  longint      cycle,
  input  logic        active,
  input  logic        rst_n,
  input  logic        reset_span,
  input  logic        outputs_idle,
  input  logic        stray_enable,
  input  int          seed,
  input  int          stream,
  input  int          return_cycles,
  input  int          return_jitter,
  input  int          ready_gap_percent,
  input  logic        head_mode,
  input  int          open_allreduces,
  input  int          hold_token,
  input  int          hold_cycles,
  input  logic [31:0] out_data,
  input  logic        out_valid,
  output logic        out_ready,
  output logic [31:0] in_data,
  output logic        in_valid,
  input  logic        in_ready,
  output int          out_count,
  output int          in_count,
  output logic        holding
);

  timeunit 1ns;
  timeprecision 1ps;

  import bench_pkg::*;

  localparam int PERCENT = 100;
  localparam int HEAD_START_CYCLES = 4;
  localparam logic [31:0] HEAD_LOCAL_VALUE = 32'h80000000;

  typedef enum logic [2:0] {
    HEAD_WAIT_OPEN,
    HEAD_REDUCE_OFFERED,
    HEAD_WAIT_SUM,
    HEAD_BROADCAST_OFFERED,
    HEAD_WAIT_BROADCAST
  } head_phase_t;

  logic [31:0] random_state = '0;
  logic [31:0] token_queue [$];
  longint token_due [$];
  longint last_due = 0;
  bit seeded = 1'b0;
  bit offering_stray = 1'b0;
  bit presenting = 1'b0;
  head_phase_t head_phase = HEAD_WAIT_OPEN;
  int head_started = 0;
  longint opened_cycle = -1;
  logic [31:0] head_total = '0;
  longint hold_start = -1;

  // Port handshakes by edge number, read by the bench's figures and checks
  longint out_cycle [MAX_TOKENS];
  longint in_cycle [MAX_TOKENS];
  real out_time_ns [MAX_TOKENS];
  logic [31:0] out_value [MAX_TOKENS];

  initial begin
    out_ready = 1'b0;
    in_data = '0;
    in_valid = 1'b0;
    out_count = 0;
    in_count = 0;
    holding = 1'b0;
  end

  function automatic int draw(input int limit);
    random_state = random_step(random_state);
    return (limit <= 0) ? 0 : int'(random_state % (limit + 1));
  endfunction

  task automatic clear_log();
    out_count = 0;
    in_count = 0;
    head_phase = HEAD_WAIT_OPEN;
    head_started = 0;
    opened_cycle = -1;
    hold_start = -1;
    holding = 1'b0;
  endtask

  // Token hold_token of the output port is refused for hold_cycles from the cycle in which it first shows
  // valid. Ready is already low while the token is on its way, which the cluster cannot tell apart.
  function automatic bit hold_in_force();
    if (hold_token < 0 || out_count != hold_token) return 1'b0;
    return hold_start < 0 || cycle < hold_start + longint'(hold_cycles);
  endfunction

  always begin
    @(posedge clk);
    #(AGENT_SKEW_NS);

    if (!seeded) begin
      random_state = seed_for(seed, stream);
      seeded = 1'b1;
    end

    // Drive
    if (!active || reset_span) begin
      token_queue.delete();
      token_due.delete();
      last_due = cycle;
      presenting = 1'b0;
      head_phase = HEAD_WAIT_OPEN;
      opened_cycle = -1;
      holding = 1'b0;
      out_ready = active && rst_n;
      offering_stray = active && stray_enable && outputs_idle;
      in_valid = offering_stray;
      in_data = offering_stray ? random_step(random_state ^ 32'hC3C3C3C3) : '0;
    end else begin
      offering_stray = 1'b0;
      out_ready = draw(PERCENT - 1) >= ready_gap_percent;
      if (hold_in_force()) out_ready = 1'b0;
      holding = hold_in_force() && hold_start >= 0;
      if (head_mode) begin
        if (head_phase == HEAD_WAIT_OPEN && head_started < open_allreduces) begin
          if (opened_cycle < 0) opened_cycle = cycle;
          if (cycle >= opened_cycle + longint'(HEAD_START_CYCLES)) begin
            head_phase = HEAD_REDUCE_OFFERED;
            presenting = 1'b1;
            in_data = HEAD_LOCAL_VALUE;
          end
        end
        if (head_phase == HEAD_BROADCAST_OFFERED && !presenting) begin
          presenting = 1'b1;
          in_data = head_total;
        end
      end else if (!presenting && token_queue.size() > 0 && token_due[0] <= cycle) begin
        presenting = 1'b1;
        in_data = token_queue[0];
      end
      in_valid = presenting;
      if (!presenting) in_data = '0;
    end

    // Sample
    @(negedge clk);
    if (active && outputs_idle && (out_valid || in_ready)) begin
      fail($sformatf("chain %0d: out_valid %0b or in_ready %0b while the core is in reset", stream, out_valid,
                     in_ready));
    end
    if (active && !reset_span) begin
      if (out_valid && hold_start < 0 && hold_in_force()) begin
        hold_start = cycle;
        holding = 1'b1;
      end
      if (out_valid && out_ready) begin
        if (out_count < MAX_TOKENS) begin
          out_cycle[out_count] = cycle + 1;
          out_time_ns[out_count] = $realtime;
          out_value[out_count] = out_data;
        end
        out_count++;
        if (!head_mode) begin
          last_due = (last_due > cycle + longint'(return_cycles)) ? last_due : cycle + longint'(return_cycles);
          last_due += longint'(draw(return_jitter));
          token_queue.push_back(out_data);
          token_due.push_back(last_due);
        end else if (head_phase == HEAD_WAIT_SUM) begin
          head_total = out_data;
          head_phase = HEAD_BROADCAST_OFFERED;
        end else if (head_phase == HEAD_WAIT_BROADCAST) begin
          if (out_data !== head_total) begin
            fail($sformatf("chain %0d: broadcast %h came back as %h", stream, head_total, out_data));
          end
          head_phase = HEAD_WAIT_OPEN;
          head_started++;
          opened_cycle = -1;
        end else begin
          fail($sformatf("chain %0d: token %h reached the bench's head out of turn", stream, out_data));
        end
      end
      if (in_valid && in_ready) begin
        if (in_count < MAX_TOKENS) in_cycle[in_count] = cycle + 1;
        in_count++;
        presenting = 1'b0;
        if (!head_mode) begin
          void'(token_queue.pop_front());
          void'(token_due.pop_front());
        end else if (head_phase == HEAD_REDUCE_OFFERED) begin
          head_phase = HEAD_WAIT_SUM;
        end else if (head_phase == HEAD_BROADCAST_OFFERED) begin
          head_phase = HEAD_WAIT_BROADCAST;
        end
      end
    end
  end

endmodule
