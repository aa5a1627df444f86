// Scoreboard: one response per packet, each judged against the reference model
package ctx_scoreboard_pkg;

  import ctx_pkg::*;
  import ctx_ref_pkg::*;
  import ctx_driver_pkg::*;

  typedef struct {
    ctx_packet_t packet;
    longint accept;
    int unsigned epoch;
    bit drain;
    bit [2:0] status;
  } ctx_record_t;

  class ctx_scoreboard;
    ctx_model model;
    ctx_record_t open[$];

    // no lookup taken since every cached bucket was last dropped
    bit cold = 1;

    longint accepted = 0;
    longint answered = 0;
    longint by_status[8];
    longint last_response = 0;
    longint last_latency = 0;
    ctx_packet_t last_packet;
    ctx_result_t last_result;
    ctx_result_t result_of[bit [9:0]];
    longint answered_at[bit [9:0]];

    function new(ctx_model shared_model);
      model = shared_model;
      foreach (by_status[index])
        by_status[index] = 0;
    endfunction

    function void accept(ctx_packet_t packet, longint now);
      ctx_record_t record;
      record.packet = packet;
      record.accept = now;
      record.drain = 0;
      record.status = ST_DONE;
      case (packet.op)
        OP_LOOKUP: begin
          model.track(packet.key);
          cold = 0;
        end
        OP_INVALIDATE_KEY: model.invalidate(packet.key, now);
        OP_SET_BASE_LO, OP_SET_BASE_HI, OP_SET_SIZE, OP_SET_SEED, OP_SET_CHAIN_LIMIT,
        OP_INVALIDATE_ALL, OP_FENCE: begin
          record.drain = 1;
          record.status = model.configure(packet.op, packet.key, now);
        end
        default: record.status = ST_BAD_OP;
      endcase
      record.epoch = model.epoch;
      open.push_back(record);
      accepted++;
    endfunction

    local function bit fits(ctx_record_t record, ctx_result_t result, longint now);
      if (record.packet.op != OP_LOOKUP)
        return result.status == record.status;
      if (!(result.status inside {ST_HIT, ST_NOT_FOUND, ST_CHAIN_LIMIT, ST_BUS_ERROR}))
        return 0;
      return model.allowed(record.packet.key, record.epoch, record.accept, now, result);
    endfunction

    local function string expectation(ctx_record_t record, longint now);
      if (record.packet.op != OP_LOOKUP)
        return result_text('{record.status, 8'h0, 52'h0});
      return model.allowed_text(record.packet.key, record.epoch, record.accept, now);
    endfunction

    // Response transfer at edge now; offered is the edge after which it was
    // first offered.
    function void response(bit [9:0] tag, bit [2:0] status, bit [51:0] frame, bit [7:0] flags,
                           longint now, longint offered);
      ctx_result_t result;
      int found;
      result.status = status;
      result.frame = frame;
      result.flags = flags;
      answered++;
      by_status[status]++;
      last_response = now;

      if (status > ST_BAD_OP)
        report_error($sformatf("edge %0d: response tag %0d has status %0d, which is never sent",
                               now, tag, status));
      if (status != ST_HIT && (frame != 0 || flags != 0))
        report_error($sformatf("edge %0d: response tag %0d %s carries frame %h flags %h",
                               now, tag, result_text(result), frame, flags));

      found = -1;
      foreach (open[index]) begin
        if (open[index].packet.tag == tag && fits(open[index], result, now)) begin
          found = index;
          break;
        end
      end

      if (found < 0) begin
        string text;
        int first;
        text = "";
        first = -1;
        foreach (open[index]) begin
          if (open[index].packet.tag == tag) begin
            if (first < 0)
              first = index;
            text = {text, $sformatf("\n  %s taken at edge %0d, allowed:%s",
                                    packet_text(open[index].packet), open[index].accept,
                                    expectation(open[index], now))};
          end
        end
        if (first < 0)
          report_error($sformatf("edge %0d: response tag %0d %s, but no packet with that tag is open",
                                 now, tag, result_text(result)));
        else
          report_error($sformatf("edge %0d: response tag %0d %s fits no open packet:%s",
                                 now, tag, result_text(result), text));
        if (first >= 0)
          open.delete(first);
        return;
      end

      begin
        ctx_record_t record;
        record = open[found];
        if (record.drain) begin
          foreach (open[index])
            if (open[index].accept < record.accept)
              report_error($sformatf("edge %0d: %s taken at edge %0d answered before %s taken at edge %0d",
                                     now, packet_text(record.packet), record.accept,
                                     packet_text(open[index].packet), open[index].accept));
        end
        open.delete(found);
        last_packet = record.packet;
        last_result = result;
        result_of[tag] = result;
        answered_at[tag] = now;
        // The request is presented in the cycle before its accepting edge, so
        // the count includes that cycle as well as the response's own.
        last_latency = offered - record.accept + 1;
        if (record.packet.op == OP_INVALIDATE_KEY)
          model.invalidate_done(record.accept, now);
        if (record.drain) begin
          model.drained(record.accept, now, oldest_epoch());
          if (record.status == ST_DONE && record.packet.op inside {OP_SET_BASE_LO, OP_SET_BASE_HI,
              OP_SET_SIZE, OP_SET_SEED, OP_INVALIDATE_ALL} && open.size() == 0)
            cold = 1;
        end
      end
    endfunction

    local function int unsigned oldest_epoch();
      int unsigned oldest;
      oldest = model.epoch;
      foreach (open[index])
        if (open[index].epoch < oldest)
          oldest = open[index].epoch;
      return oldest;
    endfunction

    function void reset(longint now);
      open = {};
      cold = 1;
      model.reset(now);
    endfunction

    function int pending();
      return open.size();
    endfunction

    function bit is_open(bit [9:0] tag);
      foreach (open[index])
        if (open[index].packet.tag == tag)
          return 1;
      return 0;
    endfunction

    function void report_open();
      foreach (open[index])
        $display("  unanswered: %s taken at edge %0d", packet_text(open[index].packet),
                 open[index].accept);
    endfunction
  endclass

endpackage
