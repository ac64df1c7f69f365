// Reset registers, readiness and the enables of every clock gate.
module bac_top_clocking (
  input  logic       clk,
  input  logic       pin_rst_n,
  input  logic       park_enable,
  input  logic       config_init_done,
  input  logic       slices_ready,
  input  logic       lanes_occupied_next,
  input  logic       issue_now,
  input  logic       steered_active,
  input  logic [3:0] selected_active,
  input  logic       sweep_next,
  input  logic       register_seen,
  input  logic       register_busy,
  input  logic       register_config,
  output logic       core_rst_n,
  output logic [3:0] slice_rst_n,
  output logic       operational,
  output logic       spill_credit_ready,
  output logic [3:0] slice_enable,
  output logic       pipe_enable,
  output logic       return_enable,
  output logic       pool_enable,
  output logic       register_enable
);

  logic       core_rst_n_q;
  logic [3:0] slice_rst_n_q;
  logic       operational_q;
  logic       spill_credit_ready_q;
  logic       ready_next;
  logic       open_all;
  logic [7:0] flight_q;           // bit j: a request was on the slice pins j cycles ago
  logic [3:0][2:0] slice_count_q;
  logic [3:0] slice_enable_q;
  logic       pipe_enable_q;
  logic       return_enable_q;
  logic       pool_enable_q;
  logic       register_enable_q;

  // RESET
  always_ff @(posedge clk) begin
    core_rst_n_q <= pin_rst_n;
  end

  // Each slice gets its own copy, to be placed near it. The keep attribute
  // stops synthesis from merging the four flops.
  for (genvar slice = 0; slice < 4; slice++) begin : slice_reset
    (* keep *)
    always_ff @(posedge clk) begin
      slice_rst_n_q[slice] <= core_rst_n_q;
    end
  end

  assign core_rst_n = core_rst_n_q;
  assign slice_rst_n = slice_rst_n_q;

  // READINESS
  assign ready_next = pin_rst_n && core_rst_n_q && config_init_done && slices_ready;

  always_ff @(posedge clk) begin
    operational_q <= ready_next;
    spill_credit_ready_q <= ready_next;
  end

  assign operational = operational_q;
  assign spill_credit_ready = spill_credit_ready_q;

  // REQUESTS IN FLIGHT
  always_ff @(posedge clk) begin
    if (!core_rst_n_q)
      flight_q <= '0;
    else
      flight_q <= {flight_q[6:0], |selected_active};
  end

  // GATE ENABLES
  // Every gate is open in reset, in initialization and while parking is off.
  assign open_all = !core_rst_n_q || !operational_q || !park_enable;

  // A slice request on the pins in cycle 4 needs the slice clock from edge 4
  // to edge 9, when the return valids fall. Two more edges let the slice's
  // forwarding registers empty before its clock stops.
  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      if (!core_rst_n_q)
        slice_count_q[slice] <= '0;
      else if (selected_active[slice])
        slice_count_q[slice] <= 3'd7;
      else if (slice_count_q[slice] != '0)
        slice_count_q[slice] <= slice_count_q[slice] - 3'd1;
      slice_enable_q[slice] <= open_all || selected_active[slice] || slice_count_q[slice] != '0;
    end
  end

  // The pipeline registers load at edges 1 to 3 and empty at edge 4.
  always_ff @(posedge clk) begin
    pipe_enable_q <= open_all || lanes_occupied_next || issue_now || steered_active || |selected_active || sweep_next || register_config;
  end

  // Returns arrive at edge 9, the outputs load at edge 10 and fall at edge 11.
  always_ff @(posedge clk) begin
    return_enable_q <= open_all || flight_q[4] || flight_q[5] || flight_q[6];
  end

  // Pool deltas and counter events load at edge 10, counts and room at 11,
  // free space at 12. A register access keeps the pool clock running so that
  // a new limit reaches the free space.
  always_ff @(posedge clk) begin
    pool_enable_q <= open_all || flight_q[5] || flight_q[6] || flight_q[7] || register_busy;
  end

  always_ff @(posedge clk) begin
    register_enable_q <= open_all || register_seen || register_busy;
  end

  assign slice_enable = slice_enable_q;
  assign pipe_enable = pipe_enable_q;
  assign return_enable = return_enable_q;
  assign pool_enable = pool_enable_q;
  assign register_enable = register_enable_q;

endmodule
