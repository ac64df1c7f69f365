// Encoder and checker of a queue record with no, one and two flipped bits.
module bac_slice_ecc_proof
  import bac_pkg::*;
(
  input logic [DATA_WIDTH-1:0]          data,
  input logic [$clog2(WORD_WIDTH)-1:0] first,   // word bit flipped in both faulty words
  input logic [$clog2(WORD_WIDTH)-1:0] second   // word bit flipped in the double-error word
);

  logic [WORD_WIDTH-1:0] word;
  logic [WORD_WIDTH-1:0] single_mask;
  logic [WORD_WIDTH-1:0] double_mask;

  logic [DATA_WIDTH-1:0] clean_data;
  logic                  clean_corrected;
  logic                  clean_uncorrectable;
  logic [DATA_WIDTH-1:0] single_data;
  logic                  single_corrected;
  logic                  single_uncorrectable;
  logic [DATA_WIDTH-1:0] double_data;
  logic                  double_corrected;
  logic                  double_uncorrectable;

  bac_slice_ecc_encode encoder (
    .data (data),
    .word (word)
  );

  // ERROR MASKS
  assign single_mask = WORD_WIDTH'(1) << first;
  assign double_mask = single_mask | (WORD_WIDTH'(1) << second);

  // CHECKERS
  bac_slice_ecc_check clean_check (
    .word          (word),
    .data          (clean_data),
    .corrected     (clean_corrected),
    .uncorrectable (clean_uncorrectable)
  );

  bac_slice_ecc_check single_check (
    .word          (word ^ single_mask),
    .data          (single_data),
    .corrected     (single_corrected),
    .uncorrectable (single_uncorrectable)
  );

  bac_slice_ecc_check double_check (
    .word          (word ^ double_mask),
    .data          (double_data),
    .corrected     (double_corrected),
    .uncorrectable (double_uncorrectable)
  );

  // PROPERTIES
  always_comb begin
    assume (first != second);

    clean_passes: assert (clean_data == data && !clean_corrected && !clean_uncorrectable);
    single_corrects: assert (single_data == data && single_corrected && !single_uncorrectable);
    double_flagged: assert (double_uncorrectable && !double_corrected);
  end

endmodule
