// Registered side of one SRAM: request registers out, read-data register in.
// SINGLE selects the coefficient memory's ce / we / addr pins in place of a
// register file's separate read and write ports. The write data register loads
// in 64-bit parts, so that the coefficient word is gathered from four loads.
// With SHIFT the read-data register takes a word only when a read returns and
// otherwise shifts down by SHIFT bits when told, so that the field a lane needs
// is always at the bottom.
module sram_port #(
  parameter int WIDTH = 64,
  parameter bit SINGLE = 1'b0,
  parameter bit HALF_MASK = 1'b0,
  parameter int SHIFT = 0
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                read_enable,
  input  logic [5:0]          read_address,
  input  logic                write_enable,
  input  logic [5:0]          write_address,
  input  logic [WIDTH/64-1:0] data_load,
  input  logic [WIDTH-1:0]    write_data,
  input  logic [1:0]          write_halves,
  output logic                ren,
  output logic [5:0]          raddr,
  output logic                wen,
  output logic [5:0]          waddr,
  output logic                ce,
  output logic                we,
  output logic [5:0]          addr,
  output logic [WIDTH-1:0]    wdata,
  output logic [WIDTH-1:0]    wmask,
  input  logic [WIDTH-1:0]    rdata_in,
  input  logic                rdata_shift,
  output logic [WIDTH-1:0]    rdata
);

  // Requests
  if (SINGLE) begin : g_single

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ce <= 1'b0;
        we <= 1'b0;
      end else begin
        ce <= read_enable | write_enable;
        we <= write_enable;
      end
    end

    always_ff @(posedge clk) begin
      if (read_enable || write_enable) begin
        addr <= write_enable ? write_address : read_address;
      end
    end

    assign ren = 1'b0;
    assign raddr = '0;
    assign wen = 1'b0;
    assign waddr = '0;

  end else begin : g_dual

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ren <= 1'b0;
        wen <= 1'b0;
      end else begin
        ren <= read_enable;
        wen <= write_enable;
      end
    end

    always_ff @(posedge clk) begin
      if (read_enable) begin
        raddr <= read_address;
      end
      if (write_enable) begin
        waddr <= write_address;
      end
    end

    assign ce = 1'b0;
    assign we = 1'b0;
    assign addr = '0;

  end

  // Write data, in 64-bit parts
  for (genvar part = 0; part < WIDTH / 64; part++) begin : g_part
    always_ff @(posedge clk) begin
      if (data_load[part]) begin
        wdata[64*part +: 64] <= write_data[64*part +: 64];
      end
    end
  end

  // Mask by halves; with two lanes every write covers the whole word
  if (HALF_MASK) begin : g_half_mask

    logic [1:0] mask_halves;

    always_ff @(posedge clk) begin
      if (write_enable) begin
        mask_halves <= write_halves;
      end
    end

    assign wmask = {{(WIDTH/2){mask_halves[1]}}, {(WIDTH/2){mask_halves[0]}}};

  end else begin : g_full_mask

    assign wmask = '1;

  end

  // Read data
  if (SHIFT == 0) begin : g_plain

    always_ff @(posedge clk) begin
      rdata <= rdata_in;
    end

  end else begin : g_shift

    logic read_returns;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_returns <= 1'b0;
      end else begin
        read_returns <= SINGLE ? ce & ~we : ren;
      end
    end

    always_ff @(posedge clk) begin
      if (read_returns) begin
        rdata <= rdata_in;
      end else if (rdata_shift) begin
        rdata <= rdata >> SHIFT;
      end
    end

  end

endmodule
