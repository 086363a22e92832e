// Unit testbench for fp_div against the model's vectors.
module tb_fp_div;

  localparam int CAPACITY = 65536;
  localparam int LATENCY = 27;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic [31:0] dividend = '0;
  logic [31:0] divisor = '0;
  logic        busy;
  logic        done;
  logic [31:0] quotient;

  fp_div u_dut (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (start),
    .dividend(dividend),
    .divisor (divisor),
    .busy    (busy),
    .done    (done),
    .quotient(quotient)
  );

  always #5 clk = ~clk;

  // Vectors: {dividend, divisor, expected}; unused entries stay all ones
  logic [95:0] vectors [CAPACITY];
  int          vector_count;
  string       path;

  // Checker state. Inputs change at the falling edge and every signal is
  // sampled at the rising edge, so a check sees the cycle that just ended.
  int          start_index = 0;
  logic        pending = 1'b0;
  int          pending_index;
  longint      pending_cycle;
  logic        holding = 1'b0;
  logic [31:0] held;
  longint      cycle = 0;
  int          checked = 0;
  int          mismatches = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      pending = 1'b0;
      holding = 1'b0;
    end else begin
      if (done) begin
        if (!pending) begin
          $display("ERROR: done without a division at cycle %0d", cycle);
          mismatches++;
        end else begin
          if (cycle - pending_cycle != longint'(LATENCY)) begin
            $display("ERROR: vector %0d took %0d cycles", pending_index, cycle - pending_cycle);
            mismatches++;
          end
          if (quotient !== vectors[pending_index][31:0]) begin
            if (mismatches < 20) begin
              $display("ERROR: vector %0d %08h / %08h: got %08h, expected %08h", pending_index,
                       vectors[pending_index][95:64], vectors[pending_index][63:32],
                       quotient, vectors[pending_index][31:0]);
            end
            mismatches++;
          end
          checked++;
          pending = 1'b0;
          holding = 1'b1;
          held = quotient;
        end
      end else if (pending && cycle - pending_cycle >= longint'(LATENCY)) begin
        $display("ERROR: vector %0d has no done after %0d cycles", pending_index, cycle - pending_cycle);
        mismatches++;
        pending = 1'b0;
      end

      if (busy !== (pending && cycle - pending_cycle >= 1 && cycle - pending_cycle < longint'(LATENCY))) begin
        $display("ERROR: busy is %b at cycle %0d", busy, cycle);
        mismatches++;
      end

      if (!pending && holding && quotient !== held) begin
        $display("ERROR: quotient changed to %08h without a division at cycle %0d", quotient, cycle);
        mismatches++;
      end

      if (start && !busy) begin
        pending = 1'b1;
        pending_index = start_index;
        pending_cycle = cycle;
      end
    end
    cycle++;
  end

  task automatic apply(input int index, input logic valid);
    start = valid;
    start_index = index;
    dividend = vectors[index][95:64];
    divisor = vectors[index][63:32];
  endtask

  initial begin
    int seed;
    for (int i = 0; i < CAPACITY; i++) begin
      vectors[i] = '1;
    end
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE given");
    end
    $readmemh(path, vectors);
    vector_count = 0;
    while (vector_count < CAPACITY && vectors[vector_count] !== '1) begin
      vector_count++;
    end
    if (vector_count == 0) begin
      $fatal(1, "no vectors read from %s", path);
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Every vector. A gap of zero starts in the cycle of the previous done;
    // starts offered while busy carry other operands and must be ignored.
    for (int i = 0; i < vector_count; i++) begin
      repeat ($urandom_range(3)) begin
        apply(i, 1'b0);
        @(negedge clk);
      end
      apply(i, 1'b1);
      @(negedge clk);
      for (int k = 1; k < LATENCY; k++) begin
        apply($urandom_range(vector_count - 1), $urandom_range(7) == 0);
        @(negedge clk);
      end
      start = 1'b0;
    end
    @(negedge clk);
    start = 1'b0;
    repeat (3) @(negedge clk);

    // Reset in the middle of a division: no done may follow
    apply(0, 1'b1);
    @(negedge clk);
    start = 1'b0;
    repeat (10) @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    apply(1, 1'b1);
    @(negedge clk);
    rst_n = 1'b1;

    // A division in the first cycle after reset
    apply(2, 1'b1);
    @(negedge clk);
    start = 1'b0;
    repeat (LATENCY + 3) @(negedge clk);

    if (pending) begin
      $display("ERROR: the last division never finished");
      mismatches++;
    end
    if (checked != vector_count + 1) begin
      $display("ERROR: checked %0d results of %0d", checked, vector_count + 1);
      mismatches++;
    end
    if (mismatches != 0) begin
      $fatal(1, "fp_div: %0d mismatches in %0d vectors", mismatches, vector_count);
    end
    $display("PASS fp_div: %0d vectors", vector_count);
    $finish;
  end

endmodule
