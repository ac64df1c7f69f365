// Action and new record for the enqueue lane, from the forwarded outcome.
module bac_slice_enqueue
  import bac_pkg::*;
(
  input  record_t                      record,        // before a merged dequeue
  input  logic                         onchip_zero,
  input  logic                         hbm_zero,
  input  logic                         store,
  input  logic                         spill,
  input  logic [LENGTH_WIDTH-1:0]      length,
  input  logic [CLASS_WIDTH-1:0]       class_id,
  input  logic [TIME_WIDTH-1:0]        now,
  input  logic                         merge,
  input  logic [TIME_WIDTH-1:0]        merge_head,
  input  logic [LENGTH_WIDTH-1:0]      onchip_taken,
  input  logic [LENGTH_WIDTH-1:0]      hbm_taken,
  input  logic signed [LENGTH_WIDTH:0] onchip_step,
  input  logic signed [LENGTH_WIDTH:0] hbm_step,
  output record_t                      result,
  output logic [1:0]                   action
);

  logic                    empty;
  logic                    spill_before;
  logic [TIME_WIDTH-1:0]   head_before;
  logic [ONCHIP_WIDTH-1:0] onchip_grown;
  logic [ONCHIP_WIDTH-1:0] onchip_drained;
  logic [HBM_WIDTH-1:0]    hbm_grown;
  logic [HBM_WIDTH-1:0]    hbm_drained;

  assign empty = onchip_zero & hbm_zero;
  assign spill_before = record.spill & ~(merge & hbm_zero);
  assign head_before = merge ? merge_head : record.head;

  always_comb begin
    if (store)
      action = ACTION_ONCHIP;
    else if (spill)
      action = ACTION_SPILL;
    else
      action = ACTION_DROP;
  end

  // OCCUPANCY
  assign onchip_grown = record.onchip + ONCHIP_WIDTH'(onchip_step);
  assign onchip_drained = record.onchip - ONCHIP_WIDTH'(onchip_taken);
  assign hbm_grown = record.hbm + HBM_WIDTH'(hbm_step);
  assign hbm_drained = record.hbm - HBM_WIDTH'(hbm_taken);

  // NEW RECORD
  always_comb begin
    result.class_id = onchip_zero ? class_id : record.class_id;
    result.spill = spill | spill_before;
    result.head = ((store | spill) & empty) ? now : head_before;

    if (store)
      result.onchip = onchip_zero ? ONCHIP_WIDTH'(length) : onchip_grown;
    else
      result.onchip = onchip_zero ? '0 : onchip_drained;

    if (spill)
      result.hbm = hbm_zero ? HBM_WIDTH'(length) : hbm_grown;
    else
      result.hbm = hbm_zero ? '0 : hbm_drained;
  end

endmodule
