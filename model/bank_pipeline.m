-- Bank pipeline, one rule firing per clock cycle

const
  KEYS: 3;
  SLOTS: 2;
  TAGS: 3;
  WALK_COUNT: 2;
  OWN_WAITERS: 1;
  KEYED_WAITERS: 2;
  MISS_QUEUE: 2;
  REQUEST_FIFO: 1;
  RESPONSE_PATH: 3;
  CHAIN_LIMIT: 1;
  LAST_VERSION: 1;
  HOST_CHANGES: 1;
  READ_ERRORS: 0;
  REPLAY_LIMIT: 6;

type
  Key: 0..KEYS-1;
  SlotIndex: 0..SLOTS-1;
  TagId: scalarset(TAGS);
  WalkId: 0..WALK_COUNT-1;
  WalkOrNone: 0..WALK_COUNT;
  BucketTag: 0..1;
  Version: 0..LAST_VERSION;
  LinkCount: 0..CHAIN_LIMIT;

  -- one set: P0 (tag 0) holds keys 0 and 1, P1 (tag 1) key 2, key 0 lives in the overflow bucket
  Address: enum { P0, P1, OVERFLOW };

  Status: enum { HIT, NOT_FOUND, CHAIN_LIMITED, BUS_ERROR, DONE };
  Opcode: enum { LOOKUP, INVALIDATE_KEY };
  Outcome: enum { ANSWER, PRIMARY_MISS, OVERFLOW_MISS };
  Lookup: enum { NOT_READ, TAG_MISS, FOUND, ABSENT, LINKED };
  RequestState: enum { IDLE, OUTSTANDING, ANSWERED };
  ReadState: enum { NEEDS_READ, READ_OUTSTANDING, FINISHED };

  Slot: record
    valid: boolean;
    key: Key;
    frame: Version;
  end;

  Bucket: record
    slot: array [SlotIndex] of Slot;
    link_valid: boolean;
    link: Address;
  end;

  Request: record
    state: RequestState;
    op: Opcode;
    key: Key;
    version: Version;
  end;

  -- Compare stage. The SRAM words read in the cycle before are kept as what they hold for the
  -- request's key, which is all that the compare uses.
  Stage: record
    valid: boolean;
    tag: TagId;
    looked: Lookup;
    frame: Version;
    link: Address;
  end;

  -- decision stage
  Decision: record
    valid: boolean;
    tag: TagId;
    outcome: Outcome;
    status: Status;
    frame: Version;
    link: Address;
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
    own_count: 0..OWN_WAITERS+1;
    own: array [0..OWN_WAITERS] of TagId;
    keyed_count: 0..KEYED_WAITERS;
    keyed: array [0..KEYED_WAITERS-1] of KeyedWaiter;
  end;

  Bus: record
    requested: boolean;
    address: Address;
    changes: 0..HOST_CHANGES;
  end;

  Fill: record
    valid: boolean;
    walk: WalkId;
    failed: boolean;
    beat: Bucket;
  end;

  QueuedMiss: record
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
  closing: boolean;
  replays: 0..REPLAY_LIMIT;

  request: array [TagId] of Request;
  fifo_count: 0..REQUEST_FIFO;
  fifo: array [0..REQUEST_FIFO-1] of TagId;
  response_count: 0..RESPONSE_PATH;
  response: array [0..RESPONSE_PATH-1] of TagId;

  stage: Stage;
  decision: Decision;
  set_valid: boolean;
  tag_word: BucketTag;
  data: Bucket;
  fill: Fill;
  installed_walk: WalkOrNone;
  bus: array [WalkId] of Bus;

  walk: array [WalkId] of Walk;
  queue_count: 0..MISS_QUEUE;
  queue: array [0..MISS_QUEUE-1] of QueuedMiss;

function primary(k: Key): Address;
begin
  if k <= 1 then return P0; else return P1; endif;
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

