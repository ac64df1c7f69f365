`timescale 1ns/1ps
module reset_entry_tb;

  localparam int RESET_CYCLES = 16;   // the specification's shortest reset
  localparam int INIT_LOW     = 128;  // cycles after the last reset edge with every ready still low
  localparam int INIT_LIMIT   = 140;
  localparam int MOST_REPORTS = 10;

  // CLOCK
  logic clk = 1'b0;
  always #0.4445 clk = ~clk;

  // DUT
  logic        rst_n;
  logic [3:0]  enq_valid;
  logic [47:0] enq_queue;
  logic [23:0] enq_length;
  logic [3:0]  enq_ready;
  logic [3:0]  dec_valid;
  logic [7:0]  dec_action;
  logic [47:0] dec_queue;
  logic [63:0] dec_depth;
  logic [31:0] dec_time;
  logic [3:0]  deq_valid;
  logic [47:0] deq_queue;
  logic [23:0] deq_length;
  logic [3:0]  deq_source;
  logic [63:0] deq_head_time;
  logic [3:0]  deq_ready;
  logic [3:0]  hbm_credit;
  logic [3:0]  spill_valid;
  logic [47:0] spill_queue;
  logic [23:0] spill_length;
  logic        spill_credit_ready;
  logic        reg_req;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_enable;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  bac_top dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .enq_valid          (enq_valid),
    .enq_queue          (enq_queue),
    .enq_length         (enq_length),
    .enq_ready          (enq_ready),
    .dec_valid          (dec_valid),
    .dec_action         (dec_action),
    .dec_queue          (dec_queue),
    .dec_depth          (dec_depth),
    .dec_time           (dec_time),
    .deq_valid          (deq_valid),
    .deq_queue          (deq_queue),
    .deq_length         (deq_length),
    .deq_source         (deq_source),
    .deq_head_time      (deq_head_time),
    .deq_ready          (deq_ready),
    .hbm_credit         (hbm_credit),
    .spill_valid        (spill_valid),
    .spill_queue        (spill_queue),
    .spill_length       (spill_length),
    .spill_credit_ready (spill_credit_ready),
    .reg_req            (reg_req),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .scan_enable        (scan_enable),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // START STATE
  // As after power-up or scan shift: every clock gate closed, and the
  // decision, spill and acknowledge flops set. Every other flop starts
  // unknown.
  initial begin
    dut.u_clocking.slice_enable_q = '0;
    dut.u_clocking.pipe_enable_q = 1'b0;
    dut.u_clocking.return_enable_q = 1'b0;
    dut.u_clocking.pool_enable_q = 1'b0;
    dut.u_clocking.register_enable_q = 1'b0;
    dut.u_return.dec_valid_q = '1;
    dut.u_return.spill_valid_q = '1;
    dut.u_registers.ack_q = 1'b1;
  end

  // WATCH
  // Cycle t ends with edge t, and rst_n is low from edge 1 to edge 16, so
  // the outputs of cycles 2 to 17 are those of reset. The readies, valids
  // and spill_credit_ready stay low through initialization, reg_ack only
  // through reset.
  int edges = 0;
  int cycle;
  int wrong = 0;
  int ready_cycle = 0;
  string first_fault = "";

  function automatic void expect_low(string name, logic [3:0] value);
    string fault;
    if (value === '0)
      return;
    wrong++;
    fault = $sformatf("%s is %b in cycle %0d", name, value, cycle);
    if (first_fault == "")
      first_fault = fault;
    if (wrong <= MOST_REPORTS)
      $display("WRONG %s", fault);
  endfunction

  always @(posedge clk)
    edges++;

  always @(negedge clk) begin
    cycle = edges + 1;
    if (cycle >= 2 && cycle <= RESET_CYCLES + INIT_LOW) begin
      expect_low("enq_ready", enq_ready);
      expect_low("deq_ready", deq_ready);
      expect_low("dec_valid", dec_valid);
      expect_low("spill_valid", spill_valid);
      expect_low("spill_credit_ready", 4'(spill_credit_ready));
    end
    if (cycle >= 2 && cycle <= RESET_CYCLES + 1)
      expect_low("reg_ack", 4'(reg_ack));
    if (ready_cycle == 0 && enq_ready === 4'hf && deq_ready === 4'hf && spill_credit_ready === 1'b1)
      ready_cycle = cycle;
  end

  // STIMULUS
  // No requests. Data inputs stay X.
  initial begin
    rst_n = 1'b0;
    enq_valid = '0;
    enq_queue = 'x;
    enq_length = 'x;
    deq_valid = '0;
    deq_queue = 'x;
    deq_length = 'x;
    deq_source = 'x;
    deq_head_time = 'x;
    hbm_credit = '0;
    reg_req = 1'b0;
    reg_write = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
    scan_enable = 1'b0;
    scan_in = '0;

    // RESET FROM EDGE 1
    repeat (RESET_CYCLES) @(posedge clk);
    #0.1;
    rst_n = 1'b1;

    // INITIALIZATION
    while (ready_cycle == 0 && edges < RESET_CYCLES + INIT_LIMIT)
      @(posedge clk);
    @(negedge clk);

    // RESULT
    if (wrong != 0)
      $display("FAIL reset_entry: %s (%0d wrong in all)", first_fault, wrong);
    else if (ready_cycle == 0)
      $display("FAIL reset_entry: enq_ready %b deq_ready %b spill_credit_ready %b in cycle %0d, %0d cycles after reset",
               enq_ready, deq_ready, spill_credit_ready, cycle, cycle - RESET_CYCLES - 1);
    else
      $display("PASS reset_entry: every ready and valid low in cycles 2 to %0d and reg_ack in cycles 2 to %0d, ready in cycle %0d",
               RESET_CYCLES + INIT_LOW, RESET_CYCLES + 1, ready_cycle);
    $finish;
  end

endmodule
