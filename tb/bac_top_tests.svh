  // WORKLOAD
  // Saturated uniform traffic for the throughput figures, then an idle stretch for power.
  task automatic test_workload();
    longint first;
    longint decisions_before;
    longint dequeues_before;
    real    full_start;
    real    full_end;
    real    idle_start;
    real    idle_end;
    int     full_cycles;
    int     idle_cycles;
    bit [63:0] word;
    full_cycles = 3000;
    idle_cycles = 1500;
    void'($value$plusargs("full=%d", full_cycles));
    void'($value$plusargs("idle=%d", idle_cycles));
    watchdog_limit = 4000 + full_cycles + idle_cycles + 3000;
    start_run();

    // SETUP
    for (int k = 0; k < 4; k++) begin
      hbm_capacity[k] = 2048;
      hbm_drain_period[k] = 2;
      set_bucket(k, 'h4000, 4096);
    end
    for (int w = 0; w < 16; w++) begin
      for (int e = 0; e < 8; e++)
        word[8*e +: 8] = 8'(((e & 1) << 4) | ((w + e) % model.num_classes));
      set_word(w * 32, word);
    end
    quiet(20);

    // BACKLOG
    traffic(1, 0, 100, 100, 0, NUM_QUEUES - 1, 1, 63);
    cycles(600);
    random_deq = 1;
    cycles(200);

    // FULL LOAD
    first = cycle;
    decisions_before = count_decisions;
    dequeues_before = count_dequeues;
    full_start = $realtime;
    cycles(full_cycles);
    full_end = $realtime;
    $display("FIGURE decisions_per_cycle %0.3f", real'(count_decisions - decisions_before) / real'(cycle - first));
    $display("FIGURE dequeues_per_cycle %0.3f", real'(count_dequeues - dequeues_before) / real'(cycle - first));
    check(real'(count_decisions - decisions_before) / real'(cycle - first) >= 1.5, "fewer than 1.5 decisions per cycle at full load");
    check(real'(count_dequeues - dequeues_before) / real'(cycle - first) >= 1.5, "fewer than 1.5 dequeues per cycle at full load");

    // IDLE
    stop_traffic();
    quiet(40);
    idle_start = $realtime;
    cycles(idle_cycles);
    idle_end = $realtime;
    $display("FIGURE full_start_ns %0.1f", full_start);
    $display("FIGURE full_end_ns %0.1f", full_end);
    $display("FIGURE idle_start_ns %0.1f", idle_start);
    $display("FIGURE idle_end_ns %0.1f", idle_end);
    $display("FIGURE cycles %0d", cycle);
  endtask

  // LATENCY
  // One request at a time, so that every lane is empty and every slice free. A request that meets a sweep
  // slot at the slice pins takes one cycle more.
  task automatic test_latency();
    int lane;
    int slices[4];
    int swap;
    int other;
    int slots_before;
    watchdog_limit = 20000;
    start_run();
    set_control(15, 1);
    quiet(20);

    // SINGLE REQUESTS
    for (int n = 0; n < 160; n++) begin
      lane = pick(0, 3);
      enqueue(lane, pick(0, NUM_QUEUES - 1), pick(0, 63), 0, 1);
      cycles(pick(16, 24));
    end
    quiet(20);

    // FOUR LANES TO FOUR SLICES
    for (int n = 0; n < 40; n++) begin
      for (int k = 0; k < 4; k++)
        slices[k] = k;
      for (int k = 3; k > 0; k--) begin
        other = pick(0, k);
        swap = slices[k];
        slices[k] = slices[other];
        slices[other] = swap;
      end
      for (int i = 0; i < 4; i++)
        enqueue(i, queue_in(slices[i], pick(0, 7), pick(0, 127)), pick(0, 63), 0, 1);
      cycles(pick(16, 24));
    end
    quiet(20);

    // SWEEP SLOTS AND NO PARKING
    set_control(4, 0);
    quiet(20);
    for (int n = 0; n < 60; n++) begin
      enqueue(pick(0, 3), pick(0, NUM_QUEUES - 1), pick(0, 63), 0, 1);
      cycles(pick(16, 24));
    end
    quiet(20);

    // SWEEP SLOT AT EVERY PHASE
    // With one tick a cycle the slots are 16 cycles apart, and requests 17 cycles apart meet each phase once.
    set_control(0, 1);
    quiet(20);
    slots_before = slot_delays;
    for (int n = 0; n < 48; n++) begin
      enqueue(n % 4, pick(0, NUM_QUEUES - 1), pick(0, 63), 0, 1);
      cycles(17);
    end
    quiet(20);
    check(slot_delays - slots_before == 3, $sformatf("%0d of 48 requests at every phase met a sweep slot, not 3", slot_delays - slots_before));
    $display("FIGURE latency_cycles_max %0d", latency_high);
    $display("FIGURE latency_cycles_min %0d", latency_low);
    check(timed_count == 160 + 160 + 60 + 48, $sformatf("%0d timed decisions seen", timed_count));
  endtask

  // HAMMER
  // Same-queue operations a few cycles apart, same-bank pairs and incast.
  // Hammer queues take class (row + bank) % 3. Class 0 keeps the default age limit, class 1 has an
  // age limit of 16 ticks and class 2 no pool space, so that its packets go to HBM.
  function automatic int hammer_class(int queue);
    return (((queue >> 3) & 127) + (queue & 7)) % 3;
  endfunction

  function automatic void operation(int kind, int lane, int queue, longint when);
    int mode;
    if (kind == 0) begin
      enqueue(lane, queue, pick(0, 20), when);
      return;
    end
    mode = pick(0, 2);
    dequeue(lane, queue, pick(0, 40), (hammer_class(queue) == 2) ? (pick(0, 3) != 0) : (pick(0, 7) == 0),
            (mode == 0) ? HEAD_NOW : HEAD_BEFORE, (mode == 1) ? pick(0, 30) : 32768, when);
  endfunction

  task automatic test_hammer();
    int queues[$];
    int queue;
    int next;
    int lane_a;
    int lane_b;
    longint when;
    record_t prior;
    int enq_length;
    int deq_length;
    int lane_count;
    longint dequeues_before;
    int incast;
    watchdog_limit = 60000;
    for (int k = 0; k < 4; k++)
      hbm_capacity[k] = 16384;
    start_run();
    egress_takes = 0;
    set_control(0, 1);
    for (int k = 0; k < 4; k++)
      set_bucket(k, 'h4000, 1024);
    write_register(class_age_addr(1), 4);
    write_register(class_limit_addr(2), 0);
    for (int s = 0; s < 4; s++)
      for (int r = 0; r < 3; r++)
        set_word(s * 128 + r, {8'((r + 7) % 3), 8'((r + 6) % 3), 8'((r + 5) % 3), 8'((r + 4) % 3),
                               8'((r + 3) % 3), 8'((r + 2) % 3), 8'((r + 1) % 3), 8'(r % 3)});
    quiet(24);

    // PREFILL
    for (int s = 0; s < 4; s++)
      for (int b = 0; b < 8; b++)
        for (int r = 0; r < 3; r++)
          queues.push_back(queue_in(s, b, r));
    for (int r = 3; r < 13; r++)
      queues.push_back(queue_in(0, 3, r));
    foreach (queues[n]) begin
      enqueue(n % 4, queues[n], pick(10, 40));
      enqueue(n % 4, queues[n], pick(10, 40));
    end
    quiet(20);

    // PAIRS 0 TO 4 CYCLES APART
    next = 0;
    for (int distance = 0; distance <= 4; distance++)
      for (int kind = 0; kind < 4; kind++)
        for (int variant = 0; variant < 2; variant++) begin
          queue = queues[next % 96];
          next++;
          lane_a = pick(0, 3);
          lane_b = (variant == 1 || distance == 0) ? (lane_a + pick(1, 3)) % 4 : lane_a;
          when = cycle + 2;
          operation(kind >> 1, lane_a, queue, when);
          operation(kind & 1, lane_b, queue, when + distance);
          cycles(distance + 24);
          enqueue(lane_a, queue, 0);
          cycles(14);
        end
    quiet(20);

    // ENQUEUE AND DEQUEUE OF ONE QUEUE IN ONE CYCLE
    // Both reach the slice together, so the dequeue must take effect first.
    for (int n = 0; n < 24; n++) begin
      queue = queues[pick(0, 95)];
      for (int attempt = 0; attempt < 96 && !model.settled_record(queue, prior); attempt++)
        queue = queues[attempt];
      if (!model.settled_record(queue, prior))
        fail("no hammer queue has a settled record for the same-cycle pair");
      lane_a = pick(0, 3);
      lane_b = (lane_a + pick(1, 3)) % 4;
      enq_length = pick(1, 20);
      deq_length = (n % 3 == 0) ? ((prior.onchip > 63) ? 63 : prior.onchip) : pick(1, 30);
      when = cycle + 2;
      enqueue(lane_a, queue, enq_length, when);
      dequeue(lane_b, queue, deq_length, 0, HEAD_NOW, 0, when);
      cycles(30);
      if (last_action[queue] == ONCHIP)
        check(last_depth[queue] == prior.onchip - ((deq_length < prior.onchip) ? deq_length : prior.onchip) + enq_length,
              $sformatf("same-cycle enqueue %0d and dequeue %0d of queue %0d at occupancy %0d left depth %0d, the dequeue did not come first",
                        enq_length, deq_length, queue, prior.onchip, last_depth[queue]));
      enqueue(lane_a, queue, pick(1, 10));
      cycles(20);
    end
    quiet(20);

    // A DEQUEUE EMPTIES THE QUEUE, AN ENQUEUE FOLLOWS
    // The dequeue leaves an old head, so only the empty-queue rule admits the enqueue on chip.
    for (int n = 0; n < 120; n++) begin
      int fill;
      bit source;
      record_t r;
      queue = queues[(n * 7) % 96];
      for (int attempt = 0; attempt < 96 && !model.settled_record(queue, r); attempt++)
        queue = queues[attempt];
      void'(model.settled_record(queue, r));
      source = r.hbm > 0;
      fill = source ? r.hbm : r.onchip;
      lane_a = pick(0, 3);
      lane_b = (lane_a + pick(1, 3)) % 4;
      when = cycle + 2;
      if (fill > 63 || (source && r.onchip > 0)) begin
        dequeue(lane_a, queue, 63, source, HEAD_NOW, 0, when);
        dequeue(lane_a, queue, 63, 0, HEAD_NOW, 0, when);
        cycles(24);
        enqueue(lane_b, queue, pick(1, 20));
        cycles(24);
        continue;
      end
      dequeue(lane_a, queue, (fill + 2 > 63) ? 63 : fill + pick(0, 2), source, HEAD_BEFORE, 32768, when);
      enqueue(lane_b, queue, pick(0, 12), when + (n % 5));
      cycles(28);
      enqueue(lane_a, queue, 0);
      cycles(4);
    end
    quiet(20);

    // RUNS OF FOUR, ONE CYCLE APART
    for (int n = 0; n < 40; n++) begin
      queue = queues[pick(0, 95)];
      when = cycle + 2;
      for (int step = 0; step < 4; step++)
        operation(pick(0, 1), (n + step) % 4, queue, when + step);
      cycles(28);
      enqueue(n % 4, queue, 0);
      cycles(6);
    end
    quiet(20);

    // RANDOM BURSTS
    for (int n = 0; n < 50; n++) begin
      queue = queues[pick(0, 95)];
      when = cycle + 2;
      for (int step = 0; step < 6; step++) begin
        operation(pick(0, 1), pick(0, 3), queue, when);
        when += pick(0, 4);
      end
      until_cycle(when + 24);
      enqueue(pick(0, 3), queue, 0);
      cycles(4);
    end
    quiet(20);

    // ONE BANK, TWO QUEUES, ONE CYCLE
    for (int n = 0; n < 60; n++) begin
      int slice;
      int bank;
      slice = pick(0, 3);
      bank = pick(0, 7);
      lane_a = pick(0, 3);
      lane_b = (lane_a + pick(0, 3)) % 4;
      when = cycle + 2;
      enqueue(lane_a, queue_in(slice, bank, 1), pick(0, 4), when);
      dequeue(lane_b, queue_in(slice, bank, 2), pick(0, 4), 0, HEAD_NOW, 0, when);
      cycles(pick(1, 3));
    end
    quiet(20);
    for (int s = 0; s < 4; s++)
      for (int b = 0; b < 8; b++) begin
        enqueue(b % 4, queue_in(s, b, 1), 0);
        enqueue((b + 1) % 4, queue_in(s, b, 2), 0);
      end
    quiet(20);

    // INCAST TO ONE BANK WITH SAME-BANK DEQUEUES
    // Slice k is served on dequeue lane k, so that every slice's hold and every lane's ready are seen.
    for (int slice = 0; slice < 4; slice++) begin
      int lane;
      lane = slice;
      incast = queue_in(slice, 3, 0);
      when = cycle + 2;
      for (int i = 0; i < 4; i++)
        for (int n = 0; n < 300; n++)
          enqueue(i, incast, pick(1, 6), when);
      for (int n = 0; n < 600; n++)
        dequeue(lane, queue_in(slice, 3, 1 + (n % 12)), 1, 0, HEAD_NOW, 0, when);
      for (int n = 0; n < 20; n++)
        dequeue((lane + 1) % 4, incast, 1, 0, HEAD_NOW, 0, when + 40 + 10 * n);
      until_cycle(when + 1);
      dequeues_before = count_dequeues;
      deq_ready_low_most[lane] = 0;
      deq_ready_low_run[lane] = 0;
      cycles(300);
      lane_count = int'(count_dequeues - dequeues_before);
      $display("incast to slice %0d: %0d dequeues accepted in 300 cycles, deq_ready[%0d] low for at most %0d cycles in a row",
               slice, lane_count, lane, deq_ready_low_most[lane]);
      check(lane_count >= 120, $sformatf("only %0d same-bank dequeues issued in 300 cycles of incast to slice %0d", lane_count, slice));
      check(deq_ready_low_most[lane] <= 8, $sformatf("deq_ready[%0d] stayed low for %0d cycles under incast to slice %0d",
                                                     lane, deq_ready_low_most[lane], slice));
      quiet(20);
    end

    // INCAST TO EACH SLICE, EVERY LANE SERVED
    for (int slice = 0; slice < 4; slice++) begin
      int served[4];
      incast = queue_in(slice, 5, 0);
      when = cycle + 2;
      for (int i = 0; i < 4; i++) begin
        served[i] = lane_decisions[i];
        for (int n = 0; n < 120; n++)
          enqueue(i, incast, pick(0, 3), when);
      end
      until_cycle(when + 200);
      for (int i = 0; i < 4; i++)
        check(lane_decisions[i] - served[i] >= 30, $sformatf("lane %0d got %0d decisions in 200 cycles of four-lane incast to slice %0d",
                                                            i, lane_decisions[i] - served[i], slice));
      quiet(20);
    end

    // DEQUEUE STREAMS TO EACH SLICE, EVERY LANE SERVED
    for (int slice = 0; slice < 4; slice++) begin
      int served[4];
      when = cycle + 2;
      for (int i = 0; i < 4; i++) begin
        served[i] = lane_dequeues[i];
        for (int n = 0; n < 120; n++)
          dequeue(i, queue_in(slice, pick(0, 7), 40 + pick(0, 31)), 0, 0, HEAD_NOW, 0, when);
      end
      until_cycle(when + 200);
      for (int i = 0; i < 4; i++)
        check(lane_dequeues[i] - served[i] >= 30, $sformatf("dequeue lane %0d got %0d dequeues in 200 cycles of four-lane streams to slice %0d",
                                                           i, lane_dequeues[i] - served[i], slice));
      quiet(20);
    end

    foreach (queues[n])
      enqueue(n % 4, queues[n], 0);
    quiet(20);
  endtask

  // POOLS
  task automatic threshold_walk(int queue, int class_id, int exponent, longint shared, longint class_size, int longest = 63);
    int drops;
    int lane;
    record_t r;
    set_entry(queue, class_id, exponent);
    write_register(ADDR_SHARED_LIMIT, shared);
    write_register(class_limit_addr(class_id), class_size);
    quiet(24);
    drops = 0;
    for (int n = 0; n < 60 && drops < 3; n++) begin
      lane = pick(0, 3);
      enqueue_now(lane, queue, (n % 5 == 4) ? 0 : pick(1, (drops == 0) ? 63 : longest));
      if (last_action[queue] == DROP)
        drops++;
      cycles(5);
    end
    void'(model.settled_record(queue, r));
    dequeue(0, queue, r.onchip > 63 ? 63 : r.onchip, 0);
    while (r.onchip > 63) begin
      r.onchip -= 63;
      dequeue(0, queue, r.onchip > 63 ? 63 : r.onchip, 0);
    end
    quiet(40);
  endtask

  task automatic test_pools();
    int exponents[8];
    int queue;
    int top_class;
    record_t r;
    int prior;
    bit [63:0] word;
    longint data;
    watchdog_limit = 60000;
    start_run();
    egress_takes = 0;

    // THRESHOLD ARITHMETIC, ONE REQUEST AT A TIME
    // The class pool is the smaller one in half of the walks, the shared pool in the other half.
    exponents = '{0, 1, 2, 3, 5, 8, 12, 15};
    for (int n = 0; n < 24; n++) begin
      int exponent;
      exponent = exponents[n % 8];
      queue = queue_in(n % 4, n % 8, 10 + n);
      if (exponent >= 8)
        threshold_walk(queue, n % model.num_classes, exponent, 'hFFFFF - pick(0, 'h3FFFF) * ((n / 8) % 2), 'hFFFFF - pick(0, 'h3FFFF) * (n % 2));
      else if ((n / 8) % 2)
        threshold_walk(queue, n % model.num_classes, exponent, pick(900, 6000), pick(100, 900));
      else
        threshold_walk(queue, n % model.num_classes, exponent, pick(100, 900), pick(900, 6000));
    end
    // Large pools with the smaller one less than 2^18 cells below the other, and short packets,
    // so that a walk ends within a few cells of its threshold.
    for (int n = 0; n < 16; n++) begin
      longint larger;
      longint smaller;
      larger = 'hFFFFF - pick(0, 'h1FFFF);
      smaller = larger - pick(1, 'h3FFFF);
      queue = queue_in(n % 4, (n + 3) % 8, 40 + n);
      if (n % 2)
        threshold_walk(queue, n % model.num_classes, 12 + n % 4, larger, smaller, 15);
      else
        threshold_walk(queue, n % model.num_classes, 12 + n % 4, smaller, larger, 15);
    end
    write_register(ADDR_SHARED_LIMIT, 'hFFFFF);
    for (int c = 0; c < model.num_classes; c++)
      write_register(class_limit_addr(c), 'hFFFFF);
    quiet(40);
    expect_pools_empty("after the threshold walks");

    // THE 4095 CAP ON THE THRESHOLD
    queue = queue_in(1, 5, 100);
    for (int i = 0; i < 4; i++)
      for (int n = 0; n < 265; n++)
        enqueue(i, queue, 63);
    quiet(20);
    void'(model.settled_record(queue, r));
    check(r.onchip <= 65520 && r.onchip + 63 > 65520, $sformatf("queue filled to %0d cells, not to the 65520 cells of the largest threshold", r.onchip));
    check(last_action[queue] == DROP, "the last enqueue beyond the largest threshold was not dropped");
    read_statistics();

    // POOL EXHAUSTION UNDER TRAFFIC
    reset_unit(16);
    wait_initialized();
    egress_takes = 1;
    for (int w = 0; w < 16; w++) begin
      for (int e = 0; e < 8; e++)
        word[8*e +: 8] = 8'((((w + e) % 4) << 4) | ((w + e) % 4));
      set_word(w, word);
    end
    write_register(ADDR_SHARED_LIMIT, 3000);
    for (int c = 1; c < 4; c++)
      write_register(class_limit_addr(c), 1200);
    quiet(24);
    traffic(1, 1, 100, 15, 0, 127, 0, 63);
    cycles(1200);

    // CLASS CHANGE OF NON-EMPTY QUEUES UNDER TRAFFIC
    for (int w = 0; w < 8; w++) begin
      for (int e = 0; e < 8; e++)
        word[8*e +: 8] = 8'((((w + e) % 4) << 4) | ((2 + (w + e) % 4) % model.num_classes));
      set_word(w, word);
    end
    cycles(600);
    drain();
    expect_pools_empty("after the drain");
    read_statistics();

    // CLASS ADOPTION OF ONE QUEUE
    write_register(ADDR_SHARED_LIMIT, 'hFFFFF);
    for (int c = 0; c < model.num_classes; c++)
      write_register(class_limit_addr(c), 'hFFFFF);
    queue = 200;
    set_entry(queue, 1, 0);
    quiet(24);
    enqueue_now(0, queue, 30, ONCHIP, "class 1 fill");
    set_entry(queue, 3, 0);
    quiet(8);
    read_register(class_drops_addr(1), data);
    enqueue_now(1, queue, 10, DROP, "new class while old cells stay");
    expect_register(class_drops_addr(1), data + 1, "drop charged to the record's class");
    drain();
    enqueue_now(2, queue, 12, ONCHIP, "new class after the drain");
    expect_register(class_used_addr(3), 12, "cells charged to the adopted class");
    expect_register(class_used_addr(1), 0, "old class emptied");
    drain();

    // OUT-OF-RANGE CLASS CODES
    top_class = model.num_classes - 1;
    word = model.cfg_words[7];
    write_register(ADDR_CFG_INDEX, 7);
    write_register(ADDR_CFG_DATA_LO, (model.num_classes << 8) | (word[31:0] & 'hFFFF00FF));
    write_register(ADDR_CFG_DATA_HI, word[63:32]);
    write_register(ADDR_CFG_COMMAND, 2);
    expect_register(ADDR_CFG_COMMAND, 'h100, $sformatf("class %0d rejected", model.num_classes));
    write_register(ADDR_CFG_DATA_HI, 'h0F000000);
    write_register(ADDR_CFG_COMMAND, 2);
    expect_register(ADDR_CFG_COMMAND, 'h100, "class 15 rejected");
    write_register(ADDR_CFG_COMMAND, 1);
    expect_register(ADDR_CFG_DATA_LO, word[31:0], "rejected word not written");
    expect_register(ADDR_CFG_DATA_HI, word[63:32], "rejected word not written");
    expect_register(ADDR_CFG_COMMAND, 0, "read command clears the rejection");
    word[7:0] = 8'('h10 | top_class);
    set_word(7, word);
    expect_register(ADDR_CFG_COMMAND, 0, "valid word accepted");
    for (int c = model.num_classes; c < 16; c++) begin
      write_register(class_limit_addr(c), 123);
      write_register(class_age_addr(c), 3);
      read_register(class_limit_addr(c), data);
      read_register(class_used_addr(c), data);
      read_register(class_age_addr(c), data);
      read_register(class_drops_addr(c), data);
      read_register(class_spills_addr(c), data);
    end
    enqueue_now(0, 56, 5, ONCHIP, "entry written after a rejection");
    expect_register(class_used_addr(top_class), 5, "class of the new entry");
  endtask

  // SPILL STATE, BUCKETS AND CREDITS
  task automatic test_spill();
    longint rate_from;
    int queue;
    int spills_before;
    int cells_before;
    longint data;
    watchdog_limit = 30000;
    for (int k = 0; k < 4; k++) begin
      hbm_capacity[k] = 512;
      hbm_drain_period[k] = 2;
    end
    hbm_capacity[1] = 63;
    hbm_drain_period[1] = 8;
    start_run();
    egress_takes = 0;
    for (int k = 0; k < 4; k++)
      set_bucket(k, 'h4000, 1024);
    write_register(ADDR_SHARED_LIMIT, 0);
    quiet(80);
    expect_register(hbm_credits_addr(1), 63, "credits of the 63-cell write queue");

    // EIGHT BACK-TO-BACK 63-CELL SPILLS AT 63 CREDITS
    queue = queue_in(1, 2, 5);
    spills_before = spills_on[1];
    for (int i = 0; i < 4; i++) begin
      enqueue(i, queue, 63, cycle + 2);
      enqueue(i, queue, 63, cycle + 2);
    end
    quiet(20);
    check(spills_on[1] - spills_before == 1, $sformatf("%0d of eight 63-cell requests spilled against 63 credits", spills_on[1] - spills_before));
    cycles(63 * 8 + 40);
    expect_register(hbm_credits_addr(1), 63, "credits after the write queue drained");
    spills_before = spills_on[1];
    cells_before = spilled_cells[1];
    for (int i = 0; i < 4; i++) begin
      enqueue(i, queue, 8, cycle + 2);
      enqueue(i, queue, 8, cycle + 2);
    end
    quiet(20);
    check(spills_on[1] - spills_before == 7, $sformatf("%0d of eight 8-cell requests spilled against 63 credits", spills_on[1] - spills_before));

    // SPILL STATE
    for (int s = 0; s < 4; s += 2) begin
      queue = queue_in(s, 4, 9);
      write_register(ADDR_SHARED_LIMIT, 0);
      quiet(24);
      enqueue_now(0, queue, 0, ONCHIP, "empty packet with no free space");
      enqueue_now(0, queue, 20, SPILL, "no free space");
      write_register(ADDR_SHARED_LIMIT, 'hFFFFF);
      quiet(24);
      enqueue_now(1, queue, 10, SPILL, "spill state holds");
      dequeue(2, queue, 20, 1);
      quiet(20);
      enqueue_now(3, queue, 4, SPILL, "spill state holds while HBM cells remain");
      dequeue(2, queue, 14, 1);
      quiet(20);
      enqueue_now(1, queue, 5, ONCHIP, "spill state cleared");
      dequeue(0, queue, 5, 0);
      dequeue(1, queue, 3, 1);
      quiet(20);
    end
    read_statistics();

    // SPILL STATE ACROSS A MERGED DEQUEUE
    // An enqueue and a dequeue of a spilling queue are accepted together on empty lanes, so they reach the
    // slice in one cycle and merge. The dequeue leaves HBM cells and the bucket has no tokens, so the
    // enqueue is dropped, and the spill state must still turn the next packet away from on-chip space.
    for (int s = 0; s < 4; s++)
      for (int source = 0; source < 2; source++) begin
        longint when;
        queue = queue_in(s, 5, 11 + source);
        while (hbm_used[s] > 0 || hbm_owed[s] > 0)
          @(posedge clk);
        enqueue_now(0, queue, 10, ONCHIP, "on-chip cells ahead of the spill");
        write_register(ADDR_SHARED_LIMIT, 0);
        quiet(24);
        enqueue_now(1, queue, 20, SPILL, "no free space");
        write_register(ADDR_SHARED_LIMIT, 'hFFFFF);
        set_bucket(s, 0, 0);
        quiet(24);
        when = cycle + 2;
        enqueue(2, queue, 5, when);
        dequeue(3, queue, 4, source, HEAD_NOW, 0, when);
        quiet(20);
        check(last_action[queue] == DROP, $sformatf("enqueue merged with a dequeue of queue %0d got action %0d with no tokens", queue, last_action[queue]));
        enqueue_now(0, queue, 3, DROP, $sformatf("spill state after a merged dequeue from %s", source ? "HBM" : "on-chip storage"));
        set_bucket(s, 'h4000, 1024);
        dequeue(1, queue, 63, 1);
        dequeue(1, queue, 63, 0);
        quiet(20);
      end
    read_statistics();

    // TOKEN THROTTLE
    write_register(ADDR_SHARED_LIMIT, 0);
    set_bucket(3, 256, 100);
    quiet(24);
    spills_before = spills_on[3];
    cells_before = spilled_cells[3];
    for (int i = 0; i < 4; i++)
      for (int n = 0; n < 150; n++)
        enqueue(i, queue_in(3, n % 8, 20 + i), 63);
    quiet(20);
    $display("throttle: %0d spills, %0d cells from 600 requests", spills_on[3] - spills_before, spilled_cells[3] - cells_before);
    check(spilled_cells[3] - cells_before <= 100 + 620 + 63, $sformatf("%0d cells spilled at 1 cell a cycle with depth 100", spilled_cells[3] - cells_before));
    check(spills_on[3] - spills_before >= 4, $sformatf("only %0d spills at 1 cell a cycle", spills_on[3] - spills_before));

    // SIGNED TOKEN COUNT AND REFILL RATE ON EVERY CHANNEL
    for (int k = 0; k < 4; k++)
      while (hbm_used[k] > 0 || hbm_owed[k] > 0)
        @(posedge clk);
    for (int k = 0; k < 4; k++) begin
      longint tokens;
      int rate;
      int depth;
      depth = (k % 2) ? 2 : 1;
      set_bucket(k, 'h4000, depth);
      quiet(24);
      write_register(bucket_rate_addr(k), 0);
      quiet(8);
      expect_register(bucket_tokens_addr(k), 256 * depth, "bucket full at its depth");
      enqueue_now(k, queue_in(k, 6, 40), 63, SPILL, "spill with one or two cells of tokens");
      quiet(8);
      tokens = 256 * depth - 63 * 256;
      expect_register(bucket_tokens_addr(k), tokens, "tokens below zero after the debit");
      enqueue_now((k + 1) % 4, queue_in(k, 6, 41), 1, DROP, "no tokens");
      expect_register(bucket_tokens_addr(k), tokens, "refund of a request that was not permitted");
      rate = pick(100, 700);
      write_register(bucket_depth_addr(k), 1024);
      write_register(bucket_rate_addr(k), rate);
      rate_from = cycle;
      cycles(pick(20, 40));
      read_register(bucket_tokens_addr(k), data);
      data = longint'(signed'(data[31:0]));
      check(data >= tokens + rate * (cycle - rate_from - 16) && data <= tokens + rate * (cycle - rate_from + 8),
            $sformatf("tokens %0d, %0d cycles after a refill of %0d from %0d", data, cycle - rate_from, rate, tokens));
      set_bucket(k, 'h4000, 1024);
      quiet(24);
      expect_register(bucket_tokens_addr(k), 256 * 1024, "bucket refilled to its depth");

      // Refill from zero in steps that do not divide the one-cell depth, read on the way to the cap.
      write_register(bucket_depth_addr(k), 1);
      write_register(bucket_rate_addr(k), 0);
      quiet(8);
      enqueue_now(k, queue_in(k, 6, 42), 1, SPILL, "spill of one cell empties a one-cell bucket");
      quiet(8);
      expect_register(bucket_tokens_addr(k), 0, "one-cell bucket after a one-cell spill");
      rate = 3 + 2 * k;
      write_register(bucket_rate_addr(k), rate);
      for (int n = 0; n < 24; n++) begin
        read_register(bucket_tokens_addr(k), data);
        check(data == 256 || (data % rate == 0 && data < 256), $sformatf("tokens %0d on the way to a 256 cap in steps of %0d", data, rate));
      end
      expect_register(bucket_tokens_addr(k), 256, "one-cell bucket at its cap");

      // A debit that leaves the count just below the cap, followed by one that takes it far below.
      // From the 3 tokens that a one-cell spill leaves, 84 zero-length requests at a refill of 3 reach 255.
      // Every request is debited, and only a cap taken too early changes the count modulo 3. A long tick
      // keeps sweep slots out of the run of requests.
      set_control(15, 1);
      write_register(bucket_rate_addr(k), 3);
      quiet(8);
      enqueue(0, queue_in(k, 6, 43), 1);
      for (int n = 0; n < 84; n++)
        enqueue(0, queue_in(k, 7, 43), 0);
      enqueue(0, queue_in(k, 6, 43), 20);
      quiet(8);
      check(decision_run[0] == 86, $sformatf("the 86 requests to bucket %0d left in %0d consecutive cycles, not all", k, decision_run[0]));
      read_register(bucket_tokens_addr(k), data);
      data = longint'(signed'(data[31:0]));
      tokens = 255 + 3 - 20 * 256;
      check(data >= tokens && data < 256 && (data - tokens) % 3 == 0, $sformatf("tokens %0d after a debit to 255 and one of 20 cells, expected %0d plus a multiple of 3", data, tokens));
      set_control(4, 1);
      set_bucket(k, 'h4000, 1024);
      quiet(24);
    end

    // CREDIT RESTART AFTER A RESET
    traffic(1, 0, 60, 0, 0, NUM_QUEUES - 1, 1, 63);
    random_slice_mask = 'h4;
    cycles(60);
    hbm_noise = 1;
    reset_unit(16);
    stop_traffic();
    wait_initialized();
    hbm_noise = 0;
    random_slice_mask = 'hF;
    for (int k = 0; k < 4; k++)
      set_bucket(k, 'h4000, 1024);
    write_register(ADDR_SHARED_LIMIT, 0);
    quiet(20);
    while (hbm_used[2] > 0 || hbm_owed[2] > 0)
      @(posedge clk);
    cycles(8);
    read_register(hbm_credits_addr(2), data);
    check(data == hbm_capacity[2], $sformatf("HBM_CREDITS[2] is %0d after the restart, the empty write queue has %0d cells",
                                            data, hbm_capacity[2]));
    traffic(1, 0, 80, 0, 2048, 3071, 1, 63);
    cycles(400);
    stop_traffic();
    quiet(20);
  endtask

  // REGISTER PORT
  task automatic test_registers();
    int ids[$];
    int top_class;
    longint data;
    int addresses[$];
    int addr;
    bit [63:0] word;
    watchdog_limit = 30000;

    // CONFIGURATION WRITE IN THE FIRST CYCLE AFTER RESET
    // The class count is not known yet, so the word holds only codes below the smallest count.
    reset_cycles_left = 16;
    cycles(4);
    ids.push_back(post_register(1, ADDR_CFG_INDEX, 127));
    ids.push_back(post_register(1, ADDR_CFG_DATA_LO, 'h03122130));
    ids.push_back(post_register(1, ADDR_CFG_DATA_HI, 'h32211003));
    ids.push_back(post_register(0, ADDR_STATUS, 0));
    ids.push_back(post_register(1, ADDR_CFG_COMMAND, 2));
    while (reset_cycles_left > 0 || in_reset)
      @(posedge clk);
    foreach (ids[i])
      wait_register(ids[i]);
    wait_initialized();
    cycles(4);
    write_register(ADDR_CFG_DATA_LO, 0);
    write_register(ADDR_CFG_DATA_HI, 0);
    write_register(ADDR_CFG_COMMAND, 1);
    expect_register(ADDR_CFG_DATA_LO, 'h03122130, "word written during initialization");
    expect_register(ADDR_CFG_DATA_HI, 'h32211003, "word written during initialization");

    // RESET VALUES AND THE WHOLE MAP
    for (int a = 0; a < 'h40; a += 4)
      addresses.push_back(a);
    for (int c = 0; c < 16; c++)
      for (int o = 0; o < 16; o += 4)
        addresses.push_back(ADDR_CLASS_BASE + 16 * c + o);
    for (int c = 0; c < 32; c++) begin
      addresses.push_back(ADDR_COUNTER_BASE + 8 * c);
      addresses.push_back(ADDR_COUNTER_BASE + 8 * c + 4);
    end
    for (int a = ADDR_BUCKET_BASE; a < ADDR_BUCKET_BASE + 'h50; a += 4)
      addresses.push_back(a);
    addresses.push_back('h3FC);
    addresses.push_back('h400);
    addresses.push_back('h800);
    addresses.push_back('hFFC);
    addresses.push_back('h035);
    addresses.push_back('h00B);
    foreach (addresses[i])
      void'(post_register(0, addresses[i], 0));
    quiet(8);

    // WRITES AND READ-BACK
    set_control(15, 1);
    quiet(8);
    foreach (addresses[i]) begin
      addr = addresses[i] & 'hFFC;
      if (addr == ADDR_CONTROL || addr == ADDR_ECC_INJECT || addr == ADDR_CFG_COMMAND)
        continue;
      void'(post_register(1, addresses[i], $urandom));
      void'(post_register(0, addresses[i], 0));
    end
    quiet(8);
    write_register(ADDR_ECC_INJECT, 'hA5);
    expect_register(ADDR_ECC_INJECT, 'hA5, "ECC_INJECT read-back");
    write_register(ADDR_ECC_INJECT, 0);
    write_register(ADDR_CONTROL, 'hFFFFFFFF);
    expect_register(ADDR_CONTROL, 'h10F, "CONTROL read-back");
    write_register(ADDR_CONTROL, 'h10F);
    write_register(ADDR_CFG_COMMAND, 3);
    write_register(ADDR_CFG_COMMAND, 0);
    read_register(ADDR_CFG_COMMAND, data);

    // LIMITS BACK TO THEIR RESET VALUES
    write_register(ADDR_SHARED_LIMIT, 'hFFFFF);
    for (int c = 0; c < model.num_classes; c++) begin
      write_register(class_limit_addr(c), 'hFFFFF);
      write_register(class_age_addr(c), 15);
    end
    for (int k = 0; k < 4; k++)
      set_bucket(k, 'h4000, 1024);
    quiet(24);

    // DEQUEUES LONGER THAN THE OCCUPANCY
    enqueue_now(0, 77, 10, ONCHIP, "fill");
    dequeue(1, 77, 25, 0);
    dequeue(2, 78, 5, 1);
    quiet(40);
    expect_register(ADDR_DEQ_ERRORS, 2, "short dequeues counted");
    enqueue_now(0, 77, 3, ONCHIP, "after a short dequeue");
    check(last_depth[77] == 3, $sformatf("queue 77 holds %0d cells after a short dequeue and 3 more", last_depth[77]));

    // BACK-TO-BACK ACCESSES UNDER TRAFFIC
    set_control(2, 1);
    traffic(1, 1, 70, 70, 0, NUM_QUEUES - 1, 0, 63);
    cycles(100);
    for (int n = 0; n < 400; n++) begin
      case (pick(0, 9))
        0: begin
          word = 0;
          for (int e = 0; e < 8; e++)
            word[8*e +: 8] = 8'((pick(0, 15) << 4) | pick(0, model.num_classes - 1));
          void'(post_register(1, ADDR_CFG_INDEX, pick(0, 511)));
          void'(post_register(1, ADDR_CFG_DATA_LO, word[31:0]));
          void'(post_register(1, ADDR_CFG_DATA_HI, word[63:32]));
          void'(post_register(1, ADDR_CFG_COMMAND, 2));
        end
        1: begin
          void'(post_register(1, ADDR_CFG_INDEX, pick(0, 511)));
          void'(post_register(1, ADDR_CFG_COMMAND, 1));
          void'(post_register(0, ADDR_CFG_DATA_LO, 0));
          void'(post_register(0, ADDR_CFG_DATA_HI, 0));
        end
        2: void'(post_register(1, ADDR_CONTROL, 'h100 | pick(0, 3)));
        default: void'(post_register(0, addresses[pick(0, addresses.size() - 1)], 0));
      endcase
      if (n % 40 == 39)
        while (reg_plan.size() > 0)
          @(posedge clk);
    end
    while (reg_plan.size() > 0)
      @(posedge clk);
    stop_traffic();
    quiet(40);
    read_statistics();

    // RESET IN MID-TRAFFIC, THEN A WRITE TO QUEUE 1023 IN THE FIRST CYCLE
    top_class = model.num_classes - 1;
    traffic(1, 1, 80, 80, 0, NUM_QUEUES - 1, 0, 63);
    cycles(150);
    reset_cycles_left = 16;
    cycles(4);
    stop_traffic();
    ids.delete();
    ids.push_back(post_register(1, ADDR_CFG_INDEX, 127));
    ids.push_back(post_register(1, ADDR_CFG_DATA_LO, 'h11111111));
    ids.push_back(post_register(1, ADDR_CFG_DATA_HI, (top_class << 24) | 'h111111));
    ids.push_back(post_register(1, ADDR_CFG_COMMAND, 2));
    while (reset_cycles_left > 0 || in_reset)
      @(posedge clk);
    foreach (ids[i])
      wait_register(ids[i]);
    wait_initialized();
    for (int q = 0; q < NUM_QUEUES; q++)
      stored[q].delete();
    stocked.delete();
    for (int q = 0; q < NUM_QUEUES; q++)
      stocked_at[q] = -1;
    enqueue_now(0, 1023, 9, ONCHIP, "queue 1023 after its entry was written");
    expect_register(class_used_addr(top_class), 9, "class written in the first cycle after reset");
    write_register(ADDR_CFG_COMMAND, 1);
    expect_register(ADDR_CFG_DATA_HI, (top_class << 24) | 'h111111, "word written in the first cycle after reset");
  endtask

  // ECC
  // Injection is set only around single operations, and the sweep is kept away by a long tick.
  task automatic inject_once(int queue, int lane, int mask_bits, int length, int model_mask);
    write_register(ADDR_ECC_INJECT, mask_bits);
    cycles(16);
    enqueue_now(lane, queue, length, ONCHIP, "write with injection");
    cycles(16);
    write_register(ADDR_ECC_INJECT, 0);
    model.inject(queue, model_mask);
    cycles(16);
  endtask

  task automatic test_ecc();
    int queue;
    int other;
    int queues[4];
    longint corrected;
    longint uncorrectable;
    watchdog_limit = 20000;
    start_run();
    egress_takes = 0;
    set_control(15, 1);
    quiet(20);
    for (int k = 0; k < 4; k++)
      queues[k] = queue_in(k, k + 2, 40 + k);

    for (int k = 0; k < 4; k++) begin
      queue = queues[k];
      other = queue_in((k + 1) % 4, 1, 70);

      // SINGLE ERROR
      enqueue_now(0, queue, 5, ONCHIP, "clean fill");
      write_register(ADDR_ECC_INJECT, 1 << k);
      cycles(16);
      enqueue_now(1, queue, 3, ONCHIP, "write with a single injected error");
      enqueue_now(2, other, 4, ONCHIP, "write on another slice during injection");
      cycles(16);
      write_register(ADDR_ECC_INJECT, 0);
      model.inject(queue, 1);
      cycles(16);
      enqueue_now(3, queue, 2, ONCHIP, "read of a corrected record");
      check(last_depth[queue] == 10, $sformatf("corrected record gave depth %0d, not 10", last_depth[queue]));
      enqueue_now(0, other, 1, ONCHIP, "other slice clean");
      read_statistics();

      // DOUBLE ERROR
      inject_once(queue, 1, 1 << (4 + k), 1, 3);
      enqueue_now(2, queue, 1, ONCHIP, "read of an uncorrectable record");
      check(last_depth[queue] == 9, $sformatf("uncorrectable record gave depth %0d, not the stored 8 plus 1", last_depth[queue]));

      // DOUBLE WINS
      inject_once(queue, 3, (1 << k) | (1 << (4 + k)), 2, 3);
      enqueue_now(0, queue, 1, ONCHIP, "both injections set");

      // DEQUEUE READS AND FORWARDED READS
      inject_once(queue, 1, 1 << k, 1, 1);
      dequeue(2, queue, 2, 0);
      quiet(24);
      inject_once(queue, 2, 1 << k, 1, 1);
      enqueue(0, queue, 1, cycle + 2);
      enqueue(1, queue, 1, cycle + 3);
      quiet(24);
      inject_once(queue, 3, 1 << (4 + k), 1, 3);
      dequeue(0, queue, 1, 0);
      quiet(24);
      enqueue_now(1, queue, 0, ONCHIP, "after a dequeue read an uncorrectable record");
      read_statistics();
    end

    // TWO SLICES CORRECTED IN ONE CYCLE
    for (int k = 0; k < 2; k++) begin
      write_register(ADDR_ECC_INJECT, 1 << k);
      cycles(16);
      enqueue_now(k, queues[k], 1, ONCHIP, "write with a single injected error");
      cycles(16);
      write_register(ADDR_ECC_INJECT, 0);
      model.inject(queues[k], 1);
    end
    cycles(16);
    enqueue(0, queues[0], 1, cycle + 2);
    enqueue(1, queues[1], 1, cycle + 2);
    quiet(24);
    read_register(ADDR_ECC_CORRECTED, corrected);
    read_register(ADDR_ECC_UNCORRECTABLE, uncorrectable);
    $display("ecc: %0d corrected and %0d uncorrectable reads counted", corrected, uncorrectable);
  endtask

  // RESET
  // Every reset is at its minimum length, in mid-traffic, with an access on every port in the first cycle after it.
  // Returns the register access, which starts in that cycle.
  function automatic int reset_with_accesses();
    longint first_after;
    reset_cycles_left = 16;
    first_after = cycle + 17;
    for (int i = 0; i < 4; i++) begin
      enqueue(i, pick(0, NUM_QUEUES - 1), pick(0, 63), first_after);
      dequeue(i, pick(0, NUM_QUEUES - 1), pick(1, 63), pick(0, 1), HEAD_NOW, 0, first_after);
    end
    hbm_noise = 1;
    return post_register(0, ADDR_ID + 4 * pick(0, 13), 0);
  endfunction

  task automatic test_reset();
    int id;
    watchdog_limit = 30000;

    // FIRST CYCLE AFTER RESET
    // The HBM side has no free space yet, so any count comes from pulses sent while spill_credit_ready was low.
    for (int k = 0; k < 4; k++)
      hbm_capacity[k] = 0;
    id = reset_with_accesses();
    wait_register(id);
    cycles(30);
    hbm_noise = 0;
    wait_initialized();
    read_status();
    quiet(20);
    for (int k = 0; k < 4; k++)
      expect_register(hbm_credits_addr(k), 0, "pulses sent while spill_credit_ready was low");
    for (int k = 0; k < 4; k++) begin
      hbm_capacity[k] = 1024;
      hbm_owed[k] = 1024;
    end
    expect_register(ADDR_DEQ_ERRORS, 4, "four dequeues of empty queues from the first cycle after reset");

    // DEQUEUE LONGER THAN THE OCCUPANCY
    egress_takes = 0;
    enqueue_now(0, 300, 10, ONCHIP, "fill");
    dequeue(1, 300, 25, 0);
    quiet(40);
    expect_register(ADDR_DEQ_ERRORS, 5, "dequeue longer than the occupancy");
    enqueue_now(2, 300, 0, ONCHIP, "after a short dequeue");
    check(last_depth[300] == 0, $sformatf("queue 300 holds %0d cells after a short dequeue", last_depth[300]));

    // RESET AT EVERY DEPTH OF THE PIPELINE
    // On an idle unit every lane takes an enqueue to a slice of its own and a dequeue in one cycle, then an
    // enqueue to one shared slice, which waits in the lane for its turn. The reset's first edge falls 0 to
    // 16 cycles after the first handshake, so it meets them at every stage from the lanes to the decision
    // registers. None of them may leave a decision, spill, pool delta, counter event or record change after
    // the reset, which the statistics and the next enqueue to each queue show. At depth 0 the handshake
    // falls on the reset's first edge and is ignored, so the requests wait on the ports through
    // initialization. Idle lanes offer requests that are never taken while ready is low.
    for (int depth = 0; depth <= 16; depth++) begin
      int queues[8];
      longint accepted;
      if (depth % 2) begin
        for (int k = 0; k < 4; k++)
          set_bucket(k, 'h4000, 1024);
        write_register(ADDR_SHARED_LIMIT, 0);
      end
      quiet(24);
      accepted = cycle + 2;
      for (int i = 0; i < 4; i++) begin
        queues[i] = queue_in((i + depth) % 4, i, depth);
        queues[4 + i] = queue_in(depth % 4, i, 64 + depth);
        enqueue(i, queues[i], pick(1, 63), accepted);
        enqueue(i, queues[4 + i], pick(1, 63), accepted);
        dequeue(i, queue_in((i + depth + 1) % 4, 4 + i, depth), pick(1, 63), pick(0, 1), HEAD_NOW, 0, accepted);
      end
      until_cycle(accepted + depth - 1);
      reset_cycles_left = 16;
      offer_unready = 1;
      wait_initialized();
      offer_unready = 0;
      quiet(20);
      read_statistics();
      for (int n = 0; n < 8; n++)
        enqueue_now(n % 4, queues[n], 1, ONCHIP, $sformatf("first enqueue after a reset %0d cycles behind an earlier one", depth));
      quiet(20);
      read_statistics();
    end

    // REGISTER ACCESS HELD ACROSS A RESET
    // The reset meets the access one or two cycles after it started, before its acknowledgement. The
    // requester keeps it up, so it becomes an access of the first cycle after the reset.
    reg_carry = 1;
    for (int n = 0; n < 8; n++) begin
      longint limit;
      limit = pick(1, 'hFFFFE);
      case (n % 4)
        0: id = post_register(1, ADDR_SHARED_LIMIT, limit);
        1: id = post_register(0, ADDR_ID, 0);
        2: id = post_register(1, class_age_addr(n % model.num_classes), n);
        default: id = post_register(1, ADDR_CFG_COMMAND, 1);
      endcase
      while (!reg_busy)
        @(posedge clk);
      until_cycle(reg_start + n % 2);
      reset_cycles_left = 16;
      wait_register(id);
      check(!reg_lost.exists(id), $sformatf("access %0d held across a reset was lost", n));
      wait_initialized();
      quiet(8);
      case (n % 4)
        0: expect_register(ADDR_SHARED_LIMIT, limit, "write held across a reset");
        2: expect_register(class_age_addr(n % model.num_classes), n, "write held across a reset");
        default: ;
      endcase
    end
    reg_carry = 0;
    egress_takes = 1;

    // RESETS IN MID-TRAFFIC
    // Each reset meets a register access that started 0 to 7 cycles before it.
    for (int round = 0; round < 8; round++) begin
      for (int k = 0; k < 4; k++)
        set_bucket(k, 'h4000, 1024);
      write_register(ADDR_SHARED_LIMIT, pick(3000, 30000));
      traffic(1, 1, 90, 90, 0, NUM_QUEUES - 1, 0, 63);
      for (int n = 0; n < 30; n++)
        void'(post_register(0, ADDR_TIME + 4 * pick(0, 12), 0));
      cycles(pick(150, 300));
      while (reg_plan.size() > 0 || reg_busy)
        @(posedge clk);
      void'(post_register(round % 2, (round % 2) ? ADDR_CFG_INDEX : ADDR_ID + 4 * pick(0, 13), pick(0, 511)));
      while (!reg_busy)
        @(posedge clk);
      until_cycle(reg_start + round);
      id = reset_with_accesses();
      stop_traffic();
      offer_unready = 1;
      while (reset_cycles_left > 0 || in_reset)
        @(posedge clk);
      cycles(30);
      hbm_noise = 0;
      wait_register(id);
      wait_initialized();
      offer_unready = 0;
      quiet(20);
      read_statistics();

      // The egress still holds packets from before the reset.
      traffic(1, 1, 70, 90, 0, NUM_QUEUES - 1, 0, 63);
      cycles(200);
      stop_traffic();
      quiet(24);
      read_statistics();
    end
    drain();
    read_statistics();
  endtask

  // HEAD AGE
  // Queues left alone for more than 2^15 and 2^16 ticks while one slice carries steady traffic.
  task automatic test_age();
    int paused;
    int old_head;
    int young;
    longint start;
    longint old_start;
    int pause;
    watchdog_limit = 80000;
    pause = 65536 + 300;
    void'($value$plusargs("pause=%d", pause));
    // The largest write queue returns a pulse in every cycle, so that the credit count reaches 65535.
    for (int k = 0; k < 4; k++)
      hbm_capacity[k] = 65535;
    start_run();
    egress_takes = 0;
    set_control(0, 1);
    write_register(class_age_addr(1), 6);
    for (int n = 0; n < 8; n++)
      set_entry(queue_in(0, n, 1), 1, 0);
    quiet(20);

    // AGE LIMIT OF 64 TICKS
    for (int n = 0; n < 8; n++) begin
      young = queue_in(0, n, 1);
      enqueue_now(n % 4, young, 5, ONCHIP, "empty queue");
      cycles(20 + 8 * n);
      enqueue_now((n + 1) % 4, young, 5);
      cycles(4);
    end
    for (int n = 0; n < 8; n++) begin
      young = queue_in(0, n, 1);
      dequeue(n % 4, young, 1, 0, HEAD_BEFORE, 40 + 4 * n);
      cycles(24);
      enqueue_now(n % 4, young, 1);
    end

    // AGE BOUNDARIES
    // Uncontended decisions leave exactly 11 cycles after acceptance, so ages can be set to the tick.
    write_register(class_age_addr(2), 4);
    for (int shift = 0; shift < 3; shift++) begin
      set_control(shift, 1);
      for (int n = 0; n < 8; n++)
        set_entry(queue_in(1, n, 2), 2, 0);
      quiet(20);
      for (int distance = 10; distance <= 22 * (1 << shift); distance += (1 << shift) / 2 + 1) begin
        longint when;
        young = queue_in(1, distance % 8, 2);
        when = cycle + 2;
        enqueue(0, young, 1, when);
        enqueue(1, young, 1, when + distance);
        until_cycle(when + distance + 20);
        dequeue(2, young, 2, 0, HEAD_NOW);
        cycles(24);
      end
      for (int offset = 24; offset <= 40; offset++) begin
        young = queue_in(1, offset % 8, 2);
        enqueue_now(0, young, 3);
        cycles(20);
        dequeue(1, young, 1, 0, HEAD_BEFORE, offset);
        cycles(20);
        enqueue_now(2, young, 1);
        dequeue(3, young, 3, 0, HEAD_NOW);
        cycles(24);
      end
    end
    set_control(0, 1);
    quiet(20);

    // LONG PAUSES
    paused = queue_in(2, 3, 50);
    old_head = queue_in(2, 4, 51);
    enqueue_now(0, paused, 10, ONCHIP, "queue to pause");
    start = cycle;
    enqueue_now(1, old_head, 20, ONCHIP, "queue for an old head");
    cycles(20);
    dequeue(2, old_head, 5, 0, HEAD_BEFORE, 32768);
    old_start = cycle;
    quiet(4);

    // STEADY TRAFFIC TO SLICE 2, EGRESS PAUSED
    traffic(1, 0, 6, 0, 2048, 3071, 0, 12);
    random_first = 2048 + 64;
    while (cycle < old_start + 32768 + 400)
      @(posedge clk);
    enqueue_now(3, old_head, 1, DROP, "head older than 2^15 ticks, swept and not wrapped");
    while (cycle < start + pause)
      @(posedge clk);
    stop_traffic();
    quiet(4);
    enqueue_now(0, paused, 1, DROP, "queue paused for more than 2^16 ticks");
    dequeue(1, paused, 1, 0, HEAD_NOW);
    cycles(30);
    enqueue_now(2, paused, 1, ONCHIP, "head renewed by a dequeue");
    check(cycle - start > 65536, "the pause was shorter than 2^16 ticks");
    for (int k = 0; k < 4; k++)
      expect_register(hbm_credits_addr(k), 65535, "credits of the largest write queue");
  endtask

  // ORDER
  // Dequeues of one queue across lanes, a dequeue with no next packet, and class adoption.
  task automatic order_pair(int queue, int lane_first, int lane_second, int gap, bit newer_last);
    longint when;
    when = cycle + 2;
    dequeue(lane_first, queue, 1, 0, newer_last ? HEAD_BEFORE : HEAD_NOW, newer_last ? 32768 : 0, when);
    dequeue(lane_second, queue, 1, 0, newer_last ? HEAD_NOW : HEAD_BEFORE, newer_last ? 0 : 32768, when + gap);
    cycles(gap + 24);
    enqueue_now(pick(0, 3), queue, 1, newer_last ? ONCHIP : DROP,
                $sformatf("dequeues on lanes %0d then %0d, %0d cycles apart", lane_first, lane_second, gap));
  endtask

  task automatic test_order();
    longint data;
    int queue;
    int lanes[4];
    int last_lane;
    bit newest_now;
    longint when;
    int order_queues[$];
    int top_class;
    watchdog_limit = 60000;
    start_run();
    egress_takes = 0;
    set_control(0, 1);
    write_register(class_age_addr(1), 6);
    for (int w = 0; w < 8; w++)
      set_word(w * 64, 64'h0101010101010101);
    quiet(20);
    for (int w = 0; w < 8; w++)
      for (int e = 0; e < 8; e++)
        order_queues.push_back(w * 512 + e);
    foreach (order_queues[n])
      enqueue(n % 4, order_queues[n], 50);
    quiet(20);

    // TWO DEQUEUES IN ONE CYCLE, LOWER LANE FIRST
    for (int n = 0; n < 12; n++) begin
      lanes[0] = pick(0, 3);
      lanes[1] = (lanes[0] + pick(1, 3)) % 4;
      if (lanes[0] > lanes[1]) begin
        lanes[2] = lanes[0];
        lanes[0] = lanes[1];
        lanes[1] = lanes[2];
      end
      order_pair(order_queues[n], lanes[0], lanes[1], 0, n % 2);
    end

    // TWO DEQUEUES IN DIFFERENT CYCLES
    for (int n = 0; n < 12; n++) begin
      lanes[0] = pick(0, 3);
      lanes[1] = (lanes[0] + pick(0, 3)) % 4;
      order_pair(order_queues[12 + n], lanes[0], lanes[1], pick(1, 3), n % 2);
    end

    // DEQUEUES HELD BEHIND AN OLDER ONE UNDER BANK CONTENTION
    // Four dequeues on four lanes, two per cycle. The higher lane of the later cycle is the newest.
    for (int n = 0; n < 10; n++) begin
      int newest;
      queue = order_queues[24 + n];
      when = cycle + 2;
      for (int i = 0; i < 4; i++)
        for (int m = 0; m < 6; m++)
          enqueue(i, queue_in(queue >> 10, queue & 7, 100 + m), 1, when);
      for (int i = 0; i < 4; i++)
        lanes[i] = i;
      for (int i = 3; i > 0; i--) begin
        last_lane = pick(0, i);
        newest = lanes[i];
        lanes[i] = lanes[last_lane];
        lanes[last_lane] = newest;
      end
      newest = (lanes[2] > lanes[3]) ? 2 : 3;
      newest_now = n % 2;
      for (int step = 0; step < 4; step++)
        dequeue(lanes[step], queue, 1, 0, (step == newest) == newest_now ? HEAD_NOW : HEAD_BEFORE, 32768, when + step / 2);
      cycles(40);
      enqueue_now(pick(0, 3), queue, 1, newest_now ? ONCHIP : DROP, "newest of four dequeues across lanes");
    end
    quiet(20);

    // SAME-QUEUE DEQUEUES IN FULL LANES
    // Every dequeue lane carries a stream to one slice, so that lanes hold older dequeues while newer ones arrive.
    for (int n = 0; n < 120; n++) begin
      int picks;
      queue = order_queues[n % 24];
      enqueue_now(n % 4, queue, 8);
      cycles(20);
      when = cycle + 2;
      picks = 0;
      for (int i = 0; i < 4; i++)
        for (int m = 0; m < 8; m++) begin
          if (pick(0, 5) == 0 && picks < 3) begin
            dequeue(i, queue, 1, 0, pick(0, 1) ? HEAD_NOW : HEAD_BEFORE, 32768, when + m);
            picks++;
          end
          else begin
            dequeue(i, queue_in(queue >> 10, pick(0, 7), 120 + pick(0, 7)), 0, pick(0, 1), HEAD_NOW, 0, when + m);
          end
        end
      cycles(50);
      enqueue_now(pick(0, 3), queue, 1);
      cycles(4);
    end
    quiet(20);

    // EMPTY QUEUES WITH AN OLD HEAD
    // The top class has no pool space and no bucket is set, so a packet of one or more cells is dropped and
    // leaves the empty record with its old head. A following empty packet is stored, since the queue is empty.
    top_class = model.num_classes - 1;
    write_register(class_limit_addr(top_class), 0);
    write_register(class_age_addr(top_class), 6);
    for (int n = 0; n < 40; n++) begin
      queue = queue_in(n % 4, (n / 4) % 8, 60 + n / 32);
      set_entry(queue, (n % 2) ? top_class : 1, 0);
      quiet(8);
      enqueue_now(n % 4, queue, 6);
      cycles(20);
      when = cycle + 2;
      dequeue((n + 1) % 4, queue, 6, 0, HEAD_BEFORE, 32768, when);
      enqueue((n + 2) % 4, queue, (n % 2) ? pick(1, 10) : 0, when + 20);
      enqueue((n + 3) % 4, queue, (n % 2) ? 0 : pick(1, 10), when + 20 + (n % 5));
      cycles(50);
      dequeue(n % 4, queue, 63, 0, HEAD_NOW);
      quiet(24);
    end
    for (int n = 0; n < 40; n++) begin
      queue = queue_in(n % 4, (n / 4) % 8, 60 + n / 32);
      enqueue_now(n % 4, queue, pick(1, 20), (n % 2) ? DROP : ONCHIP, "fill");
      if (n % 2)
        continue;
      cycles(20);
      when = cycle + 2;
      dequeue((n + 1) % 4, queue, 63, 0, HEAD_BEFORE, 32768, when);
      enqueue((n + 2) % 4, queue, pick(0, 10), when + (n / 2) % 5);
      cycles(40);
      dequeue(n % 4, queue, 63, 0, HEAD_NOW);
      quiet(24);
    end

    // A YOUNGER DEQUEUE WAITS FOR AN OLDER ONE IN A BUSY LANE
    // Three lanes carry streams to the slice of the queue. The older dequeue sits behind a stream entry
    // while the younger one reaches the head of the idle lane.
    for (int n = 0; n < 160; n++) begin
      int older_lane;
      int younger_lane;
      bit younger_now;
      queue = order_queues[n % 24];
      enqueue_now(n % 4, queue, 4);
      cycles(20);
      older_lane = pick(0, 3);
      younger_lane = (older_lane + pick(1, 3)) % 4;
      younger_now = n % 2;
      when = cycle + 2;
      for (int i = 0; i < 4; i++)
        if (i != younger_lane)
          for (int m = 0; m < 6; m++) begin
            dequeue(i, queue_in(queue >> 10, pick(0, 7), 120 + pick(0, 7)), 0, 0, HEAD_NOW, 0, when);
            if (i == older_lane && m == 0)
              dequeue(older_lane, queue, 1, 0, younger_now ? HEAD_BEFORE : HEAD_NOW, 32768, when);
          end
      dequeue(younger_lane, queue, 1, 0, younger_now ? HEAD_NOW : HEAD_BEFORE, 32768, when + 4 + (n / 48));
      cycles(30);
      enqueue_now(pick(0, 3), queue, 1, younger_now ? ONCHIP : DROP, "younger dequeue held behind an older one");
      cycles(4);
    end
    quiet(20);

    // EVERY PAIR OF BUFFER SLOTS
    // The older dequeue enters the slot chosen by the two or three stream entries ahead of it, and the
    // younger one follows in the next cycle, in the slot chosen by a dequeue to another slice ahead of it.
    // The enqueue that shows the last head comes more than 16 cycles after the younger dequeue, and soon
    // enough that a head of now is still within the 64-tick age limit.
    for (int n = 0; n < 48; n++) begin
      int older_lane;
      int younger_lane;
      int older_slot;
      int younger_slot;
      int ahead;
      int target;
      int slice;
      bit younger_now;
      older_lane = n / 12;
      younger_lane = (older_lane + 1 + (n / 4) % 3) % 4;
      older_slot = n % 2;
      younger_slot = (n / 2) % 2;
      younger_now = pick(0, 1);
      queue = order_queues[n % 24];
      slice = queue >> 10;
      enqueue_now(n % 4, queue, 4);
      cycles(20);
      if (deq_write_slot[younger_lane] != younger_slot)
        dequeue(younger_lane, queue_in((slice + 1) % 4, 0, 127), 0, 0);
      ahead = (deq_write_slot[older_lane] == older_slot) ? 2 : 3;
      target = lane_dequeues[older_lane] + ahead + 1;
      for (int i = 0; i < 4; i++)
        if (i != younger_lane)
          for (int m = 0; m < 6; m++) begin
            if (i == older_lane && m == ahead)
              dequeue(older_lane, queue, 1, 0, younger_now ? HEAD_BEFORE : HEAD_NOW, 32768);
            dequeue(i, queue_in(slice, pick(0, 7), 120 + pick(0, 7)), 0, 0);
          end
      while (lane_dequeues[older_lane] < target)
        @(posedge clk);
      check(deq_write_slot[younger_lane] == younger_slot && deq_write_slot[older_lane] != older_slot,
            $sformatf("dequeue lanes %0d and %0d are not at the slots meant for the order pair", older_lane, younger_lane));
      dequeue(younger_lane, queue, 1, 0, younger_now ? HEAD_NOW : HEAD_BEFORE, 32768);
      cycles(24);
      enqueue_now(pick(0, 3), queue, 1, younger_now ? ONCHIP : DROP,
                  $sformatf("dequeue in lane %0d slot %0d after an older one in lane %0d slot %0d", younger_lane, younger_slot, older_lane, older_slot));
      cycles(4);
    end
    quiet(20);

    // DEQUEUE WITH NO NEXT PACKET AGAINST A NEW PACKET
    for (int n = 0; n < 12; n++) begin
      queue = order_queues[34 + n];
      dequeue(0, queue, 63, 0, HEAD_NOW);
      quiet(24);
      enqueue_now(1, queue, 10, ONCHIP, "one packet");
      cycles(30);
      when = cycle + 2;
      dequeue(pick(0, 3), queue, 10, 0, HEAD_NOW, 0, when + ((n % 2) ? 0 : pick(1, 4)));
      enqueue(pick(0, 3), queue, 5, when + ((n % 2) ? pick(1, 4) : 0));
      cycles(40);
      enqueue_now(2, queue, 1, ONCHIP, "head close to the new packet");
    end
    quiet(20);

    // CLASS ADOPTION
    for (int n = 0; n < 6; n++) begin
      queue = order_queues[46 + n];
      set_entry(queue, 2, 0);
      quiet(8);
      read_register(class_drops_addr(1), data);
      enqueue_now(0, queue, 4, DROP, "new class while cells of the old class stay");
      expect_register(class_drops_addr(1), data + 1, "drop charged to the old class");
      dequeue(1, queue, 63, 0, HEAD_NOW);
      quiet(40);
      enqueue_now(2, queue, 7, ONCHIP, "new class once the queue is empty");
      expect_register(class_used_addr(2), 7 * (n + 1), "cells charged to the adopted class");
    end

    // ADOPTION BY A DROP, WITH HBM CELLS LEFT
    for (int k = 0; k < 4; k++)
      set_bucket(k, 'h4000, 1024);
    queue = order_queues[52];
    write_register(ADDR_SHARED_LIMIT, 0);
    dequeue(0, queue, 63, 0, HEAD_NOW);
    quiet(40);
    enqueue_now(1, queue, 9, SPILL, "spill of a class 1 queue");
    set_entry(queue, 3, 0);
    write_register(ADDR_SHARED_LIMIT, 'hFFFFF);
    quiet(24);
    enqueue_now(2, queue, 3, SPILL, "spill state holds after the class change");
    expect_register(class_spills_addr(3), 1, "spill charged to the adopted class");
    read_statistics();
  endtask

  // RANDOM MIX
  task automatic test_random();
    int phase_cycles;
    bit [63:0] word;
    watchdog_limit = 30000;
    phase_cycles = 1500;
    for (int k = 0; k < 4; k++) begin
      hbm_capacity[k] = pick(64, 600);
      hbm_drain_period[k] = pick(1, 6);
    end
    start_run();
    for (int phase = 0; phase < 5; phase++) begin
      set_control(pick(0, 4), pick(0, 1));
      for (int k = 0; k < 4; k++)
        set_bucket(k, pick(0, 3) == 0 ? 0 : pick(64, 'h5000), pick(0, 2000));
      write_register(ADDR_SHARED_LIMIT, pick(0, 3) == 0 ? 'hFFFFF : pick(1000, 20000));
      for (int c = 0; c < model.num_classes; c++) begin
        write_register(class_limit_addr(c), pick(0, 1) ? 'hFFFFF : pick(500, 8000));
        write_register(class_age_addr(c), pick(8, 15));
      end
      for (int n = 0; n < 8; n++) begin
        for (int e = 0; e < 8; e++)
          word[8*e +: 8] = 8'((pick(0, 4) << 4) | pick(0, model.num_classes - 1));
        set_word(pick(0, 511), word);
      end
      quiet(24);
      race_percent = (phase == 4) ? 3 : 0;
      traffic(1, 1, pick(30, 100), pick(30, 100), 0, (phase % 2) ? 255 : NUM_QUEUES - 1, 0, 63);
      for (int n = 0; n < phase_cycles / 10; n++) begin
        if (pick(0, 3) == 0) begin
          for (int e = 0; e < 8; e++)
            word[8*e +: 8] = 8'((pick(0, 4) << 4) | pick(0, model.num_classes - 1));
          void'(post_register(1, ADDR_CFG_INDEX, pick(0, 511)));
          void'(post_register(1, ADDR_CFG_DATA_LO, word[31:0]));
          void'(post_register(1, ADDR_CFG_DATA_HI, word[63:32]));
          void'(post_register(1, ADDR_CFG_COMMAND, 2));
        end
        else begin
          void'(post_register(0, pick(0, 'h33F) & 'hFFC, 0));
        end
        cycles(10);
      end
      stop_traffic();
      race_percent = 0;
      quiet(40);
      read_statistics();
    end
    drain();
    read_statistics();
  endtask
