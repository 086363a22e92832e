// One register stage on a mesh or chain link. A credit stage registers data
// and valid forward and the credit pulse back. A valid/ready stage is a
// two-entry skid buffer whose ready comes straight from a register, so that
// neither direction has a combinational path through the stage. in_return is
// the ready or credit toward the sender, out_return the one from the receiver.
module link_stage #(
  parameter bit CREDIT = 1'b0,
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] in_data,
  input  logic             in_valid,
  output logic             in_return,
  output logic [WIDTH-1:0] out_data,
  output logic             out_valid,
  input  logic             out_return
);

  if (CREDIT) begin : g_credit

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid <= 1'b0;
        in_return <= 1'b0;
      end else begin
        out_valid <= in_valid;
        in_return <= out_return;
      end
    end

    always_ff @(posedge clk) begin
      out_data <= in_data;
    end

  end else begin : g_skid

    logic [WIDTH-1:0] skid_data;
    logic             skid_valid;
    logic             in_transfer;
    logic             out_free;
    logic             skid_valid_next;

    assign in_transfer = in_valid & in_return;
    assign out_free = ~out_valid | out_return;
    assign skid_valid_next = ~out_free & (skid_valid | in_transfer);

    // Ready is low in reset and while the skid entry is full
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid <= 1'b0;
        skid_valid <= 1'b0;
        in_return <= 1'b0;
      end else begin
        out_valid <= ~out_free | skid_valid | in_transfer;
        skid_valid <= skid_valid_next;
        in_return <= ~skid_valid_next;
      end
    end

    always_ff @(posedge clk) begin
      if (out_free) begin
        out_data <= skid_valid ? skid_data : in_data;
      end
      if (in_return) begin
        skid_data <= in_data;
      end
    end

  end

endmodule
