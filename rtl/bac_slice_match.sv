// Picks the newest of the three operations ahead that writes the same queue.
module bac_slice_match
  import bac_pkg::*;
(
  input  logic [SLICE_QUEUE_WIDTH-1:0]      queue,
  input  logic [2:0]                        ahead_enq_write,  // [0] is one cycle ahead
  input  logic [2:0][SLICE_QUEUE_WIDTH-1:0] ahead_enq_queue,
  input  logic [2:0]                        ahead_deq_write,
  input  logic [2:0][SLICE_QUEUE_WIDTH-1:0] ahead_deq_queue,
  output logic                              select_read,
  output logic [2:0]                        select_enq,
  output logic [2:0]                        select_deq
);

  logic [2:0] enq_hit;
  logic [2:0] deq_hit;
  logic [2:0] hit;
  logic [2:0] newest;

  for (genvar distance = 0; distance < 3; distance++) begin : g_distance
    assign enq_hit[distance] = ahead_enq_write[distance] && ahead_enq_queue[distance] == queue;
    assign deq_hit[distance] = ahead_deq_write[distance] && ahead_deq_queue[distance] == queue;
  end

  // NEWEST FIRST
  // Both lanes of one operation never write the same queue, because a merged
  // pair writes on the enqueue lane alone.
  assign hit = enq_hit | deq_hit;
  assign newest[0] = hit[0];
  assign newest[1] = hit[1] & ~hit[0];
  assign newest[2] = hit[2] & ~hit[1] & ~hit[0];

  assign select_enq = enq_hit & newest;
  assign select_deq = deq_hit & newest;
  assign select_read = ~|hit;

endmodule
