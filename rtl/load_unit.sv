// Load port of the tile. Each transfer is registered on arrival and then
// written to the coefficient memory (a word gathered from four quarters),
// a vector memory or the microcode store, or it requests one vector word for
// unload. Read data leaves five cycles after the request arrives.
module load_unit (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             load_valid,
  input  logic [2:0]       load_target,
  input  logic [5:0]       load_addr,
  input  logic [1:0]       load_part,
  input  logic [63:0]      load_data,
  output logic [3:0]       coef_part,
  output logic             coef_write,
  output logic [2:0]       vec_write,
  output logic [2:0]       vec_read,
  output logic [1:0]       code_write,
  output logic [5:0]       address,
  output logic [63:0]      data,
  input  logic [2:0][63:0] vec_rdata,
  output logic             unload_valid,
  output logic [63:0]      unload_data
);

  localparam logic [2:0] TARGET_COEF = 3'd0;
  localparam logic [2:0] TARGET_CODE = 3'd4;
  localparam logic [2:0] TARGET_READ = 3'd5;

  logic       valid;
  logic [2:0] target;
  logic [1:0] part;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= load_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (load_valid) begin
      target <= load_target;
      address <= load_addr;
      part <= load_part;
      data <= load_data;
    end
  end

  // Writes
  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_quarter
    assign coef_part[quarter] = valid && target == TARGET_COEF && part == quarter;
  end

  assign coef_write = coef_part[3];
  assign code_write = {2{valid && target == TARGET_CODE}};

  for (genvar memory = 0; memory < 3; memory++) begin : g_memory
    assign vec_write[memory] = valid && target == 3'(memory + 1);
    assign vec_read[memory] = valid && target == TARGET_READ && part == memory;
  end

  // Unload: request, address register, memory, read-data register, output
  logic [2:0] read_valid;
  logic [1:0] read_memory [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= '0;
      unload_valid <= 1'b0;
    end else begin
      read_valid <= {read_valid[1:0], vec_read != 3'd0};
      unload_valid <= read_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    read_memory[0] <= part;
    read_memory[1] <= read_memory[0];
    read_memory[2] <= read_memory[1];
    if (read_valid[2]) begin
      case (read_memory[2])
        2'd0: unload_data <= vec_rdata[0];
        2'd1: unload_data <= vec_rdata[1];
        default: unload_data <= vec_rdata[2];
      endcase
    end
  end

endmodule
