// Lookup port front end
//
// Packets enter an input register, with one skid entry behind the registered
// lk_req_ready. The first hash stage adds the seed, and the second mixes the
// sum, picks the bank, set and bucket tag and pushes the packet into that
// bank's request queue, which sends to the bank against request credits.
// Configuration packets, INVALIDATE_ALL and FENCE wait in the hash stage until
// every earlier packet has been answered, then act and answer through ctx_merge.
module ctx_front
  import ctx_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             west_rst_n,
  input  logic                             spine_rst_n,
  input  logic                             scan_en,

  input  logic                             lk_req_valid,
  output logic                             lk_req_ready,
  input  logic [OP_W-1:0]                  lk_req_op,
  input  logic [KEY_W-1:0]                 lk_req_key,
  input  logic [TAG_W-1:0]                 lk_req_tag,

  output logic [NUM_BANKS-1:0]             req_valid,
  output logic [NUM_BANKS-1:0]             req_op,
  output logic [NUM_BANKS-1:0][KEY_W-1:0]  req_key,
  output logic [NUM_BANKS-1:0][TAG_W-1:0]  req_tag,
  output logic [NUM_BANKS-1:0][SET_W-1:0]  req_set,
  output logic [NUM_BANKS-1:0][BTAG_W-1:0] req_btag,
  input  logic [NUM_BANKS-1:0]             req_credit,

  output logic [ADDR_W-1:0]                cfg_base,
  output logic [2:0]                       cfg_chain_limit,
  output logic                             cfg_clear,

  output logic                             own_valid,
  output logic                             own_bad_op,
  output logic [TAG_W-1:0]                 own_tag,
  input  logic                             own_room,
  input  logic                             rsp_sent
);

  localparam int QUEUE_DEPTH = 4;
  localparam int OUTSTANDING_W = 12;
  localparam int BUCKET_W = SET_W + BTAG_W + BANK_W;

  typedef struct packed {
    logic [OP_W-1:0]  op;
    logic [KEY_W-1:0] key;
    logic [TAG_W-1:0] tag;
  } packet_t;

  typedef struct packed {
    logic              op;
    logic [KEY_W-1:0]  key;
    logic [TAG_W-1:0]  tag;
    logic [SET_W-1:0]  set;
    logic [BTAG_W-1:0] btag;
  } request_t;

  logic [4:0]               size;
  logic [KEY_W-1:0]         seed;
  logic [OUTSTANDING_W-1:0] outstanding;
  logic                     left;
  logic                     sent;
  logic                     drain_pending;
  logic                     drain_pending_next;
  logic                     drain_go;

  // input register and skid entry
  packet_t port_packet;
  packet_t input_packet;
  packet_t skid_packet;
  logic    input_valid;
  logic    skid_valid;
  logic    skid_valid_next;
  logic    accept;
  logic    input_free;
  logic    input_load;
  logic    skid_load;
  logic    input_clk;
  logic    skid_clk;
  logic    hash_free;

  assign port_packet = '{op: lk_req_op, key: lk_req_key, tag: lk_req_tag};
  assign accept = lk_req_valid && lk_req_ready;
  assign input_free = !input_valid || hash_free;
  assign input_load = input_free && (skid_valid || accept);
  assign skid_load = accept && !input_free;
  assign skid_valid_next = !input_free && (skid_valid || accept);

  always_ff @(posedge clk) begin
    if (!spine_rst_n) begin
      input_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (input_free) begin
        input_valid <= skid_valid || accept;
      end
      skid_valid <= skid_valid_next;
    end
  end

  ctx_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (input_load || !spine_rst_n),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_packet <= skid_valid ? skid_packet : port_packet;
  end

  ctx_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load || !spine_rst_n),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_packet <= port_packet;
  end

  // Ready falls at the edge that fills the skid entry or takes a draining
  // packet, so nothing is taken behind a drain. After reset it first rises at
  // the edge from which this unit runs, one edge after the pin is seen high.
  always_comb begin
    drain_pending_next = drain_pending;
    if (accept && lk_req_op != OP_LOOKUP && lk_req_op != OP_INVALIDATE_KEY && lk_req_op <= OP_FENCE) begin
      drain_pending_next = 1'b1;
    end else if (drain_go) begin
      drain_pending_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    lk_req_ready <= rst_n && west_rst_n && (!spine_rst_n || (!skid_valid_next && !drain_pending_next));
  end

  // first hash stage
  logic             hash_valid;
  logic [OP_W-1:0]  hash_op;
  logic [KEY_W-1:0] hash_key;
  logic [KEY_W-1:0] hash_sum;
  logic [TAG_W-1:0] hash_tag;
  logic             hash_leaves;
  logic             hash_clk;

  assign hash_free = !hash_valid || hash_leaves;

  always_ff @(posedge clk) begin
    if (!spine_rst_n) begin
      hash_valid <= 1'b0;
    end else if (hash_free) begin
      hash_valid <= input_valid;
    end
  end

  ctx_clock_gate u_hash_gate (
    .clk       (clk),
    .enable    ((input_valid && hash_free) || !spine_rst_n),
    .scan_en   (scan_en),
    .gated_clk (hash_clk)
  );

  always_ff @(posedge hash_clk) begin
    hash_op <= input_packet.op;
    hash_key <= input_packet.key;
    hash_sum <= input_packet.key + seed;
    hash_tag <= input_packet.tag;
  end

  // second hash stage and steering
  /* verilator lint_off UNUSEDSIGNAL */
  logic [KEY_W-1:0]     mixed;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [BUCKET_W-1:0]  size_mask;
  logic [BUCKET_W-1:0]  bucket;
  logic [BANK_W-1:0]    bank;
  request_t             steered;
  logic                 to_bank;
  logic                 bad_op;
  logic [NUM_BANKS-1:0] bank_room;
  logic [NUM_BANKS-1:0] push;

  assign mixed = hash_mix(hash_sum);

  always_comb begin
    for (int bit_index = 0; bit_index < BUCKET_W; bit_index++) begin
      size_mask[bit_index] = bit_index < int'(SIZE_MIN) || int'(size) > bit_index;
    end
  end

  assign bucket = mixed[BUCKET_W-1:0] & size_mask;
  assign bank = bucket[BANK_W-1:0];
  assign steered = '{
    op:   hash_op == OP_INVALIDATE_KEY,
    key:  hash_key,
    tag:  hash_tag,
    set:  bucket[BANK_W +: SET_W],
    btag: bucket[BANK_W + SET_W +: BTAG_W]
  };

  assign to_bank = hash_op == OP_LOOKUP || hash_op == OP_INVALIDATE_KEY;
  assign bad_op = hash_op > OP_FENCE;
  assign drain_go = hash_valid && !to_bank && !bad_op && outstanding == '0 && !left && own_room;

  always_comb begin
    if (to_bank) begin
      hash_leaves = bank_room[bank];
    end else if (bad_op) begin
      hash_leaves = own_room;
    end else begin
      hash_leaves = drain_go;
    end
  end

  for (genvar k = 0; k < NUM_BANKS; k++) begin : g_push
    assign push[k] = hash_valid && to_bank && bank == BANK_W'(k) && bank_room[k];
  end

  // drains
  logic size_ok;
  logic limit_ok;
  logic value_ok;
  logic clears;

  assign size_ok = hash_key[4:0] >= SIZE_MIN && hash_key[4:0] <= SIZE_MAX;
  assign limit_ok = hash_key[2:0] <= CHAIN_LIMIT_MAX;
  assign value_ok = !(hash_op == OP_SET_SIZE && !size_ok) && !(hash_op == OP_SET_CHAIN_LIMIT && !limit_ok);
  assign clears = value_ok && (hash_op == OP_SET_BASE_LO || hash_op == OP_SET_BASE_HI || hash_op == OP_SET_SIZE
                               || hash_op == OP_SET_SEED || hash_op == OP_INVALIDATE_ALL);

  // The count takes packets that left and responses that were sent one edge
  // late, to keep late inputs out of its adder. A drain therefore also waits
  // for left to clear.
  always_ff @(posedge clk) begin
    if (!spine_rst_n) begin
      drain_pending <= 1'b0;
      left <= 1'b0;
      sent <= 1'b0;
      outstanding <= '0;
    end else begin
      drain_pending <= drain_pending_next;
      left <= hash_valid && hash_leaves;
      sent <= rsp_sent;
      outstanding <= outstanding + OUTSTANDING_W'(left) - OUTSTANDING_W'(sent);
    end
  end

  // configuration registers
  always_ff @(posedge clk) begin
    if (!spine_rst_n) begin
      cfg_base <= '0;
      size <= SIZE_RESET;
      seed <= '0;
      cfg_chain_limit <= CHAIN_LIMIT_RESET;
      cfg_clear <= 1'b0;
    end else begin
      cfg_clear <= drain_go && clears;
      if (drain_go) begin
        case (hash_op)
          OP_SET_BASE_LO: cfg_base[KEY_W-1:0] <= hash_key;
          OP_SET_BASE_HI: cfg_base[ADDR_W-1:KEY_W] <= hash_key[ADDR_W-KEY_W-1:0];
          OP_SET_SIZE: if (size_ok) size <= hash_key[4:0];
          OP_SET_SEED: seed <= hash_key;
          OP_SET_CHAIN_LIMIT: if (limit_ok) cfg_chain_limit <= hash_key[2:0];
          default: ;
        endcase
      end
    end
  end

  // own answers, pushed into ctx_merge
  assign own_valid = hash_valid && !to_bank && hash_leaves;
  assign own_bad_op = bad_op || !value_ok;
  assign own_tag = hash_tag;

  // bank request queues
  for (genvar k = 0; k < NUM_BANKS; k++) begin : g_queue
    request_t   entry [QUEUE_DEPTH];
    logic [2:0] count;
    logic [2:0] count_next;
    logic [3:0] credits;
    logic [3:0] credits_next;
    logic       credit_returned;
    logic       sending;
    logic [1:0] write_index;

    // The head entry drives the bank port, and sending marks the cycle in
    // which the bank takes it. It pops at the end of that cycle.
    assign write_index = 2'(count - 3'(sending));
    assign count_next = count - 3'(sending) + 3'(push[k]);
    assign credits_next = credits - 4'(sending) + 4'(credit_returned);
    assign bank_room[k] = count != 3'(QUEUE_DEPTH) || sending;

    always_ff @(posedge clk) begin
      if (!spine_rst_n) begin
        count <= '0;
        credits <= 4'(BANK_REQ_CREDITS);
        credit_returned <= 1'b0;
        sending <= 1'b0;
      end else begin
        count <= count_next;
        credits <= credits_next;
        credit_returned <= req_credit[k];
        sending <= count_next != '0 && credits_next != '0;
      end
    end

    for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
      logic write;
      logic shift;
      logic entry_clk;

      assign write = push[k] && write_index == 2'(i);
      assign shift = sending && count > 3'(i + 1);

      ctx_clock_gate u_gate (
        .clk       (clk),
        .enable    (write || shift || !spine_rst_n),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      request_t stored;

      if (i < QUEUE_DEPTH - 1) begin : g_shift
        always_ff @(posedge entry_clk) begin
          stored <= write ? steered : entry[i+1];
        end
      end else begin : g_last
        always_ff @(posedge entry_clk) begin
          stored <= steered;
        end
      end

      assign entry[i] = stored;
    end

    assign req_valid[k] = sending;
    assign req_op[k] = entry[0].op;
    assign req_key[k] = entry[0].key;
    assign req_tag[k] = entry[0].tag;
    assign req_set[k] = entry[0].set;
    assign req_btag[k] = entry[0].btag;
  end

endmodule
