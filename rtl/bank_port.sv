// Spine-facing registers of the bank, on the free-running clock.
// Requests land in an input register that heads an eight-entry FIFO, whose
// credits the top holds. Responses from the pipeline and the walker share a
// short queue in front of the response register, which spends the credits of
// the top's response FIFO, and read requests spend the top's two AR slots.
module bank_port
  import ctx_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic [BANK_W-1:0]    bank_id,
  input  logic                 req_valid,
  input  logic                 req_op,
  input  logic [KEY_W-1:0]     req_key,
  input  logic [TAG_W-1:0]     req_tag,
  input  logic [SET_W-1:0]     req_set,
  input  logic [BTAG_W-1:0]    req_btag,
  output logic                 req_credit,
  output logic                 rsp_valid,
  output logic [TAG_W-1:0]     rsp_tag,
  output logic [STATUS_W-1:0]  rsp_status,
  output logic [FRAME_W-1:0]   rsp_frame,
  output logic [FLAGS_W-1:0]   rsp_flags,
  input  logic                 rsp_credit,
  output logic                 ar_valid,
  output logic [WALK_ID_W-1:0] ar_walk,
  output logic [ADDR_W-1:0]    ar_addr,
  input  logic                 ar_credit,
  input  logic                 fill_valid,
  input  logic [WALK_ID_W-1:0] fill_walk,
  input  logic                 fill_resp,
  input  logic [BEAT_W-1:0]    fill_data,
  input  logic [ADDR_W-1:0]    cfg_base,
  input  logic [2:0]           cfg_chain_limit,
  input  logic                 cfg_clear,

  // reset, wake and configuration for the gated units
  output logic                 core_reset,
  output logic                 core_enable,
  input  logic                 core_busy,
  output logic [BANK_W-1:0]    bank_id_q,
  output logic [ADDR_W-1:0]    base_q,
  output logic [2:0]           chain_limit_q,
  output logic                 clear_q,

  // request FIFO head
  output logic                 head_valid,
  output logic                 head_op,
  output logic [KEY_W-1:0]     head_key,
  output logic [TAG_W-1:0]     head_tag,
  output logic [SET_W-1:0]     head_set,
  output logic [BTAG_W-1:0]    head_btag,
  input  logic                 head_take,

  // captured fill beat
  output logic                 fill_pending,
  output logic [WALK_ID_W-1:0] fill_walk_q,
  output logic                 fill_error_q,
  output logic [BEAT_W-1:0]    fill_data_q,

  // response path
  input  logic [1:0]           pipe_inflight,
  output logic                 rsp_admit_ok,
  output logic                 walk_push_ok,
  input  logic                 pipe_push,
  input  logic [TAG_W-1:0]     pipe_tag,
  input  logic [STATUS_W-1:0]  pipe_status,
  input  logic [FRAME_W-1:0]   pipe_frame,
  input  logic [FLAGS_W-1:0]   pipe_flags,
  input  logic                 walk_push,
  input  logic [TAG_W-1:0]     walk_tag,
  input  logic [STATUS_W-1:0]  walk_status,
  input  logic [FRAME_W-1:0]   walk_frame,
  input  logic [FLAGS_W-1:0]   walk_flags,

  // read requests
  output logic                 read_credit_ok,
  input  logic                 read_issue,
  input  logic                 read_valid,
  input  logic [WALK_ID_W-1:0] read_walk,
  input  logic [ADDR_W-1:0]    read_addr
);

  localparam int ARRAY_DEPTH = BANK_REQ_CREDITS - 1;
  localparam int RQ_DEPTH = BANK_RSP_QUEUE;

  // reset and configuration
  logic core_reset_q;
  logic busy_q;

  always_ff @(posedge clk) begin
    core_reset_q <= ~rst_n;
    bank_id_q <= bank_id;
    base_q <= cfg_base;
    chain_limit_q <= cfg_chain_limit;
    clear_q <= rst_n & cfg_clear;
  end

  assign core_reset = core_reset_q;

  // request input register
  logic                in_valid_q;
  logic                in_op_q;
  logic [KEY_W-1:0]    in_key_q;
  logic [TAG_W-1:0]    in_tag_q;
  logic [SET_W-1:0]    in_set_q;
  logic [BTAG_W-1:0]   in_btag_q;

  // FIFO behind it
  logic                array_op_q   [ARRAY_DEPTH];
  logic [KEY_W-1:0]    array_key_q  [ARRAY_DEPTH];
  logic [TAG_W-1:0]    array_tag_q  [ARRAY_DEPTH];
  logic [SET_W-1:0]    array_set_q  [ARRAY_DEPTH];
  logic [BTAG_W-1:0]   array_btag_q [ARRAY_DEPTH];
  logic [2:0]          array_read_q;
  logic [2:0]          array_write_q;
  logic [2:0]          array_count_q;

  logic array_empty;
  logic bypass;
  logic pop;
  logic in_moves;

  function automatic logic [2:0] next_slot(input logic [2:0] slot);
    return (slot == 3'(ARRAY_DEPTH - 1)) ? 3'd0 : slot + 3'd1;
  endfunction

  assign array_empty = (array_count_q == 3'd0);
  assign bypass = head_take & array_empty;
  assign pop = head_take & ~array_empty;
  assign in_moves = in_valid_q & ~bypass & ((array_count_q != 3'(ARRAY_DEPTH)) | pop);

  assign head_valid = in_valid_q | ~array_empty;
  assign head_op = array_empty ? in_op_q : array_op_q[array_read_q];
  assign head_key = array_empty ? in_key_q : array_key_q[array_read_q];
  assign head_tag = array_empty ? in_tag_q : array_tag_q[array_read_q];
  assign head_set = array_empty ? in_set_q : array_set_q[array_read_q];
  assign head_btag = array_empty ? in_btag_q : array_btag_q[array_read_q];

  // The data registers below sit behind gates of their own, because on the
  // free-running clock they would draw most of an idle bank's power.
  logic in_clk;

  ctx_clock_gate u_in_gate (
    .clk      (clk),
    .enable   (req_valid | core_reset_q),
    .scan_en  (scan_en),
    .gated_clk(in_clk)
  );

  always_ff @(posedge clk) begin
    in_valid_q <= rst_n & (req_valid | (in_valid_q & ~bypass & ~in_moves));
  end

  always_ff @(posedge in_clk) begin
    if (req_valid) begin
      in_op_q <= req_op;
      in_key_q <= req_key;
      in_tag_q <= req_tag;
      in_set_q <= req_set;
      in_btag_q <= req_btag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      array_read_q <= 3'd0;
      array_write_q <= 3'd0;
      array_count_q <= 3'd0;
    end else begin
      if (pop)
        array_read_q <= next_slot(array_read_q);
      if (in_moves)
        array_write_q <= next_slot(array_write_q);
      array_count_q <= array_count_q + 3'(in_moves) - 3'(pop);
    end
  end

  // FIFO entries, each clocked only when written
  for (genvar entry = 0; entry < ARRAY_DEPTH; entry++) begin : gen_array
    logic                entry_clk;
    logic                write_here;
    logic                op_q;
    logic [KEY_W-1:0]    key_q;
    logic [TAG_W-1:0]    tag_q;
    logic [SET_W-1:0]    set_q;
    logic [BTAG_W-1:0]   btag_q;

    assign write_here = in_moves & (array_write_q == 3'(entry));

    ctx_clock_gate u_gate (
      .clk      (clk),
      .enable   (write_here | core_reset_q),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (write_here) begin
        op_q <= in_op_q;
        key_q <= in_key_q;
        tag_q <= in_tag_q;
        set_q <= in_set_q;
        btag_q <= in_btag_q;
      end
    end

    assign array_op_q[entry] = op_q;
    assign array_key_q[entry] = key_q;
    assign array_tag_q[entry] = tag_q;
    assign array_set_q[entry] = set_q;
    assign array_btag_q[entry] = btag_q;
  end

  always_ff @(posedge clk) begin
    req_credit <= rst_n & head_take;
  end

  // fill capture, clocked only when a beat arrives
  logic fill_clk;

  ctx_clock_gate u_fill_gate (
    .clk      (clk),
    .enable   (fill_valid | core_reset_q),
    .scan_en  (scan_en),
    .gated_clk(fill_clk)
  );

  always_ff @(posedge clk) begin
    fill_pending <= rst_n & fill_valid;
  end

  always_ff @(posedge fill_clk) begin
    fill_walk_q <= fill_walk;
    fill_error_q <= fill_resp;
    fill_data_q <= fill_data;
  end

  // response queue
  logic [TAG_W-1:0]    queue_tag_q    [RQ_DEPTH];
  logic [STATUS_W-1:0] queue_status_q [RQ_DEPTH];
  logic [FRAME_W-1:0]  queue_frame_q  [RQ_DEPTH];
  logic [FLAGS_W-1:0]  queue_flags_q  [RQ_DEPTH];
  logic [1:0]          queue_head_q;
  logic [1:0]          queue_tail_q;
  logic [2:0]          queue_count_q;
  logic [3:0]          rsp_credits_q;
  logic                rsp_credit_q;

  logic                incoming_valid;
  logic [TAG_W-1:0]    incoming_tag;
  logic [STATUS_W-1:0] incoming_status;
  logic [FRAME_W-1:0]  incoming_frame;
  logic [FLAGS_W-1:0]  incoming_flags;
  logic                queue_empty;
  logic                send;
  logic                enqueue;
  logic                dequeue;
  logic [3:0]          reserved;

  assign incoming_valid = pipe_push | walk_push;
  assign incoming_tag = pipe_push ? pipe_tag : walk_tag;
  assign incoming_status = pipe_push ? pipe_status : walk_status;
  assign incoming_frame = pipe_push ? pipe_frame : walk_frame;
  assign incoming_flags = pipe_push ? pipe_flags : walk_flags;

  assign queue_empty = (queue_count_q == 3'd0);
  assign send = (rsp_credits_q != 4'd0) & (incoming_valid | ~queue_empty);
  assign enqueue = incoming_valid & ~(send & queue_empty);
  assign dequeue = send & ~queue_empty;

  // Every request in the pipeline keeps a queue entry in reserve, and a walk
  // outcome also leaves one for the request that may be admitted beside it.
  assign reserved = 4'(queue_count_q) + 4'(pipe_inflight);
  assign rsp_admit_ok = (reserved < 4'(RQ_DEPTH));
  assign walk_push_ok = ~pipe_push & (reserved < 4'(RQ_DEPTH - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head_q <= 2'd0;
      queue_tail_q <= 2'd0;
      queue_count_q <= 3'd0;
    end else begin
      if (dequeue)
        queue_head_q <= queue_head_q + 2'd1;
      if (enqueue)
        queue_tail_q <= queue_tail_q + 2'd1;
      queue_count_q <= queue_count_q + 3'(enqueue) - 3'(dequeue);
    end
  end

  // queue entries, each clocked only when written
  for (genvar entry = 0; entry < RQ_DEPTH; entry++) begin : gen_queue
    logic                entry_clk;
    logic                write_here;
    logic [TAG_W-1:0]    tag_q;
    logic [STATUS_W-1:0] status_q;
    logic [FRAME_W-1:0]  frame_q;
    logic [FLAGS_W-1:0]  flags_q;

    assign write_here = enqueue & (queue_tail_q == 2'(entry));

    ctx_clock_gate u_gate (
      .clk      (clk),
      .enable   (write_here | core_reset_q),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (write_here) begin
        tag_q <= incoming_tag;
        status_q <= incoming_status;
        frame_q <= incoming_frame;
        flags_q <= incoming_flags;
      end
    end

    assign queue_tag_q[entry] = tag_q;
    assign queue_status_q[entry] = status_q;
    assign queue_frame_q[entry] = frame_q;
    assign queue_flags_q[entry] = flags_q;
  end

  // response register and its credits
  always_ff @(posedge clk) begin
    rsp_credit_q <= rst_n & rsp_credit;
    rsp_valid <= rst_n & send;
    if (!rst_n)
      rsp_credits_q <= 4'(BANK_RSP_CREDITS);
    else
      rsp_credits_q <= rsp_credits_q - 4'(send) + 4'(rsp_credit_q);
  end

  logic rsp_clk;

  ctx_clock_gate u_rsp_gate (
    .clk      (clk),
    .enable   (send | core_reset_q),
    .scan_en  (scan_en),
    .gated_clk(rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    if (send) begin
      rsp_tag <= queue_empty ? incoming_tag : queue_tag_q[queue_head_q];
      rsp_status <= queue_empty ? incoming_status : queue_status_q[queue_head_q];
      rsp_frame <= queue_empty ? incoming_frame : queue_frame_q[queue_head_q];
      rsp_flags <= queue_empty ? incoming_flags : queue_flags_q[queue_head_q];
    end
  end

  // read request register and its credits
  logic [1:0] ar_credits_q;
  logic       ar_credit_q;

  assign read_credit_ok = (ar_credits_q != 2'd0);

  always_ff @(posedge clk) begin
    ar_credit_q <= rst_n & ar_credit;
    ar_valid <= rst_n & read_valid;
    if (!rst_n)
      ar_credits_q <= 2'(BANK_AR_CREDITS);
    else
      ar_credits_q <= ar_credits_q - 2'(read_issue) + 2'(ar_credit_q);
  end

  logic ar_clk;

  ctx_clock_gate u_ar_gate (
    .clk      (clk),
    .enable   (read_valid | core_reset_q),
    .scan_en  (scan_en),
    .gated_clk(ar_clk)
  );

  always_ff @(posedge ar_clk) begin
    if (read_valid) begin
      ar_walk <= read_walk;
      ar_addr <= read_addr;
    end
  end

  // wake logic for the root clock gate
  always_ff @(posedge clk) begin
    busy_q <= rst_n & (core_busy | in_valid_q | ~array_empty | fill_pending);
  end

  assign core_enable = busy_q | in_valid_q | fill_pending | core_reset_q | clear_q;

endmodule
