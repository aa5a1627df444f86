// Thermal-CTX bank partition: port registers, lookup pipeline, walker and valid bits
module ctx_bank
  import ctx_pkg::*;
#(
  parameter int WALKS = 14
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [BANK_CHAINS-1:0] scan_in,
  output logic [BANK_CHAINS-1:0] scan_out,

  input  logic [BANK_W-1:0]      bank_id,

  input  logic                   req_valid,
  input  logic                   req_op,
  input  logic [KEY_W-1:0]       req_key,
  input  logic [TAG_W-1:0]       req_tag,
  input  logic [SET_W-1:0]       req_set,
  input  logic [BTAG_W-1:0]      req_btag,
  output logic                   req_credit,

  output logic                   rsp_valid,
  output logic [TAG_W-1:0]       rsp_tag,
  output logic [STATUS_W-1:0]    rsp_status,
  output logic [FRAME_W-1:0]     rsp_frame,
  output logic [FLAGS_W-1:0]     rsp_flags,
  input  logic                   rsp_credit,

  output logic                   ar_valid,
  output logic [WALK_ID_W-1:0]   ar_walk,
  output logic [ADDR_W-1:0]      ar_addr,
  input  logic                   ar_credit,

  input  logic                   fill_valid,
  input  logic [WALK_ID_W-1:0]   fill_walk,
  input  logic                   fill_resp,
  input  logic [BEAT_W-1:0]      fill_data,

  input  logic [ADDR_W-1:0]      cfg_base,
  input  logic [2:0]             cfg_chain_limit,
  input  logic                   cfg_clear
);

  // chains are stitched by the layout flow
  assign scan_out = '0;

  // reset, clocks and configuration
  logic                 core_reset;
  logic                 core_enable;
  logic                 core_busy;
  logic                 walker_busy;
  logic                 core_clk;
  logic [BANK_W-1:0]    bank_id_q;
  logic [ADDR_W-1:0]    base_q;
  logic [2:0]           chain_limit_q;
  logic                 clear_q;

  // request FIFO head
  logic                 head_valid;
  logic                 head_op;
  logic [KEY_W-1:0]     head_key;
  logic [TAG_W-1:0]     head_tag;
  logic [SET_W-1:0]     head_set;
  logic [BTAG_W-1:0]    head_btag;
  logic                 head_take;

  // fill
  logic                 fill_pending;
  logic [WALK_ID_W-1:0] fill_walk_q;
  logic                 fill_error_q;
  logic [BEAT_W-1:0]    fill_data_q;
  logic                 install;
  logic [SET_W-1:0]     install_set;
  logic [BTAG_W-1:0]    install_btag;

  // replays and admission
  logic                 replay_valid;
  logic [KEY_W-1:0]     replay_key;
  logic [TAG_W-1:0]     replay_tag;
  logic [SET_W-1:0]     replay_set;
  logic [BTAG_W-1:0]    replay_btag;
  logic                 replay_take;
  logic [1:0]           inflight;
  logic                 rsp_admit_ok;
  logic                 missq_admit_ok;
  logic                 outcome_waiting;

  // valid bits
  logic [SET_W-1:0]     valid_index;
  logic                 valid_bit;
  logic                 valid_clear;

  // compare and decision stages
  logic                 inv_valid;
  logic [SET_W-1:0]     inv_set;
  logic [BTAG_W-1:0]    inv_btag;
  logic                 decide_miss;
  logic                 decide_primary;
  logic [KEY_W-1:0]     decide_key;
  logic [TAG_W-1:0]     decide_tag;
  logic [SET_W-1:0]     decide_set;
  logic [BTAG_W-1:0]    decide_btag;
  logic [ADDR_W-1:0]    decide_link;

  // response path
  logic                 pipe_push;
  logic [TAG_W-1:0]     pipe_tag;
  logic [STATUS_W-1:0]  pipe_status;
  logic [FRAME_W-1:0]   pipe_frame;
  logic [FLAGS_W-1:0]   pipe_flags;
  logic                 walk_push_ok;
  logic                 walk_push;
  logic [TAG_W-1:0]     walk_tag;
  logic [STATUS_W-1:0]  walk_status;
  logic [FRAME_W-1:0]   walk_frame;
  logic [FLAGS_W-1:0]   walk_flags;

  // read requests
  logic                 read_credit_ok;
  logic                 read_issue;
  logic                 read_valid;
  logic [WALK_ID_W-1:0] read_walk;
  logic [ADDR_W-1:0]    read_addr;

  bank_port u_port (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .bank_id        (bank_id),
    .req_valid      (req_valid),
    .req_op         (req_op),
    .req_key        (req_key),
    .req_tag        (req_tag),
    .req_set        (req_set),
    .req_btag       (req_btag),
    .req_credit     (req_credit),
    .rsp_valid      (rsp_valid),
    .rsp_tag        (rsp_tag),
    .rsp_status     (rsp_status),
    .rsp_frame      (rsp_frame),
    .rsp_flags      (rsp_flags),
    .rsp_credit     (rsp_credit),
    .ar_valid       (ar_valid),
    .ar_walk        (ar_walk),
    .ar_addr        (ar_addr),
    .ar_credit      (ar_credit),
    .fill_valid     (fill_valid),
    .fill_walk      (fill_walk),
    .fill_resp      (fill_resp),
    .fill_data      (fill_data),
    .cfg_base       (cfg_base),
    .cfg_chain_limit(cfg_chain_limit),
    .cfg_clear      (cfg_clear),
    .core_reset     (core_reset),
    .core_enable    (core_enable),
    .core_busy      (core_busy),
    .bank_id_q      (bank_id_q),
    .base_q         (base_q),
    .chain_limit_q  (chain_limit_q),
    .clear_q        (clear_q),
    .head_valid     (head_valid),
    .head_op        (head_op),
    .head_key       (head_key),
    .head_tag       (head_tag),
    .head_set       (head_set),
    .head_btag      (head_btag),
    .head_take      (head_take),
    .fill_pending   (fill_pending),
    .fill_walk_q    (fill_walk_q),
    .fill_error_q   (fill_error_q),
    .fill_data_q    (fill_data_q),
    .pipe_inflight  (inflight),
    .rsp_admit_ok   (rsp_admit_ok),
    .walk_push_ok   (walk_push_ok),
    .pipe_push      (pipe_push),
    .pipe_tag       (pipe_tag),
    .pipe_status    (pipe_status),
    .pipe_frame     (pipe_frame),
    .pipe_flags     (pipe_flags),
    .walk_push      (walk_push),
    .walk_tag       (walk_tag),
    .walk_status    (walk_status),
    .walk_frame     (walk_frame),
    .walk_flags     (walk_flags),
    .read_credit_ok (read_credit_ok),
    .read_issue     (read_issue),
    .read_valid     (read_valid),
    .read_walk      (read_walk),
    .read_addr      (read_addr)
  );

  // root gate for everything behind the port registers
  ctx_clock_gate u_root_gate (
    .clk      (clk),
    .enable   (core_enable),
    .scan_en  (scan_en),
    .gated_clk(core_clk)
  );

  bank_lookup u_lookup (
    .clk           (core_clk),
    .reset         (core_reset),
    .chain_limit   (chain_limit_q),
    .head_valid    (head_valid),
    .head_op       (head_op),
    .head_key      (head_key),
    .head_tag      (head_tag),
    .head_set      (head_set),
    .head_btag     (head_btag),
    .head_take     (head_take),
    .replay_valid  (replay_valid),
    .replay_key    (replay_key),
    .replay_tag    (replay_tag),
    .replay_set    (replay_set),
    .replay_btag   (replay_btag),
    .replay_take   (replay_take),
    .rsp_admit_ok  (rsp_admit_ok),
    .missq_admit_ok(missq_admit_ok),
    .outcome_waiting(outcome_waiting),
    .inflight      (inflight),
    .fill_pending  (fill_pending),
    .install       (install),
    .install_set   (install_set),
    .install_btag  (install_btag),
    .fill_data     (fill_data_q),
    .valid_index   (valid_index),
    .valid_bit     (valid_bit),
    .valid_clear   (valid_clear),
    .inv_valid     (inv_valid),
    .inv_set       (inv_set),
    .inv_btag      (inv_btag),
    .decide_miss   (decide_miss),
    .decide_primary(decide_primary),
    .decide_key    (decide_key),
    .decide_tag    (decide_tag),
    .decide_set    (decide_set),
    .decide_btag   (decide_btag),
    .decide_link   (decide_link),
    .pipe_push     (pipe_push),
    .pipe_tag      (pipe_tag),
    .pipe_status   (pipe_status),
    .pipe_frame    (pipe_frame),
    .pipe_flags    (pipe_flags)
  );

  bank_valid u_valid (
    .clk        (core_clk),
    .reset      (core_reset),
    .clear_all  (clear_q),
    .set_valid  (install),
    .set_index  (install_set),
    .clear_valid(valid_clear),
    .clear_index(valid_index),
    .read_index (valid_index),
    .read_bit   (valid_bit)
  );

  bank_walker #(.WALKS(WALKS)) u_walker (
    .clk           (core_clk),
    .reset         (core_reset),
    .base          (base_q),
    .chain_limit   (chain_limit_q),
    .bank_id       (bank_id_q),
    .inv_valid     (inv_valid),
    .inv_set       (inv_set),
    .inv_btag      (inv_btag),
    .decide_miss   (decide_miss),
    .decide_primary(decide_primary),
    .decide_key    (decide_key),
    .decide_tag    (decide_tag),
    .decide_set    (decide_set),
    .decide_btag   (decide_btag),
    .decide_link   (decide_link),
    .fill_pending  (fill_pending),
    .fill_walk     (fill_walk_q),
    .fill_error    (fill_error_q),
    .fill_data     (fill_data_q),
    .install       (install),
    .install_set   (install_set),
    .install_btag  (install_btag),
    .replay_valid  (replay_valid),
    .replay_key    (replay_key),
    .replay_tag    (replay_tag),
    .replay_set    (replay_set),
    .replay_btag   (replay_btag),
    .replay_take   (replay_take),
    .inflight      (inflight),
    .missq_admit_ok(missq_admit_ok),
    .walk_push_ok  (walk_push_ok),
    .walk_push     (walk_push),
    .walk_tag      (walk_tag),
    .walk_status   (walk_status),
    .walk_frame    (walk_frame),
    .walk_flags    (walk_flags),
    .outcome_waiting(outcome_waiting),
    .read_credit_ok(read_credit_ok),
    .read_issue    (read_issue),
    .read_valid    (read_valid),
    .read_walk     (read_walk),
    .read_addr     (read_addr),
    .busy          (walker_busy)
  );

  assign core_busy = walker_busy | (inflight != 2'd0);

endmodule
