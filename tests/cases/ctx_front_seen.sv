// The front end as the banks see it, with each bank's request fields zeroed while its req_valid is low
module ctx_front_seen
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

  logic [NUM_BANKS-1:0]             front_op;
  logic [NUM_BANKS-1:0][KEY_W-1:0]  front_key;
  logic [NUM_BANKS-1:0][TAG_W-1:0]  front_tag;
  logic [NUM_BANKS-1:0][SET_W-1:0]  front_set;
  logic [NUM_BANKS-1:0][BTAG_W-1:0] front_btag;

  ctx_front u_front (
    .clk            (clk),
    .rst_n          (rst_n),
    .west_rst_n     (west_rst_n),
    .spine_rst_n    (spine_rst_n),
    .scan_en        (scan_en),
    .lk_req_valid   (lk_req_valid),
    .lk_req_ready   (lk_req_ready),
    .lk_req_op      (lk_req_op),
    .lk_req_key     (lk_req_key),
    .lk_req_tag     (lk_req_tag),
    .req_valid      (req_valid),
    .req_op         (front_op),
    .req_key        (front_key),
    .req_tag        (front_tag),
    .req_set        (front_set),
    .req_btag       (front_btag),
    .req_credit     (req_credit),
    .cfg_base       (cfg_base),
    .cfg_chain_limit(cfg_chain_limit),
    .cfg_clear      (cfg_clear),
    .own_valid      (own_valid),
    .own_bad_op     (own_bad_op),
    .own_tag        (own_tag),
    .own_room       (own_room),
    .rsp_sent       (rsp_sent)
  );

  // bank_port loads its input register only while req_valid is high
  for (genvar k = 0; k < NUM_BANKS; k++) begin : g_bank
    assign req_op[k] = req_valid[k] & front_op[k];
    assign req_key[k] = req_valid[k] ? front_key[k] : '0;
    assign req_tag[k] = req_valid[k] ? front_tag[k] : '0;
    assign req_set[k] = req_valid[k] ? front_set[k] : '0;
    assign req_btag[k] = req_valid[k] ? front_btag[k] : '0;
  end

endmodule
