// Write crossing from the ring domain to the core registers. The ring half holds
// the write and toggles a request; the core half performs it or refuses it,
// toggles the acknowledge and holds the outcome for the ring to capture. The
// core half runs on the synchronized ring reset, so a core reset only decides
// the outcome and never drops or repeats a request.
module ring_write_crossing (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        write_take,
  input  logic [2:0]  write_address,
  input  logic [31:0] write_data,
  output logic        write_ack,
  output logic        write_refused,
  input  logic        clk,
  input  logic        ring_rst_core_n,
  input  logic        core_rst_n,
  input  logic [2:0]  stat_state,
  input  logic        stat_unload_busy,
  output logic        ctrl_start,
  output logic        ctrl_unload,
  output logic [31:0] set_tol2,
  output logic [15:0] set_maxiter,
  output logic [15:0] set_heads,
  output logic [31:0] set_missing
);

  localparam logic [2:0] SELECT_CTRL = 3'd1;
  localparam logic [2:0] SELECT_TOL2 = 3'd4;
  localparam logic [2:0] SELECT_MAXITER = 3'd5;
  localparam logic [2:0] SELECT_HEADS = 3'd6;
  localparam logic [2:0] SELECT_MISSING = 3'd7;

  localparam logic [2:0] STATE_BUSY = 3'd1;

  // Ring half: held write and request toggle
  logic        request;
  logic [2:0]  held_address;
  logic [31:0] held_data;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
    end else if (write_take) begin
      request <= !request;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (write_take) begin
      held_address <= write_address;
      held_data <= write_data;
    end
  end

  // Ring half: acknowledge
  logic acknowledge;
  logic acknowledge_synced;
  logic acknowledge_seen;
  logic core_refused;

  sync_cell #(
    .WIDTH(1)
  ) u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_synced)
  );

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      acknowledge_seen <= 1'b0;
    end else begin
      acknowledge_seen <= acknowledge_synced;
    end
  end

  assign write_ack = acknowledge_synced != acknowledge_seen;
  assign write_refused = core_refused;

  // Core half: request
  logic request_synced;
  logic deciding;
  logic arrived;

  sync_cell #(
    .WIDTH(1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (ring_rst_core_n),
    .d     (request),
    .q     (request_synced)
  );

  assign arrived = ring_rst_core_n && request_synced != acknowledge && !deciding;

  // Core half: decision
  // START and UNLOAD together is refused, as neither can run beside the other.
  logic is_control;
  logic starting;
  logic unloading;
  logic core_busy;
  logic refuse;
  logic perform;

  assign is_control = held_address == SELECT_CTRL;
  assign starting = is_control && held_data[0];
  assign unloading = is_control && held_data[1];
  assign core_busy = stat_state == STATE_BUSY || stat_unload_busy;
  assign refuse = !core_rst_n
               || (core_busy && (starting || unloading || !is_control))
               || (starting && unloading);
  assign perform = arrived && !refuse;

  // Core half: acknowledge
  // A write performed in cycle D first reaches the core's registers at the edge
  // that ends cycle D+1. A core reset at that edge discards it, so the outcome
  // is settled then and the acknowledge waits for it.
  logic decided_refused;

  always_ff @(posedge clk) begin
    if (!ring_rst_core_n) begin
      deciding <= 1'b0;
      decided_refused <= 1'b0;
      acknowledge <= 1'b0;
      core_refused <= 1'b0;
    end else begin
      deciding <= arrived;
      if (arrived) begin
        decided_refused <= refuse;
      end
      if (deciding) begin
        acknowledge <= request_synced;
        core_refused <= decided_refused || !core_rst_n;
      end
    end
  end

  // Control pulses
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ctrl_start <= 1'b0;
      ctrl_unload <= 1'b0;
    end else begin
      ctrl_start <= perform && starting;
      ctrl_unload <= perform && unloading;
    end
  end

  // Settings
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      set_tol2 <= 32'd0;
      set_maxiter <= 16'd100;
      set_heads <= 16'hF081;
      set_missing <= 32'd0;
    end else if (perform) begin
      if (held_address == SELECT_TOL2) begin
        set_tol2 <= held_data;
      end
      if (held_address == SELECT_MAXITER) begin
        set_maxiter <= held_data[15:0];
      end
      if (held_address == SELECT_HEADS) begin
        set_heads <= held_data[15:0];
      end
      if (held_address == SELECT_MISSING) begin
        set_missing <= held_data;
      end
    end
  end

endmodule
