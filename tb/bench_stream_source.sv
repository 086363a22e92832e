// The DMA's load channel: AXI4-Stream beats from a queue, with seeded gaps
module bench_stream_source (
  input  logic         clk,
  input  logic         active,
  input  logic         rst_n,
  input  logic         outputs_idle,
  input  int           seed,
  input  int           stream,
  input  int           gap_percent,
  output logic [127:0] tdata,
  output logic         tvalid,
  output logic         tlast,
  input  logic         tready,
  output int           accepted
);

  timeunit 1ns;
  timeprecision 1ps;

  import bench_pkg::*;

  localparam int PERCENT = 100;

  logic [31:0] random_state = '0;
  logic [128:0] beat_queue [$];
  bit seeded = 1'b0;
  bit taken = 1'b0;
  bit reset_seen = 1'b0;
  bit taken_last_cycle = 1'b0;

  initial begin
    tdata = '0;
    tvalid = 1'b0;
    tlast = 1'b0;
    accepted = 0;
  end

  function automatic int draw(input int limit);
    random_state = random_step(random_state);
    return (limit <= 0) ? 0 : int'(random_state % (limit + 1));
  endfunction

  task automatic push(input logic [127:0] data, input logic last);
    beat_queue.push_back({last, data});
  endtask

  function automatic int pending();
    return beat_queue.size();
  endfunction

  always begin
    @(posedge clk);
    #(AGENT_SKEW_NS);

    if (!seeded) begin
      random_state = seed_for(seed, stream);
      seeded = 1'b1;
    end

    // Drive; the channel is reset with the cores and offers its first beat in the first cycle after
    if (!active || !rst_n) begin
      beat_queue.delete();
      tvalid = 1'b0;
      tdata = '0;
      tlast = 1'b0;
      reset_seen = 1'b1;
    end else begin
      if (taken) begin
        tvalid = 1'b0;
        tdata = '0;
        tlast = 1'b0;
      end
      if (!tvalid && beat_queue.size() > 0 && (reset_seen || draw(PERCENT - 1) >= gap_percent)) begin
        tvalid = 1'b1;
        {tlast, tdata} = beat_queue[0];
      end
      reset_seen = 1'b0;
    end
    taken = 1'b0;

    // Sample
    @(negedge clk);
    if (active && outputs_idle && tready) fail("s_axis_tready high while the core is in reset");
    if (active && tvalid && tready && taken_last_cycle) fail("s_axis took beats in two cycles in a row");
    taken_last_cycle = 1'b0;
    if (active && tvalid && tready) begin
      taken_last_cycle = 1'b1;
      void'(beat_queue.pop_front());
      accepted++;
      taken = 1'b1;
    end
  end

endmodule
