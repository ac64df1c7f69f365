// Configuration select, dynamic threshold and request register of one slice.
module bac_top_threshold #(
  parameter int NUM_CLASSES = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        sweep,
  input  logic                        enq_valid,
  input  logic [1:0]                  enq_lane,
  input  logic [9:0]                  enq_queue,
  input  logic [5:0]                  enq_length,
  input  logic                        deq_valid,
  input  logic [9:0]                  deq_queue,
  input  logic [5:0]                  deq_length,
  input  logic                        deq_source,
  input  logic [15:0]                 deq_head_time,
  input  logic [63:0]                 config_word,
  input  logic [NUM_CLASSES-1:0][19:0] class_free,
  input  logic [NUM_CLASSES-1:0][3:0] class_age_exponent,
  input  logic                        spill_ok,
  output logic                        selected_enq_valid,
  output logic [5:0]                  selected_enq_length,
  output logic                        steered_active,
  output logic                        selected_active,
  output logic                        req_enq_valid,
  output logic [1:0]                  req_enq_lane,
  output logic [9:0]                  req_enq_queue,
  output logic [5:0]                  req_enq_length,
  output logic [3:0]                  req_enq_class,
  output logic [11:0]                 req_enq_threshold,
  output logic                        req_enq_spill_ok,
  output logic [3:0]                  req_enq_age_exp,
  output logic                        req_deq_valid,
  output logic [9:0]                  req_deq_queue,
  output logic [5:0]                  req_deq_length,
  output logic                        req_deq_source,
  output logic [15:0]                 req_deq_head_time,
  output logic                        req_sweep
);

  // CYCLE 1 REGISTERS
  logic        steered_sweep_q;
  logic        steered_enq_valid_q;
  logic [1:0]  steered_enq_lane_q;
  logic [9:0]  steered_enq_queue_q;
  logic [5:0]  steered_enq_length_q;
  logic        steered_deq_valid_q;
  logic [9:0]  steered_deq_queue_q;
  logic [5:0]  steered_deq_length_q;
  logic        steered_deq_source_q;
  logic [15:0] steered_deq_head_time_q;

  // CYCLE 2 REGISTERS
  logic        selected_sweep_q;
  logic        selected_enq_valid_q;
  logic [1:0]  selected_enq_lane_q;
  logic [9:0]  selected_enq_queue_q;
  logic [5:0]  selected_enq_length_q;
  logic [3:0]  selected_class_q;
  logic [3:0]  selected_exponent_q;
  logic [19:0] selected_free_q;
  logic [3:0]  selected_age_q;
  logic        selected_deq_valid_q;
  logic [9:0]  selected_deq_queue_q;
  logic [5:0]  selected_deq_length_q;
  logic        selected_deq_source_q;
  logic [15:0] selected_deq_head_time_q;

  logic [7:0]  entry;
  logic [3:0]  entry_class;
  logic [3:0]  entry_exponent;
  logic [19:0] entry_free;
  logic [3:0]  entry_age;
  logic [19:0] scaled_free;
  logic [11:0] threshold;

  // STEERED
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      steered_sweep_q <= 1'b0;
      steered_enq_valid_q <= 1'b0;
      steered_deq_valid_q <= 1'b0;
    end
    else begin
      steered_sweep_q <= sweep;
      steered_enq_valid_q <= enq_valid;
      steered_deq_valid_q <= deq_valid;
    end
  end

  always_ff @(posedge clk) begin
    steered_enq_lane_q <= enq_lane;
    steered_enq_queue_q <= enq_queue;
    steered_enq_length_q <= enq_length;
    steered_deq_queue_q <= deq_queue;
    steered_deq_length_q <= deq_length;
    steered_deq_source_q <= deq_source;
    steered_deq_head_time_q <= deq_head_time;
  end

  // ENTRY AND CLASS SELECT
  assign entry = config_word[8*steered_enq_queue_q[2:0] +: 8];
  assign entry_class = entry[3:0];
  assign entry_exponent = entry[7:4];

  always_comb begin
    entry_free = '0;
    entry_age = '0;
    for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
      if (entry_class == 4'(class_index)) begin
        entry_free = class_free[class_index];
        entry_age = class_age_exponent[class_index];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      selected_sweep_q <= 1'b0;
      selected_enq_valid_q <= 1'b0;
      selected_deq_valid_q <= 1'b0;
    end
    else begin
      selected_sweep_q <= steered_sweep_q;
      selected_enq_valid_q <= steered_enq_valid_q;
      selected_deq_valid_q <= steered_deq_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    selected_enq_lane_q <= steered_enq_lane_q;
    selected_enq_queue_q <= steered_enq_queue_q;
    selected_enq_length_q <= steered_enq_length_q;
    selected_class_q <= entry_class;
    selected_exponent_q <= entry_exponent;
    selected_free_q <= entry_free;
    selected_age_q <= entry_age;
    selected_deq_queue_q <= steered_deq_queue_q;
    selected_deq_length_q <= steered_deq_length_q;
    selected_deq_source_q <= steered_deq_source_q;
    selected_deq_head_time_q <= steered_deq_head_time_q;
  end

  // THRESHOLD
  // T = min(4095, F >> (E + 1)) in 16-cell units.
  assign scaled_free = selected_free_q >> (5'(selected_exponent_q) + 5'd1);
  assign threshold = (scaled_free > 20'd4095) ? 12'hFFF : scaled_free[11:0];

  // REQUEST REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_sweep <= 1'b0;
      req_enq_valid <= 1'b0;
      req_deq_valid <= 1'b0;
    end
    else begin
      req_sweep <= selected_sweep_q;
      req_enq_valid <= selected_enq_valid_q;
      req_deq_valid <= selected_deq_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    req_enq_lane <= selected_enq_lane_q;
    req_enq_queue <= selected_enq_queue_q;
    req_enq_length <= selected_enq_length_q;
    req_enq_class <= selected_class_q;
    req_enq_threshold <= threshold;
    req_enq_spill_ok <= spill_ok && selected_enq_valid_q;
    req_enq_age_exp <= selected_age_q;
    req_deq_queue <= selected_deq_queue_q;
    req_deq_length <= selected_deq_length_q;
    req_deq_source <= selected_deq_source_q;
    req_deq_head_time <= selected_deq_head_time_q;
  end

  // ACTIVITY
  assign selected_enq_valid = selected_enq_valid_q;
  assign selected_enq_length = selected_enq_length_q;
  assign steered_active = steered_sweep_q || steered_enq_valid_q || steered_deq_valid_q;
  assign selected_active = selected_sweep_q || selected_enq_valid_q || selected_deq_valid_q;

endmodule
