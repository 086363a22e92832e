// The DMA's unload channel: records every m_axis beat, with seeded ready gaps
module bench_stream_sink (
  input  logic         clk,
  input  longint       cycle,
  input  logic         active,
  input  logic         rst_n,
  input  logic         reset_span,
  input  logic         outputs_idle,
  input  int           seed,
  input  int           stream,
  input  int           gap_percent,
  input  logic [127:0] tdata,
  input  logic         tvalid,
  input  logic         tlast,
  output logic         tready,
  output int           count
);

  timeunit 1ns;
  timeprecision 1ps;

  import bench_pkg::*;

  localparam int PERCENT = 100;
  localparam int MAX_BEATS = 4 * UNLOAD_BEATS;

  logic [31:0] random_state = '0;
  bit seeded = 1'b0;
  bit waiting = 1'b0;
  bit reset_seen = 1'b0;
  logic [128:0] waiting_beat = '0;
  logic [127:0] beat_data [MAX_BEATS];
  logic beat_last [MAX_BEATS];
  longint last_beat_cycle = 0;

  initial begin
    tready = 1'b0;
    count = 0;
  end

  function automatic int draw(input int limit);
    random_state = random_step(random_state);
    return (limit <= 0) ? 0 : int'(random_state % (limit + 1));
  endfunction

  task automatic clear();
    count = 0;
  endtask

  always begin
    @(posedge clk);
    #(AGENT_SKEW_NS);

    if (!seeded) begin
      random_state = seed_for(seed, stream);
      seeded = 1'b1;
    end

    // Drive; the channel is reset with the cores and is ready in the first cycle after
    tready = active && rst_n && (reset_seen || draw(PERCENT - 1) >= gap_percent);
    reset_seen = !rst_n;

    // Sample
    @(negedge clk);
    if (active && outputs_idle && tvalid) fail("m_axis_tvalid high while the core is in reset");
    if (active && !reset_span) begin
      if (waiting && !(tvalid && {tlast, tdata} == waiting_beat)) begin
        fail("m_axis beat withdrawn or changed before it was taken");
      end
      waiting = tvalid && !tready;
      waiting_beat = {tlast, tdata};
      if (tvalid && tready) begin
        if (count < MAX_BEATS) begin
          beat_data[count] = tdata;
          beat_last[count] = tlast;
        end
        count++;
        last_beat_cycle = cycle + 1;
      end
    end else begin
      waiting = 1'b0;
    end
  end

endmodule
