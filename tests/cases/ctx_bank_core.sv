// The units behind the bank's root clock gate, connected as in ctx_bank, for the root gate proof
module ctx_bank_core
  import ctx_pkg::*;
#(
  parameter int WALKS = 14
) (
  input  logic                 clk,
  input  logic                 core_reset,
  input  logic [BANK_W-1:0]    bank_id_q,
  input  logic [ADDR_W-1:0]    base_q,
  input  logic [2:0]           chain_limit_q,
  input  logic                 clear_q,

  input  logic                 head_valid,
  input  logic                 head_op,
  input  logic [KEY_W-1:0]     head_key,
  input  logic [TAG_W-1:0]     head_tag,
  input  logic [SET_W-1:0]     head_set,
  input  logic [BTAG_W-1:0]    head_btag,

  input  logic                 fill_pending,
  input  logic [WALK_ID_W-1:0] fill_walk_q,
  input  logic                 fill_error_q,
  input  logic [BEAT_W-1:0]    fill_data_q,

  input  logic                 rsp_admit_ok,
  input  logic                 walk_push_ok,
  input  logic                 read_credit_ok,

  output logic                 busy_original,
  output logic                 busy_patched
);

  logic                 head_take;
  logic                 walker_busy;
  logic [1:0]           inflight;
  logic                 missq_admit_ok;

  logic                 install;
  logic [SET_W-1:0]     install_set;
  logic [BTAG_W-1:0]    install_btag;

  logic                 replay_valid;
  logic [KEY_W-1:0]     replay_key;
  logic [TAG_W-1:0]     replay_tag;
  logic [SET_W-1:0]     replay_set;
  logic [BTAG_W-1:0]    replay_btag;
  logic                 replay_take;

  logic [SET_W-1:0]     valid_index;
  logic                 valid_bit;
  logic                 valid_clear;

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

  logic                 pipe_push;
  logic [TAG_W-1:0]     pipe_tag;
  logic [STATUS_W-1:0]  pipe_status;
  logic [FRAME_W-1:0]   pipe_frame;
  logic [FLAGS_W-1:0]   pipe_flags;
  logic                 walk_push;
  logic [TAG_W-1:0]     walk_tag;
  logic [STATUS_W-1:0]  walk_status;
  logic [FRAME_W-1:0]   walk_frame;
  logic [FLAGS_W-1:0]   walk_flags;

  logic                 read_issue;
  logic                 read_valid;
  logic [WALK_ID_W-1:0] read_walk;
  logic [ADDR_W-1:0]    read_addr;

  bank_lookup u_lookup (
    .clk           (clk),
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
    .clk        (clk),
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
    .clk           (clk),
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
    .read_credit_ok(read_credit_ok),
    .read_issue    (read_issue),
    .read_valid    (read_valid),
    .read_walk     (read_walk),
    .read_addr     (read_addr),
    .busy          (walker_busy)
  );

  // core_busy of the original and of the patched ctx_bank, written by the proof script
  `include "core_busy.svh"

endmodule

// SRAMs as boxes, whose read data the proof takes as free at every step
(* blackbox *)
module ctx_sram_256x128 (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);
endmodule

(* blackbox *)
module ctx_sram_256x32 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);
endmodule
