// Enqueue steering from the four ingress lanes to the slices.
module bac_top_enq_steer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       head_valid,
  input  logic [3:0][11:0] head_queue,
  input  logic [3:0][5:0]  head_length,
  input  logic [3:0]       slice_blocked,
  output logic [3:0]       pop,
  output logic [3:0][3:0]  grant,          // [slice][lane]
  output logic [3:0]       issue_valid,
  output logic [3:0][1:0]  issue_lane,
  output logic [3:0][9:0]  issue_queue,
  output logic [3:0][5:0]  issue_length
);

  logic [3:0][3:0] request;
  logic [3:0][9:0] head_slice_queue;

  // ARBITRATION PER SLICE
  for (genvar slice = 0; slice < 4; slice++) begin : slice_choice
    for (genvar lane = 0; lane < 4; lane++) begin : lane_request
      assign request[slice][lane] = head_valid[lane] && head_queue[lane][11:10] == 2'(slice) && !slice_blocked[slice];
    end

    bac_top_arbiter u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (request[slice]),
      .advance (issue_valid[slice]),
      .keep    (1'b0),
      .grant   (grant[slice])
    );

    assign issue_valid[slice] = |grant[slice];
  end

  // ISSUE
  for (genvar slice = 0; slice < 4; slice++) begin : slice_issue
    always_comb begin
      issue_lane[slice] = '0;
      issue_queue[slice] = '0;
      issue_length[slice] = '0;
      for (int lane = 0; lane < 4; lane++) begin
        if (grant[slice][lane]) begin
          issue_lane[slice] = 2'(lane);
          issue_queue[slice] = head_slice_queue[lane];
          issue_length[slice] = head_length[lane];
        end
      end
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : lane_pop
    assign head_slice_queue[lane] = head_queue[lane][9:0];
    assign pop[lane] = grant[0][lane] || grant[1][lane] || grant[2][lane] || grant[3][lane];
  end

endmodule
