// Two-entry buffer that takes the requests of one port lane.
module bac_top_lane #(
  parameter int WIDTH = 18
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  pin_rst_n,
  input  logic                  operational,
  input  logic                  in_valid,
  input  logic [WIDTH-1:0]      in_data,
  output logic                  in_ready,
  input  logic                  pop,
  output logic [1:0]            slot_valid,
  output logic [1:0][WIDTH-1:0] slot_data,
  output logic [1:0]            slot_push,
  output logic [1:0]            slot_pop,
  output logic                  head_slot,
  output logic                  head_valid,
  output logic [WIDTH-1:0]      head_data,
  output logic                  occupied_next
);

  logic [1:0]            valid_q;
  logic [1:0]            valid_next;
  logic [1:0][WIDTH-1:0] data_q;
  logic                  read_pointer_q;
  logic                  write_pointer_q;
  logic                  ready_q;
  logic                  push;

  // HANDSHAKE
  // The raw pin also blocks the capture, so that a transfer at the first
  // edge of a reset is ignored.
  assign push = in_valid & ready_q & pin_rst_n;
  assign in_ready = ready_q;

  assign slot_push[0] = push & !write_pointer_q;
  assign slot_push[1] = push & write_pointer_q;
  assign slot_pop[0] = pop & !read_pointer_q;
  assign slot_pop[1] = pop & read_pointer_q;

  // SLOT STATE
  always_comb begin
    valid_next = valid_q;
    if (pop)
      valid_next[read_pointer_q] = 1'b0;
    if (push)
      valid_next[write_pointer_q] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      read_pointer_q <= 1'b0;
      write_pointer_q <= 1'b0;
    end
    else begin
      valid_q <= valid_next;
      if (pop)
        read_pointer_q <= !read_pointer_q;
      if (push)
        write_pointer_q <= !write_pointer_q;
    end
  end

  // Ready promises one free slot in the next cycle, so a lane that issues
  // every cycle takes a request every cycle.
  always_ff @(posedge clk) begin
    if (!rst_n || !pin_rst_n)
      ready_q <= 1'b0;
    else
      ready_q <= operational && (valid_next != 2'b11);
  end

  // CAPTURE
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (slot_push[slot])
        data_q[slot] <= in_data;
    end
  end

  // OUTPUTS
  assign slot_valid = valid_q;
  assign slot_data = data_q;
  assign head_slot = read_pointer_q;
  assign head_valid = valid_q[read_pointer_q];
  assign head_data = data_q[read_pointer_q];

  // The clock enable takes a superset of the next occupancy, which leaves the
  // pop and the raw reset pin out of a path that starts late at the pins.
  assign occupied_next = |valid_q || in_valid;

endmodule
