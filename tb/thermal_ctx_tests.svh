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

  // accepted packets per cycle over window cycles, once settle more have
  // been taken
  task automatic measure_rate(int settle, int window, output real rate);
    longint base_count;
    longint start_count;
    base_count = driver.accepted;
    while (driver.accepted - base_count < settle)
      step();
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
    commit_table();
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
    commit_table();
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
    commit_table();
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
    measure_rate(100, 1500, random_rate);
    wait_quiet();
    key = cached[random.below(cached.size())];
    for (int index = 0; index < 2000; index++)
      lookup(key);
    measure_rate(100, 1500, single_rate);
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
      while (stream.size() < 1800) begin
        key = 28'(random.next());
        if (used.exists(key))
          continue;
        used[key] = 1'b1;
        void'(add_entry(key, new_frame(), 8'(random.next())));
        stream.push_back(key);
      end
    end
    commit_table();
    host.set_latency(384, 416);
    host.order = ORDER_RANDOM;
    foreach (stream[index])
      lookup(stream[index]);
    host.clear_peaks();
    step(900);
    answered_before = board.answered;
    step(4000);
    if (driver.empty())
      report_error("the all-miss stream ran out before the end of its window");
    $display("FIGURE misses_per_rtt %.1f", ratio((board.answered - answered_before) * 400, 4000));
    $display("FIGURE walks %0d", WALKS);
    $display("most reads in flight per bank: %0d %0d %0d %0d %0d %0d %0d %0d", host.peak[0],
             host.peak[1], host.peak[2], host.peak[3], host.peak[4], host.peak[5], host.peak[6],
             host.peak[7]);
    foreach (host.peak[bank])
      if (host.peak[bank] < WALKS)
        report_error($sformatf("bank %0d had at most %0d reads in flight in the all-miss stream, not %0d",
                               bank, host.peak[bank], WALKS));
    wait_quiet();

    // full load: hits with 25% misses, lk_req_valid held high
    configure(OP_SET_SIZE, 28'd14);
    fill_hot_sets(128, hot);
    pick_miss_keys(700, 128, miss);
    host.set_latency(20, 40);
    warm(hot);
    host.set_latency(384, 416);
    push_mixed(2400, 25, hot, miss);
    measure_rate(400, 1600, mixed_rate);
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
    commit_table();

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
    commit_table();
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

  // keys of one bucket: the first count fill the primary and later ones go
  // to overflow buckets, four a bucket
  task automatic fill_chain(bit [23:0] index, int count, ref bit [27:0] keys[$]);
    bit [27:0] key;
    for (int serial = 1; serial <= count; serial++) begin
      key = key_at(index, serial);
      void'(add_entry(key, new_frame(), 8'(random.next())));
      keys.push_back(key);
    end
    commit_table();
  endtask

  // read errors: BUS_ERROR only for the walk's own key
  task automatic test_errors();
    bit [27:0] keys[$];
    bit [27:0] other[$];
    bit [27:0] key;
    bit [41:0] address;
    bit [41:0] failing;
    bit [23:0] index;
    int unsigned reads_start;
    int set;

    set_table(42'h0_3450_0000, 5'd13, 28'(random.next()));
    host.set_latency(30, 60);

    // primary read with EXOKAY, SLVERR and DECERR, three lookups merged
    for (int resp = 1; resp < 4; resp++) begin
      keys = {};
      fill_chain(index_of(resp, random.below(256), 0), 1, keys);
      address = address_of(keys[0]);
      set_error(address, 2'(resp));
      invalidate_stale();
      reads_start = host.count(address);
      repeat (3)
        lookup(keys[0]);
      wait_quiet();
      expect_reads("three lookups of a key whose bucket read fails", address, reads_start, 1);
      lookup(keys[0]);
      wait_quiet();
      expect_reads("a lookup after a failed read, which cached nothing", address, reads_start, 2);
      set_error(address, 2'd0);
      invalidate_stale();
      lookup(keys[0]);
      wait_quiet();
    end

    // overflow read errors at depth 1 and 2, from memory and from a cached
    // primary bucket
    for (int depth = 1; depth <= 2; depth++) begin
      keys = {};
      fill_chain(index_of(4, random.below(256), 1), 4 * depth + 2, keys);
      failing = model.path_of[keys[4 * depth]][depth];
      set_error(failing, 2'd2 + 2'(depth - 1));
      invalidate_stale();
      for (int round = 0; round < 2; round++) begin
        foreach (keys[position])
          lookup(keys[position]);
        lookup(keys[keys.size() - 1]);
        wait_quiet();
      end
      set_error(failing, 2'd0);
      invalidate_stale();
      wait_quiet();
    end

    // keys of two buckets of one set: an error on one bucket reaches only
    // the lookups of that bucket
    for (int order = 0; order < 2; order++) begin
      keys = {};
      other = {};
      set = random.below(256);
      fill_chain(index_of(2, set, 0), 2, keys);
      fill_chain(index_of(2, set, 1), 2, other);
      set_error(address_of(keys[0]), 2'd2);
      invalidate_stale();
      if (order == 0) begin
        lookup(keys[0]);
        lookup(other[0]);
        lookup(keys[1]);
        lookup(other[1]);
      end else begin
        lookup(other[0]);
        lookup(keys[0]);
        lookup(other[1]);
        lookup(keys[1]);
      end
      wait_quiet();
    end

    // one bucket: the primary beat holds B, the walk of A goes on to an
    // overflow bucket whose read fails at once, before B has replayed
    for (int round = 0; round < 3; round++) begin
      keys = {};
      index = index_of(3, random.below(256), 2);
      fill_chain(index, 5, keys);
      address = address_of(keys[0]);
      failing = model.path_of[keys[4]][1];
      set_error(failing, 2'd3);
      invalidate_stale();
      host.latency_of[address] = 40;
      host.latency_of[failing] = round;
      lookup(keys[4]);
      lookup(keys[4]);
      lookup(keys[0]);
      lookup(keys[1]);
      lookup(keys[2]);
      wait_quiet();
      host.latency_of.delete(address);
      host.latency_of.delete(failing);
      set_error(failing, 2'd0);
      invalidate_stale();
      wait_quiet();
    end

    // many failing and sound walks at once, newest beat first
    host.order = ORDER_NEWEST;
    host.set_latency(5, 200);
    keys = {};
    for (int bank = 0; bank < 8; bank++)
      fill_chain(index_of(bank, random.below(256), 3), 6, keys);
    foreach (keys[position])
      if (random.chance(40))
        set_error(model.path_of[keys[position]][random.below(model.path_of[keys[position]].size())],
                  2'd1 + 2'(random.below(3)));
    invalidate_stale();
    for (int round = 0; round < 3; round++) begin
      for (int count = 0; count < 2 * keys.size(); count++)
        lookup(keys[random.below(keys.size())]);
      wait_quiet();
    end
    if (board.by_status[ST_BUS_ERROR] == 0)
      report_error("the error run saw no BUS_ERROR");
  endtask

  // merged misses, keyed waiters, shared sets and the miss queue
  task automatic test_merge();
    bit [27:0] keys[$];
    bit [27:0] other[$];
    bit [27:0] hot[$];
    bit [27:0] miss[$];
    bit [27:0] key;
    bit [41:0] address;
    bit [41:0] overflow;
    bit [41:0] deep;
    bit [41:0] first;
    bit [41:0] second;
    bit [23:0] index;
    int unsigned reads_start;
    int unsigned primary_start;
    int unsigned deep_start;
    int set;
    real rate;
    bit [9:0] other_tag;
    longint accepted_at;
    longint primary_beat;

    set_table(42'h0_4560_0000, 5'd13, 28'(random.next()));
    host.set_latency(100, 120);

    // five lookups of one uncached key share one read
    keys = {};
    fill_chain(index_of(1, random.below(128), 0), 1, keys);
    address = address_of(keys[0]);
    reads_start = host.count(address);
    repeat (5)
      lookup(keys[0]);
    wait_quiet();
    expect_reads("five lookups of one uncached key", address, reads_start, 1);

    // more lookups of one key than the walk can hold
    keys = {};
    fill_chain(index_of(1, random.range(128, 255), 1), 1, keys);
    address = address_of(keys[0]);
    reads_start = host.count(address);
    repeat (14)
      lookup(keys[0]);
    wait_quiet();
    $display("fourteen lookups of one uncached key: %0d reads", host.count(address) - reads_start);

    // five lookups of a key in an overflow bucket share one read of it
    keys = {};
    index = index_of(2, random.below(256), 0);
    fill_chain(index, 9, keys);
    address = index_address(model.config_state, index);
    overflow = model.path_of[keys[4]][1];
    deep = model.path_of[keys[8]][2];
    lookup(keys[0]);
    wait_quiet();
    reads_start = host.count(overflow);
    primary_start = host.count(address);
    repeat (5)
      lookup(keys[4]);
    wait_quiet();
    expect_reads("five lookups of an overflow key", overflow, reads_start, 1);
    expect_reads("five lookups of an overflow key, cached primary", address, primary_start, 0);
    reads_start = host.count(overflow);
    deep_start = host.count(deep);
    repeat (5)
      lookup(keys[8]);
    wait_quiet();
    expect_reads("five lookups of a key two links deep, first overflow", overflow, reads_start, 1);
    expect_reads("five lookups of a key two links deep, second overflow", deep, deep_start, 1);

    // other keys of one bucket wait with their keys and replay
    keys = {};
    fill_chain(index_of(3, random.below(256), 0), 3, keys);
    address = address_of(keys[0]);
    reads_start = host.count(address);
    foreach (keys[position])
      lookup(keys[position]);
    wait_quiet();
    expect_reads("three keys of one uncached bucket", address, reads_start, 1);
    keys = {};
    index = index_of(3, random.below(256), 1);
    fill_chain(index, 4, keys);
    keys.push_back(key_at(index, 7));
    for (int round = 0; round < 2; round++) begin
      foreach (keys[position])
        lookup(keys[position]);
      lookup(keys[0]);
    end
    wait_quiet();

    // keys in three and four buckets of one set are all answered
    for (int buckets = 3; buckets <= 4; buckets++) begin
      keys = {};
      set = random.below(256);
      for (int btag = 0; btag < buckets; btag++)
        fill_chain(index_of(4, set, btag), buckets - 2, keys);
      for (int round = 0; round < 2; round++) begin
        foreach (keys[position])
          lookup(keys[position]);
        step(random.range(0, 60));
      end
      wait_quiet();
    end

    // two buckets of one set filled in neighbouring cycles, in both orders
    for (int order = 0; order < 2; order++) begin
      keys = {};
      other = {};
      set = random.below(256);
      fill_chain(index_of(5, set, 0), 3, keys);
      fill_chain(index_of(5, set, 1), 2, other);
      first = address_of(keys[0]);
      second = address_of(other[0]);
      host.hold_reads = 1;
      foreach (keys[position])
        lookup(keys[position]);
      foreach (other[position])
        lookup(other[position]);
      wait_read(first);
      wait_read(second);
      step(8);
      host.hold_reads = 0;
      if (order == 0) begin
        void'(host.release_address(first, cycle, 2));
        void'(host.release_address(second, cycle, 3));
      end else begin
        void'(host.release_address(second, cycle, 2));
        void'(host.release_address(first, cycle, 3));
      end
      host.release_all(cycle);
      wait_quiet();
    end

    // a new hot flow, one lookup in four, against cached traffic
    configure(OP_SET_SIZE, 28'd14);
    fill_hot_sets(128, hot);
    keys = {};
    fill_chain(index_of(6, 200, 3), 1, keys);
    pick_miss_keys(700, 128, miss);
    host.set_latency(20, 40);
    warm(hot);
    host.set_latency(384, 416);
    driver.clear_statistics();
    for (int count = 0; count < 600; count++) begin
      if (count % 4 == 0)
        lookup(keys[0]);
      else
        lookup(hot[random.below(hot.size())]);
    end
    wait_quiet();
    $display("FIGURE hot_flow_stall_cycles %0d", driver.longest_stall);

    // hits with 25% misses at full rate
    push_mixed(2400, 25, hot, miss);
    measure_rate(400, 1600, rate);
    $display("FIGURE mixed_lookups_per_cycle %.3f", rate);
    wait_quiet();

    // EXOKAY on the overflow read of A. A second lookup of A and a lookup
    // of B from the primary bucket are taken while the primary read is held,
    // so both wait on A's walk. The overflow beat comes at once in the first
    // round. In the second it is held until B has its answer, and a third
    // lookup of A joins the walk while the overflow read is out.
    for (int round = 0; round < 2; round++) begin
      keys = {};
      index = index_of(7, 40 + round, 5);
      fill_chain(index, 5, keys);
      address = address_of(keys[0]);
      overflow = model.path_of[keys[4]][1];
      set_error(overflow, 2'd1);
      invalidate_stale();
      wait_quiet();
      primary_start = host.count(address);
      reads_start = host.count(overflow);
      hold_bucket(address);
      if (round == 0)
        host.latency_of[overflow] = 1;
      else
        hold_bucket(overflow);
      lookup(keys[4]);
      lookup(keys[4]);
      lookup(keys[1]);
      other_tag = tag_counter;
      while (!driver.empty())
        step();
      accepted_at = cycle;
      wait_read(address);
      step(10);
      free_bucket(address, 1);
      wait_read(overflow);
      if (round == 1) begin
        lookup(keys[4]);
        wait_answered(other_tag);
        step(10);
        free_bucket(overflow, 1);
      end
      wait_quiet();
      host.latency_of.delete(overflow);

      // reached: every lookup waited on the one walk, which got the EXOKAY
      // beat after the primary beat (and after B's answer when held)
      primary_beat = host.beat_at[address];
      if (primary_beat <= accepted_at || host.beat_at[overflow] <= primary_beat
          || host.count(address) - primary_start != 1 || host.count(overflow) - reads_start != 1
          || (round == 1 && host.beat_at[overflow] <= board.answered_at[other_tag]))
        report_error($sformatf("EXOKAY on an overflow read, round %0d: not reached, lookups taken by edge %0d, primary beat at edge %0d, overflow beat at edge %0d, B answered at edge %0d, %0d primary and %0d overflow reads",
                               round, accepted_at, primary_beat, host.beat_at[overflow],
                               board.answered_at[other_tag], host.count(address) - primary_start,
                               host.count(overflow) - reads_start));
      set_error(overflow, 2'd0);
      invalidate_stale();
      wait_quiet();
    end
  endtask

  // invalidations racing hits, walks and fills, stale links and outcomes
  task automatic test_invalidate();
    bit [27:0] keys[$];
    bit [27:0] other[$];
    bit [27:0] busy[$];
    bit [27:0] hot[$];
    bit [27:0] key;
    bit [41:0] address;
    bit [41:0] overflow;
    bit [41:0] copy;
    bit [41:0] primary;
    bit [41:0] second;
    bit [23:0] index;
    ctx_bucket_t bucket;
    int unsigned reads_start[$];
    int set;
    bit [9:0] first_tag;
    bit [51:0] frame;
    bit [41:0] failing;
    bit [9:0] invalidate_tag;
    longint accepted_at;
    longint beat_before;
    longint beat_at;

    set_table(42'h0_5670_0000, 5'd13, 28'(random.next()));
    host.set_latency(20, 40);

    // a cached key looked up in every cycle while its entry changes
    keys = {};
    fill_chain(index_of(1, random.below(256), 0), 2, keys);
    warm(keys);
    for (int round = 0; round < 4; round++) begin
      for (int count = 0; count < 40; count++)
        lookup(keys[count % 2]);
      step(random.range(5, 30));
      set_frame(keys[0], new_frame());
      invalidate_stale();
      wait_quiet();
    end

    // a lookup right behind an INVALIDATE_KEY misses, and so does a
    // lookup of another bucket cached in the same set
    for (int round = 0; round < 4; round++) begin
      keys = {};
      other = {};
      set = random.below(256);
      fill_chain(index_of(round, set, 0), 1, keys);
      fill_chain(index_of(round, set, 1), 1, other);
      warm(keys);
      address = address_of(keys[0]);
      reads_start = {host.count(address)};
      send(OP_INVALIDATE_KEY, keys[0], next_tag());
      lookup(keys[0]);
      wait_quiet();
      expect_reads("lookup in the cycle after INVALIDATE_KEY", address, reads_start[0], 1);
      warm(other);
      address = address_of(other[0]);
      reads_start = {host.count(address)};
      send(OP_INVALIDATE_KEY, keys[0], next_tag());
      wait_quiet();
      lookup(other[0]);
      wait_quiet();
      expect_reads("lookup of a bucket dropped by an INVALIDATE_KEY of its set", address,
                   reads_start[0], 1);
    end

    // the entry changes while its read is out, around the time it returns
    for (int offset = -6; offset <= 6; offset++) begin
      keys = {};
      fill_chain(index_of(2, 100 + offset, 0), 1, keys);
      address = address_of(keys[0]);
      invalidate_stale();
      wait_quiet();
      host.latency_of[address] = 30;
      lookup(keys[0]);
      lookup(keys[0]);
      wait_read(address);
      step(27 + offset);
      set_frame(keys[0], new_frame());
      invalidate_stale();
      repeat (3)
        lookup(keys[0]);
      wait_quiet();
      host.latency_of.delete(address);
    end

    // the host relinks to a copy, invalidates, and reuses the old overflow
    // bucket once the DONE is back
    for (int round = 0; round < 2; round++) begin
      keys = {};
      index = index_of(3, random.below(256), round);
      fill_chain(index, 5, keys);
      primary = address_of(keys[0]);
      overflow = model.path_of[keys[4]][1];
      lookup(keys[0]);
      wait_quiet();
      host.latency_of[overflow] = 200;
      repeat (round + 1)
        lookup(keys[4]);
      wait_read(overflow);
      step(20);
      bucket = bucket_at(overflow);
      for (int slot = 0; slot < 4; slot++)
        if (bucket.slot[slot].valid && bucket.slot[slot].key == keys[4])
          bucket.slot[slot].frame = new_frame();
      overflow_next++;
      copy = overflow_next;
      store(copy, bucket);
      bucket = bucket_at(primary);
      bucket.link = link_to(copy);
      store(primary, bucket);
      invalidate_stale();
      wait_invalidations();
      bucket = bucket_at(overflow);
      for (int slot = 0; slot < 4; slot++)
        bucket.slot[slot] = entry(keys[4], 52'hd_ead0_0000_0bad, 8'hff);
      bucket.link = link_to(overflow);
      store(overflow, bucket);
      if (stale_keys.size() != 0)
        report_error("the reused bucket is still on a chain");
      lookup(keys[4]);
      wait_quiet();
      host.latency_of.delete(overflow);
    end

    // a finished walk whose HIT waits behind a full response path when the
    // invalidation arrives, once with a keyed waiter holding the set
    for (int variant = 0; variant < 2; variant++) begin
      hot = {};
      keys = {};
      for (int count = 0; count < 32; count++)
        fill_chain(index_of(4, count, 0), 1, hot);
      warm(hot);
      fill_chain(index_of(4, 64 + variant, 0), 2, keys);
      address = address_of(keys[0]);
      invalidate_stale();
      wait_quiet();
      host.latency_of[address] = 40;
      reads_start = {host.count(address)};
      driver.rsp_hold = 1;
      lookup(keys[0]);
      first_tag = tag_counter;
      if (variant == 1)
        lookup(keys[1]);
      foreach (hot[position])
        lookup(hot[position]);
      wait_read(address);
      step(60);
      frame = new_frame();
      set_frame(keys[0], frame);
      invalidate_stale();
      step(30);
      driver.rsp_hold = 0;
      wait_invalidations();
      lookup(keys[0]);
      lookup(keys[0]);
      wait_quiet();
      $display("walk held behind a full response path, variant %0d: %s frame, %0d reads of its bucket",
               variant, board.result_of[first_tag].frame == frame ? "new" : "old",
               host.count(address) - reads_start[0]);
      host.latency_of.delete(address);
    end

    // a lookup queued for an overflow walk while every walk of its bank is
    // busy, across an invalidation that unlinks and frees the bucket
    keys = {};
    busy = {};
    index = index_of(5, 200, 0);
    fill_chain(index, 5, keys);
    primary = address_of(keys[0]);
    overflow = model.path_of[keys[4]][1];
    for (int count = 0; count < WALKS + 2; count++)
      fill_chain(index_of(5, count, 1), 1, busy);
    lookup(keys[0]);
    wait_quiet();
    host.set_latency(300, 320);
    foreach (busy[position])
      lookup(busy[position]);
    step(30);
    reads_start = {host.count(overflow)};
    lookup(keys[4]);
    step(20);
    bucket = bucket_at(primary);
    bucket.link.valid = 1'b0;
    store(primary, bucket);
    invalidate_stale();
    wait_invalidations();
    if (host.count(overflow) != reads_start[0])
      $display("the overflow lookup read its bucket before the invalidation, so it never waited in the miss queue");
    bucket = bucket_at(overflow);
    bucket.slot[0] = entry(keys[4], 52'hd_ead0_0000_0bad, 8'hff);
    store(overflow, bucket);
    wait_quiet();
    host.set_latency(20, 40);

    // a restarted overflow walk and a keyed waiter on another bucket of
    // its set, with both beats in neighbouring cycles
    for (int order = 0; order < 2; order++) begin
      keys = {};
      other = {};
      set = 10 + order;
      fill_chain(index_of(6, set, 0), 5, keys);
      fill_chain(index_of(6, set, 1), 2, other);
      primary = address_of(keys[0]);
      second = address_of(other[0]);
      overflow = model.path_of[keys[4]][1];
      lookup(keys[0]);
      wait_quiet();
      host.hold_reads = 1;
      lookup(keys[4]);
      wait_read(overflow);
      lookup(other[0]);
      lookup(other[1]);
      wait_read(second);
      step(10);
      send(OP_INVALIDATE_KEY, keys[4], next_tag());
      wait_invalidations();
      void'(host.release_address(overflow, cycle, 1));
      wait_read(primary);
      step(4);
      host.hold_reads = 0;
      if (order == 0) begin
        void'(host.release_address(second, cycle, 2));
        void'(host.release_address(primary, cycle, 3));
      end else begin
        void'(host.release_address(primary, cycle, 2));
        void'(host.release_address(second, cycle, 3));
      end
      host.release_all(cycle);
      wait_quiet();
    end

    // EXOKAY on a beat that an INVALIDATE_KEY makes the walk of K throw
    // away. The read is held until the DONE is back, and the restarted walk
    // gets EXOKAY again. In the first variant K is in its primary bucket and
    // B of the same bucket waits on the walk, so B needs a read of its own
    // once the walk ends with nothing installed. In the second K is in the
    // overflow bucket and its walk starts from the cached primary bucket.
    for (int variant = 0; variant < 2; variant++) begin
      keys = {};
      fill_chain(index_of(7, 20 + variant, 0), 5, keys);
      primary = address_of(keys[0]);
      key = variant == 0 ? keys[0] : keys[4];
      failing = variant == 0 ? primary : model.path_of[keys[4]][1];
      set_error(failing, 2'd1);
      invalidate_stale();
      wait_quiet();
      if (variant == 1) begin
        lookup(keys[0]);
        wait_quiet();
      end
      reads_start = {host.count(primary), host.count(failing)};
      beat_before = host.beat_at.exists(failing) ? host.beat_at[failing] : -1;
      hold_bucket(failing);
      lookup(key);
      lookup(key);
      if (variant == 0)
        lookup(keys[1]);
      wait_read(failing);
      step(10);
      send(OP_INVALIDATE_KEY, key, next_tag());
      invalidate_tag = tag_counter;
      while (queued(invalidate_tag))
        step();
      accepted_at = cycle;
      wait_invalidations();
      free_bucket(failing, 1);
      while (!host.beat_at.exists(failing) || host.beat_at[failing] == beat_before)
        step();
      beat_at = host.beat_at[failing];
      wait_quiet();

      // reached: the first beat came after the INVALIDATE_KEY was taken, and
      // the walk read the failing bucket again
      if (beat_at <= accepted_at || host.count(failing) - reads_start[variant] < 2)
        report_error($sformatf("EXOKAY thrown away, variant %0d: not reached, INVALIDATE_KEY taken at edge %0d, first beat at edge %0d (%0d before), %0d reads of the failing bucket",
                               variant, accepted_at, beat_at, beat_before,
                               host.count(failing) - reads_start[variant]));
      if (variant == 0) begin
        expect_reads("EXOKAY thrown away on a primary read", primary, reads_start[0], 3);
      end else begin
        expect_reads("EXOKAY thrown away on an overflow read", primary, reads_start[0], 1);
        expect_reads("EXOKAY thrown away on an overflow read", failing, reads_start[1], 2);
      end
      set_error(failing, 2'd0);
      invalidate_stale();
      wait_quiet();
    end

    // INVALIDATE_ALL to banks that have sat idle, then lookups
    hot = {};
    for (int bank = 0; bank < 8; bank++)
      for (int count = 0; count < 8; count++)
        fill_chain(index_of(bank, 128 + count, 2), 1, hot);
    warm(hot);
    step(300);
    foreach (hot[position])
      set_frame(hot[position], new_frame());
    stale_keys = {};
    reads_start = {};
    foreach (hot[position])
      reads_start.push_back(host.count(address_of(hot[position])));
    configure(OP_INVALIDATE_ALL, 28'(random.next()));
    warm(hot);
    foreach (hot[position])
      expect_reads("lookup after INVALIDATE_ALL to an idle bank", address_of(hot[position]),
                   reads_start[position], 1);

    invalidate_restart_waiters();
  endtask

  // K's walk has found K and installed the bucket, but K's three answers and
  // the replays of two other keys of the bucket wait behind a full response
  // path when K's entry changes and INVALIDATE_KEY(K) arrives. The walk
  // restarts and keeps its set, so the other keys wait for its second read
  // and read nothing themselves. The walks below K's are held busy by the
  // caller.
  //
  // The bank admits a packet only while the response path has room for it,
  // and misses leave that room when they reach the walker. So we overfill
  // the path with hits and let responses out one at a time until K's read
  // appears. K's lookups and the other keys then flow in as misses, and the
  // hit behind them takes the last place, for any path shorter than HITS.
  // Once responses flow again, the first free place goes to a replay and the
  // next to the INVALIDATE_KEY, because K's answers need two. The ports then
  // show whether the case was reached.
  task automatic restart_with_waiters(bit [27:0] keys[$], bit [27:0] hot[$], int busy, string what);
    localparam int HITS = 24;
    localparam int PASS_LIMIT = 40;
    bit [41:0] address;
    bit [9:0] own_tags[$];
    bit [9:0] other_tags[$];
    bit [9:0] invalidate_tag;
    int unsigned reads_start;
    longint beat_before;
    longint beat_at;
    longint accepted_at;
    longint done_at;
    int passes;
    int late_own;
    int late_other;

    address = address_of(keys[0]);
    reads_start = host.count(address);
    beat_before = host.beat_at.exists(address) ? host.beat_at[address] : -1;
    hold_bucket(address);
    driver.rsp_hold = 1;
    for (int position = 0; position < HITS; position++)
      lookup(hot[position % hot.size()]);
    repeat (3) begin
      lookup(keys[0]);
      own_tags.push_back(tag_counter);
    end
    for (int position = 1; position < 3; position++) begin
      lookup(keys[position]);
      other_tags.push_back(tag_counter);
    end
    lookup(hot[0]);

    // one response out per pass until K's read is issued
    step(40);
    passes = 0;
    while (!host.waiting(address)) begin
      if (passes == PASS_LIMIT)
        fail_now($sformatf("%s: no read of K's bucket after %0d responses let out", what, passes));
      driver.rsp_pass = 1;
      step(24);
      passes++;
    end
    step(30);

    set_frame(keys[0], new_frame());
    stale_keys = {};
    free_bucket(address, 1);
    step(20);
    beat_at = host.beat_at.exists(address) ? host.beat_at[address] : -1;
    send(OP_INVALIDATE_KEY, keys[0], next_tag());
    invalidate_tag = tag_counter;
    lookup(keys[0]);
    while (queued(invalidate_tag))
      step();
    accepted_at = cycle;
    step(20);
    driver.rsp_hold = 0;
    driver.rsp_pass = 0;
    wait_open(busy, what);
    expect_reads(what, address, reads_start, 2);

    // reached: the INVALIDATE_KEY came after the beat, and its DONE left
    // ahead of one of K's first answers and of one other key's answer
    done_at = board.answered_at[invalidate_tag];
    late_own = 0;
    late_other = 0;
    foreach (own_tags[position])
      if (board.answered_at[own_tags[position]] > done_at)
        late_own++;
    foreach (other_tags[position])
      if (board.answered_at[other_tags[position]] > done_at)
        late_other++;
    if (beat_at <= beat_before || beat_at >= accepted_at || late_own == 0 || late_other == 0)
      report_error($sformatf("%s: not reached, beat at edge %0d, INVALIDATE_KEY taken at edge %0d, %0d of K's answers and %0d other keys after the DONE, %0d responses let out",
                             what, beat_at, accepted_at, late_own, late_other, passes));
  endtask

  // the restart above on every walk entry of every bank
  task automatic invalidate_restart_waiters();
    bit [27:0] hot[8][$];
    bit [27:0] bucket[8][WALKS][$];
    bit [27:0] filler[8][WALKS][$];
    bit [27:0] keys[$];

    set_table(42'h0_7120_0000, 5'd16, 28'(random.next()));
    host.set_latency(20, 40);
    for (int bank = 0; bank < 8; bank++) begin
      keys = {};
      for (int count = 0; count < 20; count++)
        add_bucket(index_of(bank, 200 + count, 0), 1, keys);
      hot[bank] = keys;
      for (int walk = 0; walk < WALKS; walk++) begin
        keys = {};
        add_bucket(index_of(bank, walk, 0), 3, keys);
        bucket[bank][walk] = keys;
        keys = {};
        for (int count = 0; count < walk; count++)
          add_bucket(index_of(bank, 100 + count, walk + 1), 1, keys);
        filler[bank][walk] = keys;
      end
    end
    commit_table();
    for (int bank = 0; bank < 8; bank++) begin
      keys = hot[bank];
      warm(keys);
      for (int walk = 0; walk < WALKS; walk++) begin
        foreach (filler[bank][walk][position]) begin
          hold_bucket(address_of(filler[bank][walk][position]));
          lookup(filler[bank][walk][position]);
        end
        wait_held(walk, "walks below the one under test");
        restart_with_waiters(bucket[bank][walk], hot[bank], walk,
                             $sformatf("bank %0d walk %0d: restart with other keys waiting", bank, walk));
        foreach (filler[bank][walk][position])
          free_bucket(address_of(filler[bank][walk][position]), 1);
        wait_quiet();
      end
    end
  endtask

  // configuration packets, drains, BAD_OP and tags
  task automatic test_config();
    bit [27:0] keys[$];
    bit [27:0] sample[$];
    bit [27:0] key;
    bit [41:0] base;
    bit [27:0] hash_seed;
    bit [9:0] tag;
    longint reads_start;
    int unsigned size;
    bit [3:0] ops[$];
    bit [27:0] values[$];
    bit expect_clear[$];

    base = 42'h0_6780_0000;
    hash_seed = 28'(random.next());
    set_table(base, 5'd12, hash_seed);
    host.set_latency(20, 60);
    fill_random_buckets(128, 4096, keys);
    for (int count = 0; count < 16; count++)
      sample.push_back(keys[count * 8]);

    // which packets drop the cached buckets, with the values already held
    ops = '{OP_SET_BASE_LO, OP_SET_BASE_HI, OP_SET_SIZE, OP_SET_SEED, OP_SET_CHAIN_LIMIT,
            OP_FENCE, OP_INVALIDATE_ALL, OP_SET_SIZE, OP_SET_SIZE, OP_SET_CHAIN_LIMIT};
    values = {};
    values.push_back(base[27:0]);
    values.push_back({14'(random.next()), base[41:28]});
    values.push_back({23'(random.next()), 5'd12});
    values.push_back(hash_seed);
    values.push_back({25'(random.next()), 3'd4});
    values.push_back(28'(random.next()));
    values.push_back(28'(random.next()));
    values.push_back(28'd2);
    values.push_back(28'd25);
    values.push_back(28'd7);
    expect_clear = '{1, 1, 1, 1, 0, 0, 1, 0, 0, 0};
    foreach (ops[position]) begin
      warm(sample);
      reads_start = host.total_reads;
      configure(ops[position], values[position]);
      warm(sample);
      if ((host.total_reads - reads_start) != (expect_clear[position] ? sample.size() : 0))
        report_error($sformatf("%s %h: %0d reads for %0d lookups of cached keys",
                               op_text(ops[position]), values[position],
                               host.total_reads - reads_start, sample.size()));
    end

    // a new base, size and seed each read the new buckets
    set_base(base + 42'h10_0000);
    foreach (keys[position])
      if (position % 2 == 0)
        void'(add_entry(keys[position], new_frame(), 8'(random.next())));
    commit_table();
    warm(keys);
    configure(OP_SET_SIZE, 28'd13);
    foreach (keys[position])
      if (position % 3 == 0)
        void'(add_entry(keys[position], new_frame(), 8'(random.next())));
    commit_table();
    warm(keys);
    configure(OP_SET_SEED, hash_seed ^ 28'h5a5_a5a5);
    warm(keys);
    set_table(base, 5'd12, hash_seed);
    warm(keys);

    // every configuration packet under traffic
    driver.gap_percent = 30;
    for (int count = 0; count < 900; count++) begin
      if (random.chance(5)) begin
        case (random.below(9))
          0: send(OP_SET_BASE_LO, random.chance(70) ? base[27:0] : base[27:0] + 28'h1_0000,
                  next_tag());
          1: send(OP_SET_BASE_HI, {14'(random.next()), base[41:28]}, next_tag());
          2: send(OP_SET_SIZE, {23'(random.next()), 5'(random.range(11, 13))}, next_tag());
          3: send(OP_SET_SEED, random.chance(70) ? hash_seed : 28'(random.next()), next_tag());
          4: send(OP_SET_CHAIN_LIMIT, 28'(random.next()), next_tag());
          5: send(OP_INVALIDATE_ALL, 28'(random.next()), next_tag());
          6: send(OP_FENCE, 28'(random.next()), next_tag());
          7: send(OP_SET_SIZE, 28'(random.next()), next_tag());
          default: send(4'(random.range(9, 15)), 28'(random.next()), next_tag());
        endcase
      end else begin
        lookup(keys[random.below(keys.size())]);
      end
      if (count % 8 == 0)
        step(random.range(0, 12));
    end
    wait_quiet();
    driver.gap_percent = 0;
    set_table(base, 5'd12, hash_seed);
    configure(OP_SET_CHAIN_LIMIT, 28'd4);

    // opcodes 9 to 15 are answered at once, while a miss is still out
    host.set_latency(300, 300);
    key = keys[5];
    send(OP_INVALIDATE_KEY, key, next_tag());
    lookup(key);
    tag = tag_counter;
    step(12);
    for (int op = 9; op < 16; op++)
      send(4'(op), 28'(random.next()), next_tag());
    while (board.by_status[ST_BAD_OP] == 0 || driver.empty() == 0 || bad_ops_open())
      step();
    if (!board.is_open(tag))
      report_error("opcodes 9 to 15 waited for an earlier miss, as in a drain");
    wait_quiet();
    host.set_latency(20, 60);

    // one tag on several open packets at once
    tag = next_tag();
    key = keys[9];
    send(OP_INVALIDATE_KEY, keys[11], next_tag());
    send(OP_LOOKUP, keys[10], tag);
    send(OP_LOOKUP, key, tag);
    send(OP_LOOKUP, keys[11], tag);
    send(OP_LOOKUP, key_at(bucket_index(model.config_state, key), 14), tag);
    send(OP_INVALIDATE_KEY, keys[12], tag);
    send(12, 28'(random.next()), tag);
    send(OP_FENCE, 28'(random.next()), tag);
    send(OP_LOOKUP, keys[10], tag);
    wait_quiet();

    // a base near the top of the address space wraps past zero
    set_table(42'h3ff_ffff_ff80, 5'd8, 28'(random.next()));
    keys = {};
    fill_random_buckets(96, 256, keys);
    reads_start = wrapped_reads();
    warm(keys);
    warm(keys);
    if (wrapped_reads() == reads_start)
      report_error("no read went past the top of the address space to low addresses");
  endtask

  function automatic longint wrapped_reads();
    longint total;
    total = 0;
    foreach (host.reads_of[address])
      if (address < 42'h80)
        total += host.reads_of[address];
    return total;
  endfunction

  function automatic bit bad_ops_open();
    foreach (board.open[index])
      if (board.open[index].packet.op >= 9)
        return 1;
    return 0;
  endfunction

  // back-pressure on every channel and the head-of-line stall
  task automatic test_backpressure();
    bit [27:0] pool[$];
    bit [27:0] crowded[$];
    bit [27:0] bystanders[$];
    int waiting;

    set_table(42'h0_7890_0000, 5'd13, 28'(random.next()));
    host.set_latency(20, 80);
    fill_random_buckets(300, 8192, pool);
    for (int count = 0; count < 150; count++)
      lookup(pool[count]);
    wait_quiet();

    // random response and read-address back-pressure
    driver.rsp_ready_percent = 40;
    driver.arready_percent = 50;
    repeat (800)
      lookup(pool[random.below(pool.size())]);
    wait_quiet();

    // the response port held low for long
    driver.rsp_ready_percent = 100;
    driver.arready_percent = 100;
    driver.clear_statistics();
    repeat (400)
      lookup(pool[random.below(pool.size())]);
    step(50);
    driver.rsp_hold = 1;
    step(600);
    if (driver.stall_run == 0)
      report_error("the port kept taking packets with lk_rsp_ready held low for 600 cycles");
    driver.rsp_hold = 0;
    wait_quiet();

    // back-to-back packets into a full bank, packets for another bank behind
    for (int set = 0; set < 40; set++)
      fill_chain(index_of(5, set, 0), 1, crowded);
    for (int set = 0; set < 20; set++)
      fill_chain(index_of(2, set, 0), 1, bystanders);
    warm(crowded);
    warm(bystanders);
    for (int variant = 0; variant < 2; variant++) begin
      driver.clear_statistics();
      if (variant == 0)
        driver.rsp_hold = 1;
      else
        driver.rsp_ready_percent = 25;
      for (int round = 0; round < 2; round++)
        foreach (crowded[position])
          lookup(crowded[position]);
      foreach (bystanders[position])
        lookup(bystanders[position]);
      for (int count = 0; count < 2000 && driver.stall_run < 40; count++)
        step();
      waiting = 0;
      foreach (driver.queue[position])
        if (bank_of(driver.queue[position].key) != 5)
          waiting++;
      $display("head-of-line stall: %0d cycles so far, %0d packets waiting, %0d of them for other banks",
               driver.stall_run, driver.queue.size(), waiting);
      if (variant == 0 && (driver.stall_run < 40 || waiting == 0))
        report_error("no head-of-line stall with a full bank and packets for others behind it");
      driver.rsp_hold = 0;
      driver.rsp_ready_percent = 100;
      wait_quiet();
    end

    // packets withdrawn while the port is not ready, and slow read addresses
    driver.withdraw_percent = 30;
    driver.rsp_ready_percent = 50;
    driver.arready_percent = 20;
    repeat (400)
      lookup(pool[random.below(pool.size())]);
    wait_quiet();
    driver.withdraw_percent = 0;
    driver.rsp_ready_percent = 100;
    driver.arready_percent = 100;
  endtask

  // reset in mid-traffic, at the minimum length and longer
  task automatic test_reset();
    bit [27:0] pool[$];
    bit [27:0] reset_keys[$];
    bit [27:0] key;
    bit [41:0] base;
    bit [27:0] hash_seed;
    int length;
    int unsigned reads_start;

    // entries under the reset configuration, key 0 at address 0
    for (int count = 0; count < 20; count++) begin
      key = count == 0 ? 28'h0 : 28'(random.next());
      void'(add_entry(key, new_frame(), 8'(random.next())));
      reset_keys.push_back(key);
    end
    commit_table();
    base = 42'h0_89a0_0000;
    hash_seed = 28'(random.next());

    for (int round = 0; round < 6; round++) begin
      set_table(base, 5'd12, hash_seed);
      if (round == 0)
        fill_random_buckets(200, 4096, pool);
      host.set_latency(30, 120);
      driver.rsp_ready_percent = round % 3 == 1 ? 50 : 100;
      driver.arready_percent = round % 3 == 2 ? 50 : 100;
      for (int count = 0; count < 300; count++) begin
        if (count == 150 && round >= 3)
          send(round == 3 ? OP_FENCE : OP_SET_CHAIN_LIMIT, 28'd3, next_tag());
        lookup(pool[random.below(pool.size())]);
      end
      step(random.range(60, 300));
      if (round == 4) begin
        driver.rsp_hold = 1;
        driver.arready_percent = 0;
        step(30);
      end

      junk_in_reset = 1;
      length = round % 2 == 0 ? RESET_CYCLES : RESET_CYCLES + random.range(1, 40);
      if (round == 2)
        reset_when_offered = 1;
      else
        reset_left = length;
      while (!low_edge)
        step();
      driver.rsp_hold = 0;
      driver.arready_percent = 100;
      if (round == 0) begin
        driver.queue = {};
        lookup(28'h0);
      end
      wait_reset_done();
      junk_in_reset = 0;

      // the first packet after reset sees the reset configuration
      if (round == 0) begin
        reads_start = host.count(42'h0);
        wait_quiet();
        expect_reads("key 0 in the first cycle after reset", 42'h0, reads_start, 1);
        if (!host.last_id.exists(42'h0) || host.last_id[42'h0][7:5] != 3'd0)
          report_error("the read of key 0 after reset did not come from bank 0");
      end
      wait_quiet();
      foreach (reset_keys[position])
        lookup(reset_keys[position]);
      wait_quiet();
    end
    if (dropped_at_reset == 0)
      report_error("no packet was taken at a reset edge");
    $display("%0d packets taken at a reset edge, %0d reads abandoned", dropped_at_reset,
             abandoned_reads);
  endtask

  function automatic void shake_knobs();
    int pick;
    pick = random.below(6);
    driver.rsp_ready_percent = pick < 2 ? 100 : pick < 4 ? 70 : pick < 5 ? 40 : 15;
    pick = random.below(4);
    driver.arready_percent = pick < 2 ? 100 : pick < 3 ? 60 : 25;
    driver.withdraw_percent = random.chance(30) ? 20 : 0;
    pick = random.below(3);
    driver.gap_percent = pick == 0 ? 0 : pick == 1 ? 30 : 70;
    pick = random.below(3);
    if (pick == 0)
      host.set_latency(2, 12);
    else if (pick == 1)
      host.set_latency(10, 60);
    else
      host.set_latency(60, 300);
    pick = random.below(3);
    host.order = pick == 0 ? ORDER_OLDEST : pick == 1 ? ORDER_RANDOM : ORDER_NEWEST;
  endfunction

  // One change of host memory, followed by an invalidation of every
  // primary bucket whose chain went through the changed bucket.
  function automatic void random_update(ref bit [27:0] pool[$]);
    bit [27:0] key;
    bit [41:0] address;
    bit [41:0] failing[$];
    ctx_address_q path;
    ctx_bucket_t bucket;
    key = pool[random.below(pool.size())];
    void'(model.current(key));
    path = model.path_of[key];
    case (random.below(6))
      0: begin
        if (model.current(key).status == ST_HIT)
          set_frame(key, new_frame());
      end
      1: remove_entry(key);
      2: begin
        if (model.current(key).status != ST_HIT)
          void'(add_entry(key, new_frame(), 8'(random.next())));
      end
      3: set_error(path[random.below(path.size())], 2'd1 + 2'(random.below(3)));
      4: begin
        foreach (model.memory.resp[failing_address])
          failing.push_back(failing_address);
        foreach (failing[position])
          set_error(failing[position], 2'd0);
      end
      default: begin
        if (path.size() >= 2) begin
          address = path[random.below(path.size() - 1)];
          bucket = bucket_at(address);
          bucket.link.valid = 1'b0;
          store(address, bucket);
        end
      end
    endcase
    invalidate_stale();
  endfunction

  // mixed random traffic with configuration, invalidations, memory
  // changes and back-pressure
  task automatic test_random();
    bit [27:0] pool[$];
    bit [27:0] hot[$];
    bit [27:0] key;
    bit [23:0] index;
    bit [41:0] base;
    bit [27:0] hash_seed;
    bit [4:0] size;
    int roll;
    int entries;
    int updates;

    base = 42'(random.next()) & 42'h0ff_ffff_f000;
    hash_seed = 28'(random.next());
    size = 5'(random.range(10, 12));
    set_table(base, size, hash_seed);

    // chains of several lengths, with absent keys on them
    for (int count = 0; count < 48; count++) begin
      index = 24'(random.below(1 << size));
      entries = random.range(0, 15);
      for (int serial = 1; serial <= entries; serial++) begin
        key = key_at(index, serial);
        void'(add_entry(key, new_frame(), 8'(random.next())));
        pool.push_back(key);
      end
      pool.push_back(key_at(index, 20));
    end
    for (int count = 0; count < 40; count++) begin
      key = 28'(random.next());
      model.track(key);
      pool.push_back(key);
    end
    for (int count = 0; count < 12; count++)
      hot.push_back(pool[random.below(pool.size())]);
    commit_table();
    updates = 0;

    for (int count = 0; count < 2500; count++) begin
      while (driver.queue.size() > 2)
        step();
      if (count % 250 == 0)
        shake_knobs();
      roll = random.below(1000);
      if (roll < 60) begin
        if (!invalidations_open() && !drain_open()) begin
          random_update(pool);
          updates++;
        end
      end else if (roll < 80) begin
        send(OP_INVALIDATE_KEY, pool[random.below(pool.size())], 10'(random.next()));
      end else if (roll < 86) begin
        send(OP_FENCE, 28'(random.next()), 10'(random.next()));
      end else if (roll < 89) begin
        send(OP_INVALIDATE_ALL, 28'(random.next()), 10'(random.next()));
      end else if (roll < 94) begin
        send(OP_SET_CHAIN_LIMIT, 28'(random.next()), 10'(random.next()));
      end else if (roll < 97) begin
        case (random.below(3))
          0: send(OP_SET_SEED, model.config_state.seed, 10'(random.next()));
          1: send(OP_SET_BASE_LO, model.config_state.base[27:0], 10'(random.next()));
          default: send(OP_SET_SIZE, {23'(random.next()), model.config_state.size}, 10'(random.next()));
        endcase
      end else if (roll < 99) begin
        send(4'(random.range(9, 15)), 28'(random.next()), 10'(random.next()));
      end else if (roll < 100) begin
        send(OP_SET_SIZE, {23'(random.next()), random.chance(50) ? size : size + 5'd1},
             10'(random.next()));
      end else begin
        key = random.chance(30) ? hot[random.below(hot.size())] : pool[random.below(pool.size())];
        model.track(key);
        send(OP_LOOKUP, key, 10'(random.next()));
      end
      if (random.chance(1) && !driver.rsp_hold) begin
        hold_until = cycle + random.range(20, 150);
        driver.rsp_hold = 1;
      end
    end
    wait_quiet();
    $display("%0d changes of host memory", updates);
  endtask


  // keys of one bucket entered in the table, to be committed later
  function automatic void add_bucket(bit [23:0] index, int count, ref bit [27:0] keys[$]);
    bit [27:0] key;
    for (int serial = 1; serial <= count; serial++) begin
      key = key_at(index, serial);
      void'(add_entry(key, new_frame(), 8'(random.next())));
      keys.push_back(key);
    end
  endfunction

  function automatic void hold_bucket(bit [41:0] address);
    host.hold_at[address] = 1'b1;
  endfunction

  function automatic void free_bucket(bit [41:0] address, int delay);
    host.hold_at.delete(address);
    void'(host.release_address(address, cycle, delay));
  endfunction

  task automatic wait_open(int count, string what);
    int waited;
    waited = 0;
    while (board.pending() > count || !driver.empty()) begin
      if (waited >= 3000)
        fail_now($sformatf("%s: %0d packets still open after 3000 cycles", what, board.pending()));
      step();
      waited++;
    end
  endtask

  task automatic wait_held(int count, string what);
    int waited;
    waited = 0;
    while (host.held_count() < count) begin
      if (waited >= 2000)
        fail_now($sformatf("%s: %0d reads held, not %0d", what, host.held_count(), count));
      step();
      waited++;
    end
  endtask

  // K reads its bucket with two other keys of the bucket waiting on it.
  // K's entry changes, and INVALIDATE_KEY(K) with a lookup of K behind it
  // follow offset cycles after the read is let go. The keys in after are
  // looked up once K's read is out, and their reads are held.
  task automatic invalidate_beside_fill(bit [27:0] keys[$], bit [27:0] after[$], int offset);
    bit [41:0] address;
    address = address_of(keys[0]);
    hold_bucket(address);
    foreach (keys[position])
      lookup(keys[position]);
    wait_read(address);
    foreach (after[position]) begin
      hold_bucket(address_of(after[position]));
      lookup(after[position]);
    end
    step(10);
    set_frame(keys[0], new_frame());
    stale_keys = {};
    free_bucket(address, 12);
    step(offset);
    send(OP_INVALIDATE_KEY, keys[0], next_tag());
    lookup(keys[0]);
  endtask

  task automatic wait_tags(bit [9:0] tags[$], string what);
    int waited;
    waited = 0;
    foreach (tags[position])
      while (board.is_open(tags[position]) || queued(tags[position])) begin
        if (waited >= 3000)
          fail_now($sformatf("%s: tag %0d not answered after 3000 cycles", what, tags[position]));
        step();
        waited++;
      end
  endtask

  // K's read is held while every other walk of the bank is busy. Another
  // bucket of K's set and misses of other buckets fill the miss queue, and
  // then two other keys of K's bucket wait on its read. When the read
  // returns, the other bucket gets a walk and comes back in one cycle, yet
  // the two keys must still hit K's bucket without a second read.
  task automatic keyed_behind_queue(bit [27:0] keys[$], bit [27:0] below[$], bit [27:0] crowd[$],
                                    bit [27:0] other, bit [27:0] waiting[$], string what);
    bit [41:0] address;
    bit [9:0] tags[$];
    int unsigned reads_start;
    int held;
    address = address_of(keys[0]);
    reads_start = host.count(address);
    held = host.held_count();
    foreach (below[position]) begin
      hold_bucket(address_of(below[position]));
      lookup(below[position]);
    end
    hold_bucket(address);
    lookup(keys[0]);
    wait_read(address);
    foreach (crowd[position]) begin
      hold_bucket(address_of(crowd[position]));
      lookup(crowd[position]);
    end
    wait_held(held + below.size() + 1 + crowd.size(), what);
    host.latency_of[address_of(other)] = 1;
    lookup(other);
    foreach (waiting[position]) begin
      hold_bucket(address_of(waiting[position]));
      lookup(waiting[position]);
    end
    for (int position = 1; position < keys.size(); position++) begin
      lookup(keys[position]);
      tags.push_back(tag_counter);
    end
    step(20);
    free_bucket(address, 1);
    for (int count = 0; count < 400 && (board.is_open(tags[0]) || board.is_open(tags[1])); count++)
      step();
    if (board.is_open(tags[0]) || board.is_open(tags[1]))
      report_error($sformatf("%s: not answered from the returned bucket", what));
    foreach (below[position])
      free_bucket(address_of(below[position]), 1);
    foreach (crowd[position])
      free_bucket(address_of(crowd[position]), 1);
    foreach (waiting[position])
      free_bucket(address_of(waiting[position]), 1);
    wait_tags(tags, what);
    expect_reads(what, address, reads_start, 1);
    host.latency_of.delete(address_of(other));
  endtask

  // every bank on its own: cached sets, invalidation, waiters and races
  task automatic test_banks();
    localparam int OFFSETS = 16;
    bit [27:0] sweep[$];
    bit [27:0] changed[$];
    bit [27:0] keyed[3][8][$];
    bit [27:0] targets[8][$];
    bit [27:0] marked[2][8][$];
    bit [27:0] beside[8][OFFSETS][$];
    bit [27:0] hot[$];
    bit [27:0] keys[$];
    bit [27:0] none[$];
    bit [23:0] index;
    bit [27:0] key;
    int unsigned reads_start[$];
    longint total_start;

    watchdog_cycles = 400000;
    set_table(42'h0_9ab0_0000, 5'd16, 28'(random.next()));
    host.set_latency(20, 40);

    // One bucket in every set of every bank. Sets one address bit apart
    // never share a bucket tag.
    for (int bank = 0; bank < 8; bank++)
      for (int set = 0; set < 256; set++) begin
        key = key_at(index_of(bank, set, 1 + set % 31), random.range(1, 15));
        void'(add_entry(key, new_frame(), 8'(random.next())));
        sweep.push_back(key);
      end

    // buckets of tag 0 for the later steps
    for (int bank = 0; bank < 8; bank++) begin
      for (int round = 0; round < 3; round++) begin
        keys = {};
        add_bucket(index_of(bank, round, 0), round == 2 ? 3 : 2, keys);
        keyed[round][bank] = keys;
      end
      keys = {};
      for (int count = 0; count < 4; count++)
        add_bucket(index_of(bank, 40 + count, 0), 1, keys);
      targets[bank] = keys;
      for (int variant = 0; variant < 2; variant++) begin
        keys = {};
        for (int count = 0; count < WALKS; count++)
          add_bucket(index_of(bank, 48 + WALKS * variant + count, 0), 1, keys);
        marked[variant][bank] = keys;
      end
      for (int offset = 0; offset < OFFSETS; offset++) begin
        keys = {};
        add_bucket(index_of(bank, 80 + offset, 0), 3, keys);
        beside[bank][offset] = keys;
      end
    end
    commit_table();

    // read once, then cached
    warm(sweep);
    total_start = host.total_reads;
    warm(sweep);
    if (host.total_reads != total_start)
      report_error($sformatf("%0d reads for lookups of %0d cached buckets",
                             host.total_reads - total_start, sweep.size()));

    // four changed entries a bank, and only their sets read again
    for (int bank = 0; bank < 8; bank++)
      for (int count = 0; count < 4; count++) begin
        key = sweep[256 * bank + (37 * bank + 64 * count + 9) % 256];
        set_frame(key, new_frame());
        changed.push_back(key);
      end
    invalidate_stale();
    wait_invalidations();
    foreach (changed[position])
      reads_start.push_back(host.count(address_of(changed[position])));
    total_start = host.total_reads;
    warm(sweep);
    foreach (changed[position])
      expect_reads("changed entry after INVALIDATE_KEY", address_of(changed[position]),
                   reads_start[position], 1);
    if (host.total_reads - total_start != changed.size())
      report_error($sformatf("%0d reads after %0d INVALIDATE_KEY packets, expected one each",
                             host.total_reads - total_start, changed.size()));

    // Other keys of an uncached bucket wait on its read. The first two
    // rounds use the same walk and waiter entry, one after the other.
    for (int round = 0; round < 3; round++) begin
      reads_start = {};
      for (int bank = 0; bank < 8; bank++) begin
        reads_start.push_back(host.count(address_of(keyed[round][bank][0])));
        foreach (keyed[round][bank][position])
          lookup(keyed[round][bank][position]);
      end
      wait_quiet();
      for (int bank = 0; bank < 8; bank++)
        expect_reads("other keys of one uncached bucket", address_of(keyed[round][bank][0]),
                     reads_start[bank], 1);
    end

    // finished walks whose answers wait behind a full response path when
    // their entries change
    for (int bank = 0; bank < 8; bank++) begin
      hot = {};
      for (int set = 128; set < 160; set++)
        hot.push_back(sweep[256 * bank + set]);
      driver.rsp_hold = 1;
      foreach (targets[bank][position])
        lookup(targets[bank][position]);
      foreach (hot[position])
        lookup(hot[position]);
      step(80);
      foreach (targets[bank][position])
        set_frame(targets[bank][position], new_frame());
      invalidate_stale();
      step(30);
      driver.rsp_hold = 0;
      wait_invalidations();
      foreach (targets[bank][position])
        lookup(targets[bank][position]);
      wait_quiet();
    end

    // every walk of every bank invalidated while its read is out, then
    // while it waits to send its read
    for (int variant = 0; variant < 2; variant++) begin
      if (variant == 0)
        host.hold_reads = 1;
      else
        driver.arready_percent = 0;
      for (int bank = 0; bank < 8; bank++)
        foreach (marked[variant][bank][position])
          lookup(marked[variant][bank][position]);
      if (variant == 0)
        wait_held(8 * WALKS, "every walk busy");
      else
        step(150);
      for (int bank = 0; bank < 8; bank++)
        foreach (marked[variant][bank][position])
          set_frame(marked[variant][bank][position], new_frame());
      invalidate_stale();
      wait_invalidations();
      host.hold_reads = 0;
      host.release_all(cycle);
      driver.arready_percent = 100;
      wait_quiet();
    end

    // INVALIDATE_KEY and a lookup of the key at each offset from the beat
    for (int bank = 0; bank < 8; bank++)
      for (int offset = 0; offset < OFFSETS; offset++) begin
        invalidate_beside_fill(beside[bank][offset], none, offset);
        wait_quiet();
      end

    banks_every_walk();
    banks_replay_turns();
  endtask

  // Two walks of one bank install their buckets while a full response path
  // stalls the replays of the other keys waiting on them, two a walk. The
  // replays are granted round robin over the walks, so while both walks
  // have a waiter left neither replays twice in a row, and the in-order
  // response path shows that order. The delay moves the stall by one cycle,
  // and the walks held busy below move the pair up the walk entries.
  task automatic replays_take_turns(bit [27:0] first[$], bit [27:0] second[$], bit [27:0] hot[$],
                                    bit [27:0] below[$], int delay, string what);
    bit [9:0] tags[$];
    int owner[$];
    longint edges[$];
    int order[$];
    string text;
    int held;
    held = host.held_count();
    foreach (below[position]) begin
      hold_bucket(address_of(below[position]));
      lookup(below[position]);
    end
    wait_held(held + below.size(), what);
    hold_bucket(address_of(first[0]));
    hold_bucket(address_of(second[0]));
    lookup(first[0]);
    lookup(second[0]);
    for (int position = 1; position < 3; position++) begin
      lookup(first[position]);
      tags.push_back(tag_counter);
      owner.push_back(0);
      lookup(second[position]);
      tags.push_back(tag_counter);
      owner.push_back(1);
    end
    wait_held(held + below.size() + 2, what);
    step(10);
    driver.rsp_hold = 1;
    foreach (hot[position])
      lookup(hot[position]);
    step(60);
    free_bucket(address_of(first[0]), 1);
    step(4);
    free_bucket(address_of(second[0]), 1);
    step(20 + delay);
    driver.rsp_hold = 0;
    wait_open(below.size(), what);
    foreach (below[position])
      free_bucket(address_of(below[position]), 1);
    wait_quiet();
    foreach (tags[position])
      edges.push_back(board.answered_at[tags[position]]);
    order = {0, 1, 2, 3};
    order.sort() with (edges[item]);
    text = "";
    foreach (order[position])
      text = {text, $sformatf(" %s%0d", owner[order[position]] == 0 ? "A" : "B", edges[order[position]])};
    for (int position = 1; position < 4; position++)
      if (owner[order[position]] == owner[order[position - 1]])
        report_error($sformatf("%s: replays of one walk's waiters ran back to back while the other walk's waited:%s",
                               what, text));
  endtask

  // Each delay puts the two walks two entries further up, walks 6 and 7 at
  // the last, so the pointer is tried from several places.
  task automatic banks_replay_turns();
    bit [27:0] hot[8][$];
    bit [27:0] first[8][4][$];
    bit [27:0] second[8][4][$];
    bit [27:0] below[8][4][$];
    bit [27:0] keys[$];

    set_table(42'h0_7340_0000, 5'd16, 28'(random.next()));
    host.set_latency(20, 40);
    for (int bank = 0; bank < 8; bank++) begin
      keys = {};
      for (int count = 0; count < 16; count++)
        add_bucket(index_of(bank, 200 + count, 0), 1, keys);
      hot[bank] = keys;
      for (int delay = 0; delay < 4; delay++) begin
        keys = {};
        add_bucket(index_of(bank, 2 * delay, 0), 3, keys);
        first[bank][delay] = keys;
        keys = {};
        add_bucket(index_of(bank, 2 * delay + 1, 0), 3, keys);
        second[bank][delay] = keys;
        keys = {};
        for (int count = 0; count < 2 * delay; count++)
          add_bucket(index_of(bank, 100 + count, delay + 1), 1, keys);
        below[bank][delay] = keys;
      end
    end
    commit_table();
    for (int bank = 0; bank < 8; bank++) begin
      keys = hot[bank];
      warm(keys);
      for (int delay = 0; delay < 4; delay++)
        replays_take_turns(first[bank][delay], second[bank][delay], hot[bank], below[bank][delay], delay,
                           $sformatf("bank %0d, delay %0d: waiters of walks %0d and %0d", bank, delay,
                                     2 * delay, 2 * delay + 1));
    end
  endtask


  // every walk entry of every bank, in a table of its own
  task automatic banks_every_walk();
    bit [27:0] hot[8][$];
    bit [27:0] finished[8][$];
    bit [27:0] keyed[8][WALKS][$];
    bit [27:0] beside[8][WALKS][2][$];
    bit [27:0] filler[8][$];
    bit [27:0] crowd[8][WALKS][$];
    bit [27:0] crowd_keyed[8][WALKS][$];
    bit [27:0] crowd_other[8][WALKS];
    bit [27:0] crowd_waiting[8][WALKS][$];
    bit [27:0] keys[$];
    bit [27:0] below[$];
    bit [27:0] after[$];
    bit [27:0] none[$];
    int unsigned reads_start[$];

    set_table(42'h0_bcd0_0000, 5'd16, 28'(random.next()));
    host.set_latency(20, 40);
    for (int bank = 0; bank < 8; bank++) begin
      keys = {};
      for (int count = 0; count < 32; count++)
        add_bucket(index_of(bank, 200 + count, 0), 1, keys);
      hot[bank] = keys;
      keys = {};
      for (int count = 0; count < WALKS; count++)
        add_bucket(index_of(bank, count, 0), 1, keys);
      finished[bank] = keys;
      keys = {};
      for (int count = 0; count < WALKS - 1; count++)
        add_bucket(index_of(bank, 64 + count, 0), 1, keys);
      filler[bank] = keys;
      for (int walk = 0; walk < WALKS; walk++) begin
        keys = {};
        add_bucket(index_of(bank, 16 + walk, 0), 2, keys);
        keyed[bank][walk] = keys;
        for (int offset = 0; offset < 2; offset++) begin
          keys = {};
          add_bucket(index_of(bank, 32 + 2 * walk + offset, 0), 3, keys);
          beside[bank][walk][offset] = keys;
        end
        keys = {};
        for (int count = 0; count < WALKS - 1; count++)
          add_bucket(index_of(bank, 100 + count, walk + 1), 1, keys);
        crowd[bank][walk] = keys;
        keys = {};
        add_bucket(index_of(bank, 113, walk + 1), 3, keys);
        crowd_keyed[bank][walk] = keys;
        keys = {};
        add_bucket(index_of(bank, 113, walk + 17), 1, keys);
        crowd_other[bank][walk] = keys[0];
        keys = {};
        for (int count = 0; count < 5; count++)
          add_bucket(index_of(bank, 114 + count, walk + 1), 1, keys);
        crowd_waiting[bank][walk] = keys;
      end
    end
    commit_table();
    for (int bank = 0; bank < 8; bank++) begin
      keys = hot[bank];
      warm(keys);
    end

    // every walk finished with its answer behind a full response path
    for (int bank = 0; bank < 8; bank++) begin
      driver.rsp_hold = 1;
      foreach (finished[bank][position])
        lookup(finished[bank][position]);
      foreach (hot[bank][position])
        lookup(hot[bank][position]);
      step(80);
      foreach (finished[bank][position])
        set_frame(finished[bank][position], new_frame());
      invalidate_stale();
      step(30);
      driver.rsp_hold = 0;
      wait_invalidations();
      foreach (finished[bank][position])
        lookup(finished[bank][position]);
      wait_quiet();
    end

    // A waiter of another key on every walk. The reads come back one at a
    // time, so waiters held back by the full miss queue still find their
    // walks reading.
    for (int bank = 0; bank < 8; bank++) begin
      reads_start = {};
      for (int walk = 0; walk < WALKS; walk++) begin
        reads_start.push_back(host.count(address_of(keyed[bank][walk][0])));
        hold_bucket(address_of(keyed[bank][walk][0]));
        lookup(keyed[bank][walk][0]);
      end
      wait_held(WALKS, "a walk for every bucket");
      for (int walk = 0; walk < WALKS; walk++)
        lookup(keyed[bank][walk][1]);
      step(30);
      for (int walk = 0; walk < WALKS; walk++) begin
        free_bucket(address_of(keyed[bank][walk][0]), 1);
        step(25);
      end
      wait_quiet();
      for (int walk = 0; walk < WALKS; walk++)
        expect_reads($sformatf("bank %0d walk %0d: another key of one uncached bucket", bank, walk),
                     address_of(keyed[bank][walk][0]), reads_start[walk], 1);
    end

    // invalidation beside the beat on every walk, the walks below held busy
    for (int bank = 0; bank < 8; bank++) begin
      for (int walk = 0; walk < WALKS; walk++) begin
        for (int offset = 0; offset < 2; offset++) begin
          invalidate_beside_fill(beside[bank][walk][offset], none, 9 + offset);
          wait_open(walk, "invalidation beside a beat");
        end
        if (walk < WALKS - 1) begin
          hold_bucket(address_of(filler[bank][walk]));
          lookup(filler[bank][walk]);
          wait_held(walk + 1, "walks below the one under test");
        end
      end
      foreach (filler[bank][position])
        free_bucket(address_of(filler[bank][position]), 1);
      wait_quiet();
    end

    // other keys behind a full miss queue, on every walk
    for (int bank = 0; bank < 8; bank++)
      for (int walk = 0; walk < WALKS; walk++) begin
        below = {};
        after = {};
        foreach (crowd[bank][walk][position])
          if (position < walk)
            below.push_back(crowd[bank][walk][position]);
          else
            after.push_back(crowd[bank][walk][position]);
        keyed_behind_queue(crowd_keyed[bank][walk], below, after, crowd_other[bank][walk],
                           crowd_waiting[bank][walk],
                           $sformatf("bank %0d walk %0d: other keys behind a full miss queue", bank, walk));
        wait_quiet();
      end
  endtask

  // every walk entry of bank 0 in turn, with the walks below it held busy
  task automatic test_walks();
    localparam int BESIDE = 3;
    localparam int LATE = 6;
    bit [27:0] filler[WALKS][$];
    bit [27:0] merged[WALKS][$];
    bit [27:0] misses[WALKS][$];
    bit [27:0] keyed[WALKS][3][$];
    bit [27:0] release_keys[WALKS][$];
    bit [27:0] overflow_keys[WALKS][$];
    bit [27:0] beside[WALKS][BESIDE][$];
    bit [27:0] late[WALKS][LATE][$];
    bit [27:0] crowd[WALKS][$];
    bit [27:0] crowd_keyed[WALKS][$];
    bit [27:0] crowd_other[WALKS];
    bit [27:0] crowd_waiting[WALKS][$];
    bit [27:0] keys[$];
    bit [27:0] above[$];
    bit [27:0] none[$];
    bit [27:0] hit_key;
    bit [41:0] address;
    bit [41:0] overflow;
    bit [9:0] hit_tag;
    int unsigned reads_start;
    int set;
    int extra;

    watchdog_cycles = 400000;
    set_table(42'h0_abc0_0000, 5'd16, 28'(random.next()));
    host.set_latency(20, 40);

    // Entry j uses bucket tag j + 1, and j + 17 for a second bucket of a
    // set. Set 255 holds the one cached bucket.
    keys = {};
    add_bucket(index_of(0, 255, 0), 1, keys);
    hit_key = keys[0];
    for (int walk = 0; walk < WALKS; walk++) begin
      set = 0;
      keys = {};
      for (int count = 0; count < 16; count++)
        add_bucket(index_of(0, set++, walk + 1), 1, keys);
      filler[walk] = keys;
      keys = {};
      add_bucket(index_of(0, set++, walk + 1), 1, keys);
      merged[walk] = keys;
      keys = {};
      for (int count = 0; count < 7; count++)
        add_bucket(index_of(0, set++, walk + 1), 1, keys);
      misses[walk] = keys;
      for (int round = 0; round < 3; round++) begin
        keys = {};
        add_bucket(index_of(0, set++, walk + 1), round == 2 ? 3 : 2, keys);
        keyed[walk][round] = keys;
      end
      keys = {};
      add_bucket(index_of(0, set, walk + 1), 5, keys);
      add_bucket(index_of(0, set++, walk + 17), 1, keys);
      release_keys[walk] = keys;
      keys = {};
      add_bucket(index_of(0, set, walk + 1), 5, keys);
      add_bucket(index_of(0, set++, walk + 17), 1, keys);
      overflow_keys[walk] = keys;
      for (int offset = 0; offset < BESIDE; offset++) begin
        keys = {};
        add_bucket(index_of(0, set++, walk + 1), 3, keys);
        beside[walk][offset] = keys;
      end
      for (int offset = 0; offset < LATE; offset++) begin
        keys = {};
        add_bucket(index_of(0, set++, walk + 1), 2, keys);
        late[walk][offset] = keys;
      end
      keys = {};
      for (int count = 0; count < WALKS - 1 - walk; count++)
        add_bucket(index_of(0, set++, walk + 1), 1, keys);
      crowd[walk] = keys;
      keys = {};
      add_bucket(index_of(0, set, walk + 1), 3, keys);
      crowd_keyed[walk] = keys;
      keys = {};
      add_bucket(index_of(0, set++, walk + 17), 1, keys);
      crowd_other[walk] = keys[0];
      keys = {};
      for (int count = 0; count < 5; count++)
        add_bucket(index_of(0, set++, walk + 1), 1, keys);
      crowd_waiting[walk] = keys;
    end
    commit_table();
    lookup(hit_key);
    wait_quiet();

    for (int walk = 0; walk < WALKS; walk++) begin
      // the walks below this one stay busy until the end of the round
      for (int count = 0; count < walk; count++) begin
        hold_bucket(address_of(filler[walk][count]));
        lookup(filler[walk][count]);
      end
      wait_held(walk, "walks below the one under test");

      // Five lookups of one key share its read. With every walk busy, seven
      // queued misses still let a hit through.
      address = address_of(merged[walk][0]);
      reads_start = host.count(address);
      hold_bucket(address);
      repeat (5)
        lookup(merged[walk][0]);
      for (int count = walk; count < WALKS - 1; count++) begin
        hold_bucket(address_of(filler[walk][count]));
        lookup(filler[walk][count]);
      end
      wait_held(WALKS, "every walk busy");
      foreach (misses[walk][position])
        lookup(misses[walk][position]);
      step(40);
      lookup(hit_key);
      hit_tag = tag_counter;
      for (int count = 0; count < 100 && (board.is_open(hit_tag) || queued(hit_tag)); count++)
        step();
      if (board.is_open(hit_tag) || queued(hit_tag))
        report_error($sformatf("walk %0d: a hit waited behind seven queued misses and a read with four lookups on it",
                               walk));
      free_bucket(address, 1);
      for (int count = walk; count < WALKS - 1; count++)
        free_bucket(address_of(filler[walk][count]), 1);
      wait_open(walk, "merged lookups and queued misses");
      expect_reads($sformatf("walk %0d: five lookups of one uncached key", walk), address,
                   reads_start, 1);

      // other keys of the bucket wait on its read
      for (int round = 0; round < 3; round++) begin
        address = address_of(keyed[walk][round][0]);
        reads_start = host.count(address);
        foreach (keyed[walk][round][position])
          lookup(keyed[walk][round][position]);
        wait_open(walk, "other keys of one bucket");
        expect_reads($sformatf("walk %0d: other keys of one uncached bucket", walk), address,
                     reads_start, 1);
      end

      // Once the walk has installed its bucket and has no waiters left, the
      // set is free, so another bucket of the set is cached by its read.
      // The last walk leaves no walk for that bucket, so it is not tried.
      if (walk < WALKS - 1) begin
        overflow = model.path_of[release_keys[walk][4]][1];
        address = address_of(release_keys[walk][5]);
        hold_bucket(overflow);
        lookup(release_keys[walk][4]);
        wait_read(overflow);
        step(10);
        reads_start = host.count(address);
        for (int round = 0; round < 2; round++) begin
          lookup(release_keys[walk][5]);
          wait_open(walk + 1, "another bucket of a set whose walk reads on");
        end
        expect_reads($sformatf("walk %0d: another bucket after the install", walk), address,
                     reads_start, 1);
        free_bucket(overflow, 1);
        wait_open(walk, "walk of an overflow key");

        // an overflow walk never holds its set
        lookup(overflow_keys[walk][0]);
        wait_open(walk, "primary bucket");
        overflow = model.path_of[overflow_keys[walk][4]][1];
        address = address_of(overflow_keys[walk][5]);
        hold_bucket(overflow);
        lookup(overflow_keys[walk][4]);
        wait_read(overflow);
        reads_start = host.count(address);
        for (int round = 0; round < 2; round++) begin
          lookup(overflow_keys[walk][5]);
          wait_open(walk + 1, "another bucket of a set with an overflow walk");
        end
        expect_reads($sformatf("walk %0d: another bucket beside an overflow walk", walk), address,
                     reads_start, 1);
        free_bucket(overflow, 1);
        wait_open(walk, "overflow walk");
      end

      // invalidation beside the beat, with the next two walks busy
      extra = WALKS - 1 - walk < 2 ? WALKS - 1 - walk : 2;
      above = {};
      for (int count = 0; count < extra; count++)
        above.push_back(filler[walk][WALKS - 1 + count]);
      for (int offset = 0; offset < BESIDE; offset++) begin
        invalidate_beside_fill(beside[walk][offset], offset == 0 ? above : none, offset + 8);
        wait_open(walk + extra, "invalidation beside a beat");
      end
      foreach (above[position])
        free_bucket(address_of(above[position]), 1);
      wait_open(walk, "walks above the one under test");

      // another key of the bucket arrives as the beat is installed
      for (int offset = 0; offset < LATE; offset++) begin
        address = address_of(late[walk][offset][0]);
        hold_bucket(address);
        lookup(late[walk][offset][0]);
        wait_read(address);
        reads_start = host.count(address);
        free_bucket(address, 12);
        step(offset + 4);
        lookup(late[walk][offset][1]);
        wait_open(walk, "another key as the beat arrives");
        expect_reads($sformatf("walk %0d: another key as the beat arrives", walk), address,
                     reads_start, 0);
      end

      keyed_behind_queue(crowd_keyed[walk], none, crowd[walk], crowd_other[walk], crowd_waiting[walk],
                         $sformatf("walk %0d: other keys behind a full miss queue", walk));
      wait_open(walk, "other keys behind a full miss queue");

      for (int count = 0; count < walk; count++)
        free_bucket(address_of(filler[walk][count]), 1);
      wait_quiet();
    end
  endtask

  // hot_miss: a walk's answer among back-to-back hits of its bank
  task automatic test_hot_miss();
    localparam int BANK = 6;
    localparam int HITS_BEFORE = 299;
    localparam int HITS_AFTER = 1500;
    localparam int READ_LATENCY = 20;
    // cycles from the miss's beat to the transfer of its response
    localparam int MISS_WAIT_LIMIT = 100;
    int periods[3] = '{4, 10, 2};
    bit [27:0] keys[$];
    bit [27:0] hot_key;
    bit [27:0] miss_key;
    bit [41:0] address;
    bit [9:0] hot_tag;
    bit [9:0] miss_tag;
    int unsigned reads_start;
    longint beat_before;
    longint start;
    longint waited;
    int hits_left;
    int period;

    set_table(42'h0_3c40_0000, 5'd11, 28'(random.next()));
    host.set_latency(READ_LATENCY, READ_LATENCY);
    add_bucket(index_of(BANK, 1, 0), 1, keys);
    add_bucket(index_of(BANK, 2, 0), 1, keys);
    commit_table();
    hot_key = keys[0];
    miss_key = keys[1];
    address = address_of(miss_key);
    lookup(hot_key);
    wait_quiet();

    foreach (periods[variant]) begin
      period = periods[variant];
      reads_start = host.count(address);
      beat_before = host.beat_at.exists(address) ? host.beat_at[address] : -1;
      // Every hit carries one tag, so the miss's tag stays its own.
      hot_tag = next_tag();
      repeat (HITS_BEFORE)
        send(OP_LOOKUP, hot_key, hot_tag);
      lookup(miss_key);
      miss_tag = tag_counter;
      repeat (HITS_AFTER)
        send(OP_LOOKUP, hot_key, hot_tag);

      // The host refuses the response port in the first cycle of every
      // period, from the cycle in which the stream starts.
      start = cycle + 1;
      waited = 0;
      while (board.is_open(miss_tag) || queued(miss_tag)) begin
        driver.rsp_hold = (cycle + 1 - start) % period == 0;
        step();
        waited++;
        if (waited > 20 * (HITS_BEFORE + HITS_AFTER))
          fail_now($sformatf("hot miss: no answer to the miss after %0d cycles", waited));
      end
      hits_left = driver.queue.size();
      driver.rsp_hold = 0;

      if (!host.beat_at.exists(address) || host.beat_at[address] <= beat_before) begin
        report_error($sformatf("hot miss, host taking %0d of %0d: the miss was answered without a beat",
                               period - 1, period));
      end else begin
        waited = board.answered_at[miss_tag] - host.beat_at[address];
        $display("hot miss, host taking %0d of %0d: answer %0d cycles after its beat (limit %0d), %0d hits still to send",
                 period - 1, period, waited, MISS_WAIT_LIMIT, hits_left);
        if (waited > MISS_WAIT_LIMIT)
          report_error($sformatf("hot miss, host taking %0d of %0d: the answer left %0d cycles after its beat, over %0d",
                                 period - 1, period, waited, MISS_WAIT_LIMIT));
        if (hits_left == 0)
          report_error($sformatf("hot miss, host taking %0d of %0d: the stream of hits ended before the answer left",
                                 period - 1, period));
      end
      if (board.result_of[miss_tag].status != ST_HIT)
        report_error($sformatf("hot miss, host taking %0d of %0d: the miss got %s, not a HIT",
                               period - 1, period, result_text(board.result_of[miss_tag])));
      wait_quiet();
      expect_reads("hot miss", address, reads_start, 1);

      // the miss's bucket leaves the cache for the next round
      send(OP_INVALIDATE_KEY, miss_key, next_tag());
      wait_quiet();
    end
  endtask
