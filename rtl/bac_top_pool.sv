// Shared and per-class pool counters with the free space for the thresholds.
module bac_top_pool
  import bac_pkg::*;
#(
  parameter int NUM_CLASSES = 8
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic [3:0]                             enq_valid,
  input  logic [3:0][1:0]                        enq_action,
  input  logic [3:0][3:0]                        enq_class,
  input  logic [3:0][5:0]                        enq_length,
  input  logic [3:0]                             deq_valid,
  input  logic [3:0]                             deq_source,
  input  logic [3:0][3:0]                        deq_class,
  input  logic [3:0][5:0]                        deq_length,
  input  logic [POOL_WIDTH-1:0]                  shared_limit,
  input  logic [NUM_CLASSES-1:0][POOL_WIDTH-1:0] class_limit,
  output logic [POOL_WIDTH-1:0]                  shared_used,
  output logic [NUM_CLASSES-1:0][POOL_WIDTH-1:0] class_used,
  output logic [NUM_CLASSES-1:0][POOL_WIDTH-1:0] class_free
);

  localparam int ROOM_WIDTH = POOL_WIDTH + 2;   // signed limit - used - add + subtract

  logic [3:0]                             stored;
  logic [3:0]                             released;
  logic [7:0]                             shared_add;
  logic [7:0]                             shared_subtract;
  logic [NUM_CLASSES-1:0][7:0]            class_add;
  logic [NUM_CLASSES-1:0][7:0]            class_subtract;

  logic [7:0]                             shared_add_q;
  logic [7:0]                             shared_subtract_q;
  logic [NUM_CLASSES-1:0][7:0]            class_add_q;
  logic [NUM_CLASSES-1:0][7:0]            class_subtract_q;
  logic [POOL_WIDTH-1:0]                  shared_used_q;
  logic [NUM_CLASSES-1:0][POOL_WIDTH-1:0] class_used_q;
  logic [NUM_CLASSES-1:0][POOL_WIDTH-1:0] class_free_q;

  logic [ROOM_WIDTH-1:0]                  shared_difference;
  logic [NUM_CLASSES-1:0][ROOM_WIDTH-1:0] class_difference;
  logic [POOL_WIDTH-1:0]                  shared_room;
  logic [NUM_CLASSES-1:0][POOL_WIDTH-1:0] class_room;
  logic [POOL_WIDTH-1:0]                  shared_room_q;
  logic [NUM_CLASSES-1:0][POOL_WIDTH-1:0] class_room_q;

  // DELTAS
  for (genvar slice = 0; slice < 4; slice++) begin : slice_delta
    assign stored[slice] = enq_valid[slice] && enq_action[slice] == ACTION_ONCHIP;
    assign released[slice] = deq_valid[slice] && !deq_source[slice];
  end

  always_comb begin
    shared_add = '0;
    shared_subtract = '0;
    class_add = '0;
    class_subtract = '0;
    for (int slice = 0; slice < 4; slice++) begin
      if (stored[slice])
        shared_add = shared_add + 8'(enq_length[slice]);
      if (released[slice])
        shared_subtract = shared_subtract + 8'(deq_length[slice]);
      for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
        if (stored[slice] && enq_class[slice] == 4'(class_index))
          class_add[class_index] = class_add[class_index] + 8'(enq_length[slice]);
        if (released[slice] && deq_class[slice] == 4'(class_index))
          class_subtract[class_index] = class_subtract[class_index] + 8'(deq_length[slice]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shared_add_q <= '0;
      shared_subtract_q <= '0;
      class_add_q <= '0;
      class_subtract_q <= '0;
    end
    else begin
      shared_add_q <= shared_add;
      shared_subtract_q <= shared_subtract;
      class_add_q <= class_add;
      class_subtract_q <= class_subtract;
    end
  end

  // USED COUNTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shared_used_q <= '0;
      class_used_q <= '0;
    end
    else begin
      shared_used_q <= shared_used_q + POOL_WIDTH'(shared_add_q) - POOL_WIDTH'(shared_subtract_q);
      for (int class_index = 0; class_index < NUM_CLASSES; class_index++)
        class_used_q[class_index] <= class_used_q[class_index] + POOL_WIDTH'(class_add_q[class_index]) - POOL_WIDTH'(class_subtract_q[class_index]);
    end
  end

  // FREE SPACE
  // Room is formed beside the used count, from the same deltas, as one
  // four-operand sum per pool. The smaller of shared and class room follows
  // a cycle later. This keeps one carry chain per stage and the loop from a
  // threshold to the free space that includes its decision at ten cycles.
  assign shared_difference = {2'b00, shared_limit} - {2'b00, shared_used_q} - ROOM_WIDTH'(shared_add_q) + ROOM_WIDTH'(shared_subtract_q);
  assign shared_room = shared_difference[ROOM_WIDTH-1] ? '0 : shared_difference[POOL_WIDTH] ? '1 : shared_difference[POOL_WIDTH-1:0];

  for (genvar class_index = 0; class_index < NUM_CLASSES; class_index++) begin : class_space
    assign class_difference[class_index] = {2'b00, class_limit[class_index]} - {2'b00, class_used_q[class_index]} - ROOM_WIDTH'(class_add_q[class_index]) + ROOM_WIDTH'(class_subtract_q[class_index]);
    assign class_room[class_index] = class_difference[class_index][ROOM_WIDTH-1] ? '0 : class_difference[class_index][POOL_WIDTH] ? '1 : class_difference[class_index][POOL_WIDTH-1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shared_room_q <= '0;
      class_room_q <= '0;
      class_free_q <= '0;
    end
    else begin
      shared_room_q <= shared_room;
      for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
        class_room_q[class_index] <= class_room[class_index];
        class_free_q[class_index] <= class_room_q[class_index] < shared_room_q ? class_room_q[class_index] : shared_room_q;
      end
    end
  end

  assign shared_used = shared_used_q;
  assign class_used = class_used_q;
  assign class_free = class_free_q;

endmodule
