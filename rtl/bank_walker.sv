// A walk reads one key's chain from its primary bucket, one AXI read at a time,
// compares every beat against its key and keeps the outcome until the
// originator and its tag waiters have been answered. A walk that holds its set
// installs the primary beat, then replays its keyed waiters through the lookup
// pipeline. Misses that can neither join nor start a walk wait in the miss
// queue. An invalidation marks every walk of its bucket, which then reads the
// chain again from the primary bucket.
module bank_walker
  import ctx_pkg::*;
#(
  parameter int WALKS = 14
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic [ADDR_W-1:0]    base,
  input  logic [2:0]           chain_limit,
  input  logic [BANK_W-1:0]    bank_id,

  // invalidation at the compare stage
  input  logic                 inv_valid,
  input  logic [SET_W-1:0]     inv_set,
  input  logic [BTAG_W-1:0]    inv_btag,

  // misses from the decision stage
  input  logic                 decide_miss,
  input  logic                 decide_primary,
  input  logic [KEY_W-1:0]     decide_key,
  input  logic [TAG_W-1:0]     decide_tag,
  input  logic [SET_W-1:0]     decide_set,
  input  logic [BTAG_W-1:0]    decide_btag,
  input  logic [ADDR_W-1:0]    decide_link,

  // fills
  input  logic                 fill_pending,
  input  logic [WALK_ID_W-1:0] fill_walk,
  input  logic                 fill_error,
  input  logic [BEAT_W-1:0]    fill_data,
  output logic                 install,
  output logic [SET_W-1:0]     install_set,
  output logic [BTAG_W-1:0]    install_btag,

  // replays into the lookup pipeline
  output logic                 replay_valid,
  output logic [KEY_W-1:0]     replay_key,
  output logic [TAG_W-1:0]     replay_tag,
  output logic [SET_W-1:0]     replay_set,
  output logic [BTAG_W-1:0]    replay_btag,
  input  logic                 replay_take,

  // admission of new requests
  input  logic [1:0]           inflight,
  output logic                 missq_admit_ok,

  // outcomes towards the response path
  input  logic                 walk_push_ok,
  output logic                 walk_push,
  output logic [TAG_W-1:0]     walk_tag,
  output logic [STATUS_W-1:0]  walk_status,
  output logic [FRAME_W-1:0]   walk_frame,
  output logic [FLAGS_W-1:0]   walk_flags,
  output logic                 outcome_waiting,

  // read requests
  input  logic                 read_credit_ok,
  output logic                 read_issue,
  output logic                 read_valid,
  output logic [WALK_ID_W-1:0] read_walk,
  output logic [ADDR_W-1:0]    read_addr,

  output logic                 busy
);

  localparam int TAG_SLOTS = BANK_TAG_WAITERS + 1;
  localparam int KEYED_SLOTS = BANK_KEYED_WAITERS;
  localparam int QUEUE_DEPTH = BANK_MISS_QUEUE;
  localparam int QUEUE_PTR_W = 3;
  localparam int SLOTS = 4;

  // read state of a walk
  localparam logic [1:0] NEED = 2'd0;
  localparam logic [1:0] WAIT = 2'd1;
  localparam logic [1:0] DONE = 2'd2;

  function automatic logic [WALKS-1:0] lowest_walk(input logic [WALKS-1:0] bits);
    logic [WALKS-1:0] result;
    logic             seen;
    seen = 1'b0;
    for (int i = 0; i < WALKS; i++) begin
      result[i] = bits[i] & ~seen;
      seen = seen | bits[i];
    end
    return result;
  endfunction

  function automatic logic [TAG_SLOTS-1:0] lowest_tag(input logic [TAG_SLOTS-1:0] bits);
    logic [TAG_SLOTS-1:0] result;
    logic                 seen;
    seen = 1'b0;
    for (int i = 0; i < TAG_SLOTS; i++) begin
      result[i] = bits[i] & ~seen;
      seen = seen | bits[i];
    end
    return result;
  endfunction

  function automatic logic [KEYED_SLOTS-1:0] lowest_keyed(input logic [KEYED_SLOTS-1:0] bits);
    logic [KEYED_SLOTS-1:0] result;
    logic                   seen;
    seen = 1'b0;
    for (int i = 0; i < KEYED_SLOTS; i++) begin
      result[i] = bits[i] & ~seen;
      seen = seen | bits[i];
    end
    return result;
  endfunction

  function automatic logic [WALK_ID_W-1:0] walk_index(input logic [WALKS-1:0] one_hot);
    logic [WALK_ID_W-1:0] result;
    result = '0;
    for (int i = 0; i < WALKS; i++)
      if (one_hot[i])
        result = result | WALK_ID_W'(i);
    return result;
  endfunction

  // walk entries
  logic [WALKS-1:0]       busy_q;
  logic [KEY_W-1:0]       key_q         [WALKS];
  logic [SET_W-1:0]       set_q         [WALKS];
  logic [BTAG_W-1:0]      btag_q        [WALKS];
  logic [1:0]             state_q       [WALKS];
  logic [2:0]             count_q       [WALKS];
  logic [FRAME_W-1:0]     data_q        [WALKS];
  logic [FLAGS_W-1:0]     flags_q       [WALKS];
  logic [1:0]             status_q      [WALKS];
  logic [WALKS-1:0]       holds_q;
  logic [WALKS-1:0]       marked_q;
  logic [WALKS-1:0]       ready_q;
  logic [TAG_SLOTS-1:0]   tag_valid_q   [WALKS];
  logic [TAG_W-1:0]       tag_q         [WALKS][TAG_SLOTS];
  logic [KEYED_SLOTS-1:0] keyed_valid_q [WALKS];
  logic [KEY_W-1:0]       keyed_key_q   [WALKS][KEYED_SLOTS];
  logic [TAG_W-1:0]       keyed_tag_q   [WALKS][KEYED_SLOTS];

  logic [WALKS-1:0]       busy_d;
  logic [1:0]             state_d       [WALKS];
  logic [2:0]             count_d       [WALKS];
  logic [WALKS-1:0]       holds_d;
  logic [WALKS-1:0]       marked_d;
  logic [WALKS-1:0]       ready_d;
  logic [TAG_SLOTS-1:0]   tag_valid_d   [WALKS];
  logic [KEYED_SLOTS-1:0] keyed_valid_d [WALKS];

  // per-walk views
  logic [WALKS-1:0]       open_walk;
  logic [WALKS-1:0]       key_match;
  logic [WALKS-1:0]       held;
  logic [WALKS-1:0]       joinable;
  logic [WALKS-1:0]       tag_room;
  logic [WALKS-1:0]       keyed_room;
  logic [TAG_SLOTS-1:0]   free_tag      [WALKS];
  logic [KEYED_SLOTS-1:0] free_keyed    [WALKS];
  logic [TAG_SLOTS-1:0]   send_slot     [WALKS];
  logic [KEYED_SLOTS-1:0] replay_slot   [WALKS];
  logic [WALKS-1:0]       mark_now;
  logic [WALKS-1:0]       sendable;
  logic [WALKS-1:0]       wants_read;
  logic [WALKS-1:0]       keyed_ready;
  logic [KEYED_SLOTS-1:0] staged        [WALKS];
  logic [WALKS-1:0]       just_installed;

  always_comb begin
    for (int w = 0; w < WALKS; w++) begin
      open_walk[w] = busy_q[w] & ((state_q[w] != DONE) | (tag_valid_q[w] != '0));
      key_match[w] = open_walk[w] & (key_q[w] == decide_key) & (set_q[w] == decide_set) & (btag_q[w] == decide_btag);
      held[w] = busy_q[w] & holds_q[w] & (set_q[w] == decide_set);
      joinable[w] = held[w] & (btag_q[w] == decide_btag) & (~ready_q[w] | just_installed[w]);
      free_tag[w] = lowest_tag(~tag_valid_q[w] & ~TAG_SLOTS'(1));
      tag_room[w] = (free_tag[w] != '0);
      free_keyed[w] = lowest_keyed(~keyed_valid_q[w]);
      keyed_room[w] = (free_keyed[w] != '0);
      send_slot[w] = lowest_tag(tag_valid_q[w]);
      replay_slot[w] = lowest_keyed(keyed_valid_q[w] & ~staged[w]);
      mark_now[w] = inv_valid & busy_q[w] & (set_q[w] == inv_set) & (btag_q[w] == inv_btag);
      sendable[w] = busy_q[w] & (state_q[w] == DONE) & (tag_valid_q[w] != '0);
      wants_read[w] = busy_q[w] & (state_q[w] == NEED);
      keyed_ready[w] = ready_q[w] & ((keyed_valid_q[w] & ~staged[w]) != '0);
    end
  end

  // miss decision, first rule that applies
  //
  // Rule 2 takes a holder until its install, and in the cycle after it for a
  // miss that compared just before the install. Later misses of the bucket
  // only follow an invalidation, and joining then would send keyed waiters
  // back and forth between the replay and the holder, so they start their own
  // non-installing walk instead.
  logic             any_match;
  logic             any_joinable;
  logic             rule_tag;
  logic             rule_keyed;
  logic             rule_walk;
  logic             join_tag;
  logic             join_keyed;
  logic             alloc;
  logic             to_queue;
  logic             alloc_holds;
  logic             alloc_from_link;
  logic [WALKS-1:0] join_tag_here;
  logic [WALKS-1:0] join_keyed_here;
  logic [WALKS-1:0] alloc_here;
  logic [WALKS-1:0] first_free;

  assign any_match = (key_match != '0);
  assign any_joinable = (joinable != '0);
  assign rule_tag = decide_miss & any_match;
  assign rule_keyed = decide_miss & ~any_match & decide_primary & any_joinable;
  assign rule_walk = decide_miss & ~any_match & ~(decide_primary & any_joinable);
  assign join_tag = rule_tag & ((key_match & tag_room) != '0);
  assign join_keyed = rule_keyed & ((joinable & keyed_room) != '0);
  assign alloc = rule_walk & (busy_q != '1);
  assign to_queue = decide_miss & ~join_tag & ~join_keyed & ~alloc;

  assign first_free = lowest_walk(~busy_q);
  assign join_tag_here = join_tag ? key_match : '0;
  assign join_keyed_here = join_keyed ? joinable : '0;
  assign alloc_here = alloc ? first_free : '0;

  // A walk started beside an invalidation of its own bucket must not trust
  // the link that the compare stage saw, so it starts from the primary bucket.
  assign alloc_holds = decide_primary & (held == '0);
  assign alloc_from_link = ~decide_primary & ~(inv_valid & (inv_set == decide_set) & (inv_btag == decide_btag));

  // fill beat against its walk
  logic [WALKS-1:0]    fill_select;
  logic [WALKS-1:0]    fill_here;
  logic [KEY_W-1:0]    fill_key;
  logic [SET_W-1:0]    fill_set;
  logic [BTAG_W-1:0]   fill_btag;
  logic [2:0]          fill_count;
  logic                fill_holds;
  logic                fill_marked;
  logic [SLOTS-1:0]    fill_slot_hit;
  logic                fill_hit;
  logic [FRAME_W-1:0]  fill_frame;
  logic [FLAGS_W-1:0]  fill_flags;
  logic                fill_link_valid;
  logic                fill_follow;
  logic [1:0]          fill_status;

  always_comb begin
    fill_key = '0;
    fill_set = '0;
    fill_btag = '0;
    fill_count = '0;
    fill_holds = 1'b0;
    fill_marked = 1'b0;
    for (int w = 0; w < WALKS; w++) begin
      fill_select[w] = fill_pending & (fill_walk == WALK_ID_W'(w));
      fill_here[w] = fill_select[w] & busy_q[w] & (state_q[w] == WAIT);
      if (fill_select[w]) begin
        fill_key = fill_key | key_q[w];
        fill_set = fill_set | set_q[w];
        fill_btag = fill_btag | btag_q[w];
        fill_count = fill_count | count_q[w];
        fill_holds = fill_holds | holds_q[w];
        fill_marked = fill_marked | marked_q[w] | mark_now[w];
      end
    end
  end

  for (genvar i = 0; i < SLOTS; i++) begin : gen_fill_compare
    assign fill_slot_hit[i] = fill_data[SLOT_W * i + SLOT_VALID_BIT] & (fill_data[SLOT_W * i +: KEY_W] == fill_key);
  end

  always_comb begin
    fill_frame = fill_data[SLOT_W * (SLOTS - 1) + SLOT_FRAME_LSB +: FRAME_W];
    fill_flags = fill_data[SLOT_W * (SLOTS - 1) + SLOT_FLAGS_LSB +: FLAGS_W];
    for (int i = SLOTS - 2; i >= 0; i--) begin
      if (fill_slot_hit[i]) begin
        fill_frame = fill_data[SLOT_W * i + SLOT_FRAME_LSB +: FRAME_W];
        fill_flags = fill_data[SLOT_W * i + SLOT_FLAGS_LSB +: FLAGS_W];
      end
    end
  end

  assign fill_hit = (fill_slot_hit != '0);
  assign fill_link_valid = fill_data[LINK_VALID_BIT];
  assign fill_follow = ~fill_error & ~fill_hit & fill_link_valid & (fill_count < chain_limit);

  always_comb begin
    if (fill_error)
      fill_status = ST_BUS_ERROR[1:0];
    else if (fill_hit)
      fill_status = ST_HIT[1:0];
    else if (!fill_link_valid)
      fill_status = ST_NOT_FOUND[1:0];
    else
      fill_status = ST_CHAIN_LIMIT[1:0];
  end

  // the primary beat of a walk that holds its set goes into the SRAMs
  assign install = (fill_here != '0) & ~fill_marked & ~fill_error & fill_holds & (fill_count == 3'd0);
  assign install_set = fill_set;
  assign install_btag = fill_btag;

  logic                 installed_q;
  logic [WALK_ID_W-1:0] installed_walk_q;

  always_ff @(posedge clk) begin
    installed_q <= ~reset & install;
    if (install)
      installed_walk_q <= fill_walk;
  end

  always_comb
    for (int w = 0; w < WALKS; w++)
      just_installed[w] = installed_q & (installed_walk_q == WALK_ID_W'(w));

  // outcomes, one response per cycle
  logic [WALKS-1:0] send_grant;
  logic [WALKS-1:0] send_here;

  bank_arbiter #(.N(WALKS)) u_send_arbiter (
    .clk    (clk),
    .reset  (reset),
    .request(sendable),
    .advance(walk_push),
    .grant  (send_grant)
  );

  assign walk_push = (sendable != '0) & walk_push_ok;
  assign send_here = walk_push_ok ? send_grant : '0;
  assign outcome_waiting = (sendable != '0) & ~walk_push;

  always_comb begin
    walk_tag = '0;
    walk_status = '0;
    walk_frame = '0;
    walk_flags = '0;
    for (int w = 0; w < WALKS; w++) begin
      if (send_grant[w]) begin
        for (int s = 0; s < TAG_SLOTS; s++)
          if (send_slot[w][s])
            walk_tag = walk_tag | tag_q[w][s];
        walk_status = walk_status | STATUS_W'(status_q[w]);
        walk_frame = walk_frame | data_q[w];
        walk_flags = walk_flags | flags_q[w];
      end
    end
  end

  // read requests, address formed one cycle after the choice
  logic [WALKS-1:0]     read_grant;
  logic [WALKS-1:0]     issue_here;
  logic                 read_stage_valid_q;
  logic [WALK_ID_W-1:0] read_stage_walk_q;
  logic                 read_stage_primary_q;
  logic [ADDR_W-1:0]    read_stage_operand_q;
  logic                 read_primary;
  logic [ADDR_W-1:0]    read_operand;

  bank_arbiter #(.N(WALKS)) u_read_arbiter (
    .clk    (clk),
    .reset  (reset),
    .request(wants_read),
    .advance(read_issue),
    .grant  (read_grant)
  );

  assign read_issue = (wants_read != '0) & read_credit_ok;
  assign issue_here = read_credit_ok ? read_grant : '0;

  always_comb begin
    read_primary = 1'b0;
    read_operand = '0;
    for (int w = 0; w < WALKS; w++) begin
      if (read_grant[w]) begin
        read_primary = read_primary | (count_q[w] == 3'd0);
        if (count_q[w] == 3'd0)
          read_operand = read_operand | ADDR_W'({btag_q[w], set_q[w], bank_id});
        else
          read_operand = read_operand | data_q[w][ADDR_W-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    read_stage_valid_q <= ~reset & read_issue;
    if (read_issue) begin
      read_stage_walk_q <= walk_index(read_grant);
      read_stage_primary_q <= read_primary;
      read_stage_operand_q <= read_operand;
    end
  end

  assign read_valid = read_stage_valid_q;
  assign read_walk = read_stage_walk_q;
  assign read_addr = (read_stage_primary_q ? base : '0) + read_stage_operand_q;

  // miss queue
  logic [KEY_W-1:0]       queue_key_q  [QUEUE_DEPTH];
  logic [TAG_W-1:0]       queue_tag_q  [QUEUE_DEPTH];
  logic [SET_W-1:0]       queue_set_q  [QUEUE_DEPTH];
  logic [BTAG_W-1:0]      queue_btag_q [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] armed_q;
  logic [QUEUE_PTR_W-1:0] queue_head_q;
  logic [QUEUE_PTR_W-1:0] queue_tail_q;
  logic [QUEUE_PTR_W:0]   queue_count_q;

  // replay stage
  logic                 stage_valid_q;
  logic [KEY_W-1:0]     stage_key_q;
  logic [TAG_W-1:0]     stage_tag_q;
  logic [SET_W-1:0]     stage_set_q;
  logic [BTAG_W-1:0]    stage_btag_q;
  logic                 stage_keyed_q;
  logic [WALK_ID_W-1:0] stage_walk_q;
  logic [KEYED_SLOTS-1:0] stage_slot_q;

  logic [WALKS-1:0]     keyed_grant;
  logic                 load_keyed;
  logic                 load_queue;
  logic [WALKS-1:0]     replay_here;
  logic [KEY_W-1:0]     keyed_key;
  logic [TAG_W-1:0]     keyed_tag;
  logic [SET_W-1:0]     keyed_set;
  logic [BTAG_W-1:0]    keyed_btag;
  logic [WALKS-1:0]     free_now;
  logic                 event_freed;

  bank_arbiter #(.N(WALKS)) u_replay_arbiter (
    .clk    (clk),
    .reset  (reset),
    .request(keyed_ready),
    .advance(load_keyed),
    .grant  (keyed_grant)
  );

  assign load_keyed = ~stage_valid_q & (keyed_ready != '0);
  assign load_queue = ~stage_valid_q & (keyed_ready == '0) & (queue_count_q != '0) & armed_q[queue_head_q];
  // A keyed waiter keeps its slot, and its walk the set, until its replay
  // takes the SRAM port.
  always_comb
    for (int w = 0; w < WALKS; w++) begin
      staged[w] = (stage_valid_q && stage_keyed_q && stage_walk_q == WALK_ID_W'(w)) ? stage_slot_q : '0;
      replay_here[w] = replay_take & stage_keyed_q & (stage_walk_q == WALK_ID_W'(w));
    end

  always_comb begin
    keyed_key = '0;
    keyed_tag = '0;
    keyed_set = '0;
    keyed_btag = '0;
    for (int w = 0; w < WALKS; w++) begin
      if (keyed_grant[w]) begin
        for (int j = 0; j < KEYED_SLOTS; j++) begin
          if (replay_slot[w][j]) begin
            keyed_key = keyed_key | keyed_key_q[w][j];
            keyed_tag = keyed_tag | keyed_tag_q[w][j];
          end
        end
        keyed_set = keyed_set | set_q[w];
        keyed_btag = keyed_btag | btag_q[w];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_valid_q <= ~reset & ((stage_valid_q & ~replay_take) | load_keyed | load_queue);
    if (load_keyed || load_queue)
      stage_keyed_q <= load_keyed;
    if (load_keyed) begin
      stage_key_q <= keyed_key;
      stage_tag_q <= keyed_tag;
      stage_set_q <= keyed_set;
      stage_btag_q <= keyed_btag;
      stage_walk_q <= walk_index(keyed_grant);
      for (int w = 0; w < WALKS; w++)
        if (keyed_grant[w])
          stage_slot_q <= replay_slot[w];
    end else if (load_queue) begin
      stage_key_q <= queue_key_q[queue_head_q];
      stage_tag_q <= queue_tag_q[queue_head_q];
      stage_set_q <= queue_set_q[queue_head_q];
      stage_btag_q <= queue_btag_q[queue_head_q];
    end
  end

  assign replay_valid = stage_valid_q;
  assign replay_key = stage_key_q;
  assign replay_tag = stage_tag_q;
  assign replay_set = stage_set_q;
  assign replay_btag = stage_btag_q;

  // The head retries once a walk or a waiter slot has been freed since it was
  // queued or last tried. Freed slots are seen in the cycle they free, so an
  // entry queued in that same cycle is armed at once.
  assign event_freed = (free_now != '0) | walk_push | (replay_take & stage_keyed_q);

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head_q <= '0;
      queue_tail_q <= '0;
      queue_count_q <= '0;
      armed_q <= '0;
    end else begin
      if (load_queue)
        queue_head_q <= queue_head_q + 1'b1;
      if (to_queue)
        queue_tail_q <= queue_tail_q + 1'b1;
      queue_count_q <= queue_count_q + (QUEUE_PTR_W + 1)'(to_queue) - (QUEUE_PTR_W + 1)'(load_queue);
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (to_queue && queue_tail_q == QUEUE_PTR_W'(i))
          armed_q[i] <= event_freed;
        else
          armed_q[i] <= armed_q[i] | event_freed;
      end
    end
  end

  // The tail entry is free whenever a miss is decided, so it is written then
  // and counted only if the miss goes to the queue.
  always_ff @(posedge clk) begin
    if (decide_miss) begin
      queue_key_q[queue_tail_q] <= decide_key;
      queue_tag_q[queue_tail_q] <= decide_tag;
      queue_set_q[queue_tail_q] <= decide_set;
      queue_btag_q[queue_tail_q] <= decide_btag;
    end
  end

  // Each miss held outside the pipeline, queued or as a keyed waiter, keeps a
  // miss queue entry. A keyed waiter's replay therefore always finds room.
  logic [QUEUE_PTR_W:0] held_q;

  assign missq_admit_ok = ((QUEUE_PTR_W + 2)'(held_q) + (QUEUE_PTR_W + 2)'(inflight)) < (QUEUE_PTR_W + 2)'(QUEUE_DEPTH);

  always_ff @(posedge clk) begin
    if (reset)
      held_q <= '0;
    else
      held_q <= held_q + (QUEUE_PTR_W + 1)'(to_queue | join_keyed) - (QUEUE_PTR_W + 1)'(replay_take);
  end

  // walk state
  always_comb begin
    for (int w = 0; w < WALKS; w++) begin
      free_now[w] = busy_q[w] & (state_q[w] == DONE) & (tag_valid_q[w] == '0) & (keyed_valid_q[w] == '0)
                    & ~join_tag_here[w] & ~join_keyed_here[w];

      busy_d[w] = busy_q[w];
      state_d[w] = state_q[w];
      count_d[w] = count_q[w];
      holds_d[w] = holds_q[w];
      marked_d[w] = marked_q[w];
      ready_d[w] = ready_q[w];
      tag_valid_d[w] = tag_valid_q[w];
      keyed_valid_d[w] = keyed_valid_q[w];

      if (issue_here[w])
        state_d[w] = WAIT;

      if (send_here[w])
        tag_valid_d[w] = tag_valid_d[w] & ~send_slot[w];
      if (join_tag_here[w])
        tag_valid_d[w] = tag_valid_d[w] | free_tag[w];

      if (replay_here[w])
        keyed_valid_d[w] = keyed_valid_d[w] & ~stage_slot_q;
      if (join_keyed_here[w])
        keyed_valid_d[w] = keyed_valid_d[w] | free_keyed[w];

      // A finished walk restarts only while an own-key request still waits on
      // it. Once all are answered it takes no tag waiters and is left alone.
      if (mark_now[w]) begin
        if (state_q[w] == NEED) begin
          if (issue_here[w]) begin
            marked_d[w] = 1'b1;
          end else begin
            count_d[w] = 3'd0;
            ready_d[w] = 1'b0;
          end
        end else if (state_q[w] == WAIT) begin
          marked_d[w] = 1'b1;
        end else if (tag_valid_d[w] != '0) begin
          state_d[w] = NEED;
          count_d[w] = 3'd0;
          ready_d[w] = 1'b0;
        end
      end

      // the mark wins over a fill in the same cycle
      if (fill_here[w]) begin
        if (fill_marked) begin
          state_d[w] = NEED;
          count_d[w] = 3'd0;
          marked_d[w] = 1'b0;
          ready_d[w] = 1'b0;
        end else if (fill_follow) begin
          state_d[w] = NEED;
          count_d[w] = count_q[w] + 3'd1;
        end else begin
          state_d[w] = DONE;
        end
        if (!fill_marked && count_q[w] == 3'd0 && holds_q[w])
          ready_d[w] = 1'b1;
      end

      // a keyed waiter that joins in this cycle keeps the set held
      if (ready_q[w] && keyed_valid_q[w] == '0 && !join_keyed_here[w])
        holds_d[w] = 1'b0;

      if (free_now[w])
        busy_d[w] = 1'b0;

      if (alloc_here[w]) begin
        busy_d[w] = 1'b1;
        state_d[w] = NEED;
        count_d[w] = alloc_from_link ? 3'd1 : 3'd0;
        holds_d[w] = alloc_holds;
        marked_d[w] = 1'b0;
        ready_d[w] = 1'b0;
        tag_valid_d[w] = TAG_SLOTS'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < WALKS; w++) begin
      if (reset) begin
        busy_q[w] <= 1'b0;
        state_q[w] <= DONE;
        holds_q[w] <= 1'b0;
        marked_q[w] <= 1'b0;
        ready_q[w] <= 1'b0;
        tag_valid_q[w] <= '0;
        keyed_valid_q[w] <= '0;
      end else begin
        busy_q[w] <= busy_d[w];
        state_q[w] <= state_d[w];
        holds_q[w] <= holds_d[w];
        marked_q[w] <= marked_d[w];
        ready_q[w] <= ready_d[w];
        tag_valid_q[w] <= tag_valid_d[w];
        keyed_valid_q[w] <= keyed_valid_d[w];
      end
      count_q[w] <= count_d[w];
    end
  end

  // Walk fields are written ahead of the decision into slots that are free
  // anyway, and a beat's result is written even when a mark throws it away,
  // so their enables stay short. Only the valid bits wait for the decision.
  logic [FRAME_W-1:0] fill_value;

  assign fill_value = fill_follow ? FRAME_W'(fill_data[LINK_ADDR_LSB +: ADDR_W]) : (fill_hit & ~fill_error) ? fill_frame : '0;

  always_ff @(posedge clk) begin
    for (int w = 0; w < WALKS; w++) begin
      if (decide_miss && first_free[w]) begin
        key_q[w] <= decide_key;
        set_q[w] <= decide_set;
        btag_q[w] <= decide_btag;
        data_q[w] <= FRAME_W'(decide_link);
      end else if (fill_here[w]) begin
        data_q[w] <= fill_value;
        flags_q[w] <= (fill_hit & ~fill_error) ? fill_flags : '0;
        status_q[w] <= fill_status;
      end
      for (int s = 0; s < TAG_SLOTS; s++)
        if (decide_miss && ((key_match[w] && free_tag[w][s]) || (first_free[w] && s == 0)))
          tag_q[w][s] <= decide_tag;
      for (int j = 0; j < KEYED_SLOTS; j++)
        if (decide_miss && joinable[w] && free_keyed[w][j]) begin
          keyed_key_q[w][j] <= decide_key;
          keyed_tag_q[w][j] <= decide_tag;
        end
    end
  end

  assign busy = (busy_q != '0) | (queue_count_q != '0) | stage_valid_q | read_stage_valid_q;

endmodule
