// Unit testbench for fp_add against the model's vectors.

module tb_fp_add;

  localparam int CAPACITY = 65536;
  localparam int LATENCY = 3;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        valid_in = 1'b0;
  logic [31:0] operand_a = '0;
  logic [31:0] operand_b = '0;
  logic        valid_out;
  logic [31:0] result;

  fp_add u_dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .valid_in (valid_in),
    .a        (operand_a),
    .b        (operand_b),
    .valid_out(valid_out),
    .sum      (result)
  );

  always #5 clk = ~clk;

  // Vectors: {a, b, expected}; unused entries stay all ones
  logic [95:0]  vectors [CAPACITY];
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
    if (valid_in && rst_n) begin
      issued_index.push_back(issue_index);
      issued_cycle.push_back(cycle);
    end
    if (valid_out) begin
      if (issued_index.size() == 0) begin
        $display("ERROR: valid_out without an operation in flight at cycle %0d", cycle);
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
            $display("ERROR: vector %0d a=%08h b=%08h: got %08h, expected %08h",
                     index, vectors[index][95:64], vectors[index][63:32], result, expected);
          end
          mismatches++;
        end
        checked++;
      end
    end
    cycle++;
  end

  task automatic apply(input int index, input logic valid);
    valid_in = valid;
    issue_index = index;
    operand_a = vectors[index][95:64];
    operand_b = vectors[index][63:32];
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
    valid_in = 1'b0;
    repeat (LATENCY + 2) @(negedge clk);

    // Reset with operations in flight: neither may come out, and the one
    // offered while the reset is low is not taken
    apply(0, 1'b1);
    @(negedge clk);
    apply(1, 1'b1);
    rst_n = 1'b0;
    @(negedge clk);
    valid_in = 1'b0;
    issued_index.delete();
    issued_cycle.delete();
    @(negedge clk);
    rst_n = 1'b1;

    // An operation in the first cycle after reset
    apply(2, 1'b1);
    @(negedge clk);
    valid_in = 1'b0;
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
      $fatal(1, "fp_add: %0d mismatches in %0d vectors", mismatches, vector_count);
    end
    $display("PASS fp_add: %0d vectors", vector_count);
    $finish;
  end

endmodule
