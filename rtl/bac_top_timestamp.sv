// Tick prescaler, the now count, dec_time and the sweep slots.
module bac_top_timestamp
  import bac_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 operational,
  input  logic [3:0]           tick_shift,
  output logic [NOW_WIDTH-1:0] now,
  output logic [TIME_WIDTH-1:0] slice_now [4],
  output logic [NOW_WIDTH-1:0] dec_time,
  output logic                 sweep_slot,
  output logic                 sweep_next
);

  logic [14:0]          prescale_q;
  logic [14:0]          tick_mask;
  logic                 tick;
  logic [3:0]           ahead_q;          // now three cycles ahead, low bits
  logic [9:0]           tick_delay_q;
  logic [NOW_WIDTH-1:0] now_q;
  (* keep *) logic [TIME_WIDTH-1:0] slice_now_q [4];  // low bits of now, one counter a slice
  logic [NOW_WIDTH-1:0] dec_time_q;
  logic                 sweep_q;

  // PRESCALER
  assign tick_mask = 15'((16'd1 << tick_shift) - 16'd1);
  assign tick = (prescale_q & tick_mask) == tick_mask;

  always_ff @(posedge clk) begin
    if (!rst_n)
      prescale_q <= '0;
    else
      prescale_q <= prescale_q + 15'd1;
  end

  // SWEEP SLOTS
  // The steering decides three cycles before the slice pins, so the slot is
  // found on a count that runs three cycles ahead of now.
  assign sweep_next = operational && tick && ahead_q == 4'hF;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead_q <= '0;
      sweep_q <= 1'b0;
    end
    else begin
      ahead_q <= ahead_q + 4'(tick);
      sweep_q <= sweep_next;
    end
  end

  // NOW AND DEC_TIME
  // now follows the ahead count by three cycles, and dec_time follows now by
  // the seven cycles from the slice pins to the decision pins.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_delay_q <= '0;
      now_q <= '0;
      dec_time_q <= '0;
    end
    else begin
      tick_delay_q <= {tick_delay_q[8:0], tick};
      now_q <= now_q + NOW_WIDTH'(tick_delay_q[2]);
      dec_time_q <= dec_time_q + NOW_WIDTH'(tick_delay_q[9]);
    end
  end

  // SLICE COPIES
  // Each slice takes the low bits of now from a counter of its own, placed
  // beside it, so that no request bit drives all four slice columns.
  always_ff @(posedge clk) begin
    if (!rst_n)
      for (int slice = 0; slice < 4; slice++)
        slice_now_q[slice] <= '0;
    else
      for (int slice = 0; slice < 4; slice++)
        slice_now_q[slice] <= slice_now_q[slice] + TIME_WIDTH'(tick_delay_q[2]);
  end

  assign now = now_q;
  assign slice_now = slice_now_q;
  assign dec_time = dec_time_q;
  assign sweep_slot = sweep_q;

endmodule
