-- Miss and invalidation protocol of one bank, as messages between the front end, the bank and the host

const
  KEYS: 4;
  SLOTS: 2;
  TAGS: 3;
  WALK_COUNT: 2;
  OWN_WAITERS: 1;
  KEYED_WAITERS: 2;
  MISS_QUEUE: 2;
  REQUEST_FIFO: 2;
  RESPONSE_PATH: 1;
  CHAIN_LIMIT: 1;
  LAST_VERSION: 2;
  HOST_CHANGES: 1;
  READ_ERRORS: 1;
  REPLAY_LIMIT: 6;

type
  Key: 0..KEYS-1;
  SlotIndex: 0..SLOTS-1;
  TagId: scalarset(TAGS);
  WalkId: scalarset(WALK_COUNT);
  SetIndex: 0..1;
  BucketTag: 0..1;
  Version: 0..LAST_VERSION;
  LinkCount: 0..CHAIN_LIMIT;

  -- P0 (set 0, tag 0) holds keys 0 and 1, P1 (set 0, tag 1) key 2, P2 (set 1, tag 0) key 3
  Address: enum { P0, P1, P2, OVERFLOW };

  Status: enum { HIT, NOT_FOUND, CHAIN_LIMITED, BUS_ERROR, DONE };
  Opcode: enum { LOOKUP, INVALIDATE_KEY };
  RequestState: enum { IDLE, OUTSTANDING, ANSWERED };
  ReadState: enum { NEEDS_READ, READ_OUTSTANDING, FINISHED };
  BusState: enum { BUS_IDLE, BUS_REQUESTED };

  Slot: record
    valid: boolean;
    key: Key;
    frame: Version;
  end;

  Bucket: record
    slot: array [SlotIndex] of Slot;
    link_valid: boolean;
    link: Address;
    poisoned: boolean;
  end;

  Request: record
    state: RequestState;
    op: Opcode;
    key: Key;
    version: Version;
  end;

  KeyedWaiter: record
    key: Key;
    tag: TagId;
  end;

  Walk: record
    busy: boolean;
    key: Key;
    address: Address;
    count: LinkCount;
    installing: boolean;
    holds_set: boolean;
    marked: boolean;
    read: ReadState;
    installed: boolean;
    status: Status;
    frame: Version;
    poisoned: boolean;
    own_count: 0..OWN_WAITERS+1;
    own: array [0..OWN_WAITERS] of TagId;
    keyed_count: 0..KEYED_WAITERS;
    keyed: array [0..KEYED_WAITERS-1] of KeyedWaiter;
  end;

  BusRead: record
    state: BusState;
    changes: 0..HOST_CHANGES;
  end;

  QueuedMiss: record
    key: Key;
    tag: TagId;
    retry: boolean;
  end;

var
  memory: array [Address] of Bucket;
  previous: array [Address] of Bucket;
  current: array [Key] of Version;
  floor: array [Key] of Version;
  host_changes: 0..HOST_CHANGES;
  read_errors: 0..READ_ERRORS;
  free_pending: boolean;
  free_version: Version;
  closing: boolean;
  replays: 0..REPLAY_LIMIT;

  request: array [TagId] of Request;
  fifo_count: 0..REQUEST_FIFO;
  fifo: array [0..REQUEST_FIFO-1] of TagId;
  response_count: 0..RESPONSE_PATH;
  response: array [0..RESPONSE_PATH-1] of TagId;

  valid: array [SetIndex] of boolean;
  cached_tag: array [SetIndex] of BucketTag;
  cached: array [SetIndex] of Bucket;

  walk: array [WalkId] of Walk;
  bus: array [WalkId] of BusRead;
  queue_count: 0..MISS_QUEUE;
  queue: array [0..MISS_QUEUE-1] of QueuedMiss;

-- key to bucket map
function primary(k: Key): Address;
begin
  if k <= 1 then return P0; elsif k = 2 then return P1; else return P2; endif;
end;

