// Check matrix of the (64,57) Hsiao code that protects a queue record.
package bac_slice_ecc_pkg;

  import bac_pkg::DATA_WIDTH;
  import bac_pkg::CHECK_WIDTH;

  localparam int INDEX_WIDTH = $clog2(DATA_WIDTH);

  // Data bit i has as its column the i-th 7-bit code of odd weight 3 or more,
  // in ascending order, and check bit j the code with only bit j set. Together
  // they use every odd-weight code, so any odd syndrome names exactly one bit
  // and every row covers 31 data bits.
  function automatic logic [DATA_WIDTH-1:0] check_row(input int unsigned row);
    case (row)
      0:       check_row = 57'h12CD2D32DA65CB7;
      1:       check_row = 57'h155555556AAAD5B;
      2:       check_row = 57'h19999999B33366D;
      3:       check_row = 57'h1E1E1E1E3C3C78E;
      4:       check_row = 57'h1FE01FE03FC07F0;
      5:       check_row = 57'h1FFFE0003FFF800;
      default: check_row = 57'h1FFFFFFFC000000;
    endcase
  endfunction

  function automatic logic [CHECK_WIDTH-1:0] data_column(input logic [INDEX_WIDTH-1:0] index);
    logic [DATA_WIDTH-1:0] row_bits;
    for (int unsigned row = 0; row < CHECK_WIDTH; row++) begin
      row_bits = check_row(row);
      data_column[row] = row_bits[index];
    end
  endfunction

endpackage
