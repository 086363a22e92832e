// Ring-side frame handler: an input register and an output register give the
// fixed delay of two ring cycles. A request frame with hop count 0 is answered
// when its data word passes, from the copies or with a write outcome; other
// request frames have their hop count decremented, and responses pass as they are.
module ring_frame (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [31:0] ring_in_data,
  input  logic        ring_in_valid,
  output logic [31:0] ring_out_data,
  output logic        ring_out_valid,
  output logic        write_take,
  output logic [2:0]  write_address,
  output logic [31:0] write_data,
  input  logic        write_ack,
  input  logic        write_refused,
  input  logic        snapshot_capture,
  input  logic [2:0]  copy_state,
  input  logic        copy_ready,
  input  logic        copy_unload_busy,
  input  logic [15:0] copy_iterations,
  input  logic [15:0] copy_issue,
  input  logic [31:0] copy_tol2,
  input  logic [15:0] copy_maxiter,
  input  logic [15:0] copy_heads,
  input  logic [31:0] copy_missing
);

  localparam logic [31:0] IDENTITY = 32'h4D4B_4243;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CTRL = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_WSTATUS = 8'h03;
  localparam logic [7:0] ADDRESS_TOL2 = 8'h04;
  localparam logic [7:0] ADDRESS_MAXITER = 8'h05;
  localparam logic [7:0] ADDRESS_HEADS = 8'h06;
  localparam logic [7:0] ADDRESS_MISSING = 8'h07;
  localparam logic [7:0] ADDRESS_ISSUE = 8'h08;

  localparam logic [31:0] OUTCOME_ACCEPTED = 32'd0;
  localparam logic [31:0] OUTCOME_BUSY = 32'd2;
  localparam logic [31:0] OUTCOME_BAD_ADDRESS = 32'd3;

  localparam logic [1:0] WRITE_NONE = 2'd0;
  localparam logic [1:0] WRITE_PENDING = 2'd1;
  localparam logic [1:0] WRITE_DONE = 2'd2;
  localparam logic [1:0] WRITE_REFUSED = 2'd3;

  localparam logic [2:0] STATE_BUSY = 3'd1;

  // Input register
  // A valid word is a header unless the word before it was a valid header.
  logic [31:0] word;
  logic        word_valid;
  logic        word_header;

  always_ff @(posedge ring_clk) begin
    word <= ring_in_data;
    if (!ring_rst_n) begin
      word_valid <= 1'b0;
      word_header <= 1'b0;
    end else begin
      word_valid <= ring_in_valid;
      word_header <= ring_in_valid && !(word_valid && word_header);
    end
  end

  // Header decode
  logic        header_request;
  logic        header_here;
  logic [31:0] header_out;

  assign header_request = !word[31];
  assign header_here = header_request && word[23:16] == 8'd0;

  always_comb begin
    if (header_here) begin
      header_out = {1'b1, word[30:0]};
    end else if (header_request) begin
      header_out = {word[31:24], word[23:16] - 8'd1, word[15:0]};
    end else begin
      header_out = word;
    end
  end

  // Frame held for its data word
  logic       frame_here;
  logic       frame_write;
  logic [7:0] frame_address;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      frame_here <= 1'b0;
      frame_write <= 1'b0;
      frame_address <= 8'd0;
    end else if (word_valid && word_header) begin
      frame_here <= header_here;
      frame_write <= word[30];
      frame_address <= word[7:0];
    end
  end

  logic access;

  assign access = word_valid && !word_header && frame_here;

  // Write outcome
  logic [1:0]  write_status;
  logic        crossing_address;
  logic        write_busy;
  logic [31:0] write_outcome;

  assign crossing_address = frame_address == ADDRESS_CTRL
                         || frame_address == ADDRESS_TOL2
                         || frame_address == ADDRESS_MAXITER
                         || frame_address == ADDRESS_HEADS
                         || frame_address == ADDRESS_MISSING;
  assign write_busy = write_status == WRITE_PENDING;

  always_comb begin
    if (!crossing_address) begin
      write_outcome = OUTCOME_BAD_ADDRESS;
    end else if (write_busy) begin
      write_outcome = OUTCOME_BUSY;
    end else begin
      write_outcome = OUTCOME_ACCEPTED;
    end
  end

  assign write_take = access && frame_write && crossing_address && !write_busy;
  assign write_address = frame_address[2:0];
  assign write_data = word;

  // Crossed write status
  // A done write stays pending until a snapshot begun after its acknowledgement
  // has arrived, so that every read after WSTATUS shows done sees the write's
  // effect. A capture in the cycle of the acknowledgement was begun before it,
  // but its acknowledgement starts the next snapshot, so it counts as the first
  // of the two captures.
  logic [1:0] confirm_count;
  logic       start_taken;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      write_status <= WRITE_NONE;
      confirm_count <= 2'd0;
      start_taken <= 1'b0;
    end else if (write_take) begin
      write_status <= WRITE_PENDING;
      start_taken <= frame_address == ADDRESS_CTRL && word[0];
    end else if (write_ack && write_refused) begin
      write_status <= WRITE_REFUSED;
    end else if (write_ack) begin
      confirm_count <= snapshot_capture ? 2'd1 : 2'd2;
    end else if (snapshot_capture && confirm_count != 2'd0) begin
      confirm_count <= confirm_count - 2'd1;
      if (confirm_count == 2'd1) begin
        write_status <= WRITE_DONE;
      end
    end
  end

  // Status as read
  // A taken START shows busy until its write completes, so a read right behind
  // it never returns the previous solve's state.
  logic [2:0] shown_state;

  assign shown_state = (start_taken && write_busy) ? STATE_BUSY : copy_state;

  // Read value
  logic [31:0] read_value;

  always_comb begin
    case (frame_address)
      ADDRESS_ID:      read_value = IDENTITY;
      ADDRESS_STATUS:  read_value = {copy_iterations, 11'd0, copy_unload_busy, copy_ready, shown_state};
      ADDRESS_WSTATUS: read_value = {30'd0, write_status};
      ADDRESS_TOL2:    read_value = copy_tol2;
      ADDRESS_MAXITER: read_value = {16'd0, copy_maxiter};
      ADDRESS_HEADS:   read_value = {16'd0, copy_heads};
      ADDRESS_MISSING: read_value = copy_missing;
      ADDRESS_ISSUE:   read_value = {16'd0, copy_issue};
      default:         read_value = 32'd0;
    endcase
  end

  // Output register
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= word_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (access && frame_write) begin
      ring_out_data <= write_outcome;
    end else if (access) begin
      ring_out_data <= read_value;
    end else if (word_header) begin
      ring_out_data <= header_out;
    end else begin
      ring_out_data <= word;
    end
  end

endmodule