function set_of(a: Address): SetIndex;
begin
  if a = P2 then return 1; else return 0; endif;
end;

function tag_of(a: Address): BucketTag;
begin
  if a = P1 then return 1; else return 0; endif;
end;

function match_slot(b: Bucket; k: Key): 0..SLOTS;
begin
  for i: SlotIndex do
    if b.slot[i].valid & b.slot[i].key = k then return i; endif;
  endfor;
  return SLOTS;
end;

procedure empty_slot(var s: Slot);
begin
  s.valid := false;
  s.key := 0;
  s.frame := 0;
end;

-- response path
procedure respond(t: TagId; status: Status; frame: Version; poisoned: boolean);
var k: Key;
begin
  assert request[t].state = OUTSTANDING "response to a request that is not waiting";
  assert response_count < RESPONSE_PATH "response path overflow";
  k := request[t].key;
  if status = HIT then
    assert !poisoned "hit carries a frame from a freed bucket";
    assert frame >= floor[k] "hit carries an entry removed by an answered invalidation";
  endif;
  if status = DONE & floor[k] < request[t].version then
    floor[k] := request[t].version;
  endif;
  request[t].state := ANSWERED;
  response[response_count] := t;
  response_count := response_count + 1;
end;

procedure queue_event();
begin
  for i: 0..MISS_QUEUE-1 do
    if i < queue_count then queue[i].retry := true; endif;
  endfor;
end;

procedure enqueue_miss(k: Key; t: TagId);
begin
  assert queue_count < MISS_QUEUE "miss queue overflow";
  queue[queue_count].key := k;
  queue[queue_count].tag := t;
  queue[queue_count].retry := false;
  queue_count := queue_count + 1;
end;

procedure start_walk(w: WalkId; k: Key; t: TagId; a: Address; c: LinkCount; installing: boolean);
begin
  undefine walk[w];
  walk[w].busy := true;
  walk[w].key := k;
  walk[w].address := a;
  walk[w].count := c;
  walk[w].installing := installing;
  walk[w].holds_set := installing;
  walk[w].marked := false;
  walk[w].read := NEEDS_READ;
  walk[w].installed := false;
  walk[w].own_count := 1;
  walk[w].own[0] := t;
  walk[w].keyed_count := 0;
  replays := 0;
end;

-- a restarted walk that still holds its set waits for its new install before replaying keyed waiters
procedure restart(w: WalkId);
begin
  walk[w].address := primary(walk[w].key);
  walk[w].count := 0;
  walk[w].read := NEEDS_READ;
  walk[w].marked := false;
  walk[w].installed := false;
end;

-- a replay that keeps coming back with no walk started is a livelock
procedure count_replay();
begin
  if closing then
    assert replays < REPLAY_LIMIT "a request is replayed again and again with no walk started";
    replays := replays + 1;
  endif;
end;

-- a walk takes tag-only joiners only while it still has own-key responses to send
function open_walk(w: WalkId): boolean;
begin
  return walk[w].busy & (walk[w].read != FINISHED | walk[w].own_count > 0);
end;

-- keyed waiters hold a miss queue entry in reserve, so that their replay always has room
function keyed_total(): 0..WALK_COUNT*KEYED_WAITERS;
var n: 0..WALK_COUNT*KEYED_WAITERS;
begin
  n := 0;
  for w: WalkId do
    if walk[w].busy then n := n + walk[w].keyed_count; endif;
  endfor;
  return n;
end;

