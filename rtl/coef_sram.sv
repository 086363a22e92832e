// Coefficient memory, 64 words of 256 bits
module coef_sram (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  // Enables are held off during shift so that scan data never reaches the array
  logic enable;
  logic write_enable;

  assign enable = ce & ~scan_en;
  assign write_enable = we & ~scan_en;

  // The clock runs only in the cycles that access the macro: it draws its
  // clock pin's energy on every edge, enabled or not
  logic gated_clk;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (enable),
    .gated_clk (gated_clk)
  );

  fakeram7_64x256 u_macro (
    .clk     (gated_clk),
    .ce_in   (enable),
    .we_in   (write_enable),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
