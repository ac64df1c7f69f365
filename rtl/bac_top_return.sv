// Return registers of the four slices and the decision and spill outputs.
module bac_top_return
  import bac_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             pin_rst_n,
  input  logic [3:0]       rsp_enq_valid,
  input  logic [3:0][1:0]  rsp_enq_lane,
  input  logic [3:0][1:0]  rsp_enq_action,
  input  logic [3:0][9:0]  rsp_enq_queue,
  input  logic [3:0][5:0]  rsp_enq_length,
  input  logic [3:0][3:0]  rsp_enq_class,
  input  logic [3:0][15:0] rsp_enq_depth,
  input  logic [3:0]       rsp_deq_valid,
  input  logic [3:0][3:0]  rsp_deq_class,
  input  logic [3:0][5:0]  rsp_deq_length,
  input  logic [3:0]       rsp_deq_source,
  input  logic [3:0]       rsp_deq_short,
  input  logic [3:0]       rsp_ecc_corrected,
  input  logic [3:0]       rsp_ecc_uncorrectable,
  input  logic [3:0]       rsp_ready,
  output logic [3:0]       returned_enq_valid,
  output logic [3:0][1:0]  returned_enq_action,
  output logic [3:0][5:0]  returned_enq_length,
  output logic [3:0][3:0]  returned_enq_class,
  output logic [3:0]       returned_deq_valid,
  output logic [3:0][3:0]  returned_deq_class,
  output logic [3:0][5:0]  returned_deq_length,
  output logic [3:0]       returned_deq_source,
  output logic [3:0]       returned_deq_short,
  output logic [3:0]       returned_ecc_corrected,
  output logic [3:0]       returned_ecc_uncorrectable,
  output logic             slices_ready,
  output logic [3:0]       dec_valid,
  output logic [7:0]       dec_action,
  output logic [47:0]      dec_queue,
  output logic [63:0]      dec_depth,
  output logic [3:0]       spill_valid,
  output logic [47:0]      spill_queue,
  output logic [23:0]      spill_length
);

  logic [3:0]                  enq_valid_q;
  logic [3:0][1:0]             enq_lane_q;
  logic [3:0][1:0]             enq_action_q;
  logic [3:0][9:0]             enq_queue_q;
  logic [3:0][5:0]             enq_length_q;
  logic [3:0][3:0]             enq_class_q;
  logic [3:0][15:0]            enq_depth_q;
  logic [3:0]                  deq_valid_q;
  logic [3:0][3:0]             deq_class_q;
  logic [3:0][5:0]             deq_length_q;
  logic [3:0]                  deq_source_q;
  logic [3:0]                  deq_short_q;
  logic [3:0]                  ecc_corrected_q;
  logic [3:0]                  ecc_uncorrectable_q;
  logic [3:0]                  ready_q;

  logic [3:0]                  route_valid;
  logic [3:0][1:0]             route_action;
  logic [3:0][QUEUE_WIDTH-1:0] route_queue;
  logic [3:0][15:0]            route_depth;
  logic [3:0]                  spill_now;

  logic [3:0]                  dec_valid_q;
  logic [3:0][1:0]             dec_action_q;
  logic [3:0][QUEUE_WIDTH-1:0] dec_queue_q;
  logic [3:0][15:0]            dec_depth_q;
  logic [3:0]                  spill_valid_q;
  logic [3:0][QUEUE_WIDTH-1:0] spill_queue_q;
  logic [3:0][5:0]             spill_length_q;

  // RETURN CAPTURE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enq_valid_q <= '0;
      deq_valid_q <= '0;
      ecc_corrected_q <= '0;
      ecc_uncorrectable_q <= '0;
      ready_q <= '0;
    end
    else begin
      enq_valid_q <= rsp_enq_valid;
      deq_valid_q <= rsp_deq_valid;
      ecc_corrected_q <= rsp_ecc_corrected;
      ecc_uncorrectable_q <= rsp_ecc_uncorrectable;
      ready_q <= rsp_ready;
    end
  end

  always_ff @(posedge clk) begin
    enq_lane_q <= rsp_enq_lane;
    enq_action_q <= rsp_enq_action;
    enq_queue_q <= rsp_enq_queue;
    enq_length_q <= rsp_enq_length;
    enq_class_q <= rsp_enq_class;
    enq_depth_q <= rsp_enq_depth;
    deq_class_q <= rsp_deq_class;
    deq_length_q <= rsp_deq_length;
    deq_source_q <= rsp_deq_source;
    deq_short_q <= rsp_deq_short;
  end

  // ROUTING TO LANES
  // A lane issues at most one enqueue a cycle and the slice latency is
  // fixed, so no two slices return to one lane in the same cycle.
  always_comb begin
    route_valid = '0;
    route_action = '0;
    route_queue = '0;
    route_depth = '0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int slice = 0; slice < 4; slice++) begin
        if (enq_valid_q[slice] && enq_lane_q[slice] == 2'(lane)) begin
          route_valid[lane] = 1'b1;
          route_action[lane] = enq_action_q[slice];
          route_queue[lane] = {2'(slice), enq_queue_q[slice]};
          route_depth[lane] = enq_depth_q[slice];
        end
      end
    end
  end

  for (genvar slice = 0; slice < 4; slice++) begin : spill_select
    assign spill_now[slice] = enq_valid_q[slice] && enq_action_q[slice] == ACTION_SPILL;
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n || !pin_rst_n) begin
      dec_valid_q <= '0;
      spill_valid_q <= '0;
    end
    else begin
      dec_valid_q <= route_valid;
      spill_valid_q <= spill_now;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (route_valid[lane]) begin
        dec_action_q[lane] <= route_action[lane];
        dec_queue_q[lane] <= route_queue[lane];
        dec_depth_q[lane] <= route_depth[lane];
      end
    end
    for (int slice = 0; slice < 4; slice++) begin
      if (spill_now[slice]) begin
        spill_queue_q[slice] <= {2'(slice), enq_queue_q[slice]};
        spill_length_q[slice] <= enq_length_q[slice];
      end
    end
  end

  assign dec_valid = dec_valid_q;
  assign dec_action = dec_action_q;
  assign dec_queue = dec_queue_q;
  assign dec_depth = dec_depth_q;
  assign spill_valid = spill_valid_q;
  assign spill_queue = spill_queue_q;
  assign spill_length = spill_length_q;

  // TO POOLS, BUCKETS AND COUNTERS
  assign returned_enq_valid = enq_valid_q;
  assign returned_enq_action = enq_action_q;
  assign returned_enq_length = enq_length_q;
  assign returned_enq_class = enq_class_q;
  assign returned_deq_valid = deq_valid_q;
  assign returned_deq_class = deq_class_q;
  assign returned_deq_length = deq_length_q;
  assign returned_deq_source = deq_source_q;
  assign returned_deq_short = deq_short_q;
  assign returned_ecc_corrected = ecc_corrected_q;
  assign returned_ecc_uncorrectable = ecc_uncorrectable_q;
  assign slices_ready = &ready_q;

endmodule