-- Miss decision, rules 1 to 5. Rule 2 takes a keyed waiter only until the holder's install, and a
-- later miss of the held bucket starts a walk that does not install.
procedure miss(k: Key; t: TagId; overflow: boolean; link: Address);
var s: SetIndex; b: BucketTag; done: boolean;
begin
  s := set_of(primary(k));
  b := tag_of(primary(k));
  done := false;
  cover "S1, a lookup meets a closed walk of its key"
    exists w: WalkId do walk[w].busy & walk[w].key = k & !open_walk(w) endexists;

  for w: WalkId do
    if !done & open_walk(w) & walk[w].key = k then
      done := true;
      if walk[w].own_count <= OWN_WAITERS then
        walk[w].own[walk[w].own_count] := t;
        walk[w].own_count := walk[w].own_count + 1;
      else
        enqueue_miss(k, t);
      endif;
    endif;
  endfor;
  if done then return; endif;

  if !overflow then
    for w: WalkId do
      if !done & walk[w].busy & walk[w].holds_set & set_of(primary(walk[w].key)) = s then
        done := true;
        if tag_of(primary(walk[w].key)) = b & !walk[w].installed then
          if walk[w].keyed_count < KEYED_WAITERS then
            walk[w].keyed[walk[w].keyed_count].key := k;
            walk[w].keyed[walk[w].keyed_count].tag := t;
            walk[w].keyed_count := walk[w].keyed_count + 1;
            cover "S2, a walk holds two other-key waiters" walk[w].keyed_count = KEYED_WAITERS;
          else
            enqueue_miss(k, t);
          endif;
        else
          done := false;
        endif;
      endif;
    endfor;
    if done then return; endif;
  endif;

  for w: WalkId do
    if !done & !walk[w].busy then
      done := true;
      if overflow then
        start_walk(w, k, t, link, 1, false);
      else
        cover "S2, a set held with a keyed waiter while another bucket of the set is walked"
          exists v: WalkId do walk[v].busy & walk[v].holds_set & walk[v].keyed_count > 0
                              & set_of(primary(walk[v].key)) = s endexists;
        cover "a miss on a held set after the install starts a walk that does not install"
          exists v: WalkId do walk[v].busy & walk[v].holds_set & walk[v].installed
                              & primary(walk[v].key) = primary(k) endexists;
        start_walk(w, k, t, primary(k),
                   0, !(exists v: WalkId do walk[v].busy & walk[v].holds_set & set_of(primary(walk[v].key)) = s endexists));
      endif;
    endif;
  endfor;
  if done then return; endif;

  enqueue_miss(k, t);
end;

-- compare stage
procedure compare(t: TagId);
var k: Key; s: SetIndex; b: BucketTag; m: 0..SLOTS;
begin
  k := request[t].key;
  s := set_of(primary(k));
  b := tag_of(primary(k));

  if request[t].op = INVALIDATE_KEY then
    cover "S4, a miss of key 0, whose entry is behind a link, is queued across an invalidation of its bucket"
      k <= 1 & exists i: 0..MISS_QUEUE-1 do i < queue_count & queue[i].key = 0 endexists;
    valid[s] := false;
    undefine cached_tag[s];
    undefine cached[s];
    for w: WalkId do
      if walk[w].busy & primary(walk[w].key) = primary(k) then
        if walk[w].read = FINISHED & walk[w].own_count > 0 then
          cover "S1, invalidation restarts a finished walk that still owes responses" true;
          restart(w);
          undefine walk[w].status;
          undefine walk[w].frame;
          undefine walk[w].poisoned;
        elsif walk[w].read = NEEDS_READ then
          cover "a mark restarts a walk before its read" walk[w].count > 0;
          restart(w);
        elsif walk[w].read = READ_OUTSTANDING then
          walk[w].marked := true;
        endif;
      endif;
    endfor;
    respond(t, DONE, 0, false);
    return;
  endif;

  if valid[s] & cached_tag[s] = b then
    m := match_slot(cached[s], k);
    cover "S3, key 0 passes an empty slot whose key field is 0"
      k = 0 & m = SLOTS & exists i: SlotIndex do !cached[s].slot[i].valid & cached[s].slot[i].key = 0 endexists;
    if cached[s].poisoned then
      respond(t, HIT, 0, true);
    elsif m < SLOTS then
      respond(t, HIT, cached[s].slot[m].frame, false);
    elsif !cached[s].link_valid then
      respond(t, NOT_FOUND, 0, false);
    elsif CHAIN_LIMIT = 0 then
      respond(t, CHAIN_LIMITED, 0, false);
    else
      miss(k, t, true, cached[s].link);
    endif;
  else
    miss(k, t, false, P0);
  endif;
