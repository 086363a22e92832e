`timescale 1ns/1ps

// Four-state reset check of the cluster: every register starts unknown, both
// resets are held with all clocks running, and after their release no control
// output may be X or Z for a few hundred cycles of idle inputs.
module reset_xcheck_tb;

  localparam real CLOCK_PERIOD = 1.111;
  localparam real RING_PERIOD = 10.0;
  localparam real SCAN_PERIOD = 5.0;
  localparam int RESET_CYCLES = 100;

  // Clocks, resets and test pins
  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        scan_clk0 = 1'b0;
  logic        scan_clk1 = 1'b0;
  logic        scan_clk2 = 1'b0;
  logic        scan_clk3 = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;

  // Halo links, idle
  logic [31:0] halo_n0_tx_data;
  logic        halo_n0_tx_valid;
  logic        halo_n0_tx_credit = 1'b0;
  logic [31:0] halo_n0_rx_data = '0;
  logic        halo_n0_rx_valid = 1'b0;
  logic        halo_n0_rx_credit;
  logic [31:0] halo_n1_tx_data;
  logic        halo_n1_tx_valid;
  logic        halo_n1_tx_credit = 1'b0;
  logic [31:0] halo_n1_rx_data = '0;
  logic        halo_n1_rx_valid = 1'b0;
  logic        halo_n1_rx_credit;
  logic [31:0] halo_n2_tx_data;
  logic        halo_n2_tx_valid;
  logic        halo_n2_tx_credit = 1'b0;
  logic [31:0] halo_n2_rx_data = '0;
  logic        halo_n2_rx_valid = 1'b0;
  logic        halo_n2_rx_credit;
  logic [31:0] halo_n3_tx_data;
  logic        halo_n3_tx_valid;
  logic        halo_n3_tx_credit = 1'b0;
  logic [31:0] halo_n3_rx_data = '0;
  logic        halo_n3_rx_valid = 1'b0;
  logic        halo_n3_rx_credit;
  logic [31:0] halo_s0_tx_data;
  logic        halo_s0_tx_valid;
  logic        halo_s0_tx_credit = 1'b0;
  logic [31:0] halo_s0_rx_data = '0;
  logic        halo_s0_rx_valid = 1'b0;
  logic        halo_s0_rx_credit;
  logic [31:0] halo_s1_tx_data;
  logic        halo_s1_tx_valid;
  logic        halo_s1_tx_credit = 1'b0;
  logic [31:0] halo_s1_rx_data = '0;
  logic        halo_s1_rx_valid = 1'b0;
  logic        halo_s1_rx_credit;
  logic [31:0] halo_s2_tx_data;
  logic        halo_s2_tx_valid;
  logic        halo_s2_tx_credit = 1'b0;
  logic [31:0] halo_s2_rx_data = '0;
  logic        halo_s2_rx_valid = 1'b0;
  logic        halo_s2_rx_credit;
  logic [31:0] halo_s3_tx_data;
  logic        halo_s3_tx_valid;
  logic        halo_s3_tx_credit = 1'b0;
  logic [31:0] halo_s3_rx_data = '0;
  logic        halo_s3_rx_valid = 1'b0;
  logic        halo_s3_rx_credit;
  logic [31:0] halo_w0_tx_data;
  logic        halo_w0_tx_valid;
  logic        halo_w0_tx_credit = 1'b0;
  logic [31:0] halo_w0_rx_data = '0;
  logic        halo_w0_rx_valid = 1'b0;
  logic        halo_w0_rx_credit;
  logic [31:0] halo_w1_tx_data;
  logic        halo_w1_tx_valid;
  logic        halo_w1_tx_credit = 1'b0;
  logic [31:0] halo_w1_rx_data = '0;
  logic        halo_w1_rx_valid = 1'b0;
  logic        halo_w1_rx_credit;
  logic [31:0] halo_e0_tx_data;
  logic        halo_e0_tx_valid;
  logic        halo_e0_tx_credit = 1'b0;
  logic [31:0] halo_e0_rx_data = '0;
  logic        halo_e0_rx_valid = 1'b0;
  logic        halo_e0_rx_credit;
  logic [31:0] halo_e1_tx_data;
  logic        halo_e1_tx_valid;
  logic        halo_e1_tx_credit = 1'b0;
  logic [31:0] halo_e1_rx_data = '0;
  logic        halo_e1_rx_valid = 1'b0;
  logic        halo_e1_rx_credit;

  // Reduction chains, idle with ready sinks
  logic [31:0] row0_in_data = '0;
  logic        row0_in_valid = 1'b0;
  logic        row0_in_ready;
  logic [31:0] row0_out_data;
  logic        row0_out_valid;
  logic        row0_out_ready = 1'b1;
  logic [31:0] row1_in_data = '0;
  logic        row1_in_valid = 1'b0;
  logic        row1_in_ready;
  logic [31:0] row1_out_data;
  logic        row1_out_valid;
  logic        row1_out_ready = 1'b1;
  logic [31:0] col0_in_data = '0;
  logic        col0_in_valid = 1'b0;
  logic        col0_in_ready;
  logic [31:0] col0_out_data;
  logic        col0_out_valid;
  logic        col0_out_ready = 1'b1;
  logic [31:0] col1_in_data = '0;
  logic        col1_in_valid = 1'b0;
  logic        col1_in_ready;
  logic [31:0] col1_out_data;
  logic        col1_out_valid;
  logic        col1_out_ready = 1'b1;
  logic [31:0] col2_in_data = '0;
  logic        col2_in_valid = 1'b0;
  logic        col2_in_ready;
  logic [31:0] col2_out_data;
  logic        col2_out_valid;
  logic        col2_out_ready = 1'b1;
  logic [31:0] col3_in_data = '0;
  logic        col3_in_valid = 1'b0;
  logic        col3_in_ready;
  logic [31:0] col3_out_data;
  logic        col3_out_valid;
  logic        col3_out_ready = 1'b1;

  // Streams and ring, idle
  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic         s_axis_tlast = 1'b0;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  logic         m_axis_tlast;
  logic [31:0]  ring_in_data = '0;
  logic         ring_in_valid = 1'b0;
  logic [31:0]  ring_out_data;
  logic         ring_out_valid;

  int check_cycles = 400;
  int unknown_bits = 0;
  int checked_bits = 0;

  bcg_cluster dut (.*);

  // Clocks: core, ring, and the four shift phases 0.5 ns apart
  always #(CLOCK_PERIOD / 2) clk = ~clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  initial begin
    fork
      forever #(SCAN_PERIOD / 2) scan_clk0 = ~scan_clk0;
      #0.5 forever #(SCAN_PERIOD / 2) scan_clk1 = ~scan_clk1;
      #1.0 forever #(SCAN_PERIOD / 2) scan_clk2 = ~scan_clk2;
      #1.5 forever #(SCAN_PERIOD / 2) scan_clk3 = ~scan_clk3;
    join
  end

  // One watched output, bit by bit
  task automatic watch(input string name, input logic [23:0] value, input int width, input int cycle);
    for (int index = 0; index < width; index++) begin
      checked_bits++;
      if ($isunknown(value[index])) begin
        unknown_bits++;
        if (unknown_bits <= 20) begin
          if (width > 1)
            $display("XCHECK UNKNOWN %s[%0d] is %b in cycle %0d after reset", name, index, value[index], cycle);
          else
            $display("XCHECK UNKNOWN %s is %b in cycle %0d after reset", name, value[index], cycle);
        end
      end
    end
  endtask

  task automatic watch_all(input int cycle);
    watch("halo_n0_tx_valid", halo_n0_tx_valid, 1, cycle);
    watch("halo_n0_rx_credit", halo_n0_rx_credit, 1, cycle);
    watch("halo_n1_tx_valid", halo_n1_tx_valid, 1, cycle);
    watch("halo_n1_rx_credit", halo_n1_rx_credit, 1, cycle);
    watch("halo_n2_tx_valid", halo_n2_tx_valid, 1, cycle);
    watch("halo_n2_rx_credit", halo_n2_rx_credit, 1, cycle);
    watch("halo_n3_tx_valid", halo_n3_tx_valid, 1, cycle);
    watch("halo_n3_rx_credit", halo_n3_rx_credit, 1, cycle);
    watch("halo_s0_tx_valid", halo_s0_tx_valid, 1, cycle);
    watch("halo_s0_rx_credit", halo_s0_rx_credit, 1, cycle);
    watch("halo_s1_tx_valid", halo_s1_tx_valid, 1, cycle);
    watch("halo_s1_rx_credit", halo_s1_rx_credit, 1, cycle);
    watch("halo_s2_tx_valid", halo_s2_tx_valid, 1, cycle);
    watch("halo_s2_rx_credit", halo_s2_rx_credit, 1, cycle);
    watch("halo_s3_tx_valid", halo_s3_tx_valid, 1, cycle);
    watch("halo_s3_rx_credit", halo_s3_rx_credit, 1, cycle);
    watch("halo_w0_tx_valid", halo_w0_tx_valid, 1, cycle);
    watch("halo_w0_rx_credit", halo_w0_rx_credit, 1, cycle);
    watch("halo_w1_tx_valid", halo_w1_tx_valid, 1, cycle);
    watch("halo_w1_rx_credit", halo_w1_rx_credit, 1, cycle);
    watch("halo_e0_tx_valid", halo_e0_tx_valid, 1, cycle);
    watch("halo_e0_rx_credit", halo_e0_rx_credit, 1, cycle);
    watch("halo_e1_tx_valid", halo_e1_tx_valid, 1, cycle);
    watch("halo_e1_rx_credit", halo_e1_rx_credit, 1, cycle);
    watch("row0_in_ready", row0_in_ready, 1, cycle);
    watch("row0_out_valid", row0_out_valid, 1, cycle);
    watch("row1_in_ready", row1_in_ready, 1, cycle);
    watch("row1_out_valid", row1_out_valid, 1, cycle);
    watch("col0_in_ready", col0_in_ready, 1, cycle);
    watch("col0_out_valid", col0_out_valid, 1, cycle);
    watch("col1_in_ready", col1_in_ready, 1, cycle);
    watch("col1_out_valid", col1_out_valid, 1, cycle);
    watch("col2_in_ready", col2_in_ready, 1, cycle);
    watch("col2_out_valid", col2_out_valid, 1, cycle);
    watch("col3_in_ready", col3_in_ready, 1, cycle);
    watch("col3_out_valid", col3_out_valid, 1, cycle);
    watch("s_axis_tready", s_axis_tready, 1, cycle);
    watch("m_axis_tvalid", m_axis_tvalid, 1, cycle);
    watch("m_axis_tlast", m_axis_tlast, 1, cycle);
    watch("ring_out_valid", ring_out_valid, 1, cycle);
  endtask

  task automatic list_watched();
    $display("XCHECK WATCH halo_n0_tx_valid 1");
    $display("XCHECK WATCH halo_n0_rx_credit 1");
    $display("XCHECK WATCH halo_n1_tx_valid 1");
    $display("XCHECK WATCH halo_n1_rx_credit 1");
    $display("XCHECK WATCH halo_n2_tx_valid 1");
    $display("XCHECK WATCH halo_n2_rx_credit 1");
    $display("XCHECK WATCH halo_n3_tx_valid 1");
    $display("XCHECK WATCH halo_n3_rx_credit 1");
    $display("XCHECK WATCH halo_s0_tx_valid 1");
    $display("XCHECK WATCH halo_s0_rx_credit 1");
    $display("XCHECK WATCH halo_s1_tx_valid 1");
    $display("XCHECK WATCH halo_s1_rx_credit 1");
    $display("XCHECK WATCH halo_s2_tx_valid 1");
    $display("XCHECK WATCH halo_s2_rx_credit 1");
    $display("XCHECK WATCH halo_s3_tx_valid 1");
    $display("XCHECK WATCH halo_s3_rx_credit 1");
    $display("XCHECK WATCH halo_w0_tx_valid 1");
    $display("XCHECK WATCH halo_w0_rx_credit 1");
    $display("XCHECK WATCH halo_w1_tx_valid 1");
    $display("XCHECK WATCH halo_w1_rx_credit 1");
    $display("XCHECK WATCH halo_e0_tx_valid 1");
    $display("XCHECK WATCH halo_e0_rx_credit 1");
    $display("XCHECK WATCH halo_e1_tx_valid 1");
    $display("XCHECK WATCH halo_e1_rx_credit 1");
    $display("XCHECK WATCH row0_in_ready 1");
    $display("XCHECK WATCH row0_out_valid 1");
    $display("XCHECK WATCH row1_in_ready 1");
    $display("XCHECK WATCH row1_out_valid 1");
    $display("XCHECK WATCH col0_in_ready 1");
    $display("XCHECK WATCH col0_out_valid 1");
    $display("XCHECK WATCH col1_in_ready 1");
    $display("XCHECK WATCH col1_out_valid 1");
    $display("XCHECK WATCH col2_in_ready 1");
    $display("XCHECK WATCH col2_out_valid 1");
    $display("XCHECK WATCH col3_in_ready 1");
    $display("XCHECK WATCH col3_out_valid 1");
    $display("XCHECK WATCH s_axis_tready 1");
    $display("XCHECK WATCH m_axis_tvalid 1");
    $display("XCHECK WATCH m_axis_tlast 1");
    $display("XCHECK WATCH ring_out_valid 1");
  endtask

  initial begin
    void'($value$plusargs("check_cycles=%d", check_cycles));
    list_watched();

    // Both resets with every clock running
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;

    // Idle inputs after the release
    for (int cycle = 0; cycle < check_cycles; cycle++) begin
      @(negedge clk);
      watch_all(cycle);
    end

    $display("XCHECK CHECKED %0d bits over %0d cycles", checked_bits, check_cycles);
    if (unknown_bits == 0)
      $display("XCHECK PASS");
    else
      $error("XCHECK FAIL: %0d unknown control output bits", unknown_bits);
    $finish;
  end

endmodule
