// Thermal-CTX reference model: hash, bucket format, host table and allowed answers
package ctx_ref_pkg;

  import ctx_pkg::*;

  localparam longint FOREVER = 64'h7fff_ffff_ffff_ffff;

  // configuration registers
  typedef struct packed {
    bit [41:0] base;
    bit [4:0] size;
    bit [27:0] seed;
    bit [2:0] chain_limit;
  } ctx_config_t;

  // bucket format, slot 0 in the low bits of the beat
  typedef struct packed {
    bit [22:0] reserved;
    bit valid;
    bit [51:0] frame;
    bit [7:0] flags;
    bit [27:0] key;
  } ctx_slot_t;

  typedef struct packed {
    bit [15:0] spare_high;
    bit [41:0] address;
    bit [4:0] spare_low;
    bit valid;
  } ctx_link_t;

  typedef struct packed {
    ctx_link_t link;
    ctx_slot_t [3:0] slot;
  } ctx_bucket_t;

  typedef struct packed {
    bit [2:0] status;
    bit [7:0] flags;
    bit [51:0] frame;
  } ctx_result_t;

  typedef bit [41:0] ctx_address_q[$];

  function automatic ctx_config_t config_reset();
    ctx_config_t config_state;
    config_state.base = '0;
    config_state.size = 5'd3;
    config_state.seed = '0;
    config_state.chain_limit = 3'd4;
    return config_state;
  endfunction

  // hash and bucket index

  function automatic bit [27:0] rotate_left(bit [27:0] value, int amount);
    return (value << amount) | (value >> (28 - amount));
  endfunction

  function automatic bit [27:0] mix(bit [27:0] value);
    return value ^ rotate_left(value, 5) ^ rotate_left(value, 13);
  endfunction

  // The mix is linear over GF(2) and its 28th power is the identity, so
  // 27 more rounds undo one.
  function automatic bit [27:0] unmix(bit [27:0] value);
    bit [27:0] result = value;
    for (int round = 0; round < 27; round++)
      result = mix(result);
    return result;
  endfunction

  function automatic bit [27:0] key_hash(bit [27:0] key, bit [27:0] seed);
    return mix(key + seed);
  endfunction

  function automatic bit [23:0] size_mask(bit [4:0] size);
    return 24'hff_ffff >> (24 - size);
  endfunction

  function automatic bit [23:0] bucket_index(ctx_config_t config_state, bit [27:0] key);
    bit [27:0] hash_value;
    hash_value = key_hash(key, config_state.seed);
    return hash_value[23:0] & size_mask(config_state.size);
  endfunction

  function automatic bit [2:0] index_bank(bit [23:0] index);
    return index[2:0];
  endfunction

  function automatic bit [7:0] index_set(bit [23:0] index);
    return index[10:3];
  endfunction

  function automatic bit [12:0] index_btag(bit [23:0] index);
    return index[23:11];
  endfunction

  function automatic bit [41:0] index_address(ctx_config_t config_state, bit [23:0] index);
    return config_state.base + {18'b0, index};
  endfunction

  function automatic bit [41:0] primary_address(ctx_config_t config_state, bit [27:0] key);
    return index_address(config_state, bucket_index(config_state, key));
  endfunction

  // A key whose bucket index is the given one; the hash bits above the size
  // are taken from upper, so different values give different keys.
  function automatic bit [27:0] key_for_index(ctx_config_t config_state, bit [23:0] index,
                                             bit [27:0] upper);
    bit [27:0] hash_value;
    bit [27:0] low_mask;
    low_mask = {4'b0, size_mask(config_state.size)};
    hash_value = (upper & ~low_mask) | ({4'b0, index} & low_mask);
    return unmix(hash_value) - config_state.seed;
  endfunction

  // bucket encoding

  function automatic ctx_slot_t make_slot(bit [27:0] key, bit [51:0] frame, bit [7:0] flags);
    ctx_slot_t slot;
    slot = '0;
    slot.key = key;
    slot.frame = frame;
    slot.flags = flags;
    slot.valid = 1'b1;
    return slot;
  endfunction

  function automatic bit [511:0] encode_bucket(ctx_bucket_t bucket);
    return bucket;
  endfunction

  function automatic ctx_bucket_t decode_bucket(bit [511:0] beat);
    return beat;
  endfunction

  // EXOKAY is an error too, because every read is a normal one.
  function automatic bit resp_is_error(bit [1:0] resp);
    return resp != 2'd0;
  endfunction

  // configuration packets

  function automatic bit is_drain_op(bit [3:0] op);
    return op >= OP_SET_BASE_LO && op <= OP_FENCE && op != OP_INVALIDATE_KEY;
  endfunction

  // Applies a packet to the registers and gives its status. clear is set
  // when the packet drops every cached bucket, changed when the map from
  // key to answer may differ afterwards.
  function automatic bit [2:0] apply_config(inout ctx_config_t config_state, input bit [3:0] op,
                                            input bit [27:0] key, output bit clear,
                                            output bit changed);
    clear = 1'b0;
    changed = 1'b0;
    case (op)
      OP_SET_BASE_LO: begin
        config_state.base[27:0] = key;
        clear = 1'b1;
      end
      OP_SET_BASE_HI: begin
        config_state.base[41:28] = key[13:0];
        clear = 1'b1;
      end
      OP_SET_SIZE: begin
        if (key[4:0] < 5'd3 || key[4:0] > 5'd24)
          return ST_BAD_OP;
        config_state.size = key[4:0];
        clear = 1'b1;
      end
      OP_SET_SEED: begin
        config_state.seed = key;
        clear = 1'b1;
      end
      OP_SET_CHAIN_LIMIT: begin
        if (key[2:0] > 3'd4)
          return ST_BAD_OP;
        config_state.chain_limit = key[2:0];
        changed = 1'b1;
      end
      OP_INVALIDATE_KEY, OP_FENCE: ;
      OP_INVALIDATE_ALL: clear = 1'b1;
      default: return ST_BAD_OP;
    endcase
    changed = changed | (clear && op != OP_INVALIDATE_ALL);
    return ST_DONE;
  endfunction

  // host memory: sparse buckets and read responses by address

  class ctx_table;
    bit [511:0] bucket[bit [41:0]];
    bit [1:0] resp[bit [41:0]];

    function bit [511:0] read(bit [41:0] address);
      if (bucket.exists(address))
        return bucket[address];
      return '0;
    endfunction

    function bit [1:0] read_resp(bit [41:0] address);
      if (resp.exists(address))
        return resp[address];
      return 2'd0;
    endfunction

    function void write(bit [41:0] address, bit [511:0] beat);
      bucket[address] = beat;
    endfunction

    function void set_resp(bit [41:0] address, bit [1:0] value);
      if (value == 2'd0)
        resp.delete(address);
      else
        resp[address] = value;
    endfunction
  endclass

  // One lookup walked through host memory. path gets every bucket address
  // read, in order.
  function automatic ctx_result_t walk(ctx_table memory, ctx_config_t config_state,
                                       bit [27:0] key, output ctx_address_q path);
    ctx_result_t result;
    ctx_bucket_t bucket;
    bit [41:0] address;
    int links;
    path = {};
    result = '0;
    address = primary_address(config_state, key);
    links = 0;
    forever begin
      path.push_back(address);
      if (resp_is_error(memory.read_resp(address))) begin
        result.status = ST_BUS_ERROR;
        return result;
      end
      bucket = decode_bucket(memory.read(address));
      for (int index = 0; index < 4; index++) begin
        if (bucket.slot[index].valid && bucket.slot[index].key == key) begin
          result.status = ST_HIT;
          result.frame = bucket.slot[index].frame;
          result.flags = bucket.slot[index].flags;
          return result;
        end
      end
      if (!bucket.link.valid) begin
        result.status = ST_NOT_FOUND;
        return result;
      end
      if (links >= config_state.chain_limit) begin
        result.status = ST_CHAIN_LIMIT;
        return result;
      end
      links++;
      address = bucket.link.address;
    end
  endfunction

  function automatic string result_text(ctx_result_t result);
    string name;
    case (result.status)
      ST_HIT: name = "HIT";
      ST_NOT_FOUND: name = "NOT_FOUND";
      ST_CHAIN_LIMIT: name = "CHAIN_LIMIT";
      ST_BUS_ERROR: name = "BUS_ERROR";
      ST_DONE: name = "DONE";
      ST_BAD_OP: name = "BAD_OP";
      default: name = $sformatf("status %0d", result.status);
    endcase
    if (result.status == ST_HIT)
      return $sformatf("%s frame %h flags %h", name, result.frame, result.flags);
    return name;
  endfunction

  // One answer that memory gave for a key, from the edge start on. Once the
  // memory changes it is superseded, and the first invalidation of its
  // primary bucket taken after that retires it: no lookup taken after the
  // invalidation, and no response after its DONE, may carry it.
  typedef struct {
    ctx_result_t result;
    int unsigned epoch;
    longint start;
    longint superseded;
    longint retire_accept;
    longint retire_done;
  } ctx_version_t;

  typedef ctx_version_t ctx_version_q[$];

  class ctx_model;
    ctx_table memory;
    ctx_config_t config_state;
    int unsigned epoch;

    ctx_version_q versions[bit [27:0]];
    ctx_address_q path_of[bit [27:0]];
    bit [41:0] primary_of[bit [27:0]];
    bit watchers[bit [41:0]][bit [27:0]];
    bit by_primary[bit [41:0]][bit [27:0]];
    bit [27:0] retired_by[longint][$];

    function new();
      memory = new();
      config_state = config_reset();
      epoch = 0;
    endfunction

    function bit tracked(bit [27:0] key);
      return versions.exists(key);
    endfunction

    function ctx_result_t current(bit [27:0] key);
      ctx_address_q path;
      return walk(memory, config_state, key, path);
    endfunction

    local function void forget_path(bit [27:0] key);
      if (path_of.exists(key)) begin
        for (int index = 0; index < path_of[key].size(); index++)
          if (watchers.exists(path_of[key][index]))
            watchers[path_of[key][index]].delete(key);
      end
      if (primary_of.exists(key) && by_primary.exists(primary_of[key]))
        by_primary[primary_of[key]].delete(key);
    endfunction

    local function ctx_result_t evaluate(bit [27:0] key);
      ctx_address_q path;
      ctx_result_t result;
      forget_path(key);
      result = walk(memory, config_state, key, path);
      path_of[key] = path;
      primary_of[key] = path[0];
      foreach (path[index])
        watchers[path[index]][key] = 1'b1;
      by_primary[path[0]][key] = 1'b1;
      return result;
    endfunction

    local function void add_version(bit [27:0] key, ctx_result_t result, longint when);
      ctx_version_t version;
      int last;
      last = versions[key].size() - 1;
      if (last >= 0 && versions[key][last].epoch == epoch) begin
        if (versions[key][last].result == result)
          return;
        versions[key][last].superseded = when;
      end
      version.result = result;
      version.epoch = epoch;
      version.start = when;
      version.superseded = FOREVER;
      version.retire_accept = FOREVER;
      version.retire_done = FOREVER;
      versions[key].push_back(version);
    endfunction

    // Starts following a key. Its present answer is taken to have held
    // since the last reset.
    function void track(bit [27:0] key);
      ctx_version_q empty;
      if (tracked(key))
        return;
      empty = {};
      versions[key] = empty;
      add_version(key, evaluate(key), 0);
    endfunction

    // Memory changes take effect at edge when. invalidate gets one key for
    // every primary bucket whose chain went through the bucket, which is
    // what the host must invalidate.
    local function void touched(bit [41:0] address, longint when, ref bit [27:0] invalidate[$]);
      bit [27:0] keys[$];
      bit [41:0] primaries[$];
      bit keys_of[bit [27:0]];
      if (!watchers.exists(address))
        return;
      keys_of = watchers[address];
      foreach (keys_of[key])
        keys.push_back(key);
      foreach (keys[index]) begin
        bit [41:0] primary;
        primary = primary_of[keys[index]];
        add_version(keys[index], evaluate(keys[index]), when);
        if (!(primary inside {primaries})) begin
          primaries.push_back(primary);
          invalidate.push_back(keys[index]);
        end
      end
    endfunction

    function void write(bit [41:0] address, bit [511:0] beat, longint when,
                        ref bit [27:0] invalidate[$]);
      memory.write(address, beat);
      touched(address, when, invalidate);
    endfunction

    function void set_resp(bit [41:0] address, bit [1:0] value, longint when,
                           ref bit [27:0] invalidate[$]);
      memory.set_resp(address, value);
      touched(address, when, invalidate);
    endfunction

    // New answers for every key after a configuration change taken at edge
    // when. The old ones stay for packets taken before it.
    local function void new_epoch(longint when);
      bit [27:0] keys[$];
      epoch++;
      foreach (versions[key])
        keys.push_back(key);
      foreach (keys[index])
        add_version(keys[index], evaluate(keys[index]), when);
    endfunction

    // A packet that drains, taken at edge when. Gives its status.
    function bit [2:0] configure(bit [3:0] op, bit [27:0] key, longint when);
      bit clear;
      bit changed;
      bit [2:0] status;
      status = apply_config(config_state, op, key, clear, changed);
      if (changed) begin
        new_epoch(when);
      end else if (op == OP_INVALIDATE_ALL) begin
        foreach (versions[key_index])
          retire(key_index, when);
      end
      return status;
    endfunction

    // The drain taken at edge accept ended at edge done. Answers of epochs
    // before keep_epoch, the oldest of any packet still open, and answers
    // retired before now are out of reach.
    function void drained(longint accept, longint done, int unsigned keep_epoch);
      retired(accept, done);
      foreach (versions[key]) begin
        ctx_version_q kept;
        kept = {};
        for (int index = 0; index < versions[key].size(); index++)
          if (versions[key][index].epoch >= keep_epoch
              && versions[key][index].retire_done == FOREVER)
            kept.push_back(versions[key][index]);
        versions[key] = kept;
      end
    endfunction

    local function void retire(bit [27:0] key, longint accept);
      bit any;
      any = 1'b0;
      for (int index = 0; index < versions[key].size(); index++) begin
        if (versions[key][index].superseded != FOREVER
            && versions[key][index].retire_accept == FOREVER) begin
          versions[key][index].retire_accept = accept;
          any = 1'b1;
        end
      end
      if (any)
        retired_by[accept].push_back(key);
    endfunction

    local function void retired(longint accept, longint done);
      if (!retired_by.exists(accept))
        return;
      for (int position = 0; position < retired_by[accept].size(); position++) begin
        bit [27:0] key;
        key = retired_by[accept][position];
        for (int index = 0; index < versions[key].size(); index++)
          if (versions[key][index].retire_accept == accept)
            versions[key][index].retire_done = done;
      end
      retired_by.delete(accept);
    endfunction

    // INVALIDATE_KEY taken at edge accept acts on every key of its primary
    // bucket.
    function void invalidate(bit [27:0] key, longint accept);
      bit [41:0] primary;
      bit keys_of[bit [27:0]];
      primary = primary_address(config_state, key);
      if (!by_primary.exists(primary))
        return;
      keys_of = by_primary[primary];
      foreach (keys_of[key_index])
        retire(key_index, accept);
    endfunction

    function void invalidate_done(longint accept, longint done);
      retired(accept, done);
    endfunction

    // Keeps only the present answer of every key. Right only while nothing
    // is cached and no lookup is open, as after a drain that dropped every
    // cached bucket.
    function void settle();
      retired_by.delete();
      foreach (versions[key]) begin
        ctx_version_q kept;
        kept = {};
        kept.push_back(versions[key][versions[key].size() - 1]);
        kept[0].start = 0;
        versions[key] = kept;
      end
    endfunction

    // Reset at edge when: reset configuration, nothing outstanding.
    function void reset(longint when);
      config_state = config_reset();
      new_epoch(when);
      settle();
    endfunction

    // Whether a lookup of key taken at edge accept, in epoch packet_epoch,
    // may be answered with result at edge response.
    function bit allowed(bit [27:0] key, int unsigned packet_epoch, longint accept,
                         longint response, ctx_result_t result);
      if (!tracked(key))
        return 1'b0;
      for (int index = 0; index < versions[key].size(); index++) begin
        ctx_version_t version;
        version = versions[key][index];
        if (version.epoch != packet_epoch || version.start > response)
          continue;
        if (accept > version.retire_accept || response > version.retire_done)
          continue;
        if (version.result == result)
          return 1'b1;
      end
      return 1'b0;
    endfunction

    function string allowed_text(bit [27:0] key, int unsigned packet_epoch, longint accept,
                                 longint response);
      string text;
      text = "";
      if (!tracked(key))
        return "(key not tracked)";
      for (int index = 0; index < versions[key].size(); index++) begin
        ctx_version_t version;
        version = versions[key][index];
        if (version.epoch != packet_epoch)
          continue;
        text = {text, $sformatf("\n    %s from %0d", result_text(version.result), version.start)};
        if (version.superseded != FOREVER)
          text = {text, $sformatf(" replaced %0d", version.superseded)};
        if (version.retire_accept != FOREVER)
          text = {text, $sformatf(" invalidated %0d", version.retire_accept)};
        if (version.retire_done != FOREVER)
          text = {text, $sformatf(" done %0d", version.retire_done)};
        if (version.start > response || accept > version.retire_accept
            || response > version.retire_done)
          text = {text, " (not allowed)"};
      end
      return text;
    endfunction
  endclass

endpackage
