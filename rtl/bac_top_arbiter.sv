// Round-robin choice among the four lanes that compete for one slice.
module bac_top_arbiter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] request,
  input  logic       advance,   // winner issued, it goes last
  input  logic       keep,      // winner held, it stays first
  output logic [3:0] grant
);

  logic [1:0] first_q;
  logic [1:0] lane;
  logic [1:0] winner;

  // CHOICE
  always_comb begin
    grant = '0;
    winner = first_q;
    for (int offset = 3; offset >= 0; offset--) begin
      lane = first_q + 2'(offset);
      if (request[lane]) begin
        grant = 4'b0001 << lane;
        winner = lane;
      end
    end
  end

  // PRIORITY
  always_ff @(posedge clk) begin
    if (!rst_n)
      first_q <= '0;
    else if (keep)
      first_q <= winner;
    else if (advance)
      first_q <= winner + 2'd1;
  end

endmodule
