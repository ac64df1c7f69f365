// Drop, spill, ECC and dequeue error counters.
module bac_top_statistics #(
  parameter int NUM_CLASSES = 8
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [3:0]                   enq_valid,
  input  logic [3:0][1:0]              enq_action,
  input  logic [3:0][3:0]              enq_class,
  input  logic [3:0]                   deq_valid,
  input  logic [3:0]                   deq_short,
  input  logic [3:0]                   ecc_corrected,
  input  logic [3:0]                   ecc_uncorrectable,
  output logic [NUM_CLASSES-1:0][31:0] class_drops,
  output logic [NUM_CLASSES-1:0][31:0] class_spills,
  output logic [31:0]                  ecc_corrected_count,
  output logic [31:0]                  ecc_uncorrectable_count,
  output logic [31:0]                  deq_error_count
);

  import bac_pkg::*;

  logic [NUM_CLASSES-1:0][2:0]  drop_events;
  logic [NUM_CLASSES-1:0][2:0]  spill_events;
  logic [2:0]                   corrected_events;
  logic [2:0]                   uncorrectable_events;
  logic [2:0]                   short_events;

  logic [NUM_CLASSES-1:0][2:0]  drop_events_q;
  logic [NUM_CLASSES-1:0][2:0]  spill_events_q;
  logic [2:0]                   corrected_events_q;
  logic [2:0]                   uncorrectable_events_q;
  logic [2:0]                   short_events_q;
  logic [NUM_CLASSES-1:0][31:0] class_drops_q;
  logic [NUM_CLASSES-1:0][31:0] class_spills_q;
  logic [31:0]                  ecc_corrected_q;
  logic [31:0]                  ecc_uncorrectable_q;
  logic [31:0]                  deq_error_q;

  // EVENTS THIS CYCLE
  always_comb begin
    drop_events = '0;
    spill_events = '0;
    corrected_events = '0;
    uncorrectable_events = '0;
    short_events = '0;
    for (int slice = 0; slice < 4; slice++) begin
      for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
        if (enq_valid[slice] && enq_class[slice] == 4'(class_index) && enq_action[slice] == ACTION_DROP)
          drop_events[class_index] = drop_events[class_index] + 3'd1;
        if (enq_valid[slice] && enq_class[slice] == 4'(class_index) && enq_action[slice] == ACTION_SPILL)
          spill_events[class_index] = spill_events[class_index] + 3'd1;
      end
      corrected_events = corrected_events + 3'(ecc_corrected[slice]);
      uncorrectable_events = uncorrectable_events + 3'(ecc_uncorrectable[slice]);
      short_events = short_events + 3'(deq_valid[slice] && deq_short[slice]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_events_q <= '0;
      spill_events_q <= '0;
      corrected_events_q <= '0;
      uncorrectable_events_q <= '0;
      short_events_q <= '0;
    end
    else begin
      drop_events_q <= drop_events;
      spill_events_q <= spill_events;
      corrected_events_q <= corrected_events;
      uncorrectable_events_q <= uncorrectable_events;
      short_events_q <= short_events;
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      class_drops_q <= '0;
      class_spills_q <= '0;
      ecc_corrected_q <= '0;
      ecc_uncorrectable_q <= '0;
      deq_error_q <= '0;
    end
    else begin
      for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
        class_drops_q[class_index] <= class_drops_q[class_index] + 32'(drop_events_q[class_index]);
        class_spills_q[class_index] <= class_spills_q[class_index] + 32'(spill_events_q[class_index]);
      end
      ecc_corrected_q <= ecc_corrected_q + 32'(corrected_events_q);
      ecc_uncorrectable_q <= ecc_uncorrectable_q + 32'(uncorrectable_events_q);
      deq_error_q <= deq_error_q + 32'(short_events_q);
    end
  end

  assign class_drops = class_drops_q;
  assign class_spills = class_spills_q;
  assign ecc_corrected_count = ecc_corrected_q;
  assign ecc_uncorrectable_count = ecc_uncorrectable_q;
  assign deq_error_count = deq_error_q;

endmodule
