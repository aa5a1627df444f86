// Host memory as seen over AXI: read target with latency, reordering and errors
package ctx_host_pkg;

  import ctx_pkg::*;
  import ctx_ref_pkg::*;
  import ctx_driver_pkg::*;

  typedef enum int {
    ORDER_OLDEST,
    ORDER_RANDOM,
    ORDER_NEWEST
  } ctx_order_t;

  typedef struct {
    bit [7:0] id;
    bit [41:0] address;
    longint issued;
    longint due;
    bit held;
    bit [511:0] data;
    bit [1:0] resp;
  } ctx_read_t;

  class ctx_host;
    ctx_model model;
    ctx_random random;
    ctx_read_t reads[$];
    bit busy_id[256];
    int unsigned reads_of[bit [41:0]];
    bit [7:0] last_id[bit [41:0]];
    int latency_of[bit [41:0]];
    longint beat_at[bit [41:0]];
    longint total_reads = 0;
    longint total_beats = 0;
    int walks = 16;

    // reads in flight per bank, and the most seen since clear_peaks
    int in_flight[8];
    int peak[8];

    // latency from the AR transfer to the beat transfer, in cycles
    int latency_min = 20;
    int latency_max = 40;
    ctx_order_t order = ORDER_RANDOM;
    bit hold_reads = 0;
    bit hold_at[bit [41:0]];

    // the beat on the R channel until it is taken
    int offered = -1;

    function new(ctx_model shared_model, ctx_random shared_random);
      model = shared_model;
      random = shared_random;
      reset();
    endfunction

    function void reset();
      reads = {};
      offered = -1;
      foreach (in_flight[bank])
        in_flight[bank] = 0;
      foreach (busy_id[id])
        busy_id[id] = 0;
    endfunction

    function void set_latency(int low, int high);
      latency_min = low;
      latency_max = high;
    endfunction

    // AR transfer at edge now; the beat holds memory as it stood then
    function void accept(bit [47:0] araddr, bit [7:0] arid, longint now);
      ctx_read_t read;
      if (araddr[5:0] != 0)
        report_error($sformatf("AR address %h at edge %0d is not 64-byte aligned", araddr, now));
      if (arid[4:0] >= walks)
        report_error($sformatf("AR ID %h at edge %0d names walk %0d, above the %0d walks",
                               arid, now, arid[4:0], walks));
      if (busy_id[arid])
        report_error($sformatf("AR ID %h at edge %0d is already in flight", arid, now));
      busy_id[arid] = 1;
      in_flight[arid[7:5]]++;
      if (in_flight[arid[7:5]] > peak[arid[7:5]])
        peak[arid[7:5]] = in_flight[arid[7:5]];
      read.id = arid;
      read.address = araddr[47:6];
      read.issued = now;
      if (latency_of.exists(read.address))
        read.due = now + latency_of[read.address];
      else
        read.due = now + random.range(latency_min, latency_max);
      if (read.due <= now)
        read.due = now + 1;
      read.held = hold_reads || hold_at.exists(read.address);
      read.data = model.memory.read(read.address);
      read.resp = model.memory.read_resp(read.address);
      reads.push_back(read);
      last_id[read.address] = arid;
      if (reads_of.exists(read.address))
        reads_of[read.address]++;
      else
        reads_of[read.address] = 1;
      total_reads++;
    endfunction

    function int unsigned count(bit [41:0] address);
      if (reads_of.exists(address))
        return reads_of[address];
      return 0;
    endfunction

    // Held reads wait for release, which makes them due after delay cycles,
    // so a test can line up beats in the order it needs.
    function int release_address(bit [41:0] address, longint now, int delay);
      int released;
      released = 0;
      foreach (reads[index]) begin
        if (reads[index].held && reads[index].address == address) begin
          reads[index].held = 0;
          reads[index].due = now + delay;
          released++;
        end
      end
      return released;
    endfunction

    function void release_all(longint now);
      foreach (reads[index]) begin
        if (reads[index].held) begin
          reads[index].held = 0;
          reads[index].due = now + 1;
        end
      end
    endfunction

    function int held_count();
      int held;
      held = 0;
      foreach (reads[index])
        if (reads[index].held)
          held++;
      return held;
    endfunction

    function bit waiting(bit [41:0] address);
      foreach (reads[index])
        if (reads[index].address == address)
          return 1;
      return 0;
    endfunction

    // The beat to offer at the next edge, if any.
    function bit offer(longint now, output ctx_read_t beat);
      int due[$];
      if (offered < 0) begin
        foreach (reads[index])
          if (!reads[index].held && reads[index].due <= now)
            due.push_back(index);
        if (due.size() == 0)
          return 0;
        case (order)
          ORDER_OLDEST: offered = due[0];
          ORDER_NEWEST: offered = due[due.size() - 1];
          default: offered = due[random.below(due.size())];
        endcase
      end
      beat = reads[offered];
      return 1;
    endfunction

    function void clear_peaks();
      foreach (peak[bank])
        peak[bank] = 0;
    endfunction

    // beat transfer at edge now
    function void taken(longint now);
      beat_at[reads[offered].address] = now;
      busy_id[reads[offered].id] = 0;
      in_flight[reads[offered].id[7:5]]--;
      reads.delete(offered);
      offered = -1;
      total_beats++;
    endfunction

    function bit idle();
      return reads.size() == 0;
    endfunction
  endclass

endpackage
