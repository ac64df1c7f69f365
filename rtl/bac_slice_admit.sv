// Admission outcome of the enqueue for one candidate record.
module bac_slice_admit
  import bac_pkg::*;
(
  input  logic [ONCHIP_WIDTH-1:0]        onchip,
  input  logic [HBM_WIDTH-1:0]           hbm,
  input  logic [TIME_WIDTH-1:0]          head,
  input  logic                           record_spill,
  input  logic [CLASS_WIDTH-1:0]         record_class,
  input  logic [CLASS_WIDTH-1:0]         class_id,
  input  logic                           spill_ok,
  input  logic [TIME_WIDTH-1:0]          now,
  input  logic                           merge,
  input  logic                           merge_young,
  input  logic [TIME_WIDTH-1:0]          window_start,
  input  logic                           window_wraps,
  input  logic [LENGTH_WIDTH-1:0]        onchip_taken,
  input  logic [LENGTH_WIDTH-1:0]        hbm_taken,
  input  logic signed [ONCHIP_WIDTH+1:0] onchip_limit,
  input  logic [HBM_WIDTH:0]             hbm_limit,
  input  logic                           empty_fits,
  output logic                           onchip_zero,    // after a merged dequeue
  output logic                           hbm_zero,
  output logic                           store,
  output logic                           spill
);

  logic                  spill_before;
  logic                  onchip_fits;
  logic                  hbm_fits;
  logic                  class_match;
  logic                  after_start;
  logic                  before_now;
  logic                  young;

  // QUEUE AFTER A MERGED DEQUEUE
  assign onchip_zero = onchip <= ONCHIP_WIDTH'(onchip_taken);
  assign hbm_zero = hbm <= HBM_WIDTH'(hbm_taken);
  assign spill_before = record_spill & ~(merge & hbm_zero);

  // FIT AND CLASS
  assign onchip_fits = onchip_zero ? empty_fits : $signed({2'b00, onchip}) <= onchip_limit;
  assign hbm_fits = hbm_zero | ({1'b0, hbm} <= hbm_limit);
  assign class_match = onchip_zero | (record_class == class_id);

  // HEAD AGE
  // A merged dequeue sets the head, so its age is known a cycle early.
  assign after_start = head >= window_start;
  assign before_now = head <= now;
  assign young = merge ? merge_young : (window_wraps ? after_start | before_now : after_start & before_now);

  // OUTCOME
  assign store = ~spill_before & class_match & onchip_fits & ((onchip_zero & hbm_zero) | young);
  assign spill = ~store & spill_ok & hbm_fits;

endmodule
