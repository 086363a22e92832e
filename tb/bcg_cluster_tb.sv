// Self-checking testbench of the cluster
module bcg_cluster_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import bench_pkg::*;

  // Chip model settings
  localparam int CHAIN_RETURN_CYCLES = 2;
  localparam int DEFAULT_SEED = 1;
  localparam int SOURCE_STREAM = 100;
  localparam int SINK_STREAM = 101;
  localparam int CHAIN_STREAM = 200;
  localparam int HALO_STREAM = 300;
  localparam int SCAN_STREAM = 400;
  localparam logic [7:0] ALL_TILES = 8'hFF;

  // Time limits
  localparam real WATCHDOG_TICK_NS = 100.0;
  localparam longint BASE_BUDGET_CYCLES = 40000;
  localparam longint ITERATION_BUDGET_CYCLES = 6000;
  localparam longint LOAD_CYCLES_PER_BEAT = 16;
  localparam longint LOAD_SLACK_CYCLES = 2000;
  localparam longint UNLOAD_TIMEOUT_CYCLES = 4000;
  localparam int UNLOAD_TAIL_CYCLES = 100;
  localparam int POLL_LIMIT = 200;
  localparam int SOLVE_POLL_GAP_RING_CYCLES = 4;
  localparam int POWER_UP_RING_CYCLES = 4;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int SHORT_RESET_CYCLES = 5;
  localparam int COPY_SETTLE_RING_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 8;

  // Test details
  localparam int ALLREDUCES_BEFORE_ITERATIONS = 2;
  localparam int ALLREDUCES_PER_ITERATION = 4;
  localparam int TOKENS_PER_ALLREDUCE = 2;
  localparam int POINTS = 64;
  localparam int EXCHANGES_PER_ITERATION = 2;
  localparam int FIGURE_ITERATION = 2;
  localparam int CUT_LOAD_AFTER_BEATS = 6;
  localparam int CUT_UNLOAD_AFTER_BEATS = 40;
  localparam int MID_SOLVE_ROW_TOKENS = 3;
  localparam int RESET_MEETS_WRITE_TRIALS = 10;
  localparam int RESET_MEETS_WRITE_FIRST_CYCLES = 14;
  localparam int RESET_MEETS_WRITE_STEP_CYCLES = 4;
  localparam int UNLOAD_SETTLE_CYCLES = 400;
  localparam int MID_SOLVE_RING_RESET_CYCLES = 600;
  localparam int SHIFT_CYCLES = 300;
  localparam int SCAN_OFF = 0;
  localparam int SCAN_SHIFT = 1;
  localparam int SCAN_CAPTURE = 2;
  localparam int CAPTURE_CYCLES_MAX = 100000;
  localparam int PATTERN_FIRST = 1;
  localparam int PATTERN_CUT = 2;
  localparam int PATTERN_AFTER_CUT = 3;
  localparam int PATTERN_AFTER_UNLOAD_CUT = 4;
  localparam int PATTERN_DISCARDED = 5;
  localparam int PATTERN_RESET_MEETS_WRITE = 6;
  localparam int PATTERN_AFTER_SHIFT = 7;
  localparam int PATTERN_HELD = 8;
  localparam int PATTERN_PARTIAL = 9;
  localparam int PARTIAL_PACKET_BEATS = 3;
  localparam int PATTERN_ODD = 10;
  localparam int ODD_PACKET_BEATS = 2;
  localparam int MAX_SUMS = 512;
  localparam int TOKEN_LINE_BITS = 32 * TOKENS_PER_ALLREDUCE * CHAIN_RINGS;
  localparam int COLUMN_HEAD_LSB = 8;
  localparam int ROW_TILES = 4;
  localparam int FIGURE_COLUMN = 3;
  localparam logic [7:0] OTHER_OPCODE = 8'h02;
  localparam logic [31:0] MAXITER_FIRST = 32'd7;
  localparam logic [31:0] MAXITER_SECOND = 32'd9;
  localparam logic [31:0] TOL2_PROBE = 32'h3A83126F;
  localparam logic [31:0] IDLE_STATUS = 32'h1 << STATUS_CORE_READY_BIT;
  localparam logic [5:0] PAST_END_ENTRY = 6'd30;
  localparam logic [31:0] HALT = 32'h0;
  localparam logic [31:0] JUMP_TO_HALT = 32'h40000011;
  localparam int EXIT_HOLD_CYCLES = 3000;
  localparam int EXIT_HOLD_START_AT_CYCLES = 1000;
  localparam int EXIT_HOLD_MARGIN_CYCLES = 300;
  localparam string EXIT_HOLD_CASES = "exit_hold_row0,exit_hold_col2";

  // Run settings
  string test_name = "";
  string case_name = "";
  string case_folder = "tests/cases";
  string case_list = "";
  string hold_list = "";
  int seed = DEFAULT_SEED;
  real core_period_ns = CORE_PERIOD_NS;
  real watchdog_ns = 0.0;
  logic [31:0] bench_missing = '0;
  logic [31:0] scan_state = '0;
  bit settings_ready = 1'b0;

  // Chip model behaviour, set once per run
  int stream_gap_percent = 0;
  int unload_gap_percent = 0;
  int chain_return_cycles = CHAIN_RETURN_CYCLES;
  int chain_return_jitter = 0;
  int chain_gap_percent = 0;
  logic halo_wrap = 1'b0;
  int halo_data_delay_max = 0;
  int halo_credit_delay_max = 0;
  int halo_stall_percent = 0;
  logic stray_enable = 1'b1;
  logic agents_active = 1'b1;
  logic ring_active = 1'b1;
  logic [CHAIN_RINGS-1:0] chain_head_mode = '0;
  int rows_done;
  int row_head_allreduces = 0;
  int chain_hold_token [CHAIN_RINGS] = '{default: -1};

  // Clocks, resets, test inputs
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_domain_clock;
  bit ring_clock_running = 1'b1;
  logic [SCAN_PHASES-1:0] scan_clock = '0;
  int scan_mode = SCAN_OFF;
  int scan_cycles_left = 0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;
  bit shifting = 1'b0;

  // Halo ports in the order n0..n3, s0..s3, w0, w1, e0, e1
  logic [31:0] halo_tx_data [HALO_PORTS];
  logic halo_tx_valid [HALO_PORTS];
  logic halo_tx_credit [HALO_PORTS];
  logic [31:0] halo_rx_data [HALO_PORTS];
  logic halo_rx_valid [HALO_PORTS];
  logic halo_rx_credit [HALO_PORTS];
  int halo_values [HALO_PORTS];
  int halo_values_at_start [HALO_PORTS];

  // Chains in the order row0, row1, col0..col3
  logic [31:0] chain_out_data [CHAIN_RINGS];
  logic chain_out_valid [CHAIN_RINGS];
  logic chain_out_ready [CHAIN_RINGS];
  logic [31:0] chain_in_data [CHAIN_RINGS];
  logic chain_in_valid [CHAIN_RINGS];
  logic chain_in_ready [CHAIN_RINGS];
  int chain_out_count [CHAIN_RINGS];
  int chain_in_count [CHAIN_RINGS];
  logic chain_holding [CHAIN_RINGS];

  // Streams and ring
  logic [127:0] s_axis_tdata;
  logic s_axis_tvalid;
  logic s_axis_tready;
  logic s_axis_tlast;
  logic [127:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tready;
  logic m_axis_tlast;
  logic [31:0] ring_in_data;
  logic ring_in_valid;
  logic [31:0] ring_out_data;
  logic ring_out_valid;
  int load_accepted;
  int unload_count;

  // Case data
  logic [31:0] case_summary [SUMMARY_WORDS];
  logic [128:0] case_load [MAX_LOAD_BEATS];
  logic [39:0] case_ring [MAX_RING_WRITES];
  logic [127:0] case_x [UNLOAD_BEATS];
  logic [31:0] case_sums [MAX_SUMS];
  logic [TOKEN_LINE_BITS-1:0] case_tokens [MAX_SUMS];
  logic [LOAD_LAST_BIT:0] file_check [MAX_LOAD_BEATS];
  logic [TOKEN_LINE_BITS-1:0] token_check [MAX_SUMS];
  int case_sum_count = 0;
  logic [35:0] case_broadcasts [MAX_BROADCASTS];
  bit case_whole_iteration = 1'b0;
  logic [127:0] expected_x [UNLOAD_BEATS];

  // Core edges and the bench's copy of the core reset pipeline
  longint core_cycle = 0;
  logic [RESET_PIPE_STAGES:0] reset_history = '1;
  logic outputs_idle;
  logic inputs_ignored;
  logic reset_span;

  always @(posedge clk) begin
    core_cycle <= core_cycle + 1;
    reset_history <= {reset_history[RESET_PIPE_STAGES-1:0], rst_n};
  end

  assign outputs_idle = !reset_history[RESET_PIPE_STAGES];
  assign inputs_ignored = !reset_history[RESET_PIPE_STAGES-1];
  assign reset_span = !rst_n || !(&reset_history);

  // Allreduces whose row laps have both left the cluster
  assign rows_done = ((chain_out_count[RING_ROW0] < chain_out_count[RING_ROW1]) ? chain_out_count[RING_ROW0] :
                      chain_out_count[RING_ROW1]) / TOKENS_PER_ALLREDUCE;

  // Core clock on the picosecond grid
  initial begin : core_clock
    real high_ns;
    real low_ns;
    wait (settings_ready);
    high_ns = $rtoi(core_period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = core_period_ns - high_ns;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // Ring clock, asynchronous to the core; held low while stopped
  initial begin : ring_clock
    #(RING_PHASE_NS);
    forever begin
      ring_clk = ring_clock_running;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  // The ring domain runs on scan_clk0 in test mode, and so does the chip's ring around it
  assign ring_domain_clock = test_mode ? scan_clock[0] : ring_clk;

  // Scan clocks, one cycle at a time while scan_mode asks for them: staggered phases in shift, aligned in
  // capture. A cycle ends with every scan clock low.
  // A zero delay would hide the clock change from Verilator's scheduler, so none is taken
  task automatic wait_until(input real time_ns);
    if (time_ns > $realtime) #(time_ns - $realtime);
  endtask

  task automatic scan_cycle(input bit staggered);
    real start;
    real step;
    start = $realtime;
    step = staggered ? SCAN_PHASE_STEP_NS : 0.0;
    for (int phase = 0; phase < SCAN_PHASES; phase++) begin
      wait_until(start + phase * step);
      scan_clock[phase] = 1'b1;
    end
    wait_until(start + SCAN_PHASES * SCAN_PHASE_STEP_NS);
    if (staggered) begin
      scan_state = random_step(scan_state);
      scan_in = scan_state[SCAN_CHAINS-1:0];
    end
    for (int phase = 0; phase < SCAN_PHASES; phase++) begin
      wait_until(start + SCAN_PERIOD_NS / 2.0 + phase * step);
      scan_clock[phase] = 1'b0;
    end
    wait_until(start + SCAN_PERIOD_NS);
  endtask

  initial begin : scan_clocks
    forever begin
      wait (scan_mode != SCAN_OFF);
      scan_cycle(scan_mode == SCAN_SHIFT);
      scan_cycles_left--;
      if (scan_cycles_left <= 0) scan_mode = SCAN_OFF;
    end
  end

  // Shift needs scan_en high at every scan clock edge
  for (genvar phase = 0; phase < SCAN_PHASES; phase++) begin : scan_enable_check
    always @(posedge scan_clock[phase]) begin
      if (shifting) begin
        assert (scan_en === 1'b1)
        else $error("scan_en low at a shift edge of scan_clk%0d", phase);
      end
    end
  end

  // Outside test mode scan_en stays low, so no SI pin captures: the
  // functional constraints take the scan inputs as false paths
  always @(posedge clk) begin
    if (!test_mode) begin
      assert (scan_en === 1'b0)
      else $error("scan_en high at a functional edge of clk");
    end
  end

  bcg_cluster dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_clk0(scan_clock[0]),
    .scan_clk1(scan_clock[1]),
    .scan_clk2(scan_clock[2]),
    .scan_clk3(scan_clock[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .halo_n0_tx_data(halo_tx_data[0]),
    .halo_n0_tx_valid(halo_tx_valid[0]),
    .halo_n0_tx_credit(halo_tx_credit[0]),
    .halo_n0_rx_data(halo_rx_data[0]),
    .halo_n0_rx_valid(halo_rx_valid[0]),
    .halo_n0_rx_credit(halo_rx_credit[0]),
    .halo_n1_tx_data(halo_tx_data[1]),
    .halo_n1_tx_valid(halo_tx_valid[1]),
    .halo_n1_tx_credit(halo_tx_credit[1]),
    .halo_n1_rx_data(halo_rx_data[1]),
    .halo_n1_rx_valid(halo_rx_valid[1]),
    .halo_n1_rx_credit(halo_rx_credit[1]),
    .halo_n2_tx_data(halo_tx_data[2]),
    .halo_n2_tx_valid(halo_tx_valid[2]),
    .halo_n2_tx_credit(halo_tx_credit[2]),
    .halo_n2_rx_data(halo_rx_data[2]),
    .halo_n2_rx_valid(halo_rx_valid[2]),
    .halo_n2_rx_credit(halo_rx_credit[2]),
    .halo_n3_tx_data(halo_tx_data[3]),
    .halo_n3_tx_valid(halo_tx_valid[3]),
    .halo_n3_tx_credit(halo_tx_credit[3]),
    .halo_n3_rx_data(halo_rx_data[3]),
    .halo_n3_rx_valid(halo_rx_valid[3]),
    .halo_n3_rx_credit(halo_rx_credit[3]),
    .halo_s0_tx_data(halo_tx_data[4]),
    .halo_s0_tx_valid(halo_tx_valid[4]),
    .halo_s0_tx_credit(halo_tx_credit[4]),
    .halo_s0_rx_data(halo_rx_data[4]),
    .halo_s0_rx_valid(halo_rx_valid[4]),
    .halo_s0_rx_credit(halo_rx_credit[4]),
    .halo_s1_tx_data(halo_tx_data[5]),
    .halo_s1_tx_valid(halo_tx_valid[5]),
    .halo_s1_tx_credit(halo_tx_credit[5]),
    .halo_s1_rx_data(halo_rx_data[5]),
    .halo_s1_rx_valid(halo_rx_valid[5]),
    .halo_s1_rx_credit(halo_rx_credit[5]),
    .halo_s2_tx_data(halo_tx_data[6]),
    .halo_s2_tx_valid(halo_tx_valid[6]),
    .halo_s2_tx_credit(halo_tx_credit[6]),
    .halo_s2_rx_data(halo_rx_data[6]),
    .halo_s2_rx_valid(halo_rx_valid[6]),
    .halo_s2_rx_credit(halo_rx_credit[6]),
    .halo_s3_tx_data(halo_tx_data[7]),
    .halo_s3_tx_valid(halo_tx_valid[7]),
    .halo_s3_tx_credit(halo_tx_credit[7]),
    .halo_s3_rx_data(halo_rx_data[7]),
    .halo_s3_rx_valid(halo_rx_valid[7]),
    .halo_s3_rx_credit(halo_rx_credit[7]),
    .halo_w0_tx_data(halo_tx_data[8]),
    .halo_w0_tx_valid(halo_tx_valid[8]),
    .halo_w0_tx_credit(halo_tx_credit[8]),
    .halo_w0_rx_data(halo_rx_data[8]),
    .halo_w0_rx_valid(halo_rx_valid[8]),
    .halo_w0_rx_credit(halo_rx_credit[8]),
    .halo_w1_tx_data(halo_tx_data[9]),
    .halo_w1_tx_valid(halo_tx_valid[9]),
    .halo_w1_tx_credit(halo_tx_credit[9]),
    .halo_w1_rx_data(halo_rx_data[9]),
    .halo_w1_rx_valid(halo_rx_valid[9]),
    .halo_w1_rx_credit(halo_rx_credit[9]),
    .halo_e0_tx_data(halo_tx_data[10]),
    .halo_e0_tx_valid(halo_tx_valid[10]),
    .halo_e0_tx_credit(halo_tx_credit[10]),
    .halo_e0_rx_data(halo_rx_data[10]),
    .halo_e0_rx_valid(halo_rx_valid[10]),
    .halo_e0_rx_credit(halo_rx_credit[10]),
    .halo_e1_tx_data(halo_tx_data[11]),
    .halo_e1_tx_valid(halo_tx_valid[11]),
    .halo_e1_tx_credit(halo_tx_credit[11]),
    .halo_e1_rx_data(halo_rx_data[11]),
    .halo_e1_rx_valid(halo_rx_valid[11]),
    .halo_e1_rx_credit(halo_rx_credit[11]),
    .row0_in_data(chain_in_data[0]),
    .row0_in_valid(chain_in_valid[0]),
    .row0_in_ready(chain_in_ready[0]),
    .row1_in_data(chain_in_data[1]),
    .row1_in_valid(chain_in_valid[1]),
    .row1_in_ready(chain_in_ready[1]),
    .row0_out_data(chain_out_data[0]),
    .row0_out_valid(chain_out_valid[0]),
    .row0_out_ready(chain_out_ready[0]),
    .row1_out_data(chain_out_data[1]),
    .row1_out_valid(chain_out_valid[1]),
    .row1_out_ready(chain_out_ready[1]),
    .col0_in_data(chain_in_data[2]),
    .col0_in_valid(chain_in_valid[2]),
    .col0_in_ready(chain_in_ready[2]),
    .col1_in_data(chain_in_data[3]),
    .col1_in_valid(chain_in_valid[3]),
    .col1_in_ready(chain_in_ready[3]),
    .col2_in_data(chain_in_data[4]),
    .col2_in_valid(chain_in_valid[4]),
    .col2_in_ready(chain_in_ready[4]),
    .col3_in_data(chain_in_data[5]),
    .col3_in_valid(chain_in_valid[5]),
    .col3_in_ready(chain_in_ready[5]),
    .col0_out_data(chain_out_data[2]),
    .col0_out_valid(chain_out_valid[2]),
    .col0_out_ready(chain_out_ready[2]),
    .col1_out_data(chain_out_data[3]),
    .col1_out_valid(chain_out_valid[3]),
    .col1_out_ready(chain_out_ready[3]),
    .col2_out_data(chain_out_data[4]),
    .col2_out_valid(chain_out_valid[4]),
    .col2_out_ready(chain_out_ready[4]),
    .col3_out_data(chain_out_data[5]),
    .col3_out_valid(chain_out_valid[5]),
    .col3_out_ready(chain_out_ready[5]),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid)
  );

  // Chip model around the cluster
  bench_ring_master u_ring (
    .ring_clk(ring_domain_clock),
    .ring_rst_n(ring_rst_n),
    .active(ring_active),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid)
  );

  bench_stream_source u_source (
    .clk(clk),
    .active(agents_active),
    .rst_n(rst_n),
    .outputs_idle(outputs_idle),
    .seed(seed),
    .stream(SOURCE_STREAM),
    .gap_percent(stream_gap_percent),
    .tdata(s_axis_tdata),
    .tvalid(s_axis_tvalid),
    .tlast(s_axis_tlast),
    .tready(s_axis_tready),
    .accepted(load_accepted)
  );

  bench_stream_sink u_sink (
    .clk(clk),
    .cycle(core_cycle),
    .active(agents_active),
    .rst_n(rst_n),
    .reset_span(reset_span),
    .outputs_idle(outputs_idle),
    .seed(seed),
    .stream(SINK_STREAM),
    .gap_percent(unload_gap_percent),
    .tdata(m_axis_tdata),
    .tvalid(m_axis_tvalid),
    .tlast(m_axis_tlast),
    .tready(m_axis_tready),
    .count(unload_count)
  );

  for (genvar ring = 0; ring < CHAIN_RINGS; ring++) begin : chain
    bench_chain_loop u_loop (
      .clk(clk),
      .cycle(core_cycle),
      .active(agents_active),
      .rst_n(rst_n),
      .reset_span(reset_span),
      .outputs_idle(outputs_idle),
      .stray_enable(stray_enable),
      .seed(seed),
      .stream(CHAIN_STREAM + ring),
      .return_cycles(chain_return_cycles),
      .return_jitter(chain_return_jitter),
      .ready_gap_percent(chain_gap_percent),
      .head_mode(chain_head_mode[ring]),
      .open_allreduces(ring < RING_COL0 ? row_head_allreduces : rows_done),
      .hold_token(chain_hold_token[ring]),
      .hold_cycles(EXIT_HOLD_CYCLES),
      .out_data(chain_out_data[ring]),
      .out_valid(chain_out_valid[ring]),
      .out_ready(chain_out_ready[ring]),
      .in_data(chain_in_data[ring]),
      .in_valid(chain_in_valid[ring]),
      .in_ready(chain_in_ready[ring]),
      .out_count(chain_out_count[ring]),
      .in_count(chain_in_count[ring]),
      .holding(chain_holding[ring])
    );
  end

  // Port p sends to its wrap-around partner: n(c) and s(c), w0 and e0, w1 and e1
  for (genvar port = 0; port < HALO_PORTS; port++) begin : halo
    localparam int PARTNER = (port < PORT_S0) ? port + PORT_S0 :
                             (port < PORT_W0) ? port - PORT_S0 :
                             (port < PORT_E0) ? port + (PORT_E0 - PORT_W0) : port - (PORT_E0 - PORT_W0);
    bench_halo_link u_link (
      .clk(clk),
      .cycle(core_cycle),
      .active(agents_active),
      .reset_span(reset_span),
      .outputs_idle(outputs_idle),
      .inputs_ignored(inputs_ignored),
      .wrap(halo_wrap),
      .stray_enable(stray_enable),
      .seed(seed),
      .stream(HALO_STREAM + port),
      .data_delay_max(halo_data_delay_max),
      .credit_delay_max(halo_credit_delay_max),
      .credit_stall_percent(halo_stall_percent),
      .tx_data(halo_tx_data[port]),
      .tx_valid(halo_tx_valid[port]),
      .tx_credit(halo_tx_credit[port]),
      .rx_data(halo_rx_data[PARTNER]),
      .rx_valid(halo_rx_valid[PARTNER]),
      .rx_credit(halo_rx_credit[PARTNER]),
      .values_passed(halo_values[port])
    );
  end

  // Watchdog
  initial begin : watchdog
    forever begin
      #(WATCHDOG_TICK_NS);
      if (watchdog_ns > 0.0 && $realtime > watchdog_ns) begin
        fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
        finish_bench();
      end
    end
  end

  task automatic finish_bench();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", error_count, test_name);
    end
    $finish;
  endtask

  task automatic extend_watchdog(input longint cycles);
    real limit;
    limit = $realtime + cycles * core_period_ns;
    if (limit > watchdog_ns) watchdog_ns = limit;
  endtask

  // Steps of the two domains; the bench changes its controls just after an edge
  task automatic core_step();
    @(posedge clk);
    #(CONTROL_SKEW_NS);
  endtask

  task automatic core_wait(input int cycles);
    repeat (cycles) core_step();
  endtask

  task automatic ring_step();
    @(posedge ring_domain_clock);
    #(CONTROL_SKEW_NS);
  endtask

  task automatic begin_core_reset();
    core_step();
    rst_n = 1'b0;
  endtask

  task automatic end_core_reset();
    core_step();
    rst_n = 1'b1;
  endtask

  task automatic core_reset(input int cycles);
    begin_core_reset();
    core_wait(cycles);
    end_core_reset();
  endtask

  // Register ring helpers
  task automatic ring_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    u_ring.read(address, value);
    if (value !== expected) fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
  endtask

  task automatic wait_write_outcome(output logic [31:0] outcome);
    int polls;
    polls = 0;
    outcome = WRITE_PENDING;
    while (outcome == WRITE_PENDING && polls < POLL_LIMIT) begin
      u_ring.read(REG_WSTATUS, outcome);
      polls++;
    end
    if (outcome != WRITE_DONE && outcome != WRITE_REFUSED) begin
      fail($sformatf("WSTATUS reads %0d after a crossing write", outcome));
    end
  endtask

  task automatic crossing_write(input logic [7:0] address, input logic [31:0] data, input logic [31:0] expected,
                                input string what);
    logic [31:0] answer;
    logic [31:0] outcome;
    u_ring.write(address, data, answer);
    if (answer != ANSWER_ACCEPTED) begin
      fail($sformatf("%s: ring write to %h answered %0d", what, address, answer));
      return;
    end
    wait_write_outcome(outcome);
    if (outcome != expected) fail($sformatf("%s: WSTATUS %0d, expected %0d", what, outcome, expected));
  endtask

  // A read right after a short core reset can still return a copy made before it, so the copies are given
  // time to pass the reset first
  task automatic wait_core_ready(input string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    status = '0;
    u_ring.wait_cycles(COPY_SETTLE_RING_CYCLES);
    while (!status[STATUS_CORE_READY_BIT] && polls < POLL_LIMIT) begin
      u_ring.read(REG_STATUS, status);
      polls++;
    end
    if (!status[STATUS_CORE_READY_BIT]) fail($sformatf("%s: STATUS never showed core ready", what));
    status[STATUS_STREAM_BUSY_BIT] = 1'b0;
    if (status != IDLE_STATUS) fail($sformatf("%s: STATUS %h, not idle with no iterations", what, status));
  endtask

  // Both domains from reset; every interface is offered an access in the first cycle after each reset
  task automatic power_up();
    begin_core_reset();
    ring_step();
    ring_rst_n = 1'b0;
    u_ring.wait_cycles(POWER_UP_RING_CYCLES);
    ring_step();
    ring_rst_n = 1'b1;
    ring_expect(REG_ID, ID_VALUE, "read in the first ring cycle after the ring reset");
    end_core_reset();
    wait_core_ready("power-up");
  endtask

  // Load stream helpers
  function automatic logic [63:0] pattern_word(input int pattern, input int tile, input int word);
    logic [31:0] low;
    logic [31:0] high;
    low = seed_for(pattern, tile * VECTOR_MEMORY_WORDS + word);
    high = random_step(low);
    return {high, low};
  endfunction

  function automatic logic [127:0] pattern_beat(input int pattern, input int tile, input int beat);
    return {pattern_word(pattern, tile, 2 * beat + 1), pattern_word(pattern, tile, 2 * beat)};
  endfunction

  task automatic push_header(input logic [7:0] tile_mask, input logic [2:0] target, input logic [5:0] address,
                             input logic [7:0] opcode);
    u_source.push(load_header(tile_mask, target, address, opcode), 1'b0);
  endtask

  // Beats first to first + count - 1 of a pattern; the last of them ends the packet if asked
  task automatic push_beats(input int pattern, input int tile, input int first, input int count, input bit ends);
    for (int beat = first; beat < first + count; beat++) begin
      u_source.push(pattern_beat(pattern, tile, beat), ends && beat == first + count - 1);
    end
  endtask

  task automatic push_x_packet(input int pattern, input int tile);
    push_header(8'(1 << tile), TARGET_VECTOR2, 6'd0, LOAD_OPCODE);
    push_beats(pattern, tile, 0, X_BEATS_PER_TILE, 1'b1);
    for (int beat = 0; beat < X_BEATS_PER_TILE; beat++) begin
      expected_x[tile * X_BEATS_PER_TILE + beat] = pattern_beat(pattern, tile, beat);
    end
  endtask

  task automatic set_expected_word(input int tile, input int word, input logic [63:0] value);
    expected_x[tile * X_BEATS_PER_TILE + word / VECTOR_WORDS_PER_BEAT][64 * (word % VECTOR_WORDS_PER_BEAT) +: 64] = value;
  endtask

  task automatic push_x_pattern(input int pattern);
    for (int tile = 0; tile < TILES; tile++) push_x_packet(pattern, tile);
  endtask

  task automatic wait_load_done(input string what);
    longint start;
    longint limit;
    start = core_cycle;
    limit = u_source.pending() * LOAD_CYCLES_PER_BEAT + LOAD_SLACK_CYCLES;
    while (u_source.pending() > 0 || s_axis_tvalid) begin
      core_step();
      if (core_cycle - start > limit) begin
        fail($sformatf("%s: load stream stalled with %0d beats left", what, u_source.pending()));
        return;
      end
    end
  endtask

  // Unload and compare every beat with expected_x. A load packet sent behind UNLOAD (into p and t) must wait
  // until the last beat has left.
  task automatic unload_and_compare(input string what, input bit check_nan, input bit hold_packet = 1'b0);
    longint start;
    int mismatches;
    int accepted_before;
    u_sink.clear();
    crossing_write(REG_CTRL, CTRL_UNLOAD, WRITE_DONE, {what, ": UNLOAD"});
    start = core_cycle;
    accepted_before = load_accepted;
    if (hold_packet) begin
      push_header(ALL_TILES, TARGET_VECTOR1, 6'd0, LOAD_OPCODE);
      push_beats(PATTERN_HELD, 0, 0, X_BEATS_PER_TILE, 1'b1);
    end
    while (unload_count < UNLOAD_BEATS && core_cycle - start < UNLOAD_TIMEOUT_CYCLES) begin
      core_step();
      if (load_accepted != accepted_before && unload_count < UNLOAD_BEATS) begin
        fail($sformatf("%s: load beat taken during the unload, after %0d beats", what, unload_count));
        accepted_before = load_accepted;
      end
    end
    if (hold_packet) wait_load_done({what, ": packet held behind UNLOAD"});
    core_wait(UNLOAD_TAIL_CYCLES);
    if (unload_count != UNLOAD_BEATS) begin
      fail($sformatf("%s: unload gave %0d beats, expected %0d", what, unload_count, UNLOAD_BEATS));
    end
    mismatches = 0;
    for (int beat = 0; beat < UNLOAD_BEATS && beat < unload_count; beat++) begin
      logic [127:0] data;
      data = u_sink.beat_data[beat];
      if (data !== expected_x[beat]) begin
        mismatches++;
        if (mismatches <= MAX_REPORTED_ERRORS / 4) begin
          fail($sformatf("%s: x beat %0d (tile %0d) is %h, expected %h", what, beat, beat / X_BEATS_PER_TILE, data,
                         expected_x[beat]));
        end
      end
      if (u_sink.beat_last[beat] != (beat == UNLOAD_BEATS - 1)) begin
        fail($sformatf("%s: tlast %0b on unload beat %0d", what, u_sink.beat_last[beat], beat));
      end
      if (check_nan) begin
        for (int lane = 0; lane < VALUES_PER_BEAT; lane++) begin
          if (is_nan(data[32 * lane +: 32])) fail($sformatf("%s: x beat %0d lane %0d is a NaN", what, beat, lane));
        end
      end
    end
    if (mismatches > 0) fail($sformatf("%s: %0d of %0d x beats differ", what, mismatches, UNLOAD_BEATS));
    wait_stream_idle(what);
  endtask

  task automatic wait_stream_idle(input string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    u_ring.read(REG_STATUS, status);
    while (status[STATUS_STREAM_BUSY_BIT] && polls < POLL_LIMIT) begin
      u_ring.read(REG_STATUS, status);
      polls++;
    end
    if (status[STATUS_STREAM_BUSY_BIT]) fail($sformatf("%s: STATUS keeps the stream busy", what));
  endtask

  // Case files
  // A two-state simulator has no X to mark unread entries, so every file is read twice: into zeros, and over
  // all ones into file_check. Entries that the file filled agree between the two.
  task automatic read_again(input string file);
    for (int i = 0; i < MAX_LOAD_BEATS; i++) file_check[i] = '1;
    $readmemh(file, file_check);
  endtask

  task automatic read_case(input string name, output bit ok);
    string folder;
    int count;
    folder = {case_folder, "/", name, "/"};
    ok = 1'b1;

    for (int i = 0; i < SUMMARY_WORDS; i++) case_summary[i] = '0;
    $readmemh({folder, "summary.hex"}, case_summary);
    read_again({folder, "summary.hex"});
    for (int i = 0; i < SUMMARY_WORDS; i++) ok &= case_summary[i] == file_check[i][31:0];
    if (!ok) begin
      fail($sformatf("case %s: %ssummary.hex is missing or short", name, folder));
      return;
    end
    if (case_summary[SUMMARY_LOAD_BEATS] > MAX_LOAD_BEATS || case_summary[SUMMARY_RING_WRITES] > MAX_RING_WRITES) begin
      fail($sformatf("case %s: more load beats or ring writes than the bench holds", name));
      ok = 1'b0;
      return;
    end

    for (int i = 0; i < MAX_LOAD_BEATS; i++) case_load[i] = '0;
    $readmemh({folder, "load.hex"}, case_load);
    read_again({folder, "load.hex"});
    count = 0;
    while (count < MAX_LOAD_BEATS && case_load[count] == file_check[count]) count++;
    if (count != case_summary[SUMMARY_LOAD_BEATS]) begin
      fail($sformatf("case %s: load.hex has %0d beats, summary.hex says %0d", name, count,
                     case_summary[SUMMARY_LOAD_BEATS]));
      ok = 1'b0;
    end

    for (int i = 0; i < MAX_RING_WRITES; i++) case_ring[i] = '0;
    count = 0;
    if (case_summary[SUMMARY_RING_WRITES] > 0) begin
      $readmemh({folder, "ring.hex"}, case_ring);
      read_again({folder, "ring.hex"});
      while (count < MAX_RING_WRITES && case_ring[count] == file_check[count][39:0]) count++;
    end
    if (count != case_summary[SUMMARY_RING_WRITES]) begin
      fail($sformatf("case %s: ring.hex has %0d writes, summary.hex says %0d", name, count,
                     case_summary[SUMMARY_RING_WRITES]));
      ok = 1'b0;
    end

    for (int i = 0; i < UNLOAD_BEATS; i++) case_x[i] = '0;
    $readmemh({folder, "x.hex"}, case_x);
    read_again({folder, "x.hex"});
    count = 0;
    while (count < UNLOAD_BEATS && case_x[count] == file_check[count][127:0]) count++;
    if (count != UNLOAD_BEATS) begin
      fail($sformatf("case %s: x.hex has %0d beats, not %0d", name, count, UNLOAD_BEATS));
      ok = 1'b0;
    end
    for (int i = 0; i < UNLOAD_BEATS; i++) begin
      for (int lane = 0; lane < VALUES_PER_BEAT; lane++) begin
        if (is_nan(case_x[i][32 * lane +: 32])) begin
          fail($sformatf("case %s: the expected x holds a NaN in beat %0d", name, i));
          ok = 1'b0;
        end
      end
    end

    for (int i = 0; i < MAX_SUMS; i++) case_sums[i] = '0;
    $readmemh({folder, "sums.hex"}, case_sums);
    read_again({folder, "sums.hex"});
    case_sum_count = 0;
    while (case_sum_count < MAX_SUMS && case_sums[case_sum_count] == file_check[case_sum_count][31:0]) begin
      case_sum_count++;
    end
    if (case_sum_count == 0) begin
      fail($sformatf("case %s: sums.hex is missing or empty", name));
      ok = 1'b0;
    end

    for (int i = 0; i < MAX_SUMS; i++) begin
      case_tokens[i] = '0;
      token_check[i] = '1;
    end
    $readmemh({folder, "chains.hex"}, case_tokens);
    $readmemh({folder, "chains.hex"}, token_check);
    count = 0;
    while (count < MAX_SUMS && case_tokens[count] == token_check[count]) count++;
    if (count != case_sum_count) begin
      fail($sformatf("case %s: chains.hex has %0d allreduces, sums.hex %0d", name, count, case_sum_count));
      ok = 1'b0;
    end

    // The last iteration ran sweeps A, B and C when an OMEGA follows the last BETA
    for (int i = 0; i < MAX_BROADCASTS; i++) case_broadcasts[i] = '0;
    $readmemh({folder, "broadcasts.hex"}, case_broadcasts);
    read_again({folder, "broadcasts.hex"});
    count = 0;
    case_whole_iteration = 1'b0;
    while (count < MAX_BROADCASTS && case_broadcasts[count] == file_check[count][35:0]) begin
      if (case_broadcasts[count][BROADCAST_KIND_LSB +: 4] == KIND_BETA) case_whole_iteration = 1'b0;
      if (case_broadcasts[count][BROADCAST_KIND_LSB +: 4] == KIND_OMEGA) case_whole_iteration = 1'b1;
      count++;
    end
    if (count == 0) begin
      fail($sformatf("case %s: broadcasts.hex is missing or empty", name));
      ok = 1'b0;
    end
  endtask

  task automatic load_case();
    for (int i = 0; i < case_summary[SUMMARY_LOAD_BEATS]; i++) begin
      u_source.push(case_load[i][127:0], case_load[i][LOAD_LAST_BIT]);
    end
    wait_load_done({"case ", case_name});
  endtask

  // A setting that reads done must read back at once
  task automatic write_setting(input logic [7:0] address, input logic [31:0] data, input string what);
    crossing_write(address, data, WRITE_DONE, what);
    ring_expect(address, data, {what, " read back after done"});
  endtask

  // Every setting is written, so that one case's settings never reach the next. MISSING follows the bench's
  // halo ends, and the bench plays the head of every ring that HEADS gives no head in the cluster. A row head
  // of the bench starts each of the case's allreduces once the one before is absorbed, and a column head once
  // both rows have finished theirs.
  task automatic configure_case();
    logic [31:0] heads;
    for (int i = 0; i < case_summary[SUMMARY_RING_WRITES]; i++) begin
      if (case_ring[i][39:32] == REG_MISSING && case_ring[i][31:0] != bench_missing) begin
        fail($sformatf("case %s: MISSING %h, but the run's halo ends give %h", case_name, case_ring[i][31:0],
                       bench_missing));
      end
    end
    heads = case_setting(REG_HEADS, HEADS_RESET);
    write_setting(REG_MISSING, bench_missing, "MISSING");
    write_setting(REG_TOL2, case_setting(REG_TOL2, TOL2_RESET), "TOL2");
    write_setting(REG_MAXITER, case_setting(REG_MAXITER, MAXITER_RESET), "MAXITER");
    write_setting(REG_HEADS, heads, "HEADS");
    for (int ring = 0; ring < CHAIN_RINGS; ring++) begin
      logic [1:0] ends;
      if (ring < RING_COL0) begin
        ends[0] = |heads[ROW_TILES * ring +: ROW_TILES];
        ends[1] = ends[0];
      end else begin
        ends[0] = heads[COLUMN_HEAD_LSB + TILES - 1 - (ring - RING_COL0)];
        ends[1] = heads[COLUMN_HEAD_LSB + ring - RING_COL0];
      end
      chain_head_mode[ring] = ends == 2'b00;
    end
    row_head_allreduces = case_sum_count;
  endtask

  function automatic logic [31:0] case_setting(input logic [7:0] address, input logic [31:0] otherwise);
    logic [31:0] value;
    value = otherwise;
    for (int i = 0; i < case_summary[SUMMARY_RING_WRITES]; i++) begin
      if (case_ring[i][39:32] == address) value = case_ring[i][31:0];
    end
    return value;
  endfunction

  task automatic start_solve();
    clear_logs();
    crossing_write(REG_CTRL, CTRL_START, WRITE_DONE, "START");
  endtask

  task automatic clear_logs();
    for (int ring = 0; ring < CHAIN_RINGS; ring++) clear_chain_log(ring);
    for (int port = 0; port < HALO_PORTS; port++) halo_values_at_start[port] = halo_values[port];
  endtask

  task automatic clear_chain_log(input int ring);
    case (ring)
      0: chain[0].u_loop.clear_log();
      1: chain[1].u_loop.clear_log();
      2: chain[2].u_loop.clear_log();
      3: chain[3].u_loop.clear_log();
      4: chain[4].u_loop.clear_log();
      default: chain[5].u_loop.clear_log();
    endcase
  endtask

  function automatic logic [31:0] chain_out_value(input int ring, input int token);
    case (ring)
      0: return chain[0].u_loop.out_value[token];
      1: return chain[1].u_loop.out_value[token];
      2: return chain[2].u_loop.out_value[token];
      3: return chain[3].u_loop.out_value[token];
      4: return chain[4].u_loop.out_value[token];
      default: return chain[5].u_loop.out_value[token];
    endcase
  endfunction

  // The second token of every allreduce leaving col0_out is its global sum, and every token leaving every
  // row and column port is the model's: the reduce lap's partial sum, then the broadcast total.
  task automatic check_sums(input string what);
    int mismatches;
    for (int ring = 0; ring < CHAIN_RINGS; ring++) begin
      if (chain_out_count[ring] != TOKENS_PER_ALLREDUCE * case_sum_count) begin
        fail($sformatf("%s: %0d tokens left chain port %0d, expected %0d for %0d allreduces", what,
                       chain_out_count[ring], ring, TOKENS_PER_ALLREDUCE * case_sum_count, case_sum_count));
      end
    end
    mismatches = 0;
    for (int sum = 0; sum < case_sum_count && TOKENS_PER_ALLREDUCE * sum + 1 < chain_out_count[RING_COL0]; sum++) begin
      logic [31:0] value;
      value = chain[RING_COL0].u_loop.out_value[TOKENS_PER_ALLREDUCE * sum + 1];
      if (value !== case_sums[sum]) begin
        mismatches++;
        if (mismatches <= MAX_REPORTED_ERRORS / 4) begin
          fail($sformatf("%s: allreduce %0d has global sum %h, expected %h", what, sum, value, case_sums[sum]));
        end
      end
    end
    for (int sum = 0; sum < case_sum_count; sum++) begin
      for (int ring = 0; ring < CHAIN_RINGS; ring++) begin
        for (int lap = 0; lap < TOKENS_PER_ALLREDUCE; lap++) begin
          int token;
          logic [31:0] expected;
          token = TOKENS_PER_ALLREDUCE * sum + lap;
          expected = case_tokens[sum][TOKEN_LINE_BITS - 1 - 32 * (TOKENS_PER_ALLREDUCE * ring + lap) -: 32];
          if (token < chain_out_count[ring] && chain_out_value(ring, token) !== expected) begin
            mismatches++;
            if (mismatches <= MAX_REPORTED_ERRORS / 4) begin
              fail($sformatf("%s: allreduce %0d, chain port %0d, %s token %h, expected %h", what, sum, ring,
                             lap == 0 ? "reduce" : "broadcast", chain_out_value(ring, token), expected));
            end
          end
        end
      end
    end
  endtask

  // Poll STATUS until the state is final; it is never idle after a START
  task automatic wait_final(output logic [31:0] status, input longint budget_cycles);
    longint start;
    start = core_cycle;
    status = '0;
    forever begin
      u_ring.read(REG_STATUS, status);
      if (is_final_state(status[2:0])) break;
      if (status[2:0] != STATE_BUSY) begin
        fail($sformatf("STATUS state %0d while a solve should run", status[2:0]));
        break;
      end
      if (core_cycle - start > budget_cycles) begin
        fail($sformatf("solve still busy after %0d cycles", core_cycle - start));
        break;
      end
      u_ring.wait_cycles(SOLVE_POLL_GAP_RING_CYCLES);
    end
  endtask

  task automatic check_final(input logic [31:0] status, input string what);
    logic [2:0] state;
    logic [15:0] iterations;
    state = case_summary[SUMMARY_STATE][2:0];
    iterations = case_summary[SUMMARY_ITERATIONS][15:0];
    if (status[2:0] != state) fail($sformatf("%s: final state %0d, expected %0d", what, status[2:0], state));
    if (status[STATUS_ITERATIONS_LSB +: 16] != iterations) begin
      fail($sformatf("%s: %0d iterations, expected %0d", what, status[STATUS_ITERATIONS_LSB +: 16], iterations));
    end
    if (!status[STATUS_CORE_READY_BIT]) fail($sformatf("%s: core ready low after the solve", what));
    note($sformatf("%s: state %0d after %0d iterations", what, status[2:0], status[STATUS_ITERATIONS_LSB +: 16]));
    check_issue(what);
  endtask

  // ISSUE is tile 0's last A, B and C from first to last issue. Only the halo links stall a sweep, and with
  // the cluster's edges missing every value comes from a neighbour in step, so each slot issues at once.
  // Wrapped links pass through the bench's delays, where stalls only add. A solve whose last iteration ended
  // before sweep C leaves ISSUE to sweeps of an older iteration, which the specification does not pin down.
  // The copy is read after the settling time, so that it was made after the final state.
  task automatic check_issue(input string what);
    logic [31:0] issue;
    if (!case_whole_iteration) return;
    u_ring.wait_cycles(COPY_SETTLE_RING_CYCLES);
    u_ring.read(REG_ISSUE, issue);
    note($sformatf("%s: ISSUE %0d", what, issue));
    if (halo_wrap) begin
      if (issue < ISSUE_CYCLES || issue > 32'hFFFF) begin
        fail($sformatf("%s: ISSUE reads %0d, expected at least %0d", what, issue, ISSUE_CYCLES));
      end
    end else if (issue != ISSUE_CYCLES) begin
      fail($sformatf("%s: ISSUE reads %0d, expected %0d", what, issue, ISSUE_CYCLES));
    end
  endtask

  function automatic longint solve_budget();
    return BASE_BUDGET_CYCLES + (longint'(case_summary[SUMMARY_ITERATIONS]) + 1) * ITERATION_BUDGET_CYCLES;
  endfunction

  task automatic solve_and_check(input string what);
    logic [31:0] status;
    load_case();
    configure_case();
    start_solve();
    wait_final(status, solve_budget());
    check_final(status, what);
    check_sums(what);
    for (int i = 0; i < UNLOAD_BEATS; i++) expected_x[i] = case_x[i];
    unload_and_compare(what, 1'b1);
  endtask

  task automatic prepare_case(output bit ok);
    read_case(case_name, ok);
    if (ok) extend_watchdog(2 * solve_budget() + case_summary[SUMMARY_LOAD_BEATS] * LOAD_CYCLES_PER_BEAT);
  endtask

  // Runs
  task automatic configure_run();
    bench_missing = edge_missing();
    case (test_name)
      "zero_rhs": begin
        stream_gap_percent = 30;
        unload_gap_percent = 30;
        chain_return_jitter = 3;
      end
      "diag2": chain_return_cycles = 5;
      "breakdown": begin
        stream_gap_percent = 20;
        unload_gap_percent = 50;
      end
      "omega_zero": chain_gap_percent = 20;
      "limit": chain_return_jitter = 6;
      "periodic": begin
        halo_wrap = 1'b1;
        bench_missing = '0;
        halo_data_delay_max = 6;
        halo_credit_delay_max = 10;
        halo_stall_percent = 5;
        chain_return_cycles = 3;
        chain_return_jitter = 8;
        chain_gap_percent = 30;
        stream_gap_percent = 40;
        unload_gap_percent = 40;
      end
      "reset_core", "reset_ring": begin
        stream_gap_percent = 20;
        unload_gap_percent = 20;
      end
      default: ;
    endcase
  endtask

  function automatic int chain_tokens();
    int tokens;
    tokens = 0;
    for (int ring = 0; ring < CHAIN_RINGS; ring++) tokens += chain_out_count[ring] + chain_in_count[ring];
    return tokens;
  endfunction

  // INIT sends x, and every iteration sends p in sweep A and s in sweep B, over every wrapped link
  task automatic check_halo_counts();
    int expected;
    expected = POINTS * (1 + EXCHANGES_PER_ITERATION * int'(case_summary[SUMMARY_ITERATIONS]));
    for (int port = 0; port < HALO_PORTS; port++) begin
      if (halo_values[port] - halo_values_at_start[port] != expected) begin
        fail($sformatf("halo port %0d sent %0d values, expected %0d", port,
                       halo_values[port] - halo_values_at_start[port], expected));
      end
    end
  endtask

  function automatic bit halo_sending();
    bit any;
    any = 1'b0;
    for (int port = 0; port < HALO_PORTS; port++) any |= halo_tx_valid[port];
    return any;
  endfunction

  // A core reset that lands in the first burst of halo values. INIT starts every tile's links together with
  // eight credits, so each sends eight values in a row; a value shows at the port a cycle after its tile sent
  // it, and the reset acts five edges after it is seen, while every tile is still sending. No value and no
  // credit may leave the cluster from then on. The burst comes before START's write outcome can be read, so
  // it is watched for from the moment the write goes out.
  task automatic reset_in_halo_burst();
    longint start;
    load_case();
    configure_case();
    clear_logs();
    start = core_cycle;
    fork
      crossing_write(REG_CTRL, CTRL_START, WRITE_DONE, "START to be cut in the first halo burst");
      begin
        while (!halo_sending() && core_cycle - start < solve_budget()) core_step();
        if (!halo_sending()) fail("no halo value left the cluster after START");
        begin_core_reset();
        core_wait(CORE_RESET_CYCLES);
        end_core_reset();
      end
    join
    wait_core_ready("after a core reset in the first halo burst");
  endtask

  // A load packet sent right behind START is held until the solve is over; it fills p and t, not x
  task automatic test_solve();
    bit ok;
    logic [31:0] status;
    int accepted_before;
    int tokens_at_accept;
    longint start;
    prepare_case(ok);
    if (!ok) return;
    power_up();
    if (halo_wrap) reset_in_halo_burst();
    load_case();

    // Entries 32 and 33 fall past the end of the microcode and must not wrap onto entries 0 and 1
    push_header(ALL_TILES, TARGET_MICROCODE, PAST_END_ENTRY, LOAD_OPCODE);
    u_source.push({JUMP_TO_HALT, JUMP_TO_HALT, HALT, HALT}, 1'b1);
    wait_load_done("microcode past its end");

    configure_case();
    start_solve();
    accepted_before = load_accepted;
    push_header(ALL_TILES, TARGET_VECTOR1, 6'd0, LOAD_OPCODE);
    push_beats(PATTERN_HELD, 0, 0, X_BEATS_PER_TILE, 1'b1);
    tokens_at_accept = -1;
    fork
      wait_final(status, solve_budget());
      begin
        start = core_cycle;
        while (load_accepted == accepted_before && core_cycle - start < solve_budget()) core_step();
        tokens_at_accept = chain_tokens();
      end
    join
    wait_load_done("packet held behind START");
    if (tokens_at_accept != chain_tokens()) fail("load packet taken while the solve still moved chain tokens");
    check_final(status, {"case ", case_name});
    check_sums({"case ", case_name});
    if (halo_wrap) check_halo_counts();
    for (int i = 0; i < UNLOAD_BEATS; i++) expected_x[i] = case_x[i];
    wait_stream_idle("after the held packet");
    unload_and_compare({"case ", case_name}, 1'b1);
  endtask

  // Column FIGURE_COLUMN's head is played by the bench, so that a reduce lap crosses both of its tiles
  task automatic test_workload();
    bit ok;
    logic [31:0] status;
    logic [31:0] issue;
    int figure_allreduce;
    int row_token;
    int column_token;
    longint lap;
    prepare_case(ok);
    if (!ok) return;
    power_up();
    load_case();
    configure_case();
    start_solve();
    wait_final(status, solve_budget());
    check_final(status, "workload");
    check_sums("workload");
    u_ring.read(REG_ISSUE, issue);
    $display("FIGURE issue_cycles %0d", issue[15:0]);

    // One allreduce of a regular iteration, seen at the chain ports
    figure_allreduce = ALLREDUCES_BEFORE_ITERATIONS + (FIGURE_ITERATION - 1) * ALLREDUCES_PER_ITERATION;
    row_token = TOKENS_PER_ALLREDUCE * figure_allreduce;
    column_token = row_token + 1;
    if (chain_out_count[RING_ROW0] <= row_token || chain_out_count[RING_COL0] <= column_token ||
        chain_in_count[RING_COL0 + FIGURE_COLUMN] <= row_token ||
        chain_out_count[RING_COL0 + FIGURE_COLUMN] <= row_token) begin
      fail($sformatf("workload: too few allreduces for the figures (%0d tokens on row0_out)",
                     chain_out_count[RING_ROW0]));
    end else begin
      $display("FIGURE allreduce_cycles %0d",
               chain[RING_COL0].u_loop.out_cycle[column_token] - chain[RING_ROW0].u_loop.out_cycle[row_token]);
      lap = chain[RING_COL0 + FIGURE_COLUMN].u_loop.out_cycle[row_token] -
            chain[RING_COL0 + FIGURE_COLUMN].u_loop.in_cycle[row_token];
      note($sformatf("column %0d reduce lap %0d cycles, from col%0d_in to col%0d_out", FIGURE_COLUMN, lap,
                     FIGURE_COLUMN, FIGURE_COLUMN));
      $display("FIGURE hop_cycles %0d",
               (lap - longint'(COLUMN_LAP_REGISTERS * LINK_STAGE_CYCLES) + longint'(COLUMN_LAP_TILES) - 1) /
               longint'(COLUMN_LAP_TILES));
      note($sformatf("column 0 turnaround lap %0d cycles, from col0_in to the broadcast leaving col0_out",
                     chain[RING_COL0].u_loop.out_cycle[column_token] - chain[RING_COL0].u_loop.in_cycle[row_token]));
      if (chain_out_count[RING_ROW0] > row_token + TOKENS_PER_ALLREDUCE * ALLREDUCES_PER_ITERATION) begin
        $display("FIGURE iteration_cycles %0d",
                 chain[RING_ROW0].u_loop.out_cycle[row_token + TOKENS_PER_ALLREDUCE * ALLREDUCES_PER_ITERATION] -
                 chain[RING_ROW0].u_loop.out_cycle[row_token]);
      end
      $display("FIGURE power_from_ns %0d", $rtoi(chain[RING_ROW0].u_loop.out_time_ns[row_token]));
      $display("FIGURE power_to_ns %0d",
               $rtoi(chain[RING_COL0].u_loop.out_time_ns[chain_out_count[RING_COL0] - 1]));
    end

    for (int i = 0; i < UNLOAD_BEATS; i++) expected_x[i] = case_x[i];
    unload_and_compare("workload", 1'b1);
  endtask

  // Core reset in mid-load, mid-unload and mid-solve, with the first packet right behind each
  task automatic test_reset_core();
    bit have_case;
    int accepted_before;
    int beats_at_reset;
    longint start;
    logic [31:0] status;
    logic [127:0] cut_unload [UNLOAD_BEATS];

    read_case(case_name, have_case);
    extend_watchdog(BASE_BUDGET_CYCLES);
    if (have_case) extend_watchdog(3 * solve_budget());
    power_up();

    // Mid-load
    push_x_pattern(PATTERN_FIRST);
    wait_load_done("first load");
    accepted_before = load_accepted;
    push_header(ALL_TILES, TARGET_VECTOR2, 6'd0, LOAD_OPCODE);
    push_beats(PATTERN_CUT, 0, 0, X_BEATS_PER_TILE, 1'b1);
    start = core_cycle;
    while (load_accepted < accepted_before + CUT_LOAD_AFTER_BEATS && core_cycle - start < UNLOAD_TIMEOUT_CYCLES) core_step();
    if (load_accepted < accepted_before + CUT_LOAD_AFTER_BEATS) fail("load to be cut never got going");
    begin_core_reset();
    core_wait(CORE_RESET_CYCLES);
    end_core_reset();
    push_x_pattern(PATTERN_AFTER_CUT);
    wait_load_done("first load after a core reset");

    // Packets that must leave no trace: another opcode, another target, words past the end
    push_header(ALL_TILES, TARGET_VECTOR2, 6'd0, OTHER_OPCODE);
    push_beats(PATTERN_DISCARDED, 0, 0, X_BEATS_PER_TILE, 1'b1);
    push_header(ALL_TILES, TARGET_INVALID, 6'd0, LOAD_OPCODE);
    push_beats(PATTERN_DISCARDED, 1, 0, X_BEATS_PER_TILE, 1'b1);
    push_header(ALL_TILES, TARGET_VECTOR2, 6'(VECTOR_MEMORY_WORDS - VECTOR_WORDS_PER_BEAT), LOAD_OPCODE);
    push_beats(PATTERN_DISCARDED, 2, 0, 2, 1'b1);
    push_header(8'h00, TARGET_VECTOR2, 6'd0, LOAD_OPCODE);
    push_beats(PATTERN_DISCARDED, 3, 0, X_BEATS_PER_TILE, 1'b1);
    wait_load_done("discarded packets");

    // A packet from an odd address writes words 1 to 4 of tile 1
    push_header(8'h02, TARGET_VECTOR2, 6'd1, LOAD_OPCODE);
    push_beats(PATTERN_ODD, 1, 0, ODD_PACKET_BEATS, 1'b1);
    for (int word = 0; word < VECTOR_WORDS_PER_BEAT * ODD_PACKET_BEATS; word++) begin
      set_expected_word(1, word + 1, pattern_word(PATTERN_ODD, 1, word));
    end
    wait_load_done("packet from an odd address");
    wait_core_ready("after the mid-load reset");

    // START, UNLOAD and a setting while a load packet is partly received
    push_header(8'h01, TARGET_VECTOR2, 6'd0, LOAD_OPCODE);
    push_beats(PATTERN_PARTIAL, 0, 0, PARTIAL_PACKET_BEATS, 1'b0);
    wait_load_done("start of a partial packet");
    u_ring.wait_cycles(COPY_SETTLE_RING_CYCLES);
    u_ring.read(REG_STATUS, status);
    if (!status[STATUS_STREAM_BUSY_BIT]) fail("STATUS does not show the stream busy inside a load packet");
    crossing_write(REG_CTRL, CTRL_START, WRITE_REFUSED, "START inside a load packet");
    u_ring.read(REG_STATUS, status);
    if (status[2:0] != STATE_IDLE) fail($sformatf("STATUS state %0d after a refused START", status[2:0]));
    crossing_write(REG_CTRL, CTRL_UNLOAD, WRITE_REFUSED, "UNLOAD inside a load packet");
    crossing_write(REG_MAXITER, MAXITER_FIRST, WRITE_REFUSED, "MAXITER inside a load packet");
    ring_expect(REG_MAXITER, MAXITER_RESET, "MAXITER after a refused write");
    push_beats(PATTERN_PARTIAL, 0, PARTIAL_PACKET_BEATS, X_BEATS_PER_TILE - PARTIAL_PACKET_BEATS, 1'b1);
    wait_load_done("end of a partial packet");
    for (int beat = 0; beat < X_BEATS_PER_TILE; beat++) expected_x[beat] = pattern_beat(PATTERN_PARTIAL, 0, beat);
    wait_stream_idle("after a partial packet");
    unload_and_compare("first packet after a core reset in mid-load", 1'b0);

    // Mid-unload
    for (int i = 0; i < UNLOAD_BEATS; i++) cut_unload[i] = expected_x[i];
    u_sink.clear();
    crossing_write(REG_CTRL, CTRL_UNLOAD, WRITE_DONE, "UNLOAD to be cut");
    start = core_cycle;
    while (unload_count < CUT_UNLOAD_AFTER_BEATS && core_cycle - start < UNLOAD_TIMEOUT_CYCLES) core_step();
    begin_core_reset();
    beats_at_reset = unload_count;
    if (beats_at_reset < CUT_UNLOAD_AFTER_BEATS || beats_at_reset >= UNLOAD_BEATS) begin
      fail($sformatf("unload to be cut had %0d beats when the reset came", beats_at_reset));
    end
    core_wait(CORE_RESET_CYCLES);
    end_core_reset();
    push_x_pattern(PATTERN_AFTER_UNLOAD_CUT);
    wait_load_done("first load after a core reset in mid-unload");
    wait_core_ready("after the mid-unload reset");
    if (unload_count != beats_at_reset) begin
      fail($sformatf("unload went on after the core reset: %0d beats, %0d when the reset came", unload_count,
                     beats_at_reset));
    end
    for (int beat = 0; beat < beats_at_reset; beat++) begin
      if (u_sink.beat_data[beat] !== cut_unload[beat]) fail($sformatf("cut unload: beat %0d differs", beat));
    end
    unload_and_compare("unload after a core reset in mid-unload", 1'b0, 1'b1);

    // Mid-solve, with chain tokens in flight
    if (!have_case) return;
    load_case();
    configure_case();
    start_solve();
    start = core_cycle;
    while (chain_out_count[RING_ROW0] < MID_SOLVE_ROW_TOKENS && core_cycle - start < solve_budget()) core_step();
    if (chain_out_count[RING_ROW0] < MID_SOLVE_ROW_TOKENS) fail("solve to be cut never reached its allreduces");
    begin_core_reset();
    core_wait(CORE_RESET_CYCLES);
    end_core_reset();
    wait_core_ready("after the mid-solve reset");
    solve_and_check("solve after a core reset in mid-solve");
  endtask

  // A crossing UNLOAD meets a short core reset at many offsets; DONE allows one unload, REFUSED none
  task automatic reset_meets_write(input int offset, inout int done_count, inout int refused_count);
    logic [31:0] answer;
    logic [31:0] outcome;
    push_x_pattern(PATTERN_RESET_MEETS_WRITE + offset);
    wait_load_done("load before a write meets a reset");
    wait_core_ready("before a write meets a reset");
    u_sink.clear();
    ring_step();
    fork
      u_ring.write(REG_CTRL, CTRL_UNLOAD, answer);
      begin
        core_wait(offset);
        core_reset(SHORT_RESET_CYCLES);
      end
    join
    if (answer != ANSWER_ACCEPTED) fail($sformatf("UNLOAD meeting a reset answered %0d", answer));
    wait_write_outcome(outcome);
    core_wait(UNLOAD_SETTLE_CYCLES);
    wait_core_ready("after a write met a reset");
    if (outcome == WRITE_REFUSED) begin
      refused_count++;
      if (unload_count != 0) fail($sformatf("refused UNLOAD (offset %0d) still sent %0d beats", offset, unload_count));
    end else if (outcome == WRITE_DONE) begin
      done_count++;
      if (unload_count > UNLOAD_BEATS) fail($sformatf("UNLOAD done once (offset %0d) sent %0d beats", offset,
                                                      unload_count));
      for (int beat = 0; beat < unload_count && beat < UNLOAD_BEATS; beat++) begin
        if (u_sink.beat_data[beat] !== expected_x[beat]) begin
          fail($sformatf("UNLOAD meeting a reset (offset %0d): beat %0d differs, so it ran twice or from the wrong place",
                         offset, beat));
          break;
        end
      end
    end
  endtask

  // Register ring: its own reset, reads during a core reset, crossing writes against core resets
  task automatic test_reset_ring();
    bit have_case;
    logic [31:0] value;
    logic [31:0] answer;
    logic [31:0] first_answer;
    logic [31:0] second_answer;
    logic [31:0] header;
    logic [31:0] status;
    bit ok;
    int done_count;
    int refused_count;
    longint start;

    read_case(case_name, have_case);
    extend_watchdog(2 * BASE_BUDGET_CYCLES);
    if (have_case) extend_watchdog(3 * solve_budget());
    power_up();

    // Reset values and frame handling
    ring_expect(REG_WSTATUS, WRITE_NONE, "WSTATUS after reset");
    ring_expect(REG_TOL2, TOL2_RESET, "TOL2 after reset");
    ring_expect(REG_MAXITER, MAXITER_RESET, "MAXITER after reset");
    ring_expect(REG_HEADS, HEADS_RESET, "HEADS after reset");
    ring_expect(REG_MISSING, MISSING_RESET, "MISSING after reset");
    ring_expect(REG_ISSUE, '0, "ISSUE after reset");
    u_ring.send(ring_header(1'b0, 1'b0, 8'd1, REG_ID), 32'h12345678);
    u_ring.receive(header, value, ok);
    if (ok && (header != ring_header(1'b0, 1'b0, 8'd0, REG_ID) || value != 32'h12345678)) begin
      fail($sformatf("frame for the next node came back as %h %h", header, value));
    end
    u_ring.send(ring_header(1'b1, 1'b1, 8'd3, REG_CTRL), 32'h0000ABCD);
    u_ring.receive(header, value, ok);
    if (ok && (header != ring_header(1'b1, 1'b1, 8'd3, REG_CTRL) || value != 32'h0000ABCD)) begin
      fail($sformatf("response frame came back changed as %h %h", header, value));
    end
    ring_expect(REG_CTRL, '0, "CTRL read");
    ring_expect(REG_UNUSED, '0, "read of an unused address");
    foreach (READ_ONLY_REGISTERS[i]) begin
      u_ring.write(READ_ONLY_REGISTERS[i], 32'hFFFFFFFF, answer);
      if (answer != ANSWER_BAD_ADDRESS) begin
        fail($sformatf("write to read-only register %h answered %0d", READ_ONLY_REGISTERS[i], answer));
      end
    end
    ring_expect(REG_ID, ID_VALUE, "ID after a write to it");
    ring_expect(REG_WSTATUS, WRITE_NONE, "WSTATUS after writes to read-only registers");

    // CTRL with both bits is refused, CTRL = 0 is done and does nothing
    u_sink.clear();
    crossing_write(REG_CTRL, CTRL_START | CTRL_UNLOAD, WRITE_REFUSED, "CTRL with START and UNLOAD");
    crossing_write(REG_CTRL, '0, WRITE_DONE, "CTRL = 0");
    core_wait(UNLOAD_TAIL_CYCLES);
    u_ring.read(REG_STATUS, status);
    if (status[2:0] != STATE_IDLE || unload_count != 0) begin
      fail($sformatf("refused or empty CTRL writes left state %0d and %0d unload beats", status[2:0], unload_count));
    end

    // Two crossing writes back to back: the second is taken or refused as busy, and the register agrees
    u_ring.send(ring_header(1'b0, 1'b1, 8'd0, REG_MAXITER), MAXITER_FIRST);
    u_ring.send(ring_header(1'b0, 1'b1, 8'd0, REG_MAXITER), MAXITER_SECOND);
    u_ring.receive(header, first_answer, ok);
    u_ring.receive(header, second_answer, ok);
    if (first_answer != ANSWER_ACCEPTED) fail($sformatf("first of two writes answered %0d", first_answer));
    note($sformatf("second of two writes in a row answered %0d", second_answer));
    if (second_answer != ANSWER_ACCEPTED && second_answer != ANSWER_BUSY) begin
      fail($sformatf("second of two writes answered %0d", second_answer));
    end
    wait_write_outcome(value);
    ring_expect(REG_MAXITER, (second_answer == ANSWER_BUSY) ? MAXITER_FIRST : MAXITER_SECOND,
                "MAXITER after two writes back to back");

    // Reads and a write during a core reset
    begin_core_reset();
    u_ring.wait_cycles(COPY_SETTLE_RING_CYCLES);
    u_ring.read(REG_STATUS, value);
    if (value[STATUS_CORE_READY_BIT]) fail("STATUS shows core ready during a core reset");
    ring_expect(REG_ID, ID_VALUE, "ID during a core reset");
    u_ring.write(REG_TOL2, TOL2_PROBE, answer);
    if (answer != ANSWER_ACCEPTED) fail($sformatf("write during a core reset answered %0d", answer));
    wait_write_outcome(value);
    if (value != WRITE_REFUSED) fail($sformatf("write during a core reset: WSTATUS %0d, not refused", value));
    end_core_reset();
    wait_core_ready("after the core reset with ring reads");
    ring_expect(REG_MAXITER, MAXITER_RESET, "MAXITER after a core reset");
    ring_expect(REG_TOL2, TOL2_RESET, "TOL2 after a core reset");

    // Crossing write against a short core reset
    done_count = 0;
    refused_count = 0;
    for (int trial = 0; trial < RESET_MEETS_WRITE_TRIALS; trial++) begin
      reset_meets_write(RESET_MEETS_WRITE_FIRST_CYCLES + trial * RESET_MEETS_WRITE_STEP_CYCLES, done_count,
                        refused_count);
    end
    note($sformatf("UNLOAD meeting a core reset: %0d done, %0d refused", done_count, refused_count));
    if (done_count == 0 || refused_count == 0) fail("the resets missed the UNLOAD's crossing: no done or no refused");

    // Ring reset with a frame inside the node, then a read in its first cycle after
    u_ring.send(ring_header(1'b0, 1'b0, 8'd0, REG_ID), '0);
    ring_step();
    ring_step();
    ring_rst_n = 1'b0;
    u_ring.wait_cycles(RING_RESET_CYCLES);
    u_ring.forget();
    ring_step();
    ring_rst_n = 1'b1;
    ring_expect(REG_ID, ID_VALUE, "read in the first ring cycle after a ring reset in mid-frame");

    if (!have_case) return;

    // Ring reset alone in mid-solve
    load_case();
    configure_case();
    start_solve();
    u_ring.read(REG_STATUS, status);
    if (status[2:0] != STATE_BUSY) fail($sformatf("STATUS state %0d right after START", status[2:0]));
    u_ring.write(REG_TOL2, TOL2_PROBE, answer);
    wait_write_outcome(value);
    if (value != WRITE_REFUSED) fail($sformatf("TOL2 write during a solve: WSTATUS %0d, not refused", value));
    ring_expect(REG_TOL2, case_setting(REG_TOL2, TOL2_RESET), "TOL2 after a refused write during a solve");
    u_sink.clear();
    u_ring.write(REG_CTRL, CTRL_UNLOAD, answer);
    wait_write_outcome(value);
    if (value != WRITE_REFUSED) fail($sformatf("UNLOAD during a solve: WSTATUS %0d, not refused", value));
    core_wait(MID_SOLVE_RING_RESET_CYCLES);
    ring_step();
    ring_rst_n = 1'b0;
    u_ring.wait_cycles(RING_RESET_CYCLES);
    ring_step();
    ring_rst_n = 1'b1;
    ring_expect(REG_ID, ID_VALUE, "read in the first ring cycle after a ring reset in mid-solve");
    u_ring.wait_cycles(COPY_SETTLE_RING_CYCLES);
    wait_final(status, solve_budget());
    check_final(status, "solve through a ring reset");
    check_sums("solve through a ring reset");
    if (unload_count != 0) fail("UNLOAD refused during a solve still sent beats");
    for (int i = 0; i < UNLOAD_BEATS; i++) expected_x[i] = case_x[i];
    unload_and_compare("solve through a ring reset", 1'b1);

    // A STATUS read right behind START never shows the last result
    load_case();
    configure_case();
    clear_logs();
    u_ring.send(ring_header(1'b0, 1'b1, 8'd0, REG_CTRL), CTRL_START);
    u_ring.send(ring_header(1'b0, 1'b0, 8'd0, REG_STATUS), '0);
    u_ring.receive(header, answer, ok);
    u_ring.receive(header, status, ok);
    if (answer != ANSWER_ACCEPTED) fail($sformatf("START answered %0d", answer));
    if (status[2:0] != STATE_BUSY) fail($sformatf("STATUS right behind START shows state %0d", status[2:0]));
    wait_write_outcome(value);
    if (value != WRITE_DONE) fail($sformatf("START: WSTATUS %0d", value));
    wait_final(status, solve_budget());
    check_final(status, "second solve");
    check_sums("second solve");
    unload_and_compare("second solve", 1'b1);
  endtask

  // Shift with staggered phases, then a register-ring read in capture mode, where the ring domain runs on
  // scan_clk0 while ring_clk stands still. The flip-flops hold shifted data afterwards, and the first
  // clock after shift may write it into the memories, so both domains are reset and x is loaded again.
  task automatic test_shift();
    extend_watchdog(BASE_BUDGET_CYCLES);
    power_up();
    push_x_pattern(PATTERN_FIRST);
    wait_load_done("load before shift");

    // Mode changes while clk and the scan clocks are all low, so the clock muxes make no edge
    ring_clock_running = 1'b0;
    #(RING_PERIOD_NS);
    core_step();
    agents_active = 1'b0;
    ring_active = 1'b0;
    @(negedge clk);
    #(CONTROL_SKEW_NS);
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_state = seed_for(seed, SCAN_STREAM);
    shifting = 1'b1;
    $display("FIGURE shift_from_ns %0d", $rtoi($realtime));
    scan_cycles_left = SHIFT_CYCLES;
    scan_mode = SCAN_SHIFT;
    wait (scan_mode == SCAN_OFF);
    $display("FIGURE shift_to_ns %0d", $rtoi($realtime));
    shifting = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    // Capture mode: the core held in reset, the ring node reset and read on scan_clk0
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    u_ring.forget();
    ring_active = 1'b1;
    scan_cycles_left = CAPTURE_CYCLES_MAX;
    scan_mode = SCAN_CAPTURE;
    u_ring.wait_cycles(RING_RESET_CYCLES);
    ring_step();
    ring_rst_n = 1'b1;
    ring_expect(REG_ID, ID_VALUE, "ID read in capture mode, clocked by scan_clk0");
    scan_cycles_left = 0;
    wait (scan_mode == SCAN_OFF);
    @(negedge clk);
    #(CONTROL_SKEW_NS);
    test_mode = 1'b0;
    ring_clock_running = 1'b1;

    // Shifted state is garbage, so both domains start again
    begin_core_reset();
    core_wait(CORE_RESET_CYCLES);
    agents_active = 1'b1;
    power_up();
    push_x_pattern(PATTERN_AFTER_SHIFT);
    wait_load_done("load after shift");
    unload_and_compare("load and unload after shift", 1'b0);
  endtask

  // A chain token held at an exit port is still in flight
  int exit_hold_ring = -1;
  int exit_tready_cycles = 0;
  int exit_valid_gaps = 0;
  longint exit_tready_first = -1;

  always @(negedge clk) begin
    if (exit_hold_ring >= 0 && chain_holding[exit_hold_ring]) begin
      if (s_axis_tready !== 1'b0) begin
        if (exit_tready_cycles == 0) exit_tready_first = core_cycle;
        exit_tready_cycles++;
      end
      if (chain_out_valid[exit_hold_ring] !== 1'b1) exit_valid_gaps++;
    end
  end

  function automatic string chain_port(input int ring);
    return (ring < RING_COL0) ? $sformatf("row%0d_out", ring) : $sformatf("col%0d_out", ring - RING_COL0);
  endfunction

  // The last broadcast token is refused for EXIT_HOLD_CYCLES at the exit port of the one ring that the bench
  // heads. STATUS stays busy, s_axis_tready low and a START is refused throughout, and the solve then ends as
  // the case says.
  task automatic exit_hold_solve(input string name);
    int ring;
    int headed;
    bit ok;
    bit start_done;
    logic [31:0] status;
    logic [31:0] answer;
    logic [31:0] outcome;
    longint start;
    longint hold_from;
    int reads;
    int wrong_reads;
    string what;

    case_name = name;
    what = {"case ", name};
    prepare_case(ok);
    if (!ok) return;
    extend_watchdog(EXIT_HOLD_CYCLES);
    chain_head_mode = '0;
    power_up();
    load_case();
    configure_case();
    ring = -1;
    headed = 0;
    for (int candidate = 0; candidate < CHAIN_RINGS; candidate++) begin
      if (chain_head_mode[candidate]) begin
        ring = candidate;
        headed++;
      end
    end
    if (headed != 1) begin
      fail($sformatf("%s: HEADS leaves %0d rings to the bench, not one", what, headed));
      return;
    end
    chain_hold_token[ring] = TOKENS_PER_ALLREDUCE * case_sum_count - 1;
    exit_tready_cycles = 0;
    exit_valid_gaps = 0;
    exit_hold_ring = ring;
    start_solve();

    start = core_cycle;
    while (!chain_holding[ring] && core_cycle - start < solve_budget()) core_step();
    if (!chain_holding[ring]) begin
      fail($sformatf("%s: the last broadcast token never reached %s (%0d tokens left it)", what, chain_port(ring),
                     chain_out_count[ring]));
      chain_hold_token[ring] = -1;
      exit_hold_ring = -1;
      return;
    end
    hold_from = core_cycle - 1;
    note($sformatf("%s: %s holds token %0d from cycle %0d", what, chain_port(ring), chain_hold_token[ring],
                   hold_from));

    // STATUS while the token waits, a START, then STATUS again
    reads = 0;
    wrong_reads = 0;
    start_done = 1'b0;
    while (core_cycle < hold_from + EXIT_HOLD_CYCLES - EXIT_HOLD_MARGIN_CYCLES) begin
      if (!start_done && core_cycle >= hold_from + EXIT_HOLD_START_AT_CYCLES) begin
        u_ring.write(REG_CTRL, CTRL_START, answer);
        if (answer != ANSWER_ACCEPTED) fail($sformatf("%s: START during the hold answered %0d", what, answer));
        wait_write_outcome(outcome);
        start_done = 1'b1;
        note($sformatf("%s: START during the hold, WSTATUS %0d at %0d cycles into it", what, outcome,
                       core_cycle - hold_from));
        if (outcome != WRITE_REFUSED) begin
          fail($sformatf("%s: START with the token still in %s read WSTATUS %0d, not refused", what,
                         chain_port(ring), outcome));
          break;
        end
      end
      u_ring.read(REG_STATUS, status);
      reads++;
      if (chain_holding[ring] && status[2:0] != STATE_BUSY) begin
        if (wrong_reads == 0) begin
          fail($sformatf("%s: STATUS %h at %0d cycles into the hold, with the token still in %s", what, status,
                         core_cycle - hold_from, chain_port(ring)));
        end
        wrong_reads++;
      end
    end
    note($sformatf("%s: %0d STATUS reads during the hold, %0d of them not busy", what, reads, wrong_reads));
    if (wrong_reads > 0) fail($sformatf("%s: %0d of %0d STATUS reads during the hold not busy", what, wrong_reads,
                                        reads));
    if (!start_done) fail($sformatf("%s: no START was tried during the hold", what));
    if (!chain_holding[ring]) fail($sformatf("%s: the hold ended early, at %0d cycles", what, core_cycle - hold_from));
    if (exit_tready_cycles > 0) begin
      fail($sformatf("%s: s_axis_tready high in %0d cycles of the hold, first at %0d cycles into it", what,
                     exit_tready_cycles, exit_tready_first - hold_from));
    end
    if (exit_valid_gaps > 0) fail($sformatf("%s: %s valid fell in %0d cycles of the hold", what, chain_port(ring),
                                            exit_valid_gaps));

    // A START taken during the hold began another solve, whose ending no case gives. The bench stops heading
    // rings, so that no token of its own waits at the cluster's ports through the next reset.
    if (start_done && outcome != WRITE_REFUSED) begin
      chain_hold_token[ring] = -1;
      chain_head_mode = '0;
      exit_hold_ring = -1;
      return;
    end

    wait_final(status, solve_budget());
    if (chain_out_count[ring] <= chain_hold_token[ring]) begin
      fail($sformatf("%s: STATUS final (%h) before the held token left %s", what, status, chain_port(ring)));
    end
    chain_hold_token[ring] = -1;
    exit_hold_ring = -1;
    check_final(status, what);
    check_sums(what);
    for (int i = 0; i < UNLOAD_BEATS; i++) expected_x[i] = case_x[i];
    unload_and_compare(what, 1'b1);
  endtask

  task automatic split_list(input string list, output string names [$]);
    string name;
    names.delete();
    name = "";
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (name != "") names.push_back(name);
        name = "";
      end else begin
        name = {name, string'(list[i])};
      end
    end
  endtask

  task automatic test_exit_hold();
    string holds [$];
    split_list(hold_list, holds);
    foreach (holds[i]) exit_hold_solve(holds[i]);
  endtask

  // Several cases one after the other, each loaded, set and checked on its own, then the cases of +holds
  // with their last broadcast token held
  task automatic test_cases();
    string names [$];
    string holds [$];
    bit ok;
    split_list(case_list, names);
    split_list(hold_list, holds);
    if (names.size() == 0) begin
      fail("run cases needs +cases=NAME,NAME,...");
      return;
    end
    power_up();
    foreach (names[i]) begin
      case_name = names[i];
      prepare_case(ok);
      if (ok) solve_and_check({"case ", case_name});
    end
    foreach (holds[i]) exit_hold_solve(holds[i]);
  endtask

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if (!$value$plusargs("case=%s", case_name)) case_name = test_name;
    if (!$value$plusargs("case_folder=%s", case_folder)) case_folder = "tests/cases";
    if (!$value$plusargs("cases=%s", case_list)) case_list = "";
    if (!$value$plusargs("holds=%s", hold_list)) hold_list = "";
    if (test_name == "exit_hold" && hold_list == "") hold_list = EXIT_HOLD_CASES;
    if (!$value$plusargs("seed=%d", seed)) seed = DEFAULT_SEED;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = CORE_PERIOD_NS;
    configure_run();
    settings_ready = 1'b1;
    extend_watchdog(BASE_BUDGET_CYCLES);
    note($sformatf("run %s, case %s, seed %0d, core period %0.3f ns", test_name, case_name, seed, core_period_ns));
    case (test_name)
      "workload": test_workload();
      "zero_rhs", "diag2", "breakdown", "nan", "omega_zero", "limit", "periodic": test_solve();
      "reset_core": test_reset_core();
      "reset_ring": test_reset_ring();
      "shift": test_shift();
      "cases": test_cases();
      "exit_hold": test_exit_hold();
      default: fail($sformatf("no run named '%s'", test_name));
    endcase
    finish_bench();
  end

endmodule