-- a walk takes tag-only joiners only while it still has own-key responses to send
function open_walk(w: Walk): boolean;
begin
  return w.busy & (w.read != FINISHED | w.own_count > 0);
end;

-- response path
procedure respond(t: TagId; status: Status; frame: Version);
var k: Key;
begin
  assert request[t].state = OUTSTANDING "response to a request that is not waiting";
  assert response_count < RESPONSE_PATH "response path overflow";
  k := request[t].key;
  if status = HIT then
    assert frame >= floor[k] "hit carries an entry removed by an answered invalidation";
  endif;
  if status = DONE & floor[k] < request[t].version then
    floor[k] := request[t].version;
  endif;
  request[t].state := ANSWERED;
  response[response_count] := t;
  response_count := response_count + 1;
end;

procedure enqueue_miss(t: TagId);
begin
  assert queue_count < MISS_QUEUE "miss queue overflow";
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
  walk[w].marked := false;
  walk[w].address := primary(walk[w].key);
  walk[w].count := 0;
  walk[w].read := NEEDS_READ;
  walk[w].installed := false;
  undefine walk[w].status;
  undefine walk[w].frame;
end;

-- Rules 1 to 5, on the walk table as it was at the start of the cycle. Rule 2 takes a keyed waiter
-- only before the holder's install, or in the cycle after it for a miss compared beside the install.
procedure miss(old: array [WalkId] of Walk; recent: WalkOrNone; k: Key; t: TagId; overflow: boolean;
               link: Address; beside_invalidation: boolean);
var b: BucketTag; held: boolean;
begin
  b := tag_of(primary(k));

  for w: WalkId do
    if open_walk(old[w]) & old[w].key = k then
      if old[w].own_count <= OWN_WAITERS then
        walk[w].own[walk[w].own_count] := t;
        walk[w].own_count := walk[w].own_count + 1;
      else
        enqueue_miss(t);
      endif;
      return;
    endif;
  endfor;

  held := false;
  for w: WalkId do
    if old[w].busy & old[w].holds_set then held := true; endif;
  endfor;

  if !overflow then
    for w: WalkId do
      if old[w].busy & old[w].holds_set & tag_of(primary(old[w].key)) = b
         & (!old[w].installed | recent = w) then
        cover "a keyed waiter compared in the cycle of the install joins in the cycle after" old[w].installed;
        if old[w].keyed_count < KEYED_WAITERS then
          walk[w].keyed[walk[w].keyed_count].key := k;
          walk[w].keyed[walk[w].keyed_count].tag := t;
          walk[w].keyed_count := walk[w].keyed_count + 1;
          cover "S2, a walk holds two other-key waiters" walk[w].keyed_count = KEYED_WAITERS;
        else
          enqueue_miss(t);
        endif;
        return;
      endif;
    endfor;
  endif;

  for w: WalkId do
    if !old[w].busy then
      if !overflow then
        start_walk(w, k, t, primary(k), 0, !held);
      elsif beside_invalidation then
        cover "an overflow miss beside an invalidation of its bucket starts at the primary bucket" true;
        start_walk(w, k, t, primary(k), 0, false);
      else
        start_walk(w, k, t, link, 1, false);
      endif;
      return;
    endif;
  endfor;

  enqueue_miss(t);
end;

startstate
begin
  for a: Address do
    for i: SlotIndex do
      memory[a].slot[i].valid := false;
      memory[a].slot[i].key := 0;
      memory[a].slot[i].frame := 0;
    endfor;
    memory[a].link_valid := false;
    memory[a].link := P0;
  endfor;

  -- slot 0 of P0 is empty with a key field of 0
  memory[P0].slot[1].valid := true;
  memory[P0].slot[1].key := 1;
  memory[P0].link_valid := true;
  memory[P0].link := OVERFLOW;
  memory[OVERFLOW].slot[0].valid := true;
  memory[OVERFLOW].slot[0].key := 0;
  memory[P1].slot[0].valid := true;
  memory[P1].slot[0].key := 2;

  undefine previous;
  for k: Key do current[k] := 0; floor[k] := 0; endfor;
  host_changes := 0;
  read_errors := 0;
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

  undefine stage;
  stage.valid := false;
  undefine decision;
  decision.valid := false;
  set_valid := false;
  undefine tag_word;
  undefine data;
  undefine fill;
  fill.valid := false;
  installed_walk := WALK_COUNT;
  for w: WalkId do
    bus[w].requested := false;
    undefine bus[w].address;
    undefine bus[w].changes;
    undefine walk[w];
    walk[w].busy := false;
  endfor;
  queue_count := 0;
  undefine queue;
