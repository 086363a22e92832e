// Simulation model of the kit's integrated clock gate, for the project's
// own benches (sign-off and the gate-level runs take the kit's cell): a
// latch that is open while the clock is low, and an AND of the clock with it
module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enabled;

  always_latch begin
    if (!CLK) begin
      enabled = ENA | SE;
    end
  end

  assign GCLK = CLK & enabled;

endmodule
