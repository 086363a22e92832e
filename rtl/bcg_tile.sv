// One solver element: the sweeps of BiCGSTAB over a 64-point column on LANES
// FMA lanes, the halo links to the four neighbours and the tile's nodes of the
// row and column reduction rings. The four SRAMs sit outside; the tile drives
// them from registers and registers their read data.
module bcg_tile #(
  parameter int LANES = 2
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out,
  output logic [31:0]   halo_n_tx_data,
  output logic          halo_n_tx_valid,
  input  logic          halo_n_tx_credit,
  input  logic [31:0]   halo_n_rx_data,
  input  logic          halo_n_rx_valid,
  output logic          halo_n_rx_credit,
  output logic [31:0]   halo_s_tx_data,
  output logic          halo_s_tx_valid,
  input  logic          halo_s_tx_credit,
  input  logic [31:0]   halo_s_rx_data,
  input  logic          halo_s_rx_valid,
  output logic          halo_s_rx_credit,
  output logic [31:0]   halo_e_tx_data,
  output logic          halo_e_tx_valid,
  input  logic          halo_e_tx_credit,
  input  logic [31:0]   halo_e_rx_data,
  input  logic          halo_e_rx_valid,
  output logic          halo_e_rx_credit,
  output logic [31:0]   halo_w_tx_data,
  output logic          halo_w_tx_valid,
  input  logic          halo_w_tx_credit,
  input  logic [31:0]   halo_w_rx_data,
  input  logic          halo_w_rx_valid,
  output logic          halo_w_rx_credit,
  input  logic [31:0]   row_in_data,
  input  logic          row_in_valid,
  output logic          row_in_ready,
  output logic [31:0]   row_out_data,
  output logic          row_out_valid,
  input  logic          row_out_ready,
  input  logic [31:0]   col_in_data,
  input  logic          col_in_valid,
  output logic          col_in_ready,
  output logic [31:0]   col_out_data,
  output logic          col_out_valid,
  input  logic          col_out_ready,
  output logic          coef_ce,
  output logic          coef_we,
  output logic [5:0]    coef_addr,
  output logic [255:0]  coef_wdata,
  input  logic [255:0]  coef_rdata,
  output logic          vec0_ren,
  output logic          vec0_wen,
  output logic [5:0]    vec0_raddr,
  output logic [5:0]    vec0_waddr,
  output logic [63:0]   vec0_wdata,
  output logic [63:0]   vec0_wmask,
  input  logic [63:0]   vec0_rdata,
  output logic          vec1_ren,
  output logic          vec1_wen,
  output logic [5:0]    vec1_raddr,
  output logic [5:0]    vec1_waddr,
  output logic [63:0]   vec1_wdata,
  output logic [63:0]   vec1_wmask,
  input  logic [63:0]   vec1_rdata,
  output logic          vec2_ren,
  output logic          vec2_wen,
  output logic [5:0]    vec2_raddr,
  output logic [5:0]    vec2_waddr,
  output logic [63:0]   vec2_wdata,
  output logic [63:0]   vec2_wmask,
  input  logic [63:0]   vec2_rdata,
  input  logic          scalar_valid,
  input  logic [3:0]    scalar_kind,
  input  logic [31:0]   scalar_value,
  input  logic          ctrl_start,
  input  logic [3:0]    ctrl_missing,
  input  logic          ctrl_row_head,
  input  logic          ctrl_col_head,
  output logic          status_busy,
  output logic [15:0]   status_issue_cycles,
  input  logic          load_valid,
  input  logic [2:0]    load_target,
  input  logic [5:0]    load_addr,
  input  logic [1:0]    load_part,
  input  logic [63:0]   load_data,
  output logic          unload_valid,
  output logic [63:0]   unload_data
);

  localparam int HALVES = LANES == 1 ? 2 : 1;
  localparam int CYCLE_BITS = LANES == 2 ? 2 : 3;
  localparam int POSITION = 10 + CYCLE_BITS;
  localparam int STENCIL_SOURCES = 10 / LANES + 4;

  // Scan chains are stitched in the layout flow
  assign scan_out = '0;

  // Reset and settings, registered at the pins
  logic       reset_n;
  logic       start;
  logic [3:0] missing;
  logic       row_head;
  logic       col_head;
  logic [3:0] present;
  logic       busy;
  logic       laps_busy;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start <= 1'b0;
      status_busy <= 1'b0;
    end else begin
      start <= ctrl_start;
      status_busy <= busy | laps_busy;
    end
  end

  always_ff @(posedge clk) begin
    missing <= ctrl_missing;
    row_head <= ctrl_row_head;
    col_head <= ctrl_col_head;
  end

  assign present = ~missing;

  // Load port
  logic [3:0]       load_coef_part;
  logic             load_coef_write;
  logic [2:0]       load_vec_write;
  logic [2:0]       load_vec_read;
  logic [1:0]       load_code_write;
  logic [5:0]       load_address;
  logic [63:0]      load_word;
  logic [2:0][63:0] vec_word;

  load_unit u_load (
    .clk          (clk),
    .rst_n        (reset_n),
    .load_valid   (load_valid),
    .load_target  (load_target),
    .load_addr    (load_addr),
    .load_part    (load_part),
    .load_data    (load_data),
    .coef_part    (load_coef_part),
    .coef_write   (load_coef_write),
    .vec_write    (load_vec_write),
    .vec_read     (load_vec_read),
    .code_write   (load_code_write),
    .address      (load_address),
    .data         (load_word),
    .vec_rdata    (vec_word),
    .unload_valid (unload_valid),
    .unload_data  (unload_data)
  );

  // Sequencer
  logic [2:0]          sweep_type;
  logic [POSITION-1:0] position_decode;
  logic [POSITION-1:0] position_issue;
  logic [2:0]          sweep_vec_read;
  logic [5:0]          sweep_vec_address [3];
  logic                sweep_coef_read;
  logic [5:0]          sweep_coef_address;
  logic [3:0]          halo_available;
  logic [3:0]          halo_reserve;
  logic                sender_done;
  logic                fold_start;
  logic [1:0]          fold_banks;
  logic                fold_busy;
  logic                reduce_push;
  logic                reduce_bank;
  logic                reduce_empty;
  logic                reduce_full;

  sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk               (clk),
    .rst_n             (reset_n),
    .start             (start),
    .busy              (busy),
    .code_write        (load_code_write),
    .code_address      (load_address[4:0]),
    .code_data         (load_word),
    .scalar_valid      (scalar_valid),
    .scalar_kind       (scalar_kind),
    .sweep_type        (sweep_type),
    .position_decode   (position_decode),
    .position_issue    (position_issue),
    .vec_read          (sweep_vec_read),
    .vec_read_address  (sweep_vec_address),
    .coef_read         (sweep_coef_read),
    .coef_read_address (sweep_coef_address),
    .present           (present),
    .halo_available    (halo_available),
    .halo_reserve      (halo_reserve),
    .sender_done       (sender_done),
    .fold_start        (fold_start),
    .fold_banks        (fold_banks),
    .fold_busy         (fold_busy),
    .reduce_push       (reduce_push),
    .reduce_bank       (reduce_bank),
    .reduce_empty      (reduce_empty),
    .reduce_full       (reduce_full),
    .issue_cycles      (status_issue_cycles)
  );

  // Position decode
  logic [2*HALVES+4:0]                  select_a;
  logic [3*HALVES+1:0]                  select_b;
  logic [3*HALVES+3:0]                  select_c;
  logic                                 negate_fixed;
  logic                                 negate_feedback;
  logic                                 negate_coef;
  logic                                 coef_shift;
  logic [LANES-1:0][STENCIL_SOURCES-1:0] select_stencil;
  logic                                 stencil_load;
  logic [3:0]                           halo_pop;
  logic                                 issue;
  logic                                 capture;
  logic [1:0]                           capture_word;
  logic                                 capture_below;
  logic                                 capture_above;
  logic                                 sender_start;
  logic                                 copy_write;
  logic [5:0]                           copy_address;
  logic [1:0]                           copy_halves;
  logic [2:0]                           result_write;
  logic [2:0]                           result_high;
  logic [4:0]                           result_word;
  logic                                 result_zero;
  logic [1:0]                           result_halves;
  logic                                 rotate;
  logic [1:0]                           ring_write;

  slot_decode #(
    .LANES (LANES)
  ) u_decode (
    .clk             (clk),
    .rst_n           (reset_n),
    .sweep_type      (sweep_type),
    .present         (present),
    .position_decode (position_decode),
    .position_issue  (position_issue),
    .select_a        (select_a),
    .select_b        (select_b),
    .select_c        (select_c),
    .negate_fixed    (negate_fixed),
    .negate_feedback (negate_feedback),
    .negate_coef     (negate_coef),
    .coef_shift      (coef_shift),
    .select_stencil  (select_stencil),
    .stencil_load    (stencil_load),
    .halo_pop        (halo_pop),
    .issue           (issue),
    .capture         (capture),
    .capture_word    (capture_word),
    .capture_below   (capture_below),
    .capture_above   (capture_above),
    .sender_start    (sender_start),
    .copy_write      (copy_write),
    .copy_address    (copy_address),
    .copy_halves     (copy_halves),
    .result_write    (result_write),
    .result_high     (result_high),
    .result_word     (result_word),
    .result_zero     (result_zero),
    .result_halves   (result_halves),
    .rotate          (rotate),
    .ring_write      (ring_write)
  );

  // Memories
  logic [255:0] coef_word;
  logic [63:0]  vec_rdata_pins [3];
  logic         vec_ren [3];
  logic         vec_wen [3];
  logic [5:0]   vec_raddr [3];
  logic [5:0]   vec_waddr [3];
  logic [63:0]  vec_wdata [3];
  logic [63:0]  vec_wmask [3];
  logic [LANES-1:0][31:0] result;
  logic [63:0]  result_pair;

  assign result_pair = LANES == 2 ? {result[LANES-1], result[0]} : {result[0], result[0]};

  sram_port #(
    .WIDTH  (256),
    .SINGLE (1'b1),
    .SHIFT  (32 * LANES)
  ) u_coef_port (
    .clk           (clk),
    .rst_n         (reset_n),
    .read_enable   (sweep_coef_read),
    .read_address  (sweep_coef_address),
    .write_enable  (load_coef_write),
    .write_address (load_address),
    .data_load     (load_coef_part),
    .write_data    ({4{load_word}}),
    .write_halves  (2'b11),
    .ren           (),
    .raddr         (),
    .wen           (),
    .waddr         (),
    .ce            (coef_ce),
    .we            (coef_we),
    .addr          (coef_addr),
    .wdata         (coef_wdata),
    .wmask         (),
    .rdata_in      (coef_rdata),
    .rdata_shift   (coef_shift),
    .rdata         (coef_word)
  );

  assign vec_rdata_pins[0] = vec0_rdata;
  assign vec_rdata_pins[1] = vec1_rdata;
  assign vec_rdata_pins[2] = vec2_rdata;

  for (genvar memory = 0; memory < 3; memory++) begin : g_vec
    logic        read_enable;
    logic [5:0]  read_address;
    logic        copy;
    logic        write_enable;
    logic [5:0]  write_address;
    logic [63:0] write_data;
    logic [1:0]  write_halves;

    // Loads and read requests come only while the sequencer is idle; the
    // r0 copy and the result writes never meet on one memory
    assign copy = memory == 0 && copy_write;
    assign read_enable = sweep_vec_read[memory] | load_vec_read[memory];
    assign read_address = load_vec_read[memory] ? load_address : sweep_vec_address[memory];
    assign write_enable = load_vec_write[memory] | copy | result_write[memory];
    assign write_address = ({6{load_vec_write[memory]}} & load_address)
                         | ({6{copy}} & copy_address)
                         | ({6{result_write[memory]}} & {result_high[memory], result_word});
    assign write_data = ({64{load_vec_write[memory]}} & load_word)
                      | ({64{copy}} & vec_word[0])
                      | ({64{result_write[memory] & ~result_zero}} & result_pair);
    assign write_halves = load_vec_write[memory] ? 2'b11 : copy ? copy_halves : result_halves;

    sram_port #(
      .WIDTH     (64),
      .SINGLE    (1'b0),
      .HALF_MASK (LANES == 1)
    ) u_port (
      .clk           (clk),
      .rst_n         (reset_n),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .write_enable  (write_enable),
      .write_address (write_address),
      .data_load     (write_enable),
      .write_data    (write_data),
      .write_halves  (write_halves),
      .ren           (vec_ren[memory]),
      .raddr         (vec_raddr[memory]),
      .wen           (vec_wen[memory]),
      .waddr         (vec_waddr[memory]),
      .ce            (),
      .we            (),
      .addr          (),
      .wdata         (vec_wdata[memory]),
      .wmask         (vec_wmask[memory]),
      .rdata_in      (vec_rdata_pins[memory]),
      .rdata_shift   (1'b0),
      .rdata         (vec_word[memory])
    );
  end

  assign vec0_ren = vec_ren[0];
  assign vec0_wen = vec_wen[0];
  assign vec0_raddr = vec_raddr[0];
  assign vec0_waddr = vec_waddr[0];
  assign vec0_wdata = vec_wdata[0];
  assign vec0_wmask = vec_wmask[0];
  assign vec1_ren = vec_ren[1];
  assign vec1_wen = vec_wen[1];
  assign vec1_raddr = vec_raddr[1];
  assign vec1_waddr = vec_waddr[1];
  assign vec1_wdata = vec_wdata[1];
  assign vec1_wmask = vec_wmask[1];
  assign vec2_ren = vec_ren[2];
  assign vec2_wen = vec_wen[2];
  assign vec2_raddr = vec_raddr[2];
  assign vec2_waddr = vec_waddr[2];
  assign vec2_wdata = vec_wdata[2];
  assign vec2_wmask = vec_wmask[2];

  // Halo receive FIFOs, north, south, east, west
  logic [3:0]       rx_valid;
  logic [3:0][31:0] rx_data;
  logic [3:0]       rx_credit;
  logic [3:0][31:0] head_even;
  logic [3:0][31:0] head_odd;

  assign rx_valid = {halo_w_rx_valid, halo_e_rx_valid, halo_s_rx_valid, halo_n_rx_valid};
  assign rx_data = {halo_w_rx_data, halo_e_rx_data, halo_s_rx_data, halo_n_rx_data};
  assign {halo_w_rx_credit, halo_e_rx_credit, halo_s_rx_credit, halo_n_rx_credit} = rx_credit;

  for (genvar link = 0; link < 4; link++) begin : g_fifo
    halo_fifo #(
      .POPS (LANES)
    ) u_fifo (
      .clk       (clk),
      .rst_n     (reset_n),
      .present   (present[link]),
      .rx_valid  (rx_valid[link]),
      .rx_data   (rx_data[link]),
      .rx_credit (rx_credit[link]),
      .reserve   (halo_reserve[link]),
      .available (halo_available[link]),
      .pop       (halo_pop[link]),
      .head_even (head_even[link]),
      .head_odd  (head_odd[link])
    );
  end

  // Operand window; the streamed vector is x in INIT, p in A and s in B
  logic [63:0]            stream_word;
  logic [255:0]           group_values;
  logic [LANES-1:0][31:0] stencil;
  logic [31:0]            beta;
  logic [31:0]            alpha;
  logic [31:0]            omega;

  always_comb begin
    case (sweep_type)
      3'd0: stream_word = vec_word[2];
      3'd1: stream_word = vec_word[1];
      default: stream_word = vec_word[0];
    endcase
  end

  operand_window #(
    .LANES (LANES)
  ) u_window (
    .clk            (clk),
    .stream_word    (stream_word),
    .capture        (capture),
    .capture_word   (capture_word),
    .capture_below  (capture_below),
    .capture_above  (capture_above),
    .group_values   (group_values),
    .stencil_load   (stencil_load),
    .select_stencil (select_stencil),
    .head_even      (head_even),
    .head_odd       (head_odd),
    .stencil        (stencil),
    .scalar_valid   (scalar_valid),
    .scalar_kind    (scalar_kind),
    .scalar_value   (scalar_value),
    .beta           (beta),
    .alpha          (alpha),
    .omega          (omega)
  );

  // Halo send
  logic [3:0]  tx_valid;
  logic [31:0] tx_data;

  halo_sender u_sender (
    .clk          (clk),
    .rst_n        (reset_n),
    .present      (present),
    .start        (sender_start),
    .group_values (group_values),
    .done         (sender_done),
    .tx_credit    ({halo_w_tx_credit, halo_e_tx_credit, halo_s_tx_credit, halo_n_tx_credit}),
    .tx_valid     (tx_valid),
    .tx_data      (tx_data)
  );

  assign {halo_w_tx_valid, halo_e_tx_valid, halo_s_tx_valid, halo_n_tx_valid} = tx_valid;
  assign halo_n_tx_data = tx_data;
  assign halo_s_tx_data = tx_data;
  assign halo_e_tx_data = tx_data;
  assign halo_w_tx_data = tx_data;

  // Lanes
  logic [LANES-1:0][31:0] feedback;
  logic [LANES-1:0][31:0] ring_head0;
  logic [LANES-1:0][31:0] ring_head1;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [31:0] mul_a;
    logic [31:0] mul_b;
    logic [31:0] add_c;
    logic        negate;

    lane_operands #(
      .LANES (LANES),
      .LANE  (lane)
    ) u_operands (
      .clk             (clk),
      .select_a        (select_a),
      .select_b        (select_b),
      .select_c        (select_c),
      .negate_fixed    (negate_fixed),
      .negate_feedback (negate_feedback),
      .negate_coef     (negate_coef),
      .coefficient     (coef_word[32*lane +: 32]),
      .beta            (beta),
      .alpha           (alpha),
      .omega           (omega),
      .memory_word     (vec_word),
      .stencil         (stencil[lane]),
      .ring0           (ring_head0[lane]),
      .ring1           (ring_head1[lane]),
      .result          (result[lane]),
      .feedback        (feedback[lane]),
      .mul_a           (mul_a),
      .mul_b           (mul_b),
      .add_c           (add_c),
      .negate          (negate)
    );

    fma_lane u_fma (
      .clk            (clk),
      .rst_n          (reset_n),
      .issue          (issue),
      .mul_a          (mul_a),
      .mul_b          (mul_b),
      .add_c          (add_c),
      .negate_product (negate),
      .result_valid   (),
      .result         (result[lane])
    );
  end

  // Dot products
  logic [1:0]       fold_pair;
  logic             fold_first;
  logic             fold_second;
  logic             fold_sum;
  logic             fold_busy_next;
  logic [1:0][31:0] fold_ring_a;
  logic [1:0][31:0] fold_ring_b;
  logic [31:0]      first_hold;
  logic [31:0]      second_hold;
  logic [31:0]      sum;
  logic        local_valid;
  logic        local_valid_next;
  logic [31:0] local_value;
  logic        local_taken;

  dot_accumulator #(
    .LANES (LANES)
  ) u_dots (
    .clk              (clk),
    .rst_n            (reset_n),
    .rotate           (rotate),
    .ring_write       (ring_write),
    .feedback         (feedback),
    .ring_head0       (ring_head0),
    .ring_head1       (ring_head1),
    .fold_start       (fold_start),
    .fold_banks       (fold_banks),
    .fold_busy        (fold_busy),
    .fold_busy_next   (fold_busy_next),
    .fold_pair        (fold_pair),
    .fold_first       (fold_first),
    .fold_second      (fold_second),
    .fold_sum         (fold_sum),
    .fold_ring_a      (fold_ring_a),
    .fold_ring_b      (fold_ring_b),
    .first_hold       (first_hold),
    .second_hold      (second_hold),
    .sum              (sum),
    .reduce_push      (reduce_push),
    .reduce_bank      (reduce_bank),
    .reduce_empty     (reduce_empty),
    .reduce_full      (reduce_full),
    .local_valid      (local_valid),
    .local_valid_next (local_valid_next),
    .local_value      (local_value),
    .local_taken      (local_taken)
  );

  // Reduction rings: the row node reduces the local values, the column node
  // the row totals
  logic        row_request_next;
  logic [31:0] row_incoming;
  logic        row_grant;
  logic        row_sum_valid;
  logic        row_total_valid;
  logic        row_total_valid_next;
  logic [31:0] row_total;
  logic        row_total_taken;
  logic        col_request_next;
  logic [31:0] col_incoming;
  logic        col_grant;
  logic        col_sum_valid;
  logic        row_lap_busy;
  logic        col_lap_busy;

  // Busy until every lap of every allreduce issued here has finished
  assign laps_busy = !reduce_empty || row_total_valid || row_lap_busy || col_lap_busy;

  chain_adder u_adder (
    .clk              (clk),
    .rst_n            (reset_n),
    .fold_busy_next   (fold_busy_next),
    .fold_pair        (fold_pair),
    .fold_first       (fold_first),
    .fold_second      (fold_second),
    .fold_sum         (fold_sum),
    .fold_ring_a      (fold_ring_a),
    .fold_ring_b      (fold_ring_b),
    .first_hold       (first_hold),
    .second_hold      (second_hold),
    .row_request_next (row_request_next),
    .row_a            (row_incoming),
    .row_b            (local_value),
    .row_grant        (row_grant),
    .col_request_next (col_request_next),
    .col_a            (col_incoming),
    .col_b            (row_total),
    .col_grant        (col_grant),
    .row_sum_valid    (row_sum_valid),
    .col_sum_valid    (col_sum_valid),
    .sum              (sum)
  );

  chain_node u_row (
    .clk              (clk),
    .rst_n            (reset_n),
    .head             (row_head),
    .local_valid      (local_valid),
    .local_valid_next (local_valid_next),
    .local_value      (local_value),
    .local_taken      (local_taken),
    .total_valid      (row_total_valid),
    .total_valid_next (row_total_valid_next),
    .total            (row_total),
    .total_taken      (row_total_taken),
    .add_request_next (row_request_next),
    .add_incoming     (row_incoming),
    .add_grant        (row_grant),
    .sum_valid        (row_sum_valid),
    .sum              (sum),
    .in_data          (row_in_data),
    .in_valid         (row_in_valid),
    .in_ready         (row_in_ready),
    .out_data         (row_out_data),
    .out_valid        (row_out_valid),
    .out_ready        (row_out_ready),
    .lap_busy         (row_lap_busy)
  );

  chain_node u_col (
    .clk              (clk),
    .rst_n            (reset_n),
    .head             (col_head),
    .local_valid      (row_total_valid),
    .local_valid_next (row_total_valid_next),
    .local_value      (row_total),
    .local_taken      (row_total_taken),
    .total_valid      (),
    .total_valid_next (),
    .total            (),
    .total_taken      (1'b1),
    .add_request_next (col_request_next),
    .add_incoming     (col_incoming),
    .add_grant        (col_grant),
    .sum_valid        (col_sum_valid),
    .sum              (sum),
    .in_data          (col_in_data),
    .in_valid         (col_in_valid),
    .in_ready         (col_in_ready),
    .out_data         (col_out_data),
    .out_valid        (col_out_valid),
    .out_ready        (col_out_ready),
    .lap_busy         (col_lap_busy)
  );

endmodule