end;

-- host changes an entry in place, and the front end sends the INVALIDATE_KEY later
ruleset k: Key do
  rule "host changes entry"
    !closing & host_changes < HOST_CHANGES & current[k] < LAST_VERSION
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

-- One clock cycle. Arrival 0 is none, then come lookups of each key, then invalidations of each key,
-- each taking a free tag. Return 0 is none, then come a walk's bucket as it is now, the bucket as it
-- was before the last host change (for a read issued before it), and an error.
ruleset arrival: 0..2*KEYS; arriving: TagId; returned: 0..3*WALK_COUNT; drained: boolean do
  rule "cycle"
    (arrival = 0 | (!closing & request[arriving].state = IDLE))
    & (returned = 0
       | (returned <= WALK_COUNT & bus[returned - 1].requested)
       | (returned > WALK_COUNT & returned <= 2*WALK_COUNT & bus[returned - WALK_COUNT - 1].requested
          & bus[returned - WALK_COUNT - 1].changes < host_changes)
       | (returned > 2*WALK_COUNT & bus[returned - 2*WALK_COUNT - 1].requested & read_errors < READ_ERRORS))
    & (!drained | response_count > 0)
  ==>
  var
    old: array [WalkId] of Walk;
    old_valid: boolean;
    old_queue_count: 0..MISS_QUEUE;
    old_response_count: 0..RESPONSE_PATH;
    old_stage: Stage;
    old_decision: Decision;
    old_installed_walk: WalkOrNone;
    in_flight: 0..2;
    held_misses: 0..MISS_QUEUE+WALK_COUNT*KEYED_WAITERS;
    mark: array [WalkId] of boolean;
    issue: WalkOrNone;
    clearing: boolean;
    beside: boolean;
    pipe_push: boolean;
    k: Key;
    t: TagId;
    m: 0..SLOTS;
    f: WalkId;
    b: Bucket;
    sent: boolean;
    room: boolean;
    new_stage: Stage;
    new_decision: Decision;
    port_busy: boolean;
    event: boolean;
  begin
    event := false;
    for w: WalkId do old[w] := walk[w]; endfor;
    old_valid := set_valid;
    old_queue_count := queue_count;
    old_response_count := response_count;
    old_stage := stage;
    old_decision := decision;
    old_installed_walk := installed_walk;
    installed_walk := WALK_COUNT;
    in_flight := (old_stage.valid ? 1 : 0) + (old_decision.valid ? 1 : 0);
    held_misses := old_queue_count;
    for w: WalkId do
      if old[w].busy then held_misses := held_misses + old[w].keyed_count; endif;
    endfor;
    clearing := false;
    for w: WalkId do mark[w] := false; endfor;

    -- marks from an INVALIDATE_KEY at the compare stage
    if old_stage.valid & request[old_stage.tag].op = INVALIDATE_KEY then
      clearing := true;
      for w: WalkId do
        if old[w].busy & primary(old[w].key) = primary(request[old_stage.tag].key) then
          mark[w] := true;
        endif;
      endfor;
    endif;

    -- read request chosen from the walks that needed one at the start of the cycle
    issue := WALK_COUNT;
    for w: WalkId do
      if issue = WALK_COUNT & old[w].busy & old[w].read = NEEDS_READ then issue := w; endif;
    endfor;

    -- fill processing, one cycle after capture
    if fill.valid then
      f := fill.walk;
      assert old[f].busy & old[f].read = READ_OUTSTANDING "fill for a walk that has no read outstanding";
      if old[f].marked | mark[f] then
        cover "a mark and a fill of one walk in one cycle" mark[f];
        restart(f);
      elsif fill.failed then
        walk[f].read := FINISHED;
        undefine walk[f].address;
        undefine walk[f].count;
        walk[f].status := BUS_ERROR;
        walk[f].frame := 0;
        if old[f].count = 0 & old[f].holds_set then
          walk[f].installed := true;
        endif;
      else
        b := fill.beat;
        cover "S6, a restarted walk that gave up its set skips the install"
          old[f].count = 0 & old[f].installing & !old[f].holds_set;
        if old[f].count = 0 & old[f].holds_set then
          assert forall v: WalkId do
            (v != f & old[v].busy) -> old[v].keyed_count = 0
          endforall "install over a bucket whose keyed waiters have not replayed";
          data := b;
          tag_word := tag_of(primary(old[f].key));
          cover "a valid clear and a valid set in one cycle" clearing;
          if !clearing then set_valid := true; endif;
          walk[f].installed := true;
          installed_walk := f;
        endif;
        m := match_slot(b, old[f].key);
        walk[f].read := FINISHED;
        undefine walk[f].address;
        undefine walk[f].count;
        if m < SLOTS then
          walk[f].status := HIT;
          walk[f].frame := b.slot[m].frame;
        elsif !b.link_valid then
          walk[f].status := NOT_FOUND;
          walk[f].frame := 0;
        elsif old[f].count < CHAIN_LIMIT then
          walk[f].count := old[f].count + 1;
          walk[f].address := b.link;
          walk[f].read := NEEDS_READ;
        else
          walk[f].status := CHAIN_LIMITED;
          walk[f].frame := 0;
        endif;
      endif;
    endif;

    -- decision stage: answers go to the response path, misses to the walker
    beside := false;
    if clearing & old_decision.valid then
      beside := primary(request[old_stage.tag].key) = primary(request[old_decision.tag].key);
    endif;
    pipe_push := false;
    if old_decision.valid then
      t := old_decision.tag;
      if old_decision.outcome = ANSWER then
        pipe_push := true;
        respond(t, old_decision.status, old_decision.frame);
      else
        miss(old, old_installed_walk, request[t].key, t, old_decision.outcome = OVERFLOW_MISS,
             old_decision.link, beside);
      endif;
    endif;

    -- A walk outcome waits for a cycle without a pipeline result, and leaves one entry for the
    -- request that may be taken beside it.
    if !pipe_push & old_response_count + in_flight + 1 < RESPONSE_PATH then
      sent := false;
      for w: WalkId do
        if !sent & old[w].busy & old[w].read = FINISHED & old[w].own_count > 0 then
          sent := true;
          assert !old[w].marked "outcome of a marked walk sent without a restart";
          t := walk[w].own[0];
          for i: 0..OWN_WAITERS-1 do
            if i + 1 < walk[w].own_count then walk[w].own[i] := walk[w].own[i + 1]; endif;
          endfor;
          walk[w].own_count := walk[w].own_count - 1;
          undefine walk[w].own[walk[w].own_count];
          respond(t, old[w].status, old[w].frame);
          event := true;
        endif;
      endfor;
    elsif pipe_push then
      cover "a walk outcome waits for a pipeline result"
        exists w: WalkId do old[w].busy & old[w].read = FINISHED & old[w].own_count > 0 endexists;
    endif;

    -- compare stage
    undefine new_decision;
    new_decision.valid := false;
    if old_stage.valid then
      t := old_stage.tag;
      k := request[t].key;
      new_decision.valid := true;
      new_decision.tag := t;
      if request[t].op = INVALIDATE_KEY then
        set_valid := false;
        new_decision.outcome := ANSWER;
        new_decision.status := DONE;
        new_decision.frame := 0;
        -- a walk that has not issued its read starts again in place
        for w: WalkId do
          if mark[w] then
            if old[w].read = NEEDS_READ then
              if issue = w then
                walk[w].marked := true;
              else
                restart(w);
              endif;
            elsif old[w].read = READ_OUTSTANDING then
              if !(fill.valid & fill.walk = w) then walk[w].marked := true; endif;
            elsif walk[w].own_count > 0 then
              cover "S1, invalidation restarts a finished walk that still owes responses" true;
              restart(w);
            endif;
          endif;
        endfor;
      elsif !old_valid & old_stage.looked != NOT_READ then
        cover "a lookup one cycle behind an invalidation sees the clear" true;
        new_decision.outcome := PRIMARY_MISS;
      elsif old_valid & old_stage.looked != NOT_READ & old_stage.looked != TAG_MISS then
        if old_stage.looked = FOUND then
          new_decision.outcome := ANSWER;
          new_decision.status := HIT;
          new_decision.frame := old_stage.frame;
        elsif old_stage.looked = ABSENT then
          new_decision.outcome := ANSWER;
          new_decision.status := NOT_FOUND;
          new_decision.frame := 0;
        elsif CHAIN_LIMIT = 0 then
          new_decision.outcome := ANSWER;
          new_decision.status := CHAIN_LIMITED;
          new_decision.frame := 0;
        else
          new_decision.outcome := OVERFLOW_MISS;
          new_decision.link := old_stage.link;
        endif;
      else
        new_decision.outcome := PRIMARY_MISS;
      endif;
    endif;
    decision := new_decision;

    -- SRAM port: fill install, then replay, then new request
    undefine new_stage;
    new_stage.valid := false;
    port_busy := fill.valid;
    room := old_response_count + in_flight < RESPONSE_PATH;
    if !port_busy & room then
      for w: WalkId do
        if !port_busy & old[w].busy & old[w].installed & old[w].keyed_count > 0 then
          port_busy := true;
          new_stage.valid := true;
          new_stage.tag := walk[w].keyed[0].tag;
          for i: 0..KEYED_WAITERS-1 do
            if i + 1 < walk[w].keyed_count then walk[w].keyed[i] := walk[w].keyed[i + 1]; endif;
          endfor;
          walk[w].keyed_count := walk[w].keyed_count - 1;
          undefine walk[w].keyed[walk[w].keyed_count];
          event := true;
        endif;
      endfor;
    endif;
    if !port_busy & room & old_queue_count > 0 & queue[0].retry then
      port_busy := true;
      new_stage.valid := true;
      new_stage.tag := queue[0].tag;
      for i: 0..MISS_QUEUE-1 do
        if i + 1 < queue_count then queue[i] := queue[i + 1]; endif;
      endfor;
      queue_count := queue_count - 1;
      undefine queue[queue_count];
    endif;
    -- a replay that keeps coming back with no walk started is a livelock
    if new_stage.valid & closing then
      assert replays < REPLAY_LIMIT "a request is replayed again and again with no walk started";
      replays := replays + 1;
    endif;
    if !port_busy & room & fifo_count > 0 & held_misses + in_flight < MISS_QUEUE then
      port_busy := true;
      new_stage.valid := true;
      new_stage.tag := fifo[0];
      for i: 0..REQUEST_FIFO-1 do
        if i + 1 < fifo_count then fifo[i] := fifo[i + 1]; endif;
      endfor;
      fifo_count := fifo_count - 1;
      undefine fifo[fifo_count];
    endif;
    -- the SRAM words mean something only while the valid bit is set
    if new_stage.valid & request[new_stage.tag].op = LOOKUP then
      k := request[new_stage.tag].key;
      if !old_valid then
        new_stage.looked := NOT_READ;
      elsif tag_word != tag_of(primary(k)) then
        new_stage.looked := TAG_MISS;
      elsif match_slot(data, k) < SLOTS then
        new_stage.looked := FOUND;
        new_stage.frame := data.slot[match_slot(data, k)].frame;
      elsif !data.link_valid then
        new_stage.looked := ABSENT;
      else
        new_stage.looked := LINKED;
        new_stage.link := data.link;
      endif;
    endif;
    stage := new_stage;
    if !set_valid then
      undefine tag_word;
      undefine data;
    endif;

    -- Set release and walk free count from the start of the cycle, and a keyed waiter that joins in
    -- this cycle keeps the set held.
    for w: WalkId do
      if old[w].busy & old[w].holds_set & old[w].installed & old[w].keyed_count = 0
         & walk[w].keyed_count = 0 then
        walk[w].holds_set := false;
        walk[w].installed := false;
      endif;
      if old[w].busy & old[w].read = FINISHED & old[w].own_count = 0 & old[w].keyed_count = 0
         & walk[w].own_count = 0 & walk[w].keyed_count = 0 then
        undefine walk[w];
        walk[w].busy := false;
        event := true;
      endif;
    endfor;

    -- a miss queued in this same cycle sees the event too, or it could wait for one that never comes
    if event then
      for i: 0..MISS_QUEUE-1 do
        if i < queue_count then queue[i].retry := true; endif;
      endfor;
    endif;

    -- read request, one per cycle
    if issue < WALK_COUNT then
      walk[issue].read := READ_OUTSTANDING;
      bus[issue].requested := true;
      bus[issue].address := old[issue].address;
      bus[issue].changes := host_changes;
    endif;

    -- fill capture
    undefine fill;
    fill.valid := false;
    if returned > 0 then
      if returned <= WALK_COUNT then
        f := returned - 1;
        fill.failed := false;
        fill.beat := memory[bus[f].address];
      elsif returned <= 2*WALK_COUNT then
        f := returned - WALK_COUNT - 1;
        fill.failed := false;
        fill.beat := previous[bus[f].address];
      else
        f := returned - 2*WALK_COUNT - 1;
        fill.failed := true;
        read_errors := read_errors + 1;
      endif;
      fill.valid := true;
      fill.walk := f;
      bus[f].requested := false;
      undefine bus[f].address;
      undefine bus[f].changes;
    endif;

    -- response register drains towards the top
    if drained then
      t := response[0];
      for i: 0..RESPONSE_PATH-1 do
        if i + 1 < response_count then response[i] := response[i + 1]; endif;
      endfor;
      response_count := response_count - 1;
      undefine response[response_count];
      request[t].state := IDLE;
      undefine request[t].op;
      undefine request[t].key;
      undefine request[t].version;
    endif;

    -- arrival into the input FIFO, which may be refilled in the cycle its entry is taken
    if arrival > 0 & fifo_count < REQUEST_FIFO then
      t := arriving;
      request[t].state := OUTSTANDING;
      if arrival <= KEYS then
        request[t].op := LOOKUP;
        request[t].key := arrival - 1;
        undefine request[t].version;
      else
        request[t].op := INVALIDATE_KEY;
        request[t].key := arrival - KEYS - 1;
        request[t].version := current[arrival - KEYS - 1];
      endif;
      fifo[fifo_count] := t;
      fifo_count := fifo_count + 1;
    endif;
  end;
endruleset;

invariant "at most one installing walk holds the set"
  forall v: WalkId do forall w: WalkId do
    (v != w & walk[v].busy & walk[w].busy) -> !(walk[v].holds_set & walk[w].holds_set)
  endforall endforall;

invariant "a walk with keyed waiters holds the set"
  forall w: WalkId do
    (walk[w].busy & walk[w].keyed_count > 0) -> walk[w].holds_set
  endforall;

-- From a closing point on, no request arrives and the host changes nothing. A request that is still
-- waiting then leaves only cycles that change nothing, which the deadlock check reports.
rule "stop sending"
  !closing & exists t: TagId do request[t].state != IDLE endexists
==>
begin
  closing := true;
end;

assume "closing ends once every request is answered"
  !(closing & forall t: TagId do request[t].state = IDLE endforall);
