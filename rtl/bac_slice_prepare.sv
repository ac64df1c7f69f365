// Enqueue terms that do not depend on the record, formed a cycle ahead of the decision.
module bac_slice_prepare
  import bac_pkg::*;
(
  input  logic                           merge,
  input  logic                           deq_source,
  input  logic [LENGTH_WIDTH-1:0]        deq_length,
  input  logic [TIME_WIDTH-1:0]          deq_head_time,
  input  logic [LENGTH_WIDTH-1:0]        enq_length,
  input  logic [THRESHOLD_WIDTH-1:0]     enq_threshold,
  input  logic [EXP_WIDTH-1:0]           enq_age_exp,
  input  logic [TIME_WIDTH-1:0]          now,
  output logic [LENGTH_WIDTH-1:0]        onchip_taken,   // cells a merged dequeue removes first
  output logic [LENGTH_WIDTH-1:0]        hbm_taken,
  output logic signed [LENGTH_WIDTH:0]   onchip_step,    // length minus the cells taken
  output logic signed [LENGTH_WIDTH:0]   hbm_step,
  output logic signed [ONCHIP_WIDTH+1:0] onchip_limit,   // largest stored occupancy that still fits
  output logic [HBM_WIDTH:0]             hbm_limit,
  output logic                           empty_fits,
  output logic [TIME_WIDTH-1:0]          window_start,   // oldest head that is still young
  output logic                           window_wraps,
  output logic                           merge_young
);

  logic [ONCHIP_WIDTH-1:0] threshold_cells;
  logic [TIME_WIDTH-1:0]   age_mask;
  logic [TIME_WIDTH-1:0]   merge_age;

  assign threshold_cells = {enq_threshold, 4'b0000};

  // MERGED DEQUEUE
  assign onchip_taken = (merge && !deq_source) ? deq_length : '0;
  assign hbm_taken = (merge && deq_source) ? deq_length : '0;

  // ON-CHIP FIT
  // R.onchip - taken + length <= 16 * T is turned into a compare of the
  // record against a limit, so that the decision does not wait for an add.
  assign onchip_step = $signed({1'b0, enq_length}) - $signed({1'b0, onchip_taken});
  assign onchip_limit = $signed({2'b00, threshold_cells}) - (ONCHIP_WIDTH+2)'(onchip_step);
  assign empty_fits = ONCHIP_WIDTH'(enq_length) <= threshold_cells;

  // HBM FIT
  assign hbm_step = $signed({1'b0, enq_length}) - $signed({1'b0, hbm_taken});
  assign hbm_limit = (HBM_WIDTH+1)'({HBM_WIDTH{1'b1}}) + (HBM_WIDTH+1)'(hbm_taken) - (HBM_WIDTH+1)'(enq_length);

  // HEAD AGE
  // A head is young when it lies in the 2^A ticks that end at now. The
  // window is formed here, so that the update compares each candidate head
  // against two registered bounds instead of subtracting.
  assign age_mask = {TIME_WIDTH{1'b1}} << enq_age_exp;
  assign window_start = now + age_mask + 1'b1;
  assign window_wraps = ((now & age_mask) == '0) && ((now | age_mask) != '1);
  assign merge_age = now - deq_head_time;
  assign merge_young = (merge_age & age_mask) == '0;

endmodule