end;

procedure free_if_done(w: WalkId);
begin
  if walk[w].read = FINISHED & walk[w].own_count = 0 & walk[w].keyed_count = 0 then
    undefine walk[w];
    walk[w].busy := false;
    queue_event();
  endif;
end;

procedure release_if_done(w: WalkId);
begin
  if walk[w].installed & walk[w].keyed_count = 0 then
    walk[w].holds_set := false;
  endif;
end;

startstate
begin
  for a: Address do
    for i: SlotIndex do empty_slot(memory[a].slot[i]); endfor;
    memory[a].link_valid := false;
    memory[a].link := P0;
    memory[a].poisoned := false;
  endfor;

  -- P0 has an empty slot 0 whose key field is key 0, and key 0 lives in the overflow bucket
  memory[P0].slot[1].valid := true;
  memory[P0].slot[1].key := 1;
  memory[P0].link_valid := true;
  memory[P0].link := OVERFLOW;
  memory[OVERFLOW].slot[0].valid := true;
  memory[OVERFLOW].slot[0].key := 0;
  memory[OVERFLOW].link_valid := true;
  memory[OVERFLOW].link := P0;
  memory[P1].slot[0].valid := true;
  memory[P1].slot[0].key := 2;
  if KEYS > 3 then
    memory[P2].slot[0].valid := true;
    memory[P2].slot[0].key := KEYS - 1;
  endif;

  undefine previous;
  for k: Key do current[k] := 0; floor[k] := 0; endfor;
  host_changes := 0;
  read_errors := 0;
  free_pending := false;
  free_version := 0;
  closing := false;
  replays := 0;

  for t: TagId do
    request[t].state := IDLE;
    undefine request[t].op;
    undefine request[t].key;
    undefine request[t].version;
  endfor;
  fifo_count := 0;
  undefine fifo;
  response_count := 0;
  undefine response;

  for s: SetIndex do valid[s] := false; endfor;
  undefine cached_tag;
  undefine cached;

  for w: WalkId do
    undefine walk[w];
    walk[w].busy := false;
    undefine bus[w];
    bus[w].state := BUS_IDLE;
  endfor;
  queue_count := 0;
  undefine queue;
end;

-- front end sends a packet
ruleset t: TagId; op: Opcode; k: Key do
  rule "send packet"
    !closing & request[t].state = IDLE & fifo_count < REQUEST_FIFO
  ==>
  begin
    request[t].state := OUTSTANDING;
    request[t].op := op;
    request[t].key := k;
    if op = INVALIDATE_KEY then
      request[t].version := current[k];
    else
      undefine request[t].version;
    endif;
    fifo[fifo_count] := t;
    fifo_count := fifo_count + 1;
  end;
endruleset;

-- INVALIDATE_ALL and FENCE after a drain
rule "invalidate all after drain"
  !closing & forall u: TagId do request[u].state = IDLE endforall
==>
  begin
    for s: SetIndex do valid[s] := false; endfor;
    undefine cached_tag;
    undefine cached;
    for k: Key do floor[k] := current[k]; endfor;
    if free_pending & current[0] >= free_version then
      memory[OVERFLOW].poisoned := true;
      free_pending := false;
    endif;
  end;

rule "fence after drain"
  !closing & forall u: TagId do request[u].state = IDLE endforall
==>
begin
end;

-- front end takes a response
rule "response leaves"
  response_count > 0
==>
var t: TagId;
begin
  t := response[0];
  for i: 0..RESPONSE_PATH-1 do
    if i + 1 < response_count then response[i] := response[i + 1]; endif;
  endfor;
  response_count := response_count - 1;
  undefine response[response_count];

  if request[t].op = INVALIDATE_KEY & request[t].key = 0 & free_pending
     & request[t].version >= free_version then
    cover "the host frees the overflow bucket after the DONE" true;
    memory[OVERFLOW].poisoned := true;
    free_pending := false;
  endif;
  request[t].state := IDLE;
  undefine request[t].op;
  undefine request[t].key;
  undefine request[t].version;
