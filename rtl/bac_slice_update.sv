// Forwarding, merge, admission decision and new records of one cycle's operations.
module bac_slice_update
  import bac_pkg::*;
(
  // FORWARDING
  input  record_t                        enq_read,
  input  logic                           enq_select_read,
  input  logic [2:0]                     enq_select_enq,
  input  logic [2:0]                     enq_select_deq,
  input  record_t                        deq_read,
  input  logic                           deq_select_read,
  input  logic [2:0]                     deq_select_enq,
  input  logic [2:0]                     deq_select_deq,
  input  record_t [2:0]                  ahead_enq_record,   // [0] is one cycle ahead
  input  record_t [2:0]                  ahead_deq_record,

  // ENQUEUE
  input  logic [LENGTH_WIDTH-1:0]        enq_length,
  input  logic [CLASS_WIDTH-1:0]         enq_class,
  input  logic                           enq_spill_ok,
  input  logic                           merge,
  input  logic                           merge_young,
  input  logic [TIME_WIDTH-1:0]          window_start,
  input  logic                           window_wraps,
  input  logic [LENGTH_WIDTH-1:0]        onchip_taken,
  input  logic [LENGTH_WIDTH-1:0]        hbm_taken,
  input  logic signed [LENGTH_WIDTH:0]   onchip_step,
  input  logic signed [LENGTH_WIDTH:0]   hbm_step,
  input  logic signed [ONCHIP_WIDTH+1:0] onchip_limit,
  input  logic [HBM_WIDTH:0]             hbm_limit,
  input  logic                           empty_fits,
  output record_t                        enq_record,
  output logic [1:0]                     enq_action,

  // DEQUEUE AND SWEEP
  input  logic                           sweep,
  input  logic                           deq_source,
  input  logic [LENGTH_WIDTH-1:0]        deq_length,
  input  logic [TIME_WIDTH-1:0]          deq_head_time,
  output record_t                        deq_record,
  output logic [LENGTH_WIDTH-1:0]        deq_applied,
  output logic                           deq_short,

  input  logic [TIME_WIDTH-1:0]          now
);

  typedef struct packed {
    logic onchip_zero;
    logic hbm_zero;
    logic store;
    logic spill;
  } outcome_t;

  outcome_t       read_outcome;
  outcome_t [2:0] ahead_enq_outcome;
  outcome_t [2:0] ahead_deq_outcome;
  outcome_t       enq_outcome;
  record_t        enq_current;
  record_t        deq_current;

  // CANDIDATE OUTCOMES
  // The enqueue is decided on every candidate record in parallel and only
  // the outcome is forwarded, so the record select is not in front of the
  // compares.
  bac_slice_admit u_read_admit (
    .onchip       (enq_read.onchip),
    .hbm          (enq_read.hbm),
    .head         (enq_read.head),
    .record_spill (enq_read.spill),
    .record_class (enq_read.class_id),
    .class_id     (enq_class),
    .spill_ok     (enq_spill_ok),
    .now          (now),
    .merge        (merge),
    .merge_young  (merge_young),
    .window_start (window_start),
    .window_wraps (window_wraps),
    .onchip_taken (onchip_taken),
    .hbm_taken    (hbm_taken),
    .onchip_limit (onchip_limit),
    .hbm_limit    (hbm_limit),
    .empty_fits   (empty_fits),
    .onchip_zero  (read_outcome.onchip_zero),
    .hbm_zero     (read_outcome.hbm_zero),
    .store        (read_outcome.store),
    .spill        (read_outcome.spill)
  );

  for (genvar distance = 0; distance < 3; distance++) begin : g_ahead
    bac_slice_admit u_enq_admit (
      .onchip       (ahead_enq_record[distance].onchip),
      .hbm          (ahead_enq_record[distance].hbm),
      .head         (ahead_enq_record[distance].head),
      .record_spill (ahead_enq_record[distance].spill),
      .record_class (ahead_enq_record[distance].class_id),
      .class_id     (enq_class),
      .spill_ok     (enq_spill_ok),
      .now          (now),
      .merge        (merge),
      .merge_young  (merge_young),
      .window_start (window_start),
      .window_wraps (window_wraps),
      .onchip_taken (onchip_taken),
      .hbm_taken    (hbm_taken),
      .onchip_limit (onchip_limit),
      .hbm_limit    (hbm_limit),
      .empty_fits   (empty_fits),
      .onchip_zero  (ahead_enq_outcome[distance].onchip_zero),
      .hbm_zero     (ahead_enq_outcome[distance].hbm_zero),
      .store        (ahead_enq_outcome[distance].store),
      .spill        (ahead_enq_outcome[distance].spill)
    );

    bac_slice_admit u_deq_admit (
      .onchip       (ahead_deq_record[distance].onchip),
      .hbm          (ahead_deq_record[distance].hbm),
      .head         (ahead_deq_record[distance].head),
      .record_spill (ahead_deq_record[distance].spill),
      .record_class (ahead_deq_record[distance].class_id),
      .class_id     (enq_class),
      .spill_ok     (enq_spill_ok),
      .now          (now),
      .merge        (merge),
      .merge_young  (merge_young),
      .window_start (window_start),
      .window_wraps (window_wraps),
      .onchip_taken (onchip_taken),
      .hbm_taken    (hbm_taken),
      .onchip_limit (onchip_limit),
      .hbm_limit    (hbm_limit),
      .empty_fits   (empty_fits),
      .onchip_zero  (ahead_deq_outcome[distance].onchip_zero),
      .hbm_zero     (ahead_deq_outcome[distance].hbm_zero),
      .store        (ahead_deq_outcome[distance].store),
      .spill        (ahead_deq_outcome[distance].spill)
    );
  end

  // NEWEST RECORDS AND OUTCOME
  bac_slice_forward #(
    .WIDTH ($bits(outcome_t))
  ) u_outcome_forward (
    .read_value      (read_outcome),
    .select_read     (enq_select_read),
    .select_enq      (enq_select_enq),
    .select_deq      (enq_select_deq),
    .ahead_enq_value (ahead_enq_outcome),
    .ahead_deq_value (ahead_deq_outcome),
    .value           (enq_outcome)
  );

  bac_slice_forward #(
    .WIDTH (DATA_WIDTH)
  ) u_enq_forward (
    .read_value      (enq_read),
    .select_read     (enq_select_read),
    .select_enq      (enq_select_enq),
    .select_deq      (enq_select_deq),
    .ahead_enq_value (ahead_enq_record),
    .ahead_deq_value (ahead_deq_record),
    .value           (enq_current)
  );

  bac_slice_forward #(
    .WIDTH (DATA_WIDTH)
  ) u_deq_forward (
    .read_value      (deq_read),
    .select_read     (deq_select_read),
    .select_enq      (deq_select_enq),
    .select_deq      (deq_select_deq),
    .ahead_enq_value (ahead_enq_record),
    .ahead_deq_value (ahead_deq_record),
    .value           (deq_current)
  );

  // ENQUEUE
  // A merged pair is decided from the record before its dequeue, with the
  // dequeue folded into the prepared terms, so the enqueue does not wait for
  // the dequeue lane.
  bac_slice_enqueue u_enqueue (
    .record       (enq_current),
    .onchip_zero  (enq_outcome.onchip_zero),
    .hbm_zero     (enq_outcome.hbm_zero),
    .store        (enq_outcome.store),
    .spill        (enq_outcome.spill),
    .length       (enq_length),
    .class_id     (enq_class),
    .now          (now),
    .merge        (merge),
    .merge_head   (deq_head_time),
    .onchip_taken (onchip_taken),
    .hbm_taken    (hbm_taken),
    .onchip_step  (onchip_step),
    .hbm_step     (hbm_step),
    .result       (enq_record),
    .action       (enq_action)
  );

  // DEQUEUE
  bac_slice_dequeue u_dequeue (
    .record    (deq_current),
    .sweep     (sweep),
    .source    (deq_source),
    .length    (deq_length),
    .head_time (deq_head_time),
    .now       (now),
    .result    (deq_record),
    .applied   (deq_applied),
    .short     (deq_short)
  );

endmodule
