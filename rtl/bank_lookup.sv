// Each cycle the single SRAM port goes to a fill install, else a replay from
// the walker, else the head of the request FIFO. The compare stage checks the
// bucket tag, the valid bit and the four slots, and carries out invalidations.
// The decision stage sends hits and other final answers to the response path
// and hands misses to the walker.
module bank_lookup
  import ctx_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic [2:0]           chain_limit,

  // request FIFO head
  input  logic                 head_valid,
  input  logic                 head_op,
  input  logic [KEY_W-1:0]     head_key,
  input  logic [TAG_W-1:0]     head_tag,
  input  logic [SET_W-1:0]     head_set,
  input  logic [BTAG_W-1:0]    head_btag,
  output logic                 head_take,

  // replays from the walker
  input  logic                 replay_valid,
  input  logic [KEY_W-1:0]     replay_key,
  input  logic [TAG_W-1:0]     replay_tag,
  input  logic [SET_W-1:0]     replay_set,
  input  logic [BTAG_W-1:0]    replay_btag,
  output logic                 replay_take,

  // admission
  input  logic                 rsp_admit_ok,
  input  logic                 missq_admit_ok,
  input  logic                 outcome_waiting,
  output logic [1:0]           inflight,

  // fill install
  input  logic                 fill_pending,
  input  logic                 install,
  input  logic [SET_W-1:0]     install_set,
  input  logic [BTAG_W-1:0]    install_btag,
  input  logic [BEAT_W-1:0]    fill_data,

  // valid bits
  output logic [SET_W-1:0]     valid_index,
  input  logic                 valid_bit,
  output logic                 valid_clear,

  // invalidation at the compare stage
  output logic                 inv_valid,
  output logic [SET_W-1:0]     inv_set,
  output logic [BTAG_W-1:0]    inv_btag,

  // decision stage towards the walker
  output logic                 decide_miss,
  output logic                 decide_primary,
  output logic [KEY_W-1:0]     decide_key,
  output logic [TAG_W-1:0]     decide_tag,
  output logic [SET_W-1:0]     decide_set,
  output logic [BTAG_W-1:0]    decide_btag,
  output logic [ADDR_W-1:0]    decide_link,

  // decision stage towards the response path
  output logic                 pipe_push,
  output logic [TAG_W-1:0]     pipe_tag,
  output logic [STATUS_W-1:0]  pipe_status,
  output logic [FRAME_W-1:0]   pipe_frame,
  output logic [FLAGS_W-1:0]   pipe_flags
);

  localparam int SLOTS = 4;
  localparam int WORD_W = 128;

  // arbitration: fill install, then replay, then new request
  logic head_hold_q;

  assign replay_take = ~fill_pending & replay_valid & rsp_admit_ok;
  assign head_take = ~fill_pending & ~replay_valid & head_valid & rsp_admit_ok & missq_admit_ok & ~head_hold_q;

  // A walk outcome that new requests have passed HOLD_AFTER times holds the
  // next ones in the FIFO until an outcome enters the response path, so that
  // a stream of hits cannot keep the response queue too full for it.
  localparam int HOLD_AFTER = BANK_OUTCOME_PASSES;
  logic [$clog2(HOLD_AFTER)-1:0] passed_q;

  always_ff @(posedge clk) begin
    if (reset | ~outcome_waiting) begin
      passed_q <= '0;
      head_hold_q <= 1'b0;
    end else if (head_take) begin
      passed_q <= passed_q + 1'b1;
      head_hold_q <= (passed_q == ($clog2(HOLD_AFTER))'(HOLD_AFTER - 1));
    end
  end

  logic                 next_valid;
  logic                 next_invalidate;
  logic [KEY_W-1:0]     next_key;
  logic [TAG_W-1:0]     next_tag;
  logic [SET_W-1:0]     next_set;
  logic [BTAG_W-1:0]    next_btag;

  assign next_valid = replay_take | head_take;
  assign next_invalidate = head_take & (head_op == BANK_OP_INVALIDATE);
  assign next_key = replay_take ? replay_key : head_key;
  assign next_tag = replay_take ? replay_tag : head_tag;
  assign next_set = replay_take ? replay_set : head_set;
  assign next_btag = replay_take ? replay_btag : head_btag;

  // memories
  logic                sram_enable;
  logic [SET_W-1:0]    sram_address;
  logic [WORD_W-1:0]   data_word [SLOTS];
  logic [31:0]         tag_word;

  assign sram_enable = install | (next_valid & ~next_invalidate);
  assign sram_address = fill_pending ? install_set : next_set;

  for (genvar i = 0; i < SLOTS; i++) begin : gen_slot
    ctx_sram_256x128 u_data (
      .clk       (clk),
      .enable    (sram_enable),
      .write     (install),
      .address   (sram_address),
      .write_data({fill_data[LINK_LSB + 16 * i +: 16], fill_data[SLOT_W * i +: SLOT_W]}),
      .read_data (data_word[i])
    );
  end

  ctx_sram_256x32 u_tag (
    .clk       (clk),
    .enable    (sram_enable),
    .write     (install),
    .address   (sram_address),
    .write_data({{(32 - BTAG_W){1'b0}}, install_btag}),
    .read_data (tag_word)
  );

  // compare stage registers
  logic                 s1_valid_q;
  logic                 s1_invalidate_q;
  logic [KEY_W-1:0]     s1_key_q;
  logic [TAG_W-1:0]     s1_tag_q;
  logic [SET_W-1:0]     s1_set_q;
  logic [BTAG_W-1:0]    s1_btag_q;

  always_ff @(posedge clk) begin
    s1_valid_q <= ~reset & next_valid;
    if (next_valid) begin
      s1_invalidate_q <= next_invalidate;
      s1_key_q <= next_key;
      s1_tag_q <= next_tag;
      s1_set_q <= next_set;
      s1_btag_q <= next_btag;
    end
  end

  // slot comparators, one beside each data SRAM
  logic [SLOTS-1:0] slot_hit;

  for (genvar i = 0; i < SLOTS; i++) begin : gen_compare
    assign slot_hit[i] = data_word[i][SLOT_VALID_BIT] & (data_word[i][KEY_W-1:0] == s1_key_q);
  end

  // lowest matching slot wins
  logic [FRAME_W-1:0] hit_frame;
  logic [FLAGS_W-1:0] hit_flags;

  always_comb begin
    hit_frame = data_word[SLOTS-1][SLOT_FRAME_LSB +: FRAME_W];
    hit_flags = data_word[SLOTS-1][SLOT_FLAGS_LSB +: FLAGS_W];
    for (int i = SLOTS - 2; i >= 0; i--) begin
      if (slot_hit[i]) begin
        hit_frame = data_word[i][SLOT_FRAME_LSB +: FRAME_W];
        hit_flags = data_word[i][SLOT_FLAGS_LSB +: FLAGS_W];
      end
    end
  end

  // bucket state
  logic              s1_lookup;
  logic              s1_invalidate;
  logic              cached;
  logic              any_hit;
  logic              link_valid;
  logic [ADDR_W-1:0] link_addr;
  logic              hit;
  logic              overflow;
  logic              respond;
  logic [STATUS_W-1:0] status;

  assign valid_index = s1_set_q;
  assign s1_lookup = s1_valid_q & ~s1_invalidate_q;
  assign s1_invalidate = s1_valid_q & s1_invalidate_q;
  assign cached = valid_bit & (tag_word[BTAG_W-1:0] == s1_btag_q);
  assign any_hit = |slot_hit;
  assign link_valid = data_word[0][WORD_W - 16];
  assign link_addr = {data_word[2][WORD_W-1 -: 16], data_word[1][WORD_W-1 -: 16], data_word[0][WORD_W-1 -: 10]};
  assign hit = s1_lookup & cached & any_hit;
  assign overflow = s1_lookup & cached & ~any_hit & link_valid & (chain_limit != 3'd0);
  assign respond = s1_invalidate | (cached & (any_hit | ~link_valid | (chain_limit == 3'd0)));

  always_comb begin
    if (s1_invalidate_q)
      status = ST_DONE;
    else if (any_hit)
      status = ST_HIT;
    else if (!link_valid)
      status = ST_NOT_FOUND;
    else
      status = ST_CHAIN_LIMIT;
  end

  // invalidation clears the set's valid bit and marks walks of the bucket
  assign valid_clear = s1_invalidate;
  assign inv_valid = s1_invalidate;
  assign inv_set = s1_set_q;
  assign inv_btag = s1_btag_q;

  // decision stage registers
  logic                 s2_valid_q;
  logic                 s2_respond_q;
  logic                 s2_primary_q;
  logic [STATUS_W-1:0]  s2_status_q;
  logic [KEY_W-1:0]     s2_key_q;
  logic [TAG_W-1:0]     s2_tag_q;
  logic [SET_W-1:0]     s2_set_q;
  logic [BTAG_W-1:0]    s2_btag_q;
  logic [FRAME_W-1:0]   s2_data_q;
  logic [FLAGS_W-1:0]   s2_flags_q;

  always_ff @(posedge clk) begin
    s2_valid_q <= ~reset & s1_valid_q;
    if (s1_valid_q) begin
      s2_respond_q <= respond;
      s2_primary_q <= ~cached;
      s2_status_q <= status;
      s2_key_q <= s1_key_q;
      s2_tag_q <= s1_tag_q;
      s2_set_q <= s1_set_q;
      s2_btag_q <= s1_btag_q;
      // the frame field carries the link address of an overflow miss
      if (hit) begin
        s2_data_q <= hit_frame;
        s2_flags_q <= hit_flags;
      end else begin
        s2_data_q <= overflow ? FRAME_W'(link_addr) : '0;
        s2_flags_q <= '0;
      end
    end
  end

  assign inflight = 2'(s1_valid_q) + 2'(s2_valid_q);

  assign pipe_push = s2_valid_q & s2_respond_q;
  assign pipe_tag = s2_tag_q;
  assign pipe_status = s2_status_q;
  assign pipe_frame = s2_data_q;
  assign pipe_flags = s2_flags_q;

  assign decide_miss = s2_valid_q & ~s2_respond_q;
  assign decide_primary = s2_primary_q;
  assign decide_key = s2_key_q;
  assign decide_tag = s2_tag_q;
  assign decide_set = s2_set_q;
  assign decide_btag = s2_btag_q;
  assign decide_link = s2_data_q[ADDR_W-1:0];

endmodule
