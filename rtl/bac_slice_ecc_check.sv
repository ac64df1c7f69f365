// SEC-DED check and single-bit correction of one queue record.
module bac_slice_ecc_check
  import bac_pkg::*;
  import bac_slice_ecc_pkg::*;
(
  input  logic [WORD_WIDTH-1:0] word,
  output logic [DATA_WIDTH-1:0] data,
  output logic                  corrected,
  output logic                  uncorrectable
);

  logic [DATA_WIDTH-1:0]  stored;
  logic [CHECK_WIDTH-1:0] syndrome;
  logic [DATA_WIDTH-1:0]  flip;

  assign stored = word[DATA_WIDTH-1:0];

  // SYNDROME
  always_comb begin
    for (int unsigned row = 0; row < CHECK_WIDTH; row++)
      syndrome[row] = word[DATA_WIDTH+row] ^ (^(stored & check_row(row)));
  end

  // CORRECTION
  // A double error leaves an even syndrome, which matches no column, so its
  // data bits pass as stored.
  always_comb begin
    for (int unsigned index = 0; index < DATA_WIDTH; index++)
      flip[index] = syndrome == data_column(INDEX_WIDTH'(index));
  end

  assign data = stored ^ flip;

  // EVENTS
  // Every column has odd weight, so the parity of the syndrome equals the
  // parity of the whole word, which is taken directly to keep it off the
  // end of the syndrome trees.
  assign corrected = ^word;
  assign uncorrectable = |syndrome & ~^word;

endmodule
