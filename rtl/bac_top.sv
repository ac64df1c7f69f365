// Top level of the buffer admission unit around four slices.
module bac_top #(
  parameter int NUM_CLASSES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  enq_valid,
  input  logic [47:0] enq_queue,
  input  logic [23:0] enq_length,
  output logic [3:0]  enq_ready,
  output logic [3:0]  dec_valid,
  output logic [7:0]  dec_action,
  output logic [47:0] dec_queue,
  output logic [63:0] dec_depth,
  output logic [31:0] dec_time,
  input  logic [3:0]  deq_valid,
  input  logic [47:0] deq_queue,
  input  logic [23:0] deq_length,
  input  logic [3:0]  deq_source,
  input  logic [63:0] deq_head_time,
  output logic [3:0]  deq_ready,
  input  logic [3:0]  hbm_credit,
  output logic [3:0]  spill_valid,
  output logic [47:0] spill_queue,
  output logic [23:0] spill_length,
  output logic        spill_credit_ready,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        scan_enable,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,          // chains 0 to 3 are stitched at scan insertion
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  if (NUM_CLASSES < 4 || NUM_CLASSES > 12) begin : num_classes_check
    $error("NUM_CLASSES must lie between 4 and 12");
  end

  // CLOCKS AND RESET
  logic       core_rst_n;
  logic [3:0] slice_rst_n;
  logic       operational;
  logic [3:0] slice_enable;
  logic       pipe_enable;
  logic       return_enable;
  logic       pool_enable;
  logic       register_enable;
  logic [3:0] slice_clk;
  logic       pipe_clk;
  logic       return_clk;
  logic       pool_clk;
  logic       register_clk;

  // LANES
  logic [3:0]            enq_head_valid;
  logic [3:0][17:0]      enq_head_data;
  logic [3:0][11:0]      enq_head_queue;
  logic [3:0][5:0]       enq_head_length;
  logic [3:0]            enq_pop;
  logic [3:0]            enq_occupied_next;
  logic [3:0][1:0]       deq_slot_valid;
  logic [3:0][1:0][34:0] deq_slot_data;
  logic [3:0][1:0][11:0] deq_slot_queue;
  logic [3:0][1:0]       deq_slot_push;
  logic [3:0][1:0]       deq_slot_pop;
  logic [3:0]            deq_head_slot;
  logic [3:0]            deq_head_valid;
  logic [3:0][34:0]      deq_head_data;
  logic [3:0][11:0]      deq_head_queue;
  logic [3:0][5:0]       deq_head_length;
  logic [3:0]            deq_head_source;
  logic [3:0][15:0]      deq_head_timestamp;
  logic [3:0]            deq_head_blocked;
  logic [3:0]            deq_pop;
  logic [3:0]            deq_occupied_next;

  // STEERING
  logic            sweep_slot;
  logic            sweep_next;
  logic [3:0]      enq_blocked;
  logic [3:0][3:0] enq_grant;
  logic [3:0]      enq_issue_valid;
  logic [3:0][1:0] enq_issue_lane;
  logic [3:0][9:0] enq_issue_queue;
  logic [3:0][5:0] enq_issue_length;
  logic [3:0]       deq_issue_valid;
  logic [3:0][9:0]  deq_issue_queue;
  logic [3:0][5:0]  deq_issue_length;
  logic [3:0]       deq_issue_source;
  logic [3:0][15:0] deq_issue_head_time;
  logic [3:0]       hold_enqueue;

  // CONFIGURATION
  logic            config_init_done;
  logic [3:0]      bank_enable;
  logic [3:0]      bank_write;
  logic [3:0][6:0] bank_address;
  logic [63:0]     bank_write_data;
  logic [3:0][63:0] bank_read_data;
  logic [3:0][6:0] lookup_row;
  logic [3:0]      access_bank;
  logic [6:0]      access_row;
  logic            access_write;
  logic [63:0]     access_data;

  // THRESHOLD AND REQUEST BUS
  logic [3:0]       selected_enq_valid;
  logic [3:0][5:0]  selected_enq_length;
  logic [3:0]       steered_active;
  logic [3:0]       selected_active;
  logic [3:0]       spill_ok;
  logic [3:0]       req_enq_valid;
  logic [3:0][1:0]  req_enq_lane;
  logic [3:0][9:0]  req_enq_queue;
  logic [3:0][5:0]  req_enq_length;
  logic [3:0][3:0]  req_enq_class;
  logic [3:0][11:0] req_enq_threshold;
  logic [3:0]       req_enq_spill_ok;
  logic [3:0][3:0]  req_enq_age_exp;
  logic [3:0]       req_deq_valid;
  logic [3:0][9:0]  req_deq_queue;
  logic [3:0][5:0]  req_deq_length;
  logic [3:0]       req_deq_source;
  logic [3:0][15:0] req_deq_head_time;
  logic [3:0]       req_sweep;

  // RETURN BUS
  logic [3:0]       rsp_enq_valid;
  logic [3:0][1:0]  rsp_enq_lane;
  logic [3:0][1:0]  rsp_enq_action;
  logic [3:0][9:0]  rsp_enq_queue;
  logic [3:0][5:0]  rsp_enq_length;
  logic [3:0][3:0]  rsp_enq_class;
  logic [3:0][15:0] rsp_enq_depth;
  logic [3:0]       rsp_deq_valid;
  logic [3:0][3:0]  rsp_deq_class;
  logic [3:0][5:0]  rsp_deq_length;
  logic [3:0]       rsp_deq_source;
  logic [3:0]       rsp_deq_short;
  logic [3:0]       rsp_ecc_corrected;
  logic [3:0]       rsp_ecc_uncorrectable;
  logic [3:0]       rsp_ready;
  logic [3:0][1:0]  slice_scan_out;

  // RETURNED
  logic [3:0]       returned_enq_valid;
  logic [3:0][1:0]  returned_enq_action;
  logic [3:0][5:0]  returned_enq_length;
  logic [3:0][3:0]  returned_enq_class;
  logic [3:0]       returned_deq_valid;
  logic [3:0][3:0]  returned_deq_class;
  logic [3:0][5:0]  returned_deq_length;
  logic [3:0]       returned_deq_source;
  logic [3:0]       returned_deq_short;
  logic [3:0]       returned_ecc_corrected;
  logic [3:0]       returned_ecc_uncorrectable;
  logic             slices_ready;

  // POOLS, BUCKETS, COUNTERS AND REGISTERS
  logic [19:0]                  shared_used;
  logic [NUM_CLASSES-1:0][19:0] class_used;
  logic [NUM_CLASSES-1:0][19:0] class_free;
  logic [NUM_CLASSES-1:0][31:0] class_drops;
  logic [NUM_CLASSES-1:0][31:0] class_spills;
  logic [31:0]                  ecc_corrected_count;
  logic [31:0]                  ecc_uncorrectable_count;
  logic [31:0]                  deq_error_count;
  logic [3:0][23:0]             bucket_tokens;
  logic [3:0][15:0]             bucket_credits;
  logic [31:0]                  now;
  logic [15:0]                  slice_now [4];
  logic [3:0]                   tick_shift;
  logic                         park_enable;
  logic [7:0]                   ecc_inject;
  logic [19:0]                  shared_limit;
  logic [NUM_CLASSES-1:0][19:0] class_limit;
  logic [NUM_CLASSES-1:0][3:0]  class_age_exponent;
  logic [3:0][15:0]             bucket_rate;
  logic [3:0][15:0]             bucket_depth;
  logic                         register_seen;
  logic                         register_busy;
  logic                         register_config;

  // RESET, READINESS AND GATE ENABLES
  bac_top_clocking u_clocking (
    .clk                 (clk),
    .pin_rst_n           (rst_n),
    .park_enable         (park_enable),
    .config_init_done    (config_init_done),
    .slices_ready        (slices_ready),
    .lanes_occupied_next (|{enq_occupied_next, deq_occupied_next}),
    .issue_now           (|{enq_pop, deq_pop, sweep_slot}),
    .steered_active      (|steered_active),
    .selected_active     (selected_active),
    .sweep_next          (sweep_next),
    .register_seen       (register_seen),
    .register_busy       (register_busy),
    .register_config     (register_config),
    .core_rst_n          (core_rst_n),
    .slice_rst_n         (slice_rst_n),
    .operational         (operational),
    .spill_credit_ready  (spill_credit_ready),
    .slice_enable        (slice_enable),
    .pipe_enable         (pipe_enable),
    .return_enable       (return_enable),
    .pool_enable         (pool_enable),
    .register_enable     (register_enable)
  );

  // CLOCK GATES
  // The slice gates stand at the root. The lanes, the timestamp, the buckets
  // and the gate enables run on the ungated clock.
  bac_clock_gate u_slice_gate0 (
    .clk         (clk),
    .enable      (slice_enable[0]),
    .test_enable (scan_enable),
    .gated_clk   (slice_clk[0])
  );

  bac_clock_gate u_slice_gate1 (
    .clk         (clk),
    .enable      (slice_enable[1]),
    .test_enable (scan_enable),
    .gated_clk   (slice_clk[1])
  );

  bac_clock_gate u_slice_gate2 (
    .clk         (clk),
    .enable      (slice_enable[2]),
    .test_enable (scan_enable),
    .gated_clk   (slice_clk[2])
  );

  bac_clock_gate u_slice_gate3 (
    .clk         (clk),
    .enable      (slice_enable[3]),
    .test_enable (scan_enable),
    .gated_clk   (slice_clk[3])
  );

  bac_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (scan_enable),
    .gated_clk   (pipe_clk)
  );

  bac_clock_gate u_return_gate (
    .clk         (clk),
    .enable      (return_enable),
    .test_enable (scan_enable),
    .gated_clk   (return_clk)
  );

  bac_clock_gate u_pool_gate (
    .clk         (clk),
    .enable      (pool_enable),
    .test_enable (scan_enable),
    .gated_clk   (pool_clk)
  );

  bac_clock_gate u_register_gate (
    .clk         (clk),
    .enable      (register_enable),
    .test_enable (scan_enable),
    .gated_clk   (register_clk)
  );

  // INGRESS LANES
  // Only the egress lanes need their slots, for the dequeue age order.
  /* verilator lint_off PINCONNECTEMPTY */
  for (genvar lane = 0; lane < 4; lane++) begin : enq_lane
    bac_top_lane #(
      .WIDTH (18)
    ) u_lane (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .pin_rst_n     (rst_n),
      .operational   (operational),
      .in_valid      (enq_valid[lane]),
      .in_data       ({enq_length[6*lane +: 6], enq_queue[12*lane +: 12]}),
      .in_ready      (enq_ready[lane]),
      .pop           (enq_pop[lane]),
      .slot_valid    (),
      .slot_data     (),
      .slot_push     (),
      .slot_pop      (),
      .head_slot     (),
      .head_valid    (enq_head_valid[lane]),
      .head_data     (enq_head_data[lane]),
      .occupied_next (enq_occupied_next[lane])
    );

    assign enq_head_queue[lane] = enq_head_data[lane][11:0];
    assign enq_head_length[lane] = enq_head_data[lane][17:12];
  end
  /* verilator lint_on PINCONNECTEMPTY */

  // EGRESS LANES
  for (genvar lane = 0; lane < 4; lane++) begin : deq_lane
    bac_top_lane #(
      .WIDTH (35)
    ) u_lane (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .pin_rst_n     (rst_n),
      .operational   (operational),
      .in_valid      (deq_valid[lane]),
      .in_data       ({deq_head_time[16*lane +: 16], deq_source[lane], deq_length[6*lane +: 6], deq_queue[12*lane +: 12]}),
      .in_ready      (deq_ready[lane]),
      .pop           (deq_pop[lane]),
      .slot_valid    (deq_slot_valid[lane]),
      .slot_data     (deq_slot_data[lane]),
      .slot_push     (deq_slot_push[lane]),
      .slot_pop      (deq_slot_pop[lane]),
      .head_slot     (deq_head_slot[lane]),
      .head_valid    (deq_head_valid[lane]),
      .head_data     (deq_head_data[lane]),
      .occupied_next (deq_occupied_next[lane])
    );

    assign deq_slot_queue[lane][0] = deq_slot_data[lane][0][11:0];
    assign deq_slot_queue[lane][1] = deq_slot_data[lane][1][11:0];
  end

  bac_top_deq_order u_deq_order (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .slot_valid   (deq_slot_valid),
    .slot_queue   (deq_slot_queue),
    .slot_push    (deq_slot_push),
    .slot_pop     (deq_slot_pop),
    .head_slot    (deq_head_slot),
    .head_blocked (deq_head_blocked)
  );

  // STEERING
  // No issue in a sweep slot, and no enqueue to a slice whose configuration
  // bank a register access holds or whose held dequeue goes first.
  for (genvar slice = 0; slice < 4; slice++) begin : enq_block
    assign enq_blocked[slice] = sweep_slot || !operational || access_bank[slice] || hold_enqueue[slice];
  end

  bac_top_enq_steer u_enq_steer (
    .clk           (pipe_clk),
    .rst_n         (core_rst_n),
    .head_valid    (enq_head_valid),
    .head_queue    (enq_head_queue),
    .head_length   (enq_head_length),
    .slice_blocked (enq_blocked),
    .pop           (enq_pop),
    .grant         (enq_grant),
    .issue_valid   (enq_issue_valid),
    .issue_lane    (enq_issue_lane),
    .issue_queue   (enq_issue_queue),
    .issue_length  (enq_issue_length)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : deq_head
    assign deq_head_queue[lane] = deq_head_data[lane][11:0];
    assign deq_head_length[lane] = deq_head_data[lane][17:12];
    assign deq_head_source[lane] = deq_head_data[lane][18];
    assign deq_head_timestamp[lane] = deq_head_data[lane][34:19];
  end

  bac_top_deq_steer u_deq_steer (
    .clk             (pipe_clk),
    .rst_n           (core_rst_n),
    .head_valid      (deq_head_valid),
    .head_queue      (deq_head_queue),
    .head_length     (deq_head_length),
    .head_source     (deq_head_source),
    .head_time       (deq_head_timestamp),
    .head_blocked    (deq_head_blocked),
    .stopped         (sweep_slot || !operational),
    .enq_grant       (enq_grant),
    .enq_head_queue  (enq_head_queue),
    .pop             (deq_pop),
    .issue_valid     (deq_issue_valid),
    .issue_queue     (deq_issue_queue),
    .issue_length    (deq_issue_length),
    .issue_source    (deq_issue_source),
    .issue_head_time (deq_issue_head_time),
    .hold_enqueue    (hold_enqueue)
  );

  // QUEUE CONFIGURATION
  for (genvar slice = 0; slice < 4; slice++) begin : lookup
    assign lookup_row[slice] = enq_issue_queue[slice][9:3];
  end

  bac_top_config u_config_control (
    .clk             (pipe_clk),
    .rst_n           (core_rst_n),
    .lookup_valid    (enq_issue_valid),
    .lookup_row      (lookup_row),
    .access_bank     (access_bank),
    .access_row      (access_row),
    .access_write    (access_write),
    .access_data     (access_data),
    .bank_enable     (bank_enable),
    .bank_write      (bank_write),
    .bank_address    (bank_address),
    .bank_write_data (bank_write_data),
    .init_done       (config_init_done)
  );

  bac_sram_sp u_config0 (
    .clk          (pipe_clk),
    .enable       (bank_enable[0]),
    .write_enable (bank_write[0]),
    .addr         (bank_address[0]),
    .write_data   (bank_write_data),
    .read_data    (bank_read_data[0])
  );

  bac_sram_sp u_config1 (
    .clk          (pipe_clk),
    .enable       (bank_enable[1]),
    .write_enable (bank_write[1]),
    .addr         (bank_address[1]),
    .write_data   (bank_write_data),
    .read_data    (bank_read_data[1])
  );

  bac_sram_sp u_config2 (
    .clk          (pipe_clk),
    .enable       (bank_enable[2]),
    .write_enable (bank_write[2]),
    .addr         (bank_address[2]),
    .write_data   (bank_write_data),
    .read_data    (bank_read_data[2])
  );

  bac_sram_sp u_config3 (
    .clk          (pipe_clk),
    .enable       (bank_enable[3]),
    .write_enable (bank_write[3]),
    .addr         (bank_address[3]),
    .write_data   (bank_write_data),
    .read_data    (bank_read_data[3])
  );

  // THRESHOLDS, SPILL PERMISSION AND REQUEST REGISTERS
  for (genvar slice = 0; slice < 4; slice++) begin : slice_pipe
    bac_top_threshold #(
      .NUM_CLASSES (NUM_CLASSES)
    ) u_threshold (
      .clk                 (pipe_clk),
      .rst_n               (core_rst_n),
      .sweep               (sweep_slot),
      .enq_valid           (enq_issue_valid[slice]),
      .enq_lane            (enq_issue_lane[slice]),
      .enq_queue           (enq_issue_queue[slice]),
      .enq_length          (enq_issue_length[slice]),
      .deq_valid           (deq_issue_valid[slice]),
      .deq_queue           (deq_issue_queue[slice]),
      .deq_length          (deq_issue_length[slice]),
      .deq_source          (deq_issue_source[slice]),
      .deq_head_time       (deq_issue_head_time[slice]),
      .config_word         (bank_read_data[slice]),
      .class_free          (class_free),
      .class_age_exponent  (class_age_exponent),
      .spill_ok            (spill_ok[slice]),
      .selected_enq_valid  (selected_enq_valid[slice]),
      .selected_enq_length (selected_enq_length[slice]),
      .steered_active      (steered_active[slice]),
      .selected_active     (selected_active[slice]),
      .req_enq_valid       (req_enq_valid[slice]),
      .req_enq_lane        (req_enq_lane[slice]),
      .req_enq_queue       (req_enq_queue[slice]),
      .req_enq_length      (req_enq_length[slice]),
      .req_enq_class       (req_enq_class[slice]),
      .req_enq_threshold   (req_enq_threshold[slice]),
      .req_enq_spill_ok    (req_enq_spill_ok[slice]),
      .req_enq_age_exp     (req_enq_age_exp[slice]),
      .req_deq_valid       (req_deq_valid[slice]),
      .req_deq_queue       (req_deq_queue[slice]),
      .req_deq_length      (req_deq_length[slice]),
      .req_deq_source      (req_deq_source[slice]),
      .req_deq_head_time   (req_deq_head_time[slice]),
      .req_sweep           (req_sweep[slice])
    );

    bac_top_bucket u_bucket (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .pin_rst_n      (rst_n),
      .credit_ready   (spill_credit_ready),
      .hbm_credit     (hbm_credit[slice]),
      .rate           (bucket_rate[slice]),
      .depth          (bucket_depth[slice]),
      .request_valid  (selected_enq_valid[slice]),
      .request_length (selected_enq_length[slice]),
      .spill_ok       (spill_ok[slice]),
      .return_valid   (returned_enq_valid[slice]),
      .return_action  (returned_enq_action[slice]),
      .return_length  (returned_enq_length[slice]),
      .tokens         (bucket_tokens[slice]),
      .credits        (bucket_credits[slice])
    );
  end

  // SLICES
  // Scan chain 4+k runs through both chains of slice k.
  bac_slice u_slice0 (
    .clk                   (slice_clk[0]),
    .rst_n                 (slice_rst_n[0]),
    .req_enq_valid         (req_enq_valid[0]),
    .req_enq_lane          (req_enq_lane[0]),
    .req_enq_queue         (req_enq_queue[0]),
    .req_enq_length        (req_enq_length[0]),
    .req_enq_class         (req_enq_class[0]),
    .req_enq_threshold     (req_enq_threshold[0]),
    .req_enq_spill_ok      (req_enq_spill_ok[0]),
    .req_enq_age_exp       (req_enq_age_exp[0]),
    .req_deq_valid         (req_deq_valid[0]),
    .req_deq_queue         (req_deq_queue[0]),
    .req_deq_length        (req_deq_length[0]),
    .req_deq_source        (req_deq_source[0]),
    .req_deq_head_time     (req_deq_head_time[0]),
    .req_now               (slice_now[0]),
    .req_sweep             (req_sweep[0]),
    .rsp_enq_valid         (rsp_enq_valid[0]),
    .rsp_enq_lane          (rsp_enq_lane[0]),
    .rsp_enq_action        (rsp_enq_action[0]),
    .rsp_enq_queue         (rsp_enq_queue[0]),
    .rsp_enq_length        (rsp_enq_length[0]),
    .rsp_enq_class         (rsp_enq_class[0]),
    .rsp_enq_depth         (rsp_enq_depth[0]),
    .rsp_deq_valid         (rsp_deq_valid[0]),
    .rsp_deq_class         (rsp_deq_class[0]),
    .rsp_deq_length        (rsp_deq_length[0]),
    .rsp_deq_source        (rsp_deq_source[0]),
    .rsp_deq_short         (rsp_deq_short[0]),
    .rsp_ecc_corrected     (rsp_ecc_corrected[0]),
    .rsp_ecc_uncorrectable (rsp_ecc_uncorrectable[0]),
    .rsp_ready             (rsp_ready[0]),
    .ecc_inject            ({ecc_inject[4], ecc_inject[0]}),
    .scan_enable           (scan_enable),
    .scan_in               ({slice_scan_out[0][0], scan_in[4]}),
    .scan_out              (slice_scan_out[0])
  );

  bac_slice u_slice1 (
    .clk                   (slice_clk[1]),
    .rst_n                 (slice_rst_n[1]),
    .req_enq_valid         (req_enq_valid[1]),
    .req_enq_lane          (req_enq_lane[1]),
    .req_enq_queue         (req_enq_queue[1]),
    .req_enq_length        (req_enq_length[1]),
    .req_enq_class         (req_enq_class[1]),
    .req_enq_threshold     (req_enq_threshold[1]),
    .req_enq_spill_ok      (req_enq_spill_ok[1]),
    .req_enq_age_exp       (req_enq_age_exp[1]),
    .req_deq_valid         (req_deq_valid[1]),
    .req_deq_queue         (req_deq_queue[1]),
    .req_deq_length        (req_deq_length[1]),
    .req_deq_source        (req_deq_source[1]),
    .req_deq_head_time     (req_deq_head_time[1]),
    .req_now               (slice_now[1]),
    .req_sweep             (req_sweep[1]),
    .rsp_enq_valid         (rsp_enq_valid[1]),
    .rsp_enq_lane          (rsp_enq_lane[1]),
    .rsp_enq_action        (rsp_enq_action[1]),
    .rsp_enq_queue         (rsp_enq_queue[1]),
    .rsp_enq_length        (rsp_enq_length[1]),
    .rsp_enq_class         (rsp_enq_class[1]),
    .rsp_enq_depth         (rsp_enq_depth[1]),
    .rsp_deq_valid         (rsp_deq_valid[1]),
    .rsp_deq_class         (rsp_deq_class[1]),
    .rsp_deq_length        (rsp_deq_length[1]),
    .rsp_deq_source        (rsp_deq_source[1]),
    .rsp_deq_short         (rsp_deq_short[1]),
    .rsp_ecc_corrected     (rsp_ecc_corrected[1]),
    .rsp_ecc_uncorrectable (rsp_ecc_uncorrectable[1]),
    .rsp_ready             (rsp_ready[1]),
    .ecc_inject            ({ecc_inject[5], ecc_inject[1]}),
    .scan_enable           (scan_enable),
    .scan_in               ({slice_scan_out[1][0], scan_in[5]}),
    .scan_out              (slice_scan_out[1])
  );

  bac_slice u_slice2 (
    .clk                   (slice_clk[2]),
    .rst_n                 (slice_rst_n[2]),
    .req_enq_valid         (req_enq_valid[2]),
    .req_enq_lane          (req_enq_lane[2]),
    .req_enq_queue         (req_enq_queue[2]),
    .req_enq_length        (req_enq_length[2]),
    .req_enq_class         (req_enq_class[2]),
    .req_enq_threshold     (req_enq_threshold[2]),
    .req_enq_spill_ok      (req_enq_spill_ok[2]),
    .req_enq_age_exp       (req_enq_age_exp[2]),
    .req_deq_valid         (req_deq_valid[2]),
    .req_deq_queue         (req_deq_queue[2]),
    .req_deq_length        (req_deq_length[2]),
    .req_deq_source        (req_deq_source[2]),
    .req_deq_head_time     (req_deq_head_time[2]),
    .req_now               (slice_now[2]),
    .req_sweep             (req_sweep[2]),
    .rsp_enq_valid         (rsp_enq_valid[2]),
    .rsp_enq_lane          (rsp_enq_lane[2]),
    .rsp_enq_action        (rsp_enq_action[2]),
    .rsp_enq_queue         (rsp_enq_queue[2]),
    .rsp_enq_length        (rsp_enq_length[2]),
    .rsp_enq_class         (rsp_enq_class[2]),
    .rsp_enq_depth         (rsp_enq_depth[2]),
    .rsp_deq_valid         (rsp_deq_valid[2]),
    .rsp_deq_class         (rsp_deq_class[2]),
    .rsp_deq_length        (rsp_deq_length[2]),
    .rsp_deq_source        (rsp_deq_source[2]),
    .rsp_deq_short         (rsp_deq_short[2]),
    .rsp_ecc_corrected     (rsp_ecc_corrected[2]),
    .rsp_ecc_uncorrectable (rsp_ecc_uncorrectable[2]),
    .rsp_ready             (rsp_ready[2]),
    .ecc_inject            ({ecc_inject[6], ecc_inject[2]}),
    .scan_enable           (scan_enable),
    .scan_in               ({slice_scan_out[2][0], scan_in[6]}),
    .scan_out              (slice_scan_out[2])
  );

  bac_slice u_slice3 (
    .clk                   (slice_clk[3]),
    .rst_n                 (slice_rst_n[3]),
    .req_enq_valid         (req_enq_valid[3]),
    .req_enq_lane          (req_enq_lane[3]),
    .req_enq_queue         (req_enq_queue[3]),
    .req_enq_length        (req_enq_length[3]),
    .req_enq_class         (req_enq_class[3]),
    .req_enq_threshold     (req_enq_threshold[3]),
    .req_enq_spill_ok      (req_enq_spill_ok[3]),
    .req_enq_age_exp       (req_enq_age_exp[3]),
    .req_deq_valid         (req_deq_valid[3]),
    .req_deq_queue         (req_deq_queue[3]),
    .req_deq_length        (req_deq_length[3]),
    .req_deq_source        (req_deq_source[3]),
    .req_deq_head_time     (req_deq_head_time[3]),
    .req_now               (slice_now[3]),
    .req_sweep             (req_sweep[3]),
    .rsp_enq_valid         (rsp_enq_valid[3]),
    .rsp_enq_lane          (rsp_enq_lane[3]),
    .rsp_enq_action        (rsp_enq_action[3]),
    .rsp_enq_queue         (rsp_enq_queue[3]),
    .rsp_enq_length        (rsp_enq_length[3]),
    .rsp_enq_class         (rsp_enq_class[3]),
    .rsp_enq_depth         (rsp_enq_depth[3]),
    .rsp_deq_valid         (rsp_deq_valid[3]),
    .rsp_deq_class         (rsp_deq_class[3]),
    .rsp_deq_length        (rsp_deq_length[3]),
    .rsp_deq_source        (rsp_deq_source[3]),
    .rsp_deq_short         (rsp_deq_short[3]),
    .rsp_ecc_corrected     (rsp_ecc_corrected[3]),
    .rsp_ecc_uncorrectable (rsp_ecc_uncorrectable[3]),
    .rsp_ready             (rsp_ready[3]),
    .ecc_inject            ({ecc_inject[7], ecc_inject[3]}),
    .scan_enable           (scan_enable),
    .scan_in               ({slice_scan_out[3][0], scan_in[7]}),
    .scan_out              (slice_scan_out[3])
  );

  assign scan_out[3:0] = '0;
  assign scan_out[4] = slice_scan_out[0][1];
  assign scan_out[5] = slice_scan_out[1][1];
  assign scan_out[6] = slice_scan_out[2][1];
  assign scan_out[7] = slice_scan_out[3][1];

  // RETURN AND OUTPUTS
  bac_top_return u_return (
    .clk                        (return_clk),
    .rst_n                      (core_rst_n),
    .pin_rst_n                  (rst_n),
    .rsp_enq_valid              (rsp_enq_valid),
    .rsp_enq_lane               (rsp_enq_lane),
    .rsp_enq_action             (rsp_enq_action),
    .rsp_enq_queue              (rsp_enq_queue),
    .rsp_enq_length             (rsp_enq_length),
    .rsp_enq_class              (rsp_enq_class),
    .rsp_enq_depth              (rsp_enq_depth),
    .rsp_deq_valid              (rsp_deq_valid),
    .rsp_deq_class              (rsp_deq_class),
    .rsp_deq_length             (rsp_deq_length),
    .rsp_deq_source             (rsp_deq_source),
    .rsp_deq_short              (rsp_deq_short),
    .rsp_ecc_corrected          (rsp_ecc_corrected),
    .rsp_ecc_uncorrectable      (rsp_ecc_uncorrectable),
    .rsp_ready                  (rsp_ready),
    .returned_enq_valid         (returned_enq_valid),
    .returned_enq_action        (returned_enq_action),
    .returned_enq_length        (returned_enq_length),
    .returned_enq_class         (returned_enq_class),
    .returned_deq_valid         (returned_deq_valid),
    .returned_deq_class         (returned_deq_class),
    .returned_deq_length        (returned_deq_length),
    .returned_deq_source        (returned_deq_source),
    .returned_deq_short         (returned_deq_short),
    .returned_ecc_corrected     (returned_ecc_corrected),
    .returned_ecc_uncorrectable (returned_ecc_uncorrectable),
    .slices_ready               (slices_ready),
    .dec_valid                  (dec_valid),
    .dec_action                 (dec_action),
    .dec_queue                  (dec_queue),
    .dec_depth                  (dec_depth),
    .spill_valid                (spill_valid),
    .spill_queue                (spill_queue),
    .spill_length               (spill_length)
  );

  // POOLS AND COUNTERS
  bac_top_pool #(
    .NUM_CLASSES (NUM_CLASSES)
  ) u_pool (
    .clk          (pool_clk),
    .rst_n        (core_rst_n),
    .enq_valid    (returned_enq_valid),
    .enq_action   (returned_enq_action),
    .enq_class    (returned_enq_class),
    .enq_length   (returned_enq_length),
    .deq_valid    (returned_deq_valid),
    .deq_source   (returned_deq_source),
    .deq_class    (returned_deq_class),
    .deq_length   (returned_deq_length),
    .shared_limit (shared_limit),
    .class_limit  (class_limit),
    .shared_used  (shared_used),
    .class_used   (class_used),
    .class_free   (class_free)
  );

  bac_top_statistics #(
    .NUM_CLASSES (NUM_CLASSES)
  ) u_statistics (
    .clk                     (pool_clk),
    .rst_n                   (core_rst_n),
    .enq_valid               (returned_enq_valid),
    .enq_action              (returned_enq_action),
    .enq_class               (returned_enq_class),
    .deq_valid               (returned_deq_valid),
    .deq_short               (returned_deq_short),
    .ecc_corrected           (returned_ecc_corrected),
    .ecc_uncorrectable       (returned_ecc_uncorrectable),
    .class_drops             (class_drops),
    .class_spills            (class_spills),
    .ecc_corrected_count     (ecc_corrected_count),
    .ecc_uncorrectable_count (ecc_uncorrectable_count),
    .deq_error_count         (deq_error_count)
  );

  // TIMESTAMP
  bac_top_timestamp u_timestamp (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .operational (operational),
    .tick_shift  (tick_shift),
    .now         (now),
    .slice_now   (slice_now),
    .dec_time    (dec_time),
    .sweep_slot  (sweep_slot),
    .sweep_next  (sweep_next)
  );

  // REGISTERS
  bac_top_registers #(
    .NUM_CLASSES (NUM_CLASSES)
  ) u_registers (
    .clk                     (clk),
    .register_clk            (register_clk),
    .rst_n                   (core_rst_n),
    .pin_rst_n               (rst_n),
    .reg_req                 (reg_req),
    .reg_write               (reg_write),
    .reg_addr                (reg_addr),
    .reg_wdata               (reg_wdata),
    .reg_ack                 (reg_ack),
    .reg_rdata               (reg_rdata),
    .operational             (operational),
    .config_init_done        (config_init_done),
    .now                     (now),
    .ecc_corrected_count     (ecc_corrected_count),
    .ecc_uncorrectable_count (ecc_uncorrectable_count),
    .deq_error_count         (deq_error_count),
    .shared_used             (shared_used),
    .class_used              (class_used),
    .class_drops             (class_drops),
    .class_spills            (class_spills),
    .bucket_tokens           (bucket_tokens),
    .bucket_credits          (bucket_credits),
    .config_read_data        (bank_read_data),
    .access_bank             (access_bank),
    .access_row              (access_row),
    .access_write            (access_write),
    .access_data             (access_data),
    .tick_shift              (tick_shift),
    .park_enable             (park_enable),
    .ecc_inject              (ecc_inject),
    .shared_limit            (shared_limit),
    .class_limit             (class_limit),
    .class_age_exponent      (class_age_exponent),
    .bucket_rate             (bucket_rate),
    .bucket_depth            (bucket_depth),
    .register_seen           (register_seen),
    .register_busy           (register_busy),
    .register_config         (register_config)
  );

endmodule
