// Token and credit bucket that gives spill permission for one HBM channel.
module bac_top_bucket (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pin_rst_n,
  input  logic        credit_ready,
  input  logic        hbm_credit,
  input  logic [15:0] rate,
  input  logic [15:0] depth,
  input  logic        request_valid,
  input  logic [5:0]  request_length,
  output logic        spill_ok,
  input  logic        return_valid,
  input  logic [1:0]  return_action,
  input  logic [5:0]  return_length,
  output logic [23:0] tokens,
  output logic [15:0] credits
);

  import bac_pkg::*;

  localparam logic signed [25:0] TOKEN_MAXIMUM = 26'sd8388607;

  logic               pulse_q;
  logic signed [23:0] tokens_q;
  logic [15:0]        credits_q;
  logic [6:0]         granted_q;     // permission given, by cycle in flight
  logic               debit;
  logic               refund;
  logic [5:0]         refund_length;
  logic [16:0]        income_q;
  logic [6:0]         credit_income_q;

  logic signed [25:0] token_cap;
  logic signed [25:0] token_keep;
  logic signed [25:0] token_spend;
  logic               keep_over;
  logic               spend_over;
  logic signed [23:0] token_keep_capped;
  logic signed [23:0] token_spend_capped;
  logic [17:0]        credit_keep;
  logic [17:0]        credit_spend;
  logic [15:0]        credit_keep_capped;
  logic [15:0]        credit_spend_capped;

  // CREDIT PULSES
  // Pulses count only while spill_credit_ready is high, and not at the
  // first edge of a reset.
  always_ff @(posedge clk) begin
    if (!rst_n || !pin_rst_n)
      pulse_q <= 1'b0;
    else
      pulse_q <= hbm_credit && credit_ready;
  end

  // PERMISSION
  assign spill_ok = !tokens_q[23] && tokens_q != '0 && credits_q >= 16'(request_length);
  assign debit = request_valid && spill_ok;

  // REFUND
  // The slice latency is fixed, so the permission bit given in cycle 3 sits
  // in granted_q[6] when its decision is in the return registers.
  always_ff @(posedge clk) begin
    if (!rst_n)
      granted_q <= '0;
    else
      granted_q <= {granted_q[5:0], debit};
  end

  assign refund = return_valid && granted_q[6] && return_action != ACTION_SPILL;
  assign refund_length = refund ? return_length : 6'd0;

  // INCOME
  // Refill, refund and credit pulses are summed a cycle ahead, so that the
  // cycle of the permission holds one addition before the cap.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      income_q <= '0;
      credit_income_q <= '0;
    end
    else begin
      income_q <= 17'(rate) + (17'(refund_length) << 8);
      credit_income_q <= 7'(pulse_q) + 7'(refund_length);
    end
  end

  // TOKENS
  // The cap is also held to the largest 24-bit signed count, since
  // 256 * DEPTH can exceed it. Each over-cap test is the sign of its own
  // sum, formed beside the sum itself, so no compare follows an adder.
  assign token_cap = (26'(depth) << 8) > TOKEN_MAXIMUM ? TOKEN_MAXIMUM : 26'(depth) << 8;
  assign token_keep = {{2{tokens_q[23]}}, tokens_q} + 26'(income_q);
  assign token_spend = {{2{tokens_q[23]}}, tokens_q} + 26'(income_q) - (26'(request_length) << 8);
  assign keep_over = $signed(token_cap - {{2{tokens_q[23]}}, tokens_q} - 26'(income_q)) < 0;
  assign spend_over = $signed(token_cap - {{2{tokens_q[23]}}, tokens_q} - 26'(income_q) + (26'(request_length) << 8)) < 0;
  assign token_keep_capped = 24'(keep_over ? token_cap : token_keep);
  assign token_spend_capped = 24'(spend_over ? token_cap : token_spend);

  // CREDITS
  assign credit_keep = 18'(credits_q) + 18'(credit_income_q);
  assign credit_spend = 18'(credits_q) + 18'(credit_income_q) - 18'(request_length);
  assign credit_keep_capped = credit_keep > 18'd65535 ? 16'hFFFF : credit_keep[15:0];
  assign credit_spend_capped = credit_spend > 18'd65535 ? 16'hFFFF : credit_spend[15:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tokens_q <= '0;
      credits_q <= '0;
    end
    else if (debit) begin
      tokens_q <= token_spend_capped;
      credits_q <= credit_spend_capped;
    end
    else begin
      tokens_q <= token_keep_capped;
      credits_q <= credit_keep_capped;
    end
  end

  assign tokens = tokens_q;
  assign credits = credits_q;

endmodule
