// Thermal-CTX top-level testbench
module thermal_ctx_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ctx_pkg::*;
  import ctx_ref_pkg::*;
  import ctx_driver_pkg::*;
  import ctx_host_pkg::*;
  import ctx_scoreboard_pkg::*;

  // WALKS of the design, known here as a constant of the specification
  localparam int WALKS = 14;
  localparam int RESET_CYCLES = 16;
  localparam longint QUIET_LIMIT = 8000;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [SCAN_W-1:0] scan_out;
  logic lk_req_valid = 1'b0;
  logic lk_req_ready;
  logic [3:0] lk_req_op = '0;
  logic [27:0] lk_req_key = '0;
  logic [9:0] lk_req_tag = '0;
  logic lk_rsp_valid;
  logic lk_rsp_ready = 1'b0;
  logic [9:0] lk_rsp_tag;
  logic [2:0] lk_rsp_status;
  logic [51:0] lk_rsp_frame;
  logic [7:0] lk_rsp_flags;
  logic m_axi_arvalid;
  logic m_axi_arready = 1'b0;
  logic [47:0] m_axi_araddr;
  logic [7:0] m_axi_arid;
  logic m_axi_rvalid = 1'b0;
  logic m_axi_rready;
  logic [511:0] m_axi_rdata = '0;
  logic [7:0] m_axi_rid = '0;
  logic [1:0] m_axi_rresp = '0;
  logic m_axi_rlast = 1'b0;

  thermal_ctx dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in({SCAN_W{1'b0}}),
    .scan_out(scan_out),
    .lk_req_valid(lk_req_valid),
    .lk_req_ready(lk_req_ready),
    .lk_req_op(lk_req_op),
    .lk_req_key(lk_req_key),
    .lk_req_tag(lk_req_tag),
    .lk_rsp_valid(lk_rsp_valid),
    .lk_rsp_ready(lk_rsp_ready),
    .lk_rsp_tag(lk_rsp_tag),
    .lk_rsp_status(lk_rsp_status),
    .lk_rsp_frame(lk_rsp_frame),
    .lk_rsp_flags(lk_rsp_flags),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arid(m_axi_arid),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rid(m_axi_rid),
    .m_axi_rresp(m_axi_rresp),
    .m_axi_rlast(m_axi_rlast)
  );

  // clock
  real period_ns = 1.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // shared bench state
  string test_name;
  int unsigned seed;
  ctx_random random;
  ctx_model model;
  ctx_driver driver;
  ctx_host host;
  ctx_scoreboard board;

  // cycle is the number of the coming rising edge while the engine runs at
  // the falling edge, and of the edge just passed while a test runs
  longint cycle = 1;
  int reset_left = 20;
  bit reset_when_offered = 0;
  bit junk_in_reset = 0;
  bit low_edge = 1'b1;
  bit ever_reset = 1'b0;
  longint reset_end_edge = -1;
  bit ready_seen = 1'b0;
  longint dropped_at_reset = 0;
  longint abandoned_reads = 0;
  longint last_progress = 0;
  longint watchdog_cycles = 150000;
  longint hold_until = 0;

  bit rsp_pending = 1'b0;
  longint rsp_offered_edge = 0;
  logic [72:0] rsp_fields;
  bit ar_pending = 1'b0;
  logic [55:0] ar_fields;

  function automatic void fail_now(string text);
    board.report_open();
    report_error(text);
    $display("BENCH FAIL");
    $finish;
  endfunction

  // output checks, on the values after the edge just passed
  function automatic void check_outputs(bit in_reset);
    if (in_reset) begin
      if (lk_req_ready !== 1'b0 || lk_rsp_valid !== 1'b0 || m_axi_arvalid !== 1'b0
          || m_axi_rready !== 1'b0 || lk_rsp_tag !== '0 || lk_rsp_status !== '0
          || lk_rsp_frame !== '0 || lk_rsp_flags !== '0 || m_axi_araddr !== '0
          || m_axi_arid !== '0)
        report_error($sformatf("edge %0d: outputs not 0 in reset (ready %b rsp_valid %b arvalid %b rready %b)",
                               cycle - 1, lk_req_ready, lk_rsp_valid, m_axi_arvalid, m_axi_rready));
      return;
    end
    if (!ever_reset)
      return;
    if ($isunknown({lk_req_ready, lk_rsp_valid, m_axi_arvalid, m_axi_rready}))
      report_error($sformatf("edge %0d: control output unknown (ready %b rsp_valid %b arvalid %b rready %b)",
                             cycle - 1, lk_req_ready, lk_rsp_valid, m_axi_arvalid, m_axi_rready));
    if (lk_rsp_valid === 1'b1
        && $isunknown({lk_rsp_tag, lk_rsp_status, lk_rsp_frame, lk_rsp_flags}))
      report_error($sformatf("edge %0d: response fields unknown", cycle - 1));
    if (m_axi_arvalid === 1'b1 && $isunknown({m_axi_araddr, m_axi_arid}))
      report_error($sformatf("edge %0d: read address or ID unknown", cycle - 1));
    if (m_axi_rready !== 1'b1)
      report_error($sformatf("edge %0d: m_axi_rready is not 1 out of reset", cycle - 1));

    if (rsp_pending && (lk_rsp_valid !== 1'b1
        || rsp_fields !== {lk_rsp_tag, lk_rsp_status, lk_rsp_frame, lk_rsp_flags}))
      report_error($sformatf("edge %0d: response withdrawn or changed before its transfer", cycle - 1));
    if (ar_pending && (m_axi_arvalid !== 1'b1 || ar_fields !== {m_axi_araddr, m_axi_arid}))
      report_error($sformatf("edge %0d: read address withdrawn or changed before its transfer", cycle - 1));

    if (reset_end_edge >= 0 && !ready_seen) begin
      if (lk_req_ready === 1'b1)
        ready_seen = 1'b1;
      else if (cycle - 1 >= reset_end_edge + 8) begin
        report_error($sformatf("edge %0d: lk_req_ready still low 8 cycles after reset ended at edge %0d",
                               cycle - 1, reset_end_edge));
        ready_seen = 1'b1;
      end
    end
  endfunction

  // The engine: every falling edge it checks the outputs, settles each
  // handshake of the coming rising edge and drives the inputs for it.
  always @(negedge clk) begin
    bit drive_low;
    bit ready_now;
    bit offered;
    ctx_packet_t packet;
    ctx_read_t beat;

    cycle++;
    check_outputs(low_edge);

    if (reset_when_offered && lk_req_ready === 1'b1 && !driver.empty()) begin
      reset_when_offered = 0;
      reset_left = RESET_CYCLES;
    end
    drive_low = reset_left > 0;
    if (drive_low)
      reset_left--;
    rst_n = !drive_low;

    // response channel
    if (driver.rsp_hold && hold_until > 0 && cycle >= hold_until) begin
      driver.rsp_hold = 0;
      hold_until = 0;
    end
    if (!low_edge && lk_rsp_valid === 1'b1 && !rsp_pending) begin
      rsp_pending = 1'b1;
      rsp_offered_edge = cycle - 1;
      rsp_fields = {lk_rsp_tag, lk_rsp_status, lk_rsp_frame, lk_rsp_flags};
    end
    ready_now = driver.rsp_ready();
    lk_rsp_ready = ready_now;
    if (!low_edge && lk_rsp_valid === 1'b1 && ready_now) begin
      board.response(lk_rsp_tag, lk_rsp_status, lk_rsp_frame, lk_rsp_flags, cycle,
                     rsp_offered_edge);
      driver.responded();
      rsp_pending = 1'b0;
      last_progress = cycle;
    end

    // request channel
    offered = driver.offer(lk_req_ready === 1'b1, packet);
    lk_req_valid = offered;
    if (offered) begin
      lk_req_op = packet.op;
      lk_req_key = packet.key;
      lk_req_tag = packet.tag;
    end else begin
      lk_req_op = 4'(random.next());
      lk_req_key = 28'(random.next());
      lk_req_tag = 10'(random.next());
    end
    if (!low_edge)
      driver.note_port(offered, lk_req_ready === 1'b1);
    if (offered && lk_req_ready === 1'b1) begin
      driver.taken();
      if (drive_low)
        dropped_at_reset++;
      else
        board.accept(packet, cycle);
    end

    // read address channel
    if (!low_edge && m_axi_arvalid === 1'b1 && !ar_pending) begin
      ar_pending = 1'b1;
      ar_fields = {m_axi_araddr, m_axi_arid};
    end
    ready_now = driver.arready();
    m_axi_arready = ready_now;
    if (!low_edge && m_axi_arvalid === 1'b1 && ready_now) begin
      ar_pending = 1'b0;
      if (drive_low)
        abandoned_reads++;
      else
        host.accept(m_axi_araddr, m_axi_arid, cycle);
    end

    // read data channel
    if (!drive_low && !low_edge && host.offer(cycle, beat)) begin
      m_axi_rvalid = 1'b1;
      m_axi_rdata = beat.data;
      m_axi_rid = beat.id;
      m_axi_rresp = beat.resp;
      m_axi_rlast = 1'b1;
      if (m_axi_rready === 1'b1)
        host.taken(cycle);
    end else if (low_edge && junk_in_reset) begin
      m_axi_rvalid = 1'b1;
      m_axi_rdata = {8{random.next()}};
      m_axi_rid = 8'(random.next());
      m_axi_rresp = 2'(random.next());
      m_axi_rlast = 1'b1;
    end else begin
      m_axi_rvalid = 1'b0;
      m_axi_rdata = {8{random.next()}};
      m_axi_rid = 8'(random.next());
      m_axi_rresp = 2'(random.next());
      m_axi_rlast = 1'(random.next());
    end

    // reset takes effect at the first edge that samples rst_n low
    if (drive_low && !low_edge) begin
      board.reset(cycle);
      host.reset();
      rsp_pending = 1'b0;
      ar_pending = 1'b0;
    end
    if (drive_low) begin
      ever_reset = 1'b1;
      reset_end_edge = -1;
    end else if (low_edge) begin
      reset_end_edge = cycle;
      ready_seen = 1'b0;
    end
    low_edge = drive_low;

    // watchdogs
    if (board.pending() == 0)
      last_progress = cycle;
    if (cycle > watchdog_cycles)
      fail_now($sformatf("watchdog: test %s still running at edge %0d", test_name, cycle));
    if (!driver.rsp_hold && cycle - last_progress > QUIET_LIMIT)
      fail_now($sformatf("edge %0d: no response for %0d cycles with %0d packets open",
                         cycle, QUIET_LIMIT, board.pending()));
  end

  // test steps, run just after rising edges

  bit [9:0] tag_counter = '0;
  bit [27:0] stale_keys[$];
  bit [41:0] overflow_next = 42'h2_5500_0000;

  task automatic step(int cycles = 1);
    repeat (cycles) @(posedge clk);
  endtask

  function automatic bit [9:0] next_tag();
    tag_counter++;
    return tag_counter;
  endfunction

  function automatic void send(bit [3:0] op, bit [27:0] key, bit [9:0] tag);
    ctx_packet_t packet;
    packet.op = op;
    packet.key = key;
    packet.tag = tag;
    driver.push(packet);
  endfunction

  function automatic void send_first(bit [3:0] op, bit [27:0] key, bit [9:0] tag);
    ctx_packet_t packet;
    packet.op = op;
    packet.key = key;
    packet.tag = tag;
    driver.push_front(packet);
  endfunction

  function automatic void lookup(bit [27:0] key);
    model.track(key);
    send(OP_LOOKUP, key, next_tag());
  endfunction

  function automatic bit drain_open();
    foreach (driver.queue[index])
      if (is_drain_op(driver.queue[index].op))
        return 1;
    foreach (board.open[index])
      if (board.open[index].drain)
        return 1;
    return 0;
  endfunction

  function automatic bit invalidations_open();
    foreach (driver.queue[index])
      if (driver.queue[index].op == OP_INVALIDATE_KEY)
        return 1;
    foreach (board.open[index])
      if (board.open[index].packet.op == OP_INVALIDATE_KEY)
        return 1;
    return 0;
  endfunction

  task automatic wait_invalidations();
    while (invalidations_open())
      step();
  endtask

  function automatic bit quiet();
    return driver.empty() && board.pending() == 0 && host.idle() && !rsp_pending;
  endfunction

  task automatic wait_quiet();
    while (!quiet())
      step();
  endtask

  task automatic wait_reset_done();
    while (reset_left > 0 || low_edge || reset_when_offered)
      step();
  endtask

  task automatic reset_block(int length);
    reset_left = length;
    step();
    wait_reset_done();
  endtask

  // configuration packet, answered before the task returns
  task automatic configure(bit [3:0] op, bit [27:0] value);
    send(op, value, next_tag());
    wait_quiet();
  endtask

  task automatic set_base(bit [41:0] base);
    send(OP_SET_BASE_LO, base[27:0], next_tag());
    send(OP_SET_BASE_HI, {14'(random.next()), base[41:28]}, next_tag());
    wait_quiet();
  endtask

  task automatic set_table(bit [41:0] base, bit [4:0] size, bit [27:0] hash_seed);
    set_base(base);
    configure(OP_SET_SIZE, {23'(random.next()), size});
    configure(OP_SET_SEED, hash_seed);
  endtask

  task automatic wait_answered(bit [9:0] tag);
    while (board.is_open(tag) || queued(tag))
      step();
  endtask

  function automatic bit queued(bit [9:0] tag);
    foreach (driver.queue[index])
      if (driver.queue[index].tag == tag)
        return 1;
    return 0;
  endfunction

  task automatic wait_read(bit [41:0] address);
    int guard;
    guard = 0;
    while (!host.waiting(address)) begin
      step();
      guard++;
      if (guard > 5000)
        fail_now($sformatf("no read of bucket %h within 5000 cycles", {address, 6'b0}));
    end
  endtask

  // host table

  function automatic bit [51:0] new_frame();
    bit [51:0] frame;
    frame = 52'(random.next());
    if (frame == 0)
      frame = 52'h1;
    return frame;
  endfunction

  function automatic ctx_slot_t entry(bit [27:0] key, bit [51:0] frame, bit [7:0] flags);
    ctx_slot_t slot;
    slot = make_slot(key, frame, flags);
    slot.reserved = 23'(random.next());
    return slot;
  endfunction

  // an empty slot whose other fields hold noise
  function automatic ctx_slot_t empty_slot();
    ctx_slot_t slot;
    slot = ctx_slot_t'({random.next(), random.next()});
    slot.valid = 1'b0;
    return slot;
  endfunction

  function automatic ctx_bucket_t blank_bucket();
    ctx_bucket_t bucket;
    for (int index = 0; index < 4; index++)
      bucket.slot[index] = empty_slot();
    bucket.link = ctx_link_t'(random.next());
    bucket.link.valid = 1'b0;
    return bucket;
  endfunction

  function automatic ctx_link_t link_to(bit [41:0] address);
    ctx_link_t link;
    link = ctx_link_t'(random.next());
    link.valid = 1'b1;
    link.address = address;
    return link;
  endfunction

  function automatic ctx_bucket_t bucket_at(bit [41:0] address);
    return decode_bucket(model.memory.read(address));
  endfunction

  // Memory writes take effect from the next edge. The keys whose primary
  // bucket must then be invalidated collect in stale_keys.
  function automatic void store(bit [41:0] address, ctx_bucket_t bucket);
    if (drain_open())
      fail_now("the bench changed host memory during a drain");
    model.write(address, encode_bucket(bucket), cycle + 1, stale_keys);
  endfunction

  function automatic void set_error(bit [41:0] address, bit [1:0] resp);
    if (drain_open())
      fail_now("the bench changed host memory during a drain");
    model.set_resp(address, resp, cycle + 1, stale_keys);
  endfunction

  // Makes the table changes so far count for every later packet: with a
  // cold cache and nothing open the old answers are simply dropped,
  // otherwise every touched primary bucket is invalidated.
  task automatic commit_table();
    if (board.cold && quiet()) begin
      model.settle();
      stale_keys = {};
    end else begin
      invalidate_stale();
      wait_invalidations();
    end
  endtask

  function automatic void invalidate_stale();
    foreach (stale_keys[index])
      send_first(OP_INVALIDATE_KEY, stale_keys[index], next_tag());
    stale_keys = {};
  endfunction

  function automatic bit [41:0] new_overflow();
    overflow_next++;
    store(overflow_next, blank_bucket());
    return overflow_next;
  endfunction

  // Puts a key into the first free slot of its chain, adding an overflow
  // bucket at the end when the chain is full. Gives the bucket used.
  function automatic bit [41:0] add_entry(bit [27:0] key, bit [51:0] frame, bit [7:0] flags);
    bit [41:0] address;
    ctx_bucket_t bucket;
    model.track(key);
    address = primary_address(model.config_state, key);
    for (int depth = 0; depth < 16; depth++) begin
      bucket = bucket_at(address);
      for (int index = 0; index < 4; index++) begin
        if (!bucket.slot[index].valid) begin
          bucket.slot[index] = entry(key, frame, flags);
          store(address, bucket);
          return address;
        end
      end
      if (!bucket.link.valid) begin
        bucket.link = link_to(new_overflow());
        store(address, bucket);
      end
      address = bucket.link.address;
    end
    fail_now($sformatf("chain of key %h has no room", key));
    return address;
  endfunction

  // the bucket and slot that hold a key along its chain
  function automatic bit find_entry(bit [27:0] key, output bit [41:0] address, output int slot);
    ctx_bucket_t bucket;
    slot = 0;
    address = address_of(key);
    for (int depth = 0; depth < 16; depth++) begin
      bucket = bucket_at(address);
      for (int index = 0; index < 4; index++) begin
        if (bucket.slot[index].valid && bucket.slot[index].key == key) begin
          slot = index;
          return 1;
        end
      end
      if (!bucket.link.valid)
        return 0;
      address = bucket.link.address;
    end
    return 0;
  endfunction

  function automatic void set_frame(bit [27:0] key, bit [51:0] frame);
    bit [41:0] address;
    int slot;
    ctx_bucket_t bucket;
    if (!find_entry(key, address, slot))
      fail_now($sformatf("key %h has no entry to change", key));
    bucket = bucket_at(address);
    bucket.slot[slot].frame = frame;
    bucket.slot[slot].flags = 8'(random.next());
    store(address, bucket);
  endfunction

  function automatic void remove_entry(bit [27:0] key);
    bit [41:0] address;
    int slot;
    ctx_bucket_t bucket;
    if (!find_entry(key, address, slot))
      return;
    bucket = bucket_at(address);
    bucket.slot[slot].valid = 1'b0;
    store(address, bucket);
  endfunction

  function automatic bit [23:0] index_of(int bank, int set, int btag);
    bit [23:0] index;
    index = {13'(btag), 8'(set), 3'(bank)};
    return index & size_mask(model.config_state.size);
  endfunction

  // the serial-th key whose primary bucket has this index
  function automatic bit [27:0] key_at(bit [23:0] index, int serial);
    bit [27:0] key;
    key = key_for_index(model.config_state, index, 28'(serial) << model.config_state.size);
    model.track(key);
    return key;
  endfunction

  function automatic bit [41:0] address_of(bit [27:0] key);
    return primary_address(model.config_state, key);
  endfunction

  function automatic int bank_of(bit [27:0] key);
    return index_bank(bucket_index(model.config_state, key));
  endfunction

  function automatic real ratio(longint part, longint whole);
    return whole == 0 ? 0.0 : real'(part) / real'(whole);
  endfunction

  function automatic void expect_reads(string what, bit [41:0] address, int unsigned start_count,
                                       int unsigned reads);
    int unsigned seen;
    seen = host.count(address) - start_count;
    if (seen != reads)
      report_error($sformatf("%s: %0d reads of bucket %h, expected %0d", what, seen,
                             {address, 6'b0}, reads));
  endfunction

  `include "thermal_ctx_tests.svh"

  // run selection
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random = new({32'(seed), 32'(test_name.len())} ^ 64'h5bd1_e995_0000_0000);
    model = new();
    driver = new(random);
    host = new(model, random);
    host.walks = WALKS;
    board = new(model);
    check_model();
    wait_reset_done();
    step(2);

    case (test_name)
      "workload": test_workload();
      "chains": test_chains();
      "errors": test_errors();
      "merge": test_merge();
      "invalidate": test_invalidate();
      "config": test_config();
      // The sign-off run takes at most 12 bench runs, so the hot miss under
      // a slow host runs with the other back-pressure cases.
      "backpressure": begin
        test_backpressure();
        test_hot_miss();
      end
      "reset": test_reset();
      "random": test_random();
      "banks": test_banks();
      "walks": test_walks();
      "hot_miss": test_hot_miss();
      default: fail_now($sformatf("unknown test %s", test_name));
    endcase

    wait_quiet();
    step(20);
    if (board.pending() != 0 || !host.idle())
      report_error("packets or reads still open at the end");
    $display("test %s seed %0d: %0d packets, %0d responses, %0d reads, %0d edges",
             test_name, seed, board.accepted, board.answered, host.total_reads, cycle);
    $display("statuses: HIT %0d NOT_FOUND %0d CHAIN_LIMIT %0d BUS_ERROR %0d DONE %0d BAD_OP %0d",
             board.by_status[ST_HIT], board.by_status[ST_NOT_FOUND],
             board.by_status[ST_CHAIN_LIMIT], board.by_status[ST_BUS_ERROR],
             board.by_status[ST_DONE], board.by_status[ST_BAD_OP]);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
