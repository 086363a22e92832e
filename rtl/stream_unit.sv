// Load and unload streams. Each accepted load beat becomes two 64-bit
// transfers on the load bus that all tiles share, with one valid per tile, so
// s_axis_tready is raised at most every other cycle. An unload sends read
// requests for x over the same bus and packs the returned words in pairs into a
// small output ring; a pair is only requested when a queue entry is free for
// it, so back-pressure on m_axis never loses a word.
module stream_unit (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic             solve_busy,
  input  logic             unload_start,
  output logic             unload_busy,
  output logic             stream_busy,
  input  logic [127:0]     s_axis_tdata,
  input  logic             s_axis_tvalid,
  output logic             s_axis_tready,
  input  logic             s_axis_tlast,
  output logic [127:0]     m_axis_tdata,
  output logic             m_axis_tvalid,
  input  logic             m_axis_tready,
  output logic             m_axis_tlast,
  output logic [7:0]       load_valid,
  output logic [2:0]       load_target,
  output logic [5:0]       load_addr,
  output logic [1:0]       load_part,
  output logic [63:0]      load_data,
  input  logic [7:0]       unload_valid,
  input  logic [7:0][63:0] unload_data
);

  localparam logic [7:0] OPCODE_LOAD = 8'h01;

  localparam logic [2:0] TARGET_COEFFICIENTS = 3'd0;
  localparam logic [2:0] TARGET_MICROCODE = 3'd4;
  localparam logic [2:0] TARGET_READ = 3'd5;

  // x is in vector memory 2, words 0..31
  localparam logic [1:0] MEMORY_X = 2'd2;

  localparam int QUEUE_DEPTH = 4;

  // Load beat
  logic         beat_accept;
  logic [127:0] beat;
  logic         beat_last;
  logic         beat_pending;
  logic         beat_upper;
  logic         beat_done;
  logic         load_enable;

  assign beat_accept = s_axis_tvalid & s_axis_tready;
  assign load_enable = ~(start | solve_busy | unload_start | unload_busy);

  // Capture whenever tready is high; a beat that is not taken is never used,
  // and the one it replaces has left by then.
  always_ff @(posedge clk) begin
    if (s_axis_tready) begin
      beat <= s_axis_tdata;
      beat_last <= s_axis_tlast;
    end
  end

  // Packet state
  logic       in_packet;
  logic       discard;
  logic [7:0] tile_mask;
  logic [2:0] target;
  logic [6:0] address;
  logic [1:0] quarter;
  logic       header_good;
  logic       transfer;
  logic       past_end;

  assign header_good = beat[31:24] == OPCODE_LOAD && beat[10:8] <= TARGET_MICROCODE;
  assign transfer = beat_pending & in_packet & ~discard;
  assign beat_done = beat_pending & (~in_packet | discard | beat_upper);

  // Address bit 6 marks the end of a memory; the microcode store ends at 32
  // A partly received packet or an unload keeps START and UNLOAD out
  assign stream_busy = unload_busy | in_packet | beat_pending;

  assign past_end = target == TARGET_MICROCODE ? address[6:5] != 2'b00 : address[6];

  // A beat is taken in one cycle and its second half leaves in the next, so
  // the beat register is free again whenever tready returns.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
      beat_pending <= 1'b0;
      in_packet <= 1'b0;
    end else begin
      s_axis_tready <= load_enable & ~beat_accept;
      beat_pending <= beat_accept | (beat_pending & ~beat_done);
      if (beat_pending && !in_packet) begin
        in_packet <= ~beat_last;
      end else if (beat_done && beat_last) begin
        in_packet <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_pending && !in_packet) begin
      discard <= ~header_good;
      tile_mask <= beat[7:0];
      target <= beat[10:8];
      address <= {1'b0, beat[21:16]};
      quarter <= 2'd0;
      beat_upper <= 1'b0;
    end else if (transfer) begin
      beat_upper <= ~beat_upper;
      if (target == TARGET_COEFFICIENTS) begin
        quarter <= quarter + 2'd1;
        if (quarter == 2'd3 && !address[6]) begin
          address <= address + 7'd1;
        end
      end else if (target == TARGET_MICROCODE) begin
        if (!address[6]) begin
          address <= address + 7'd2;
        end
      end else begin
        if (!address[6]) begin
          address <= address + 7'd1;
        end
      end
    end
  end

  // Read requests
  logic [2:0] request_tile;
  logic [4:0] request_word;
  logic       requesting;
  logic       read_request;
  logic [2:0] reserved;
  logic       queue_pop;

  // An even word reserves the queue entry of its pair
  assign read_request = requesting & ~beat_pending
                      & (request_word[0] | reserved < 3'(QUEUE_DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unload_busy <= 1'b0;
      requesting <= 1'b0;
      reserved <= '0;
    end else begin
      if (unload_start && !unload_busy) begin
        unload_busy <= 1'b1;
        requesting <= 1'b1;
      end else if (queue_pop && m_axis_tlast) begin
        unload_busy <= 1'b0;
      end
      if (read_request && request_tile == 3'd7 && request_word == 5'd31) begin
        requesting <= 1'b0;
      end
      if (read_request && !request_word[0] && !queue_pop) begin
        reserved <= reserved + 3'd1;
      end else if (queue_pop && !(read_request && !request_word[0])) begin
        reserved <= reserved - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (unload_start && !unload_busy) begin
      request_tile <= '0;
      request_word <= '0;
    end else if (read_request) begin
      request_word <= request_word + 5'd1;
      if (request_word == 5'd31) begin
        request_tile <= request_tile + 3'd1;
      end
    end
  end

  // Load bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid <= '0;
    end else if (read_request) begin
      load_valid <= 8'd1 << request_tile;
    end else if (transfer && !past_end) begin
      load_valid <= tile_mask;
    end else begin
      load_valid <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_request) begin
      load_target <= TARGET_READ;
      load_addr <= {1'b0, request_word};
      load_part <= MEMORY_X;
    end else begin
      load_target <= target;
      load_addr <= address[5:0];
      load_part <= quarter;
      load_data <= beat_upper ? beat[127:64] : beat[63:0];
    end
  end

  // Returned words
  logic        response_valid;
  logic [63:0] response_data;
  logic [63:0] response_merged;

  always_comb begin
    response_merged = '0;
    for (int tile = 0; tile < 8; tile++) begin
      response_merged = response_merged | (unload_data[tile] & {64{unload_valid[tile]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= unload_valid != '0;
    end
  end

  always_ff @(posedge clk) begin
    response_data <= response_merged;
  end

  // Pairing, word 2n low and 2n+1 high
  logic        word_odd;
  logic [63:0] word_low;
  logic [6:0]  beat_count;
  logic        queue_push;

  assign queue_push = response_valid & word_odd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_odd <= 1'b0;
    end else if (response_valid) begin
      word_odd <= ~word_odd;
    end
  end

  always_ff @(posedge clk) begin
    if (unload_start && !unload_busy) begin
      beat_count <= '0;
    end else if (queue_push) begin
      beat_count <= beat_count + 7'd1;
    end
    if (response_valid && !word_odd) begin
      word_low <= response_data;
    end
  end

  // Output queue, a ring of entries. m_axis_tready moves only the read
  // pointer and the count, so its late arrival meets no wide fan-out.
  logic [127:0] entry_data [QUEUE_DEPTH];
  logic         entry_last [QUEUE_DEPTH];
  logic [1:0]   read_pointer;
  logic [1:0]   write_pointer;
  logic [2:0]   queued;

  assign m_axis_tvalid = queued != '0;
  assign m_axis_tdata = entry_data[read_pointer];
  assign m_axis_tlast = entry_last[read_pointer];
  assign queue_pop = m_axis_tvalid & m_axis_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      queued <= '0;
    end else begin
      if (queue_pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      if (queue_push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (queue_push && !queue_pop) begin
        queued <= queued + 3'd1;
      end else if (queue_pop && !queue_push) begin
        queued <= queued - 3'd1;
      end
    end
  end

  // tlast is reset as well, so that m_axis shows no unknown control after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int index = 0; index < QUEUE_DEPTH; index++) begin
        entry_last[index] <= 1'b0;
      end
    end else if (queue_push) begin
      entry_last[write_pointer] <= beat_count == 7'd127;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      entry_data[write_pointer] <= {response_data, word_low};
    end
  end

endmodule
