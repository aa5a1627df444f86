// Smoke test of the top level's own units, run with the real banks
module top_smoke_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import ctx_pkg::*;

  localparam int WATCHDOG_EDGES = 400000;
  localparam int HIT_LATENCY = 9;
  localparam logic [41:0] ERROR_PAGE = 42'h3_0000_0077;

  // clock and ports
  logic                        clk = 1'b0;
  logic                        rst_n = 1'b0;
  logic                        scan_en = 1'b0;
  logic [SCAN_W-1:0]           scan_in = '0;
  logic [SCAN_W-1:0]           scan_out;
  logic                        lk_req_valid = 1'b0;
  logic                        lk_req_ready;
  logic [OP_W-1:0]             lk_req_op = '0;
  logic [KEY_W-1:0]            lk_req_key = '0;
  logic [TAG_W-1:0]            lk_req_tag = '0;
  logic                        lk_rsp_valid;
  logic                        lk_rsp_ready = 1'b1;
  logic [TAG_W-1:0]            lk_rsp_tag;
  logic [STATUS_W-1:0]         lk_rsp_status;
  logic [FRAME_W-1:0]          lk_rsp_frame;
  logic [FLAGS_W-1:0]          lk_rsp_flags;
  logic                        m_axi_arvalid;
  logic                        m_axi_arready = 1'b0;
  logic [47:0]                 m_axi_araddr;
  logic [7:0]                  m_axi_arid;
  logic                        m_axi_rvalid = 1'b0;
  logic                        m_axi_rready;
  logic [BEAT_W-1:0]           m_axi_rdata = '0;
  logic [7:0]                  m_axi_rid = '0;
  logic [1:0]                  m_axi_rresp = '0;
  logic                        m_axi_rlast = 1'b1;

  always #0.5 clk = !clk;

  thermal_ctx dut (.*);

  int unsigned edges = 0;
  int          errors = 0;

  always @(posedge clk) edges <= edges + 1;

  function automatic void fail(input string message);
    errors++;
    $display("FAIL at edge %0d: %s", edges, message);
  endfunction

  // reference hash and configuration
  logic [41:0] base = '0;
  logic [4:0]  size = 5'd3;
  logic [27:0] seed = '0;
  logic [2:0]  limit = 3'd4;

  function automatic logic [23:0] bucket_of(input logic [27:0] key);
    logic [27:0] m;
    logic [27:0] h;
    m = key + seed;
    h = m ^ {m[22:0], m[27:23]} ^ {m[14:0], m[27:15]};
    return h[23:0] & 24'((25'd1 << size) - 1);
  endfunction

  // host memory
  logic [BEAT_W-1:0] memory [logic [41:0]];

  // A read of a missing key would add it, so look before reading.
  function automatic logic [BEAT_W-1:0] beat_at(input logic [41:0] page);
    if (memory.exists(page)) begin
      return memory[page];
    end
    return '0;
  endfunction

  function automatic void put_slot(input logic [41:0] page, input int slot, input logic [27:0] key,
                                   input logic [51:0] frame, input logic [7:0] flags);
    logic [BEAT_W-1:0] beat;
    beat = beat_at(page);
    beat[112*slot +: 28] = key;
    beat[112*slot + 28 +: 8] = flags;
    beat[112*slot + 36 +: 52] = frame;
    beat[112*slot + 88] = 1'b1;
    memory[page] = beat;
  endfunction

  function automatic void put_link(input logic [41:0] page, input logic [41:0] next);
    logic [BEAT_W-1:0] beat;
    beat = beat_at(page);
    beat[448] = 1'b1;
    beat[454 +: 42] = next;
    memory[page] = beat;
  endfunction

  // expected answer of a lookup, from memory as it stands
  typedef struct {
    logic [2:0]  status;
    logic [51:0] frame;
    logic [7:0]  flags;
    logic [3:0]  op;
    logic [27:0] key;
    int unsigned accepted;
    int unsigned order;
  } expect_t;

  function automatic expect_t expect_lookup(input logic [27:0] key);
    expect_t result;
    logic [41:0] page;
    logic [BEAT_W-1:0] beat;
    result = '{status: ST_NOT_FOUND, frame: '0, flags: '0, op: OP_LOOKUP, key: key, accepted: 0, order: 0};
    page = base + 42'(bucket_of(key));
    for (int reads = 0; reads < 8; reads++) begin
      if (page == ERROR_PAGE) begin
        result.status = ST_BUS_ERROR;
        return result;
      end
      beat = beat_at(page);
      for (int slot = 0; slot < 4; slot++) begin
        if (beat[112*slot + 88] && beat[112*slot +: 28] == key) begin
          result.status = ST_HIT;
          result.flags = beat[112*slot + 28 +: 8];
          result.frame = beat[112*slot + 36 +: 52];
          return result;
        end
      end
      if (!beat[448]) begin
        return result;
      end
      if (reads >= int'(limit)) begin
        result.status = ST_CHAIN_LIMIT;
        return result;
      end
      page = beat[454 +: 42];
    end
    return result;
  endfunction

  // packets in flight, by tag
  expect_t     pending [int];
  int unsigned order_count = 0;
  int unsigned next_tag = 0;
  int unsigned last_latency = 0;
  int unsigned last_accepted = 0;
  int unsigned answered = 0;

  function automatic expect_t expect_packet(input logic [3:0] op, input logic [27:0] key);
    expect_t result;
    result = '{status: ST_DONE, frame: '0, flags: '0, op: op, key: key, accepted: 0, order: 0};
    case (op)
      OP_LOOKUP: result = expect_lookup(key);
      OP_SET_SIZE: if (key[4:0] < 3 || key[4:0] > 24) result.status = ST_BAD_OP;
      OP_SET_CHAIN_LIMIT: if (key[2:0] > 4) result.status = ST_BAD_OP;
      OP_INVALIDATE_KEY, OP_SET_BASE_LO, OP_SET_BASE_HI, OP_SET_SEED, OP_INVALIDATE_ALL, OP_FENCE: ;
      default: result.status = ST_BAD_OP;
    endcase
    result.op = op;
    result.key = key;
    return result;
  endfunction

  function automatic bit drains(input logic [3:0] op);
    return op != OP_LOOKUP && op != OP_INVALIDATE_KEY && op <= OP_FENCE;
  endfunction

  // The bench's configuration follows each packet as it is taken, which is
  // right because a drain orders it against every other packet.
  function automatic void apply_config(input logic [3:0] op, input logic [27:0] key);
    case (op)
      OP_SET_BASE_LO: base[27:0] = key;
      OP_SET_BASE_HI: base[41:28] = key[13:0];
      OP_SET_SIZE: if (key[4:0] >= 3 && key[4:0] <= 24) size = key[4:0];
      OP_SET_SEED: seed = key;
      OP_SET_CHAIN_LIMIT: if (key[2:0] <= 4) limit = key[2:0];
      default: ;
    endcase
  endfunction

  // Sequences drive and sample in mid-cycle, so that nothing they do can
  // race the edge. The monitors below sample at the edge.
  task automatic step();
    @(posedge clk);
    #0.2;
  endtask

  task automatic send(input logic [3:0] op, input logic [27:0] key);
    expect_t expected;
    bit taken;
    while (pending.exists(int'(next_tag % 1024))) next_tag++;
    expected = expect_packet(op, key);
    lk_req_valid = 1'b1;
    lk_req_op = op;
    lk_req_key = key;
    lk_req_tag = TAG_W'(next_tag);
    forever begin
      taken = lk_req_ready && rst_n;
      step();
      if (taken) break;
    end
    expected.accepted = edges - 1;
    last_accepted = edges - 1;
    expected.order = order_count++;
    pending[int'(next_tag % 1024)] = expected;
    apply_config(op, key);
    next_tag++;
    lk_req_valid = 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) step();
  endtask

  task automatic wait_answers();
    int unsigned start;
    start = edges;
    while (pending.size() != 0) begin
      step();
      if (edges - start > 20000) begin
        fail($sformatf("%0d packets never answered", pending.size()));
        pending.delete();
      end
    end
  endtask

  // response monitor
  logic        rsp_held = 1'b0;
  logic [72:0] rsp_last;
  int          ready_percent = 100;

  always @(posedge clk) begin
    if (rst_n && lk_rsp_valid && lk_rsp_ready) begin
      if (!pending.exists(int'(lk_rsp_tag))) begin
        fail($sformatf("response with tag %0d that has no packet", lk_rsp_tag));
      end else begin
        expect_t expected;
        expected = pending[int'(lk_rsp_tag)];
        if (lk_rsp_status != expected.status || lk_rsp_frame != expected.frame || lk_rsp_flags != expected.flags) begin
          fail($sformatf("tag %0d op %0d key %h: got status %0d frame %h flags %h, expected %0d %h %h",
                         lk_rsp_tag, expected.op, expected.key, lk_rsp_status, lk_rsp_frame, lk_rsp_flags,
                         expected.status, expected.frame, expected.flags));
        end
        if (drains(expected.op)) begin
          foreach (pending[tag]) begin
            if (pending[tag].order < expected.order) begin
              fail($sformatf("drain tag %0d answered before earlier tag %0d", lk_rsp_tag, tag));
            end
          end
        end
        last_latency = edges - expected.accepted;
        answered++;
        pending.delete(int'(lk_rsp_tag));
      end
    end
    if (rst_n && rsp_held && (!lk_rsp_valid || {lk_rsp_tag, lk_rsp_status, lk_rsp_frame, lk_rsp_flags} != rsp_last)) begin
      fail("response changed before it was taken");
    end
    rsp_held <= lk_rsp_valid && !lk_rsp_ready;
    rsp_last <= {lk_rsp_tag, lk_rsp_status, lk_rsp_frame, lk_rsp_flags};
    lk_rsp_ready <= $urandom_range(99) < ready_percent;
  end

  // ready must stay low while a drain waits for earlier packets
  always @(posedge clk) begin
    if (rst_n && lk_req_ready) begin
      foreach (pending[tag]) begin
        if (drains(pending[tag].op)) begin
          foreach (pending[other]) begin
            if (pending[other].order < pending[tag].order && edges > pending[tag].accepted + 1) begin
              fail($sformatf("lk_req_ready high while drain tag %0d waits for tag %0d", tag, other));
            end
          end
        end
      end
    end
  end

  // steering: every bank request matches the reference hash
  int unsigned reached [int];

  always @(posedge clk) begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (rst_n && dut.req_valid[bank]) begin
        int tag;
        logic [23:0] bucket;
        tag = int'(dut.req_tag[bank]);
        if (!pending.exists(tag)) begin
          fail($sformatf("bank %0d got tag %0d that is not in flight", bank, tag));
        end else begin
          bucket = bucket_of(pending[tag].key);
          if (dut.req_key[bank] != pending[tag].key || dut.req_op[bank] != (pending[tag].op == OP_INVALIDATE_KEY)
              || int'(bucket[2:0]) != bank || dut.req_set[bank] != bucket[10:3] || dut.req_btag[bank] != bucket[23:11]) begin
            fail($sformatf("tag %0d key %h steered to bank %0d set %h btag %h, expected bank %0d set %h btag %h",
                           tag, dut.req_key[bank], bank, dut.req_set[bank], dut.req_btag[bank],
                           bucket[2:0], bucket[10:3], bucket[23:11]));
          end
          reached[tag] = edges;
        end
      end
    end
  end

  // AXI target and read checks
  typedef struct {
    logic [7:0]  id;
    logic [41:0] page;
    int unsigned due;
  } read_t;

  read_t       reads [$];
  logic [47:0] bank_reads [NUM_BANKS][$];
  int          arready_percent = 70;
  int          round_trip = 40;
  logic        ar_held = 1'b0;
  logic [55:0] ar_last;
  logic        fill_due = 1'b0;
  logic [7:0]  fill_id;
  logic        fill_resp;
  logic [BEAT_W-1:0] fill_beat;
  int unsigned ar_count = 0;
  int unsigned beat_count = 0;

  always @(posedge clk) begin
    // read requests leaving each bank
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (rst_n && dut.ar_valid[bank]) begin
        bank_reads[bank].push_back({dut.ar_walk[bank], 1'b0, dut.ar_addr[bank]});
      end
    end

    // AR handshake
    if (rst_n && m_axi_arvalid && m_axi_arready) begin
      int bank;
      logic [47:0] issued;
      bank = int'(m_axi_arid[7:5]);
      ar_count++;
      if (m_axi_araddr[5:0] != 6'd0) fail("unaligned araddr");
      foreach (reads[index]) begin
        if (reads[index].id == m_axi_arid) fail($sformatf("id %h read twice", m_axi_arid));
      end
      if (bank_reads[bank].size() == 0) begin
        fail($sformatf("AR for bank %0d that the bank never issued", bank));
      end else begin
        issued = bank_reads[bank].pop_front();
        if (issued[47:43] != m_axi_arid[4:0] || issued[41:0] != m_axi_araddr[47:6]) begin
          fail($sformatf("AR id %h addr %h, bank issued walk %h page %h", m_axi_arid, m_axi_araddr,
                         issued[47:43], issued[41:0]));
        end
      end
      reads.push_back('{id: m_axi_arid, page: m_axi_araddr[47:6], due: edges + round_trip + $urandom_range(round_trip)});
    end
    if (rst_n && ar_held && (!m_axi_arvalid || {m_axi_arid, m_axi_araddr} != ar_last)) begin
      fail("AR changed before it was taken");
    end
    ar_held <= m_axi_arvalid && !m_axi_arready;
    ar_last <= {m_axi_arid, m_axi_araddr};
    m_axi_arready <= $urandom_range(99) < arready_percent;

    // fill bus, one edge after each beat
    if (rst_n && fill_due) begin
      if (dut.fill_valid != NUM_BANKS'(1) << fill_id[7:5] || dut.fill_walk != fill_id[4:0]
          || dut.fill_resp != fill_resp || dut.fill_data != fill_beat) begin
        fail($sformatf("fill for id %h decoded as valid %b walk %h", fill_id, dut.fill_valid, dut.fill_walk));
      end
    end else if (rst_n && dut.fill_valid != '0) begin
      fail("fill_valid without a beat");
    end
    fill_due <= rst_n && m_axi_rvalid && m_axi_rready;
    fill_id <= m_axi_rid;
    fill_resp <= m_axi_rresp[1] | m_axi_rresp[0];
    fill_beat <= m_axi_rdata;
    if (rst_n && m_axi_rvalid && !m_axi_rready) fail("beat refused");

    // R beats, due reads in random order
    m_axi_rvalid <= 1'b0;
    if (!rst_n) begin
      reads.delete();
      for (int bank = 0; bank < NUM_BANKS; bank++) bank_reads[bank].delete();
    end else if (reads.size() != 0) begin
      int pick;
      pick = $urandom_range(reads.size() - 1);
      if (reads[pick].due <= edges) begin
        m_axi_rvalid <= 1'b1;
        m_axi_rid <= reads[pick].id;
        m_axi_rdata <= beat_at(reads[pick].page);
        m_axi_rresp <= reads[pick].page == ERROR_PAGE ? 2'd2 : 2'($urandom_range(1));
        beat_count++;
        reads.delete(pick);
      end
    end
  end

  // reset checks
  int unsigned low_edges = 0;
  int unsigned high_edges = 0;
  int unsigned ready_delay = 0;

  always @(posedge clk) begin
    low_edges <= rst_n ? 0 : low_edges + 1;
    high_edges <= rst_n ? high_edges + 1 : 0;
    if (low_edges >= 1 && {lk_req_ready, lk_rsp_valid, m_axi_arvalid, m_axi_rready, lk_rsp_tag, lk_rsp_status,
                           lk_rsp_frame, lk_rsp_flags, m_axi_araddr, m_axi_arid} !== '0) begin
      fail("output not 0 in reset");
    end
    if (rst_n && high_edges >= 1 && $isunknown({lk_req_ready, lk_rsp_valid, m_axi_arvalid, m_axi_rready})) begin
      fail("handshake output unknown out of reset");
    end
    if (rst_n && high_edges >= 1 && !m_axi_rready) fail("m_axi_rready low out of reset");
    if (rst_n && high_edges >= 1 && lk_req_ready && ready_delay == 0) ready_delay = high_edges;
    if (rst_n && high_edges == 9 && ready_delay == 0) fail("lk_req_ready did not rise within 8 cycles of reset");
    if (scan_out !== '0) fail("scan_out not tied low");
  end

  task automatic reset_block(input int cycles);
    rst_n = 1'b0;
    idle(cycles);
    pending.delete();
    reached.delete();
    base = '0;
    size = 5'd3;
    seed = '0;
    limit = 3'd4;
    ready_delay = 0;
    rst_n = 1'b1;
  endtask

  // table contents for the current configuration
  logic [27:0] keys [$];

  task automatic build_table(input int count);
    memory.delete();
    keys.delete();
    for (int index = 0; index < count; index++) begin
      logic [27:0] key;
      logic [41:0] page;
      int slot;
      key = 28'($urandom);
      page = base + 42'(bucket_of(key));
      keys.push_back(key);
      case (index % 8)
        0, 1, 2, 3: begin
          slot = $urandom_range(3);
          put_slot(page, slot, key, {20'(index), 32'($urandom)}, 8'($urandom));
        end
        4: begin
          put_link(page, 42'h2_0000_0000 + 42'(index));
          put_slot(42'h2_0000_0000 + 42'(index), 1, key, 52'($urandom), 8'($urandom));
        end
        5: put_link(page, page);
        6: put_link(page, ERROR_PAGE);
        default: ;
      endcase
    end
  endtask

  // cfg_clear pulses
  int unsigned clears = 0;

  always @(posedge clk) begin
    if (rst_n && dut.cfg_clear) clears++;
  end

  int unsigned checkpoint;
  bit          sender_done;

  initial begin
    int seed_arg;
    if ($value$plusargs("seed=%d", seed_arg)) void'($urandom(seed_arg));

    // reset, then a lookup offered in the first cycle after it
    idle(20);
    rst_n = 1'b1;
    send(OP_LOOKUP, 28'd0);
    if (ready_delay == 0 || ready_delay > 8) fail($sformatf("lk_req_ready rose %0d edges after reset", ready_delay));
    wait_answers();
    if (ar_count != 1) fail($sformatf("first lookup after reset made %0d reads", ar_count));

    // configuration writes, with out-of-range values refused
    checkpoint = clears;
    send(OP_SET_BASE_LO, 28'h0AB_CDEF);
    send(OP_SET_BASE_HI, 28'hFFF_C123);
    send(OP_SET_SIZE, 28'd25);
    send(OP_SET_SIZE, 28'd2);
    send(OP_SET_SIZE, 28'd24);
    send(OP_SET_SEED, 28'h123_4567);
    send(OP_SET_CHAIN_LIMIT, 28'd5);
    send(OP_SET_CHAIN_LIMIT, 28'd2);
    send(OP_INVALIDATE_ALL, 28'h5A5_A5A5);
    send(OP_FENCE, 28'd0);
    wait_answers();
    if (dut.cfg_base != 42'h0123_0AB_CDEF) fail($sformatf("cfg_base %h", dut.cfg_base));
    if (dut.cfg_chain_limit != 3'd2) fail($sformatf("cfg_chain_limit %0d", dut.cfg_chain_limit));
    if (clears - checkpoint != 5) fail($sformatf("%0d clear pulses for 5 clearing packets", clears - checkpoint));

    // worked hash vector: key 00ABCDE, seed 1234567, size 24 is bank 3, set 17, btag 14DD
    send(OP_LOOKUP, 28'h00A_BCDE);
    idle(6);
    if (bucket_of(28'h00A_BCDE) != 24'hA6E8BB) fail("reference hash disagrees with the worked vector");
    wait_answers();

    // A hit on an idle block is answered at the ninth edge after the one that
    // took it, and its request reaches the bank at the third.
    send(OP_SET_SIZE, 28'd12);
    send(OP_SET_CHAIN_LIMIT, 28'd4);
    build_table(64);
    send(OP_INVALIDATE_ALL, 28'd0);
    wait_answers();
    send(OP_LOOKUP, keys[0]);
    wait_answers();
    idle(20);
    send(OP_LOOKUP, keys[0]);
    checkpoint = last_accepted;
    wait_answers();
    if (last_latency != HIT_LATENCY) fail($sformatf("hit latency %0d cycles", last_latency));
    if (!reached.exists(int'((next_tag - 1) % 1024)) || reached[int'((next_tag - 1) % 1024)] != checkpoint + 3) begin
      fail("request did not reach its bank 3 edges after it was taken");
    end
    $display("hit latency %0d cycles", last_latency);

    // BAD_OP overtakes slow misses, no drain
    round_trip = 200;
    send(OP_INVALIDATE_ALL, 28'd0);
    for (int index = 0; index < 8; index++) send(OP_LOOKUP, keys[index]);
    send(4'd9, 28'd0);
    send(4'd15, 28'd0);
    idle(30);
    if (pending.size() != 8) fail($sformatf("BAD_OP waited behind misses, %0d in flight", pending.size()));
    wait_answers();
    round_trip = 40;

    // FENCE behind misses
    for (int index = 0; index < 16; index++) send(OP_LOOKUP, keys[index]);
    send(OP_FENCE, 28'd0);
    send(OP_LOOKUP, keys[16]);
    wait_answers();

    // held responses fill the queues and stall the port, then all drain
    for (int index = 0; index < 8; index++) send(OP_LOOKUP, keys[index]);
    wait_answers();
    ready_percent = 0;
    sender_done = 1'b0;
    fork
      begin
        for (int index = 0; index < 120; index++) send(OP_LOOKUP, keys[index % 4]);
        sender_done = 1'b1;
      end
    join_none
    idle(300);
    if (lk_req_ready) fail("port still taking packets with responses held");
    checkpoint = pending.size();
    ready_percent = 100;
    wait (sender_done);
    wait_answers();
    $display("port stalled with %0d packets in flight", checkpoint);

    // random traffic
    ready_percent = 80;
    for (int index = 0; index < 2000; index++) begin
      int choice;
      choice = $urandom_range(99);
      if (choice < 80) send(OP_LOOKUP, keys[$urandom_range(keys.size() - 1)]);
      else if (choice < 88) send(OP_INVALIDATE_KEY, keys[$urandom_range(keys.size() - 1)]);
      else if (choice < 92) send(4'(9 + $urandom_range(6)), 28'($urandom));
      else if (choice < 95) send(OP_FENCE, 28'd0);
      else if (choice < 97) send(OP_SET_CHAIN_LIMIT, 28'($urandom_range(5)));
      else if (choice < 98) send(OP_INVALIDATE_ALL, 28'd0);
      else if (choice < 99) send(OP_SET_SIZE, 28'd12);
      else idle($urandom_range(20));
    end
    wait_answers();

    // reset in mid-traffic, then a lookup in the first cycle after it
    fork
      for (int index = 0; index < 200; index++) send(OP_LOOKUP, keys[$urandom_range(keys.size() - 1)]);
    join_none
    idle(150);
    reset_block(16);
    disable fork;
    lk_req_valid = 1'b0;
    send(OP_LOOKUP, 28'd0);
    wait_answers();

    // reset with all four handshake outputs high
    ready_percent = 0;
    arready_percent = 0;
    send(OP_LOOKUP, 28'd1);
    send(4'd12, 28'd0);
    idle(12);
    if (!lk_req_ready || !lk_rsp_valid || !m_axi_arvalid || !m_axi_rready) begin
      fail("handshake outputs not all high before reset");
    end
    reset_block(16);
    ready_percent = 100;
    arready_percent = 70;
    send(OP_LOOKUP, 28'd0);
    wait_answers();

    idle(50);
    $display("%0d answers, %0d reads, %0d beats", answered, ar_count, beat_count);
    if (errors != 0) $fatal(1, "TOP SMOKE FAIL with %0d errors", errors);
    $display("TOP SMOKE PASS");
    $finish;
  end

  initial begin
    wait (edges == WATCHDOG_EDGES);
    $fatal(1, "TOP SMOKE FAIL: watchdog after %0d edges", edges);
  end

endmodule
