--- a/tb/bac_model_pkg.sv
+++ b/tb/bac_model_pkg.sv
@@ -11,6 +11,9 @@
   localparam int ORDER_WINDOW    = 16;
   localparam int AGE_SATURATION  = 32768;
   localparam int HBM_MAX         = 1048575;
+  localparam longint COUNT_MAX   = 64'hFFFF_FFFF;
+  localparam int LIMIT_MAX       = 'hFF000;   // largest legal pool limit, and its reset value
+  localparam int LIMIT_OVERSHOOT = 4 * 11 * 63;   // cells admitted within the pool counters' lag
   localparam longint NEVER       = 64'sh3fff_ffff_ffff_ffff;
 
   // ACTIONS
@@ -82,6 +85,11 @@
   localparam int KEY_ECC_CORRECTED    = 49;
   localparam int KEY_ECC_UNCORRECTABLE = 50;
 
+  // FATE OF AN EVENT AGAINST A COUNTER WRITE
+  localparam int OVERWRITTEN = 0;
+  localparam int EITHER      = 1;
+  localparam int KEPT        = 2;
+
   // TYPES
   typedef struct {
     int     onchip;
@@ -97,6 +105,7 @@
     longint amount;
     longint t;
     bit     from_dequeue;
+    longint accepted;   // cycle in which its enqueue or dequeue was accepted
   } entry_t;
 
   typedef struct {
@@ -120,6 +129,16 @@
     longint value;
   } change_t;
 
+  // An error counter from one write, or from reset, to the next, with the folded events that count on top.
+  typedef struct {
+    bit     written;
+    longint start;
+    longint ack;
+    longint value;
+    longint kept;
+    longint either;   // may or may not have been overwritten
+  } epoch_t;
+
   // AGE AND HEAD TIME
   function automatic int age_of(longint now, longint head);
     longint age;
@@ -145,7 +164,7 @@
   endfunction
 
   function automatic bit same_entry(entry_t a, entry_t b);
-    return a.key == b.key && a.amount == b.amount && a.t == b.t && a.from_dequeue == b.from_dequeue;
+    return a.key == b.key && a.amount == b.amount && a.t == b.t && a.from_dequeue == b.from_dequeue && a.accepted == b.accepted;
   endfunction
 
   function automatic string show_record(record_t r);
@@ -271,6 +290,7 @@
     longint    ledger_base[64];
     longint    ledger_slack[64];   // effects lost where two readings with different counts were merged
     entry_t    ledger[$];
+    epoch_t    epochs[64][$];      // error counters only, the latest last
 
     // TIME
     longint    cycle;
@@ -314,9 +334,9 @@
 
     function new();
       num_classes = 0;
