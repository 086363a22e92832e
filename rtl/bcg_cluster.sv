// Malkoha-BCG cluster: eight solver tiles in two rows of four, each with its
// four memories, joined by one link stage on every halo and chain hop and at
// every halo and chain port. The top also holds the scalar unit, which reads the
// global sums off the column-0 link between tiles 7 and 0, the load and unload
// stream, and the register-ring node. Row 0 holds tiles 0..3 west to east and
// row 1 tiles 7..4, so every tile's row chain enters from its west neighbour and
// its column chain from its north neighbour.
module bcg_cluster (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_clk0,
  input  logic         scan_clk1,
  input  logic         scan_clk2,
  input  logic         scan_clk3,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out,
  output logic [31:0]  halo_n0_tx_data,
  output logic         halo_n0_tx_valid,
  input  logic         halo_n0_tx_credit,
  input  logic [31:0]  halo_n0_rx_data,
  input  logic         halo_n0_rx_valid,
  output logic         halo_n0_rx_credit,
  output logic [31:0]  halo_n1_tx_data,
  output logic         halo_n1_tx_valid,
  input  logic         halo_n1_tx_credit,
  input  logic [31:0]  halo_n1_rx_data,
  input  logic         halo_n1_rx_valid,
  output logic         halo_n1_rx_credit,
  output logic [31:0]  halo_n2_tx_data,
  output logic         halo_n2_tx_valid,
  input  logic         halo_n2_tx_credit,
  input  logic [31:0]  halo_n2_rx_data,
  input  logic         halo_n2_rx_valid,
  output logic         halo_n2_rx_credit,
  output logic [31:0]  halo_n3_tx_data,
  output logic         halo_n3_tx_valid,
  input  logic         halo_n3_tx_credit,
  input  logic [31:0]  halo_n3_rx_data,
  input  logic         halo_n3_rx_valid,
  output logic         halo_n3_rx_credit,
  output logic [31:0]  halo_s0_tx_data,
  output logic         halo_s0_tx_valid,
  input  logic         halo_s0_tx_credit,
  input  logic [31:0]  halo_s0_rx_data,
  input  logic         halo_s0_rx_valid,
  output logic         halo_s0_rx_credit,
  output logic [31:0]  halo_s1_tx_data,
  output logic         halo_s1_tx_valid,
  input  logic         halo_s1_tx_credit,
  input  logic [31:0]  halo_s1_rx_data,
  input  logic         halo_s1_rx_valid,
  output logic         halo_s1_rx_credit,
  output logic [31:0]  halo_s2_tx_data,
  output logic         halo_s2_tx_valid,
  input  logic         halo_s2_tx_credit,
  input  logic [31:0]  halo_s2_rx_data,
  input  logic         halo_s2_rx_valid,
  output logic         halo_s2_rx_credit,
  output logic [31:0]  halo_s3_tx_data,
  output logic         halo_s3_tx_valid,
  input  logic         halo_s3_tx_credit,
  input  logic [31:0]  halo_s3_rx_data,
  input  logic         halo_s3_rx_valid,
  output logic         halo_s3_rx_credit,
  output logic [31:0]  halo_w0_tx_data,
  output logic         halo_w0_tx_valid,
  input  logic         halo_w0_tx_credit,
  input  logic [31:0]  halo_w0_rx_data,
  input  logic         halo_w0_rx_valid,
  output logic         halo_w0_rx_credit,
  output logic [31:0]  halo_w1_tx_data,
  output logic         halo_w1_tx_valid,
  input  logic         halo_w1_tx_credit,
  input  logic [31:0]  halo_w1_rx_data,
  input  logic         halo_w1_rx_valid,
  output logic         halo_w1_rx_credit,
  output logic [31:0]  halo_e0_tx_data,
  output logic         halo_e0_tx_valid,
  input  logic         halo_e0_tx_credit,
  input  logic [31:0]  halo_e0_rx_data,
  input  logic         halo_e0_rx_valid,
  output logic         halo_e0_rx_credit,
  output logic [31:0]  halo_e1_tx_data,
  output logic         halo_e1_tx_valid,
  input  logic         halo_e1_tx_credit,
  input  logic [31:0]  halo_e1_rx_data,
  input  logic         halo_e1_rx_valid,
  output logic         halo_e1_rx_credit,
  input  logic [31:0]  row0_in_data,
  input  logic         row0_in_valid,
  output logic         row0_in_ready,
  input  logic [31:0]  row1_in_data,
  input  logic         row1_in_valid,
  output logic         row1_in_ready,
  output logic [31:0]  row0_out_data,
  output logic         row0_out_valid,
  input  logic         row0_out_ready,
  output logic [31:0]  row1_out_data,
  output logic         row1_out_valid,
  input  logic         row1_out_ready,
  input  logic [31:0]  col0_in_data,
  input  logic         col0_in_valid,
  output logic         col0_in_ready,
  input  logic [31:0]  col1_in_data,
  input  logic         col1_in_valid,
  output logic         col1_in_ready,
  input  logic [31:0]  col2_in_data,
  input  logic         col2_in_valid,
  output logic         col2_in_ready,
  input  logic [31:0]  col3_in_data,
  input  logic         col3_in_valid,
  output logic         col3_in_ready,
  output logic [31:0]  col0_out_data,
  output logic         col0_out_valid,
  input  logic         col0_out_ready,
  output logic [31:0]  col1_out_data,
  output logic         col1_out_valid,
  input  logic         col1_out_ready,
  output logic [31:0]  col2_out_data,
  output logic         col2_out_valid,
  input  logic         col2_out_ready,
  output logic [31:0]  col3_out_data,
  output logic         col3_out_valid,
  input  logic         col3_out_ready,
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  input  logic [31:0]  ring_in_data,
  input  logic         ring_in_valid,
  output logic [31:0]  ring_out_data,
  output logic         ring_out_valid
);

  localparam int NORTH = 0;
  localparam int SOUTH = 1;
  localparam int EAST = 2;
  localparam int WEST = 3;

  localparam logic [2:0] STATE_BUSY = 3'd1;

  // Placement
  function automatic int tile_row(input int tile);
    return tile / 4;
  endfunction

  function automatic int tile_column(input int tile);
    return tile < 4 ? tile : 7 - tile;
  endfunction

  function automatic int tile_at(input int row, input int column);
    return row == 0 ? column : 7 - column;
  endfunction

  function automatic int opposite(input int direction);
    case (direction)
      NORTH: return SOUTH;
      SOUTH: return NORTH;
      EAST: return WEST;
      default: return EAST;
    endcase
  endfunction

  // Neighbouring tile, or -1 at the cluster edge
  function automatic int neighbour(input int tile, input int direction);
    int row;
    int column;
    row = tile_row(tile);
    column = tile_column(tile);
    case (direction)
      NORTH: return row == 0 ? tile_at(1, column) : -1;
      SOUTH: return row == 1 ? tile_at(0, column) : -1;
      EAST: return column < 3 ? tile_at(row, column + 1) : -1;
      default: return column > 0 ? tile_at(row, column - 1) : -1;
    endcase
  endfunction

  // Halo port at the cluster edge: n0..n3, s0..s3 by column, w0, w1, e0, e1 by row
  function automatic int edge_port(input int tile, input int direction);
    case (direction)
      NORTH: return tile_column(tile);
      SOUTH: return 4 + tile_column(tile);
      WEST: return 8 + tile_row(tile);
      default: return 10 + tile_row(tile);
    endcase
  endfunction

  // Clock entry
  // The five muxes sit together, and one balanced tree is built behind them
  // in every mode. Group 0 clocks the top and tiles 0 and 1, group k tiles 2k
  // and 2k+1.
  logic [3:0] group_clock;
  logic       ring_clock;

  clock_mux u_clock_mux0 (
    .clock0    (clk),
    .clock1    (scan_clk0),
    .select    (test_mode),
    .clock_out (group_clock[0])
  );

  clock_mux u_clock_mux1 (
    .clock0    (clk),
    .clock1    (scan_clk1),
    .select    (test_mode),
    .clock_out (group_clock[1])
  );

  clock_mux u_clock_mux2 (
    .clock0    (clk),
    .clock1    (scan_clk2),
    .select    (test_mode),
    .clock_out (group_clock[2])
  );

  clock_mux u_clock_mux3 (
    .clock0    (clk),
    .clock1    (scan_clk3),
    .select    (test_mode),
    .clock_out (group_clock[3])
  );

  clock_mux u_clock_mux_ring (
    .clock0    (ring_clk),
    .clock1    (scan_clk0),
    .select    (test_mode),
    .clock_out (ring_clock)
  );

  // Core reset
  // The tiles register tile_rst_n once more, so they and the top's port logic
  // on core_rst_n leave reset in the same cycle.
  logic tile_rst_n;
  logic core_rst_n;

  reset_pipe #(
    .STAGES(2)
  ) u_reset_pipe (
    .clk         (group_clock[0]),
    .reset_in_n  (rst_n),
    .reset_out_n (tile_rst_n)
  );

  reset_pipe #(
    .STAGES(1)
  ) u_core_reset (
    .clk         (group_clock[0]),
    .reset_in_n  (tile_rst_n),
    .reset_out_n (core_rst_n)
  );

  // Register ring
  logic        ctrl_start;
  logic        ctrl_unload;
  logic [31:0] settings_tol2;
  logic [15:0] settings_maxiter;
  logic [15:0] settings_heads;
  logic [31:0] settings_missing;
  logic [2:0]  solver_state;
  logic [15:0] iterations;
  logic        unload_busy;
  logic        stream_busy;
  logic [15:0] issue_cycles;

  ring_node u_ring_node (
    .ring_clk         (ring_clock),
    .ring_rst_n       (ring_rst_n),
    .ring_in_data     (ring_in_data),
    .ring_in_valid    (ring_in_valid),
    .ring_out_data    (ring_out_data),
    .ring_out_valid   (ring_out_valid),
    .clk              (group_clock[0]),
    .core_rst_n       (core_rst_n),
    .ctrl_start       (ctrl_start),
    .ctrl_unload      (ctrl_unload),
    .set_tol2         (settings_tol2),
    .set_maxiter      (settings_maxiter),
    .set_heads        (settings_heads),
    .set_missing      (settings_missing),
    .stat_state       (solver_state),
    .stat_iterations  (iterations),
    .stat_unload_busy (stream_busy),
    .stat_issue       (issue_cycles)
  );

  // Halo mesh
  logic [31:0] halo_tx_data   [8][4];
  logic        halo_tx_valid  [8][4];
  logic        halo_tx_credit [8][4];
  logic [31:0] halo_rx_data   [8][4];
  logic        halo_rx_valid  [8][4];
  logic        halo_rx_credit [8][4];

  // Halo ports, in edge_port order
  logic [31:0] edge_tx_data   [12];
  logic        edge_tx_valid  [12];
  logic        edge_tx_credit [12];
  logic [31:0] edge_rx_data   [12];
  logic        edge_rx_valid  [12];
  logic        edge_rx_credit [12];

  assign halo_n0_tx_data = edge_tx_data[0];
  assign halo_n0_tx_valid = edge_tx_valid[0];
  assign edge_tx_credit[0] = halo_n0_tx_credit;
  assign edge_rx_data[0] = halo_n0_rx_data;
  assign edge_rx_valid[0] = halo_n0_rx_valid;
  assign halo_n0_rx_credit = edge_rx_credit[0];

  assign halo_n1_tx_data = edge_tx_data[1];
  assign halo_n1_tx_valid = edge_tx_valid[1];
  assign edge_tx_credit[1] = halo_n1_tx_credit;
  assign edge_rx_data[1] = halo_n1_rx_data;
  assign edge_rx_valid[1] = halo_n1_rx_valid;
  assign halo_n1_rx_credit = edge_rx_credit[1];

  assign halo_n2_tx_data = edge_tx_data[2];
  assign halo_n2_tx_valid = edge_tx_valid[2];
  assign edge_tx_credit[2] = halo_n2_tx_credit;
  assign edge_rx_data[2] = halo_n2_rx_data;
  assign edge_rx_valid[2] = halo_n2_rx_valid;
  assign halo_n2_rx_credit = edge_rx_credit[2];

  assign halo_n3_tx_data = edge_tx_data[3];
  assign halo_n3_tx_valid = edge_tx_valid[3];
  assign edge_tx_credit[3] = halo_n3_tx_credit;
  assign edge_rx_data[3] = halo_n3_rx_data;
  assign edge_rx_valid[3] = halo_n3_rx_valid;
  assign halo_n3_rx_credit = edge_rx_credit[3];

  assign halo_s0_tx_data = edge_tx_data[4];
  assign halo_s0_tx_valid = edge_tx_valid[4];
  assign edge_tx_credit[4] = halo_s0_tx_credit;
  assign edge_rx_data[4] = halo_s0_rx_data;
  assign edge_rx_valid[4] = halo_s0_rx_valid;
  assign halo_s0_rx_credit = edge_rx_credit[4];

  assign halo_s1_tx_data = edge_tx_data[5];
  assign halo_s1_tx_valid = edge_tx_valid[5];
  assign edge_tx_credit[5] = halo_s1_tx_credit;
  assign edge_rx_data[5] = halo_s1_rx_data;
  assign edge_rx_valid[5] = halo_s1_rx_valid;
  assign halo_s1_rx_credit = edge_rx_credit[5];

  assign halo_s2_tx_data = edge_tx_data[6];
  assign halo_s2_tx_valid = edge_tx_valid[6];
  assign edge_tx_credit[6] = halo_s2_tx_credit;
  assign edge_rx_data[6] = halo_s2_rx_data;
  assign edge_rx_valid[6] = halo_s2_rx_valid;
  assign halo_s2_rx_credit = edge_rx_credit[6];

  assign halo_s3_tx_data = edge_tx_data[7];
  assign halo_s3_tx_valid = edge_tx_valid[7];
  assign edge_tx_credit[7] = halo_s3_tx_credit;
  assign edge_rx_data[7] = halo_s3_rx_data;
  assign edge_rx_valid[7] = halo_s3_rx_valid;
  assign halo_s3_rx_credit = edge_rx_credit[7];

  assign halo_w0_tx_data = edge_tx_data[8];
  assign halo_w0_tx_valid = edge_tx_valid[8];
  assign edge_tx_credit[8] = halo_w0_tx_credit;
  assign edge_rx_data[8] = halo_w0_rx_data;
  assign edge_rx_valid[8] = halo_w0_rx_valid;
  assign halo_w0_rx_credit = edge_rx_credit[8];

  assign halo_w1_tx_data = edge_tx_data[9];
  assign halo_w1_tx_valid = edge_tx_valid[9];
  assign edge_tx_credit[9] = halo_w1_tx_credit;
  assign edge_rx_data[9] = halo_w1_rx_data;
  assign edge_rx_valid[9] = halo_w1_rx_valid;
  assign halo_w1_rx_credit = edge_rx_credit[9];

  assign halo_e0_tx_data = edge_tx_data[10];
  assign halo_e0_tx_valid = edge_tx_valid[10];
  assign edge_tx_credit[10] = halo_e0_tx_credit;
  assign edge_rx_data[10] = halo_e0_rx_data;
  assign edge_rx_valid[10] = halo_e0_rx_valid;
  assign halo_e0_rx_credit = edge_rx_credit[10];

  assign halo_e1_tx_data = edge_tx_data[11];
  assign halo_e1_tx_valid = edge_tx_valid[11];
  assign edge_tx_credit[11] = halo_e1_tx_credit;
  assign edge_rx_data[11] = halo_e1_rx_data;
  assign edge_rx_valid[11] = halo_e1_rx_valid;
  assign halo_e1_rx_credit = edge_rx_credit[11];

  // One receive stage per tile side, and a send stage where the side is a port
  for (genvar tile = 0; tile < 8; tile++) begin : g_halo
    for (genvar direction = 0; direction < 4; direction++) begin : g_side
      localparam int NEIGHBOUR = neighbour(tile, direction);
      localparam int FACING = opposite(direction);
      localparam int PORT = edge_port(tile, direction);

      if (NEIGHBOUR >= 0) begin : g_inner
        link_stage #(
          .CREDIT(1'b1)
        ) u_link (
          .clk        (group_clock[0]),
          .rst_n      (core_rst_n),
          .in_data    (halo_tx_data[NEIGHBOUR][FACING]),
          .in_valid   (halo_tx_valid[NEIGHBOUR][FACING]),
          .in_return  (halo_tx_credit[NEIGHBOUR][FACING]),
          .out_data   (halo_rx_data[tile][direction]),
          .out_valid  (halo_rx_valid[tile][direction]),
          .out_return (halo_rx_credit[tile][direction])
        );
      end else begin : g_edge
        link_stage #(
          .CREDIT(1'b1)
        ) u_link_in (
          .clk        (group_clock[0]),
          .rst_n      (core_rst_n),
          .in_data    (edge_rx_data[PORT]),
          .in_valid   (edge_rx_valid[PORT]),
          .in_return  (edge_rx_credit[PORT]),
          .out_data   (halo_rx_data[tile][direction]),
          .out_valid  (halo_rx_valid[tile][direction]),
          .out_return (halo_rx_credit[tile][direction])
        );

        link_stage #(
          .CREDIT(1'b1)
        ) u_link_out (
          .clk        (group_clock[0]),
          .rst_n      (core_rst_n),
          .in_data    (halo_tx_data[tile][direction]),
          .in_valid   (halo_tx_valid[tile][direction]),
          .in_return  (halo_tx_credit[tile][direction]),
          .out_data   (edge_tx_data[PORT]),
          .out_valid  (edge_tx_valid[PORT]),
          .out_return (edge_tx_credit[PORT])
        );
      end
    end
  end

  // Chains
  logic [31:0] row_in_data   [8];
  logic        row_in_valid  [8];
  logic        row_in_ready  [8];
  logic [31:0] row_out_data  [8];
  logic        row_out_valid [8];
  logic        row_out_ready [8];
  logic [31:0] col_in_data   [8];
  logic        col_in_valid  [8];
  logic        col_in_ready  [8];
  logic [31:0] col_out_data  [8];
  logic        col_out_valid [8];
  logic        col_out_ready [8];

  // Chain ports, rows by row and columns by column
  logic [31:0] row_entry_data  [2];
  logic        row_entry_valid [2];
  logic        row_entry_ready [2];
  logic [31:0] row_exit_data   [2];
  logic        row_exit_valid  [2];
  logic        row_exit_ready  [2];
  logic [31:0] col_entry_data  [4];
  logic        col_entry_valid [4];
  logic        col_entry_ready [4];
  logic [31:0] col_exit_data   [4];
  logic        col_exit_valid  [4];
  logic        col_exit_ready  [4];

  assign row_entry_data[0] = row0_in_data;
  assign row_entry_valid[0] = row0_in_valid;
  assign row0_in_ready = row_entry_ready[0];
  assign row0_out_data = row_exit_data[0];
  assign row0_out_valid = row_exit_valid[0];
  assign row_exit_ready[0] = row0_out_ready;

  assign row_entry_data[1] = row1_in_data;
  assign row_entry_valid[1] = row1_in_valid;
  assign row1_in_ready = row_entry_ready[1];
  assign row1_out_data = row_exit_data[1];
  assign row1_out_valid = row_exit_valid[1];
  assign row_exit_ready[1] = row1_out_ready;

  assign col_entry_data[0] = col0_in_data;
  assign col_entry_valid[0] = col0_in_valid;
  assign col0_in_ready = col_entry_ready[0];
  assign col0_out_data = col_exit_data[0];
  assign col0_out_valid = col_exit_valid[0];
  assign col_exit_ready[0] = col0_out_ready;

  assign col_entry_data[1] = col1_in_data;
  assign col_entry_valid[1] = col1_in_valid;
  assign col1_in_ready = col_entry_ready[1];
  assign col1_out_data = col_exit_data[1];
  assign col1_out_valid = col_exit_valid[1];
  assign col_exit_ready[1] = col1_out_ready;

  assign col_entry_data[2] = col2_in_data;
  assign col_entry_valid[2] = col2_in_valid;
  assign col2_in_ready = col_entry_ready[2];
  assign col2_out_data = col_exit_data[2];
  assign col2_out_valid = col_exit_valid[2];
  assign col_exit_ready[2] = col2_out_ready;

  assign col_entry_data[3] = col3_in_data;
  assign col_entry_valid[3] = col3_in_valid;
  assign col3_in_ready = col_entry_ready[3];
  assign col3_out_data = col_exit_data[3];
  assign col3_out_valid = col_exit_valid[3];
  assign col_exit_ready[3] = col3_out_ready;

  // Rows run west to east and columns north to south
  for (genvar tile = 0; tile < 8; tile++) begin : g_chain
    localparam int WEST_TILE = neighbour(tile, WEST);
    localparam int NORTH_TILE = neighbour(tile, NORTH);
    localparam int ROW = tile_row(tile);
    localparam int COLUMN = tile_column(tile);

    if (WEST_TILE >= 0) begin : g_row_inner
      link_stage u_row_link (
        .clk        (group_clock[0]),
        .rst_n      (core_rst_n),
        .in_data    (row_out_data[WEST_TILE]),
        .in_valid   (row_out_valid[WEST_TILE]),
        .in_return  (row_out_ready[WEST_TILE]),
        .out_data   (row_in_data[tile]),
        .out_valid  (row_in_valid[tile]),
        .out_return (row_in_ready[tile])
      );
    end else begin : g_row_entry
      link_stage u_row_link (
        .clk        (group_clock[0]),
        .rst_n      (core_rst_n),
        .in_data    (row_entry_data[ROW]),
        .in_valid   (row_entry_valid[ROW]),
        .in_return  (row_entry_ready[ROW]),
        .out_data   (row_in_data[tile]),
        .out_valid  (row_in_valid[tile]),
        .out_return (row_in_ready[tile])
      );
    end

    if (neighbour(tile, EAST) < 0) begin : g_row_exit
      link_stage u_row_exit (
        .clk        (group_clock[0]),
        .rst_n      (core_rst_n),
        .in_data    (row_out_data[tile]),
        .in_valid   (row_out_valid[tile]),
        .in_return  (row_out_ready[tile]),
        .out_data   (row_exit_data[ROW]),
        .out_valid  (row_exit_valid[ROW]),
        .out_return (row_exit_ready[ROW])
      );
    end

    if (NORTH_TILE >= 0) begin : g_col_inner
      link_stage u_col_link (
        .clk        (group_clock[0]),
        .rst_n      (core_rst_n),
        .in_data    (col_out_data[NORTH_TILE]),
        .in_valid   (col_out_valid[NORTH_TILE]),
        .in_return  (col_out_ready[NORTH_TILE]),
        .out_data   (col_in_data[tile]),
        .out_valid  (col_in_valid[tile]),
        .out_return (col_in_ready[tile])
      );
    end else begin : g_col_entry
      link_stage u_col_link (
        .clk        (group_clock[0]),
        .rst_n      (core_rst_n),
        .in_data    (col_entry_data[COLUMN]),
        .in_valid   (col_entry_valid[COLUMN]),
        .in_return  (col_entry_ready[COLUMN]),
        .out_data   (col_in_data[tile]),
        .out_valid  (col_in_valid[tile]),
        .out_return (col_in_ready[tile])
      );
    end

    if (neighbour(tile, SOUTH) < 0) begin : g_col_exit
      link_stage u_col_exit (
        .clk        (group_clock[0]),
        .rst_n      (core_rst_n),
        .in_data    (col_out_data[tile]),
        .in_valid   (col_out_valid[tile]),
        .in_return  (col_out_ready[tile]),
        .out_data   (col_exit_data[COLUMN]),
        .out_valid  (col_exit_valid[COLUMN]),
        .out_return (col_exit_ready[COLUMN])
      );
    end
  end

  // Scalar unit
  logic [7:0]  tile_busy;
  logic        scalar_valid;
  logic [3:0]  scalar_kind;
  logic [31:0] scalar_value;
  logic        sum_token_valid;

  // A chain token that waits in one of the six exit stages
  logic exits_busy;

  assign exits_busy = row_exit_valid[0] | row_exit_valid[1] | col_exit_valid[0] | col_exit_valid[1]
                    | col_exit_valid[2] | col_exit_valid[3];

  // Every transfer from tile 7 into tile 0
  assign sum_token_valid = col_in_valid[0] & col_in_ready[0];

  scalar_unit u_scalar_unit (
    .clk          (group_clock[0]),
    .rst_n        (core_rst_n),
    .start        (ctrl_start),
    .tol2         (settings_tol2),
    .maxiter      (settings_maxiter),
    .token_valid  (sum_token_valid),
    .token_data   (col_in_data[0]),
    .tile_busy    (tile_busy),
    .exits_busy   (exits_busy),
    .scalar_valid (scalar_valid),
    .scalar_kind  (scalar_kind),
    .scalar_value (scalar_value),
    .solver_state (solver_state),
    .iterations   (iterations)
  );

  // Load and unload streams
  logic             solve_busy;
  logic [7:0]       load_valid;
  logic [2:0]       load_target;
  logic [5:0]       load_addr;
  logic [1:0]       load_part;
  logic [63:0]      load_data;
  logic [7:0]       unload_valid;
  logic [7:0][63:0] unload_data;

  assign solve_busy = solver_state == STATE_BUSY;

  stream_unit u_stream_unit (
    .clk           (group_clock[0]),
    .rst_n         (core_rst_n),
    .start         (ctrl_start),
    .solve_busy    (solve_busy),
    .unload_start  (ctrl_unload),
    .unload_busy   (unload_busy),
    .stream_busy   (stream_busy),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .load_valid    (load_valid),
    .load_target   (load_target),
    .load_addr     (load_addr),
    .load_part     (load_part),
    .load_data     (load_data),
    .unload_valid  (unload_valid),
    .unload_data   (unload_data)
  );

  // Scan strings run from tile 7 to tile 0; the top's own chains are stitched in the flow
  logic [15:0] tile_scan_out [8];

  assign scan_out[15:0] = tile_scan_out[0];
  assign scan_out[23:16] = '0;

  // Tile memories
  logic         coef_ce    [8];
  logic         coef_we    [8];
  logic [5:0]   coef_addr  [8];
  logic [255:0] coef_wdata [8];
  logic [255:0] coef_rdata [8];
  logic         vec_ren    [8][3];
  logic         vec_wen    [8][3];
  logic [5:0]   vec_raddr  [8][3];
  logic [5:0]   vec_waddr  [8][3];
  logic [63:0]  vec_wdata  [8][3];
  logic [63:0]  vec_wmask  [8][3];
  logic [63:0]  vec_rdata  [8][3];

  // Tile 0
  bcg_tile u_tile0 (
    .clk                 (group_clock[0]),
    .rst_n               (tile_rst_n),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (tile_scan_out[1]),
    .scan_out            (tile_scan_out[0]),
    .halo_n_tx_data      (halo_tx_data[0][NORTH]),
    .halo_n_tx_valid     (halo_tx_valid[0][NORTH]),
    .halo_n_tx_credit    (halo_tx_credit[0][NORTH]),
    .halo_n_rx_data      (halo_rx_data[0][NORTH]),
    .halo_n_rx_valid     (halo_rx_valid[0][NORTH]),
    .halo_n_rx_credit    (halo_rx_credit[0][NORTH]),
    .halo_s_tx_data      (halo_tx_data[0][SOUTH]),
    .halo_s_tx_valid     (halo_tx_valid[0][SOUTH]),
    .halo_s_tx_credit    (halo_tx_credit[0][SOUTH]),
    .halo_s_rx_data      (halo_rx_data[0][SOUTH]),
    .halo_s_rx_valid     (halo_rx_valid[0][SOUTH]),
    .halo_s_rx_credit    (halo_rx_credit[0][SOUTH]),
    .halo_e_tx_data      (halo_tx_data[0][EAST]),
    .halo_e_tx_valid     (halo_tx_valid[0][EAST]),
    .halo_e_tx_credit    (halo_tx_credit[0][EAST]),
    .halo_e_rx_data      (halo_rx_data[0][EAST]),
    .halo_e_rx_valid     (halo_rx_valid[0][EAST]),
    .halo_e_rx_credit    (halo_rx_credit[0][EAST]),
    .halo_w_tx_data      (halo_tx_data[0][WEST]),
    .halo_w_tx_valid     (halo_tx_valid[0][WEST]),
    .halo_w_tx_credit    (halo_tx_credit[0][WEST]),
    .halo_w_rx_data      (halo_rx_data[0][WEST]),
    .halo_w_rx_valid     (halo_rx_valid[0][WEST]),
    .halo_w_rx_credit    (halo_rx_credit[0][WEST]),
    .row_in_data         (row_in_data[0]),
    .row_in_valid        (row_in_valid[0]),
    .row_in_ready        (row_in_ready[0]),
    .row_out_data        (row_out_data[0]),
    .row_out_valid       (row_out_valid[0]),
    .row_out_ready       (row_out_ready[0]),
    .col_in_data         (col_in_data[0]),
    .col_in_valid        (col_in_valid[0]),
    .col_in_ready        (col_in_ready[0]),
    .col_out_data        (col_out_data[0]),
    .col_out_valid       (col_out_valid[0]),
    .col_out_ready       (col_out_ready[0]),
    .coef_ce             (coef_ce[0]),
    .coef_we             (coef_we[0]),
    .coef_addr           (coef_addr[0]),
    .coef_wdata          (coef_wdata[0]),
    .coef_rdata          (coef_rdata[0]),
    .vec0_ren            (vec_ren[0][0]),
    .vec0_wen            (vec_wen[0][0]),
    .vec0_raddr          (vec_raddr[0][0]),
    .vec0_waddr          (vec_waddr[0][0]),
    .vec0_wdata          (vec_wdata[0][0]),
    .vec0_wmask          (vec_wmask[0][0]),
    .vec0_rdata          (vec_rdata[0][0]),
    .vec1_ren            (vec_ren[0][1]),
    .vec1_wen            (vec_wen[0][1]),
    .vec1_raddr          (vec_raddr[0][1]),
    .vec1_waddr          (vec_waddr[0][1]),
    .vec1_wdata          (vec_wdata[0][1]),
    .vec1_wmask          (vec_wmask[0][1]),
    .vec1_rdata          (vec_rdata[0][1]),
    .vec2_ren            (vec_ren[0][2]),
    .vec2_wen            (vec_wen[0][2]),
    .vec2_raddr          (vec_raddr[0][2]),
    .vec2_waddr          (vec_waddr[0][2]),
    .vec2_wdata          (vec_wdata[0][2]),
    .vec2_wmask          (vec_wmask[0][2]),
    .vec2_rdata          (vec_rdata[0][2]),
    .scalar_valid        (scalar_valid),
    .scalar_kind         (scalar_kind),
    .scalar_value        (scalar_value),
    .ctrl_start          (ctrl_start),
    .ctrl_missing        (settings_missing[3:0]),
    .ctrl_row_head       (settings_heads[0]),
    .ctrl_col_head       (settings_heads[8]),
    .status_busy         (tile_busy[0]),
    .status_issue_cycles (issue_cycles),
    .load_valid          (load_valid[0]),
    .load_target         (load_target),
    .load_addr           (load_addr),
    .load_part           (load_part),
    .load_data           (load_data),
    .unload_valid        (unload_valid[0]),
    .unload_data         (unload_data[0])
  );

  coef_sram u_coef0 (
    .clk     (group_clock[0]),
    .scan_en (scan_en),
    .ce      (coef_ce[0]),
    .we      (coef_we[0]),
    .addr    (coef_addr[0]),
    .wdata   (coef_wdata[0]),
    .rdata   (coef_rdata[0])
  );

  vec_sram u_vec0_0 (
    .clk     (group_clock[0]),
    .scan_en (scan_en),
    .ren     (vec_ren[0][0]),
    .raddr   (vec_raddr[0][0]),
    .wen     (vec_wen[0][0]),
    .waddr   (vec_waddr[0][0]),
    .wdata   (vec_wdata[0][0]),
    .wmask   (vec_wmask[0][0]),
    .rdata   (vec_rdata[0][0])
  );

  vec_sram u_vec0_1 (
    .clk     (group_clock[0]),
    .scan_en (scan_en),
    .ren     (vec_ren[0][1]),
    .raddr   (vec_raddr[0][1]),
    .wen     (vec_wen[0][1]),
    .waddr   (vec_waddr[0][1]),
    .wdata   (vec_wdata[0][1]),
    .wmask   (vec_wmask[0][1]),
    .rdata   (vec_rdata[0][1])
  );

  vec_sram u_vec0_2 (
    .clk     (group_clock[0]),
    .scan_en (scan_en),
    .ren     (vec_ren[0][2]),
    .raddr   (vec_raddr[0][2]),
    .wen     (vec_wen[0][2]),
    .waddr   (vec_waddr[0][2]),
    .wdata   (vec_wdata[0][2]),
    .wmask   (vec_wmask[0][2]),
    .rdata   (vec_rdata[0][2])
  );

  // Tile 1
  bcg_tile u_tile1 (
    .clk                 (group_clock[0]),
    .rst_n               (tile_rst_n),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (tile_scan_out[2]),
    .scan_out            (tile_scan_out[1]),
    .halo_n_tx_data      (halo_tx_data[1][NORTH]),
    .halo_n_tx_valid     (halo_tx_valid[1][NORTH]),
    .halo_n_tx_credit    (halo_tx_credit[1][NORTH]),
    .halo_n_rx_data      (halo_rx_data[1][NORTH]),
    .halo_n_rx_valid     (halo_rx_valid[1][NORTH]),
    .halo_n_rx_credit    (halo_rx_credit[1][NORTH]),
    .halo_s_tx_data      (halo_tx_data[1][SOUTH]),
    .halo_s_tx_valid     (halo_tx_valid[1][SOUTH]),
    .halo_s_tx_credit    (halo_tx_credit[1][SOUTH]),
    .halo_s_rx_data      (halo_rx_data[1][SOUTH]),
    .halo_s_rx_valid     (halo_rx_valid[1][SOUTH]),
    .halo_s_rx_credit    (halo_rx_credit[1][SOUTH]),
    .halo_e_tx_data      (halo_tx_data[1][EAST]),
    .halo_e_tx_valid     (halo_tx_valid[1][EAST]),
    .halo_e_tx_credit    (halo_tx_credit[1][EAST]),
    .halo_e_rx_data      (halo_rx_data[1][EAST]),
    .halo_e_rx_valid     (halo_rx_valid[1][EAST]),
    .halo_e_rx_credit    (halo_rx_credit[1][EAST]),
    .halo_w_tx_data      (halo_tx_data[1][WEST]),
    .halo_w_tx_valid     (halo_tx_valid[1][WEST]),
    .halo_w_tx_credit    (halo_tx_credit[1][WEST]),
    .halo_w_rx_data      (halo_rx_data[1][WEST]),
    .halo_w_rx_valid     (halo_rx_valid[1][WEST]),
    .halo_w_rx_credit    (halo_rx_credit[1][WEST]),
    .row_in_data         (row_in_data[1]),
    .row_in_valid        (row_in_valid[1]),
    .row_in_ready        (row_in_ready[1]),
    .row_out_data        (row_out_data[1]),
    .row_out_valid       (row_out_valid[1]),
    .row_out_ready       (row_out_ready[1]),
    .col_in_data         (col_in_data[1]),
    .col_in_valid        (col_in_valid[1]),
    .col_in_ready        (col_in_ready[1]),
    .col_out_data        (col_out_data[1]),
    .col_out_valid       (col_out_valid[1]),
    .col_out_ready       (col_out_ready[1]),
    .coef_ce             (coef_ce[1]),
    .coef_we             (coef_we[1]),
    .coef_addr           (coef_addr[1]),
    .coef_wdata          (coef_wdata[1]),
    .coef_rdata          (coef_rdata[1]),
    .vec0_ren            (vec_ren[1][0]),
    .vec0_wen            (vec_wen[1][0]),
    .vec0_raddr          (vec_raddr[1][0]),
    .vec0_waddr          (vec_waddr[1][0]),
    .vec0_wdata          (vec_wdata[1][0]),
    .vec0_wmask          (vec_wmask[1][0]),
    .vec0_rdata          (vec_rdata[1][0]),
    .vec1_ren            (vec_ren[1][1]),
    .vec1_wen            (vec_wen[1][1]),
    .vec1_raddr          (vec_raddr[1][1]),
    .vec1_waddr          (vec_waddr[1][1]),
    .vec1_wdata          (vec_wdata[1][1]),
    .vec1_wmask          (vec_wmask[1][1]),
    .vec1_rdata          (vec_rdata[1][1]),
    .vec2_ren            (vec_ren[1][2]),
    .vec2_wen            (vec_wen[1][2]),
    .vec2_raddr          (vec_raddr[1][2]),
    .vec2_waddr          (vec_waddr[1][2]),
    .vec2_wdata          (vec_wdata[1][2]),
    .vec2_wmask          (vec_wmask[1][2]),
    .vec2_rdata          (vec_rdata[1][2]),
    .scalar_valid        (scalar_valid),
    .scalar_kind         (scalar_kind),
    .scalar_value        (scalar_value),
    .ctrl_start          (ctrl_start),
    .ctrl_missing        (settings_missing[7:4]),
    .ctrl_row_head       (settings_heads[1]),
    .ctrl_col_head       (settings_heads[9]),
    .status_busy         (tile_busy[1]),
    .status_issue_cycles (),
    .load_valid          (load_valid[1]),
    .load_target         (load_target),
    .load_addr           (load_addr),
    .load_part           (load_part),
    .load_data           (load_data),
    .unload_valid        (unload_valid[1]),
    .unload_data         (unload_data[1])
  );

  coef_sram u_coef1 (
    .clk     (group_clock[0]),
    .scan_en (scan_en),
    .ce      (coef_ce[1]),
    .we      (coef_we[1]),
    .addr    (coef_addr[1]),
    .wdata   (coef_wdata[1]),
    .rdata   (coef_rdata[1])
  );

  vec_sram u_vec1_0 (
    .clk     (group_clock[0]),
    .scan_en (scan_en),
    .ren     (vec_ren[1][0]),
    .raddr   (vec_raddr[1][0]),
    .wen     (vec_wen[1][0]),
    .waddr   (vec_waddr[1][0]),
    .wdata   (vec_wdata[1][0]),
    .wmask   (vec_wmask[1][0]),
    .rdata   (vec_rdata[1][0])
  );

  vec_sram u_vec1_1 (
    .clk     (group_clock[0]),
    .scan_en (scan_en),
    .ren     (vec_ren[1][1]),
    .raddr   (vec_raddr[1][1]),
    .wen     (vec_wen[1][1]),
    .waddr   (vec_waddr[1][1]),
    .wdata   (vec_wdata[1][1]),
    .wmask   (vec_wmask[1][1]),
    .rdata   (vec_rdata[1][1])
  );

  vec_sram u_vec1_2 (
    .clk     (group_clock[0]),
    .scan_en (scan_en),
    .ren     (vec_ren[1][2]),
    .raddr   (vec_raddr[1][2]),
    .wen     (vec_wen[1][2]),
    .waddr   (vec_waddr[1][2]),
    .wdata   (vec_wdata[1][2]),
    .wmask   (vec_wmask[1][2]),
    .rdata   (vec_rdata[1][2])
  );

  // Tile 2
  bcg_tile u_tile2 (
    .clk                 (group_clock[1]),
    .rst_n               (tile_rst_n),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (tile_scan_out[3]),
    .scan_out            (tile_scan_out[2]),
    .halo_n_tx_data      (halo_tx_data[2][NORTH]),
    .halo_n_tx_valid     (halo_tx_valid[2][NORTH]),
    .halo_n_tx_credit    (halo_tx_credit[2][NORTH]),
    .halo_n_rx_data      (halo_rx_data[2][NORTH]),
    .halo_n_rx_valid     (halo_rx_valid[2][NORTH]),
    .halo_n_rx_credit    (halo_rx_credit[2][NORTH]),
    .halo_s_tx_data      (halo_tx_data[2][SOUTH]),
    .halo_s_tx_valid     (halo_tx_valid[2][SOUTH]),
    .halo_s_tx_credit    (halo_tx_credit[2][SOUTH]),
    .halo_s_rx_data      (halo_rx_data[2][SOUTH]),
    .halo_s_rx_valid     (halo_rx_valid[2][SOUTH]),
    .halo_s_rx_credit    (halo_rx_credit[2][SOUTH]),
    .halo_e_tx_data      (halo_tx_data[2][EAST]),
    .halo_e_tx_valid     (halo_tx_valid[2][EAST]),
    .halo_e_tx_credit    (halo_tx_credit[2][EAST]),
    .halo_e_rx_data      (halo_rx_data[2][EAST]),
    .halo_e_rx_valid     (halo_rx_valid[2][EAST]),
    .halo_e_rx_credit    (halo_rx_credit[2][EAST]),
    .halo_w_tx_data      (halo_tx_data[2][WEST]),
    .halo_w_tx_valid     (halo_tx_valid[2][WEST]),
    .halo_w_tx_credit    (halo_tx_credit[2][WEST]),
    .halo_w_rx_data      (halo_rx_data[2][WEST]),
    .halo_w_rx_valid     (halo_rx_valid[2][WEST]),
    .halo_w_rx_credit    (halo_rx_credit[2][WEST]),
    .row_in_data         (row_in_data[2]),
    .row_in_valid        (row_in_valid[2]),
    .row_in_ready        (row_in_ready[2]),
    .row_out_data        (row_out_data[2]),
    .row_out_valid       (row_out_valid[2]),
    .row_out_ready       (row_out_ready[2]),
    .col_in_data         (col_in_data[2]),
    .col_in_valid        (col_in_valid[2]),
    .col_in_ready        (col_in_ready[2]),
    .col_out_data        (col_out_data[2]),
    .col_out_valid       (col_out_valid[2]),
    .col_out_ready       (col_out_ready[2]),
    .coef_ce             (coef_ce[2]),
    .coef_we             (coef_we[2]),
    .coef_addr           (coef_addr[2]),
    .coef_wdata          (coef_wdata[2]),
    .coef_rdata          (coef_rdata[2]),
    .vec0_ren            (vec_ren[2][0]),
    .vec0_wen            (vec_wen[2][0]),
    .vec0_raddr          (vec_raddr[2][0]),
    .vec0_waddr          (vec_waddr[2][0]),
    .vec0_wdata          (vec_wdata[2][0]),
    .vec0_wmask          (vec_wmask[2][0]),
    .vec0_rdata          (vec_rdata[2][0]),
    .vec1_ren            (vec_ren[2][1]),
    .vec1_wen            (vec_wen[2][1]),
    .vec1_raddr          (vec_raddr[2][1]),
    .vec1_waddr          (vec_waddr[2][1]),
    .vec1_wdata          (vec_wdata[2][1]),
    .vec1_wmask          (vec_wmask[2][1]),
    .vec1_rdata          (vec_rdata[2][1]),
    .vec2_ren            (vec_ren[2][2]),
    .vec2_wen            (vec_wen[2][2]),
    .vec2_raddr          (vec_raddr[2][2]),
    .vec2_waddr          (vec_waddr[2][2]),
    .vec2_wdata          (vec_wdata[2][2]),
    .vec2_wmask          (vec_wmask[2][2]),
    .vec2_rdata          (vec_rdata[2][2]),
    .scalar_valid        (scalar_valid),
    .scalar_kind         (scalar_kind),
    .scalar_value        (scalar_value),
    .ctrl_start          (ctrl_start),
    .ctrl_missing        (settings_missing[11:8]),
    .ctrl_row_head       (settings_heads[2]),
    .ctrl_col_head       (settings_heads[10]),
    .status_busy         (tile_busy[2]),
    .status_issue_cycles (),
    .load_valid          (load_valid[2]),
    .load_target         (load_target),
    .load_addr           (load_addr),
    .load_part           (load_part),
    .load_data           (load_data),
    .unload_valid        (unload_valid[2]),
    .unload_data         (unload_data[2])
  );

  coef_sram u_coef2 (
    .clk     (group_clock[1]),
    .scan_en (scan_en),
    .ce      (coef_ce[2]),
    .we      (coef_we[2]),
    .addr    (coef_addr[2]),
    .wdata   (coef_wdata[2]),
    .rdata   (coef_rdata[2])
  );

  vec_sram u_vec2_0 (
    .clk     (group_clock[1]),
    .scan_en (scan_en),
    .ren     (vec_ren[2][0]),
    .raddr   (vec_raddr[2][0]),
    .wen     (vec_wen[2][0]),
    .waddr   (vec_waddr[2][0]),
    .wdata   (vec_wdata[2][0]),
    .wmask   (vec_wmask[2][0]),
    .rdata   (vec_rdata[2][0])
  );

  vec_sram u_vec2_1 (
    .clk     (group_clock[1]),
    .scan_en (scan_en),
    .ren     (vec_ren[2][1]),
    .raddr   (vec_raddr[2][1]),
    .wen     (vec_wen[2][1]),
    .waddr   (vec_waddr[2][1]),
    .wdata   (vec_wdata[2][1]),
    .wmask   (vec_wmask[2][1]),
    .rdata   (vec_rdata[2][1])
  );

  vec_sram u_vec2_2 (
    .clk     (group_clock[1]),
    .scan_en (scan_en),
    .ren     (vec_ren[2][2]),
    .raddr   (vec_raddr[2][2]),
    .wen     (vec_wen[2][2]),
    .waddr   (vec_waddr[2][2]),
    .wdata   (vec_wdata[2][2]),
    .wmask   (vec_wmask[2][2]),
    .rdata   (vec_rdata[2][2])
  );

  // Tile 3
  bcg_tile u_tile3 (
    .clk                 (group_clock[1]),
    .rst_n               (tile_rst_n),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (tile_scan_out[4]),
    .scan_out            (tile_scan_out[3]),
    .halo_n_tx_data      (halo_tx_data[3][NORTH]),
    .halo_n_tx_valid     (halo_tx_valid[3][NORTH]),
    .halo_n_tx_credit    (halo_tx_credit[3][NORTH]),
    .halo_n_rx_data      (halo_rx_data[3][NORTH]),
    .halo_n_rx_valid     (halo_rx_valid[3][NORTH]),
    .halo_n_rx_credit    (halo_rx_credit[3][NORTH]),
    .halo_s_tx_data      (halo_tx_data[3][SOUTH]),
    .halo_s_tx_valid     (halo_tx_valid[3][SOUTH]),
    .halo_s_tx_credit    (halo_tx_credit[3][SOUTH]),
    .halo_s_rx_data      (halo_rx_data[3][SOUTH]),
    .halo_s_rx_valid     (halo_rx_valid[3][SOUTH]),
    .halo_s_rx_credit    (halo_rx_credit[3][SOUTH]),
    .halo_e_tx_data      (halo_tx_data[3][EAST]),
    .halo_e_tx_valid     (halo_tx_valid[3][EAST]),
    .halo_e_tx_credit    (halo_tx_credit[3][EAST]),
    .halo_e_rx_data      (halo_rx_data[3][EAST]),
    .halo_e_rx_valid     (halo_rx_valid[3][EAST]),
    .halo_e_rx_credit    (halo_rx_credit[3][EAST]),
    .halo_w_tx_data      (halo_tx_data[3][WEST]),
    .halo_w_tx_valid     (halo_tx_valid[3][WEST]),
    .halo_w_tx_credit    (halo_tx_credit[3][WEST]),
    .halo_w_rx_data      (halo_rx_data[3][WEST]),
    .halo_w_rx_valid     (halo_rx_valid[3][WEST]),
    .halo_w_rx_credit    (halo_rx_credit[3][WEST]),
    .row_in_data         (row_in_data[3]),
    .row_in_valid        (row_in_valid[3]),
    .row_in_ready        (row_in_ready[3]),
    .row_out_data        (row_out_data[3]),
    .row_out_valid       (row_out_valid[3]),
    .row_out_ready       (row_out_ready[3]),
    .col_in_data         (col_in_data[3]),
    .col_in_valid        (col_in_valid[3]),
    .col_in_ready        (col_in_ready[3]),
    .col_out_data        (col_out_data[3]),
    .col_out_valid       (col_out_valid[3]),
    .col_out_ready       (col_out_ready[3]),
    .coef_ce             (coef_ce[3]),
    .coef_we             (coef_we[3]),
    .coef_addr           (coef_addr[3]),
    .coef_wdata          (coef_wdata[3]),
    .coef_rdata          (coef_rdata[3]),
    .vec0_ren            (vec_ren[3][0]),
    .vec0_wen            (vec_wen[3][0]),
    .vec0_raddr          (vec_raddr[3][0]),
    .vec0_waddr          (vec_waddr[3][0]),
    .vec0_wdata          (vec_wdata[3][0]),
    .vec0_wmask          (vec_wmask[3][0]),
    .vec0_rdata          (vec_rdata[3][0]),
    .vec1_ren            (vec_ren[3][1]),
    .vec1_wen            (vec_wen[3][1]),
    .vec1_raddr          (vec_raddr[3][1]),
    .vec1_waddr          (vec_waddr[3][1]),
    .vec1_wdata          (vec_wdata[3][1]),
    .vec1_wmask          (vec_wmask[3][1]),
    .vec1_rdata          (vec_rdata[3][1]),
    .vec2_ren            (vec_ren[3][2]),
    .vec2_wen            (vec_wen[3][2]),
    .vec2_raddr          (vec_raddr[3][2]),
    .vec2_waddr          (vec_waddr[3][2]),
    .vec2_wdata          (vec_wdata[3][2]),
    .vec2_wmask          (vec_wmask[3][2]),
    .vec2_rdata          (vec_rdata[3][2]),
    .scalar_valid        (scalar_valid),
    .scalar_kind         (scalar_kind),
    .scalar_value        (scalar_value),
    .ctrl_start          (ctrl_start),
    .ctrl_missing        (settings_missing[15:12]),
    .ctrl_row_head       (settings_heads[3]),
    .ctrl_col_head       (settings_heads[11]),
    .status_busy         (tile_busy[3]),
    .status_issue_cycles (),
    .load_valid          (load_valid[3]),
    .load_target         (load_target),
    .load_addr           (load_addr),
    .load_part           (load_part),
    .load_data           (load_data),
    .unload_valid        (unload_valid[3]),
    .unload_data         (unload_data[3])
  );

  coef_sram u_coef3 (
    .clk     (group_clock[1]),
    .scan_en (scan_en),
    .ce      (coef_ce[3]),
    .we      (coef_we[3]),
    .addr    (coef_addr[3]),
    .wdata   (coef_wdata[3]),
    .rdata   (coef_rdata[3])
  );

  vec_sram u_vec3_0 (
    .clk     (group_clock[1]),
    .scan_en (scan_en),
    .ren     (vec_ren[3][0]),
    .raddr   (vec_raddr[3][0]),
    .wen     (vec_wen[3][0]),
    .waddr   (vec_waddr[3][0]),
    .wdata   (vec_wdata[3][0]),
    .wmask   (vec_wmask[3][0]),
    .rdata   (vec_rdata[3][0])
  );

  vec_sram u_vec3_1 (
    .clk     (group_clock[1]),
    .scan_en (scan_en),
    .ren     (vec_ren[3][1]),
    .raddr   (vec_raddr[3][1]),
    .wen     (vec_wen[3][1]),
    .waddr   (vec_waddr[3][1]),
    .wdata   (vec_wdata[3][1]),
    .wmask   (vec_wmask[3][1]),
    .rdata   (vec_rdata[3][1])
  );

  vec_sram u_vec3_2 (
    .clk     (group_clock[1]),
    .scan_en (scan_en),
    .ren     (vec_ren[3][2]),
    .raddr   (vec_raddr[3][2]),
    .wen     (vec_wen[3][2]),
    .waddr   (vec_waddr[3][2]),
    .wdata   (vec_wdata[3][2]),
    .wmask   (vec_wmask[3][2]),
    .rdata   (vec_rdata[3][2])
  );

  // Tile 4
  bcg_tile u_tile4 (
    .clk                 (group_clock[2]),
    .rst_n               (tile_rst_n),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (tile_scan_out[5]),
    .scan_out            (tile_scan_out[4]),
    .halo_n_tx_data      (halo_tx_data[4][NORTH]),
    .halo_n_tx_valid     (halo_tx_valid[4][NORTH]),
    .halo_n_tx_credit    (halo_tx_credit[4][NORTH]),
    .halo_n_rx_data      (halo_rx_data[4][NORTH]),
    .halo_n_rx_valid     (halo_rx_valid[4][NORTH]),
    .halo_n_rx_credit    (halo_rx_credit[4][NORTH]),
    .halo_s_tx_data      (halo_tx_data[4][SOUTH]),
    .halo_s_tx_valid     (halo_tx_valid[4][SOUTH]),
    .halo_s_tx_credit    (halo_tx_credit[4][SOUTH]),
    .halo_s_rx_data      (halo_rx_data[4][SOUTH]),
    .halo_s_rx_valid     (halo_rx_valid[4][SOUTH]),
    .halo_s_rx_credit    (halo_rx_credit[4][SOUTH]),
    .halo_e_tx_data      (halo_tx_data[4][EAST]),
    .halo_e_tx_valid     (halo_tx_valid[4][EAST]),
    .halo_e_tx_credit    (halo_tx_credit[4][EAST]),
    .halo_e_rx_data      (halo_rx_data[4][EAST]),
    .halo_e_rx_valid     (halo_rx_valid[4][EAST]),
    .halo_e_rx_credit    (halo_rx_credit[4][EAST]),
    .halo_w_tx_data      (halo_tx_data[4][WEST]),
    .halo_w_tx_valid     (halo_tx_valid[4][WEST]),
    .halo_w_tx_credit    (halo_tx_credit[4][WEST]),
    .halo_w_rx_data      (halo_rx_data[4][WEST]),
    .halo_w_rx_valid     (halo_rx_valid[4][WEST]),
    .halo_w_rx_credit    (halo_rx_credit[4][WEST]),
    .row_in_data         (row_in_data[4]),
    .row_in_valid        (row_in_valid[4]),
    .row_in_ready        (row_in_ready[4]),
    .row_out_data        (row_out_data[4]),
    .row_out_valid       (row_out_valid[4]),
    .row_out_ready       (row_out_ready[4]),
    .col_in_data         (col_in_data[4]),
    .col_in_valid        (col_in_valid[4]),
    .col_in_ready        (col_in_ready[4]),
    .col_out_data        (col_out_data[4]),
    .col_out_valid       (col_out_valid[4]),
    .col_out_ready       (col_out_ready[4]),
    .coef_ce             (coef_ce[4]),
    .coef_we             (coef_we[4]),
    .coef_addr           (coef_addr[4]),
    .coef_wdata          (coef_wdata[4]),
    .coef_rdata          (coef_rdata[4]),
    .vec0_ren            (vec_ren[4][0]),
    .vec0_wen            (vec_wen[4][0]),
    .vec0_raddr          (vec_raddr[4][0]),
    .vec0_waddr          (vec_waddr[4][0]),
    .vec0_wdata          (vec_wdata[4][0]),
    .vec0_wmask          (vec_wmask[4][0]),
    .vec0_rdata          (vec_rdata[4][0]),
    .vec1_ren            (vec_ren[4][1]),
    .vec1_wen            (vec_wen[4][1]),
    .vec1_raddr          (vec_raddr[4][1]),
    .vec1_waddr          (vec_waddr[4][1]),
    .vec1_wdata          (vec_wdata[4][1]),
    .vec1_wmask          (vec_wmask[4][1]),
    .vec1_rdata          (vec_rdata[4][1]),
    .vec2_ren            (vec_ren[4][2]),
    .vec2_wen            (vec_wen[4][2]),
    .vec2_raddr          (vec_raddr[4][2]),
    .vec2_waddr          (vec_waddr[4][2]),
    .vec2_wdata          (vec_wdata[4][2]),
    .vec2_wmask          (vec_wmask[4][2]),
    .vec2_rdata          (vec_rdata[4][2]),
    .scalar_valid        (scalar_valid),
    .scalar_kind         (scalar_kind),
    .scalar_value        (scalar_value),
    .ctrl_start          (ctrl_start),
    .ctrl_missing        (settings_missing[19:16]),
    .ctrl_row_head       (settings_heads[4]),
    .ctrl_col_head       (settings_heads[12]),
    .status_busy         (tile_busy[4]),
    .status_issue_cycles (),
    .load_valid          (load_valid[4]),
    .load_target         (load_target),
    .load_addr           (load_addr),
    .load_part           (load_part),
    .load_data           (load_data),
    .unload_valid        (unload_valid[4]),
    .unload_data         (unload_data[4])
  );

  coef_sram u_coef4 (
    .clk     (group_clock[2]),
    .scan_en (scan_en),
    .ce      (coef_ce[4]),
    .we      (coef_we[4]),
    .addr    (coef_addr[4]),
    .wdata   (coef_wdata[4]),
    .rdata   (coef_rdata[4])
  );

  vec_sram u_vec4_0 (
    .clk     (group_clock[2]),
    .scan_en (scan_en),
    .ren     (vec_ren[4][0]),
    .raddr   (vec_raddr[4][0]),
    .wen     (vec_wen[4][0]),
    .waddr   (vec_waddr[4][0]),
    .wdata   (vec_wdata[4][0]),
    .wmask   (vec_wmask[4][0]),
    .rdata   (vec_rdata[4][0])
  );

  vec_sram u_vec4_1 (
    .clk     (group_clock[2]),
    .scan_en (scan_en),
    .ren     (vec_ren[4][1]),
    .raddr   (vec_raddr[4][1]),
    .wen     (vec_wen[4][1]),
    .waddr   (vec_waddr[4][1]),
    .wdata   (vec_wdata[4][1]),
    .wmask   (vec_wmask[4][1]),
    .rdata   (vec_rdata[4][1])
  );

  vec_sram u_vec4_2 (
    .clk     (group_clock[2]),
    .scan_en (scan_en),
    .ren     (vec_ren[4][2]),
    .raddr   (vec_raddr[4][2]),
    .wen     (vec_wen[4][2]),
    .waddr   (vec_waddr[4][2]),
    .wdata   (vec_wdata[4][2]),
    .wmask   (vec_wmask[4][2]),
    .rdata   (vec_rdata[4][2])
  );

  // Tile 5
  bcg_tile u_tile5 (
    .clk                 (group_clock[2]),
    .rst_n               (tile_rst_n),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (tile_scan_out[6]),
    .scan_out            (tile_scan_out[5]),
    .halo_n_tx_data      (halo_tx_data[5][NORTH]),
    .halo_n_tx_valid     (halo_tx_valid[5][NORTH]),
    .halo_n_tx_credit    (halo_tx_credit[5][NORTH]),
    .halo_n_rx_data      (halo_rx_data[5][NORTH]),
    .halo_n_rx_valid     (halo_rx_valid[5][NORTH]),
    .halo_n_rx_credit    (halo_rx_credit[5][NORTH]),
    .halo_s_tx_data      (halo_tx_data[5][SOUTH]),
    .halo_s_tx_valid     (halo_tx_valid[5][SOUTH]),
    .halo_s_tx_credit    (halo_tx_credit[5][SOUTH]),
    .halo_s_rx_data      (halo_rx_data[5][SOUTH]),
    .halo_s_rx_valid     (halo_rx_valid[5][SOUTH]),
    .halo_s_rx_credit    (halo_rx_credit[5][SOUTH]),
    .halo_e_tx_data      (halo_tx_data[5][EAST]),
    .halo_e_tx_valid     (halo_tx_valid[5][EAST]),
    .halo_e_tx_credit    (halo_tx_credit[5][EAST]),
    .halo_e_rx_data      (halo_rx_data[5][EAST]),
    .halo_e_rx_valid     (halo_rx_valid[5][EAST]),
    .halo_e_rx_credit    (halo_rx_credit[5][EAST]),
    .halo_w_tx_data      (halo_tx_data[5][WEST]),
    .halo_w_tx_valid     (halo_tx_valid[5][WEST]),
    .halo_w_tx_credit    (halo_tx_credit[5][WEST]),
    .halo_w_rx_data      (halo_rx_data[5][WEST]),
    .halo_w_rx_valid     (halo_rx_valid[5][WEST]),
    .halo_w_rx_credit    (halo_rx_credit[5][WEST]),
    .row_in_data         (row_in_data[5]),
    .row_in_valid        (row_in_valid[5]),
    .row_in_ready        (row_in_ready[5]),
    .row_out_data        (row_out_data[5]),
    .row_out_valid       (row_out_valid[5]),
    .row_out_ready       (row_out_ready[5]),
    .col_in_data         (col_in_data[5]),
    .col_in_valid        (col_in_valid[5]),
    .col_in_ready        (col_in_ready[5]),
    .col_out_data        (col_out_data[5]),
    .col_out_valid       (col_out_valid[5]),
    .col_out_ready       (col_out_ready[5]),
    .coef_ce             (coef_ce[5]),
    .coef_we             (coef_we[5]),
    .coef_addr           (coef_addr[5]),
    .coef_wdata          (coef_wdata[5]),
    .coef_rdata          (coef_rdata[5]),
    .vec0_ren            (vec_ren[5][0]),
    .vec0_wen            (vec_wen[5][0]),
    .vec0_raddr          (vec_raddr[5][0]),
    .vec0_waddr          (vec_waddr[5][0]),
    .vec0_wdata          (vec_wdata[5][0]),
    .vec0_wmask          (vec_wmask[5][0]),
    .vec0_rdata          (vec_rdata[5][0]),
    .vec1_ren            (vec_ren[5][1]),
    .vec1_wen            (vec_wen[5][1]),
    .vec1_raddr          (vec_raddr[5][1]),
    .vec1_waddr          (vec_waddr[5][1]),
    .vec1_wdata          (vec_wdata[5][1]),
    .vec1_wmask          (vec_wmask[5][1]),
    .vec1_rdata          (vec_rdata[5][1]),
    .vec2_ren            (vec_ren[5][2]),
    .vec2_wen            (vec_wen[5][2]),
    .vec2_raddr          (vec_raddr[5][2]),
    .vec2_waddr          (vec_waddr[5][2]),
    .vec2_wdata          (vec_wdata[5][2]),
    .vec2_wmask          (vec_wmask[5][2]),
    .vec2_rdata          (vec_rdata[5][2]),
    .scalar_valid        (scalar_valid),
    .scalar_kind         (scalar_kind),
    .scalar_value        (scalar_value),
    .ctrl_start          (ctrl_start),
    .ctrl_missing        (settings_missing[23:20]),
    .ctrl_row_head       (settings_heads[5]),
    .ctrl_col_head       (settings_heads[13]),
    .status_busy         (tile_busy[5]),
    .status_issue_cycles (),
    .load_valid          (load_valid[5]),
    .load_target         (load_target),
    .load_addr           (load_addr),
    .load_part           (load_part),
    .load_data           (load_data),
    .unload_valid        (unload_valid[5]),
    .unload_data         (unload_data[5])
  );

  coef_sram u_coef5 (
    .clk     (group_clock[2]),
    .scan_en (scan_en),
    .ce      (coef_ce[5]),
    .we      (coef_we[5]),
    .addr    (coef_addr[5]),
    .wdata   (coef_wdata[5]),
    .rdata   (coef_rdata[5])
  );

  vec_sram u_vec5_0 (
    .clk     (group_clock[2]),
    .scan_en (scan_en),
    .ren     (vec_ren[5][0]),
    .raddr   (vec_raddr[5][0]),
    .wen     (vec_wen[5][0]),
    .waddr   (vec_waddr[5][0]),
    .wdata   (vec_wdata[5][0]),
    .wmask   (vec_wmask[5][0]),
    .rdata   (vec_rdata[5][0])
  );

  vec_sram u_vec5_1 (
    .clk     (group_clock[2]),
    .scan_en (scan_en),
    .ren     (vec_ren[5][1]),
    .raddr   (vec_raddr[5][1]),
    .wen     (vec_wen[5][1]),
    .waddr   (vec_waddr[5][1]),
    .wdata   (vec_wdata[5][1]),
    .wmask   (vec_wmask[5][1]),
    .rdata   (vec_rdata[5][1])
  );

  vec_sram u_vec5_2 (
    .clk     (group_clock[2]),
    .scan_en (scan_en),
    .ren     (vec_ren[5][2]),
    .raddr   (vec_raddr[5][2]),
    .wen     (vec_wen[5][2]),
    .waddr   (vec_waddr[5][2]),
    .wdata   (vec_wdata[5][2]),
    .wmask   (vec_wmask[5][2]),
    .rdata   (vec_rdata[5][2])
  );

  // Tile 6
  bcg_tile u_tile6 (
    .clk                 (group_clock[3]),
    .rst_n               (tile_rst_n),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (tile_scan_out[7]),
    .scan_out            (tile_scan_out[6]),
    .halo_n_tx_data      (halo_tx_data[6][NORTH]),
    .halo_n_tx_valid     (halo_tx_valid[6][NORTH]),
    .halo_n_tx_credit    (halo_tx_credit[6][NORTH]),
    .halo_n_rx_data      (halo_rx_data[6][NORTH]),
    .halo_n_rx_valid     (halo_rx_valid[6][NORTH]),
    .halo_n_rx_credit    (halo_rx_credit[6][NORTH]),
    .halo_s_tx_data      (halo_tx_data[6][SOUTH]),
    .halo_s_tx_valid     (halo_tx_valid[6][SOUTH]),
    .halo_s_tx_credit    (halo_tx_credit[6][SOUTH]),
    .halo_s_rx_data      (halo_rx_data[6][SOUTH]),
    .halo_s_rx_valid     (halo_rx_valid[6][SOUTH]),
    .halo_s_rx_credit    (halo_rx_credit[6][SOUTH]),
    .halo_e_tx_data      (halo_tx_data[6][EAST]),
    .halo_e_tx_valid     (halo_tx_valid[6][EAST]),
    .halo_e_tx_credit    (halo_tx_credit[6][EAST]),
    .halo_e_rx_data      (halo_rx_data[6][EAST]),
    .halo_e_rx_valid     (halo_rx_valid[6][EAST]),
    .halo_e_rx_credit    (halo_rx_credit[6][EAST]),
    .halo_w_tx_data      (halo_tx_data[6][WEST]),
    .halo_w_tx_valid     (halo_tx_valid[6][WEST]),
    .halo_w_tx_credit    (halo_tx_credit[6][WEST]),
    .halo_w_rx_data      (halo_rx_data[6][WEST]),
    .halo_w_rx_valid     (halo_rx_valid[6][WEST]),
    .halo_w_rx_credit    (halo_rx_credit[6][WEST]),
    .row_in_data         (row_in_data[6]),
    .row_in_valid        (row_in_valid[6]),
    .row_in_ready        (row_in_ready[6]),
    .row_out_data        (row_out_data[6]),
    .row_out_valid       (row_out_valid[6]),
    .row_out_ready       (row_out_ready[6]),
    .col_in_data         (col_in_data[6]),
    .col_in_valid        (col_in_valid[6]),
    .col_in_ready        (col_in_ready[6]),
    .col_out_data        (col_out_data[6]),
    .col_out_valid       (col_out_valid[6]),
    .col_out_ready       (col_out_ready[6]),
    .coef_ce             (coef_ce[6]),
    .coef_we             (coef_we[6]),
    .coef_addr           (coef_addr[6]),
    .coef_wdata          (coef_wdata[6]),
    .coef_rdata          (coef_rdata[6]),
    .vec0_ren            (vec_ren[6][0]),
    .vec0_wen            (vec_wen[6][0]),
    .vec0_raddr          (vec_raddr[6][0]),
    .vec0_waddr          (vec_waddr[6][0]),
    .vec0_wdata          (vec_wdata[6][0]),
    .vec0_wmask          (vec_wmask[6][0]),
    .vec0_rdata          (vec_rdata[6][0]),
    .vec1_ren            (vec_ren[6][1]),
    .vec1_wen            (vec_wen[6][1]),
    .vec1_raddr          (vec_raddr[6][1]),
    .vec1_waddr          (vec_waddr[6][1]),
    .vec1_wdata          (vec_wdata[6][1]),
    .vec1_wmask          (vec_wmask[6][1]),
    .vec1_rdata          (vec_rdata[6][1]),
    .vec2_ren            (vec_ren[6][2]),
    .vec2_wen            (vec_wen[6][2]),
    .vec2_raddr          (vec_raddr[6][2]),
    .vec2_waddr          (vec_waddr[6][2]),
    .vec2_wdata          (vec_wdata[6][2]),
    .vec2_wmask          (vec_wmask[6][2]),
    .vec2_rdata          (vec_rdata[6][2]),
    .scalar_valid        (scalar_valid),
    .scalar_kind         (scalar_kind),
    .scalar_value        (scalar_value),
    .ctrl_start          (ctrl_start),
    .ctrl_missing        (settings_missing[27:24]),
    .ctrl_row_head       (settings_heads[6]),
    .ctrl_col_head       (settings_heads[14]),
    .status_busy         (tile_busy[6]),
    .status_issue_cycles (),
    .load_valid          (load_valid[6]),
    .load_target         (load_target),
    .load_addr           (load_addr),
    .load_part           (load_part),
    .load_data           (load_data),
    .unload_valid        (unload_valid[6]),
    .unload_data         (unload_data[6])
  );

  coef_sram u_coef6 (
    .clk     (group_clock[3]),
    .scan_en (scan_en),
    .ce      (coef_ce[6]),
    .we      (coef_we[6]),
    .addr    (coef_addr[6]),
    .wdata   (coef_wdata[6]),
    .rdata   (coef_rdata[6])
  );

  vec_sram u_vec6_0 (
    .clk     (group_clock[3]),
    .scan_en (scan_en),
    .ren     (vec_ren[6][0]),
    .raddr   (vec_raddr[6][0]),
    .wen     (vec_wen[6][0]),
    .waddr   (vec_waddr[6][0]),
    .wdata   (vec_wdata[6][0]),
    .wmask   (vec_wmask[6][0]),
    .rdata   (vec_rdata[6][0])
  );

  vec_sram u_vec6_1 (
    .clk     (group_clock[3]),
    .scan_en (scan_en),
    .ren     (vec_ren[6][1]),
    .raddr   (vec_raddr[6][1]),
    .wen     (vec_wen[6][1]),
    .waddr   (vec_waddr[6][1]),
    .wdata   (vec_wdata[6][1]),
    .wmask   (vec_wmask[6][1]),
    .rdata   (vec_rdata[6][1])
  );

  vec_sram u_vec6_2 (
    .clk     (group_clock[3]),
    .scan_en (scan_en),
    .ren     (vec_ren[6][2]),
    .raddr   (vec_raddr[6][2]),
    .wen     (vec_wen[6][2]),
    .waddr   (vec_waddr[6][2]),
    .wdata   (vec_wdata[6][2]),
    .wmask   (vec_wmask[6][2]),
    .rdata   (vec_rdata[6][2])
  );

  // Tile 7
  bcg_tile u_tile7 (
    .clk                 (group_clock[3]),
    .rst_n               (tile_rst_n),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[15:0]),
    .scan_out            (tile_scan_out[7]),
    .halo_n_tx_data      (halo_tx_data[7][NORTH]),
    .halo_n_tx_valid     (halo_tx_valid[7][NORTH]),
    .halo_n_tx_credit    (halo_tx_credit[7][NORTH]),
    .halo_n_rx_data      (halo_rx_data[7][NORTH]),
    .halo_n_rx_valid     (halo_rx_valid[7][NORTH]),
    .halo_n_rx_credit    (halo_rx_credit[7][NORTH]),
    .halo_s_tx_data      (halo_tx_data[7][SOUTH]),
    .halo_s_tx_valid     (halo_tx_valid[7][SOUTH]),
    .halo_s_tx_credit    (halo_tx_credit[7][SOUTH]),
    .halo_s_rx_data      (halo_rx_data[7][SOUTH]),
    .halo_s_rx_valid     (halo_rx_valid[7][SOUTH]),
    .halo_s_rx_credit    (halo_rx_credit[7][SOUTH]),
    .halo_e_tx_data      (halo_tx_data[7][EAST]),
    .halo_e_tx_valid     (halo_tx_valid[7][EAST]),
    .halo_e_tx_credit    (halo_tx_credit[7][EAST]),
    .halo_e_rx_data      (halo_rx_data[7][EAST]),
    .halo_e_rx_valid     (halo_rx_valid[7][EAST]),
    .halo_e_rx_credit    (halo_rx_credit[7][EAST]),
    .halo_w_tx_data      (halo_tx_data[7][WEST]),
    .halo_w_tx_valid     (halo_tx_valid[7][WEST]),
    .halo_w_tx_credit    (halo_tx_credit[7][WEST]),
    .halo_w_rx_data      (halo_rx_data[7][WEST]),
    .halo_w_rx_valid     (halo_rx_valid[7][WEST]),
    .halo_w_rx_credit    (halo_rx_credit[7][WEST]),
    .row_in_data         (row_in_data[7]),
    .row_in_valid        (row_in_valid[7]),
    .row_in_ready        (row_in_ready[7]),
    .row_out_data        (row_out_data[7]),
    .row_out_valid       (row_out_valid[7]),
    .row_out_ready       (row_out_ready[7]),
    .col_in_data         (col_in_data[7]),
    .col_in_valid        (col_in_valid[7]),
    .col_in_ready        (col_in_ready[7]),
    .col_out_data        (col_out_data[7]),
    .col_out_valid       (col_out_valid[7]),
    .col_out_ready       (col_out_ready[7]),
    .coef_ce             (coef_ce[7]),
    .coef_we             (coef_we[7]),
    .coef_addr           (coef_addr[7]),
    .coef_wdata          (coef_wdata[7]),
    .coef_rdata          (coef_rdata[7]),
    .vec0_ren            (vec_ren[7][0]),
    .vec0_wen            (vec_wen[7][0]),
    .vec0_raddr          (vec_raddr[7][0]),
    .vec0_waddr          (vec_waddr[7][0]),
    .vec0_wdata          (vec_wdata[7][0]),
    .vec0_wmask          (vec_wmask[7][0]),
    .vec0_rdata          (vec_rdata[7][0]),
    .vec1_ren            (vec_ren[7][1]),
    .vec1_wen            (vec_wen[7][1]),
    .vec1_raddr          (vec_raddr[7][1]),
    .vec1_waddr          (vec_waddr[7][1]),
    .vec1_wdata          (vec_wdata[7][1]),
    .vec1_wmask          (vec_wmask[7][1]),
    .vec1_rdata          (vec_rdata[7][1]),
    .vec2_ren            (vec_ren[7][2]),
    .vec2_wen            (vec_wen[7][2]),
    .vec2_raddr          (vec_raddr[7][2]),
    .vec2_waddr          (vec_waddr[7][2]),
    .vec2_wdata          (vec_wdata[7][2]),
    .vec2_wmask          (vec_wmask[7][2]),
    .vec2_rdata          (vec_rdata[7][2]),
    .scalar_valid        (scalar_valid),
    .scalar_kind         (scalar_kind),
    .scalar_value        (scalar_value),
    .ctrl_start          (ctrl_start),
    .ctrl_missing        (settings_missing[31:28]),
    .ctrl_row_head       (settings_heads[7]),
    .ctrl_col_head       (settings_heads[15]),
    .status_busy         (tile_busy[7]),
    .status_issue_cycles (),
    .load_valid          (load_valid[7]),
    .load_target         (load_target),
    .load_addr           (load_addr),
    .load_part           (load_part),
    .load_data           (load_data),
    .unload_valid        (unload_valid[7]),
    .unload_data         (unload_data[7])
  );

  coef_sram u_coef7 (
    .clk     (group_clock[3]),
    .scan_en (scan_en),
    .ce      (coef_ce[7]),
    .we      (coef_we[7]),
    .addr    (coef_addr[7]),
    .wdata   (coef_wdata[7]),
    .rdata   (coef_rdata[7])
  );

  vec_sram u_vec7_0 (
    .clk     (group_clock[3]),
    .scan_en (scan_en),
    .ren     (vec_ren[7][0]),
    .raddr   (vec_raddr[7][0]),
    .wen     (vec_wen[7][0]),
    .waddr   (vec_waddr[7][0]),
    .wdata   (vec_wdata[7][0]),
    .wmask   (vec_wmask[7][0]),
    .rdata   (vec_rdata[7][0])
  );

  vec_sram u_vec7_1 (
    .clk     (group_clock[3]),
    .scan_en (scan_en),
    .ren     (vec_ren[7][1]),
    .raddr   (vec_raddr[7][1]),
    .wen     (vec_wen[7][1]),
    .waddr   (vec_waddr[7][1]),
    .wdata   (vec_wdata[7][1]),
    .wmask   (vec_wmask[7][1]),
    .rdata   (vec_rdata[7][1])
  );

  vec_sram u_vec7_2 (
    .clk     (group_clock[3]),
    .scan_en (scan_en),
    .ren     (vec_ren[7][2]),
    .raddr   (vec_raddr[7][2]),
    .wen     (vec_wen[7][2]),
    .waddr   (vec_waddr[7][2]),
    .wdata   (vec_wdata[7][2]),
    .wmask   (vec_wmask[7][2]),
    .rdata   (vec_rdata[7][2])
  );

endmodule
