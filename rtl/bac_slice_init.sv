// Writes a zero record to every queue after reset, one row of all banks a cycle.
module bac_slice_init (
  input  logic       clk,
  input  logic       reset_n,
  output logic       write_enable,
  output logic [6:0] row,
  output logic       done
);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      row <= '0;
      done <= 1'b0;
    end else if (!done) begin
      row <= row + 7'd1;
      if (row == 7'd127)
        done <= 1'b1;
    end
  end

  assign write_enable = ~done;

endmodule
