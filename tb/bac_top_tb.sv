module bac_top_tb;
  import bac_model_pkg::*;

  // HEAD TIME MODES OF A DEQUEUE
  localparam int HEAD_GIVEN  = 0;   // the low 16 bits given
  localparam int HEAD_NOW    = 1;   // dec_time of the cycle
  localparam int HEAD_BEFORE = 2;   // dec_time less the value given
  localparam int HEAD_EGRESS = 3;   // the next stored packet, as the egress scheduler sends it

  localparam int MOST_ERRORS = 25;

  // CLOCK
  real period_ns;
  logic clk;

  initial begin
    period_ns = 0.889;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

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

  // STIMULUS TYPES
  typedef struct {
    int     queue;
    int     length;
    longint not_before;
    bit     timed;
  } enq_item_t;

  typedef struct {
    int     queue;
    int     length;
    bit     source;
    int     head_mode;
    longint head_value;
    longint not_before;
  } deq_item_t;

  typedef struct {
    bit     write;
    int     addr;
    longint data;
    int     id;
  } reg_op_t;

  typedef struct {
    int     length;
    bit     source;
    longint stamp;
  } packet_t;

  typedef struct {
    int     addr;
    longint start;
    longint ack;
    logic [31:0] value;
  } read_t;

  // BENCH STATE
  bac_model model;
  string    test_name;
  int       seed;
  longint   cycle;
  int       errors;
  longint   watchdog_limit;
  bit       finished;

  // reset
  int       reset_cycles_left;
  bit       in_reset;
  longint   reset_first;
  longint   reset_last;
  bit       initialized;
  longint   initialized_at;
  bit [3:0] rose_enq;
  bit [3:0] rose_deq;
  bit       rose_credit;
  longint   last_dec_time;
  bit       dec_time_known;
  longint   last_tick_cycle;
  longint   tick_stable_from;

  // enqueue lanes
  enq_item_t enq_plan[4][$];
  bit        enq_showing[4];
  enq_item_t enq_shown[4];
  bit        timed_flags[4][$];
  int        enq_pending[NUM_QUEUES];
  int        enq_open[NUM_QUEUES];
  longint    last_enq[NUM_QUEUES];

  // dequeue lanes
  deq_item_t deq_plan[4][$];
  bit        deq_showing[4];
  deq_item_t deq_shown[4];
  int        deq_shown_head[4];
  int        deq_pending[NUM_QUEUES];
  longint    last_deq[NUM_QUEUES];

  // offers while ready is low
  bit        offer_unready;

  // random traffic
  bit        random_enq;
  bit        random_deq;
  int        enq_percent;
  int        deq_percent;
  int        random_first;
  int        random_last;
  int        random_slice_mask;
  int        length_low;
  int        length_high;
  int        race_percent;
  int        deq_slice_mask;

  // egress store
  packet_t   stored[NUM_QUEUES][$];
  int        stocked[$];
  int        stocked_at[NUM_QUEUES];
  bit        egress_takes;

  // decisions seen
  int        last_action[NUM_QUEUES];
  int        last_depth[NUM_QUEUES];
  int        decided[NUM_QUEUES];
  longint    count_decisions;
  longint    count_dequeues;
  longint    count_enqueues;
  int        latency_low;
  int        latency_high;
  int        timed_count;
  int        slot_delays;
  int        spills_on[4];
  int        lane_decisions[4];
  longint    last_decision_at[4];
  int        decision_run[4];     // decisions in consecutive cycles
  int        lane_dequeues[4];
  int        deq_write_slot[4];   // buffer slot of the lane's next dequeue
  int        spilled_cells[4];

  // register port
  reg_op_t   reg_plan[$];
  bit        reg_busy;
  bit        reg_acked;
  reg_op_t   reg_current;
  longint    reg_start;
  bit        reg_abandoned;
  bit        reg_carry;          // an access held across a reset is served after it
  bit        reg_carried;
  longint    reg_results[int];
  bit        reg_finished[int];
  bit        reg_lost[int];
  int        reg_next_id;
  read_t     reads_to_judge[$];

  // HBM side
  int        hbm_capacity[4];
  int        hbm_used[4];
  int        hbm_owed[4];
  int        hbm_drain_period[4];
  int        hbm_drain_count[4];
  bit        hbm_ready_before;
  bit        hbm_noise;
  longint    hbm_pulses_sent[4];

  // dequeue lane watch for starvation
  int        deq_ready_low_run[4];
  int        deq_ready_low_most[4];

  // RANDOM NUMBERS
  function automatic int pick(int low, int high);
    if (high <= low)
      return low;
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom % 100) < percent;
  endfunction

  // ERRORS
  function automatic void fail(string text);
    errors++;
    $display("ERROR at cycle %0d (%0t): %s", cycle, $time, text);
    if (errors >= MOST_ERRORS && !finished) begin
      finished = 1;
      $display("stopped after %0d errors", errors);
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  function automatic void check(bit condition, string text);
    if (!condition)
      fail(text);
  endfunction

  // EGRESS STORE
  function automatic void stock(int queue, packet_t packet);
    stored[queue].push_back(packet);
    if (stocked_at[queue] < 0) begin
      stocked_at[queue] = stocked.size();
      stocked.push_back(queue);
    end
  endfunction

  function automatic void unstock(int queue);
    int position;
    int last;
    position = stocked_at[queue];
    if (position < 0)
      return;
    last = stocked[stocked.size() - 1];
    stocked[position] = last;
    stocked_at[last] = position;
    void'(stocked.pop_back());
    stocked_at[queue] = -1;
  endfunction

  function automatic packet_t take_packet(int queue);
    packet_t packet;
    packet = stored[queue].pop_front();
    if (stored[queue].size() == 0)
      unstock(queue);
    return packet;
  endfunction

  // The egress sends the stamp of the next packet, or now when there is none.
  function automatic int egress_head(int queue);
    longint now;
    longint stamp;
    now = longint'(dec_time);
    if (stored[queue].size() == 0)
      return int'(now & 'hFFFF);
    stamp = stored[queue][0].stamp;
    if (now - stamp > 32768)
      stamp = now - 32768;
    return int'(stamp & 'hFFFF);
  endfunction

  function automatic int head_of(deq_item_t item);
    longint now;
    now = longint'(dec_time);
    case (item.head_mode)
      HEAD_GIVEN:  return int'(item.head_value & 'hFFFF);
      HEAD_NOW:    return int'(now & 'hFFFF);
      HEAD_BEFORE: return int'((now - item.head_value) & 'hFFFF);
      default:     return egress_head(item.queue);
    endcase
  endfunction

  // RANDOM REQUESTS
  function automatic bit random_queue(output int queue);
    for (int attempt = 0; attempt < 8; attempt++) begin
      queue = pick(random_first, random_last);
      if (((random_slice_mask >> (queue >> 10)) & 1) == 0)
        continue;
      if (chance(race_percent))
        return 1;
      if (deq_pending[queue] == 0 && cycle - last_deq[queue] > ORDER_WINDOW)
        return 1;
    end
    return 0;
  endfunction

  function automatic bit random_enqueue(output enq_item_t item);
    int queue;
    item = '{default: 0};
    if (!random_queue(queue))
      return 0;
    item.queue = queue;
    item.length = pick(length_low, length_high);
    item.not_before = 0;
    item.timed = 0;
    return 1;
  endfunction

  function automatic bit random_dequeue(output deq_item_t item);
    int queue;
    packet_t packet;
    item = '{default: 0};
    if (stocked.size() == 0)
      return 0;
    for (int attempt = 0; attempt < 8; attempt++) begin
      queue = stocked[pick(0, stocked.size() - 1)];
      if (((deq_slice_mask >> (queue >> 10)) & 1) == 0)
        continue;
      if (!chance(race_percent) && (enq_pending[queue] != 0 || cycle - last_enq[queue] <= ORDER_WINDOW))
        continue;
      packet = take_packet(queue);
      item.queue = queue;
      item.length = packet.length;
      item.source = packet.source;
      item.head_mode = HEAD_EGRESS;
      item.head_value = 0;
      item.not_before = 0;
      return 1;
    end
    return 0;
  endfunction

  // RESET OF THE BENCH'S VIEW
  function automatic void unit_reset();
    model.reset_state(cycle);
    for (int i = 0; i < 4; i++) begin
      timed_flags[i].delete();
      deq_write_slot[i] = 0;
    end
    for (int q = 0; q < NUM_QUEUES; q++)
      enq_open[q] = 0;
    in_reset = 1;
    initialized = 0;
    rose_enq = 0;
    rose_deq = 0;
    rose_credit = 0;
    reset_first = cycle;
    dec_time_known = 0;
    if (reg_busy && !reg_acked && reg_carry) begin
      reg_carried = 1;
    end
    else begin
      if (reg_busy && !reg_acked) begin
        reg_lost[reg_current.id] = 1;
        reg_results[reg_current.id] = 0;
        reg_finished[reg_current.id] = 1;
        reg_abandoned = 1;
      end
      reg_busy = 0;
      reg_acked = 0;
    end
    reads_to_judge.delete();
  endfunction

  // MONITOR
  function automatic void watch_reset_window();
    if (reset_first < 0 || cycle <= reset_first)
      return;
    if (in_reset || cycle <= reset_last + 1)
      check(reg_ack == 0, "reg_ack is high during reset");
    if (initialized && !in_reset)
      return;
    check(dec_valid == 0, $sformatf("dec_valid is %b during reset or initialization", dec_valid));
    check(spill_valid == 0, $sformatf("spill_valid is %b during reset or initialization", spill_valid));
    for (int i = 0; i < 4; i++) begin
      if (enq_ready[i] && !rose_enq[i]) begin
        check(!in_reset && cycle >= reset_last + 128, $sformatf("enq_ready[%0d] high %0d cycles after reset ended, during initialization", i, cycle - reset_last));
        rose_enq[i] = !in_reset;
      end
      if (deq_ready[i] && !rose_deq[i]) begin
        check(!in_reset && cycle >= reset_last + 128, $sformatf("deq_ready[%0d] high %0d cycles after reset ended, during initialization", i, cycle - reset_last));
        rose_deq[i] = !in_reset;
      end
    end
    if (spill_credit_ready && !rose_credit) begin
      check(!in_reset && cycle >= reset_last + 128, $sformatf("spill_credit_ready high %0d cycles after reset ended, during initialization", cycle - reset_last));
      rose_credit = !in_reset;
    end
  endfunction

  // Initialization has ended for the bench when every ready and spill_credit_ready have risen.
  function automatic void watch_initialization();
    if (in_reset || initialized || reset_first < 0)
      return;
    if (rose_enq == 4'hF && rose_deq == 4'hF && rose_credit) begin
      initialized = 1;
      initialized_at = cycle;
      tick_stable_from = cycle + 64;
      check(longint'(dec_time) <= ((cycle - reset_last) >> 4) + 2, $sformatf("dec_time is %0d soon after reset", dec_time));
    end
    else if (cycle - reset_last > 141) begin
      fail($sformatf("enq_ready %b deq_ready %b spill_credit_ready %b not all risen 140 cycles after reset", rose_enq, rose_deq, rose_credit));
      initialized = 1;
      initialized_at = cycle;
    end
  endfunction

  function automatic void watch_time();
    longint now;
    longint spacing;
    int shift;
    now = longint'(dec_time);
    if (in_reset || !initialized) begin
      dec_time_known = 0;
      return;
    end
    if (dec_time_known) begin
      check(now == last_dec_time || now == last_dec_time + 1, $sformatf("dec_time moved from %0d to %0d in one cycle", last_dec_time, now));
      if (now == last_dec_time + 1) begin
        shift = int'(model.control & 15);
        spacing = cycle - last_tick_cycle;
        if (last_tick_cycle >= tick_stable_from && last_tick_cycle > 0)
          check(spacing == (64'd1 << shift), $sformatf("dec_time advanced after %0d cycles with TICK_SHIFT %0d", spacing, shift));
        last_tick_cycle = cycle;
      end
    end
    else begin
      last_tick_cycle = 0;
    end
    last_dec_time = now;
    dec_time_known = 1;
  endfunction

  // A sweep slot is the first cycle of a tick whose number is a multiple of 16, as the slice pins see now.
  // That now leaves on dec_time seven cycles later.
  function automatic bit sweep_slot_at(longint slice_cycle);
    longint now;
    now = model.dec_time_at(slice_cycle + 7);
    return now % 16 == 0 && now != model.dec_time_at(slice_cycle + 6);
  endfunction

  function automatic void watch_decisions();
    bit   expect_spill[4];
    int   expect_queue[4];
    int   expect_length[4];
    string problem;
    int   length;
    longint accepted;
    int   queue;
    int   action;
    int   depth;
    bit   timed;
    packet_t packet;
    for (int k = 0; k < 4; k++)
      expect_spill[k] = 0;
    for (int i = 0; i < 4; i++) begin
      if (!dec_valid[i])
        continue;
      queue = int'(dec_queue[12*i +: 12]);
      action = int'(dec_action[2*i +: 2]);
      depth = int'(dec_depth[16*i +: 16]);
      timed = (timed_flags[i].size() > 0) ? timed_flags[i].pop_front() : 0;
      problem = model.decision(i, action, queue, depth, longint'(dec_time), cycle, length, accepted);
      if (problem != "")
        fail(problem);
      count_decisions++;
      lane_decisions[i]++;
      if (enq_open[queue] > 0)
        enq_open[queue]--;
      last_action[queue] = action;
      last_depth[queue] = depth;
      decided[queue]++;
      if (cycle - accepted < latency_low)
        latency_low = int'(cycle - accepted);
      if (cycle - accepted > latency_high)
        latency_high = int'(cycle - accepted);
      decision_run[i] = (cycle == last_decision_at[i] + 1) ? decision_run[i] + 1 : 1;
      last_decision_at[i] = cycle;
      if (timed) begin
        int expected;
        timed_count++;
        expected = sweep_slot_at(accepted + 4) ? 12 : 11;
        if (expected == 12)
          slot_delays++;
        check(cycle - accepted == expected, $sformatf("uncontended decision for queue %0d on lane %0d took %0d cycles, not %0d", queue, i, cycle - accepted, expected));
      end
      if (action == ONCHIP || action == SPILL) begin
        packet.length = length;
        packet.source = (action == SPILL);
        packet.stamp = longint'(dec_time);
        if (egress_takes)
          stock(queue, packet);
      end
      if (action == SPILL) begin
        if (expect_spill[queue >> 10])
          fail($sformatf("two spills for channel %0d in one cycle", queue >> 10));
        expect_spill[queue >> 10] = 1;
        expect_queue[queue >> 10] = queue;
        expect_length[queue >> 10] = length;
      end
    end
    for (int k = 0; k < 4; k++) begin
      if (spill_valid[k] != expect_spill[k]) begin
        fail($sformatf("spill_valid[%0d] is %0d, the decisions of the cycle expect %0d", k, spill_valid[k], expect_spill[k]));
        continue;
      end
      if (!expect_spill[k])
        continue;
      check(int'(spill_queue[12*k +: 12]) == expect_queue[k] && int'(spill_length[6*k +: 6]) == expect_length[k],
            $sformatf("spill on channel %0d names queue %0d length %0d, the decision queue %0d length %0d",
                      k, spill_queue[12*k +: 12], spill_length[6*k +: 6], expect_queue[k], expect_length[k]));
      spills_on[k]++;
      spilled_cells[k] += expect_length[k];
      hbm_used[k] += expect_length[k];
      if (hbm_used[k] > hbm_capacity[k])
        fail($sformatf("HBM write queue %0d holds %0d cells, more than its %0d cells of space", k, hbm_used[k], hbm_capacity[k]));
    end
  endfunction

  function automatic void judge_read(read_t read);
    longint low;
    longint high;
    bit signed_value;
    longint value;
    if (!model.expect_read(read.addr, read.start, read.ack, low, high, signed_value)) begin
      fail($sformatf("register 0x%03h read at cycle %0d before STATUS gave the class count", read.addr, read.ack));
      return;
    end
    if (signed_value) begin
      value = longint'(signed'(read.value));
      check(read.value[31:24] == {8{read.value[23]}}, $sformatf("register 0x%03h reads 0x%08h, not a sign-extended 24-bit value", read.addr, read.value));
    end
    else begin
      value = longint'(read.value);
    end
    check(value >= low && value <= high, $sformatf("register 0x%03h read at cycle %0d is 0x%08h (%0d), expected %0d to %0d",
                                                 read.addr, read.ack, read.value, value, low, high));
  endfunction

  function automatic void judge_reads();
    while (reads_to_judge.size() > 0 && cycle >= reads_to_judge[0].ack + 24) begin
      judge_read(reads_to_judge[0]);
      void'(reads_to_judge.pop_front());
    end
  endfunction

  // The class count is a parameter of the unit, so the bench takes it from the first STATUS read.
  function automatic void learn_classes(logic [31:0] status);
    int count;
    count = int'(status[11:8]);
    if (model.num_classes != 0)
      return;
    check(count >= MIN_CLASSES && count <= MAX_CLASSES, $sformatf("STATUS gives %0d classes", count));
    model.num_classes = (count < MIN_CLASSES || count > MAX_CLASSES) ? MIN_CLASSES : count;
    $display("NUM_CLASSES %0d from STATUS", count);
  endfunction

  function automatic void watch_register_port();
    longint distance;
    bit command;
    string problem;
    if (reg_busy && reg_acked) begin
      check(reg_ack == 0, "reg_ack is high for more than one cycle");
      reg_busy = 0;
      reg_acked = 0;
      return;
    end
    if (!reg_ack)
      return;
    if (!reg_busy) begin
      fail("reg_ack with no register access in progress");
      return;
    end
    reg_acked = 1;
    distance = cycle - reg_start;
    command = (reg_current.addr & 'hFFC) == ADDR_CFG_COMMAND;
    if (command && reg_start <= reset_last + 128) begin
      check(cycle >= reset_last + 128, $sformatf("CFG_COMMAND acknowledged %0d cycles after reset, during initialization", cycle - reset_last));
      check(!initialized || cycle <= initialized_at + 12, $sformatf("CFG_COMMAND acknowledged %0d cycles after initialization ended", cycle - initialized_at));
    end
    else begin
      check(distance >= 2 && distance <= 8, $sformatf("reg_ack %0d cycles after the access to 0x%03h started", distance, reg_current.addr));
    end
    if (reg_current.write) begin
      check(reg_rdata == 0, $sformatf("reg_rdata is 0x%08h with the acknowledgement of a write", reg_rdata));
      if ((reg_current.addr & 'hFFC) == ADDR_CONTROL)
        tick_stable_from = cycle + 32 + 2 * ((64'd1 << (model.control & 15)) + (64'd1 << (reg_current.data & 15)));
      problem = model.complete_write(reg_current.addr, reg_current.data, reg_start, cycle);
      if (problem != "")
        fail(problem);
    end
    else begin
      read_t read;
      read.addr = reg_current.addr;
      read.start = reg_start;
      read.ack = cycle;
      read.value = reg_rdata;
      if ((reg_current.addr & 'hFFC) == ADDR_STATUS)
        learn_classes(reg_rdata);
      if (model.follows_traffic(reg_current.addr))
        reads_to_judge.push_back(read);
      else
        judge_read(read);
    end
    reg_results[reg_current.id] = longint'(reg_rdata);
    reg_finished[reg_current.id] = 1;
  endfunction

  // DRIVERS
  function automatic void drive_reset();
    if (reset_cycles_left > 0) begin
      reset_cycles_left--;
      if (rst_n == 1'b1 || !in_reset) begin
        rst_n = 1'b0;
        unit_reset();
      end
      reset_last = cycle;
    end
    else begin
      if (in_reset)
        model.reset_end = reset_last;
      if (in_reset && reg_carried) begin
        reg_start = cycle;
        reg_carried = 0;
      end
      rst_n = 1'b1;
      in_reset = 0;
    end
  endfunction

  function automatic void drive_enqueues();
    enq_item_t item;
    bit taken;
    for (int i = 0; i < 4; i++) begin
      if (!enq_showing[i]) begin
        if (enq_plan[i].size() > 0 && enq_plan[i][0].not_before <= cycle) begin
          enq_shown[i] = enq_plan[i].pop_front();
          enq_showing[i] = 1;
          enq_pending[enq_shown[i].queue]++;
        end
        else if (enq_plan[i].size() == 0 && random_enq && initialized && !in_reset && chance(enq_percent)) begin
          if (random_enqueue(item)) begin
            enq_shown[i] = item;
            enq_showing[i] = 1;
            enq_pending[item.queue]++;
          end
        end
      end
      enq_valid[i] = enq_showing[i] || (offer_unready && !enq_ready[i]);
      enq_queue[12*i +: 12] = enq_showing[i] ? 12'(enq_shown[i].queue) : 12'(pick(0, 4095));
      enq_length[6*i +: 6] = enq_showing[i] ? 6'(enq_shown[i].length) : 6'(pick(0, 63));
      taken = enq_showing[i] && enq_ready[i] && rst_n;
      if (taken) begin
        void'(model.accept_enqueue(i, enq_shown[i].queue, enq_shown[i].length, cycle));
        timed_flags[i].push_back(enq_shown[i].timed);
        enq_pending[enq_shown[i].queue]--;
        enq_open[enq_shown[i].queue]++;
        last_enq[enq_shown[i].queue] = cycle;
        enq_showing[i] = 0;
        count_enqueues++;
      end
    end
  endfunction

  function automatic void drive_dequeues();
    deq_item_t item;
    bit taken;
    for (int i = 0; i < 4; i++) begin
      if (!deq_showing[i]) begin
        if (deq_plan[i].size() > 0 && deq_plan[i][0].not_before <= cycle) begin
          deq_shown[i] = deq_plan[i].pop_front();
          deq_showing[i] = 1;
          deq_shown_head[i] = head_of(deq_shown[i]);
          deq_pending[deq_shown[i].queue]++;
        end
        else if (deq_plan[i].size() == 0 && random_deq && initialized && !in_reset && chance(deq_percent)) begin
          if (random_dequeue(item)) begin
            deq_shown[i] = item;
            deq_showing[i] = 1;
            deq_shown_head[i] = head_of(item);
            deq_pending[item.queue]++;
          end
        end
      end
      deq_valid[i] = deq_showing[i] || (offer_unready && !deq_ready[i]);
      deq_queue[12*i +: 12] = deq_showing[i] ? 12'(deq_shown[i].queue) : 12'(pick(0, 4095));
      deq_length[6*i +: 6] = deq_showing[i] ? 6'(deq_shown[i].length) : 6'(pick(0, 63));
      deq_source[i] = deq_showing[i] ? deq_shown[i].source : 1'(pick(0, 1));
      deq_head_time[16*i +: 16] = deq_showing[i] ? 16'(deq_shown_head[i]) : 16'(pick(0, 65535));
      taken = deq_showing[i] && deq_ready[i] && rst_n;
      if (taken) begin
        model.accept_dequeue(i, deq_shown[i].queue, deq_shown[i].length, deq_shown[i].source, deq_shown_head[i], cycle);
        deq_pending[deq_shown[i].queue]--;
        last_deq[deq_shown[i].queue] = cycle;
        deq_showing[i] = 0;
        count_dequeues++;
        lane_dequeues[i]++;
        deq_write_slot[i] = 1 - deq_write_slot[i];
      end
      if (initialized && !in_reset) begin
        if (!deq_ready[i]) begin
          deq_ready_low_run[i]++;
          if (deq_ready_low_run[i] > deq_ready_low_most[i])
            deq_ready_low_most[i] = deq_ready_low_run[i];
        end
        else begin
          deq_ready_low_run[i] = 0;
        end
      end
    end
  endfunction

  function automatic void drive_register_port();
    if (reg_busy)
      return;
    if (in_reset) begin
      if (!reg_abandoned)
        reg_req = 1'b0;
      return;
    end
    reg_abandoned = 0;
    if (reg_plan.size() == 0) begin
      reg_req = 1'b0;
      reg_write = 1'(pick(0, 1));
      reg_addr = 12'(pick(0, 4095));
      reg_wdata = 32'($urandom);
      return;
    end
    reg_current = reg_plan.pop_front();
    reg_busy = 1;
    reg_acked = 0;
    reg_start = cycle;
    reg_req = 1'b1;
    reg_write = reg_current.write;
    reg_addr = 12'(reg_current.addr);
    reg_wdata = reg_current.write ? 32'(reg_current.data) : 32'($urandom);
  endfunction

  // The HBM side owes a pulse for every free cell, and forgets what it owed while credits are not counted.
  function automatic void drive_hbm();
    for (int k = 0; k < 4; k++) begin
      hbm_credit[k] = 1'b0;
      if (spill_credit_ready && !hbm_ready_before)
        hbm_owed[k] = hbm_capacity[k] - hbm_used[k];
      if (!spill_credit_ready)
        hbm_owed[k] = 0;
      if (hbm_drain_period[k] > 0 && hbm_used[k] > 0) begin
        hbm_drain_count[k]++;
        if (hbm_drain_count[k] >= hbm_drain_period[k]) begin
          hbm_drain_count[k] = 0;
          hbm_used[k]--;
          if (spill_credit_ready)
            hbm_owed[k]++;
        end
      end
      if (spill_credit_ready && hbm_owed[k] > 0) begin
        hbm_credit[k] = 1'b1;
        hbm_owed[k]--;
        if (rst_n) begin
          model.credit_pulse(k);
          hbm_pulses_sent[k]++;
        end
      end
      else if (!spill_credit_ready && hbm_noise) begin
        hbm_credit[k] = 1'(pick(0, 1));
      end
    end
    hbm_ready_before = spill_credit_ready;
  endfunction

  // CYCLE
  // Outputs are read and inputs driven at the falling edge. The first rising edge sees idle inputs
  // with rst_n high, and reset starts at the second.
  always @(negedge clk)
    if ($realtime > 0)
      step();

  function automatic void step();
    longint cutoff;
    cycle++;
    model.tick(cycle, longint'(dec_time));

    // Outputs are judged only once the first reset has acted.
    if (reset_first >= 0 && cycle > reset_first) begin
      watch_reset_window();
      watch_initialization();
      watch_time();
      if (!in_reset) begin
        watch_decisions();
        watch_register_port();
      end
      if (initialized && !in_reset && spill_credit_ready == 0)
        fail("spill_credit_ready fell outside reset");
    end
    model.settle(cycle);
    if (!in_reset)
      judge_reads();
    if (cycle % 16 == 0) begin
      cutoff = model.oldest_open();
      if (reg_busy && reg_start < cutoff)
        cutoff = reg_start;
      if (reads_to_judge.size() > 0 && reads_to_judge[0].start < cutoff)
        cutoff = reads_to_judge[0].start;
      model.fold(cutoff - 64);
    end
    if (initialized && model.outstanding() > 0 && cycle - model.oldest_open() > 600)
      fail($sformatf("an enqueue accepted at cycle %0d has no decision", model.oldest_open()));
    if (reg_busy && !reg_acked && !reg_carried && cycle - reg_start > 8) begin
      if ((reg_current.addr & 'hFFC) != ADDR_CFG_COMMAND || reg_start > reset_last + 128 || (initialized && cycle > initialized_at + 12)) begin
        fail($sformatf("no reg_ack for the access to 0x%03h started at cycle %0d", reg_current.addr, reg_start));
        reg_lost[reg_current.id] = 1;
        reg_results[reg_current.id] = 0;
        reg_finished[reg_current.id] = 1;
        reg_busy = 0;
      end
    end

    drive_reset();
    drive_enqueues();
    drive_dequeues();
    drive_register_port();
    drive_hbm();

    if (cycle > watchdog_limit && !finished) begin
      finished = 1;
      $display("watchdog: %s still running at cycle %0d", test_name, cycle);
      $display("BENCH FAIL %s: watchdog", test_name);
      $finish;
    end
  endfunction

  // TEST STEPS
  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic until_cycle(longint target);
    while (cycle < target)
      @(posedge clk);
  endtask

  task automatic reset_unit(int length);
    reset_cycles_left = length;
    while (reset_cycles_left > 0 || in_reset)
      @(posedge clk);
  endtask

  task automatic wait_initialized();
    while (!initialized)
      @(posedge clk);
  endtask

  function automatic bit lanes_empty();
    for (int i = 0; i < 4; i++)
      if (enq_plan[i].size() > 0 || enq_showing[i] || deq_plan[i].size() > 0 || deq_showing[i])
        return 0;
    return 1;
  endfunction

  // Waits until every request has taken effect and the pools have settled.
  task automatic quiet(int extra = 40);
    longint since;
    since = cycle;
    while (!(lanes_empty() && model.outstanding() == 0 && model.waiting_list.size() == 0 && !reg_busy && reg_plan.size() == 0
             && reads_to_judge.size() == 0)) begin
      @(posedge clk);
      if (cycle - since > 5000) begin
        fail("the unit did not become quiet");
        break;
      end
    end
    cycles(extra);
  endtask

  function automatic void enqueue(int lane, int queue, int length, longint not_before = 0, bit timed = 0);
    enq_item_t item;
    if (length < 0 || length > 63 || queue < 0 || queue >= NUM_QUEUES)
      fail($sformatf("bench asked for an enqueue of length %0d to queue %0d", length, queue));
    item.queue = queue;
    item.length = length;
    item.not_before = not_before;
    item.timed = timed;
    enq_plan[lane].push_back(item);
  endfunction

  function automatic void dequeue(int lane, int queue, int length, bit source, int head_mode = HEAD_NOW, longint head_value = 0, longint not_before = 0);
    deq_item_t item;
    if (length < 0 || length > 63 || queue < 0 || queue >= NUM_QUEUES)
      fail($sformatf("bench asked for a dequeue of length %0d from queue %0d", length, queue));
    item.queue = queue;
    item.length = length;
    item.source = source;
    item.head_mode = head_mode;
    item.head_value = head_value;
    item.not_before = not_before;
    deq_plan[lane].push_back(item);
  endfunction

  function automatic int post_register(bit write, int addr, longint data);
    reg_op_t op;
    op.write = write;
    op.addr = addr;
    op.data = data;
    op.id = reg_next_id;
    reg_next_id++;
    reg_plan.push_back(op);
    return op.id;
  endfunction

  task automatic wait_register(int id);
    while (!reg_finished.exists(id))
      @(posedge clk);
  endtask

  task automatic write_register(int addr, longint data);
    int id;
    id = post_register(1, addr, data);
    wait_register(id);
  endtask

  task automatic read_register(int addr, output longint data);
    int id;
    id = post_register(0, addr, 0);
    wait_register(id);
    data = reg_results[id];
  endtask

  task automatic expect_register(int addr, longint expected, string what);
    longint data;
    read_register(addr, data);
    check(data == (expected & 'hFFFFFFFF), $sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, addr, data, expected & 'hFFFFFFFF));
  endtask

  task automatic set_control(int shift, bit park);
    write_register(ADDR_CONTROL, (park ? 'h100 : 0) | shift);
  endtask

  // Writes one queue's configuration entry through the word registers.
  task automatic set_entry(int queue, int class_id, int exponent);
    bit [63:0] word;
    int index;
    index = queue >> 3;
    word = model.cfg_words[index];
    word[8 * (queue & 7) +: 8] = 8'((exponent << 4) | class_id);
    write_register(ADDR_CFG_INDEX, ((index >> 7) << 7) | (index & 127));
    write_register(ADDR_CFG_DATA_LO, word[31:0]);
    write_register(ADDR_CFG_DATA_HI, word[63:32]);
    write_register(ADDR_CFG_COMMAND, 2);
  endtask

  task automatic set_word(int index, bit [63:0] word);
    write_register(ADDR_CFG_INDEX, index & 'h1FF);
    write_register(ADDR_CFG_DATA_LO, word[31:0]);
    write_register(ADDR_CFG_DATA_HI, word[63:32]);
    write_register(ADDR_CFG_COMMAND, 2);
  endtask

  task automatic set_bucket(int k, int rate, int depth);
    write_register(bucket_rate_addr(k), rate);
    write_register(bucket_depth_addr(k), depth);
  endtask

  // One enqueue on an idle unit, and the action it must get.
  task automatic enqueue_now(int lane, int queue, int length, int expected_action = -1, string what = "");
    int prior;
    longint since;
    prior = decided[queue];
    enqueue(lane, queue, length);
    since = cycle;
    while (decided[queue] == prior && cycle - since < 200)
      @(posedge clk);
    check(decided[queue] != prior, $sformatf("%s: no decision for queue %0d", what, queue));
    if (expected_action >= 0)
      check(last_action[queue] == expected_action, $sformatf("%s: queue %0d got action %0d, expected %0d (depth %0d)",
                                                            what, queue, last_action[queue], expected_action, last_depth[queue]));
  endtask

  function automatic int queue_in(int slice, int bank, int row);
    return (slice << 10) | (row << 3) | bank;
  endfunction

  // RANDOM TRAFFIC SETTINGS
  function automatic void traffic(bit enqueues, bit dequeues, int enq_rate, int deq_rate, int first, int last, int low, int high);
    random_enq = enqueues;
    random_deq = dequeues;
    enq_percent = enq_rate;
    deq_percent = deq_rate;
    random_first = first;
    random_last = last;
    length_low = low;
    length_high = high;
  endfunction

  function automatic void stop_traffic();
    random_enq = 0;
    random_deq = 0;
  endfunction

  // Dequeues every packet that the egress holds, on all lanes.
  task automatic drain();
    stop_traffic();
    quiet(20);
    random_deq = 1;
    deq_percent = 100;
    deq_slice_mask = 'hF;
    while (stocked.size() > 0 || !lanes_empty())
      @(posedge clk);
    random_deq = 0;
    quiet(40);
  endtask

  // Reads every pool and counter, which the model checks exactly on a quiet unit.
  task automatic read_statistics();
    longint data;
    check(model.num_classes != 0, "statistics read before STATUS gave the class count");
    read_register(ADDR_SHARED_USED, data);
    read_register(ADDR_DEQ_ERRORS, data);
    read_register(ADDR_ECC_CORRECTED, data);
    read_register(ADDR_ECC_UNCORRECTABLE, data);
    for (int c = 0; c < model.num_classes; c++) begin
      read_register(class_used_addr(c), data);
      read_register(class_drops_addr(c), data);
      read_register(class_spills_addr(c), data);
    end
    for (int k = 0; k < 4; k++) begin
      read_register(hbm_credits_addr(k), data);
      read_register(bucket_tokens_addr(k), data);
    end
  endtask

  task automatic expect_pools_empty(string what);
    expect_register(ADDR_SHARED_USED, 0, what);
    for (int c = 0; c < model.num_classes; c++)
      expect_register(class_used_addr(c), 0, what);
  endtask

  task automatic read_status();
    longint data;
    read_register(ADDR_STATUS, data);
  endtask

  task automatic start_run(int length = 20);
    reset_unit(length);
    wait_initialized();
    read_status();
    cycles(4);
  endtask

  task automatic finish_run();
    longint slack;
    quiet(40);
    read_statistics();
    quiet(8);
    slack = 0;
    for (int key = 0; key < 64; key++)
      slack += model.ledger_slack[key];
    $display("%s: %0d cycles, %0d enqueues, %0d decisions (drop %0d, on chip %0d, spill %0d), %0d dequeues, latency %0d to %0d, most readings of one queue %0d, counter slack %0d",
             test_name, cycle, count_enqueues, count_decisions, model.actions[DROP], model.actions[ONCHIP], model.actions[SPILL],
             count_dequeues, latency_low, latency_high, model.most_hypotheses, slack);
    if (!finished) begin
      finished = 1;
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %s: %0d errors", test_name, errors);
      $finish;
    end
  endtask

  `include "bac_top_tests.svh"

  // START
  initial begin
    model = new();
    cycle = 0;
    errors = 0;
    finished = 0;
    watchdog_limit = 200000;
    reset_cycles_left = 0;
    in_reset = 0;
    reset_first = -1;
    reset_last = -1000;
    initialized = 0;
    initialized_at = 0;
    rose_enq = 0;
    rose_deq = 0;
    rose_credit = 0;
    last_dec_time = 0;
    dec_time_known = 0;
    last_tick_cycle = 0;
    tick_stable_from = 0;
    for (int i = 0; i < 4; i++) begin
      enq_plan[i].delete();
      deq_plan[i].delete();
      enq_showing[i] = 0;
      deq_showing[i] = 0;
      timed_flags[i].delete();
      deq_ready_low_run[i] = 0;
      deq_ready_low_most[i] = 0;
      hbm_capacity[i] = 4096;
      hbm_used[i] = 0;
      hbm_owed[i] = 0;
      hbm_drain_period[i] = 1;
      hbm_drain_count[i] = 0;
      hbm_pulses_sent[i] = 0;
      spills_on[i] = 0;
      lane_decisions[i] = 0;
      last_decision_at[i] = -10;
      decision_run[i] = 0;
      lane_dequeues[i] = 0;
      deq_write_slot[i] = 0;
      spilled_cells[i] = 0;
    end
    for (int q = 0; q < NUM_QUEUES; q++) begin
      enq_pending[q] = 0;
      enq_open[q] = 0;
      deq_pending[q] = 0;
      last_enq[q] = -1000;
      last_deq[q] = -1000;
      stored[q].delete();
      stocked_at[q] = -1;
      last_action[q] = -1;
      last_depth[q] = -1;
      decided[q] = 0;
    end
    stocked.delete();
    egress_takes = 1;
    random_enq = 0;
    random_deq = 0;
    enq_percent = 100;
    deq_percent = 100;
    random_first = 0;
    random_last = NUM_QUEUES - 1;
    random_slice_mask = 'hF;
    deq_slice_mask = 'hF;
    length_low = 0;
    length_high = 63;
    race_percent = 0;
    count_decisions = 0;
    count_dequeues = 0;
    count_enqueues = 0;
    latency_low = 1000;
    latency_high = 0;
    timed_count = 0;
    slot_delays = 0;
    reg_plan.delete();
    reg_busy = 0;
    reg_acked = 0;
    reg_abandoned = 0;
    reg_carry = 0;
    reg_carried = 0;
    reg_next_id = 0;
    hbm_ready_before = 0;
    hbm_noise = 0;
    offer_unready = 0;

    rst_n = 1'b1;
    enq_valid = '0;
    enq_queue = '0;
    enq_length = '0;
    deq_valid = '0;
    deq_queue = '0;
    deq_length = '0;
    deq_source = '0;
    deq_head_time = '0;
    hbm_credit = '0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_enable = 1'b0;
    scan_in = '0;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("bac_top_tb: test %s, seed %0d, period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload":  test_workload();
      "latency":   test_latency();
      "hammer":    test_hammer();
      "pools":     test_pools();
      "spill":     test_spill();
      "registers": test_registers();
      "ecc":       test_ecc();
      "reset":     test_reset();
      "age":       test_age();
      "order":     test_order();
      "random":    test_random();
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase
    finish_run();
  end

endmodule
