// Vector memory, 64 words of 64 bits, one read and one masked write port
module vec_sram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ren,
  input  logic [5:0]  raddr,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  output logic [63:0] rdata
);

  // Enables are held off during shift so that scan data never reaches the array
  logic read_enable;
  logic write_enable;

  assign read_enable = ren & ~scan_en;
  assign write_enable = wen & ~scan_en;

  // Each port's clock runs only in the cycles that it reads or writes: the
  // macro draws its clock pins' energy on every edge, enabled or not
  logic read_clk;
  logic write_clk;

  clock_gate u_read_clock_gate (
    .clk       (clk),
    .enable    (read_enable),
    .gated_clk (read_clk)
  );

  clock_gate u_write_clock_gate (
    .clk       (clk),
    .enable    (write_enable),
    .gated_clk (write_clk)
  );

  fakeregfile_64x64 u_macro (
    .wclk      (write_clk),
    .rclk      (read_clk),
    .wen_in    (write_enable),
    .ren_in    (read_enable),
    .waddr_in  (waddr),
    .raddr_in  (raddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask),
    .rdata_out (rdata)
  );

endmodule
