// Status and settings snapshot from the core to the ring domain. The core half
// loads a snapshot and toggles a request in the same cycle, and holds both until
// the ring's acknowledge comes back; the ring half copies the snapshot after the
// synchronized request and acknowledges, so the copy is refreshed continuously.
module ring_status_crossing (
  input  logic        clk,
  input  logic        ring_rst_core_n,
  input  logic        core_rst_n,
  input  logic [2:0]  stat_state,
  input  logic [15:0] stat_iterations,
  input  logic        stat_unload_busy,
  input  logic [15:0] stat_issue,
  input  logic [31:0] set_tol2,
  input  logic [15:0] set_maxiter,
  input  logic [15:0] set_heads,
  input  logic [31:0] set_missing,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        snapshot_capture,
  output logic [2:0]  copy_state,
  output logic        copy_ready,
  output logic        copy_unload_busy,
  output logic [15:0] copy_iterations,
  output logic [15:0] copy_issue,
  output logic [31:0] copy_tol2,
  output logic [15:0] copy_maxiter,
  output logic [15:0] copy_heads,
  output logic [31:0] copy_missing
);

  // Core half: acknowledge from the ring
  logic request;
  logic acknowledge;
  logic acknowledge_synced;
  logic load;

  sync_cell #(
    .WIDTH(1)
  ) u_acknowledge_sync (
    .clk   (clk),
    .rst_n (ring_rst_core_n),
    .d     (acknowledge),
    .q     (acknowledge_synced)
  );

  assign load = ring_rst_core_n && acknowledge_synced == request;

  // Core half: reset seen since the last snapshot
  // A core reset shorter than a snapshot round would otherwise never show as
  // core ready = 0 in the ring's copy.
  logic reset_seen;

  always_ff @(posedge clk) begin
    if (!ring_rst_core_n) begin
      request <= 1'b0;
      reset_seen <= 1'b0;
    end else begin
      reset_seen <= !core_rst_n || (reset_seen && !load);
      if (load) begin
        request <= !request;
      end
    end
  end

  // Core half: held snapshot
  logic [2:0]  held_state;
  logic        held_ready;
  logic        held_unload_busy;
  logic [15:0] held_iterations;
  logic [15:0] held_issue;
  logic [31:0] held_tol2;
  logic [15:0] held_maxiter;
  logic [15:0] held_heads;
  logic [31:0] held_missing;

  always_ff @(posedge clk) begin
    if (load) begin
      held_state <= stat_state;
      held_ready <= core_rst_n && !reset_seen;
      held_unload_busy <= stat_unload_busy;
      held_iterations <= stat_iterations;
      held_issue <= stat_issue;
      held_tol2 <= set_tol2;
      held_maxiter <= set_maxiter;
      held_heads <= set_heads;
      held_missing <= set_missing;
    end
  end

  // Ring half: request and copy
  logic request_synced;

  sync_cell #(
    .WIDTH(1)
  ) u_request_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (request),
    .q     (request_synced)
  );

  assign snapshot_capture = request_synced != acknowledge;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_synced;
    end
  end

  // Copy until the first snapshot after a ring reset: the registers' reset values
  // and core ready = 0.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      copy_state <= 3'd0;
      copy_ready <= 1'b0;
      copy_unload_busy <= 1'b0;
      copy_iterations <= 16'd0;
      copy_issue <= 16'd0;
      copy_tol2 <= 32'd0;
      copy_maxiter <= 16'd100;
      copy_heads <= 16'hF081;
      copy_missing <= 32'd0;
    end else if (snapshot_capture) begin
      copy_state <= held_state;
      copy_ready <= held_ready;
      copy_unload_busy <= held_unload_busy;
      copy_iterations <= held_iterations;
      copy_issue <= held_issue;
      copy_tol2 <= held_tol2;
      copy_maxiter <= held_maxiter;
      copy_heads <= held_heads;
      copy_missing <= held_missing;
    end
  end

endmodule
