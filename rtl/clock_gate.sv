// Clock gate of a macro's clock pin: the clock passes in the cycles whose
// enable is high before the rising edge; the kit's integrated clock gate
// holds the enable through the high phase, so the gated clock has no glitch
module clock_gate (
  input  logic clk,
  input  logic enable,
  output logic gated_clk
);

  // The test enable stays low: a macro's clock follows its enable in every
  // mode, and the enables are held low during shift
  ICGx2_ASAP7_75t_L u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (1'b0),
    .GCLK (gated_clk)
  );

endmodule