-      shared_limit = new(64'hFFFFF);
+      shared_limit = new(LIMIT_MAX);
       for (int c = 0; c < MAX_CLASSES; c++) begin
-        class_limit[c] = new(64'hFFFFF);
+        class_limit[c] = new(LIMIT_MAX);
         class_age[c] = new(15);
       end
       for (int k = 0; k < NUM_SLICES; k++) begin
@@ -353,6 +373,10 @@
       ledger.delete();
       ledger_base = '{default: 0};
       ledger_slack = '{default: 0};
+      for (int key = KEY_DEQ_ERRORS; key <= KEY_ECC_UNCORRECTABLE; key++) begin
+        epochs[key].delete();
+        epochs[key].push_back('{default: 0});
+      end
       for (int r = 0; r < RING; r++)
         dec_times[r] = 0;
       for (int k = 0; k < NUM_SLICES; k++) begin
@@ -426,14 +450,40 @@
         ledger.push_back(entry);
     endfunction
 
-    // Entries older than the cutoff are final for every later question.
+    // A write to an error counter overwrites the events of operations accepted 32 or more cycles before the
+    // access started and keeps those accepted more than 8 cycles after reg_ack.
+    function int fate(epoch_t epoch, entry_t entry);
+      if (!epoch.written || entry.accepted > epoch.ack + 8)
+        return KEPT;
+      if (entry.accepted <= epoch.start - 32)
+        return OVERWRITTEN;
+      return EITHER;
+    endfunction
+
+    function bit is_counter(int key);
+      return key >= KEY_DEQ_ERRORS && key <= KEY_ECC_UNCORRECTABLE;
+    endfunction
+
+    // Entries older than the cutoff are final for every later question. An error counter event is folded
+    // into every epoch still kept, since a read judged late may belong to an earlier one.
     function void fold(longint cutoff);
       entry_t kept[$];
       foreach (ledger[i]) begin
-        if (ledger[i].t < cutoff)
-          ledger_base[ledger[i].key] += ledger[i].amount;
-        else
+        if (ledger[i].t >= cutoff) begin
           kept.push_back(ledger[i]);
+        end
+        else if (is_counter(ledger[i].key)) begin
+          foreach (epochs[ledger[i].key][e]) begin
+            case (fate(epochs[ledger[i].key][e], ledger[i]))
+              KEPT:   epochs[ledger[i].key][e].kept += ledger[i].amount;
+              EITHER: epochs[ledger[i].key][e].either += ledger[i].amount;
+              default: ;
+            endcase
+          end
+        end
+        else begin
+          ledger_base[ledger[i].key] += ledger[i].amount;
+        end
       end
       ledger = kept;
     endfunction
@@ -494,6 +544,44 @@
       end
     endfunction
 
+    // An error counter read from start to ack. Its value is that of the last write acknowledged before the
+    // read, or 0 from reset, plus the events that the write kept, and it stops at 0xFFFFFFFF.
+    function void counter_range(int key, longint start, longint ack, output longint low, output longint high);
+      epoch_t epoch;
+      longint pending;
+      epoch = epochs[key][0];
+      foreach (epochs[key][e])
+        if (!epochs[key][e].written || epochs[key][e].ack < start)
+          epoch = epochs[key][e];
+      low = epoch.value + epoch.kept - ledger_slack[key];
+      high = epoch.value + epoch.kept + epoch.either + ledger_slack[key];
+      foreach (ledger[i]) begin
+        if (ledger[i].key != key || fate(epoch, ledger[i]) == OVERWRITTEN)
+          continue;
+        if (fate(epoch, ledger[i]) == KEPT && ledger[i].t <= start - (ledger[i].from_dequeue ? 32 : 16))
+          low += ledger[i].amount;
+        if (ledger[i].t <= ack + 8)
+          high += ledger[i].amount;
+      end
+      foreach (unsettled_list[n]) begin
+        pending = 0;
+        foreach (hypotheses[unsettled_list[n]][h]) begin
+          longint sum;
+          sum = 0;
+          foreach (hypotheses[unsettled_list[n]][h].effects[e])
+            if (hypotheses[unsettled_list[n]][h].effects[e].key == key && fate(epoch, hypotheses[unsettled_list[n]][h].effects[e]) != OVERWRITTEN)
+              sum += hypotheses[unsettled_list[n]][h].effects[e].amount;
+          if (sum > pending)
+            pending = sum;
+        end
+        high += pending;
+      end
+      if (low > COUNT_MAX)
+        low = COUNT_MAX;
+      if (high > COUNT_MAX)
+        high = COUNT_MAX;
+    endfunction
+
     // CONFIGURATION ENTRIES
     function void entry_candidates(int queue, longint accepted, longint decided, ref int entries[$]);
       int word;
@@ -572,13 +660,14 @@
 
     // RECORD READ
     // A record stored with an injected error is repaired or damaged at its next read.
-    function void read_record(int queue, hypothesis h, longint t);
+    function void read_record(int queue, hypothesis h, longint t, longint accepted, bit from_dequeue);
       entry_t effect;
       if (corruption[queue] == 0 || h.repaired)
         return;
       h.repaired = 1;
       effect.t = t;
-      effect.from_dequeue = 0;
+      effect.from_dequeue = from_dequeue;
+      effect.accepted = accepted;
       effect.amount = 1;
       if (corruption[queue] == 3) begin
         h.record.onchip = h.record.onchip ^ 3;
@@ -594,7 +683,7 @@
     function void apply_dequeue(int queue, hypothesis h, dequeue_t d);
       int applied;
       entry_t effect;
-      read_record(queue, h, d.t);
+      read_record(queue, h, d.t, d.t, 1);
       if (d.source) begin
         applied = (d.length < h.record.hbm) ? d.length : h.record.hbm;
         h.record.hbm -= applied;
@@ -609,6 +698,7 @@
         h.record.spill = 0;
       effect.t = d.t;
       effect.from_dequeue = 1;
+      effect.accepted = d.t;
       if (!d.source && applied > 0) begin
         effect.key = h.record.class_id;
         effect.amount = -applied;
@@ -894,7 +984,7 @@
           for (int j = prior.taken; j < take; j++)
             apply_dequeue(queue, prior, dequeues[queue][j]);
           prior.taken = take;
-          read_record(queue, prior, t);
+          read_record(queue, prior, t, request.t, 0);
           foreach (entries[e]) begin
             int class_id;
             int exponent;
@@ -919,6 +1009,7 @@
                 next.record = after[action];
                 effect.t = t;
                 effect.from_dequeue = 0;
+                effect.accepted = request.t;
                 if (action == ONCHIP) begin
                   effect.key = after[action].class_id;
                   effect.amount = request.length;
@@ -985,6 +1076,7 @@
       effect.amount = 1;
       effect.t = t;
       effect.from_dequeue = 0;
+      effect.accepted = t;
       book(effect);
     endfunction
 
@@ -1042,13 +1134,13 @@
         high = dec_time_at(ack) + 16;
       end
       else if (a == ADDR_ECC_CORRECTED) begin
-        ledger_range(KEY_ECC_CORRECTED, KEY_ECC_CORRECTED, start - 16, start - 32, ack + 8, low, high);
+        counter_range(KEY_ECC_CORRECTED, start, ack, low, high);
       end
       else if (a == ADDR_ECC_UNCORRECTABLE) begin
-        ledger_range(KEY_ECC_UNCORRECTABLE, KEY_ECC_UNCORRECTABLE, start - 16, start - 32, ack + 8, low, high);
+        counter_range(KEY_ECC_UNCORRECTABLE, start, ack, low, high);
       end
       else if (a == ADDR_DEQ_ERRORS) begin
-        ledger_range(KEY_DEQ_ERRORS, KEY_DEQ_ERRORS, start - 16, start - 32, ack + 8, low, high);
+        counter_range(KEY_DEQ_ERRORS, start, ack, low, high);
       end
       else if (a == ADDR_CFG_INDEX) begin
         low = cfg_index & 'h1FF;
@@ -1138,6 +1230,28 @@
       return 1;
     endfunction
 
+    function int counter_key(int addr);
+      case (addr & 'hFFC)
+        ADDR_ECC_CORRECTED:     return KEY_ECC_CORRECTED;
+        ADDR_ECC_UNCORRECTABLE: return KEY_ECC_UNCORRECTABLE;
+        ADDR_DEQ_ERRORS:        return KEY_DEQ_ERRORS;
+        default:                return -1;
+      endcase
+    endfunction
+
+    // Reads wait 24 cycles to be judged, so the few epochs kept cover every read still open.
+    function void write_counter(int key, longint value, longint start, longint ack);
+      epoch_t epoch;
+      epoch = '{default: 0};
+      epoch.written = 1;
+      epoch.start = start;
+      epoch.ack = ack;
+      epoch.value = value;
+      epochs[key].push_back(epoch);
+      if (epochs[key].size() > 16)
+        void'(epochs[key].pop_front());
+    endfunction
+
     // Register writes take effect in the model at their acknowledgement.
     function string complete_write(int addr, longint data, longint start, longint ack);
       int a;
@@ -1153,6 +1267,8 @@
         return $sformatf("write to 0x%03h before STATUS gave the class count", a);
       if (a == ADDR_CONTROL)
         control = data & 'h10F;
+      else if (a == ADDR_ECC_CORRECTED || a == ADDR_ECC_UNCORRECTABLE || a == ADDR_DEQ_ERRORS)
+        write_counter(counter_key(a), data, start, ack);
       else if (a == ADDR_ECC_INJECT)
         ecc_inject = data & 'hFF;
       else if (a == ADDR_CFG_INDEX)
--- a/tb/bac_top_tb.sv
+++ b/tb/bac_top_tb.sv
@@ -179,6 +179,7 @@
   int        length_high;
   int        race_percent;
   int        deq_slice_mask;
+  bit        reserved[NUM_QUEUES];   // kept out of random traffic
 
   // egress store
   packet_t   stored[NUM_QUEUES][$];
@@ -193,6 +194,7 @@
   longint    count_decisions;
   longint    count_dequeues;
   longint    count_enqueues;
+  longint    onchip_cells;
   int        latency_low;
   int        latency_high;
   int        timed_count;
@@ -320,7 +322,7 @@
   function automatic bit random_queue(output int queue);
     for (int attempt = 0; attempt < 8; attempt++) begin
       queue = pick(random_first, random_last);
-      if (((random_slice_mask >> (queue >> 10)) & 1) == 0)
+      if (((random_slice_mask >> (queue >> 10)) & 1) == 0 || reserved[queue])
         continue;
       if (chance(race_percent))
         return 1;
@@ -520,6 +522,8 @@
           slot_delays++;
         check(cycle - accepted == expected, $sformatf("uncontended decision for queue %0d on lane %0d took %0d cycles, not %0d", queue, i, cycle - accepted, expected));
       end
+      if (action == ONCHIP)
+        onchip_cells += length;
       if (action == ONCHIP || action == SPILL) begin
         packet.length = length;
         packet.source = (action == SPILL);
@@ -1158,6 +1162,7 @@
       last_action[q] = -1;
       last_depth[q] = -1;
       decided[q] = 0;
+      reserved[q] = 0;
     end
     stocked.delete();
     egress_takes = 1;
@@ -1175,6 +1180,7 @@
     count_decisions = 0;
     count_dequeues = 0;
     count_enqueues = 0;
+    onchip_cells = 0;
     latency_low = 1000;
     latency_high = 0;
     timed_count = 0;
@@ -1220,7 +1226,12 @@
       "hammer":    test_hammer();
       "pools":     test_pools();
       "spill":     test_spill();
-      "registers": test_registers();
+      // The sign-off bench takes twelve runs at most, so the error counter test shares the registers run.
+      "registers": begin
+        test_registers();
+        test_counters();
+      end
+      "counters":  test_counters();
       "ecc":       test_ecc();
       "reset":     test_reset();
       "age":       test_age();
--- a/tb/bac_top_tests.svh
+++ b/tb/bac_top_tests.svh
@@ -402,6 +402,8 @@
   task automatic test_pools();
     int exponents[8];
     int queue;
+    longint cells_before;
+    longint cells;
     int top_class;
     record_t r;
     int prior;
@@ -419,7 +421,7 @@
       exponent = exponents[n % 8];
       queue = queue_in(n % 4, n % 8, 10 + n);
       if (exponent >= 8)
-        threshold_walk(queue, n % model.num_classes, exponent, 'hFFFFF - pick(0, 'h3FFFF) * ((n / 8) % 2), 'hFFFFF - pick(0, 'h3FFFF) * (n % 2));
+        threshold_walk(queue, n % model.num_classes, exponent, LIMIT_MAX - pick(0, 'h3FFFF) * ((n / 8) % 2), LIMIT_MAX - pick(0, 'h3FFFF) * (n % 2));
       else if ((n / 8) % 2)
         threshold_walk(queue, n % model.num_classes, exponent, pick(900, 6000), pick(100, 900));
       else
@@ -430,7 +432,7 @@
     for (int n = 0; n < 16; n++) begin
       longint larger;
       longint smaller;
-      larger = 'hFFFFF - pick(0, 'h1FFFF);
+      larger = LIMIT_MAX - pick(0, 'h1FFFF);
       smaller = larger - pick(1, 'h3FFFF);
       queue = queue_in(n % 4, (n + 3) % 8, 40 + n);
       if (n % 2)
@@ -438,9 +440,9 @@
       else
         threshold_walk(queue, n % model.num_classes, 12 + n % 4, smaller, larger, 15);
     end
-    write_register(ADDR_SHARED_LIMIT, 'hFFFFF);
+    write_register(ADDR_SHARED_LIMIT, LIMIT_MAX);
     for (int c = 0; c < model.num_classes; c++)
-      write_register(class_limit_addr(c), 'hFFFFF);
+      write_register(class_limit_addr(c), LIMIT_MAX);
     quiet(40);
     expect_pools_empty("after the threshold walks");
 
@@ -483,9 +485,9 @@
     read_statistics();
 
     // CLASS ADOPTION OF ONE QUEUE
-    write_register(ADDR_SHARED_LIMIT, 'hFFFFF);
+    write_register(ADDR_SHARED_LIMIT, LIMIT_MAX);
     for (int c = 0; c < model.num_classes; c++)
-      write_register(class_limit_addr(c), 'hFFFFF);
+      write_register(class_limit_addr(c), LIMIT_MAX);
     queue = 200;
     set_entry(queue, 1, 0);
     quiet(24);
@@ -530,6 +532,32 @@
     end
     enqueue_now(0, 56, 5, ONCHIP, "entry written after a rejection");
     expect_register(class_used_addr(top_class), 5, "class of the new entry");
+
+    // POOLS FILLED TO THE RESET LIMITS
+    // Every entry is at class 0 and exponent 0, and lane i offers a 63-cell packet to a queue of slice i
+    // in every cycle, with no dequeues. The cells admitted pass the limit only by the counters' lag, so
+    // every count stays below 2^20 and reads back whole, and a 1-cell packet then finds no room.
+    reset_unit(16);
+    wait_initialized();
+    egress_takes = 0;
+    cells_before = onchip_cells;
+    for (int n = 0; n < 9000; n++) begin
+      for (int i = 0; i < 4; i++)
+        if (enq_plan[i].size() == 0)
+          enqueue(i, queue_in(i, 0, 0) | pick(0, 511), 63);
+      @(posedge clk);
+    end
+    quiet(100);
+    cells = onchip_cells - cells_before;
+    $display("pools: %0d cells stored on chip against limits of %0d", cells, LIMIT_MAX);
+    expect_register(ADDR_SHARED_USED, cells, "SHARED_USED after filling the pools");
+    expect_register(class_used_addr(0), cells, "CLASS_USED[0] after filling the pools");
+    check(cells >= LIMIT_MAX - 16 * 63, $sformatf("the pools stopped %0d cells short of the limit of %0d", LIMIT_MAX - cells, LIMIT_MAX));
+    check(cells <= LIMIT_MAX + LIMIT_OVERSHOOT, $sformatf("%0d cells stored on chip, %0d over the limit of %0d, more than the %0d of the counters' lag",
+                                                        cells, cells - LIMIT_MAX, LIMIT_MAX, LIMIT_OVERSHOOT));
+    enqueue_now(0, 'hFE8, 1);
+    check(last_action['hFE8] != ONCHIP, $sformatf("1-cell packet to the empty queue 0xFE8 stored on chip with the pools full (action %0d, depth %0d)",
+                                                  last_action['hFE8], last_depth['hFE8]));
   endtask
 
   // SPILL STATE, BUCKETS AND CREDITS
@@ -581,7 +609,7 @@
       quiet(24);
       enqueue_now(0, queue, 0, ONCHIP, "empty packet with no free space");
       enqueue_now(0, queue, 20, SPILL, "no free space");
-      write_register(ADDR_SHARED_LIMIT, 'hFFFFF);
+      write_register(ADDR_SHARED_LIMIT, LIMIT_MAX);
       quiet(24);
       enqueue_now(1, queue, 10, SPILL, "spill state holds");
       dequeue(2, queue, 20, 1);
@@ -610,7 +638,7 @@
         write_register(ADDR_SHARED_LIMIT, 0);
         quiet(24);
         enqueue_now(1, queue, 20, SPILL, "no free space");
-        write_register(ADDR_SHARED_LIMIT, 'hFFFFF);
+        write_register(ADDR_SHARED_LIMIT, LIMIT_MAX);
         set_bucket(s, 0, 0);
         quiet(24);
         when = cycle + 2;
@@ -811,13 +839,18 @@
     read_register(ADDR_CFG_COMMAND, data);
 
     // LIMITS BACK TO THEIR RESET VALUES
-    write_register(ADDR_SHARED_LIMIT, 'hFFFFF);
+    write_register(ADDR_SHARED_LIMIT, LIMIT_MAX);
     for (int c = 0; c < model.num_classes; c++) begin
-      write_register(class_limit_addr(c), 'hFFFFF);
+      write_register(class_limit_addr(c), LIMIT_MAX);
       write_register(class_age_addr(c), 15);
     end
     for (int k = 0; k < 4; k++)
       set_bucket(k, 'h4000, 1024);
+
+    // ERROR COUNTERS CLEARED
+    write_register(ADDR_ECC_CORRECTED, 0);
+    write_register(ADDR_ECC_UNCORRECTABLE, 0);
+    write_register(ADDR_DEQ_ERRORS, 0);
     quiet(24);
 
     // DEQUEUES LONGER THAN THE OCCUPANCY
@@ -978,13 +1011,298 @@
     $display("ecc: %0d corrected and %0d uncorrectable reads counted", corrected, uncorrectable);
   endtask
 
+  // ERROR COUNTERS
+  // Rows 96 to 127 of every slice are kept out of random traffic. A dequeue from HBM of a queue in rows 124
+  // to 127 finds no HBM cells, so each is a dequeue error. A queue in rows 96 to 123 is stored once with an
+  // injected error and read once.
+  localparam int ECC_ROW = 96;
+  localparam int SHORT_ROW = 124;
+  localparam int ERROR_COUNTERS[3] = '{ADDR_ECC_CORRECTED, ADDR_ECC_UNCORRECTABLE, ADDR_DEQ_ERRORS};
+
+  int ecc_next[4];   // next unused queue of the ECC rows, per slice
+
+  function automatic int short_queue(int slice);
+    return queue_in(slice, pick(0, 7), pick(SHORT_ROW, 127));
+  endfunction
+
+  function automatic int ecc_queue(int slice);
+    int queue;
+    if (ecc_next[slice] >= 8 * (SHORT_ROW - ECC_ROW)) begin
+      fail($sformatf("no unused ECC queue left in slice %0d", slice));
+      ecc_next[slice] = 0;
+    end
+    queue = queue_in(slice, ecc_next[slice] % 8, ECC_ROW + ecc_next[slice] / 8);
+    ecc_next[slice]++;
+    return queue;
+  endfunction
+
+  // The injection is held for 16 cycles on either side of the writes. The packets are kept from the egress,
+  // so that no dequeue reads a damaged record.
+  task automatic corrupt(int queues[$], bit double_error);
+    int mask;
+    mask = 0;
+    foreach (queues[n])
+      mask |= 1 << ((queues[n] >> 10) + (double_error ? 4 : 0));
+    egress_takes = 0;
+    write_register(ADDR_ECC_INJECT, mask);
+    cycles(16);
+    foreach (queues[n])
+      enqueue(n % 4, queues[n], 0);
+    quiet(16);
+    write_register(ADDR_ECC_INJECT, 0);
+    foreach (queues[n])
+      model.inject(queues[n], double_error ? 3 : 1);
+    egress_takes = 1;
+    cycles(16);
+  endtask
+
+  // Events of one counter, either one from each slice in one cycle or one every 16 cycles. The first is
+  // accepted more than 8 cycles after the last reg_ack, so that no write before it may overwrite it.
+  task automatic counter_events(int addr, int count, bit one_cycle);
+    int queues[$];
+    longint when;
+    for (int n = 0; n < count; n++) begin
+      if (addr == ADDR_DEQ_ERRORS)
+        queues.push_back(short_queue(one_cycle ? n : pick(0, 3)));
+      else
+        queues.push_back(ecc_queue(one_cycle ? n : pick(0, 3)));
+    end
+    if (addr != ADDR_DEQ_ERRORS)
+      corrupt(queues, addr == ADDR_ECC_UNCORRECTABLE);
+    when = cycle + 10;
+    foreach (queues[n]) begin
+      if (addr == ADDR_DEQ_ERRORS)
+        dequeue(n % 4, queues[n], pick(1, 63), 1, HEAD_NOW, 0, one_cycle ? when : when + 16 * n);
+      else
+        enqueue(n % 4, queues[n], 1, one_cycle ? when : when + 16 * n);
+    end
+    quiet(24);
+  endtask
+
+  // Every counter takes each bit as 0 and as 1, and no two counters hold the same value.
+  task automatic counter_rounds(int gap, string what);
+    longint values[4][3];
+    values = '{'{'hAAAAAAAA, 'h55555555, 'h0F0F0F0F},
+               '{'h55555555, 'hAAAAAAAA, 'hF0F0F0F0},
+               '{'hFFFFFFFF, 'h00000001, 'h80000000},
+               '{0, 0, 0}};
+    for (int round = 0; round < 4; round++) begin
+      for (int c = 0; c < 3; c++) begin
+        cycles(gap);
+        write_register(ERROR_COUNTERS[c] | ((round == 1) ? 3 : 0), values[round][c]);
+      end
+      for (int c = 0; c < 3; c++) begin
+        cycles(gap);
+        expect_register(ERROR_COUNTERS[c], values[round][c], $sformatf("%s, round %0d", what, round));
+      end
+    end
+  endtask
+
+  // Writes and reads of one counter, back to back and some cycles apart, while its events go on.
+  task automatic writes_among_events(int addr, int accesses);
+    longint value;
+    for (int n = 0; n < accesses; n++) begin
+      case (pick(0, 3))
+        0: value = 0;
+        1: value = 'hFFFFFFFF - pick(0, 6);
+        default: value = $urandom;
+      endcase
+      void'(post_register(1, addr, value));
+      void'(post_register(0, addr, 0));
+      while (reg_plan.size() > 0 || reg_busy)
+        @(posedge clk);
+      cycles(pick(0, 12));
+      void'(post_register(0, addr, 0));
+      while (reg_plan.size() > 0 || reg_busy)
+        @(posedge clk);
+      cycles(pick(0, 12));
+    end
+  endtask
+
+  task automatic test_counters();
+    longint starts[8];
+    int counts[8];
+    longint expected;
+    longint when;
+    int addr;
+    int queues[$];
+    int doubles[$];
+    int latency;
+    int id;
+    watchdog_limit = cycle + 30000;
+    for (int q = 0; q < NUM_QUEUES; q++) begin
+      stored[q].delete();
+      stocked_at[q] = -1;
+      reserved[q] = ((q >> 3) & 127) >= ECC_ROW;
+    end
+    stocked.delete();
+    for (int k = 0; k < 4; k++)
+      ecc_next[k] = 0;
+    start_run();
+
+    // WRITE AND READ-BACK ON A PARKED UNIT
+    // Each access follows 40 idle cycles, so every gated clock has stopped. With TICK_SHIFT at its reset
+    // value a sweep slot opens the clocks for a few cycles in every 256, which the long tick rules out.
+    cycles(64);
+    counter_rounds(40, "parked unit at reset values");
+    set_control(15, 1);
+    counter_rounds(40, "parked unit, long tick");
+
+    // WRITE AND READ-BACK UNDER TRAFFIC
+    traffic(1, 1, 60, 60, 0, NUM_QUEUES - 1, 0, 63);
+    cycles(100);
+    counter_rounds(0, "busy unit");
+    stop_traffic();
+    quiet(24);
+
+    // CLASS COUNTERS IGNORE WRITES
+    // Each class takes one drop with no class space and no tokens, then one spill.
+    for (int c = 0; c < model.num_classes; c++) begin
+      set_entry(queue_in(c % 4, 1, 10 + c), c, 0);
+      write_register(class_limit_addr(c), 0);
+    end
+    quiet(24);
+    for (int c = 0; c < model.num_classes; c++)
+      enqueue_now(c % 4, queue_in(c % 4, 1, 10 + c), 5, DROP, "no class space and no tokens");
+    for (int k = 0; k < 4; k++)
+      set_bucket(k, 'h4000, 1024);
+    quiet(24);
+    for (int c = 0; c < model.num_classes; c++)
+      enqueue_now(c % 4, queue_in(c % 4, 1, 10 + c), 5, SPILL, "no class space");
+    for (int c = 0; c < model.num_classes; c++) begin
+      write_register(class_drops_addr(c), $urandom);
+      write_register(class_spills_addr(c), $urandom);
+      expect_register(class_drops_addr(c), 1, "CLASS_DROPS after a write");
+      expect_register(class_spills_addr(c), 1, "CLASS_SPILLS after a write");
+    end
+    for (int c = 0; c < 3; c++)
+      expect_register(ERROR_COUNTERS[c], 0, "error counter after writes to the class counters");
+    for (int c = 0; c < model.num_classes; c++)
+      write_register(class_limit_addr(c), LIMIT_MAX);
+    quiet(24);
+
+    // ONE EVENT AT A TIME UP TO THE LIMIT
+    for (int c = 0; c < 3; c++) begin
+      addr = ERROR_COUNTERS[c];
+      write_register(addr, 'hFFFFFFFD);
+      counter_events(addr, 1, 0);
+      expect_register(addr, 'hFFFFFFFE, "one event below the limit");
+      counter_events(addr, 1, 0);
+      expect_register(addr, 'hFFFFFFFF, "one event to the limit");
+      counter_events(addr, 3, 0);
+      expect_register(addr, 'hFFFFFFFF, "three events at the limit");
+      write_register(addr, 0);
+      expect_register(addr, 0, "saturated counter written with 0");
+      counter_events(addr, 1, 0);
+      expect_register(addr, 1, "one event after a write of 0");
+    end
+
+    // SEVERAL EVENTS IN ONE CYCLE
+    // One event from each slice in one cycle, added to values at and around the limit.
+    starts = '{'h7FFFFFFE, 'hFFFFFFF0, 'hFFFFFFFA, 'hFFFFFFFB, 'hFFFFFFFC, 'hFFFFFFFD, 'hFFFFFFFE, 'hFFFFFFFF};
+    counts = '{4, 4, 4, 4, 4, 3, 2, 4};
+    for (int c = 0; c < 3; c++) begin
+      addr = ERROR_COUNTERS[c];
+      for (int n = 0; n < 8; n++) begin
+        write_register(addr, starts[n]);
+        counter_events(addr, counts[n], 1);
+        expected = starts[n] + counts[n];
+        if (expected > 'hFFFFFFFF)
+          expected = 'hFFFFFFFF;
+        expect_register(addr, expected, $sformatf("%0d events in one cycle from 0x%08h", counts[n], starts[n]));
+      end
+      write_register(addr, 0);
+      counter_events(addr, 4, 1);
+      expect_register(addr, 4, "four events in one cycle after a write of 0");
+    end
+
+    // WRITES AMONG DEQUEUE ERRORS
+    // Dequeue lanes 0 and 1 carry the short dequeues, and random traffic takes the rest. The model holds
+    // every read to the window of the last write.
+    traffic(1, 1, 60, 60, 0, NUM_QUEUES - 1, 0, 63);
+    cycles(50);
+    for (int lane = 0; lane < 2; lane++) begin
+      when = cycle + 8;
+      for (int n = 0; n < 150; n++) begin
+        when += pick(1, 12);
+        dequeue(lane, short_queue(pick(0, 3)), pick(1, 63), 1, HEAD_NOW, 0, when);
+      end
+    end
+    writes_among_events(ADDR_DEQ_ERRORS, 30);
+    stop_traffic();
+    quiet(40);
+    read_statistics();
+
+    // WRITES AMONG ECC ERRORS
+    // Enqueue lanes 0 and 1 read the damaged records.
+    queues.delete();
+    for (int n = 0; n < 64; n++) begin
+      queues.push_back(ecc_queue(n % 4));
+      doubles.push_back(ecc_queue(n % 4));
+    end
+    corrupt(queues, 0);
+    corrupt(doubles, 1);
+    traffic(1, 1, 60, 60, 0, NUM_QUEUES - 1, 0, 63);
+    cycles(50);
+    for (int lane = 0; lane < 2; lane++) begin
+      when = cycle + 8;
+      for (int n = lane; n < 64; n += 2) begin
+        when += pick(2, 20);
+        enqueue(lane, queues[n], 1, when);
+        when += pick(2, 20);
+        enqueue(lane, doubles[n], 1, when);
+      end
+    end
+    for (int n = 0; n < 12; n++) begin
+      writes_among_events(ADDR_ECC_CORRECTED, 1);
+      writes_among_events(ADDR_ECC_UNCORRECTABLE, 1);
+    end
+    stop_traffic();
+    quiet(40);
+    read_statistics();
+
+    // RESET AROUND A WRITE
+    // On a parked unit reg_ack comes a fixed number of cycles after the request, so the reset's first
+    // edge can fall one cycle before the edge that ends reg_ack, on it, or one or two cycles after it.
+    // Another counter is written in the first cycle after the reset.
+    for (int offset = -1; offset <= 2; offset++) begin
+      addr = ERROR_COUNTERS[(offset + 1) % 3];
+      for (int c = 0; c < 3; c++) begin
+        cycles(40);
+        write_register(ERROR_COUNTERS[c], 'h1234 + c);
+        expect_register(ERROR_COUNTERS[c], 'h1234 + c, "parked write before a reset");
+      end
+      cycles(40);
+      write_register(addr, 'h5678);
+      latency = int'(cycle - reg_start);
+      cycles(40);
+      id = post_register(1, addr, 'hFFFFFFFF);
+      while (!reg_busy)
+        @(posedge clk);
+      until_cycle(reg_start + latency + offset - 1);
+      reset_cycles_left = 16;
+      wait_register(id);
+      while (!in_reset)
+        @(posedge clk);
+      id = post_register(1, ERROR_COUNTERS[(offset + 2) % 3], 'h9ABC);
+      wait_register(id);
+      wait_initialized();
+      cycles(8);
+      for (int c = 0; c < 3; c++)
+        expect_register(ERROR_COUNTERS[c], (c == (offset + 2) % 3) ? 'h9ABC : 0,
+                        $sformatf("reset %0d cycles after the edge of a write to 0x%03h", offset, addr));
+    end
+  endtask
+
   // RESET
   // Every reset is at its minimum length, in mid-traffic, with an access on every port in the first cycle after it.
-  // Returns the register access, which starts in that cycle.
-  function automatic int reset_with_accesses();
+  // Returns the register access, which starts in that cycle. A reset from the first edge is driven at once.
+  function automatic int reset_with_accesses(bit from_first_edge = 0);
     longint first_after;
     reset_cycles_left = 16;
-    first_after = cycle + 17;
+    if (from_first_edge)
+      drive_reset();
+    first_after = cycle + reset_cycles_left + 1;
     for (int i = 0; i < 4; i++) begin
       enqueue(i, pick(0, NUM_QUEUES - 1), pick(0, 63), first_after);
       dequeue(i, pick(0, NUM_QUEUES - 1), pick(1, 63), pick(0, 1), HEAD_NOW, 0, first_after);
@@ -997,11 +1315,13 @@
     int id;
     watchdog_limit = 30000;
 
-    // FIRST CYCLE AFTER RESET
-    // The HBM side has no free space yet, so any count comes from pulses sent while spill_credit_ready was low.
+    // RESET FROM THE FIRST EDGE AND THE FIRST CYCLE AFTER IT
+    // rst_n is low from the first edge, so the unit enters reset with its clock gates as they came up, and
+    // the outputs are judged from the cycle after that edge. The HBM side has no free space yet, so any
+    // count comes from pulses sent while spill_credit_ready was low.
     for (int k = 0; k < 4; k++)
       hbm_capacity[k] = 0;
-    id = reset_with_accesses();
+    id = reset_with_accesses(1);
     wait_register(id);
     cycles(30);
     hbm_noise = 0;
@@ -1069,7 +1389,7 @@
     reg_carry = 1;
     for (int n = 0; n < 8; n++) begin
       longint limit;
-      limit = pick(1, 'hFFFFE);
+      limit = pick(1, LIMIT_MAX - 1);
       case (n % 4)
         0: id = post_register(1, ADDR_SHARED_LIMIT, limit);
         1: id = post_register(0, ADDR_ID, 0);
@@ -1485,7 +1805,7 @@
     quiet(40);
     enqueue_now(1, queue, 9, SPILL, "spill of a class 1 queue");
     set_entry(queue, 3, 0);
-    write_register(ADDR_SHARED_LIMIT, 'hFFFFF);
+    write_register(ADDR_SHARED_LIMIT, LIMIT_MAX);
     quiet(24);
     enqueue_now(2, queue, 3, SPILL, "spill state holds after the class change");
     expect_register(class_spills_addr(3), 1, "spill charged to the adopted class");
@@ -1507,9 +1827,9 @@
       set_control(pick(0, 4), pick(0, 1));
       for (int k = 0; k < 4; k++)
         set_bucket(k, pick(0, 3) == 0 ? 0 : pick(64, 'h5000), pick(0, 2000));
-      write_register(ADDR_SHARED_LIMIT, pick(0, 3) == 0 ? 'hFFFFF : pick(1000, 20000));
+      write_register(ADDR_SHARED_LIMIT, pick(0, 3) == 0 ? LIMIT_MAX : pick(1000, 20000));
       for (int c = 0; c < model.num_classes; c++) begin
-        write_register(class_limit_addr(c), pick(0, 1) ? 'hFFFFF : pick(500, 8000));
+        write_register(class_limit_addr(c), pick(0, 1) ? LIMIT_MAX : pick(500, 8000));
         write_register(class_age_addr(c), pick(8, 15));
       end
       for (int n = 0; n < 8; n++) begin
