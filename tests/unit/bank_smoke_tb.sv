// Bank-level smoke bench: directed cases and a random run against a host table
`timescale 1ns/1ps

module bank_smoke_tb;
  import ctx_pkg::*;

  // the bank's WALKS default, which this bench does not override
  localparam int SMOKE_WALKS = 14;

  localparam logic [BANK_W-1:0] BANK = 3'd5;
  localparam int MAX_CYCLES = 400000;

  // answers that the bench checks
  localparam int CHECK_TABLE = 0;
  localparam int CHECK_VERSION = 1;
  localparam int CHECK_NONE = 2;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  logic                   rst_n;
  logic                   scan_en;
  logic [BANK_CHAINS-1:0] scan_in;
  logic [BANK_CHAINS-1:0] scan_out;
  logic                   req_valid;
  logic                   req_op;
  logic [KEY_W-1:0]       req_key;
  logic [TAG_W-1:0]       req_tag;
  logic [SET_W-1:0]       req_set;
  logic [BTAG_W-1:0]      req_btag;
  logic                   req_credit;
  logic                   rsp_valid;
  logic [TAG_W-1:0]       rsp_tag;
  logic [STATUS_W-1:0]    rsp_status;
  logic [FRAME_W-1:0]     rsp_frame;
  logic [FLAGS_W-1:0]     rsp_flags;
  logic                   rsp_credit;
  logic                   ar_valid;
  logic [WALK_ID_W-1:0]   ar_walk;
  logic [ADDR_W-1:0]      ar_addr;
  logic                   ar_credit;
  logic                   fill_valid;
  logic [WALK_ID_W-1:0]   fill_walk;
  logic                   fill_resp;
  logic [BEAT_W-1:0]      fill_data;
  logic [ADDR_W-1:0]      cfg_base;
  logic [2:0]             cfg_chain_limit;
  logic                   cfg_clear;

  ctx_bank dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .bank_id        (BANK),
    .req_valid      (req_valid),
    .req_op         (req_op),
    .req_key        (req_key),
    .req_tag        (req_tag),
    .req_set        (req_set),
    .req_btag       (req_btag),
    .req_credit     (req_credit),
    .rsp_valid      (rsp_valid),
    .rsp_tag        (rsp_tag),
    .rsp_status     (rsp_status),
    .rsp_frame      (rsp_frame),
    .rsp_flags      (rsp_flags),
    .rsp_credit     (rsp_credit),
    .ar_valid       (ar_valid),
    .ar_walk        (ar_walk),
    .ar_addr        (ar_addr),
    .ar_credit      (ar_credit),
    .fill_valid     (fill_valid),
    .fill_walk      (fill_walk),
    .fill_resp      (fill_resp),
    .fill_data      (fill_data),
    .cfg_base       (cfg_base),
    .cfg_chain_limit(cfg_chain_limit),
    .cfg_clear      (cfg_clear)
  );

  // walker invariants, armed once the registered reset has acted
  int since_reset = 0;

  always @(posedge clk) begin
    since_reset <= rst_n ? since_reset + 1 : 0;
    if (rst_n && since_reset > 2) begin
      if ((dut.u_walker.key_match & (dut.u_walker.key_match - 1'b1)) != '0)
        fail("two open walks of one key and bucket");
      if (dut.u_walker.fill_pending && dut.u_walker.fill_here == '0)
        fail("fill for a walk with no read outstanding");
      if (dut.u_walker.decide_miss && dut.u_walker.queue_count_q == BANK_MISS_QUEUE)
        fail("miss with the miss queue full");
      if (dut.u_walker.held_q > BANK_MISS_QUEUE)
        fail("more misses held than the miss queue has entries");
      if (req_valid && dut.u_port.in_valid_q && !dut.u_port.bypass && !dut.u_port.in_moves)
        fail("request arrived with no credit for it");
      if (dut.u_port.enqueue && !dut.u_port.dequeue && dut.u_port.queue_count_q == 3'(BANK_RSP_QUEUE))
        fail("response queue overflow");
      if (dut.u_port.pipe_push && dut.u_port.walk_push)
        fail("pipeline result and walk outcome in one cycle");
    end
  end

  // bench state
  int     errors = 0;
  logic   clear_request = 1'b0;
  longint cycle = 0;
  int     trace = 0;

  // host table
  logic [BEAT_W-1:0] memory [logic [ADDR_W-1:0]];
  int                error_once [logic [ADDR_W-1:0]];
  int                reads_at [logic [ADDR_W-1:0]];
  int                version [logic [ADDR_W-1:0]];
  int                floor_version [logic [ADDR_W-1:0]];
  int                total_reads = 0;

  // reads in flight, by walk
  logic              read_active [32];
  logic [ADDR_W-1:0] read_address [32];
  longint            read_due [32];
  int                latency_min = 20;
  int                latency_max = 60;

  // credits and queues towards the bank
  int     request_credits = BANK_REQ_CREDITS;
  longint ar_credit_due [$];
  int     top_fifo = 0;
  int     pop_percent = 100;
  int     send_percent = 100;

  // requests waiting to go, and requests in the bank
  typedef struct {
    logic                op;
    logic [KEY_W-1:0]    key;
    logic [TAG_W-1:0]    tag;
    logic [SET_W-1:0]    set;
    logic [BTAG_W-1:0]   btag;
    int                  check;
  } request_t;

  request_t           to_send [$];
  logic               outstanding [1024];
  request_t           sent [1024];
  longint             sent_cycle [1024];
  logic [STATUS_W-1:0] answer_status [1024];
  logic [FRAME_W-1:0]  answer_frame [1024];
  longint             answer_cycle [1024];
  int                 next_tag = 0;
  int                 in_bank = 0;

  function automatic void fail(string what);
    errors++;
    if (errors <= 20)
      $display("ERROR at cycle %0d: %s", cycle, what);
  endfunction

  // bucket encoding
  function automatic logic [SLOT_W-1:0] make_slot(logic valid, logic [KEY_W-1:0] key, logic [FRAME_W-1:0] frame,
                                                  logic [FLAGS_W-1:0] flags);
    logic [SLOT_W-1:0] slot;
    slot = '0;
    slot[SLOT_KEY_LSB +: KEY_W] = key;
    slot[SLOT_FLAGS_LSB +: FLAGS_W] = flags;
    slot[SLOT_FRAME_LSB +: FRAME_W] = frame;
    slot[SLOT_VALID_BIT] = valid;
    return slot;
  endfunction

  function automatic logic [BEAT_W-1:0] set_slot(logic [BEAT_W-1:0] beat, int index, logic [SLOT_W-1:0] slot);
    beat[SLOT_W * index +: SLOT_W] = slot;
    return beat;
  endfunction

  function automatic logic [BEAT_W-1:0] set_link(logic [BEAT_W-1:0] beat, logic valid, logic [ADDR_W-1:0] address);
    beat[LINK_VALID_BIT] = valid;
    beat[LINK_ADDR_LSB +: ADDR_W] = address;
    // ignored link bits carry noise
    beat[LINK_VALID_BIT + 1 +: 5] = 5'h15;
    beat[BEAT_W - 16 +: 16] = 16'hbeef;
    return beat;
  endfunction

  function automatic logic [FRAME_W-1:0] frame_of(logic [KEY_W-1:0] key, int ver);
    return {key, 8'(ver), 16'h5a00};
  endfunction

  function automatic logic [FLAGS_W-1:0] flags_of(logic [KEY_W-1:0] key);
    return key[7:0] ^ 8'h3c;
  endfunction

  function automatic logic [ADDR_W-1:0] primary_address(logic [SET_W-1:0] set, logic [BTAG_W-1:0] btag);
    return cfg_base + ADDR_W'({btag, set, BANK});
  endfunction

  // the chain as the host table stands now
  task automatic table_answer(input logic [KEY_W-1:0] key, input logic [ADDR_W-1:0] start,
                              output logic [STATUS_W-1:0] status, output logic [FRAME_W-1:0] frame,
                              output logic [FLAGS_W-1:0] flags);
    logic [ADDR_W-1:0] address;
    logic [BEAT_W-1:0] beat;
    logic              found;
    address = start;
    status = ST_CHAIN_LIMIT;
    frame = '0;
    flags = '0;
    for (int count = 0; count <= int'(cfg_chain_limit); count++) begin
      beat = memory.exists(address) ? memory[address] : '0;
      found = 1'b0;
      for (int i = 0; i < 4 && !found; i++) begin
        if (beat[SLOT_W * i + SLOT_VALID_BIT] && beat[SLOT_W * i +: KEY_W] == key) begin
          status = ST_HIT;
          frame = beat[SLOT_W * i + SLOT_FRAME_LSB +: FRAME_W];
          flags = beat[SLOT_W * i + SLOT_FLAGS_LSB +: FLAGS_W];
          found = 1'b1;
        end
      end
      if (found)
        return;
      if (!beat[LINK_VALID_BIT]) begin
        status = ST_NOT_FOUND;
        return;
      end
      address = beat[LINK_ADDR_LSB +: ADDR_W];
    end
  endtask

  // responses
  task automatic check_response();
    request_t            request;
    logic [STATUS_W-1:0] status;
    logic [FRAME_W-1:0]  frame;
    logic [FLAGS_W-1:0]  flags;
    logic [ADDR_W-1:0]   primary;
    int                  seen;
    if (!outstanding[rsp_tag]) begin
      fail($sformatf("response for tag %0d that is not outstanding", rsp_tag));
      return;
    end
    outstanding[rsp_tag] = 1'b0;
    in_bank--;
    request = sent[rsp_tag];
    answer_status[rsp_tag] = rsp_status;
    answer_frame[rsp_tag] = rsp_frame;
    answer_cycle[rsp_tag] = cycle;
    primary = primary_address(request.set, request.btag);
    if (request.op == BANK_OP_INVALIDATE) begin
      if (rsp_status != ST_DONE || rsp_frame != '0 || rsp_flags != '0)
        fail($sformatf("tag %0d: invalidation answered %0d", rsp_tag, rsp_status));
      if (version.exists(primary) && request.check >= 0)
        if (!floor_version.exists(primary) || floor_version[primary] < request.check)
          floor_version[primary] = request.check;
      return;
    end
    if (request.check == CHECK_NONE)
      return;
    table_answer(request.key, primary, status, frame, flags);
    if (rsp_status != status) begin
      fail($sformatf("tag %0d key %h: status %0d, table gives %0d", rsp_tag, request.key, rsp_status, status));
      return;
    end
    if (rsp_status != ST_HIT) begin
      if (rsp_frame != '0 || rsp_flags != '0)
        fail($sformatf("tag %0d: frame or flags on status %0d", rsp_tag, rsp_status));
      return;
    end
    if (rsp_flags != flags)
      fail($sformatf("tag %0d: flags %h, table gives %h", rsp_tag, rsp_flags, flags));
    if (request.check == CHECK_VERSION) begin
      seen = int'(rsp_frame[23:16]);
      if (rsp_frame[FRAME_W-1 -: KEY_W] != request.key || rsp_frame[15:0] != 16'h5a00)
        fail($sformatf("tag %0d: frame %h is not the key's", rsp_tag, rsp_frame));
      else if (seen > version[primary])
        fail($sformatf("tag %0d: version %0d from the future", rsp_tag, seen));
      else if (floor_version.exists(primary) && seen < floor_version[primary])
        fail($sformatf("tag %0d key %h: version %0d after the DONE of version %0d", rsp_tag, request.key,
                       seen, floor_version[primary]));
    end else if (rsp_frame != frame) begin
      fail($sformatf("tag %0d key %h: frame %h, table gives %h", rsp_tag, request.key, rsp_frame, frame));
    end
  endtask

  // the bench acts at every edge
  int     fill_candidates [$];
  int     pick;
  longint due;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    req_valid <= 1'b0;
    rsp_credit <= 1'b0;
    ar_credit <= 1'b0;
    fill_valid <= 1'b0;
    cfg_clear <= clear_request;
    clear_request = 1'b0;

    if (cycle > MAX_CYCLES) begin
      $display("BENCH FAIL watchdog");
      $finish;
    end

    // control outputs are known from the first edge of reset on
    if (cycle > 1 && $isunknown({req_credit, rsp_valid, ar_valid, scan_out}))
      fail("unknown control output");
    if (rsp_valid && $isunknown({rsp_tag, rsp_status, rsp_frame, rsp_flags}))
      fail("unknown response field");
    if (ar_valid && $isunknown({ar_walk, ar_addr}))
      fail("unknown read request field");

    if (rst_n) begin
      trace = trace * 31 + (req_credit ? 7 : 0) + (rsp_valid ? int'({rsp_tag, rsp_status}) + int'(rsp_frame[31:0]) : 0)
              + (ar_valid ? int'({ar_walk, ar_addr[20:0]}) : 0) + int'(cycle[7:0]);

      if (req_credit)
        request_credits++;

      if (rsp_valid) begin
        check_response();
        top_fifo++;
        if (top_fifo > BANK_RSP_CREDITS)
          fail("response without a credit");
      end
      if (top_fifo > 0 && $urandom_range(99) < pop_percent) begin
        top_fifo--;
        rsp_credit <= 1'b1;
      end

      // read requests and their credits
      if (ar_valid) begin
        if (ar_walk >= 16 || read_active[ar_walk])
          fail($sformatf("read with walk %0d already in flight", ar_walk));
        read_active[ar_walk] = 1'b1;
        read_address[ar_walk] = ar_addr;
        read_due[ar_walk] = cycle + longint'($urandom_range(latency_max - latency_min) + latency_min);
        reads_at[ar_addr] = reads_at.exists(ar_addr) ? reads_at[ar_addr] + 1 : 1;
        total_reads++;
        ar_credit_due.push_back(cycle + 1 + longint'($urandom_range(2)));
      end
      if (ar_credit_due.size() > 0 && ar_credit_due[0] <= cycle) begin
        due = ar_credit_due.pop_front();
        ar_credit <= 1'b1;
      end

      // one beat per cycle, in any order
      fill_candidates.delete();
      for (int w = 0; w < 32; w++)
        if (read_active[w] && read_due[w] <= cycle)
          fill_candidates.push_back(w);
      if (fill_candidates.size() > 0) begin
        pick = fill_candidates[$urandom_range(fill_candidates.size() - 1)];
        read_active[pick] = 1'b0;
        fill_valid <= 1'b1;
        fill_walk <= WALK_ID_W'(pick);
        fill_data <= memory.exists(read_address[pick]) ? memory[read_address[pick]] : '0;
        fill_resp <= 1'b0;
        if (error_once.exists(read_address[pick]) && error_once[read_address[pick]] > 0) begin
          error_once[read_address[pick]]--;
          fill_resp <= 1'b1;
        end
      end

      // requests
      if (to_send.size() > 0 && request_credits > 0 && $urandom_range(99) < send_percent) begin
        request_t request;
        request = to_send.pop_front();
        request_credits--;
        req_valid <= 1'b1;
        req_op <= request.op;
        req_key <= request.key;
        req_tag <= request.tag;
        req_set <= request.set;
        req_btag <= request.btag;
        outstanding[request.tag] = 1'b1;
        sent[request.tag] = request;
        sent_cycle[request.tag] = cycle;
        in_bank++;
      end
    end
  end

  // stimulus helpers
  function automatic logic [TAG_W-1:0] new_tag();
    for (int i = 0; i < 1024; i++) begin
      next_tag = (next_tag + 1) % 1024;
      if (!outstanding[next_tag] && !tag_queued(TAG_W'(next_tag)))
        return TAG_W'(next_tag);
    end
    return '0;
  endfunction

  function automatic logic tag_queued(logic [TAG_W-1:0] tag);
    foreach (to_send[i])
      if (to_send[i].tag == tag)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [TAG_W-1:0] lookup(logic [KEY_W-1:0] key, logic [SET_W-1:0] set, logic [BTAG_W-1:0] btag,
                                             int check = CHECK_TABLE);
    request_t request;
    request.op = BANK_OP_LOOKUP;
    request.key = key;
    request.tag = new_tag();
    request.set = set;
    request.btag = btag;
    request.check = check;
    to_send.push_back(request);
    return request.tag;
  endfunction

  function automatic logic [TAG_W-1:0] invalidate(logic [SET_W-1:0] set, logic [BTAG_W-1:0] btag);
    request_t request;
    logic [ADDR_W-1:0] primary;
    primary = primary_address(set, btag);
    request.op = BANK_OP_INVALIDATE;
    request.key = 28'($urandom);
    request.tag = new_tag();
    request.set = set;
    request.btag = btag;
    request.check = version.exists(primary) ? version[primary] : -1;
    to_send.push_back(request);
    return request.tag;
  endfunction

  task automatic wait_idle(int limit = 20000);
    int waited;
    waited = 0;
    while ((to_send.size() > 0 || in_bank > 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("%0d requests still unanswered", in_bank + to_send.size()));
    repeat (4) @(posedge clk);
  endtask

  task automatic do_reset(int length);
    rst_n <= 1'b0;
    repeat (length) @(posedge clk);
    // the host side is reset with the bank
    for (int w = 0; w < 32; w++)
      read_active[w] = 1'b0;
    for (int t = 0; t < 1024; t++)
      outstanding[t] = 1'b0;
    to_send.delete();
    ar_credit_due.delete();
    in_bank = 0;
    top_fifo = 0;
    request_credits = BANK_REQ_CREDITS;
    rst_n <= 1'b1;
  endtask

  function automatic int reads_of(logic [ADDR_W-1:0] address);
    return reads_at.exists(address) ? reads_at[address] : 0;
  endfunction

  function automatic void expect_reads(string what, logic [ADDR_W-1:0] address, int count);
    if (reads_of(address) != count)
      fail($sformatf("%s: %0d reads of %h, expected %0d", what, reads_of(address), address, count));
  endfunction

  function automatic void expect_answer(string what, logic [TAG_W-1:0] tag, logic [STATUS_W-1:0] status,
                                        logic [FRAME_W-1:0] frame);
    if (answer_status[tag] != status || answer_frame[tag] != frame)
      fail($sformatf("%s: tag %0d answered %0d %h, expected %0d %h", what, tag, answer_status[tag],
                     answer_frame[tag], status, frame));
  endfunction

  // a bucket holding the given keys, frames at the given version
  function automatic logic [BEAT_W-1:0] bucket(logic [KEY_W-1:0] keys [4], logic [3:0] present, int ver,
                                               logic link_valid, logic [ADDR_W-1:0] link);
    logic [BEAT_W-1:0] beat;
    beat = '0;
    for (int i = 0; i < 4; i++)
      beat = set_slot(beat, i, make_slot(present[i], keys[i], frame_of(keys[i], ver), flags_of(keys[i])));
    // reserved slot bits are ignored
    for (int i = 0; i < 4; i++)
      beat[SLOT_W * i + SLOT_VALID_BIT + 1 +: 23] = 23'h2a5a5a;
    return set_link(beat, link_valid, link);
  endfunction

  // cases
  logic [KEY_W-1:0] keys [4];
  logic [TAG_W-1:0] tags [16];
  logic [ADDR_W-1:0] address_a;
  logic [ADDR_W-1:0] address_b;
  logic [ADDR_W-1:0] address_c;
  logic [ADDR_W-1:0] address_d;

  task automatic case_hits_and_misses();
    longint start;
    $display("case: hits and misses");
    keys = '{28'h0000010, 28'h0000011, 28'h0000012, 28'h0000000};
    address_a = primary_address(8'h10, 13'h0001);
    memory[address_a] = bucket(keys, 4'b0111, 1, 1'b0, '0);
    tags[0] = lookup(28'h0000011, 8'h10, 13'h0001);
    wait_idle();
    expect_reads("first miss", address_a, 1);
    expect_answer("first miss", tags[0], ST_HIT, frame_of(28'h0000011, 1));

    // cached now: hit, not found, and key 0 against an empty slot holding key 0
    tags[1] = lookup(28'h0000012, 8'h10, 13'h0001);
    tags[2] = lookup(28'h0000013, 8'h10, 13'h0001);
    tags[3] = lookup(28'h0000000, 8'h10, 13'h0001);
    wait_idle();
    expect_reads("cached bucket", address_a, 1);
    expect_answer("cached hit", tags[1], ST_HIT, frame_of(28'h0000012, 1));
    expect_answer("cached miss", tags[2], ST_NOT_FOUND, '0);
    expect_answer("empty slot", tags[3], ST_NOT_FOUND, '0);

    // hit latency in an idle bank
    tags[4] = lookup(28'h0000010, 8'h10, 13'h0001);
    wait_idle();
    start = sent_cycle[tags[4]];
    if (answer_cycle[tags[4]] - start != 5)
      fail($sformatf("hit took %0d bench cycles, expected 5", answer_cycle[tags[4]] - start));

    // a bucket of another tag in the set replaces it
    address_b = primary_address(8'h10, 13'h0002);
    keys = '{28'h0000020, 28'h0000021, 28'h0000022, 28'h0000023};
    memory[address_b] = bucket(keys, 4'b1111, 1, 1'b0, '0);
    tags[5] = lookup(28'h0000023, 8'h10, 13'h0002);
    wait_idle();
    tags[6] = lookup(28'h0000010, 8'h10, 13'h0001);
    wait_idle();
    expect_reads("replaced bucket", address_a, 2);
    expect_answer("replaced bucket", tags[6], ST_HIT, frame_of(28'h0000010, 1));
  endtask

  task automatic case_merges();
    $display("case: merges of one key and keyed waiters");
    keys = '{28'h0000100, 28'h0000101, 28'h0000102, 28'h0000103};
    address_a = primary_address(8'h20, 13'h0003);
    memory[address_a] = bucket(keys, 4'b1111, 1, 1'b0, '0);
    latency_min = 200;
    latency_max = 200;
    // six lookups of one key: one read, four tag waiters, one queued
    for (int i = 0; i < 6; i++)
      tags[i] = lookup(28'h0000101, 8'h20, 13'h0003);
    // keys of the same bucket wait as keyed waiters or in the queue
    tags[6] = lookup(28'h0000102, 8'h20, 13'h0003);
    tags[7] = lookup(28'h0000103, 8'h20, 13'h0003);
    tags[8] = lookup(28'h0000100, 8'h20, 13'h0003);
    tags[9] = lookup(28'h0000104, 8'h20, 13'h0003);
    wait_idle();
    expect_reads("merged misses", address_a, 1);
    for (int i = 0; i < 6; i++)
      expect_answer("merged miss", tags[i], ST_HIT, frame_of(28'h0000101, 1));
    expect_answer("keyed waiter", tags[6], ST_HIT, frame_of(28'h0000102, 1));
    expect_answer("keyed waiter", tags[7], ST_HIT, frame_of(28'h0000103, 1));
    expect_answer("queued miss", tags[8], ST_HIT, frame_of(28'h0000100, 1));
    expect_answer("queued miss", tags[9], ST_NOT_FOUND, '0);
    latency_min = 20;
    latency_max = 60;
  endtask

  task automatic case_held_set();
    $display("case: three buckets of one set");
    address_a = primary_address(8'h30, 13'h0001);
    address_b = primary_address(8'h30, 13'h0002);
    address_c = primary_address(8'h30, 13'h0003);
    keys = '{28'h0000301, 28'h0, 28'h0, 28'h0};
    memory[address_a] = bucket(keys, 4'b0001, 1, 1'b0, '0);
    keys = '{28'h0000302, 28'h0, 28'h0, 28'h0};
    memory[address_b] = bucket(keys, 4'b0001, 1, 1'b0, '0);
    keys = '{28'h0000303, 28'h0, 28'h0, 28'h0};
    memory[address_c] = bucket(keys, 4'b0001, 1, 1'b0, '0);
    latency_min = 100;
    latency_max = 100;
    tags[0] = lookup(28'h0000301, 8'h30, 13'h0001);
    tags[1] = lookup(28'h0000302, 8'h30, 13'h0002);
    tags[2] = lookup(28'h0000303, 8'h30, 13'h0003);
    wait_idle();
    expect_answer("set holder", tags[0], ST_HIT, frame_of(28'h0000301, 1));
    expect_answer("other bucket", tags[1], ST_HIT, frame_of(28'h0000302, 1));
    expect_answer("other bucket", tags[2], ST_HIT, frame_of(28'h0000303, 1));
    // only the holder's bucket was cached
    tags[3] = lookup(28'h0000301, 8'h30, 13'h0001);
    tags[4] = lookup(28'h0000302, 8'h30, 13'h0002);
    wait_idle();
    expect_reads("holder", address_a, 1);
    expect_reads("non-installing walk", address_b, 2);
    expect_reads("non-installing walk", address_c, 1);
    latency_min = 20;
    latency_max = 60;
  endtask

  task automatic case_chains();
    $display("case: overflow chains and chain limits");
    address_a = primary_address(8'h40, 13'h0001);
    address_b = 42'h100_0000_0040;
    address_c = 42'h100_0000_0080;
    address_d = 42'h100_0000_00c0;
    keys = '{28'h0000401, 28'h0000402, 28'h0, 28'h0};
    memory[address_a] = bucket(keys, 4'b0011, 1, 1'b1, address_b);
    keys = '{28'h0000403, 28'h0, 28'h0, 28'h0};
    memory[address_b] = bucket(keys, 4'b0001, 1, 1'b1, address_c);
    keys = '{28'h0, 28'h0, 28'h0, 28'h0000404};
    memory[address_c] = bucket(keys, 4'b1000, 1, 1'b1, address_d);
    keys = '{28'h0, 28'h0000405, 28'h0, 28'h0};
    memory[address_d] = bucket(keys, 4'b0010, 1, 1'b1, address_d);
    cfg_chain_limit = 3'd4;
    tags[0] = lookup(28'h0000401, 8'h40, 13'h0001);
    wait_idle();
    // repeated lookups of an overflow key share each read
    latency_min = 80;
    latency_max = 80;
    for (int i = 0; i < 4; i++)
      tags[1 + i] = lookup(28'h0000404, 8'h40, 13'h0001);
    wait_idle();
    expect_reads("overflow merge", address_b, 1);
    expect_reads("overflow merge", address_c, 1);
    for (int i = 0; i < 4; i++)
      expect_answer("overflow key", tags[1 + i], ST_HIT, frame_of(28'h0000404, 1));
    // a bucket that links to itself ends at the chain limit
    tags[5] = lookup(28'h0000406, 8'h40, 13'h0001);
    tags[6] = lookup(28'h0000405, 8'h40, 13'h0001);
    wait_idle();
    expect_answer("loop", tags[5], ST_CHAIN_LIMIT, '0);
    expect_answer("fourth overflow", tags[6], ST_HIT, frame_of(28'h0000405, 1));
    // limit 0 answers from the cached primary bucket
    cfg_chain_limit = 3'd0;
    repeat (4) @(posedge clk);
    tags[7] = lookup(28'h0000403, 8'h40, 13'h0001);
    tags[8] = lookup(28'h0000402, 8'h40, 13'h0001);
    wait_idle();
    expect_answer("limit 0", tags[7], ST_CHAIN_LIMIT, '0);
    expect_answer("limit 0 hit", tags[8], ST_HIT, frame_of(28'h0000402, 1));
    cfg_chain_limit = 3'd2;
    repeat (4) @(posedge clk);
    tags[9] = lookup(28'h0000404, 8'h40, 13'h0001);
    tags[10] = lookup(28'h0000407, 8'h40, 13'h0001);
    wait_idle();
    expect_answer("limit 2", tags[9], ST_HIT, frame_of(28'h0000404, 1));
    expect_answer("limit 2 end", tags[10], ST_CHAIN_LIMIT, '0);
    cfg_chain_limit = 3'd4;
    latency_min = 20;
    latency_max = 60;
  endtask

  task automatic case_read_errors();
    $display("case: read errors");
    address_a = primary_address(8'h50, 13'h0001);
    keys = '{28'h0000501, 28'h0000502, 28'h0, 28'h0};
    memory[address_a] = bucket(keys, 4'b0011, 1, 1'b0, '0);
    error_once[address_a] = 1;
    latency_min = 60;
    latency_max = 60;
    tags[0] = lookup(28'h0000501, 8'h50, 13'h0001, CHECK_NONE);
    tags[1] = lookup(28'h0000501, 8'h50, 13'h0001, CHECK_NONE);
    tags[2] = lookup(28'h0000502, 8'h50, 13'h0001, CHECK_NONE);
    wait_idle();
    expect_answer("errored read", tags[0], ST_BUS_ERROR, '0);
    expect_answer("waiter on errored read", tags[1], ST_BUS_ERROR, '0);
    expect_answer("keyed waiter reads again", tags[2], ST_HIT, frame_of(28'h0000502, 1));
    expect_reads("errored bucket", address_a, 2);
    latency_min = 20;
    latency_max = 60;
  endtask

  task automatic case_invalidations();
    logic [TAG_W-1:0] done_tag;
    $display("case: invalidations against cached buckets and walks");
    address_a = primary_address(8'h60, 13'h0001);
    keys = '{28'h0000601, 28'h0000602, 28'h0, 28'h0};
    version[address_a] = 1;
    memory[address_a] = bucket(keys, 4'b0011, 1, 1'b0, '0);
    tags[0] = lookup(28'h0000601, 8'h60, 13'h0001);
    wait_idle();

    // cached bucket: the lookup right behind the invalidation misses
    version[address_a] = 2;
    memory[address_a] = bucket(keys, 4'b0011, 2, 1'b0, '0);
    done_tag = invalidate(8'h60, 13'h0001);
    tags[1] = lookup(28'h0000601, 8'h60, 13'h0001);
    wait_idle();
    expect_answer("after invalidation", tags[1], ST_HIT, frame_of(28'h0000601, 2));
    expect_reads("after invalidation", address_a, 2);

    // read in flight: the beat is thrown away and the chain read again
    latency_min = 150;
    latency_max = 150;
    done_tag = invalidate(8'h60, 13'h0001);
    wait_idle();
    tags[2] = lookup(28'h0000602, 8'h60, 13'h0001);
    tags[3] = lookup(28'h0000602, 8'h60, 13'h0001);
    repeat (60) @(posedge clk);
    version[address_a] = 3;
    memory[address_a] = bucket(keys, 4'b0011, 3, 1'b0, '0);
    done_tag = invalidate(8'h60, 13'h0001);
    tags[4] = lookup(28'h0000602, 8'h60, 13'h0001);
    wait_idle();
    for (int i = 2; i <= 4; i++)
      expect_answer("walk restarted", tags[i], ST_HIT, frame_of(28'h0000602, 3));
    expect_reads("walk restarted", address_a, 4);

    // an outcome stuck behind a full response path is thrown away
    done_tag = invalidate(8'h60, 13'h0001);
    wait_idle();
    pop_percent = 0;
    tags[5] = lookup(28'h0000601, 8'h60, 13'h0001);
    repeat (4) @(posedge clk);
    for (int i = 0; i < 12; i++)
      tags[6] = lookup(28'h0000010, 8'h10, 13'h0001);
    repeat (200) @(posedge clk);
    version[address_a] = 4;
    memory[address_a] = bucket(keys, 4'b0011, 4, 1'b0, '0);
    done_tag = invalidate(8'h60, 13'h0001);
    repeat (40) @(posedge clk);
    pop_percent = 10;
    wait_idle();
    pop_percent = 100;
    if (answer_cycle[tags[5]] <= answer_cycle[done_tag])
      $display("note: the held outcome left before the DONE");
    else
      expect_answer("held outcome", tags[5], ST_HIT, frame_of(28'h0000601, 4));

    // an overflow walk restarts from the primary bucket, never the old link
    address_b = primary_address(8'h61, 13'h0001);
    address_c = 42'h200_0000_0000;
    address_d = 42'h200_0000_1000;
    keys = '{28'h0000611, 28'h0, 28'h0, 28'h0};
    memory[address_b] = bucket(keys, 4'b0001, 1, 1'b1, address_c);
    keys = '{28'h0000612, 28'h0, 28'h0, 28'h0};
    memory[address_c] = bucket(keys, 4'b0001, 1, 1'b0, '0);
    memory[address_d] = bucket(keys, 4'b0001, 2, 1'b0, '0);
    latency_min = 20;
    latency_max = 20;
    tags[7] = lookup(28'h0000611, 8'h61, 13'h0001);
    wait_idle();
    latency_min = 150;
    latency_max = 150;
    tags[8] = lookup(28'h0000612, 8'h61, 13'h0001);
    repeat (50) @(posedge clk);
    keys = '{28'h0000611, 28'h0, 28'h0, 28'h0};
    memory[address_b] = bucket(keys, 4'b0001, 1, 1'b1, address_d);
    done_tag = invalidate(8'h61, 13'h0001);
    while (outstanding[done_tag])
      @(posedge clk);
    // the old bucket is freed and reused
    memory[address_c] = '0;
    wait_idle();
    expect_answer("relinked chain", tags[8], ST_HIT, frame_of(28'h0000612, 2));
    expect_reads("freed bucket", address_c, 1);

    // the same with the lookup right ahead of the invalidation
    keys = '{28'h0000611, 28'h0, 28'h0, 28'h0};
    memory[address_b] = bucket(keys, 4'b0001, 1, 1'b1, address_c);
    keys = '{28'h0000612, 28'h0, 28'h0, 28'h0};
    memory[address_c] = bucket(keys, 4'b0001, 1, 1'b0, '0);
    done_tag = invalidate(8'h61, 13'h0001);
    tags[9] = lookup(28'h0000611, 8'h61, 13'h0001);
    wait_idle();
    tags[10] = lookup(28'h0000612, 8'h61, 13'h0001);
    keys = '{28'h0000611, 28'h0, 28'h0, 28'h0};
    memory[address_b] = bucket(keys, 4'b0001, 1, 1'b1, address_d);
    done_tag = invalidate(8'h61, 13'h0001);
    while (outstanding[done_tag] || tag_queued(done_tag))
      @(posedge clk);
    memory[address_c] = '0;
    wait_idle();
    expect_answer("relinked right behind", tags[10], ST_HIT, frame_of(28'h0000612, 2));
    expect_reads("freed bucket", address_c, 1);
    latency_min = 20;
    latency_max = 60;
  endtask

  task automatic case_install_window();
    logic [TAG_W-1:0] done_tag;
    int reads_before;
    $display("case: another key of the bucket around the install");
    address_a = primary_address(8'h64, 13'h0001);
    keys = '{28'h0000641, 28'h0000642, 28'h0, 28'h0};
    memory[address_a] = bucket(keys, 4'b0011, 1, 1'b0, '0);
    latency_min = 30;
    latency_max = 30;
    for (int delay = 28; delay <= 44; delay++) begin
      done_tag = invalidate(8'h64, 13'h0001);
      wait_idle();
      reads_before = reads_of(address_a);
      tags[0] = lookup(28'h0000641, 8'h64, 13'h0001);
      repeat (delay) @(posedge clk);
      tags[1] = lookup(28'h0000642, 8'h64, 13'h0001);
      wait_idle();
      expect_answer("first key", tags[0], ST_HIT, frame_of(28'h0000641, 1));
      expect_answer("second key", tags[1], ST_HIT, frame_of(28'h0000642, 1));
      if (reads_of(address_a) != reads_before + 1)
        fail($sformatf("second key %0d cycles behind read the bucket again", delay));
    end
    latency_min = 20;
    latency_max = 60;
  endtask

  task automatic case_install_cleared();
    logic [TAG_W-1:0] done_tag;
    $display("case: keyed waiters whose bucket is dropped at its install");
    address_a = primary_address(8'h65, 13'h0001);
    keys = '{28'h0000651, 28'h0000652, 28'h0000653, 28'h0};
    memory[address_a] = bucket(keys, 4'b0111, 1, 1'b0, '0);
    latency_min = 30;
    latency_max = 30;
    for (int delay = 26; delay <= 44; delay++) begin
      done_tag = invalidate(8'h65, 13'h0001);
      wait_idle();
      tags[0] = lookup(28'h0000651, 8'h65, 13'h0001);
      tags[1] = lookup(28'h0000652, 8'h65, 13'h0001);
      tags[2] = lookup(28'h0000653, 8'h65, 13'h0001);
      repeat (delay) @(posedge clk);
      // another bucket of the set, so the walk itself is not marked
      done_tag = invalidate(8'h65, 13'h0002);
      wait_idle(3000);
      for (int i = 0; i < 3; i++)
        expect_answer("keyed waiter after a dropped install", tags[i], ST_HIT, frame_of(keys[i], 1));
    end
    latency_min = 20;
    latency_max = 60;
  endtask

  task automatic case_clear();
    $display("case: valid clear to an idle bank");
    address_a = primary_address(8'h70, 13'h0001);
    keys = '{28'h0000701, 28'h0, 28'h0, 28'h0};
    memory[address_a] = bucket(keys, 4'b0001, 1, 1'b0, '0);
    tags[0] = lookup(28'h0000701, 8'h70, 13'h0001);
    wait_idle();
    repeat (50) @(posedge clk);
    clear_request = 1'b1;
    repeat (10) @(posedge clk);
    tags[1] = lookup(28'h0000701, 8'h70, 13'h0001);
    wait_idle();
    expect_reads("after clear", address_a, 2);
    expect_answer("after clear", tags[1], ST_HIT, frame_of(28'h0000701, 1));
  endtask

  task automatic case_rates();
    longint start;
    longint finish;
    logic [TAG_W-1:0] last;
    real rate;
    $display("case: hit and miss rates");
    // hits of one cached bucket, one lookup a cycle
    keys = '{28'h0000901, 28'h0000902, 28'h0000903, 28'h0000904};
    address_a = primary_address(8'h90, 13'h0001);
    memory[address_a] = bucket(keys, 4'b1111, 1, 1'b0, '0);
    tags[0] = lookup(28'h0000901, 8'h90, 13'h0001);
    wait_idle();
    start = cycle;
    for (int i = 0; i < 400; i++)
      last = lookup(keys[i % 4], 8'h90, 13'h0001);
    wait_idle();
    finish = answer_cycle[last];
    rate = 400.0 / real'(finish - start);
    $display("hit rate %0.3f lookups a cycle", rate);
    if (finish - start > 400 + 10)
      fail($sformatf("400 hits took %0d cycles", finish - start));

    // misses of distinct buckets against a 400-cycle round trip
    latency_min = 400;
    latency_max = 400;
    for (int i = 0; i < 192; i++) begin
      keys = '{28'h0a00000 + 28'(i), 28'h0, 28'h0, 28'h0};
      memory[primary_address(8'(i), 13'h0100)] = bucket(keys, 4'b0001, 1, 1'b0, '0);
    end
    start = cycle;
    for (int i = 0; i < 192; i++)
      last = lookup(28'h0a00000 + 28'(i), 8'(i), 13'h0100);
    wait_idle();
    finish = answer_cycle[last];
    rate = 192.0 * 400.0 / real'(finish - start);
    $display("miss rate %0.1f misses per round trip with %0d walks", rate, SMOKE_WALKS);
    if (rate < 0.9 * SMOKE_WALKS)
      fail($sformatf("miss rate %0.1f per round trip", rate));
    latency_min = 20;
    latency_max = 60;
  endtask

  // random traffic over few sets, with overflow chains and invalidations
  logic [KEY_W-1:0]  random_key [64];
  logic [SET_W-1:0]  random_set [64];
  logic [BTAG_W-1:0] random_btag [64];

  task automatic write_chain(int bucket_index, int ver);
    logic [SET_W-1:0]  set;
    logic [BTAG_W-1:0] btag;
    logic [ADDR_W-1:0] primary;
    logic [ADDR_W-1:0] overflow;
    set = 8'h80 + 8'(bucket_index % 3);
    btag = 13'(bucket_index / 3 + 1);
    primary = primary_address(set, btag);
    overflow = 42'h300_0000_0000 + 42'(bucket_index * 64);
    for (int i = 0; i < 4; i++)
      keys[i] = random_key[bucket_index * 4 + i];
    // every third bucket keeps its last key in an overflow bucket
    if (bucket_index % 3 == 0) begin
      memory[primary] = bucket(keys, 4'b0111, ver, 1'b1, overflow);
      keys = '{28'hfffffff, 28'hffffffe, 28'hffffffd, random_key[bucket_index * 4 + 3]};
      memory[overflow] = bucket(keys, 4'b1000, ver, 1'b0, '0);
    end else begin
      memory[primary] = bucket(keys, 4'b1111, ver, 1'b0, '0);
    end
    version[primary] = ver;
  endtask

  task automatic case_random(int count, int with_invalidations);
    int index;
    int bucket_index;
    $display("case: random traffic, %0d requests", count);
    for (int b = 0; b < 12; b++)
      for (int i = 0; i < 4; i++) begin
        random_key[b * 4 + i] = 28'h1000000 + 28'(b * 16 + i);
        random_set[b * 4 + i] = 8'h80 + 8'(b % 3);
        random_btag[b * 4 + i] = 13'(b / 3 + 1);
      end
    // the table is written once, and later only with an invalidation
    if (!version.exists(primary_address(8'h80, 13'h0001)))
      for (int b = 0; b < 12; b++)
        write_chain(b, 1);
    latency_min = 5;
    latency_max = 300;
    pop_percent = 70;
    send_percent = 60;
    for (int n = 0; n < count; n++) begin
      while (to_send.size() > 4)
        @(posedge clk);
      index = $urandom_range(47);
      if (with_invalidations != 0 && $urandom_range(99) < 3) begin
        bucket_index = index / 4;
        write_chain(bucket_index, version[primary_address(random_set[index], random_btag[index])] + 1);
        void'(invalidate(random_set[index], random_btag[index]));
      end else if ($urandom_range(99) < 10) begin
        // a key that no bucket holds
        void'(lookup(random_key[index] + 28'h0800000, random_set[index], random_btag[index], CHECK_VERSION));
      end else begin
        void'(lookup(random_key[index], random_set[index], random_btag[index], CHECK_VERSION));
      end
      if ($urandom_range(999) == 0)
        @(posedge clk);
    end
    wait_idle(100000);
    pop_percent = 100;
    send_percent = 100;
    latency_min = 20;
    latency_max = 60;
  endtask

  task automatic case_reset_in_traffic();
    $display("case: reset in mid-traffic");
    latency_min = 5;
    latency_max = 100;
    for (int n = 0; n < 40; n++)
      void'(lookup(random_key[n], random_set[n], random_btag[n], CHECK_VERSION));
    repeat (70) @(posedge clk);
    do_reset(16);
    // an access in the first cycle after reset
    tags[0] = lookup(random_key[5], random_set[5], random_btag[5], CHECK_VERSION);
    wait_idle();
    if (answer_status[tags[0]] != ST_HIT)
      fail("lookup after reset was not answered from the table");
  endtask

  initial begin
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    req_valid = 1'b0;
    req_op = 1'b0;
    req_key = '0;
    req_tag = '0;
    req_set = '0;
    req_btag = '0;
    rsp_credit = 1'b0;
    ar_credit = 1'b0;
    fill_valid = 1'b0;
    fill_walk = '0;
    fill_resp = '0;
    fill_data = '0;
    cfg_base = 42'h0a0_0000_0000;
    cfg_chain_limit = 3'd4;
    cfg_clear = 1'b0;
    for (int t = 0; t < 1024; t++)
      outstanding[t] = 1'b0;
    for (int w = 0; w < 32; w++)
      read_active[w] = 1'b0;

    @(posedge clk);
    do_reset(20);
    repeat (3) @(posedge clk);

    case_hits_and_misses();
    case_merges();
    case_held_set();
    case_chains();
    case_read_errors();
    case_invalidations();
    case_install_window();
    case_install_cleared();
    case_clear();
    case_rates();
    case_random(3000, 0);
    case_random(3000, 1);
    case_reset_in_traffic();
    case_random(1000, 1);

    $display("reads %0d, cycles %0d", total_reads, cycle);
    $display("TRACE %08h", trace);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
