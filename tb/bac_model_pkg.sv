package bac_model_pkg;

  // SIZES
  localparam int NUM_QUEUES      = 4096;
  localparam int MIN_CLASSES     = 4;
  localparam int MAX_CLASSES     = 12;
  localparam int NUM_LANES       = 4;
  localparam int NUM_SLICES      = 4;
  localparam int RING            = 8192;
  localparam int MOST_HYPOTHESES = 256;
  localparam int ORDER_WINDOW    = 16;
  localparam int AGE_SATURATION  = 32768;
  localparam int HBM_MAX         = 1048575;
  localparam longint NEVER       = 64'sh3fff_ffff_ffff_ffff;

  // ACTIONS
  localparam int DROP   = 0;
  localparam int ONCHIP = 1;
  localparam int SPILL  = 2;

  // REGISTER ADDRESSES
  localparam int ADDR_ID                = 'h000;
  localparam int ADDR_CONTROL           = 'h004;
  localparam int ADDR_STATUS            = 'h008;
  localparam int ADDR_ECC_INJECT        = 'h00C;
  localparam int ADDR_TIME              = 'h010;
  localparam int ADDR_ECC_CORRECTED     = 'h014;
  localparam int ADDR_ECC_UNCORRECTABLE = 'h018;
  localparam int ADDR_DEQ_ERRORS        = 'h01C;
  localparam int ADDR_CFG_INDEX         = 'h020;
  localparam int ADDR_CFG_DATA_LO       = 'h024;
  localparam int ADDR_CFG_DATA_HI       = 'h028;
  localparam int ADDR_CFG_COMMAND       = 'h02C;
  localparam int ADDR_SHARED_LIMIT      = 'h030;
  localparam int ADDR_SHARED_USED       = 'h034;
  localparam int ADDR_CLASS_BASE        = 'h100;
  localparam int ADDR_COUNTER_BASE      = 'h200;
  localparam int ADDR_BUCKET_BASE       = 'h300;
  localparam int ID_VALUE               = 'h42414301;

  function automatic int class_limit_addr(int c);
    return ADDR_CLASS_BASE + 16 * c;
  endfunction

  function automatic int class_used_addr(int c);
    return ADDR_CLASS_BASE + 16 * c + 4;
  endfunction

  function automatic int class_age_addr(int c);
    return ADDR_CLASS_BASE + 16 * c + 8;
  endfunction

  function automatic int class_drops_addr(int c);
    return ADDR_COUNTER_BASE + 8 * c;
  endfunction

  function automatic int class_spills_addr(int c);
    return ADDR_COUNTER_BASE + 8 * c + 4;
  endfunction

  function automatic int bucket_rate_addr(int k);
    return ADDR_BUCKET_BASE + 16 * k;
  endfunction

  function automatic int bucket_depth_addr(int k);
    return ADDR_BUCKET_BASE + 16 * k + 4;
  endfunction

  function automatic int bucket_tokens_addr(int k);
    return ADDR_BUCKET_BASE + 16 * k + 8;
  endfunction

  function automatic int hbm_credits_addr(int k);
    return ADDR_BUCKET_BASE + 16 * k + 12;
  endfunction

  // LEDGER KEYS
  // Pool deltas are keyed by their class, and the counters come after them.
  localparam int KEY_DROPS            = 16;
  localparam int KEY_SPILLS           = 32;
  localparam int KEY_DEQ_ERRORS       = 48;
  localparam int KEY_ECC_CORRECTED    = 49;
  localparam int KEY_ECC_UNCORRECTABLE = 50;

  // TYPES
  typedef struct {
    int     onchip;
    int     hbm;
    longint head;      // tick of the head packet, kept at full width
    longint head_late; // latest head that an open order allows, at least head
    bit     spill;
    int     class_id;
  } record_t;

  typedef struct {
    int     key;
    longint amount;
    longint t;
    bit     from_dequeue;
  } entry_t;

  typedef struct {
    int     id;
    int     queue;
    int     length;
    longint t;
  } enqueue_t;

  typedef struct {
    longint t;
    int     lane;
    int     length;
    bit     source;
    longint head;
  } dequeue_t;

  typedef struct {
    longint start;
    longint ack;
    longint value;
  } change_t;

  // AGE AND HEAD TIME
  function automatic int age_of(longint now, longint head);
    longint age;
    age = now - head;
    if (age < 0)
      age = ((age % 65536) + 65536) % 65536;
    return (age >= AGE_SATURATION) ? AGE_SATURATION : int'(age);
  endfunction

  // A 16-bit head time is taken as the latest tick at or before the reference with those low bits.
  function automatic longint widen_head(longint reference, int head16);
    longint distance;
    distance = ((reference - longint'(head16)) % 65536 + 65536) % 65536;
    return reference - distance;
  endfunction

  function automatic bit same_record(record_t a, record_t b);
    return a.onchip == b.onchip && a.hbm == b.hbm && a.head == b.head && a.head_late == b.head_late && a.spill == b.spill && a.class_id == b.class_id;
  endfunction

  function automatic bit same_but_head(record_t a, record_t b);
    return a.onchip == b.onchip && a.hbm == b.hbm && a.spill == b.spill && a.class_id == b.class_id;
  endfunction

  function automatic bit same_entry(entry_t a, entry_t b);
    return a.key == b.key && a.amount == b.amount && a.t == b.t && a.from_dequeue == b.from_dequeue;
  endfunction

  function automatic string show_record(record_t r);
    if (r.head_late != r.head)
      return $sformatf("onchip %0d hbm %0d head %0d..%0d spill %0d class %0d", r.onchip, r.hbm, r.head, r.head_late, r.spill, r.class_id);
    return $sformatf("onchip %0d hbm %0d head %0d spill %0d class %0d", r.onchip, r.hbm, r.head, r.spill, r.class_id);
  endfunction

  // REGISTER HISTORY
  // A value written through the register port, with the cycles of each change.
  class history;
    longint  reset_value;
    change_t changes[$];

    function new(longint value);
      reset_value = value;
      changes.delete();
    endfunction

    function void clear();
      changes.delete();
    endfunction

    function void write(longint start, longint ack, longint value);
      change_t change;
      change.start = start;
      change.ack   = ack;
      change.value = value;
      changes.push_back(change);
      if (changes.size() > 64)
        void'(changes.pop_front());
    endfunction

    function longint current();
      return (changes.size() == 0) ? reset_value : changes[changes.size() - 1].value;
    endfunction

    // The values that an operation may see are the one in force before settled and any written up to latest.
    function void candidates(longint settled, longint latest, ref longint values[$]);
      longint base;
      values.delete();
      base = reset_value;
      foreach (changes[i])
        if (changes[i].ack < settled)
          base = changes[i].value;
      values.push_back(base);
      foreach (changes[i])
        if (changes[i].ack >= settled && changes[i].start <= latest)
          values.push_back(changes[i].value);
    endfunction

    function void range(longint settled, longint latest, output longint low, output longint high);
      longint values[$];
      candidates(settled, latest, values);
      low  = values[0];
      high = values[0];
      foreach (values[i]) begin
        if (values[i] < low)
          low = values[i];
        if (values[i] > high)
          high = values[i];
      end
    endfunction
  endclass

  // ONE READING OF A QUEUE'S ORDER
  class hypothesis;
    record_t record;
    int      taken;      // pending dequeues already applied
    bit      repaired;   // the injected error of the record has been read
    entry_t  effects[$];

    function new();
      record = '{default: 0};
      taken = 0;
      repaired = 0;
      effects.delete();
    endfunction

    // Effects are kept in order of time, key and amount, so that two readings compare as sets.
    function void add(entry_t effect);
      int place;
      place = effects.size();
      while (place > 0 && (effects[place - 1].t > effect.t || (effects[place - 1].t == effect.t &&
             (effects[place - 1].key > effect.key || (effects[place - 1].key == effect.key && effects[place - 1].amount > effect.amount)))))
        place--;
      effects.insert(place, effect);
    endfunction

    function hypothesis copy();
      hypothesis other;
      other = new();
      other.record = record;
      other.taken = taken;
      other.repaired = repaired;
      other.effects = effects;
      return other;
    endfunction

    // Equal apart from the head time, which two readings may then share as a range,
    // and apart from effects that have not been booked yet.
    function bit same(hypothesis other);
      return same_but_head(record, other.record) && taken == other.taken && repaired == other.repaired;
    endfunction
  endclass

  // THE MODEL
  class bac_model;

    // QUEUE STATE
    hypothesis hypotheses[NUM_QUEUES][$];
    dequeue_t  dequeues[NUM_QUEUES][$];
    longint    open_enqueues[NUM_QUEUES][$];
    int        corruption[NUM_QUEUES];
    bit        waiting[NUM_QUEUES];
    int        waiting_list[$];
    bit        unsettled[NUM_QUEUES];
    int        unsettled_list[$];
    enqueue_t  lanes[NUM_LANES][$];
    int        next_id;

    // LEDGER OF POOL DELTAS AND COUNTER EVENTS
    longint    ledger_base[64];
    longint    ledger_slack[64];   // effects lost where two readings with different counts were merged
    entry_t    ledger[$];

    // TIME
    longint    cycle;
    longint    dec_times[RING];
    longint    reset_end;

    // BUCKETS AND CREDITS
    // Running sums per cycle of the credit pulses counted, the cells spilled, the cells of other decisions
    // and the credits lost to the 65535 cap
    localparam int PULSES = 0;
    localparam int SPILLED = 1;
    localparam int OTHER = 2;
    localparam int EXCESS = 3;
    longint    sums[4][NUM_SLICES][RING];
    bit        ever_refilled[NUM_SLICES];
    longint    refill_from[NUM_SLICES];
    bit        may_be_negative[NUM_SLICES];
    longint    strong_since[NUM_SLICES];

    // REGISTERS
    longint    control;
    longint    ecc_inject;
    longint    cfg_index;
    longint    cfg_data_lo;
    longint    cfg_data_hi;
    bit        cfg_rejected;
    bit [63:0] cfg_words[NUM_SLICES * 128];
    change_t   cfg_changes[int][$];
    history    shared_limit;
    history    class_limit[MAX_CLASSES];
    history    class_age[MAX_CLASSES];
    int        num_classes;   // from STATUS, 0 until read
    history    bucket_rate[NUM_SLICES];
    history    bucket_depth[NUM_SLICES];

    // STATISTICS FOR THE BENCH
    longint    decisions;
    longint    actions[3];
    longint    dequeues_applied;
    int        most_hypotheses;

    function new();
      num_classes = 0;
      shared_limit = new(64'hFFFFF);
      for (int c = 0; c < MAX_CLASSES; c++) begin
        class_limit[c] = new(64'hFFFFF);
        class_age[c] = new(15);
      end
      for (int k = 0; k < NUM_SLICES; k++) begin
        bucket_rate[k] = new(0);
        bucket_depth[k] = new(0);
      end
      decisions = 0;
      actions = '{default: 0};
      dequeues_applied = 0;
      most_hypotheses = 1;
      cycle = 0;
      reset_state(0);
    endfunction

    // RESET
    // Called for the first edge that samples rst_n low. Requests in flight are lost.
    function void reset_state(longint t);
      hypothesis fresh;
      for (int q = 0; q < NUM_QUEUES; q++) begin
        fresh = new();
        hypotheses[q].delete();
        hypotheses[q].push_back(fresh);
        dequeues[q].delete();
        open_enqueues[q].delete();
        corruption[q] = 0;
        waiting[q] = 0;
        unsettled[q] = 0;
      end
      waiting_list.delete();
      unsettled_list.delete();
      for (int i = 0; i < NUM_LANES; i++)
        lanes[i].delete();
      next_id = 0;
      ledger.delete();
      ledger_base = '{default: 0};
      ledger_slack = '{default: 0};
      for (int r = 0; r < RING; r++)
        dec_times[r] = 0;
      for (int k = 0; k < NUM_SLICES; k++) begin
        for (int r = 0; r < RING; r++)
          for (int which = 0; which < 4; which++)
            sums[which][k][r] = 0;
        ever_refilled[k] = 0;
        refill_from[k] = NEVER;
        may_be_negative[k] = 0;
        strong_since[k] = NEVER;
        bucket_rate[k].clear();
        bucket_depth[k].clear();
      end
      control = 'h104;
      ecc_inject = 0;
      cfg_index = 0;
      cfg_data_lo = 0;
      cfg_data_hi = 0;
      cfg_rejected = 0;
      for (int w = 0; w < NUM_SLICES * 128; w++)
        cfg_words[w] = 0;
      cfg_changes.delete();
      shared_limit.clear();
      for (int c = 0; c < MAX_CLASSES; c++) begin
        class_limit[c].clear();
        class_age[c].clear();
      end
      reset_end = t;
    endfunction

    // CYCLE
    function void tick(longint t, longint dec_time);
      int now_slot;
      int last_slot;
      now_slot = int'(t % RING);
      last_slot = int'((t + RING - 1) % RING);
      cycle = t;
      dec_times[now_slot] = dec_time;
      for (int k = 0; k < NUM_SLICES; k++) begin
        for (int which = 0; which < 4; which++)
          sums[which][k][now_slot] = sums[which][k][last_slot];
        if (sums[PULSES][k][last_slot] - sums[SPILLED][k][last_slot] - 65535 > sums[EXCESS][k][now_slot])
          sums[EXCESS][k][now_slot] = sums[PULSES][k][last_slot] - sums[SPILLED][k][last_slot] - 65535;
      end
    endfunction

    function longint dec_time_at(longint t);
      if (t > cycle)
        t = cycle;
      if (t < 0 || t <= cycle - RING)
        return 0;
      return dec_times[int'(t % RING)];
    endfunction

    function longint sum_at(int which, int k, longint t);
      if (t > cycle)
        t = cycle;
      if (t < 0 || t <= cycle - RING)
        return 0;
      return sums[which][k][int'(t % RING)];
    endfunction

    // HBM CREDIT PULSES
    function void credit_pulse(int k);
      sums[PULSES][k][int'(cycle % RING)] += 1;
    endfunction

    // LEDGER
    function void book(entry_t entry);
      if (entry.amount != 0)
        ledger.push_back(entry);
    endfunction

    // Entries older than the cutoff are final for every later question.
    function void fold(longint cutoff);
      entry_t kept[$];
      foreach (ledger[i]) begin
        if (ledger[i].t < cutoff)
          ledger_base[ledger[i].key] += ledger[i].amount;
        else
          kept.push_back(ledger[i]);
      end
      ledger = kept;
    endfunction

    // Sum over keys first to last. An entry counts surely when it is older than the
    // settled times, and may count when it is no newer than latest.
    function void ledger_range(int first, int last, longint enqueue_settled, longint dequeue_settled, longint latest,
                               output longint low, output longint high);
      longint pending_low;
      longint pending_high;
      low = 0;
      for (int key = first; key <= last; key++)
        low += ledger_base[key];
      high = low;
      for (int key = first; key <= last; key++) begin
        low -= ledger_slack[key];
        high += ledger_slack[key];
      end
      foreach (ledger[i]) begin
        if (ledger[i].key < first || ledger[i].key > last)
          continue;
        if (ledger[i].t <= (ledger[i].from_dequeue ? dequeue_settled : enqueue_settled)) begin
          low += ledger[i].amount;
          high += ledger[i].amount;
        end
        else if (ledger[i].t <= latest) begin
          if (ledger[i].amount < 0)
            low += ledger[i].amount;
          else
            high += ledger[i].amount;
        end
      end
      foreach (unsettled_list[n]) begin
        pending_low = 0;
        pending_high = 0;
        foreach (hypotheses[unsettled_list[n]][h]) begin
          longint sum_low;
          longint sum_high;
          sum_low = 0;
          sum_high = 0;
          foreach (hypotheses[unsettled_list[n]][h].effects[e]) begin
            entry_t effect;
            effect = hypotheses[unsettled_list[n]][h].effects[e];
            if (effect.key >= first && effect.key <= last) begin
              if (effect.amount < 0)
                sum_low += effect.amount;
              else
                sum_high += effect.amount;
            end
          end
          if (sum_low < pending_low)
            pending_low = sum_low;
          if (sum_high > pending_high)
            pending_high = sum_high;
        end
        low += pending_low;
        high += pending_high;
      end
    endfunction

    // CONFIGURATION ENTRIES
    function void entry_candidates(int queue, longint accepted, longint decided, ref int entries[$]);
      int word;
      longint base;
      bit [63:0] value;
      word = queue >> 3;
      entries.delete();
      base = 0;
      if (cfg_changes.exists(word)) begin
        foreach (cfg_changes[word][i])
          if (cfg_changes[word][i].ack < accepted)
            base = cfg_changes[word][i].value;
      end
      value = base;
      entries.push_back(int'((value >> (8 * (queue & 7))) & 'hFF));
      if (cfg_changes.exists(word)) begin
        foreach (cfg_changes[word][i])
          if (cfg_changes[word][i].ack >= accepted && cfg_changes[word][i].start <= decided) begin
            value = cfg_changes[word][i].value;
            entries.push_back(int'((value >> (8 * (queue & 7))) & 'hFF));
          end
      end
    endfunction

    // SPILL PERMISSION
    function void permission(int k, int length, longint accepted, longint decided, output bit may, output bit must);
      longint most_credits;
      longint least_credits;
      bit tokens_may;
      bit tokens_must;
      most_credits = sum_at(PULSES, k, decided) - sum_at(SPILLED, k, decided - 1) - sum_at(EXCESS, k, accepted - 4);
      least_credits = sum_at(PULSES, k, accepted - 4) - sum_at(SPILLED, k, decided - 1)
                      - (sum_at(OTHER, k, decided - 1) - sum_at(OTHER, k, accepted)) - sum_at(EXCESS, k, decided);
      tokens_may = ever_refilled[k] && refill_from[k] <= decided;
      tokens_must = strong_since[k] <= accepted;
      may = tokens_may && most_credits >= length;
      must = tokens_must && least_credits >= length;
    endfunction

    // THRESHOLD
    function void threshold_range(int class_id, int exponent, longint accepted, longint decided, output int low, output int high);
      longint shared_low;
      longint shared_high;
      longint used_low;
      longint used_high;
      longint limit_low;
      longint limit_high;
      longint class_limit_low;
      longint class_limit_high;
      longint free_low;
      longint free_high;
      longint other;
      ledger_range(0, MAX_CLASSES - 1, accepted - 4, accepted - 32, decided - 1, shared_low, shared_high);
      ledger_range(class_id, class_id, accepted - 4, accepted - 32, decided - 1, used_low, used_high);
      shared_limit.range(accepted - ORDER_WINDOW, decided, limit_low, limit_high);
      class_limit[class_id].range(accepted - ORDER_WINDOW, decided, class_limit_low, class_limit_high);
      free_high = limit_high - shared_low;
      if (free_high < 0)
        free_high = 0;
      other = class_limit_high - used_low;
      if (other < 0)
        other = 0;
      if (other < free_high)
        free_high = other;
      free_low = limit_low - shared_high;
      if (free_low < 0)
        free_low = 0;
      other = class_limit_low - used_high;
      if (other < 0)
        other = 0;
      if (other < free_low)
        free_low = other;
      low = int'((free_low >> (exponent + 1)) > 4095 ? 4095 : (free_low >> (exponent + 1)));
      high = int'((free_high >> (exponent + 1)) > 4095 ? 4095 : (free_high >> (exponent + 1)));
    endfunction

    // RECORD READ
    // A record stored with an injected error is repaired or damaged at its next read.
    function void read_record(int queue, hypothesis h, longint t);
      entry_t effect;
      if (corruption[queue] == 0 || h.repaired)
        return;
      h.repaired = 1;
      effect.t = t;
      effect.from_dequeue = 0;
      effect.amount = 1;
      if (corruption[queue] == 3) begin
        h.record.onchip = h.record.onchip ^ 3;
        effect.key = KEY_ECC_UNCORRECTABLE;
      end
      else begin
        effect.key = KEY_ECC_CORRECTED;
      end
      h.add(effect);
    endfunction

    // DEQUEUE RULES
    function void apply_dequeue(int queue, hypothesis h, dequeue_t d);
      int applied;
      entry_t effect;
      read_record(queue, h, d.t);
      if (d.source) begin
        applied = (d.length < h.record.hbm) ? d.length : h.record.hbm;
        h.record.hbm -= applied;
      end
      else begin
        applied = (d.length < h.record.onchip) ? d.length : h.record.onchip;
        h.record.onchip -= applied;
      end
      h.record.head = d.head;
      h.record.head_late = d.head;
      if (h.record.hbm == 0)
        h.record.spill = 0;
      effect.t = d.t;
      effect.from_dequeue = 1;
      if (!d.source && applied > 0) begin
        effect.key = h.record.class_id;
        effect.amount = -applied;
        h.add(effect);
      end
      if (applied < d.length) begin
        effect.key = KEY_DEQ_ERRORS;
        effect.amount = 1;
        h.add(effect);
      end
    endfunction

    // ENQUEUE RULES
    // Which actions the rules allow for one reading of the record, and the record after each.
    function void judge(record_t r, int class_id, int age_exponent, int length, int low, int high,
                        bit may, bit must, longint now, output bit allowed[3], output record_t after[3]);
      record_t base;
      bit empty;
      bit young_may;
      bit young_must;
      bit basic_may;
      bit basic_must;
      bit fits;
      base = r;
      if (base.onchip == 0)
        base.class_id = class_id;
      empty = r.onchip == 0 && r.hbm == 0;
      young_may = empty || age_of(now, r.head_late) < (1 << age_exponent);
      young_must = empty || age_of(now, r.head) < (1 << age_exponent);
      basic_may = !r.spill && base.class_id == class_id && young_may;
      basic_must = !r.spill && base.class_id == class_id && young_must;
      fits = r.hbm + length <= HBM_MAX;
      allowed[ONCHIP] = basic_may && r.onchip + length <= 16 * high;
      allowed[SPILL] = !(basic_must && r.onchip + length <= 16 * low) && may && fits;
      allowed[DROP] = !(basic_must && r.onchip + length <= 16 * low) && !(must && fits);
      after[DROP] = base;
      after[ONCHIP] = base;
      after[ONCHIP].onchip += length;
      after[SPILL] = base;
      after[SPILL].hbm += length;
      after[SPILL].spill = 1;
      if (empty) begin
        after[ONCHIP].head = now;
        after[ONCHIP].head_late = now;
        after[SPILL].head = now;
        after[SPILL].head_late = now;
      end
    endfunction

    // ACCEPTED REQUESTS
    function int accept_enqueue(int lane, int queue, int length, longint t);
      enqueue_t request;
      request.id = next_id;
      request.queue = queue;
      request.length = length;
      request.t = t;
      next_id++;
      lanes[lane].push_back(request);
      open_enqueues[queue].push_back(t);
      return request.id;
    endfunction

    function void accept_dequeue(int lane, int queue, int length, bit source, int head16, longint t);
      dequeue_t d;
      d.t = t;
      d.lane = lane;
      d.length = length;
      d.source = source;
      d.head = widen_head(dec_time_at(t), head16);
      dequeues[queue].push_back(d);
      if (!waiting[queue]) begin
        waiting[queue] = 1;
        waiting_list.push_back(queue);
      end
    endfunction

    function int outstanding();
      int count;
      count = 0;
      for (int i = 0; i < NUM_LANES; i++)
        count += lanes[i].size();
      return count;
    endfunction

    function longint oldest_open();
      longint oldest;
      oldest = cycle;
      for (int i = 0; i < NUM_LANES; i++)
        if (lanes[i].size() > 0 && lanes[i][0].t < oldest)
          oldest = lanes[i][0].t;
      return oldest;
    endfunction

    // HYPOTHESES
    function void keep_distinct(int queue, ref hypothesis found[$]);
      hypothesis kept[$];
      int least;
      bit seen;
      foreach (found[i]) begin
        seen = 0;
        foreach (kept[j])
          if (!seen && kept[j].same(found[i])) begin
            longint sums[64];
            sums = '{default: 0};
            foreach (kept[j].effects[e])
              sums[kept[j].effects[e].key] += kept[j].effects[e].amount;
            foreach (found[i].effects[e])
              sums[found[i].effects[e].key] -= found[i].effects[e].amount;
            for (int key = 0; key < 64; key++)
              ledger_slack[key] += (sums[key] < 0) ? -sums[key] : sums[key];
            seen = 1;
            if (found[i].record.head < kept[j].record.head)
              kept[j].record.head = found[i].record.head;
            if (found[i].record.head_late > kept[j].record.head_late)
              kept[j].record.head_late = found[i].record.head_late;
          end
        if (!seen)
          kept.push_back(found[i]);
      end
      least = 1 << 30;
      foreach (kept[i])
        if (kept[i].taken < least)
          least = kept[i].taken;
      repeat (least)
        void'(dequeues[queue].pop_front());
      foreach (kept[i])
        kept[i].taken -= least;
      hypotheses[queue] = kept;
      if (kept.size() > most_hypotheses)
        most_hypotheses = kept.size();
      settle_effects(queue);
    endfunction

    // Effects that every reading shares are booked, and the rest wait.
    function void settle_effects(int queue);
      hypothesis first;
      bit listed;
      bit pending;
      entry_t shared_effects[$];
      first = hypotheses[queue][0];
      foreach (first.effects[e]) begin
        bit everywhere;
        everywhere = 1;
        foreach (hypotheses[queue][h]) begin
          bit found_here;
          found_here = 0;
          foreach (hypotheses[queue][h].effects[f])
            if (same_entry(hypotheses[queue][h].effects[f], first.effects[e]))
              found_here = 1;
          if (!found_here)
            everywhere = 0;
        end
        if (everywhere)
          shared_effects.push_back(first.effects[e]);
      end
      foreach (shared_effects[e]) begin
        book(shared_effects[e]);
        foreach (hypotheses[queue][h]) begin
          int place;
          place = -1;
          foreach (hypotheses[queue][h].effects[f])
            if (place < 0 && same_entry(hypotheses[queue][h].effects[f], shared_effects[e]))
              place = f;
          if (place >= 0)
            hypotheses[queue][h].effects.delete(place);
        end
      end
      pending = 0;
      foreach (hypotheses[queue][h])
        if (hypotheses[queue][h].effects.size() > 0)
          pending = 1;
      listed = unsettled[queue];
      unsettled[queue] = pending;
      if (pending && !listed)
        unsettled_list.push_back(queue);
      if (!pending && listed) begin
        int kept[$];
        foreach (unsettled_list[i])
          if (unsettled_list[i] != queue)
            kept.push_back(unsettled_list[i]);
        unsettled_list = kept;
      end
    endfunction

    // A dequeue is applied in every reading once no enqueue of its queue can still come before it.
    function void settle(longint t);
      int kept[$];
      foreach (waiting_list[n]) begin
        int queue;
        bit blocked;
        queue = waiting_list[n];
        while (dequeues[queue].size() > 0) begin
          dequeue_t d;
          hypothesis found[$];
          d = dequeues[queue][0];
          if (t < d.t + ORDER_WINDOW + 1)
            break;
          blocked = 0;
          foreach (open_enqueues[queue][i])
            if (open_enqueues[queue][i] <= d.t + ORDER_WINDOW)
              blocked = 1;
          if (blocked)
            break;
          if (corruption[queue] != 0 && hypotheses[queue].size() > 1)
            $display("ERROR model: queue %0d holds an injected error and more than one reading", queue);
          foreach (hypotheses[queue][h]) begin
            if (hypotheses[queue][h].taken == 0) begin
              apply_dequeue(queue, hypotheses[queue][h], d);
              hypotheses[queue][h].taken = 1;
            end
            found.push_back(hypotheses[queue][h]);
          end
          if (corruption[queue] != 0) begin
            corruption[queue] = 0;
            foreach (found[i])
              found[i].repaired = 0;
          end
          dequeues_applied++;
          keep_distinct(queue, found);
        end
        if (dequeues[queue].size() > 0)
          kept.push_back(queue);
        else
          waiting[queue] = 0;
      end
      waiting_list = kept;
    endfunction

    // DECISION
    // Checks one decision against every reading of the queue's record and keeps those that agree.
    function string decision(int lane, int action, int queue, int depth, longint now, longint t, output int length, output longint accepted);
      enqueue_t request;
      int entries[$];
      longint ages[$];
      int slice;
      bit may;
      bit must;
      int must_take;
      int may_take;
      hypothesis found[$];
      string expected;
      length = 0;
      accepted = t;
      if (lanes[lane].size() == 0)
        return $sformatf("decision on lane %0d for queue %0d with no enqueue outstanding", lane, queue);
      request = lanes[lane].pop_front();
      length = request.length;
      accepted = request.t;
      foreach (open_enqueues[request.queue][i])
        if (open_enqueues[request.queue][i] == request.t) begin
          open_enqueues[request.queue].delete(i);
          break;
        end
      if (queue != request.queue)
        return $sformatf("decision on lane %0d names queue %0d, the lane's oldest enqueue is queue %0d (accepted at %0d)",
                         lane, queue, request.queue, request.t);
      if (action > SPILL)
        return $sformatf("decision on lane %0d for queue %0d has action code %0d", lane, queue, action);

      slice = queue >> 10;
      entry_candidates(queue, request.t, t, entries);
      permission(slice, request.length, request.t, t, may, must);
      must_take = 0;
      may_take = 0;
      foreach (dequeues[queue][i]) begin
        if (dequeues[queue][i].t < request.t - ORDER_WINDOW)
          must_take = i + 1;
        if (dequeues[queue][i].t <= request.t + ORDER_WINDOW)
          may_take = i + 1;
      end
      if (corruption[queue] != 0 && hypotheses[queue].size() > 1)
        $display("ERROR model: queue %0d holds an injected error and more than one reading", queue);

      expected = "";
      foreach (hypotheses[queue][h]) begin
        hypothesis start;
        int first_take;
        start = hypotheses[queue][h];
        first_take = (start.taken > must_take) ? start.taken : must_take;
        for (int take = first_take; take <= may_take; take++) begin
          hypothesis prior;
          prior = start.copy();
          for (int j = prior.taken; j < take; j++)
            apply_dequeue(queue, prior, dequeues[queue][j]);
          prior.taken = take;
          read_record(queue, prior, t);
          foreach (entries[e]) begin
            int class_id;
            int exponent;
            int low;
            int high;
            class_id = entries[e] & 15;
            exponent = (entries[e] >> 4) & 15;
            threshold_range(class_id, exponent, request.t, t, low, high);
            class_age[class_id].candidates(request.t - ORDER_WINDOW, t, ages);
            foreach (ages[a]) begin
              bit allowed[3];
              record_t after[3];
              judge(prior.record, class_id, int'(ages[a]), request.length, low, high, may, must, now, allowed, after);
              if (expected == "")
                expected = $sformatf("allowed drop %0d onchip %0d spill %0d, depth after onchip %0d; record %s; class %0d exponent %0d threshold %0d..%0d age %0d limit 2^%0d; permission may %0d must %0d",
                                     allowed[DROP], allowed[ONCHIP], allowed[SPILL], after[ONCHIP].onchip, show_record(prior.record),
                                     class_id, exponent, low, high, age_of(now, prior.record.head), ages[a], may, must);
              if (allowed[action] && after[action].onchip == depth) begin
                hypothesis next;
                entry_t effect;
                next = prior.copy();
                next.record = after[action];
                effect.t = t;
                effect.from_dequeue = 0;
                if (action == ONCHIP) begin
                  effect.key = after[action].class_id;
                  effect.amount = request.length;
                end
                else begin
                  effect.key = ((action == SPILL) ? KEY_SPILLS : KEY_DROPS) + after[action].class_id;
                  effect.amount = 1;
                end
                next.add(effect);
                found.push_back(next);
              end
            end
          end
        end
      end
      if (corruption[queue] != 0) begin
        corruption[queue] = 0;
        foreach (found[i])
          found[i].repaired = 0;
      end

      decisions++;
      actions[action]++;
      if (action == SPILL) begin
        sums[SPILLED][slice][int'(cycle % RING)] += request.length;
      end
      else begin
        sums[OTHER][slice][int'(cycle % RING)] += request.length;
      end
      if (strong_since[slice] == NEVER && ever_refilled[slice])
        may_be_negative[slice] = 1;

      if (found.size() == 0)
        return $sformatf("decision for queue %0d (lane %0d, length %0d, accepted at %0d, now %0d) was action %0d depth %0d; %s",
                         queue, lane, request.length, request.t, now, action, depth, expected);
      keep_distinct(queue, found);
      if (hypotheses[queue].size() > MOST_HYPOTHESES) begin
        foreach (hypotheses[queue][h]) begin
          string text;
          text = $sformatf("  reading %0d: %s taken %0d effects", h, show_record(hypotheses[queue][h].record), hypotheses[queue][h].taken);
          foreach (hypotheses[queue][h].effects[e])
            text = {text, $sformatf(" %0d:%0d@%0d", hypotheses[queue][h].effects[e].key, hypotheses[queue][h].effects[e].amount, hypotheses[queue][h].effects[e].t)};
          if (h < 12)
            $display("%s", text);
        end
        return $sformatf("queue %0d has %0d readings of its order, more than the model follows", queue, hypotheses[queue].size());
      end
      return "";
    endfunction

    // The record of a queue when only one reading is left.
    function bit settled_record(int queue, output record_t r);
      r = hypotheses[queue][0].record;
      return hypotheses[queue].size() == 1 && dequeues[queue].size() == 0;
    endfunction

    function void inject(int queue, int mask);
      corruption[queue] = mask;
    endfunction

    function void note_ecc(int key, longint t);
      entry_t effect;
      effect.key = key;
      effect.amount = 1;
      effect.t = t;
      effect.from_dequeue = 0;
      book(effect);
    endfunction

    // Reads of registers that follow traffic are judged once the decisions around them are known.
    function bit follows_traffic(int addr);
      int a;
      a = addr & 'hFFC;
      if (a == ADDR_TIME || a == ADDR_ECC_CORRECTED || a == ADDR_ECC_UNCORRECTABLE || a == ADDR_DEQ_ERRORS || a == ADDR_SHARED_USED)
        return 1;
      if (a >= ADDR_CLASS_BASE && a < ADDR_COUNTER_BASE)
        return ((a - ADDR_CLASS_BASE) % 16) == 4;
      if (a >= ADDR_COUNTER_BASE && a < ADDR_BUCKET_BASE)
        return 1;
      if (a >= ADDR_BUCKET_BASE && a < ADDR_BUCKET_BASE + 16 * NUM_SLICES)
        return ((a - ADDR_BUCKET_BASE) % 16) >= 8;
      return 0;
    endfunction

    // REGISTER MAP
    // Gives the value range of a read. Returns 0 for a register that depends on the class count
    // while STATUS has not been read.
    function bit expect_read(int addr, longint start, longint ack, output longint low, output longint high, output bit signed_value);
      int a;
      int c;
      int k;
      longint extra;
      a = addr & 'hFFC;
      low = 0;
      high = 0;
      signed_value = 0;
      if (num_classes == 0 && (a == ADDR_STATUS || (a >= ADDR_CLASS_BASE && a < ADDR_BUCKET_BASE)))
        return 0;
      if (a == ADDR_ID) begin
        low = ID_VALUE;
        high = ID_VALUE;
      end
      else if (a == ADDR_CONTROL) begin
        low = control & 'h10F;
        high = low;
      end
      else if (a == ADDR_STATUS) begin
        low = num_classes << 8;
        high = low;
        if (start > reset_end + 140)
          low = low | 1;
        if (ack >= reset_end + 128)
          high = high | 1;
      end
      else if (a == ADDR_ECC_INJECT) begin
        low = ecc_inject & 'hFF;
        high = low;
      end
      else if (a == ADDR_TIME) begin
        low = dec_time_at(start) & 'hFFFFFFFF;
        high = dec_time_at(ack) + 16;
      end
      else if (a == ADDR_ECC_CORRECTED) begin
        ledger_range(KEY_ECC_CORRECTED, KEY_ECC_CORRECTED, start - 16, start - 32, ack + 8, low, high);
      end
      else if (a == ADDR_ECC_UNCORRECTABLE) begin
        ledger_range(KEY_ECC_UNCORRECTABLE, KEY_ECC_UNCORRECTABLE, start - 16, start - 32, ack + 8, low, high);
      end
      else if (a == ADDR_DEQ_ERRORS) begin
        ledger_range(KEY_DEQ_ERRORS, KEY_DEQ_ERRORS, start - 16, start - 32, ack + 8, low, high);
      end
      else if (a == ADDR_CFG_INDEX) begin
        low = cfg_index & 'h1FF;
        high = low;
      end
      else if (a == ADDR_CFG_DATA_LO) begin
        low = cfg_data_lo;
        high = low;
      end
      else if (a == ADDR_CFG_DATA_HI) begin
        low = cfg_data_hi;
        high = low;
      end
      else if (a == ADDR_CFG_COMMAND) begin
        low = cfg_rejected ? 'h100 : 0;
        high = low;
      end
      else if (a == ADDR_SHARED_LIMIT) begin
        low = shared_limit.current();
        high = low;
      end
      else if (a == ADDR_SHARED_USED) begin
        ledger_range(0, MAX_CLASSES - 1, start - 16, start - 32, ack + 8, low, high);
      end
      else if (a >= ADDR_CLASS_BASE && a < ADDR_COUNTER_BASE) begin
        c = (a - ADDR_CLASS_BASE) / 16;
        if (c < num_classes) begin
          case ((a - ADDR_CLASS_BASE) % 16)
            0: begin
              low = class_limit[c].current();
              high = low;
            end
            4: ledger_range(c, c, start - 16, start - 32, ack + 8, low, high);
            8: begin
              low = class_age[c].current();
              high = low;
            end
            default: ;
          endcase
        end
      end
      else if (a >= ADDR_COUNTER_BASE && a < ADDR_BUCKET_BASE) begin
        c = (a - ADDR_COUNTER_BASE) / 8;
        if (c < num_classes) begin
          if ((a & 4) == 0)
            ledger_range(KEY_DROPS + c, KEY_DROPS + c, start - 16, start - 32, ack + 8, low, high);
          else
            ledger_range(KEY_SPILLS + c, KEY_SPILLS + c, start - 16, start - 32, ack + 8, low, high);
        end
      end
      else if (a >= ADDR_BUCKET_BASE && a < ADDR_BUCKET_BASE + 16 * NUM_SLICES) begin
        k = (a - ADDR_BUCKET_BASE) / 16;
        case ((a - ADDR_BUCKET_BASE) % 16)
          0: begin
            low = bucket_rate[k].current();
            high = low;
          end
          4: begin
            low = bucket_depth[k].current();
            high = low;
          end
          8: begin
            signed_value = 1;
            if (!ever_refilled[k]) begin
              low = 0;
              high = 0;
            end
            else begin
              low = -(64'sd1 <<< 23);
              high = (64'sd1 <<< 23) - 1;
            end
          end
          default: begin
            // Requests permitted before the read and decided after it are debited but not yet refunded.
            extra = sum_at(OTHER, k, ack + 16) - sum_at(OTHER, k, start - 16);
            low = sum_at(PULSES, k, start - 8) - sum_at(SPILLED, k, ack + 16) - extra - sum_at(EXCESS, k, ack + 16);
            high = sum_at(PULSES, k, ack) - sum_at(SPILLED, k, start - 16) - sum_at(EXCESS, k, start - 16);
            if (low < 0)
              low = 0;
            if (high > 65535)
              high = 65535;
            if (low > high)
              low = high;
          end
        endcase
      end
      return 1;
    endfunction

    // Register writes take effect in the model at their acknowledgement.
    function string complete_write(int addr, longint data, longint start, longint ack);
      int a;
      int c;
      int k;
      int word;
      bit [63:0] value;
      bit rejected;
      change_t change;
      a = addr & 'hFFC;
      data = data & 'hFFFFFFFF;
      if (num_classes == 0 && ((a == ADDR_CFG_COMMAND && data == 2) || (a >= ADDR_CLASS_BASE && a < ADDR_COUNTER_BASE)))
        return $sformatf("write to 0x%03h before STATUS gave the class count", a);
      if (a == ADDR_CONTROL)
        control = data & 'h10F;
      else if (a == ADDR_ECC_INJECT)
        ecc_inject = data & 'hFF;
      else if (a == ADDR_CFG_INDEX)
        cfg_index = data & 'h1FF;
      else if (a == ADDR_CFG_DATA_LO)
        cfg_data_lo = data;
      else if (a == ADDR_CFG_DATA_HI)
        cfg_data_hi = data;
      else if (a == ADDR_CFG_COMMAND) begin
        word = int'(((cfg_index >> 7) & 3) * 128 + (cfg_index & 127));
        if (data == 1) begin
          value = cfg_words[word];
          cfg_data_lo = value[31:0];
          cfg_data_hi = value[63:32];
          cfg_rejected = 0;
        end
        else if (data == 2) begin
          value = {cfg_data_hi[31:0], cfg_data_lo[31:0]};
          rejected = 0;
          for (int e = 0; e < 8; e++)
            if (value[8*e +: 4] >= num_classes)
              rejected = 1;
          cfg_rejected = rejected;
          if (!rejected) begin
            cfg_words[word] = value;
            change.start = start;
            change.ack = ack;
            change.value = value;
            cfg_changes[word].push_back(change);
          end
        end
      end
      else if (a == ADDR_SHARED_LIMIT)
        shared_limit.write(start, ack, data & 'hFFFFF);
      else if (a >= ADDR_CLASS_BASE && a < ADDR_COUNTER_BASE) begin
        c = (a - ADDR_CLASS_BASE) / 16;
        if (c < num_classes) begin
          if ((a - ADDR_CLASS_BASE) % 16 == 0)
            class_limit[c].write(start, ack, data & 'hFFFFF);
          else if ((a - ADDR_CLASS_BASE) % 16 == 8)
            class_age[c].write(start, ack, data & 'hF);
        end
      end
      else if (a >= ADDR_BUCKET_BASE && a < ADDR_BUCKET_BASE + 16 * NUM_SLICES) begin
        k = (a - ADDR_BUCKET_BASE) / 16;
        if ((a - ADDR_BUCKET_BASE) % 16 == 0)
          bucket_rate[k].write(start, ack, data & 'hFFFF);
        else if ((a - ADDR_BUCKET_BASE) % 16 == 4)
          bucket_depth[k].write(start, ack, data & 'hFFFF);
        if (bucket_rate[k].current() > 0 && bucket_depth[k].current() > 0 && !ever_refilled[k]) begin
          ever_refilled[k] = 1;
          refill_from[k] = start;
        end
        // Tokens stay above zero while the refill outruns the largest debit of a cycle.
        if (bucket_rate[k].current() >= 64 * 256 && bucket_depth[k].current() >= 64) begin
          if (strong_since[k] == NEVER && !may_be_negative[k])
            strong_since[k] = ack + 8;
        end
        else begin
          strong_since[k] = NEVER;
        end
      end
      return "";
    endfunction

  endclass

endpackage
