// Shared widths, codes and the queue record layout.
package bac_pkg;

  // QUEUE RECORD
  localparam int ONCHIP_WIDTH = 16;
  localparam int HBM_WIDTH    = 20;
  localparam int TIME_WIDTH   = 16;
  localparam int CLASS_WIDTH  = 4;
  localparam int DATA_WIDTH   = 57;
  localparam int CHECK_WIDTH  = 7;
  localparam int WORD_WIDTH   = 64;

  typedef struct packed {
    logic [CLASS_WIDTH-1:0]  class_id;  // bits 56:53
    logic                    spill;     // bit 52
    logic [TIME_WIDTH-1:0]   head;      // bits 51:36
    logic [HBM_WIDTH-1:0]    hbm;       // bits 35:16
    logic [ONCHIP_WIDTH-1:0] onchip;    // bits 15:0
  } record_t;

  // DECISIONS
  localparam logic [1:0] ACTION_DROP   = 2'd0;
  localparam logic [1:0] ACTION_ONCHIP = 2'd1;
  localparam logic [1:0] ACTION_SPILL  = 2'd2;

  // REQUEST FIELDS
  localparam int QUEUE_WIDTH       = 12;
  localparam int SLICE_QUEUE_WIDTH = 10;
  localparam int LENGTH_WIDTH      = 6;
  localparam int THRESHOLD_WIDTH   = 12;
  localparam int EXP_WIDTH         = 4;
  localparam int POOL_WIDTH        = 20;
  localparam int NOW_WIDTH         = 32;

endpackage
