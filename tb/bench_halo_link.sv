// One direction of a cluster halo port pair: a wrap-around wire with credit return, or a missing neighbour
module bench_halo_link (
  input  logic        clk,
  input  longint      cycle,
  input  logic        active,
  input  logic        reset_span,
  input  logic        outputs_idle,
  input  logic        inputs_ignored,
  input  logic        wrap,
  input  logic        stray_enable,
  input  int          seed,
  input  int          stream,
  input  int          data_delay_max,
  input  int          credit_delay_max,
  input  int          credit_stall_percent,
  input  logic [31:0] tx_data,
  input  logic        tx_valid,
  output logic        tx_credit,
  output logic [31:0] rx_data,
  output logic        rx_valid,
  input  logic        rx_credit,
  output int          values_passed
);

  timeunit 1ns;
  timeprecision 1ps;

  import bench_pkg::*;

  localparam int STRAY_CREDIT_PERCENT = 25;
  localparam int CREDIT_STALL_CYCLES = 24;
  localparam int PERCENT = 100;

  logic [31:0] random_state = '0;
  logic [31:0] data_queue [$];
  longint data_due [$];
  longint credit_due [$];
  longint last_data_due = 0;
  longint last_credit_due = 0;
  int in_flight = 0;
  int held_by_receiver = 0;
  bit seeded = 1'b0;

  initial begin
    tx_credit = 1'b0;
    rx_data = '0;
    rx_valid = 1'b0;
    values_passed = 0;
  end

  function automatic int draw(input int limit);
    random_state = random_step(random_state);
    return (limit <= 0) ? 0 : int'(random_state % (limit + 1));
  endfunction

  task automatic flush();
    data_queue.delete();
    data_due.delete();
    credit_due.delete();
    last_data_due = cycle;
    last_credit_due = cycle;
    in_flight = 0;
    held_by_receiver = 0;
  endtask

  always begin
    @(posedge clk);
    #(AGENT_SKEW_NS);

    if (!seeded) begin
      random_state = seed_for(seed, stream);
      seeded = 1'b1;
    end

    // Drive
    tx_credit = 1'b0;
    rx_valid = 1'b0;
    rx_data = '0;
    if (!active || reset_span) begin
      flush();
      if (active && stray_enable && inputs_ignored) begin
        rx_valid = 1'b1;
        rx_data = random_step(random_state ^ 32'h5A5A5A5A);
        tx_credit = 1'b1;
      end
    end else if (!wrap) begin
      tx_credit = draw(PERCENT - 1) < STRAY_CREDIT_PERCENT;
    end else begin
      if (data_queue.size() > 0 && data_due[0] <= cycle) begin
        rx_valid = 1'b1;
        rx_data = data_queue.pop_front();
        void'(data_due.pop_front());
        held_by_receiver++;
        values_passed++;
      end
      if (credit_due.size() > 0 && credit_due[0] <= cycle) begin
        tx_credit = 1'b1;
        void'(credit_due.pop_front());
        in_flight--;
      end
    end

    // Sample
    @(negedge clk);
    if (active && outputs_idle && (tx_valid || rx_credit)) begin
      fail($sformatf("halo link %0d: tx_valid %0b or rx_credit %0b while the core is in reset", stream, tx_valid,
                     rx_credit));
    end
    if (active && !reset_span && !wrap) begin
      if (tx_valid) fail($sformatf("halo link %0d: value sent towards a missing neighbour", stream));
      if (rx_credit) fail($sformatf("halo link %0d: credit returned from a missing neighbour's side", stream));
    end
    if (active && !reset_span && wrap) begin
      if (tx_valid) begin
        in_flight++;
        if (in_flight > HALO_CREDITS) begin
          fail($sformatf("halo link %0d: value sent without a credit (%0d in flight)", stream, in_flight));
        end
        last_data_due = (last_data_due > cycle + 1) ? last_data_due : cycle + 1;
        last_data_due += longint'(draw(data_delay_max));
        data_queue.push_back(tx_data);
        data_due.push_back(last_data_due);
      end
      if (rx_credit) begin
        if (held_by_receiver == 0) begin
          fail($sformatf("halo link %0d: credit returned for an entry that was never filled", stream));
        end else begin
          held_by_receiver--;
        end
        last_credit_due = (last_credit_due > cycle + 1) ? last_credit_due : cycle + 1;
        last_credit_due += longint'(draw(credit_delay_max));
        if (draw(PERCENT - 1) < credit_stall_percent) last_credit_due += longint'(CREDIT_STALL_CYCLES);
        credit_due.push_back(last_credit_due);
      end
    end
  end

endmodule
