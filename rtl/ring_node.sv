// Register-ring stop with the cluster's control and status registers. Frames are
// handled on ring_clk; writes to core registers cross to clk by request and
// acknowledge, and reads are served from a ring-side copy that the core refreshes
// continuously. Both crossings keep their core halves on a synchronized copy of
// ring_rst_n, so a core reset never loses an acknowledgement.
module ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [31:0] ring_in_data,
  input  logic        ring_in_valid,
  output logic [31:0] ring_out_data,
  output logic        ring_out_valid,
  input  logic        clk,
  input  logic        core_rst_n,
  output logic        ctrl_start,
  output logic        ctrl_unload,
  output logic [31:0] set_tol2,
  output logic [15:0] set_maxiter,
  output logic [15:0] set_heads,
  output logic [31:0] set_missing,
  input  logic [2:0]  stat_state,
  input  logic [15:0] stat_iterations,
  input  logic        stat_unload_busy,
  input  logic [15:0] stat_issue
);

  // Ring reset in the core domain
  // The chain has no reset of its own, so that it follows ring_rst_n whatever
  // the core reset does.
  logic ring_rst_core_n;

  sync_cell #(
    .WIDTH(1)
  ) u_ring_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (ring_rst_n),
    .q     (ring_rst_core_n)
  );

  // Frame handler
  logic        write_take;
  logic [2:0]  write_address;
  logic [31:0] write_data;
  logic        write_ack;
  logic        write_refused;
  logic        snapshot_capture;
  logic [2:0]  copy_state;
  logic        copy_ready;
  logic        copy_unload_busy;
  logic [15:0] copy_iterations;
  logic [15:0] copy_issue;
  logic [31:0] copy_tol2;
  logic [15:0] copy_maxiter;
  logic [15:0] copy_heads;
  logic [31:0] copy_missing;

  ring_frame u_frame (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_in_data     (ring_in_data),
    .ring_in_valid    (ring_in_valid),
    .ring_out_data    (ring_out_data),
    .ring_out_valid   (ring_out_valid),
    .write_take       (write_take),
    .write_address    (write_address),
    .write_data       (write_data),
    .write_ack        (write_ack),
    .write_refused    (write_refused),
    .snapshot_capture (snapshot_capture),
    .copy_state       (copy_state),
    .copy_ready       (copy_ready),
    .copy_unload_busy (copy_unload_busy),
    .copy_iterations  (copy_iterations),
    .copy_issue       (copy_issue),
    .copy_tol2        (copy_tol2),
    .copy_maxiter     (copy_maxiter),
    .copy_heads       (copy_heads),
    .copy_missing     (copy_missing)
  );

  // Write crossing
  ring_write_crossing u_write (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .write_take       (write_take),
    .write_address    (write_address),
    .write_data       (write_data),
    .write_ack        (write_ack),
    .write_refused    (write_refused),
    .clk              (clk),
    .ring_rst_core_n  (ring_rst_core_n),
    .core_rst_n       (core_rst_n),
    .stat_state       (stat_state),
    .stat_unload_busy (stat_unload_busy),
    .ctrl_start       (ctrl_start),
    .ctrl_unload      (ctrl_unload),
    .set_tol2         (set_tol2),
    .set_maxiter      (set_maxiter),
    .set_heads        (set_heads),
    .set_missing      (set_missing)
  );

  // Status snapshot crossing
  ring_status_crossing u_status (
    .clk              (clk),
    .ring_rst_core_n  (ring_rst_core_n),
    .core_rst_n       (core_rst_n),
    .stat_state       (stat_state),
    .stat_iterations  (stat_iterations),
    .stat_unload_busy (stat_unload_busy),
    .stat_issue       (stat_issue),
    .set_tol2         (set_tol2),
    .set_maxiter      (set_maxiter),
    .set_heads        (set_heads),
    .set_missing      (set_missing),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .snapshot_capture (snapshot_capture),
    .copy_state       (copy_state),
    .copy_ready       (copy_ready),
    .copy_unload_busy (copy_unload_busy),
    .copy_iterations  (copy_iterations),
    .copy_issue       (copy_issue),
    .copy_tol2        (copy_tol2),
    .copy_maxiter     (copy_maxiter),
    .copy_heads       (copy_heads),
    .copy_missing     (copy_missing)
  );

endmodule
