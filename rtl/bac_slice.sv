// One partition of the buffer admission unit, holding 1,024 queue records.
module bac_slice
  import bac_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req_enq_valid,
  input  logic [1:0]  req_enq_lane,
  input  logic [9:0]  req_enq_queue,
  input  logic [5:0]  req_enq_length,
  input  logic [3:0]  req_enq_class,
  input  logic [11:0] req_enq_threshold,
  input  logic        req_enq_spill_ok,
  input  logic [3:0]  req_enq_age_exp,
  input  logic        req_deq_valid,
  input  logic [9:0]  req_deq_queue,
  input  logic [5:0]  req_deq_length,
  input  logic        req_deq_source,
  input  logic [15:0] req_deq_head_time,
  input  logic [15:0] req_now,
  input  logic        req_sweep,
  output logic        rsp_enq_valid,
  output logic [1:0]  rsp_enq_lane,
  output logic [1:0]  rsp_enq_action,
  output logic [9:0]  rsp_enq_queue,
  output logic [5:0]  rsp_enq_length,
  output logic [3:0]  rsp_enq_class,
  output logic [15:0] rsp_enq_depth,
  output logic        rsp_deq_valid,
  output logic [3:0]  rsp_deq_class,
  output logic [5:0]  rsp_deq_length,
  output logic        rsp_deq_source,
  output logic        rsp_deq_short,
  output logic        rsp_ecc_corrected,
  output logic        rsp_ecc_uncorrectable,
  output logic        rsp_ready,
  input  logic [1:0]  ecc_inject,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_enable,
  input  logic [1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]  scan_out
);

  localparam int BANKS = 8;
  localparam int BANK_WIDTH = 3;
  localparam int ROW_WIDTH = 7;

  logic reset_n;

  // A _cN suffix marks a value that is used in cycle N of the pipeline, so a
  // register loaded at the end of cycle 5 is named _c6.

  // Cycle 5 input registers
  logic                         enq_valid_c5;
  logic [1:0]                   enq_lane_c5;
  logic [SLICE_QUEUE_WIDTH-1:0] enq_queue_c5;
  logic [LENGTH_WIDTH-1:0]      enq_length_c5;
  logic [CLASS_WIDTH-1:0]       enq_class_c5;
  logic [THRESHOLD_WIDTH-1:0]   enq_threshold_c5;
  logic                         enq_spill_ok_c5;
  logic [EXP_WIDTH-1:0]         enq_age_exp_c5;
  logic                         deq_valid_c5;
  logic [SLICE_QUEUE_WIDTH-1:0] deq_queue_c5;
  logic [LENGTH_WIDTH-1:0]      deq_length_c5;
  logic                         deq_source_c5;
  logic [TIME_WIDTH-1:0]        deq_head_time_c5;
  logic [TIME_WIDTH-1:0]        now_c5;
  logic                         sweep_c5;
  logic [1:0]                   inject;

  // Cycle 5 bank access
  logic [SLICE_QUEUE_WIDTH-1:0] sweep_queue;
  logic [SLICE_QUEUE_WIDTH-1:0] deq_lane_queue_c5;  // dequeue or sweep
  logic                         deq_lane_valid_c5;
  logic                         merge_c5;
  logic [BANKS-1:0]             enq_bank_c5;
  logic [BANKS-1:0]             deq_bank_c5;
  logic [BANKS-1:0]                     read_enable;
  logic [BANKS-1:0][ROW_WIDTH-1:0]      read_addr;
  logic [BANKS-1:0][WORD_WIDTH-1:0]     read_data;
  logic [BANKS-1:0]                     write_enable;
  logic [BANKS-1:0][ROW_WIDTH-1:0]      write_addr;
  logic [BANKS-1:0][WORD_WIDTH-1:0]     write_data;

  // Cycle 6 read and check
  logic                         enq_valid_c6;
  logic [1:0]                   enq_lane_c6;
  logic [SLICE_QUEUE_WIDTH-1:0] enq_queue_c6;
  logic [LENGTH_WIDTH-1:0]      enq_length_c6;
  logic [CLASS_WIDTH-1:0]       enq_class_c6;
  logic [THRESHOLD_WIDTH-1:0]   enq_threshold_c6;
  logic                         enq_spill_ok_c6;
  logic [EXP_WIDTH-1:0]         enq_age_exp_c6;
  logic                         deq_valid_c6;
  logic                         deq_write_c6;       // writes on the dequeue lane
  logic [SLICE_QUEUE_WIDTH-1:0] deq_queue_c6;       // dequeue or sweep from here on
  logic [LENGTH_WIDTH-1:0]      deq_length_c6;
  logic                         deq_source_c6;
  logic [TIME_WIDTH-1:0]        deq_head_time_c6;
  logic [TIME_WIDTH-1:0]        now_c6;
  logic                         sweep_c6;
  logic                         merge_c6;
  logic [BANKS-1:0]             enq_bank_c6;
  logic [BANKS-1:0]             deq_bank_c6;
  logic [WORD_WIDTH-1:0]        enq_word_c6;
  logic [WORD_WIDTH-1:0]        deq_word_c6;
  record_t                      enq_read_c6;
  record_t                      deq_read_c6;
  logic                         enq_corrected_c6;
  logic                         enq_uncorrectable_c6;
  logic                         deq_corrected_c6;
  logic                         deq_uncorrectable_c6;
  logic                         enq_select_read_c6;
  logic [2:0]                   enq_select_enq_c6;
  logic [2:0]                   enq_select_deq_c6;
  logic                         deq_select_read_c6;
  logic [2:0]                   deq_select_enq_c6;
  logic [2:0]                   deq_select_deq_c6;
  logic [LENGTH_WIDTH-1:0]        onchip_taken_c6;
  logic [LENGTH_WIDTH-1:0]        hbm_taken_c6;
  logic signed [LENGTH_WIDTH:0]   onchip_step_c6;
  logic signed [LENGTH_WIDTH:0]   hbm_step_c6;
  logic signed [ONCHIP_WIDTH+1:0] onchip_limit_c6;
  logic [HBM_WIDTH:0]             hbm_limit_c6;
  logic                           empty_fits_c6;
  logic [TIME_WIDTH-1:0]          window_start_c6;
  logic                           window_wraps_c6;
  logic                           merge_young_c6;

  // Cycle 7 update
  logic                         enq_valid_c7;
  logic [1:0]                   enq_lane_c7;
  logic [SLICE_QUEUE_WIDTH-1:0] enq_queue_c7;
  logic [LENGTH_WIDTH-1:0]      enq_length_c7;
  logic [CLASS_WIDTH-1:0]       enq_class_c7;
  logic                         enq_spill_ok_c7;
  logic                         deq_valid_c7;
  logic                         deq_write_c7;
  logic [SLICE_QUEUE_WIDTH-1:0] deq_queue_c7;
  logic [LENGTH_WIDTH-1:0]      deq_length_c7;
  logic                         deq_source_c7;
  logic [TIME_WIDTH-1:0]        deq_head_time_c7;
  logic [TIME_WIDTH-1:0]        now_c7;
  logic                         sweep_c7;
  logic                         merge_c7;
  record_t                      enq_read_c7;
  record_t                      deq_read_c7;
  logic                         enq_corrected_c7;
  logic                         enq_uncorrectable_c7;
  logic                         deq_corrected_c7;
  logic                         deq_uncorrectable_c7;
  logic                         enq_select_read_c7;
  logic [2:0]                   enq_select_enq_c7;
  logic [2:0]                   enq_select_deq_c7;
  logic                         deq_select_read_c7;
  logic [2:0]                   deq_select_enq_c7;
  logic [2:0]                   deq_select_deq_c7;
  logic [LENGTH_WIDTH-1:0]        onchip_taken_c7;
  logic [LENGTH_WIDTH-1:0]        hbm_taken_c7;
  logic signed [LENGTH_WIDTH:0]   onchip_step_c7;
  logic signed [LENGTH_WIDTH:0]   hbm_step_c7;
  logic signed [ONCHIP_WIDTH+1:0] onchip_limit_c7;
  logic [HBM_WIDTH:0]             hbm_limit_c7;
  logic                           empty_fits_c7;
  logic [TIME_WIDTH-1:0]          window_start_c7;
  logic                           window_wraps_c7;
  logic                           merge_young_c7;
  logic                         deq_lane_valid_c7;
  record_t                      enq_record_c7;
  logic [1:0]                   enq_action_c7;
  record_t                      deq_record_c7;
  logic [LENGTH_WIDTH-1:0]      deq_applied_c7;
  logic                         deq_short_c7;
  logic [BANKS-1:0]             enq_write_bank_c7;
  logic [BANKS-1:0]             deq_write_bank_c7;

  // Cycle 8 write and return
  logic                         enq_valid_c8;
  logic [1:0]                   enq_lane_c8;
  logic [SLICE_QUEUE_WIDTH-1:0] enq_queue_c8;
  logic [LENGTH_WIDTH-1:0]      enq_length_c8;
  logic [1:0]                   enq_action_c8;
  record_t                      enq_record_c8;
  logic                         deq_valid_c8;
  logic                         deq_write_c8;
  logic [SLICE_QUEUE_WIDTH-1:0] deq_queue_c8;
  logic                         deq_source_c8;
  logic [LENGTH_WIDTH-1:0]      deq_applied_c8;
  logic                         deq_short_c8;
  record_t                      deq_record_c8;
  logic [BANKS-1:0]             enq_write_bank_c8;
  logic [BANKS-1:0]             deq_write_bank_c8;
  logic                         ecc_corrected_c8;
  logic                         ecc_uncorrectable_c8;
  logic [WORD_WIDTH-1:0]        enq_word_c8;
  logic [WORD_WIDTH-1:0]        deq_word_c8;
  logic [WORD_WIDTH-1:0]        inject_mask;
  logic                         init_write;
  logic [ROW_WIDTH-1:0]         init_row;

  // Forwarding history
  logic                         enq_valid_c9;
  logic [SLICE_QUEUE_WIDTH-1:0] enq_queue_c9;
  record_t                      enq_record_c9;
  logic                         deq_write_c9;
  logic [SLICE_QUEUE_WIDTH-1:0] deq_queue_c9;
  record_t                      deq_record_c9;
  record_t                      enq_record_c10;
  record_t                      deq_record_c10;

  // RESET
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enq_valid_c5 <= 1'b0;
      deq_valid_c5 <= 1'b0;
      sweep_c5 <= 1'b0;
      inject <= '0;
    end else begin
      enq_valid_c5 <= req_enq_valid;
      deq_valid_c5 <= req_deq_valid;
      sweep_c5 <= req_sweep;
      inject <= ecc_inject;
    end
  end

  always_ff @(posedge clk) begin
    enq_lane_c5 <= req_enq_lane;
    enq_queue_c5 <= req_enq_queue;
    enq_length_c5 <= req_enq_length;
    enq_class_c5 <= req_enq_class;
    enq_threshold_c5 <= req_enq_threshold;
    enq_spill_ok_c5 <= req_enq_spill_ok;
    enq_age_exp_c5 <= req_enq_age_exp;
    deq_queue_c5 <= req_deq_queue;
    deq_length_c5 <= req_deq_length;
    deq_source_c5 <= req_deq_source;
    deq_head_time_c5 <= req_deq_head_time;
    now_c5 <= req_now;
  end

  // SWEEP POINTER
  always_ff @(posedge clk) begin
    if (!reset_n)
      sweep_queue <= '0;
    else if (sweep_c5)
      sweep_queue <= sweep_queue + 1'b1;
  end

  // BANK READ
  // A sweep takes the dequeue lane. A same-queue enqueue and dequeue address
  // one row of one bank, so they share the read.
  assign deq_lane_queue_c5 = sweep_c5 ? sweep_queue : deq_queue_c5;
  assign deq_lane_valid_c5 = deq_valid_c5 | sweep_c5;
  assign merge_c5 = enq_valid_c5 && deq_valid_c5 && enq_queue_c5 == deq_queue_c5;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      enq_bank_c5[bank] = enq_valid_c5 && enq_queue_c5[BANK_WIDTH-1:0] == BANK_WIDTH'(bank);
      deq_bank_c5[bank] = deq_lane_valid_c5 && deq_lane_queue_c5[BANK_WIDTH-1:0] == BANK_WIDTH'(bank);
      read_enable[bank] = enq_bank_c5[bank] | deq_bank_c5[bank];
      if (enq_bank_c5[bank])
        read_addr[bank] = enq_queue_c5[SLICE_QUEUE_WIDTH-1:BANK_WIDTH];
      else
        read_addr[bank] = deq_lane_queue_c5[SLICE_QUEUE_WIDTH-1:BANK_WIDTH];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enq_valid_c6 <= 1'b0;
      deq_valid_c6 <= 1'b0;
      deq_write_c6 <= 1'b0;
      sweep_c6 <= 1'b0;
    end else begin
      enq_valid_c6 <= enq_valid_c5;
      deq_valid_c6 <= deq_valid_c5;
      deq_write_c6 <= deq_lane_valid_c5 & ~merge_c5;
      sweep_c6 <= sweep_c5;
    end
  end

  always_ff @(posedge clk) begin
    enq_lane_c6 <= enq_lane_c5;
    enq_queue_c6 <= enq_queue_c5;
    enq_length_c6 <= enq_length_c5;
    enq_class_c6 <= enq_class_c5;
    enq_threshold_c6 <= enq_threshold_c5;
    enq_spill_ok_c6 <= enq_spill_ok_c5;
    enq_age_exp_c6 <= enq_age_exp_c5;
    deq_queue_c6 <= deq_lane_queue_c5;
    deq_length_c6 <= deq_length_c5;
    deq_source_c6 <= deq_source_c5;
    deq_head_time_c6 <= deq_head_time_c5;
    now_c6 <= now_c5;
    merge_c6 <= merge_c5;
    enq_bank_c6 <= enq_bank_c5;
    deq_bank_c6 <= deq_bank_c5;
  end

  // RECORD BANKS
  bac_sram_1r1w u_bank0 (
    .clk          (clk),
    .read_enable  (read_enable[0]),
    .read_addr    (read_addr[0]),
    .read_data    (read_data[0]),
    .write_enable (write_enable[0]),
    .write_addr   (write_addr[0]),
    .write_data   (write_data[0])
  );

  bac_sram_1r1w u_bank1 (
    .clk          (clk),
    .read_enable  (read_enable[1]),
    .read_addr    (read_addr[1]),
    .read_data    (read_data[1]),
    .write_enable (write_enable[1]),
    .write_addr   (write_addr[1]),
    .write_data   (write_data[1])
  );

  bac_sram_1r1w u_bank2 (
    .clk          (clk),
    .read_enable  (read_enable[2]),
    .read_addr    (read_addr[2]),
    .read_data    (read_data[2]),
    .write_enable (write_enable[2]),
    .write_addr   (write_addr[2]),
    .write_data   (write_data[2])
  );

  bac_sram_1r1w u_bank3 (
    .clk          (clk),
    .read_enable  (read_enable[3]),
    .read_addr    (read_addr[3]),
    .read_data    (read_data[3]),
    .write_enable (write_enable[3]),
    .write_addr   (write_addr[3]),
    .write_data   (write_data[3])
  );

  bac_sram_1r1w u_bank4 (
    .clk          (clk),
    .read_enable  (read_enable[4]),
    .read_addr    (read_addr[4]),
    .read_data    (read_data[4]),
    .write_enable (write_enable[4]),
    .write_addr   (write_addr[4]),
    .write_data   (write_data[4])
  );

  bac_sram_1r1w u_bank5 (
    .clk          (clk),
    .read_enable  (read_enable[5]),
    .read_addr    (read_addr[5]),
    .read_data    (read_data[5]),
    .write_enable (write_enable[5]),
    .write_addr   (write_addr[5]),
    .write_data   (write_data[5])
  );

  bac_sram_1r1w u_bank6 (
    .clk          (clk),
    .read_enable  (read_enable[6]),
    .read_addr    (read_addr[6]),
    .read_data    (read_data[6]),
    .write_enable (write_enable[6]),
    .write_addr   (write_addr[6]),
    .write_data   (write_data[6])
  );

  bac_sram_1r1w u_bank7 (
    .clk          (clk),
    .read_enable  (read_enable[7]),
    .read_addr    (read_addr[7]),
    .read_data    (read_data[7]),
    .write_enable (write_enable[7]),
    .write_addr   (write_addr[7]),
    .write_data   (write_data[7])
  );

  // ECC CHECK
  always_comb begin
    enq_word_c6 = '0;
    deq_word_c6 = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      enq_word_c6 |= read_data[bank] & {WORD_WIDTH{enq_bank_c6[bank]}};
      deq_word_c6 |= read_data[bank] & {WORD_WIDTH{deq_bank_c6[bank]}};
    end
  end

  bac_slice_ecc_check u_enq_check (
    .word          (enq_word_c6),
    .data          (enq_read_c6),
    .corrected     (enq_corrected_c6),
    .uncorrectable (enq_uncorrectable_c6)
  );

  bac_slice_ecc_check u_deq_check (
    .word          (deq_word_c6),
    .data          (deq_read_c6),
    .corrected     (deq_corrected_c6),
    .uncorrectable (deq_uncorrectable_c6)
  );

  // FORWARDING MATCH
  // The write of the operation three cycles ahead lands on the edge that takes
  // this read address, where the macro result is undefined, so that write is
  // forwarded like the two after it.
  bac_slice_match u_enq_match (
    .queue           (enq_queue_c6),
    .ahead_enq_write ({enq_valid_c9, enq_valid_c8, enq_valid_c7}),
    .ahead_enq_queue ({enq_queue_c9, enq_queue_c8, enq_queue_c7}),
    .ahead_deq_write ({deq_write_c9, deq_write_c8, deq_write_c7}),
    .ahead_deq_queue ({deq_queue_c9, deq_queue_c8, deq_queue_c7}),
    .select_read     (enq_select_read_c6),
    .select_enq      (enq_select_enq_c6),
    .select_deq      (enq_select_deq_c6)
  );

  bac_slice_match u_deq_match (
    .queue           (deq_queue_c6),
    .ahead_enq_write ({enq_valid_c9, enq_valid_c8, enq_valid_c7}),
    .ahead_enq_queue ({enq_queue_c9, enq_queue_c8, enq_queue_c7}),
    .ahead_deq_write ({deq_write_c9, deq_write_c8, deq_write_c7}),
    .ahead_deq_queue ({deq_queue_c9, deq_queue_c8, deq_queue_c7}),
    .select_read     (deq_select_read_c6),
    .select_enq      (deq_select_enq_c6),
    .select_deq      (deq_select_deq_c6)
  );

  // PREPARED ENQUEUE TERMS
  bac_slice_prepare u_prepare (
    .merge         (merge_c6),
    .deq_source    (deq_source_c6),
    .deq_length    (deq_length_c6),
    .deq_head_time (deq_head_time_c6),
    .enq_length    (enq_length_c6),
    .enq_threshold (enq_threshold_c6),
    .enq_age_exp   (enq_age_exp_c6),
    .now           (now_c6),
    .onchip_taken  (onchip_taken_c6),
    .hbm_taken     (hbm_taken_c6),
    .onchip_step   (onchip_step_c6),
    .hbm_step      (hbm_step_c6),
    .onchip_limit  (onchip_limit_c6),
    .hbm_limit     (hbm_limit_c6),
    .empty_fits    (empty_fits_c6),
    .window_start  (window_start_c6),
    .window_wraps  (window_wraps_c6),
    .merge_young   (merge_young_c6)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enq_valid_c7 <= 1'b0;
      deq_valid_c7 <= 1'b0;
      deq_write_c7 <= 1'b0;
      sweep_c7 <= 1'b0;
    end else begin
      enq_valid_c7 <= enq_valid_c6;
      deq_valid_c7 <= deq_valid_c6;
      deq_write_c7 <= deq_write_c6;
      sweep_c7 <= sweep_c6;
    end
  end

  always_ff @(posedge clk) begin
    enq_lane_c7 <= enq_lane_c6;
    enq_queue_c7 <= enq_queue_c6;
    enq_length_c7 <= enq_length_c6;
    enq_class_c7 <= enq_class_c6;
    enq_spill_ok_c7 <= enq_spill_ok_c6;
    deq_queue_c7 <= deq_queue_c6;
    deq_length_c7 <= deq_length_c6;
    deq_source_c7 <= deq_source_c6;
    deq_head_time_c7 <= deq_head_time_c6;
    now_c7 <= now_c6;
    merge_c7 <= merge_c6;
    enq_read_c7 <= enq_read_c6;
    deq_read_c7 <= deq_read_c6;
    enq_corrected_c7 <= enq_corrected_c6;
    enq_uncorrectable_c7 <= enq_uncorrectable_c6;
    deq_corrected_c7 <= deq_corrected_c6;
    deq_uncorrectable_c7 <= deq_uncorrectable_c6;
    enq_select_read_c7 <= enq_select_read_c6;
    enq_select_enq_c7 <= enq_select_enq_c6;
    enq_select_deq_c7 <= enq_select_deq_c6;
    deq_select_read_c7 <= deq_select_read_c6;
    deq_select_enq_c7 <= deq_select_enq_c6;
    deq_select_deq_c7 <= deq_select_deq_c6;
    onchip_taken_c7 <= onchip_taken_c6;
    hbm_taken_c7 <= hbm_taken_c6;
    onchip_step_c7 <= onchip_step_c6;
    hbm_step_c7 <= hbm_step_c6;
    onchip_limit_c7 <= onchip_limit_c6;
    hbm_limit_c7 <= hbm_limit_c6;
    empty_fits_c7 <= empty_fits_c6;
    window_start_c7 <= window_start_c6;
    window_wraps_c7 <= window_wraps_c6;
    merge_young_c7 <= merge_young_c6;
  end

  // UPDATE
  bac_slice_update u_update (
    .enq_read         (enq_read_c7),
    .enq_select_read  (enq_select_read_c7),
    .enq_select_enq   (enq_select_enq_c7),
    .enq_select_deq   (enq_select_deq_c7),
    .deq_read         (deq_read_c7),
    .deq_select_read  (deq_select_read_c7),
    .deq_select_enq   (deq_select_enq_c7),
    .deq_select_deq   (deq_select_deq_c7),
    .ahead_enq_record ({enq_record_c10, enq_record_c9, enq_record_c8}),
    .ahead_deq_record ({deq_record_c10, deq_record_c9, deq_record_c8}),
    .enq_length       (enq_length_c7),
    .enq_class        (enq_class_c7),
    .enq_spill_ok     (enq_spill_ok_c7),
    .merge            (merge_c7),
    .merge_young      (merge_young_c7),
    .window_start     (window_start_c7),
    .window_wraps     (window_wraps_c7),
    .onchip_taken     (onchip_taken_c7),
    .hbm_taken        (hbm_taken_c7),
    .onchip_step      (onchip_step_c7),
    .hbm_step         (hbm_step_c7),
    .onchip_limit     (onchip_limit_c7),
    .hbm_limit        (hbm_limit_c7),
    .empty_fits       (empty_fits_c7),
    .enq_record       (enq_record_c7),
    .enq_action       (enq_action_c7),
    .sweep            (sweep_c7),
    .deq_source       (deq_source_c7),
    .deq_length       (deq_length_c7),
    .deq_head_time    (deq_head_time_c7),
    .deq_record       (deq_record_c7),
    .deq_applied      (deq_applied_c7),
    .deq_short        (deq_short_c7),
    .now              (now_c7)
  );

  // WRITE BANKS
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      enq_write_bank_c7[bank] = enq_valid_c7 && enq_queue_c7[BANK_WIDTH-1:0] == BANK_WIDTH'(bank);
      deq_write_bank_c7[bank] = deq_write_c7 && deq_queue_c7[BANK_WIDTH-1:0] == BANK_WIDTH'(bank);
    end
  end

  // ECC EVENTS
  // Only reads that the update used are reported, because a read replaced by
  // a forwarded record may be stale or undefined.
  assign deq_lane_valid_c7 = deq_valid_c7 | sweep_c7;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enq_valid_c8 <= 1'b0;
      deq_valid_c8 <= 1'b0;
      deq_write_c8 <= 1'b0;
      enq_write_bank_c8 <= '0;
      deq_write_bank_c8 <= '0;
      ecc_corrected_c8 <= 1'b0;
      ecc_uncorrectable_c8 <= 1'b0;
    end else begin
      enq_valid_c8 <= enq_valid_c7;
      deq_valid_c8 <= deq_valid_c7;
      deq_write_c8 <= deq_write_c7;
      enq_write_bank_c8 <= enq_write_bank_c7;
      deq_write_bank_c8 <= deq_write_bank_c7;
      ecc_corrected_c8 <= (enq_valid_c7 & enq_select_read_c7 & enq_corrected_c7)
                        | (deq_lane_valid_c7 & deq_select_read_c7 & deq_corrected_c7);
      ecc_uncorrectable_c8 <= (enq_valid_c7 & enq_select_read_c7 & enq_uncorrectable_c7)
                            | (deq_lane_valid_c7 & deq_select_read_c7 & deq_uncorrectable_c7);
    end
  end

  always_ff @(posedge clk) begin
    enq_lane_c8 <= enq_lane_c7;
    enq_queue_c8 <= enq_queue_c7;
    enq_length_c8 <= enq_length_c7;
    enq_action_c8 <= enq_action_c7;
    enq_record_c8 <= enq_record_c7;
    deq_queue_c8 <= deq_queue_c7;
    deq_source_c8 <= deq_source_c7;
    deq_applied_c8 <= deq_applied_c7;
    deq_short_c8 <= deq_short_c7;
    deq_record_c8 <= deq_record_c7;
  end

  // ECC ENCODE
  bac_slice_ecc_encode u_enq_encode (
    .data (enq_record_c8),
    .word (enq_word_c8)
  );

  bac_slice_ecc_encode u_deq_encode (
    .data (deq_record_c8),
    .word (deq_word_c8)
  );

  // INITIALIZATION
  bac_slice_init u_init (
    .clk          (clk),
    .reset_n      (reset_n),
    .write_enable (init_write),
    .row          (init_row),
    .done         (rsp_ready)
  );

  // BANK WRITE
  // Error injection corrupts every word written while it is set, the zero
  // records of the initialization included. Double injection wins.
  assign inject_mask = {{(WORD_WIDTH-2){1'b0}}, inject[1], inject[0] | inject[1]};

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      write_enable[bank] = init_write | enq_write_bank_c8[bank] | deq_write_bank_c8[bank];
      if (init_write)
        write_addr[bank] = init_row;
      else if (enq_write_bank_c8[bank])
        write_addr[bank] = enq_queue_c8[SLICE_QUEUE_WIDTH-1:BANK_WIDTH];
      else
        write_addr[bank] = deq_queue_c8[SLICE_QUEUE_WIDTH-1:BANK_WIDTH];
      write_data[bank] = inject_mask ^ ((enq_word_c8 & {WORD_WIDTH{enq_write_bank_c8[bank]}})
                                     | (deq_word_c8 & {WORD_WIDTH{deq_write_bank_c8[bank]}}));
    end
  end

  // FORWARDING HISTORY
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enq_valid_c9 <= 1'b0;
      deq_write_c9 <= 1'b0;
    end else begin
      enq_valid_c9 <= enq_valid_c8;
      deq_write_c9 <= deq_write_c8;
    end
  end

  always_ff @(posedge clk) begin
    enq_queue_c9 <= enq_queue_c8;
    enq_record_c9 <= enq_record_c8;
    deq_queue_c9 <= deq_queue_c8;
    deq_record_c9 <= deq_record_c8;
    enq_record_c10 <= enq_record_c9;
    deq_record_c10 <= deq_record_c9;
  end

  // RETURN REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rsp_enq_valid <= 1'b0;
      rsp_deq_valid <= 1'b0;
      rsp_ecc_corrected <= 1'b0;
      rsp_ecc_uncorrectable <= 1'b0;
    end else begin
      rsp_enq_valid <= enq_valid_c8;
      rsp_deq_valid <= deq_valid_c8;
      rsp_ecc_corrected <= ecc_corrected_c8;
      rsp_ecc_uncorrectable <= ecc_uncorrectable_c8;
    end
  end

  always_ff @(posedge clk) begin
    rsp_enq_lane <= enq_lane_c8;
    rsp_enq_action <= enq_action_c8;
    rsp_enq_queue <= enq_queue_c8;
    rsp_enq_length <= enq_length_c8;
    rsp_enq_class <= enq_record_c8.class_id;
    rsp_enq_depth <= enq_record_c8.onchip;
    rsp_deq_class <= deq_record_c8.class_id;
    rsp_deq_length <= deq_applied_c8;
    rsp_deq_source <= deq_source_c8;
    rsp_deq_short <= deq_short_c8;
  end

  // SCAN
  // The chains are stitched after placement, so the scan ports have no RTL
  // connection here.
  assign scan_out = '0;

endmodule
