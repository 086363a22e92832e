// The chip's register ring around the cluster's node: sends frames, collects what comes back
module bench_ring_master (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        active,
  output logic [31:0] ring_in_data,
  output logic        ring_in_valid,
  input  logic [31:0] ring_out_data,
  input  logic        ring_out_valid
);

  timeunit 1ns;
  timeprecision 1ps;

  import bench_pkg::*;

  longint ring_cycle = 0;
  logic reset_at_edge = 1'b0;
  logic [31:0] send_queue [$];
  bit next_is_header = 1'b1;
  longint sent_edge [$];
  logic [31:0] received_header [$];
  logic [31:0] received_data [$];
  longint received_edge [$];
  bit expect_data = 1'b0;
  logic [31:0] pending_header = '0;
  longint pending_edge = 0;

  initial begin
    ring_in_data = '0;
    ring_in_valid = 1'b0;
  end

  task automatic send(input logic [31:0] header, input logic [31:0] data);
    send_queue.push_back(header);
    send_queue.push_back(data);
  endtask

  // Frames lost on purpose (sent into a ring reset) are dropped from the books
  task automatic forget();
    send_queue.delete();
    sent_edge.delete();
    received_header.delete();
    received_data.delete();
    received_edge.delete();
    next_is_header = 1'b1;
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  task automatic receive(output logic [31:0] header, output logic [31:0] data, output bit ok);
    int waited;
    longint sent;
    longint seen;
    waited = 0;
    while (received_header.size() == 0 && waited < RING_TIMEOUT_CYCLES) begin
      @(posedge ring_clk);
      waited++;
    end
    ok = received_header.size() > 0;
    header = '0;
    data = '0;
    if (!ok) begin
      fail("register ring: no frame came back");
      forget();
      return;
    end
    header = received_header.pop_front();
    data = received_data.pop_front();
    seen = received_edge.pop_front();
    sent = (sent_edge.size() > 0) ? sent_edge.pop_front() : seen;
    if (seen - sent != longint'(RING_NODE_DELAY)) begin
      fail($sformatf("register ring: frame came back after %0d cycles, not %0d", seen - sent, RING_NODE_DELAY));
    end
  endtask

  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] answer, output bit ok);
    logic [31:0] header;
    logic [31:0] expected;
    send(ring_header(1'b0, write, 8'd0, address), data);
    receive(header, answer, ok);
    expected = ring_header(1'b1, write, 8'd0, address);
    if (ok && header != expected) begin
      fail($sformatf("register ring: response header %h, expected %h", header, expected));
      ok = 1'b0;
    end
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] value);
    bit ok;
    access(1'b0, address, '0, value, ok);
  endtask

  task automatic write(input logic [7:0] address, input logic [31:0] data, output logic [31:0] answer);
    bit ok;
    access(1'b1, address, data, answer, ok);
  endtask

  always begin
    @(posedge ring_clk);
    ring_cycle++;
    reset_at_edge = !ring_rst_n;
    #(RING_SKEW_NS);

    // Drive
    if (active && send_queue.size() > 0) begin
      ring_in_valid = 1'b1;
      ring_in_data = send_queue.pop_front();
      if (next_is_header) sent_edge.push_back(ring_cycle + 1);
      next_is_header = !next_is_header;
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = '0;
    end

    // Sample
    @(negedge ring_clk);
    if (active && reset_at_edge && ring_out_valid) fail("ring_out_valid high while the ring node is in reset");
    if (!active || reset_at_edge) begin
      expect_data = 1'b0;
    end else if (ring_out_valid) begin
      if (!expect_data) begin
        pending_header = ring_out_data;
        pending_edge = ring_cycle + 1;
        expect_data = 1'b1;
      end else begin
        received_header.push_back(pending_header);
        received_data.push_back(ring_out_data);
        received_edge.push_back(pending_edge);
        expect_data = 1'b0;
      end
    end else if (expect_data) begin
      fail("register ring: frame header without its data word");
      expect_data = 1'b0;
    end
  end

endmodule
