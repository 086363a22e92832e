// Send side of the four halo links. The sweep's centre slot reads the eight
// values of a group into the operand window; from the next cycle the sender
// takes them from there in point order, one value a cycle on every present
// link, while each present link holds a credit. All links share one data
// register and advance together. A missing link sends nothing and ignores
// its credits. The sequencer holds the next group's centre slot until the
// group is sent, since that slot overwrites the window.
module halo_sender (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   present,
  input  logic         start,
  input  logic [255:0] group_values,
  output logic         done,
  input  logic [3:0]   tx_credit,
  output logic [3:0]   tx_valid,
  output logic [31:0]  tx_data
);

  logic       active;
  logic [2:0] index;
  logic [3:0] credit_seen;
  logic [3:0] credits [4];
  logic [3:0] has_credit;
  logic       send;

  for (genvar link = 0; link < 4; link++) begin : g_ready
    assign has_credit[link] = credits[link] != 4'd0 || !present[link];
  end

  assign send = active && has_credit == 4'hf;
  assign done = ~active;

  // Group progress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      index <= '0;
      tx_valid <= '0;
    end else begin
      if (start) begin
        active <= 1'b1;
        index <= '0;
      end else if (send) begin
        active <= index != 3'd7;
        index <= index + 3'd1;
      end
      tx_valid <= send ? present : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      tx_data <= group_values[32*index +: 32];
    end
  end

  // Credits, eight per link after reset
  for (genvar link = 0; link < 4; link++) begin : g_credit
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_seen[link] <= 1'b0;
        credits[link] <= 4'd8;
      end else begin
        credit_seen[link] <= tx_credit[link] & present[link];
        credits[link] <= credits[link] + {3'd0, credit_seen[link]} - {3'd0, send & present[link]};
      end
    end
  end

endmodule
