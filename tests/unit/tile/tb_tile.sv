// Unit testbench of bcg_tile: one tile with every neighbour missing and both
// rings looped back to itself, or two tiles joined east to west (or north to
// south), each the head of its own column ring, tile 0 the head of the row
// ring. Links pass through one link stage each way, as in the cluster; the
// parameters can slow the halo link into tile 0 and make the ring links
// refuse tokens at random. The bench loads the tiles, starts them, checks
// each global sum (the second token of an allreduce on tile 0's column
// output) against the model, plays the model's broadcasts and at the end
// reads back all three vector memories. It prints the issue cycles of tile 0
// and the longest reduce hop through the last tile of the row ring. A single
// tile can also run a short program of the case's own, with either ring's
// head played by the bench and every ring token checked.
module tb_tile;

  parameter int LANES = 2;
  parameter int TILES = 1;
  // Tile 1 north of tile 0 rather than east of it
  parameter bit VERTICAL = 1'b0;
  // Extra link stages from tile 1 to tile 0, so that tile 0 stalls
  parameter int HALO_DELAY = 0;
  // Percentage of cycles in which the ring links refuse a token
  parameter int CHAIN_STALL = 0;
  // Both tiles on one column ring too, headed by tile 0
  parameter bit SHARED_COLUMN = 1'b0;

  localparam int NORTH = 0;
  localparam int SOUTH = 1;
  localparam int EAST = 2;
  localparam int WEST = 3;
  localparam int TOWARD_ONE = VERTICAL ? NORTH : EAST;
  localparam int TOWARD_ZERO = VERTICAL ? SOUTH : WEST;
  localparam int ROW = 0;
  localparam int COLUMN = 1;

  logic   clk = 1'b0;
  logic   rst_n = 1'b0;
  longint cycle = 0;
  int     errors = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Bench inputs of the tiles
  logic        load_valid [TILES];
  logic [2:0]  load_target;
  logic [5:0]  load_addr;
  logic [1:0]  load_part;
  logic [63:0] load_data;
  logic        scalar_valid;
  logic [3:0]  scalar_kind;
  logic [31:0] scalar_value;
  logic        ctrl_start;

  // Ring heads played by the bench, one tile only: row, column
  logic        outside [2] = '{1'b0, 1'b0};
  logic [31:0] head_data [2];
  logic        head_valid [2];

  // Tile outputs the bench watches
  logic        status_busy [TILES];
  logic [15:0] status_issue_cycles [TILES];
  logic        unload_valid [TILES];
  logic [63:0] unload_data [TILES];

  // Links, indexed [tile][direction]
  logic [31:0] tx_data [TILES][4];
  logic        tx_valid [TILES][4];
  logic        tx_credit [TILES][4];
  logic [31:0] rx_data [TILES][4];
  logic        rx_valid [TILES][4];
  logic        rx_credit [TILES][4];

  logic [31:0] row_in_data [TILES];
  logic        row_in_valid [TILES];
  logic        row_in_ready [TILES];
  logic [31:0] row_out_data [TILES];
  logic        row_out_valid [TILES];
  logic        row_out_ready [TILES];
  logic [31:0] col_in_data [TILES];
  logic        col_in_valid [TILES];
  logic        col_in_ready [TILES];
  logic [31:0] col_out_data [TILES];
  logic        col_out_valid [TILES];
  logic        col_out_ready [TILES];

  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    logic         coef_ce;
    logic         coef_we;
    logic [5:0]   coef_addr;
    logic [255:0] coef_wdata;
    logic [255:0] coef_rdata;
    logic         vec_ren [3];
    logic         vec_wen [3];
    logic [5:0]   vec_raddr [3];
    logic [5:0]   vec_waddr [3];
    logic [63:0]  vec_wdata [3];
    logic [63:0]  vec_wmask [3];
    logic [63:0]  vec_rdata [3];
    logic [3:0]   missing;

    assign missing = TILES == 1 ? 4'b1111 : 4'b1111 & ~(4'b0001 << (tile == 0 ? TOWARD_ONE : TOWARD_ZERO));

    bcg_tile #(
      .LANES (LANES)
    ) u_tile (
      .clk                 (clk),
      .rst_n               (rst_n),
      .test_mode           (1'b0),
      .scan_en             (1'b0),
      .scan_in             (16'd0),
      .scan_out            (),
      .halo_n_tx_data      (tx_data[tile][NORTH]),
      .halo_n_tx_valid     (tx_valid[tile][NORTH]),
      .halo_n_tx_credit    (tx_credit[tile][NORTH]),
      .halo_n_rx_data      (rx_data[tile][NORTH]),
      .halo_n_rx_valid     (rx_valid[tile][NORTH]),
      .halo_n_rx_credit    (rx_credit[tile][NORTH]),
      .halo_s_tx_data      (tx_data[tile][SOUTH]),
      .halo_s_tx_valid     (tx_valid[tile][SOUTH]),
      .halo_s_tx_credit    (tx_credit[tile][SOUTH]),
      .halo_s_rx_data      (rx_data[tile][SOUTH]),
      .halo_s_rx_valid     (rx_valid[tile][SOUTH]),
      .halo_s_rx_credit    (rx_credit[tile][SOUTH]),
      .halo_e_tx_data      (tx_data[tile][EAST]),
      .halo_e_tx_valid     (tx_valid[tile][EAST]),
      .halo_e_tx_credit    (tx_credit[tile][EAST]),
      .halo_e_rx_data      (rx_data[tile][EAST]),
      .halo_e_rx_valid     (rx_valid[tile][EAST]),
      .halo_e_rx_credit    (rx_credit[tile][EAST]),
      .halo_w_tx_data      (tx_data[tile][WEST]),
      .halo_w_tx_valid     (tx_valid[tile][WEST]),
      .halo_w_tx_credit    (tx_credit[tile][WEST]),
      .halo_w_rx_data      (rx_data[tile][WEST]),
      .halo_w_rx_valid     (rx_valid[tile][WEST]),
      .halo_w_rx_credit    (rx_credit[tile][WEST]),
      .row_in_data         (row_in_data[tile]),
      .row_in_valid        (row_in_valid[tile]),
      .row_in_ready        (row_in_ready[tile]),
      .row_out_data        (row_out_data[tile]),
      .row_out_valid       (row_out_valid[tile]),
      .row_out_ready       (row_out_ready[tile]),
      .col_in_data         (col_in_data[tile]),
      .col_in_valid        (col_in_valid[tile]),
      .col_in_ready        (col_in_ready[tile]),
      .col_out_data        (col_out_data[tile]),
      .col_out_valid       (col_out_valid[tile]),
      .col_out_ready       (col_out_ready[tile]),
      .coef_ce             (coef_ce),
      .coef_we             (coef_we),
      .coef_addr           (coef_addr),
      .coef_wdata          (coef_wdata),
      .coef_rdata          (coef_rdata),
      .vec0_ren            (vec_ren[0]),
      .vec0_wen            (vec_wen[0]),
      .vec0_raddr          (vec_raddr[0]),
      .vec0_waddr          (vec_waddr[0]),
      .vec0_wdata          (vec_wdata[0]),
      .vec0_wmask          (vec_wmask[0]),
      .vec0_rdata          (vec_rdata[0]),
      .vec1_ren            (vec_ren[1]),
      .vec1_wen            (vec_wen[1]),
      .vec1_raddr          (vec_raddr[1]),
      .vec1_waddr          (vec_waddr[1]),
      .vec1_wdata          (vec_wdata[1]),
      .vec1_wmask          (vec_wmask[1]),
      .vec1_rdata          (vec_rdata[1]),
      .vec2_ren            (vec_ren[2]),
      .vec2_wen            (vec_wen[2]),
      .vec2_raddr          (vec_raddr[2]),
      .vec2_waddr          (vec_waddr[2]),
      .vec2_wdata          (vec_wdata[2]),
      .vec2_wmask          (vec_wmask[2]),
      .vec2_rdata          (vec_rdata[2]),
      .scalar_valid        (scalar_valid),
      .scalar_kind         (scalar_kind),
      .scalar_value        (scalar_value),
      .ctrl_start          (ctrl_start),
      .ctrl_missing        (missing),
      .ctrl_row_head       (tile == 0 && !outside[ROW]),
      .ctrl_col_head       ((!SHARED_COLUMN || tile == 0) && !outside[COLUMN]),
      .status_busy         (status_busy[tile]),
      .status_issue_cycles (status_issue_cycles[tile]),
      .load_valid          (load_valid[tile]),
      .load_target         (load_target),
      .load_addr           (load_addr),
      .load_part           (load_part),
      .load_data           (load_data),
      .unload_valid        (unload_valid[tile]),
      .unload_data         (unload_data[tile])
    );

    coef_sram u_coef (
      .clk     (clk),
      .scan_en (1'b0),
      .ce      (coef_ce),
      .we      (coef_we),
      .addr    (coef_addr),
      .wdata   (coef_wdata),
      .rdata   (coef_rdata)
    );

    for (genvar memory = 0; memory < 3; memory++) begin : g_vec
      vec_sram u_vec (
        .clk     (clk),
        .scan_en (1'b0),
        .ren     (vec_ren[memory]),
        .raddr   (vec_raddr[memory]),
        .wen     (vec_wen[memory]),
        .waddr   (vec_waddr[memory]),
        .wdata   (vec_wdata[memory]),
        .wmask   (vec_wmask[memory]),
        .rdata   (vec_rdata[memory])
      );
    end

    // No control output is unknown once the tile's reset has passed
    logic [1:0] reset_seen = '0;

    always @(posedge clk) begin
      reset_seen <= {reset_seen[0], rst_n};
      if (reset_seen[1]) begin
        if ($isunknown({status_busy[tile], unload_valid[tile], row_in_ready[tile], row_out_valid[tile],
                        col_in_ready[tile], col_out_valid[tile], coef_ce, coef_we, vec_ren[0], vec_ren[1],
                        vec_ren[2], vec_wen[0], vec_wen[1], vec_wen[2], tx_valid[tile][0], tx_valid[tile][1],
                        tx_valid[tile][2], tx_valid[tile][3], rx_credit[tile][0], rx_credit[tile][1],
                        rx_credit[tile][2], rx_credit[tile][3], status_issue_cycles[tile]})) begin
          $display("ERROR: tile %0d: unknown control output at cycle %0d", tile, cycle);
          errors++;
        end
        if (!status_busy[tile] && (row_out_valid[tile] || col_out_valid[tile])) begin
          $display("ERROR: tile %0d: a ring token leaves while the tile shows idle, cycle %0d", tile, cycle);
          errors++;
        end
      end
    end

    // Ring links may refuse tokens at random: a transfer needs the gate open
    logic row_gate = 1'b1;
    logic col_gate = 1'b1;
    logic row_link_ready;
    logic col_link_ready;

    always @(posedge clk) begin
      row_gate <= $urandom_range(99) >= CHAIN_STALL;
      col_gate <= $urandom_range(99) >= CHAIN_STALL;
    end

    // A head played by the bench takes every token at once and drives the
    // input port itself; the link stage then stays empty
    assign row_out_ready[tile] = outside[ROW] || (row_link_ready & row_gate);
    assign col_out_ready[tile] = outside[COLUMN] || (col_link_ready & col_gate);

    // Column ring: this tile alone, or on to the next tile, through one link stage
    localparam int COLUMN_NEXT = SHARED_COLUMN ? (tile + 1) % TILES : tile;

    logic [31:0] col_link_data;
    logic        col_link_valid;
    logic [31:0] row_link_data;
    logic        row_link_valid;

    assign col_in_data[COLUMN_NEXT] = outside[COLUMN] ? head_data[COLUMN] : col_link_data;
    assign col_in_valid[COLUMN_NEXT] = outside[COLUMN] ? head_valid[COLUMN] : col_link_valid;
    assign row_in_data[(tile + 1) % TILES] = outside[ROW] ? head_data[ROW] : row_link_data;
    assign row_in_valid[(tile + 1) % TILES] = outside[ROW] ? head_valid[ROW] : row_link_valid;

    link_stage #(
      .CREDIT (1'b0)
    ) u_col_link (
      .clk        (clk),
      .rst_n      (rst_n),
      .in_data    (col_out_data[tile]),
      .in_valid   (col_out_valid[tile] & col_gate & !outside[COLUMN]),
      .in_return  (col_link_ready),
      .out_data   (col_link_data),
      .out_valid  (col_link_valid),
      .out_return (col_in_ready[COLUMN_NEXT])
    );

    // Row ring: tile to tile + 1, the last one back to tile 0
    link_stage #(
      .CREDIT (1'b0)
    ) u_row_link (
      .clk        (clk),
      .rst_n      (rst_n),
      .in_data    (row_out_data[tile]),
      .in_valid   (row_out_valid[tile] & row_gate & !outside[ROW]),
      .in_return  (row_link_ready),
      .out_data   (row_link_data),
      .out_valid  (row_link_valid),
      .out_return (row_in_ready[(tile + 1) % TILES])
    );

    // Halo between the two tiles; missing links idle
    for (genvar direction = 0; direction < 4; direction++) begin : g_halo
      if (TILES == 2 && ((tile == 0 && direction == TOWARD_ONE) || (tile == 1 && direction == TOWARD_ZERO))) begin : g_link
        localparam int OTHER = 1 - tile;
        localparam int FACING = direction == TOWARD_ONE ? TOWARD_ZERO : TOWARD_ONE;
        localparam int STAGES = tile == 1 ? 1 + HALO_DELAY : 1;

        logic [31:0] stage_data [STAGES+1];
        logic        stage_valid [STAGES+1];
        logic        stage_return [STAGES+1];

        assign stage_data[0] = tx_data[tile][direction];
        assign stage_valid[0] = tx_valid[tile][direction];
        assign tx_credit[tile][direction] = stage_return[0];
        assign rx_data[OTHER][FACING] = stage_data[STAGES];
        assign rx_valid[OTHER][FACING] = stage_valid[STAGES];
        assign stage_return[STAGES] = rx_credit[OTHER][FACING];

        for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
          link_stage #(
            .CREDIT (1'b1)
          ) u_halo_link (
            .clk        (clk),
            .rst_n      (rst_n),
            .in_data    (stage_data[stage]),
            .in_valid   (stage_valid[stage]),
            .in_return  (stage_return[stage]),
            .out_data   (stage_data[stage+1]),
            .out_valid  (stage_valid[stage+1]),
            .out_return (stage_return[stage+1])
          );
        end
      end else begin : g_missing
        assign tx_credit[tile][direction] = 1'b0;
        assign rx_data[tile][direction] = '0;
        assign rx_valid[tile][direction] = 1'b0;
      end
    end
  end

  // Case files
  localparam int MAX_LOADS = 1024;
  localparam int MAX_EVENTS = 256;

  logic [79:0] loads [TILES*MAX_LOADS];
  logic [63:0] expected [TILES*192];
  logic [39:0] events [MAX_EVENTS];
  int          load_count;
  int          event_count;
  int          iterations;
  string       folder;

  // Ring tokens of a short program, one line an allreduce: the values that a
  // head outside sends into the reduce lap (row, column), then the tokens out
  // of the tile (row reduce, row broadcast, column reduce, column broadcast)
  localparam int MAX_ALLREDUCES = 16;

  logic [191:0] rings [MAX_ALLREDUCES];
  int           ring_count = 0;
  logic [31:0]  ring_tokens [2][$];

  // Global sums: every second token out of tile 0's column node
  logic [31:0] sums [$];
  int          column_tokens = 0;

  always @(posedge clk) begin
    if (rst_n && col_out_valid[0] && col_out_ready[0]) begin
      column_tokens <= column_tokens + 1;
      if (column_tokens % 2 == 1) begin
        sums.push_back(col_out_data[0]);
      end
    end
  end

  // Every token out of tile 0 on both rings, for a short program
  always @(posedge clk) begin
    if (rst_n && ring_count > 0) begin
      if (row_out_valid[0] && row_out_ready[0]) begin
        ring_tokens[ROW].push_back(row_out_data[0]);
      end
      if (col_out_valid[0] && col_out_ready[0]) begin
        ring_tokens[COLUMN].push_back(col_out_data[0]);
      end
    end
  end

  // Heads outside the tile: for each allreduce, send the head's value into
  // the reduce lap, take the sum that comes out, broadcast it and take the
  // copy that the tile forwards
  int head_step [2] = '{0, 0};
  int head_round [2] = '{0, 0};

  always @(posedge clk) begin
    logic out_valid;
    logic in_ready;

    for (int ring = 0; ring < 2; ring++) begin
      out_valid = ring == ROW ? row_out_valid[0] : col_out_valid[0];
      in_ready = ring == ROW ? row_in_ready[0] : col_in_ready[0];
      if (!rst_n || !outside[ring]) begin
        head_step[ring] <= 0;
        head_round[ring] <= 0;
        head_valid[ring] <= 1'b0;
        head_data[ring] <= '0;
      end else if (head_round[ring] < ring_count) begin
        case (head_step[ring])
          0: begin
            head_data[ring] <= ring == ROW ? rings[head_round[ring]][191:160] : rings[head_round[ring]][159:128];
            head_valid[ring] <= 1'b1;
            head_step[ring] <= 1;
          end
          1, 3: begin
            if (in_ready) begin
              head_valid[ring] <= 1'b0;
              head_step[ring] <= head_step[ring] + 1;
            end
          end
          2: begin
            if (out_valid) begin
              head_data[ring] <= ring == ROW ? row_out_data[0] : col_out_data[0];
              head_valid[ring] <= 1'b1;
              head_step[ring] <= 3;
            end
          end
          default: begin
            if (out_valid) begin
              head_step[ring] <= 0;
              head_round[ring] <= head_round[ring] + 1;
            end
          end
        endcase
      end
    end
  end

  // Hop of a reduce token through the last tile of a ring: from its transfer
  // in to the output's valid, the longest seen. Every second token on a ring
  // is a reduce token.
  localparam int HOP_TILE = TILES - 1;

  int hop_cycles [2] = '{-1, -1};

  for (genvar ring = 0; ring < 2; ring++) begin : g_hop
    logic   in_valid;
    logic   in_ready;
    logic   out_valid;
    int     tokens = 0;
    longint arrival = 0;
    logic   waiting = 1'b0;

    assign in_valid = ring == 0 ? row_in_valid[HOP_TILE] : col_in_valid[HOP_TILE];
    assign in_ready = ring == 0 ? row_in_ready[HOP_TILE] : col_in_ready[HOP_TILE];
    assign out_valid = ring == 0 ? row_out_valid[HOP_TILE] : col_out_valid[HOP_TILE];

    always @(posedge clk) begin
      if (TILES > 1 && rst_n) begin
        if (in_valid && in_ready) begin
          tokens <= tokens + 1;
          if (tokens % 2 == 0) begin
            arrival <= cycle;
            waiting <= 1'b1;
          end
        end
        if (waiting && out_valid) begin
          waiting <= 1'b0;
          if (cycle - arrival > hop_cycles[ring]) begin
            hop_cycles[ring] <= int'(cycle - arrival);
          end
        end
      end
    end
  end

  // Unload
  logic [63:0] readback [TILES][$];

  for (genvar tile = 0; tile < TILES; tile++) begin : g_unload
    always @(posedge clk) begin
      if (unload_valid[tile]) begin
        readback[tile].push_back(unload_data[tile]);
      end
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic transfer(input int tile, input logic [2:0] target, input logic [1:0] part,
                          input logic [5:0] address, input logic [63:0] data);
    @(negedge clk);
    for (int index = 0; index < TILES; index++) begin
      load_valid[index] = index == tile;
    end
    load_target = target;
    load_part = part;
    load_addr = address;
    load_data = data;
    @(negedge clk);
    load_valid[tile] = 1'b0;
  endtask

  initial begin
    logic [39:0] step_event;
    longint      deadline;
    int          all_idle;
    longint      limit;
    longint      settle;
    int          flag;

    for (int tile = 0; tile < TILES; tile++) begin
      load_valid[tile] = 1'b0;
    end
    scalar_valid = 1'b0;
    scalar_kind = '0;
    scalar_value = '0;
    ctrl_start = 1'b0;

    if (!$value$plusargs("case=%s", folder)) begin
      $fatal(1, "no +case=FOLDER");
    end
    if (!$value$plusargs("loads=%d", load_count) || !$value$plusargs("events=%d", event_count)
        || !$value$plusargs("iterations=%d", iterations)) begin
      $fatal(1, "missing +loads, +events or +iterations");
    end
    for (int tile = 0; tile < TILES; tile++) begin
      $readmemh($sformatf("%s/load%0d.hex", folder, tile), loads, tile * MAX_LOADS, tile * MAX_LOADS + load_count - 1);
      $readmemh($sformatf("%s/expect%0d.hex", folder, tile), expected, tile * 192, tile * 192 + 191);
    end
    $readmemh($sformatf("%s/events.hex", folder), events);
    if ($value$plusargs("rings=%d", ring_count)) begin
      if (TILES != 1 || ring_count > MAX_ALLREDUCES) begin
        $fatal(1, "ring tokens are checked on one tile, for at most %0d allreduces", MAX_ALLREDUCES);
      end
      $readmemh($sformatf("%s/rings.hex", folder), rings, 0, ring_count - 1);
      if ($value$plusargs("row_outside=%d", flag)) begin
        outside[ROW] = flag != 0;
      end
      if ($value$plusargs("column_outside=%d", flag)) begin
        outside[COLUMN] = flag != 0;
      end
    end

    wait_cycles(4);
    @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(3);

    // Load every tile, then start them together
    for (int tile = 0; tile < TILES; tile++) begin
      for (int index = 0; index < load_count; index++) begin
        logic [79:0] line;
        line = loads[tile*MAX_LOADS+index];
        transfer(tile, line[78:76], line[73:72], line[69:64], line[63:0]);
      end
    end
    wait_cycles(4);
    @(negedge clk);
    ctrl_start = 1'b1;
    @(negedge clk);
    ctrl_start = 1'b0;

    // Sums and broadcasts in the model's order
    if (!$value$plusargs("cycles=%d", limit)) begin
      limit = 40000;
    end
    deadline = cycle + limit;
    for (int index = 0; index < event_count; index++) begin
      step_event = events[index];
      if (step_event[39:36] == 4'd1) begin
        while (sums.size() == 0 && cycle < deadline) begin
          @(posedge clk);
        end
        if (sums.size() == 0) begin
          $display("ERROR: no global sum for event %0d by cycle %0d", index, cycle);
          errors++;
          continue;
        end
        if (sums[0] !== step_event[31:0]) begin
          $display("ERROR: event %0d: sum %08h, model %08h", index, sums[0], step_event[31:0]);
          errors++;
        end else begin
          $display("sum %0d: %08h at cycle %0d", index, sums[0], cycle);
        end
        void'(sums.pop_front());
      end else begin
        wait_cycles(8);
        @(negedge clk);
        scalar_valid = 1'b1;
        scalar_kind = step_event[35:32];
        scalar_value = step_event[31:0];
        @(negedge clk);
        scalar_valid = 1'b0;
        scalar_kind = '0;
        scalar_value = '0;
      end
    end

    // Every tile halts; the rings go quiet
    if ($value$plusargs("settle=%d", settle)) begin
      deadline = cycle + settle;
    end
    all_idle = 0;
    while (all_idle < 64 && cycle < deadline) begin
      @(posedge clk);
      all_idle++;
      for (int tile = 0; tile < TILES; tile++) begin
        if (status_busy[tile] || row_in_valid[tile] || col_in_valid[tile]) begin
          all_idle = 0;
        end
      end
    end
    if (all_idle < 64) begin
      $display("ERROR: tiles still busy at cycle %0d", cycle);
      errors++;
    end
    if (sums.size() != 0) begin
      $display("ERROR: %0d global sums beyond the model's", sums.size());
      errors++;
    end

    // Both laps of every allreduce on both rings, with the model's tokens
    for (int ring = 0; ring < 2 && ring_count > 0; ring++) begin
      string name;
      name = ring == ROW ? "row" : "column";
      if (ring_tokens[ring].size() != 2 * ring_count) begin
        $display("ERROR: %0d tokens out of the %s ring, expected %0d for %0d allreduces", ring_tokens[ring].size(),
                 name, 2 * ring_count, ring_count);
        errors++;
      end
      for (int index = 0; index < 2 * ring_count; index++) begin
        logic [31:0] model;
        string       lap;
        model = 32'(rings[index / 2] >> (32 * (3 - 2 * ring - index % 2)));
        lap = index % 2 == 0 ? "reduce" : "broadcast";
        if (index >= ring_tokens[ring].size()) begin
          $display("ERROR: allreduce %0d: no %s token on the %s ring, model %08h", index / 2, lap, name, model);
          errors++;
        end else if (ring_tokens[ring][index] !== model) begin
          $display("ERROR: allreduce %0d: %s token %08h on the %s ring, model %08h", index / 2, lap,
                   ring_tokens[ring][index], name, model);
          errors++;
        end else begin
          $display("allreduce %0d: %s token %08h on the %s ring", index / 2, lap, ring_tokens[ring][index], name);
        end
      end
    end

    // Read back the three memories of every tile
    for (int tile = 0; tile < TILES; tile++) begin
      for (int memory = 0; memory < 3; memory++) begin
        for (int word = 0; word < 64; word++) begin
          transfer(tile, 3'd5, 2'(memory), 6'(word), '0);
        end
      end
      wait_cycles(8);
      if (readback[tile].size() != 192) begin
        $display("ERROR: tile %0d returned %0d words for 192 requests", tile, readback[tile].size());
        errors++;
      end else begin
        for (int index = 0; index < 192; index++) begin
          if (readback[tile][index] !== expected[tile*192+index]) begin
            if (errors < 20) begin
              $display("ERROR: tile %0d memory %0d word %0d: %016h, model %016h", tile, index / 64,
                       index % 64, readback[tile][index], expected[tile*192+index]);
            end
            errors++;
          end
        end
      end
    end

    $display("FIGURE issue_cycles %0d", status_issue_cycles[0]);
    if (TILES > 1 && CHAIN_STALL == 0) begin
      $display("FIGURE hop_cycles %0d", hop_cycles[0]);
      if (SHARED_COLUMN) begin
        $display("FIGURE column_hop_cycles %0d", hop_cycles[1]);
      end
    end
    // Stalls count in the figure; they come in whole slots
    if (iterations > 0 && HALO_DELAY == 0 && status_issue_cycles[0] != 16'(768 * 2 / LANES)) begin
      $display("ERROR: issue cycles %0d, expected %0d", status_issue_cycles[0], 768 * 2 / LANES);
      errors++;
    end
    if (iterations > 0 && HALO_DELAY != 0
        && (status_issue_cycles[0] < 16'(768 * 2 / LANES) || status_issue_cycles[0] % (8 / LANES) != 0)) begin
      $display("ERROR: issue cycles %0d with a slow link", status_issue_cycles[0]);
      errors++;
    end
    for (int ring = 0; ring < (SHARED_COLUMN ? 2 : 1); ring++) begin
      if (TILES > 1 && CHAIN_STALL == 0 && (hop_cycles[ring] < 0 || hop_cycles[ring] > 6)) begin
        $display("ERROR: hop of %0d cycles on ring %0d", hop_cycles[ring], ring);
        errors++;
      end
    end
    if (errors == 0) begin
      $display("PASS tile: %0d events, %0d words, %0d cycles", event_count, 192 * TILES, cycle);
    end else begin
      $display("FAIL tile: %0d errors", errors);
    end
    $finish;
  end

endmodule
