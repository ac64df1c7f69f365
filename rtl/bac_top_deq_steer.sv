// Dequeue steering from the four egress lanes to the slices, with the bank hold.
module bac_top_deq_steer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       head_valid,
  input  logic [3:0][11:0] head_queue,
  input  logic [3:0][5:0]  head_length,
  input  logic [3:0]       head_source,
  input  logic [3:0][15:0] head_time,
  input  logic [3:0]       head_blocked,
  input  logic             stopped,
  input  logic [3:0][3:0]  enq_grant,       // [slice][lane]
  input  logic [3:0][11:0] enq_head_queue,
  output logic [3:0]       pop,
  output logic [3:0]       issue_valid,
  output logic [3:0][9:0]  issue_queue,
  output logic [3:0][5:0]  issue_length,
  output logic [3:0]       issue_source,
  output logic [3:0][15:0] issue_head_time,
  output logic [3:0]       hold_enqueue
);

  logic [3:0][3:0] request;
  logic [3:0][3:0] candidate;       // [slice][lane]
  logic [3:0][3:0] bank_clash;      // [enqueue lane][dequeue lane]
  logic [3:0][15:0] clash_hit;
  logic [3:0][3:0] issued_lane;     // [slice][lane]
  logic [3:0][9:0] head_slice_queue;
  logic [3:0]      conflict;
  logic [3:0]      held;
  logic [3:0]      hold_q;

  // BANK CLASH
  // Same bank, different queue. The slices are equal whenever both grants
  // point at one slice.
  for (genvar enq_lane = 0; enq_lane < 4; enq_lane++) begin : enq_pair
    for (genvar deq_lane = 0; deq_lane < 4; deq_lane++) begin : deq_pair
      assign bank_clash[enq_lane][deq_lane] = enq_head_queue[enq_lane][2:0] == head_queue[deq_lane][2:0] && enq_head_queue[enq_lane][9:0] != head_queue[deq_lane][9:0];
    end
  end

  // ARBITRATION PER SLICE
  for (genvar slice = 0; slice < 4; slice++) begin : slice_choice
    for (genvar lane = 0; lane < 4; lane++) begin : lane_request
      assign request[slice][lane] = head_valid[lane] && head_queue[lane][11:10] == 2'(slice) && !head_blocked[lane] && !stopped;
    end

    bac_top_arbiter u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (request[slice]),
      .advance (issue_valid[slice]),
      .keep    (held[slice]),
      .grant   (candidate[slice])
    );

    for (genvar enq_lane = 0; enq_lane < 4; enq_lane++) begin : enq_pair
      for (genvar deq_lane = 0; deq_lane < 4; deq_lane++) begin : deq_pair
        assign clash_hit[slice][4*enq_lane+deq_lane] = enq_grant[slice][enq_lane] && candidate[slice][deq_lane] && bank_clash[enq_lane][deq_lane];
      end
    end

    assign conflict[slice] = |clash_hit[slice];

    assign held[slice] = |candidate[slice] && conflict[slice];
    assign issue_valid[slice] = |candidate[slice] && !conflict[slice];
  end

  // HOLD
  // A held dequeue keeps first place, and the slice takes no enqueue until
  // it has issued, so it is held at most once.
  always_ff @(posedge clk) begin
    if (!rst_n)
      hold_q <= '0;
    else
      hold_q <= (hold_q | held) & ~issue_valid;
  end

  assign hold_enqueue = hold_q;

  // ISSUE
  for (genvar slice = 0; slice < 4; slice++) begin : slice_issue
    assign issued_lane[slice] = issue_valid[slice] ? candidate[slice] : 4'b0000;

    always_comb begin
      issue_queue[slice] = '0;
      issue_length[slice] = '0;
      issue_source[slice] = '0;
      issue_head_time[slice] = '0;
      for (int lane = 0; lane < 4; lane++) begin
        if (issued_lane[slice][lane]) begin
          issue_queue[slice] = head_slice_queue[lane];
          issue_length[slice] = head_length[lane];
          issue_source[slice] = head_source[lane];
          issue_head_time[slice] = head_time[lane];
        end
      end
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : lane_pop
    assign head_slice_queue[lane] = head_queue[lane][9:0];
    assign pop[lane] = issued_lane[0][lane] || issued_lane[1][lane] || issued_lane[2][lane] || issued_lane[3][lane];
  end

endmodule
