// Unit testbench for fma_lane against the model's vectors.

module tb_fma_lane;

  localparam int CAPACITY = 65536;
  localparam int LATENCY = 4;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        issue = 1'b0;
  logic [31:0] mul_a = '0;
  logic [31:0] mul_b = '0;
  logic [31:0] add_c = '0;
  logic        negate_product = 1'b0;
  logic        result_valid;
  logic [31:0] result;

  fma_lane u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .issue         (issue),
    .mul_a         (mul_a),
    .mul_b         (mul_b),
    .add_c         (add_c),
    .negate_product(negate_product),
    .result_valid  (result_valid),
    .result        (result)
  );

  always #5 clk = ~clk;

  // Vectors: {a, b, c, negate nibble, expected}; unused entries stay all ones
  logic [131:0] vectors [CAPACITY];
  int           vector_count;
  string        path;

  // Checker state. Inputs change at the falling edge and every signal is
  // sampled at the rising edge, so a check sees the cycle that just ended.
  int     issue_index = 0;
  int     issued_index [$];
  longint issued_cycle [$];
  longint cycle = 0;
  int     checked = 0;
  int     mismatches = 0;

  always @(posedge clk) begin
    if (issue && rst_n) begin
      issued_index.push_back(issue_index);
      issued_cycle.push_back(cycle);
    end
    if (result_valid) begin
      if (issued_index.size() == 0) begin
        $display("ERROR: result_valid without an operation in flight at cycle %0d", cycle);
        mismatches++;
      end else begin
        int     index;
        longint start;
        logic [31:0] expected;
        index = issued_index.pop_front();
        start = issued_cycle.pop_front();
        expected = vectors[index][31:0];
        if (cycle - start != longint'(LATENCY)) begin
          $display("ERROR: vector %0d took %0d cycles", index, cycle - start);
          mismatches++;
        end
        if (result !== expected) begin
          if (mismatches < 20) begin
            $display("ERROR: vector %0d a=%08h b=%08h c=%08h negate=%0d: got %08h, expected %08h",
                     index, vectors[index][131:100], vectors[index][99:68], vectors[index][67:36],
                     vectors[index][32], result, expected);
          end
          mismatches++;
        end
        checked++;
      end
    end
    cycle++;
  end

  task automatic apply(input int index, input logic valid);
    issue = valid;
    issue_index = index;
    mul_a = vectors[index][131:100];
    mul_b = vectors[index][99:68];
    add_c = vectors[index][67:36];
    negate_product = vectors[index][32];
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

    // Every vector, with random idle cycles between issues
    for (int i = 0; i < vector_count; i++) begin
      @(negedge clk);
      while ($urandom_range(7) == 0) begin
        apply(i, 1'b0);
        @(negedge clk);
      end
      apply(i, 1'b1);
    end
    @(negedge clk);
    issue = 1'b0;
    repeat (LATENCY + 2) @(negedge clk);

    // Reset with operations in flight: neither may come out, and the one
    // offered while the reset is low is not taken
    apply(0, 1'b1);
    @(negedge clk);
    apply(1, 1'b1);
    rst_n = 1'b0;
    @(negedge clk);
    issue = 1'b0;
    issued_index.delete();
    issued_cycle.delete();
    @(negedge clk);
    rst_n = 1'b1;

    // An operation in the first cycle after reset
    apply(2, 1'b1);
    @(negedge clk);
    issue = 1'b0;
    repeat (LATENCY + 2) @(negedge clk);

    if (issued_index.size() != 0) begin
      $display("ERROR: %0d operations never produced a result", issued_index.size());
      mismatches++;
    end
    if (checked != vector_count + 1) begin
      $display("ERROR: checked %0d results of %0d", checked, vector_count + 1);
      mismatches++;
    end
    if (mismatches != 0) begin
      $fatal(1, "fma_lane: %0d mismatches in %0d vectors", mismatches, vector_count);
    end
    $display("PASS fma_lane: %0d vectors", vector_count);
    $finish;
  end

endmodule