end;

-- new request into the compare stage
rule "new request"
  fifo_count > 0 & queue_count + keyed_total() < MISS_QUEUE & response_count < RESPONSE_PATH
==>
var t: TagId;
begin
  t := fifo[0];
  for i: 0..REQUEST_FIFO-1 do
    if i + 1 < fifo_count then fifo[i] := fifo[i + 1]; endif;
  endfor;
  fifo_count := fifo_count - 1;
  undefine fifo[fifo_count];
  compare(t);
end;

-- keyed waiter replay
ruleset w: WalkId do
  rule "replay keyed waiter"
    walk[w].busy & walk[w].installed & walk[w].keyed_count > 0 & response_count < RESPONSE_PATH
  ==>
  var k: Key; t: TagId;
  begin
    k := walk[w].keyed[0].key;
    t := walk[w].keyed[0].tag;
    for i: 0..KEYED_WAITERS-1 do
      if i + 1 < walk[w].keyed_count then walk[w].keyed[i] := walk[w].keyed[i + 1]; endif;
    endfor;
    walk[w].keyed_count := walk[w].keyed_count - 1;
    undefine walk[w].keyed[walk[w].keyed_count];
    release_if_done(w);
    queue_event();
    free_if_done(w);
    count_replay();
    compare(t);
  end;
endruleset;

-- miss queue head replay
rule "replay queued miss"
  queue_count > 0 & queue[0].retry & response_count < RESPONSE_PATH
==>
var t: TagId;
begin
  t := queue[0].tag;
  for i: 0..MISS_QUEUE-1 do
    if i + 1 < queue_count then queue[i] := queue[i + 1]; endif;
  endfor;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
  count_replay();
  compare(t);
end;

-- walk issues its read
ruleset w: WalkId do
  rule "issue read"
    walk[w].busy & walk[w].read = NEEDS_READ & bus[w].state = BUS_IDLE
  ==>
  begin
    walk[w].read := READ_OUTSTANDING;
    bus[w].state := BUS_REQUESTED;
    bus[w].changes := host_changes;
  end;
endruleset;

-- The host returns the bucket, or an error. A read issued before a host change may return the
-- bucket as it was before that change.
ruleset w: WalkId; failed: boolean; early: boolean do
  rule "fill"
    bus[w].state = BUS_REQUESTED & (!failed | read_errors < READ_ERRORS)
    & (!early | (!failed & bus[w].changes < host_changes))
  ==>
  var m: 0..SLOTS; beat: Bucket; s: SetIndex;
  begin
    assert walk[w].busy & walk[w].read = READ_OUTSTANDING "fill for a walk that has no read outstanding";
    if failed then
      read_errors := read_errors + 1;
    elsif early then
      beat := previous[walk[w].address];
    else
      beat := memory[walk[w].address];
    endif;
    bus[w].state := BUS_IDLE;
    undefine bus[w].changes;
    s := set_of(primary(walk[w].key));

    if walk[w].marked then
      cover "a marked walk discards a link fill" walk[w].count > 0;
      restart(w);
      return;
    endif;

    walk[w].read := FINISHED;
    if failed then
      cover "S5, read error on a walk with keyed waiters" walk[w].keyed_count > 0;
      walk[w].status := BUS_ERROR;
      walk[w].frame := 0;
      walk[w].poisoned := false;
      if walk[w].count = 0 & walk[w].holds_set then
        walk[w].installed := true;
        release_if_done(w);
      endif;
      return;
    endif;

    cover "S6, a restarted walk that gave up its set skips the install"
      walk[w].count = 0 & walk[w].installing & !walk[w].holds_set;
    if walk[w].count = 0 & walk[w].installing & walk[w].holds_set then
      assert forall v: WalkId do
        (v != w & walk[v].busy & set_of(primary(walk[v].key)) = s) -> walk[v].keyed_count = 0
      endforall "install over a bucket whose keyed waiters have not replayed";
      valid[s] := true;
      cached_tag[s] := tag_of(primary(walk[w].key));
      cached[s] := beat;
      walk[w].installed := true;
      release_if_done(w);
    endif;

    m := match_slot(beat, walk[w].key);
    walk[w].poisoned := beat.poisoned;
    if beat.poisoned then
      walk[w].status := HIT;
      walk[w].frame := 0;
    elsif m < SLOTS then
      walk[w].status := HIT;
      walk[w].frame := beat.slot[m].frame;
    elsif !beat.link_valid then
      walk[w].status := NOT_FOUND;
      walk[w].frame := 0;
    elsif walk[w].count < CHAIN_LIMIT then
      walk[w].count := walk[w].count + 1;
      walk[w].address := beat.link;
      walk[w].read := NEEDS_READ;
    else
      walk[w].status := CHAIN_LIMITED;
      walk[w].frame := 0;
    endif;
  end;
