// Constants, frame builders and error counting shared by the cluster testbench
package bench_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // Clocks and drive points
  localparam real CORE_PERIOD_NS = 1.111;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_PHASE_NS = 3.217;
  localparam real SCAN_PERIOD_NS = 5.0;
  localparam real SCAN_PHASE_STEP_NS = 0.5;
  localparam int SCAN_PHASES = 4;
  localparam int SCAN_CHAINS = 24;
  localparam real CONTROL_SKEW_NS = 0.1;
  localparam real AGENT_SKEW_NS = 0.2;
  localparam real RING_SKEW_NS = 1.0;

  // Core reset reaches the port logic and the tiles after three registers
  localparam int RESET_PIPE_STAGES = 3;

  // Mesh
  localparam int TILES = 8;
  localparam int HALO_PORTS = 12;
  localparam int CHAIN_RINGS = 6;
  localparam int HALO_CREDITS = 8;
  localparam int LINK_STAGE_CYCLES = 1;
  localparam int COLUMN_LAP_REGISTERS = 3;
  localparam int COLUMN_LAP_TILES = 2;

  // Halo port order in the bench's arrays
  localparam int PORT_S0 = 4;
  localparam int PORT_W0 = 8;
  localparam int PORT_E0 = 10;

  // Chain ring order in the bench's arrays
  localparam int RING_ROW0 = 0;
  localparam int RING_ROW1 = 1;
  localparam int RING_COL0 = 2;

  // Missing-neighbour bits of one tile
  localparam logic [3:0] MISSING_NORTH = 4'b0001;
  localparam logic [3:0] MISSING_SOUTH = 4'b0010;
  localparam logic [3:0] MISSING_EAST = 4'b0100;
  localparam logic [3:0] MISSING_WEST = 4'b1000;
  localparam int MISSING_BITS_PER_TILE = 4;

  // Register ring
  localparam int RING_NODE_DELAY = 2;
  localparam int RING_TIMEOUT_CYCLES = 64;
  localparam int RING_HOP_LSB = 16;
  localparam int RING_WRITE_BIT = 30;
  localparam int RING_RESPONSE_BIT = 31;
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_WSTATUS = 8'h03;
  localparam logic [7:0] REG_TOL2 = 8'h04;
  localparam logic [7:0] REG_MAXITER = 8'h05;
  localparam logic [7:0] REG_HEADS = 8'h06;
  localparam logic [7:0] REG_MISSING = 8'h07;
  localparam logic [7:0] REG_ISSUE = 8'h08;
  localparam logic [7:0] REG_UNUSED = 8'h3F;
  localparam logic [7:0] READ_ONLY_REGISTERS [4] = '{REG_ID, REG_STATUS, REG_WSTATUS, REG_ISSUE};
  localparam logic [31:0] ID_VALUE = 32'h4D4B4243;
  localparam logic [31:0] CTRL_START = 32'h1;
  localparam logic [31:0] CTRL_UNLOAD = 32'h2;
  localparam logic [31:0] TOL2_RESET = 32'h0;
  localparam logic [31:0] MAXITER_RESET = 32'd100;
  localparam logic [31:0] HEADS_RESET = 32'hF081;
  localparam logic [31:0] MISSING_RESET = 32'h0;

  // Write answers in the ring frame
  localparam logic [31:0] ANSWER_ACCEPTED = 32'd0;
  localparam logic [31:0] ANSWER_BUSY = 32'd2;
  localparam logic [31:0] ANSWER_BAD_ADDRESS = 32'd3;

  // WSTATUS codes
  localparam logic [31:0] WRITE_NONE = 32'd0;
  localparam logic [31:0] WRITE_PENDING = 32'd1;
  localparam logic [31:0] WRITE_DONE = 32'd2;
  localparam logic [31:0] WRITE_REFUSED = 32'd3;

  // STATUS fields
  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_BUSY = 3'd1;
  localparam logic [2:0] STATE_CONVERGED = 3'd2;
  localparam logic [2:0] STATE_BREAKDOWN = 3'd3;
  localparam logic [2:0] STATE_ERROR = 3'd4;
  localparam logic [2:0] STATE_LIMIT = 3'd5;
  localparam int STATUS_CORE_READY_BIT = 3;
  localparam int STATUS_STREAM_BUSY_BIT = 4;
  localparam int STATUS_ITERATIONS_LSB = 16;

  // Scalar broadcast kinds
  localparam logic [3:0] KIND_BETA = 4'd1;
  localparam logic [3:0] KIND_OMEGA = 4'd3;

  // Issue cycles of one iteration with two lanes: sweeps A, B and C of 72, 88 and 32 four-cycle slots
  localparam int SLOT_CYCLES = 4;
  localparam int ITERATION_SLOTS = 72 + 88 + 32;
  localparam logic [31:0] ISSUE_CYCLES = SLOT_CYCLES * ITERATION_SLOTS;

  // Load stream
  localparam logic [7:0] LOAD_OPCODE = 8'h01;
  localparam logic [2:0] TARGET_VECTOR1 = 3'd2;
  localparam logic [2:0] TARGET_VECTOR2 = 3'd3;
  localparam logic [2:0] TARGET_MICROCODE = 3'd4;
  localparam logic [2:0] TARGET_INVALID = 3'd6;
  localparam int VECTOR_MEMORY_WORDS = 64;
  localparam int VECTOR_WORDS_PER_BEAT = 2;
  localparam int X_WORDS = 32;
  localparam int X_BEATS_PER_TILE = X_WORDS / VECTOR_WORDS_PER_BEAT;
  localparam int UNLOAD_BEATS = TILES * X_BEATS_PER_TILE;
  localparam int VALUES_PER_BEAT = 4;

  // Case files
  localparam int MAX_LOAD_BEATS = 8192;
  localparam int MAX_RING_WRITES = 64;
  localparam int SUMMARY_WORDS = 4;
  localparam int SUMMARY_LOAD_BEATS = 0;
  localparam int SUMMARY_RING_WRITES = 1;
  localparam int SUMMARY_STATE = 2;
  localparam int SUMMARY_ITERATIONS = 3;
  localparam int MAX_BROADCASTS = 512;
  localparam int BROADCAST_KIND_LSB = 32;
  localparam int LOAD_LAST_BIT = 128;

  // Chain timestamps kept per port
  localparam int MAX_TOKENS = 4096;

  // Error count over the whole run
  int error_count = 0;
  localparam int MAX_REPORTED_ERRORS = 40;

  task automatic fail(input string text);
    error_count++;
    if (error_count <= MAX_REPORTED_ERRORS) begin
      $display("BENCH ERROR at %0.3f ns: %s", $realtime, text);
    end
  endtask

  task automatic note(input string text);
    $display("bench %0.3f ns: %s", $realtime, text);
  endtask

  function automatic logic [31:0] ring_header(input logic response, input logic write, input logic [7:0] hops,
                                             input logic [7:0] address);
    logic [31:0] header;
    header = '0;
    header[RING_RESPONSE_BIT] = response;
    header[RING_WRITE_BIT] = write;
    header[RING_HOP_LSB +: 8] = hops;
    header[7:0] = address;
    return header;
  endfunction

  function automatic logic [127:0] load_header(input logic [7:0] tile_mask, input logic [2:0] target,
                                              input logic [5:0] address, input logic [7:0] opcode);
    logic [127:0] header;
    header = '0;
    header[7:0] = tile_mask;
    header[10:8] = target;
    header[21:16] = address;
    header[31:24] = opcode;
    return header;
  endfunction

  function automatic logic [31:0] edge_missing();
    logic [31:0] missing;
    missing = '0;
    for (int tile = 0; tile < TILES; tile++) begin
      logic [3:0] bits;
      bits = (tile < TILES / 2) ? MISSING_SOUTH : MISSING_NORTH;
      if (tile == 0 || tile == TILES - 1) bits |= MISSING_WEST;
      if (tile == TILES / 2 - 1 || tile == TILES / 2) bits |= MISSING_EAST;
      missing[MISSING_BITS_PER_TILE * tile +: MISSING_BITS_PER_TILE] = bits;
    end
    return missing;
  endfunction

  function automatic bit is_nan(input logic [31:0] value);
    return value[30:23] == 8'hFF && value[22:0] != '0;
  endfunction

  function automatic bit is_final_state(input logic [2:0] state);
    return state == STATE_CONVERGED || state == STATE_BREAKDOWN || state == STATE_ERROR || state == STATE_LIMIT;
  endfunction

  // xorshift32, so that every simulator draws the same numbers
  function automatic logic [31:0] random_step(input logic [31:0] state);
    logic [31:0] next;
    next = (state == '0) ? 32'h6D2B79F5 : state;
    next ^= next << 13;
    next ^= next >> 17;
    next ^= next << 5;
    return next;
  endfunction

  function automatic logic [31:0] seed_for(input int seed, input int stream);
    logic [31:0] state;
    state = 32'h9E3779B9 * (seed + 1) + 32'h85EBCA6B * (stream + 1);
    repeat (4) state = random_step(state);
    return state;
  endfunction

endpackage
