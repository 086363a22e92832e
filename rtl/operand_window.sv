// Operands that the lanes take from registers: the window on the streamed
// vector, each lane's stencil operand and the three step sizes. The centre
// slot of a group fills the window with the group's four words; the entry
// below them keeps the previous group's last point and the entry above takes
// the next group's first point, read in the below slot. One cycle ahead of a
// below, above or halo slot each lane's stencil register takes its value from
// the window, a halo FIFO, or +0 when nothing is selected.
module operand_window #(
  parameter int LANES = 2,
  parameter int STENCIL_SOURCES = 10 / LANES + 4
) (
  input  logic                                  clk,
  input  logic [63:0]                           stream_word,
  input  logic                                  capture,
  input  logic [1:0]                            capture_word,
  input  logic                                  capture_below,
  input  logic                                  capture_above,
  output logic [255:0]                          group_values,
  input  logic                                  stencil_load,
  input  logic [LANES-1:0][STENCIL_SOURCES-1:0] select_stencil,
  input  logic [3:0][31:0]                      head_even,
  input  logic [3:0][31:0]                      head_odd,
  output logic [LANES-1:0][31:0]                stencil,
  input  logic                                  scalar_valid,
  input  logic [3:0]                            scalar_kind,
  input  logic [31:0]                           scalar_value,
  output logic [31:0]                           beta,
  output logic [31:0]                           alpha,
  output logic [31:0]                           omega
);

  localparam int WINDOW_SOURCES = 10 / LANES;

  // Window: entry e holds point 8g + e - 1
  logic [31:0] window [10];

  always_ff @(posedge clk) begin
    if (capture_below) begin
      window[0] <= window[8];
    end
    if (capture_above) begin
      window[9] <= stream_word[31:0];
    end
    for (int word = 0; word < 4; word++) begin
      if (capture && capture_word == 2'(word)) begin
        window[2*word+1] <= stream_word[31:0];
        window[2*word+2] <= stream_word[63:32];
      end
    end
  end

  for (genvar value = 0; value < 8; value++) begin : g_group
    assign group_values[32*value +: 32] = window[value+1];
  end

  // Stencil operands
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [31:0] choice;

    always_comb begin
      choice = '0;
      for (int source = 0; source < WINDOW_SOURCES; source++) begin
        choice |= {32{select_stencil[lane][source]}} & window[LANES*source+lane];
      end
      for (int link = 0; link < 4; link++) begin
        choice |= {32{select_stencil[lane][WINDOW_SOURCES+link]}} & (lane == 0 ? head_even[link] : head_odd[link]);
      end
    end

    always_ff @(posedge clk) begin
      if (stencil_load) begin
        stencil[lane] <= choice;
      end
    end
  end

  // Step sizes, taken straight from the broadcast
  always_ff @(posedge clk) begin
    if (scalar_valid && scalar_kind == 4'd1) begin
      beta <= scalar_value;
    end
    if (scalar_valid && scalar_kind == 4'd2) begin
      alpha <= scalar_value;
    end
    if (scalar_valid && scalar_kind == 4'd3) begin
      omega <= scalar_value;
    end
  end

endmodule