endruleset;

-- walk answers its own key, one response at a time
ruleset w: WalkId do
  rule "walk response"
    walk[w].busy & walk[w].read = FINISHED & walk[w].own_count > 0 & response_count < RESPONSE_PATH
  ==>
  var t: TagId;
  begin
    assert !walk[w].marked "outcome of a marked walk sent without a restart";
    t := walk[w].own[0];
    for i: 0..OWN_WAITERS-1 do
      if i + 1 < walk[w].own_count then walk[w].own[i] := walk[w].own[i + 1]; endif;
    endfor;
    walk[w].own_count := walk[w].own_count - 1;
    undefine walk[w].own[walk[w].own_count];
    respond(t, walk[w].status, walk[w].frame, walk[w].poisoned);
    queue_event();
    free_if_done(w);
  end;
endruleset;

-- host changes the table
ruleset k: Key do
  rule "host changes entry"
    !closing & host_changes < HOST_CHANGES & current[k] < LAST_VERSION & !free_pending
    & exists a: Address do match_slot(memory[a], k) < SLOTS endexists
  ==>
  begin
    previous := memory;
    current[k] := current[k] + 1;
    for a: Address do
      if match_slot(memory[a], k) < SLOTS then
        memory[a].slot[match_slot(memory[a], k)].frame := current[k];
      endif;
    endfor;
    host_changes := host_changes + 1;
  end;
endruleset;

-- key 0 moves into its primary bucket and the overflow bucket is unlinked, to be freed after the DONE
rule "host moves key 0 and unlinks the overflow bucket"
  !closing & host_changes < HOST_CHANGES & current[0] < LAST_VERSION & !free_pending
  & memory[P0].link_valid & !memory[P0].slot[0].valid & match_slot(memory[OVERFLOW], 0) < SLOTS
==>
begin
  previous := memory;
  current[0] := current[0] + 1;
  empty_slot(memory[OVERFLOW].slot[match_slot(memory[OVERFLOW], 0)]);
  memory[P0].slot[0].valid := true;
  memory[P0].slot[0].key := 0;
  memory[P0].slot[0].frame := current[0];
  memory[P0].link_valid := false;
  memory[P0].link := P0;
  free_pending := true;
  free_version := current[0];
  host_changes := host_changes + 1;
end;

invariant "at most one installing walk per set"
  forall v: WalkId do forall w: WalkId do
    (v != w & walk[v].busy & walk[w].busy & walk[v].holds_set & walk[w].holds_set)
    -> set_of(primary(walk[v].key)) != set_of(primary(walk[w].key))
  endforall endforall;

-- From a closing point on, nothing new is sent and nothing in the table changes. A request that is
-- still waiting then leaves only transitions that change nothing, which the deadlock check reports.
rule "stop sending"
  !closing & exists t: TagId do request[t].state != IDLE endexists
==>
begin
  closing := true;
end;

assume "closing ends once every request is answered"
  !(closing & forall t: TagId do request[t].state = IDLE endforall);
