// Testbench packet driver, port back-pressure and random numbers
package ctx_driver_pkg;

  import ctx_pkg::*;

  int unsigned error_count = 0;

  function automatic void report_error(string text);
    error_count++;
    $error("%s", text);
  endfunction

  typedef struct packed {
    bit [3:0] op;
    bit [27:0] key;
    bit [9:0] tag;
  } ctx_packet_t;

  function automatic string op_text(bit [3:0] op);
    case (op)
      OP_LOOKUP: return "LOOKUP";
      OP_SET_BASE_LO: return "SET_BASE_LO";
      OP_SET_BASE_HI: return "SET_BASE_HI";
      OP_SET_SIZE: return "SET_SIZE";
      OP_SET_SEED: return "SET_SEED";
      OP_SET_CHAIN_LIMIT: return "SET_CHAIN_LIMIT";
      OP_INVALIDATE_KEY: return "INVALIDATE_KEY";
      OP_INVALIDATE_ALL: return "INVALIDATE_ALL";
      OP_FENCE: return "FENCE";
      default: return $sformatf("OP%0d", op);
    endcase
  endfunction

  function automatic string packet_text(ctx_packet_t packet);
    return $sformatf("%s key %h tag %0d", op_text(packet.op), packet.key, packet.tag);
  endfunction

  // xorshift64*, the same sequence in every simulator
  class ctx_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0)
        state = 64'h1;
      void'(next());
    endfunction

    function bit [63:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_f491_4f6c_dd1d;
    endfunction

    function int unsigned below(int unsigned limit);
      bit [63:0] value;
      if (limit == 0)
        return 0;
      value = next();
      return int'(value[62:31] % limit);
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction

    function int range(int low, int high);
      return low + int'(below(high - low + 1));
    endfunction
  endclass

  class ctx_driver;
    ctx_random random;
    ctx_packet_t queue[$];

    // back-pressure knobs, in percent of cycles
    int unsigned rsp_ready_percent = 100;
    bit rsp_hold = 0;
    // responses let through one by one while rsp_hold is set
    int unsigned rsp_pass = 0;
    int unsigned arready_percent = 100;
    int unsigned withdraw_percent = 0;
    int unsigned gap_percent = 0;

    // port statistics
    longint accepted = 0;
    longint stall_cycles = 0;
    longint stall_run = 0;
    longint longest_stall = 0;
    bit presented = 0;

    function new(ctx_random shared);
      random = shared;
    endfunction

    function void push(ctx_packet_t packet);
      queue.push_back(packet);
    endfunction

    function void push_front(ctx_packet_t packet);
      queue.push_front(packet);
    endfunction

    function bit empty();
      return queue.size() == 0;
    endfunction

    // What to offer at the next edge. A packet already offered may be
    // withdrawn while the port is not ready, which the port allows.
    function bit offer(bit ready, output ctx_packet_t packet);
      packet = '0;
      if (queue.size() == 0) begin
        presented = 0;
        return 0;
      end
      if (!ready && presented && random.chance(withdraw_percent)) begin
        presented = 0;
        return 0;
      end
      if (!presented && random.chance(gap_percent))
        return 0;
      presented = 1;
      packet = queue[0];
      return 1;
    endfunction

    function void taken();
      void'(queue.pop_front());
      presented = 0;
      accepted++;
    endfunction

    function void note_port(bit valid, bit ready);
      if (valid && !ready) begin
        stall_cycles++;
        stall_run++;
        if (stall_run > longest_stall)
          longest_stall = stall_run;
      end else begin
        stall_run = 0;
      end
    endfunction

    function bit rsp_ready();
      if (rsp_hold)
        return rsp_pass != 0;
      return random.chance(rsp_ready_percent);
    endfunction

    function void responded();
      if (rsp_hold && rsp_pass != 0)
        rsp_pass--;
    endfunction

    function bit arready();
      return random.chance(arready_percent);
    endfunction

    function void clear_statistics();
      stall_cycles = 0;
      stall_run = 0;
      longest_stall = 0;
    endfunction
  endclass

endpackage
