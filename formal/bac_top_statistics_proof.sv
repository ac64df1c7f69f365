// Write priority, saturation and reset of the three error counters.
module bac_top_statistics_proof (
  input logic            clk,
  input logic            rst_n,
  input logic [3:0]      enq_valid,
  input logic [3:0][1:0] enq_action,
  input logic [3:0][3:0] enq_class,
  input logic [3:0]      deq_valid,
  input logic [3:0]      deq_short,
  input logic [3:0]      ecc_corrected,
  input logic [3:0]      ecc_uncorrectable,
  input logic [2:0]      count_write,
  input logic [31:0]     count_data
);

  logic [2:0][31:0] count;    // corrected, uncorrectable, dequeue errors
  logic [2:0][2:0]  events;
  logic [2:0][2:0]  pending;
  logic [1:0]       edges = '0;

  bac_top_statistics statistics (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .enq_valid               (enq_valid),
    .enq_action              (enq_action),
    .enq_class               (enq_class),
    .deq_valid               (deq_valid),
    .deq_short               (deq_short),
    .ecc_corrected           (ecc_corrected),
    .ecc_uncorrectable       (ecc_uncorrectable),
    .count_write             (count_write),
    .count_data              (count_data),
    .class_drops             (),
    .class_spills            (),
    .ecc_corrected_count     (count[0]),
    .ecc_uncorrectable_count (count[1]),
    .deq_error_count         (count[2])
  );

  function automatic logic [31:0] saturated_sum(input logic [31:0] value, input logic [2:0] increment);
    logic [32:0] sum;
    sum = 33'(value) + 33'(increment);
    return sum > 33'hFFFFFFFF ? 32'hFFFFFFFF : sum[31:0];
  endfunction

  // EVENTS AT THE PORTS
  always_comb begin
    events = '0;
    for (int slice = 0; slice < 4; slice++) begin
      events[0] += 3'(ecc_corrected[slice]);
      events[1] += 3'(ecc_uncorrectable[slice]);
      events[2] += 3'(deq_valid[slice] && deq_short[slice]);
    end
  end

  // The module counts the events sampled at one edge at the next, and a reset
  // edge drops them. The properties wait for two edges, so that this copy and
  // every $past value come from edges that were seen, whatever the start state.
  always_ff @(posedge clk) begin
    pending <= rst_n ? events : '0;
    if (edges != 2'd2)
      edges <= edges + 2'd1;
  end

  // PROPERTIES
  // Each cover shows that its branch is reached with the case it names.
  for (genvar counter = 0; counter < 3; counter++) begin : error_counter
    always_ff @(posedge clk) begin
      if (edges == 2'd2) begin
        if (!$past(rst_n)) begin
          reset_clears: assert (count[counter] == '0);
          reset_over_write: cover ($past(count_write[counter]));
        end
        else if ($past(count_write[counter])) begin
          write_wins: assert (count[counter] == $past(count_data));
          write_over_events: cover ($past(pending[counter]) == 3'd4);
        end
        else begin
          events_saturate: assert (count[counter] == saturated_sum($past(count[counter]), $past(pending[counter])));
          carry_out: cover (33'($past(count[counter])) + 33'($past(pending[counter])) > 33'hFFFFFFFF);
        end
      end
    end
  end

endmodule
