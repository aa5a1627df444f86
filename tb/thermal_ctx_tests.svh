// Thermal-CTX testbench runs, included in thermal_ctx_tb

  // worked hash example of the specification
  function automatic void check_model();
    ctx_config_t example;
    example = config_reset();
    example.seed = 28'h00a_bcde;
    example.size = 5'd16;
    example.base = 42'h4_0000;
    if (key_hash(28'h123_4567, example.seed) != 28'h4a6_e8bb
        || bucket_index(example, 28'h123_4567) != 24'h00_e8bb
        || {primary_address(example, 28'h123_4567), 6'b0} != 48'h0000_013a_2ec0)
      fail_now("the reference model disagrees with the worked hash example");
    if (key_for_index(example, 24'h00_e8bb, 28'h4a6_0000) != 28'h123_4567)
      fail_now("the reference model cannot invert the hash");
  endfunction

  task automatic wait_accepted(longint count);
    longint base_count;
    base_count = driver.accepted;
    while (driver.accepted - base_count < count)
      step();
  endtask

  // Accepted packets per cycle over window cycles, once settle more have
  // been taken. start_edge gets the first edge of the window.
  task automatic measure_rate(int settle, int window, output real rate, output longint start_edge);
    longint base_count;
    longint start_count;
    base_count = driver.accepted;
    while (driver.accepted - base_count < settle)
      step();
    start_edge = cycle;
    start_count = driver.accepted;
    step(window);
    if (driver.empty())
      report_error("the stream ran out before the end of its measurement window");
    rate = ratio(driver.accepted - start_count, window);
  endtask

  // keys spread over random buckets of the table, one entry each
  task automatic fill_random_buckets(int count, int buckets, ref bit [27:0] keys[$]);
    bit used[bit [23:0]];
    bit [23:0] index;
    bit [27:0] key;
    while (keys.size() < count) begin
      index = 24'(random.below(buckets));
      if (used.exists(index))
        continue;
      used[index] = 1'b1;
      key = key_at(index, random.range(1, 15));
      void'(add_entry(key, new_frame(), 8'(random.next())));
      keys.push_back(key);
    end
  endtask

  // one key in every set below set_limit of every bank, bucket tag 0
  task automatic fill_hot_sets(int set_limit, ref bit [27:0] keys[$]);
    bit [27:0] key;
    for (int set = 0; set < set_limit; set++) begin
      for (int bank = 0; bank < 8; bank++) begin
        key = key_at(index_of(bank, set, 0), random.range(1, 15));
        void'(add_entry(key, new_frame(), 8'(random.next())));
        keys.push_back(key);
      end
    end
  endtask

  // keys in fresh buckets of the sets from set_low up, about half of them
  // present in the table
  task automatic pick_miss_keys(int count, int set_low, ref bit [27:0] keys[$]);
    bit used[bit [23:0]];
    bit [23:0] index;
    bit [27:0] key;
    while (keys.size() < count) begin
      index = index_of(random.below(8), random.range(set_low, 255), random.below(8));
      if (used.exists(index))
        continue;
      used[index] = 1'b1;
      key = key_at(index, random.range(1, 15));
      if (random.chance(50))
        void'(add_entry(key, new_frame(), 8'(random.next())));
      keys.push_back(key);
    end
  endtask

  // Pushes count lookups, miss_percent of them from the miss keys in
  // order and the rest from random hot keys.
  function automatic void push_mixed(int count, int miss_percent, ref bit [27:0] hot[$],
                                     ref bit [27:0] miss[$]);
    int next_miss;
    next_miss = 0;
    for (int index = 0; index < count; index++) begin
      if (random.chance(miss_percent) && next_miss < miss.size()) begin
        lookup(miss[next_miss]);
        next_miss++;
      end else begin
        lookup(hot[random.below(hot.size())]);
      end
    end
  endfunction

  task automatic warm(ref bit [27:0] keys[$]);
    foreach (keys[index])
      lookup(keys[index]);
    wait_quiet();
  endtask

  // workload: the throughput and latency figures and the power windows
  task automatic test_workload();
    bit [27:0] cached[$];
    bit [27:0] stream[$];
    bit [27:0] hot[$];
    bit [27:0] miss[$];
    bit [27:0] key;
    longint latency;
    longint reads_before;
    longint start_edge;
    longint answered_before;
    real random_rate;
    real single_rate;
    real mixed_rate;
    real busy_start;
    real busy_end;
    real idle_start;
    real idle_end;

    // 2,048 buckets, so every bucket of the table can be cached
    set_table(42'h0_0400_0000, 5'd11, 28'(random.next()));
    host.set_latency(20, 40);
    fill_random_buckets(512, 2048, cached);
    warm(cached);

    // hit latency, one lookup at a time on an idle block
    latency = 0;
    for (int trial = 0; trial < 8; trial++) begin
      step(20);
      key = cached[random.below(cached.size())];
      reads_before = host.total_reads;
      lookup(key);
      wait_quiet();
      if (host.total_reads != reads_before)
        report_error($sformatf("lookup of cached key %h read memory", key));
      if (board.last_latency > latency)
        latency = board.last_latency;
    end
    $display("FIGURE hit_latency_cycles %0d", latency);

    // all-hit streams with lk_req_valid held high
    reads_before = host.total_reads;
    for (int index = 0; index < 2000; index++)
      lookup(cached[random.below(cached.size())]);
    measure_rate(100, 1500, random_rate, start_edge);
    wait_quiet();
    key = cached[random.below(cached.size())];
    for (int index = 0; index < 2000; index++)
      lookup(key);
    measure_rate(100, 1500, single_rate, start_edge);
    wait_quiet();
    if (host.total_reads != reads_before)
      report_error($sformatf("all-hit streams read memory %0d times",
                             host.total_reads - reads_before));
    $display("random-key hit stream %.3f, single-key hit stream %.3f lookups per cycle",
             random_rate, single_rate);
    $display("FIGURE lookups_per_cycle %.3f", random_rate < single_rate ? random_rate : single_rate);

    // all-miss stream of random keys, round trip 400 cycles on average
    configure(OP_SET_SIZE, 28'd24);
    begin
      bit used[bit [27:0]];
      while (stream.size() < 1400) begin
        key = 28'(random.next());
        if (used.exists(key))
          continue;
        used[key] = 1'b1;
        void'(add_entry(key, new_frame(), 8'(random.next())));
        stream.push_back(key);
      end
    end
    host.set_latency(384, 416);
    host.order = ORDER_RANDOM;
    foreach (stream[index])
      lookup(stream[index]);
    step(900);
    answered_before = board.answered;
    step(1600);
    if (driver.empty())
      report_error("the all-miss stream ran out before the end of its window");
    $display("FIGURE misses_per_rtt %.1f", ratio((board.answered - answered_before) * 400, 1600));
    $display("FIGURE walks %0d", WALKS);
    wait_quiet();

    // full load: hits with 25% misses, lk_req_valid held high
    configure(OP_SET_SIZE, 28'd14);
    fill_hot_sets(128, hot);
    host.set_latency(20, 40);
    warm(hot);
    pick_miss_keys(700, 128, miss);
    host.set_latency(384, 416);
    push_mixed(2400, 25, hot, miss);
    measure_rate(400, 1600, mixed_rate, start_edge);
    busy_end = $realtime;
    busy_start = busy_end - 1600 * period_ns;
    $display("full load at 25%% misses: %.3f lookups per cycle", mixed_rate);
    wait_quiet();

    // idle: ports idle, configuration held
    step(50);
    idle_start = $realtime;
    step(1000);
    idle_end = $realtime;
    $display("FIGURE busy_start_ns %.1f", busy_start);
    $display("FIGURE busy_end_ns %.1f", busy_end);
    $display("FIGURE idle_start_ns %.1f", idle_start);
    $display("FIGURE idle_end_ns %.1f", idle_end);
  endtask

  // chains: every chain length under every chain limit, loops, empty slots
  task automatic test_chains();
    bit [41:0] primary[5];
    bit [27:0] present[5][5];
    bit [27:0] absent[5];
    bit [41:0] address;
    bit [41:0] loop_primary;
    bit [41:0] self_primary;
    bit [27:0] loop_key;
    bit [27:0] loop_absent;
    bit [27:0] self_absent;
    bit [27:0] key;
    ctx_bucket_t bucket;
    int unsigned reads_start;
    int limits[5] = '{4, 0, 2, 1, 3};

    set_table(42'h0_1230_0000, 5'd12, 28'(random.next()));
    host.set_latency(10, 30);

    // chain n has n links and key d of chain n sits in its bucket d
    for (int chain = 0; chain < 5; chain++) begin
      bit [23:0] index;
      index = index_of(chain, random.below(256), 0);
      primary[chain] = index_address(model.config_state, index);
      address = primary[chain];
      for (int depth = 0; depth <= chain; depth++) begin
        bucket = blank_bucket();
        key = key_at(index, depth + 1);
        present[chain][depth] = key;
        bucket.slot[random.below(4)] = entry(key, new_frame(), 8'(random.next()));
        if (depth < chain) begin
          overflow_next++;
          bucket.link = link_to(overflow_next);
        end
        store(address, bucket);
        address = overflow_next;
      end
      absent[chain] = key_at(index, 9);
    end

    // a chain whose second bucket links back to the first, and a bucket
    // that links to itself
    begin
      bit [23:0] index;
      index = index_of(5, random.below(256), 1);
      loop_primary = index_address(model.config_state, index);
      overflow_next++;
      bucket = blank_bucket();
      bucket.link = link_to(overflow_next);
      store(loop_primary, bucket);
      bucket = blank_bucket();
      loop_key = key_at(index, 1);
      bucket.slot[3] = entry(loop_key, new_frame(), 8'(random.next()));
      bucket.link = link_to(loop_primary);
      store(overflow_next, bucket);
      loop_absent = key_at(index, 2);

      index = index_of(6, random.below(256), 1);
      self_primary = index_address(model.config_state, index);
      bucket = blank_bucket();
      bucket.link = link_to(self_primary);
      store(self_primary, bucket);
      self_absent = key_at(index, 1);
    end
    stale_keys = {};

    foreach (limits[pass]) begin
      configure(OP_SET_CHAIN_LIMIT, {25'(random.next()), 3'(limits[pass])});
      configure(OP_INVALIDATE_ALL, 28'(random.next()));
      reads_start = host.count(self_primary);
      lookup(self_absent);
      wait_quiet();
      expect_reads("bucket linked to itself, not cached", self_primary, reads_start, limits[pass] + 1);

      // first round from memory, merged and keyed waiters, then cached
      for (int round = 0; round < 2; round++) begin
        for (int chain = 0; chain < 5; chain++) begin
          for (int depth = 0; depth <= chain; depth++)
            lookup(present[chain][depth]);
          lookup(absent[chain]);
        end
        lookup(loop_key);
        lookup(loop_absent);
        wait_quiet();
      end
      reads_start = host.count(self_primary);
      lookup(self_absent);
      wait_quiet();
      expect_reads("bucket linked to itself, cached", self_primary, reads_start, limits[pass]);
    end

    // empty slots against key 0, in a table whose bucket for key 0 was
    // cleared to zero and given one entry
    set_table(42'h0_2340_0000, 5'd12, 28'(random.next()));
    address = address_of(28'h0);
    model.track(28'h0);
    bucket = '0;
    bucket.slot[0] = make_slot(28'h123_4567, new_frame(), 8'h5a);
    store(address, bucket);
    stale_keys = {};
    for (int round = 0; round < 2; round++) begin
      lookup(28'h0);
      wait_quiet();
    end
    if (board.last_result.status != ST_NOT_FOUND)
      report_error("key 0 did not get NOT_FOUND from a bucket of empty slots");

    // an empty slot with key 0 and a frame, then a valid one behind it
    bucket.slot[2].frame = new_frame();
    store(address, bucket);
    invalidate_stale();
    lookup(28'h0);
    wait_quiet();
    bucket.slot[3] = entry(28'h0, new_frame(), 8'h11);
    store(address, bucket);
    invalidate_stale();
    lookup(28'h0);
    lookup(28'h0);
    wait_quiet();

    // two valid matches: the lower slot wins
    key = key_at(bucket_index(model.config_state, 28'h0), 3);
    bucket.slot[1] = entry(key, new_frame(), 8'h21);
    bucket.slot[2] = entry(key, new_frame(), 8'h22);
    store(address, bucket);
    invalidate_stale();
    for (int round = 0; round < 2; round++) begin
      lookup(key);
      wait_quiet();
    end

    // key 0 only in an overflow bucket behind empty slots
    bucket.slot[3] = empty_slot();
    bucket.slot[3].key = 28'h0;
    overflow_next++;
    bucket.link = link_to(overflow_next);
    begin
      ctx_bucket_t overflow;
      overflow = '0;
      overflow.slot[1] = entry(28'h0, new_frame(), 8'h33);
      store(overflow_next, overflow);
    end
    store(address, bucket);
    invalidate_stale();
    for (int round = 0; round < 2; round++) begin
      lookup(28'h0);
      lookup(key);
      wait_quiet();
    end
    if (board.by_status[ST_HIT] == 0 || board.by_status[ST_CHAIN_LIMIT] == 0
        || board.by_status[ST_NOT_FOUND] == 0)
      report_error("the chain run missed one of HIT, NOT_FOUND and CHAIN_LIMIT");
  endtask
