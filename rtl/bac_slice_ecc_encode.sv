// SEC-DED encoder for one queue record.
module bac_slice_ecc_encode
  import bac_pkg::*;
  import bac_slice_ecc_pkg::*;
(
  input  logic [DATA_WIDTH-1:0] data,
  output logic [WORD_WIDTH-1:0] word
);

  logic [CHECK_WIDTH-1:0] check;

  always_comb begin
    for (int unsigned row = 0; row < CHECK_WIDTH; row++)
      check[row] = ^(data & check_row(row));
  end

  assign word = {check, data};

endmodule
