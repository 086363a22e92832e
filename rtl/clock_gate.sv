// Integrated clock gate, transparent while scan_en is high
module clock_gate (
  input  logic clock_in,
  input  logic enable,
  input  logic scan_en,
  output logic clock_out
);

  ICGx1_ASAP7_75t_R u_cell (
    .CLK  (clock_in),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (clock_out)
  );

endmodule
