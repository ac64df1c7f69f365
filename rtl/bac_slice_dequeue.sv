// New record for the dequeue lane, which also carries the age sweep.
module bac_slice_dequeue
  import bac_pkg::*;
(
  input  record_t                 record,
  input  logic                    sweep,
  input  logic                    source,
  input  logic [LENGTH_WIDTH-1:0] length,
  input  logic [TIME_WIDTH-1:0]   head_time,
  input  logic [TIME_WIDTH-1:0]   now,
  output record_t                 result,
  output logic [LENGTH_WIDTH-1:0] applied,
  output logic                    short
);

  logic [HBM_WIDTH-1:0]  occupancy;
  logic [HBM_WIDTH-1:0]  wanted;
  logic                  emptied;
  logic [HBM_WIDTH-1:0]  remaining;
  logic [TIME_WIDTH-1:0] age;
  logic                  stale;
  record_t               drained;
  record_t               swept;

  // DEQUEUE
  assign occupancy = source ? record.hbm : HBM_WIDTH'(record.onchip);
  assign wanted = HBM_WIDTH'(length);
  assign emptied = occupancy <= wanted;
  assign short = occupancy < wanted;
  assign applied = emptied ? occupancy[LENGTH_WIDTH-1:0] : length;
  assign remaining = emptied ? '0 : occupancy - wanted;

  always_comb begin
    drained = record;
    drained.head = head_time;
    if (source) begin
      drained.hbm = remaining;
      drained.spill = record.spill & ~emptied;
    end else begin
      drained.onchip = remaining[ONCHIP_WIDTH-1:0];
      drained.spill = record.spill & (record.hbm != '0);
    end
  end

  // AGE SWEEP
  // A head whose age has reached 2^15 moves up to now - 2^15, which keeps
  // a stored age from wrapping.
  assign age = now - record.head;
  assign stale = age[TIME_WIDTH-1] & ((record.onchip != '0) | (record.hbm != '0));

  always_comb begin
    swept = record;
    if (stale)
      swept.head = {~now[TIME_WIDTH-1], now[TIME_WIDTH-2:0]};
  end

  assign result = sweep ? swept : drained;

endmodule
