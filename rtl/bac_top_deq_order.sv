// Age order of the eight dequeue entries, for same-queue ordering across lanes.
module bac_top_deq_order (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [3:0][1:0]       slot_valid,
  input  logic [3:0][1:0][11:0] slot_queue,
  input  logic [3:0][1:0]       slot_push,
  input  logic [3:0][1:0]       slot_pop,
  input  logic [3:0]            head_slot,
  output logic [3:0]            head_blocked
);

  logic [7:0]       valid;
  logic [7:0]       push;
  logic [7:0]       pop;
  logic [7:0][11:0] queue;
  logic [7:0][7:0]  older_q;      // [entry][other]: other was accepted first
  logic [7:0][7:0]  older_next;
  logic [7:0][7:0]  match;
  logic [7:0]       blocked;

  // ENTRIES
  // Entry 2*lane+slot. Within a lane the buffer keeps the order itself, so
  // only pairs from different lanes are tracked.
  for (genvar lane = 0; lane < 4; lane++) begin : lane_entries
    for (genvar slot = 0; slot < 2; slot++) begin : slot_entry
      assign valid[2*lane+slot] = slot_valid[lane][slot];
      assign push[2*lane+slot] = slot_push[lane][slot];
      assign pop[2*lane+slot] = slot_pop[lane][slot];
      assign queue[2*lane+slot] = slot_queue[lane][slot];
    end
  end

  // AGE MATRIX
  // Entries accepted in one cycle are ordered lower lane first.
  for (genvar entry = 0; entry < 8; entry++) begin : row
    for (genvar other = 0; other < 8; other++) begin : column
      if (entry / 2 != other / 2) begin : other_lane
        assign older_next[entry][other] = push[entry] ? (valid[other] && !pop[other]) || (push[other] && other / 2 < entry / 2) : !push[other] && older_q[entry][other];
        assign match[entry][other] = valid[other] && older_q[entry][other] && queue[other] == queue[entry];
      end
      else begin : same_lane
        assign older_next[entry][other] = 1'b0;
        assign match[entry][other] = 1'b0;
      end
    end

    assign blocked[entry] = |match[entry];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      older_q <= '0;
    else
      older_q <= older_next;
  end

  // BLOCKING
  for (genvar lane = 0; lane < 4; lane++) begin : lane_head
    assign head_blocked[lane] = blocked[2*lane+head_slot[lane]];
  end

endmodule
