`timescale 1ns/1ps
module four_state_tb;

  localparam int RESET_CYCLES = 16;   // the specification's shortest reset
  localparam int WATCH_CYCLES = 400;
  localparam int READY_LIMIT  = 140;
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

  // WATCH
  // Sampling starts after the last edge with rst_n low, by which the reset
  // has reached every register.
  logic [17:0] controls;
  bit          watching = 1'b0;
  int          cycle = 0;
  int          unknown = 0;
  int          decisions = 0;

  assign controls = {enq_ready, deq_ready, dec_valid, spill_valid, spill_credit_ready, reg_ack};

  always @(negedge clk) begin
    if (watching) begin
      cycle++;
      if ($isunknown(controls)) begin
        unknown++;
        if (unknown <= MOST_REPORTS)
          $display("UNKNOWN cycle %0d: enq_ready %b deq_ready %b dec_valid %b spill_valid %b spill_credit_ready %b reg_ack %b",
                   cycle, enq_ready, deq_ready, dec_valid, spill_valid, spill_credit_ready, reg_ack);
      end
      for (int lane = 0; lane < 4; lane++)
        decisions += dec_valid[lane] === 1'b1;
      if (cycle > 2 * WATCH_CYCLES) begin
        $display("FAIL four_state: no end after %0d cycles, a register access was never acknowledged", cycle);
        $finish;
      end
    end
  end

  // STIMULUS
  // Data inputs stay X whenever their valid or request is low.
  task automatic idle_inputs();
    enq_valid = '0;
    enq_queue = 'x;
    enq_length = 'x;
    deq_valid = '0;
    deq_queue = 'x;
    deq_length = 'x;
    deq_source = 'x;
    deq_head_time = 'x;
    reg_req = 1'b0;
    reg_write = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
  endtask

  task automatic register_read(logic [11:0] address);
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = address;
    do @(posedge clk); while (reg_ack !== 1'b1);
    #0.1;
    idle_inputs();
  endtask

  initial begin
    int waited;
    idle_inputs();
    hbm_credit = '0;
    scan_enable = 1'b0;
    scan_in = '0;

    // RESET
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    watching = 1'b1;

    // INITIALIZATION
    repeat (4) @(posedge clk);
    #0.1;
    register_read(12'h008);
    waited = 0;
    while (enq_ready !== 4'hf && waited < READY_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    #0.1;

    // TRAFFIC
    for (int lane = 0; lane < 4; lane++) begin
      enq_queue[12*lane +: 12] = 12'(lane * 1030 + 5);
      enq_length[6*lane +: 6] = 6'(lane + 1);
      deq_queue[12*lane +: 12] = 12'(lane * 1030 + 9);
      deq_length[6*lane +: 6] = 6'd1;
      deq_source[lane] = 1'b0;
      deq_head_time[16*lane +: 16] = '0;
    end
    enq_valid = 4'hf;
    deq_valid = 4'hf;
    hbm_credit = 4'hf;
    @(posedge clk);
    #0.1;
    idle_inputs();
    hbm_credit = '0;
    register_read(12'h000);

    // RESULT
    while (cycle < WATCH_CYCLES)
      @(posedge clk);
    if (enq_ready !== 4'hf || deq_ready !== 4'hf)
      $display("FAIL four_state: enq_ready %b and deq_ready %b at cycle %0d", enq_ready, deq_ready, cycle);
    else if (decisions != 4)
      $display("FAIL four_state: %0d decisions for 4 enqueues", decisions);
    else if (unknown != 0)
      $display("FAIL four_state: a control output was unknown in %0d of %0d cycles", unknown, cycle);
    else
      $display("PASS four_state: every control output known in %0d cycles from the last reset edge", cycle);
    $finish;
  end

endmodule
