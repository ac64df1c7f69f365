// Selects the newest copy of a value among the read and the three writes ahead.
module bac_slice_forward #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0]      read_value,
  input  logic                  select_read,
  input  logic [2:0]            select_enq,
  input  logic [2:0]            select_deq,
  input  logic [2:0][WIDTH-1:0] ahead_enq_value,   // [0] is one cycle ahead
  input  logic [2:0][WIDTH-1:0] ahead_deq_value,
  output logic [WIDTH-1:0]      value
);

  // The selects are one-hot and registered, so this is a single AND-OR level.
  always_comb begin
    value = read_value & {WIDTH{select_read}};
    for (int distance = 0; distance < 3; distance++) begin
      value |= ahead_enq_value[distance] & {WIDTH{select_enq[distance]}};
      value |= ahead_deq_value[distance] & {WIDTH{select_deq[distance]}};
    end
  end

endmodule
