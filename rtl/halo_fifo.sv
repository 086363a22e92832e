// Receive FIFO of one halo link: eight entries written straight from the
// link's data and valid pins, read POPS values at a time. Values arrive in
// point order, so even points sit in one bank of four and odd points in the
// other, and a pair is read with two 4:1 multiplexers. The sequencer claims
// values some cycles ahead of the pop (reserve), which keeps a separate
// claim pointer. Every freed entry returns one credit pulse.
module halo_fifo #(
  parameter int POPS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        present,
  input  logic        rx_valid,
  input  logic [31:0] rx_data,
  output logic        rx_credit,
  input  logic        reserve,
  output logic        available,
  input  logic        pop,
  output logic [31:0] head_even,
  output logic [31:0] head_odd
);

  logic [31:0] even_bank [4];
  logic [31:0] odd_bank [4];
  // Claim and read pointers count whole pops, so that no pointer bit stays
  // constant with two pops
  localparam int STEP = POPS == 2 ? 1 : 0;

  logic [3:0]      write_pointer;
  logic [3-STEP:0] claim_count;
  logic [2-STEP:0] read_count;
  logic [3:0]      claim_pointer;
  logic [2:0]      read_pointer;
  logic [3:0]      credits_owed;
  logic            write;

  assign claim_pointer = 4'(claim_count) << STEP;
  assign read_pointer = 3'(read_count) << STEP;

  assign write = rx_valid & present;

  // Entries
  always_ff @(posedge clk) begin
    if (write && !write_pointer[0]) begin
      even_bank[write_pointer[2:1]] <= rx_data;
    end
    if (write && write_pointer[0]) begin
      odd_bank[write_pointer[2:1]] <= rx_data;
    end
  end

  // Pointers and credit return
  logic [3:0] unclaimed;
  logic       credit_now;

  assign unclaimed = write_pointer - claim_pointer;
  assign available = unclaimed >= 4'(POPS);
  assign credit_now = credits_owed != 4'd0 || pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      claim_count <= '0;
      read_count <= '0;
      credits_owed <= '0;
      rx_credit <= 1'b0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (reserve) begin
        claim_count <= claim_count + 1'b1;
      end
      if (pop) begin
        read_count <= read_count + 1'b1;
      end
      credits_owed <= credits_owed + (pop ? 4'(POPS) : 4'd0) - (credit_now ? 4'd1 : 4'd0);
      rx_credit <= credit_now;
    end
  end

  // Heads
  if (POPS == 2) begin : g_pair
    assign head_even = even_bank[read_pointer[2:1]];
    assign head_odd = odd_bank[read_pointer[2:1]];
  end else begin : g_single
    assign head_even = read_pointer[0] ? odd_bank[read_pointer[2:1]] : even_bank[read_pointer[2:1]];
    assign head_odd = '0;
  end

endmodule
