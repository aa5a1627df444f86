// Thermal-CTX top level: front end, response merge, AXI read master and eight banks
module thermal_ctx
  import ctx_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_W-1:0]           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_W-1:0]           scan_out,

  input  logic                        lk_req_valid,
  output logic                        lk_req_ready,
  input  logic [OP_W-1:0]             lk_req_op,
  input  logic [KEY_W-1:0]            lk_req_key,
  input  logic [TAG_W-1:0]            lk_req_tag,
  output logic                        lk_rsp_valid,
  input  logic                        lk_rsp_ready,
  output logic [TAG_W-1:0]            lk_rsp_tag,
  output logic [STATUS_W-1:0]         lk_rsp_status,
  output logic [FRAME_W-1:0]          lk_rsp_frame,
  output logic [FLAGS_W-1:0]          lk_rsp_flags,

  output logic                        m_axi_arvalid,
  input  logic                        m_axi_arready,
  output logic [ADDR_W+5:0]           m_axi_araddr,
  output logic [BANK_W+WALK_ID_W-1:0] m_axi_arid,
  input  logic                        m_axi_rvalid,
  output logic                        m_axi_rready,
  input  logic [BEAT_W-1:0]           m_axi_rdata,
  input  logic [BANK_W+WALK_ID_W-1:0] m_axi_rid,
  input  logic [1:0]                  m_axi_rresp,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                        m_axi_rlast
  /* verilator lint_on UNUSEDSIGNAL */
);

  // The top's own chains are stitched in the layout.
  assign scan_out[TOP_CHAINS-1:0] = '0;

  // reset
  logic                 west_rst_n;
  logic                 east_rst_n;
  logic                 west_spine_rst_n;
  logic                 east_spine_rst_n;
  logic [NUM_BANKS-1:0] bank_rst_n;

  ctx_reset_pipe u_reset_pipe (
    .clk              (clk),
    .rst_n            (rst_n),
    .west_rst_n       (west_rst_n),
    .east_rst_n       (east_rst_n),
    .west_spine_rst_n (west_spine_rst_n),
    .east_spine_rst_n (east_spine_rst_n),
    .bank_rst_n       (bank_rst_n)
  );

  // bank buses
  logic [NUM_BANKS-1:0]                req_valid;
  logic [NUM_BANKS-1:0]                req_op;
  logic [NUM_BANKS-1:0][KEY_W-1:0]     req_key;
  logic [NUM_BANKS-1:0][TAG_W-1:0]     req_tag;
  logic [NUM_BANKS-1:0][SET_W-1:0]     req_set;
  logic [NUM_BANKS-1:0][BTAG_W-1:0]    req_btag;
  logic [NUM_BANKS-1:0]                req_credit;
  logic [NUM_BANKS-1:0]                rsp_valid;
  logic [NUM_BANKS-1:0][TAG_W-1:0]     rsp_tag;
  logic [NUM_BANKS-1:0][STATUS_W-1:0]  rsp_status;
  logic [NUM_BANKS-1:0][FRAME_W-1:0]   rsp_frame;
  logic [NUM_BANKS-1:0][FLAGS_W-1:0]   rsp_flags;
  logic [NUM_BANKS-1:0]                rsp_credit;
  logic [NUM_BANKS-1:0]                ar_valid;
  logic [NUM_BANKS-1:0][WALK_ID_W-1:0] ar_walk;
  logic [NUM_BANKS-1:0][ADDR_W-1:0]    ar_addr;
  logic [NUM_BANKS-1:0]                ar_credit;
  logic [NUM_BANKS-1:0]                fill_valid;
  logic [WALK_ID_W-1:0]                fill_walk;
  logic                                fill_resp;
  logic [BEAT_W-1:0]                   fill_data;
  logic [ADDR_W-1:0]                   cfg_base;
  logic [2:0]                          cfg_chain_limit;
  logic                                cfg_clear;

  // front end answers and departures
  logic             own_valid;
  logic             own_bad_op;
  logic [TAG_W-1:0] own_tag;
  logic             own_room;
  logic             rsp_sent;

  ctx_front u_front (
    .clk             (clk),
    .rst_n           (rst_n),
    .west_rst_n      (west_rst_n),
    .spine_rst_n     (west_spine_rst_n),
    .scan_en         (scan_en),
    .lk_req_valid    (lk_req_valid),
    .lk_req_ready    (lk_req_ready),
    .lk_req_op       (lk_req_op),
    .lk_req_key      (lk_req_key),
    .lk_req_tag      (lk_req_tag),
    .req_valid       (req_valid),
    .req_op          (req_op),
    .req_key         (req_key),
    .req_tag         (req_tag),
    .req_set         (req_set),
    .req_btag        (req_btag),
    .req_credit      (req_credit),
    .cfg_base        (cfg_base),
    .cfg_chain_limit (cfg_chain_limit),
    .cfg_clear       (cfg_clear),
    .own_valid       (own_valid),
    .own_bad_op      (own_bad_op),
    .own_tag         (own_tag),
    .own_room        (own_room),
    .rsp_sent        (rsp_sent)
  );

  ctx_merge u_merge (
    .clk           (clk),
    .rst_n         (rst_n),
    .spine_rst_n   (west_spine_rst_n),
    .scan_en       (scan_en),
    .rsp_valid     (rsp_valid),
    .rsp_tag       (rsp_tag),
    .rsp_status    (rsp_status),
    .rsp_frame     (rsp_frame),
    .rsp_flags     (rsp_flags),
    .rsp_credit    (rsp_credit),
    .own_valid     (own_valid),
    .own_bad_op    (own_bad_op),
    .own_tag       (own_tag),
    .own_room      (own_room),
    .lk_rsp_valid  (lk_rsp_valid),
    .lk_rsp_ready  (lk_rsp_ready),
    .lk_rsp_tag    (lk_rsp_tag),
    .lk_rsp_status (lk_rsp_status),
    .lk_rsp_frame  (lk_rsp_frame),
    .lk_rsp_flags  (lk_rsp_flags),
    .rsp_sent      (rsp_sent)
  );

  ctx_axi u_axi (
    .clk           (clk),
    .rst_n         (rst_n),
    .east_rst_n    (east_rst_n),
    .spine_rst_n   (east_spine_rst_n),
    .scan_en       (scan_en),
    .ar_valid      (ar_valid),
    .ar_walk       (ar_walk),
    .ar_addr       (ar_addr),
    .ar_credit     (ar_credit),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arid    (m_axi_arid),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rresp   (m_axi_rresp),
    .fill_valid    (fill_valid),
    .fill_walk     (fill_walk),
    .fill_resp     (fill_resp),
    .fill_data     (fill_data)
  );

  // banks, 0 to 3 in the lower row and 4 to 7 mirrored above
  ctx_bank u_bank0 (
    .clk             (clk),
    .rst_n           (bank_rst_n[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[TOP_CHAINS + 0*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out        (scan_out[TOP_CHAINS + 0*BANK_CHAINS +: BANK_CHAINS]),
    .bank_id         (BANK_W'(0)),
    .req_valid       (req_valid[0]),
    .req_op          (req_op[0]),
    .req_key         (req_key[0]),
    .req_tag         (req_tag[0]),
    .req_set         (req_set[0]),
    .req_btag        (req_btag[0]),
    .req_credit      (req_credit[0]),
    .rsp_valid       (rsp_valid[0]),
    .rsp_tag         (rsp_tag[0]),
    .rsp_status      (rsp_status[0]),
    .rsp_frame       (rsp_frame[0]),
    .rsp_flags       (rsp_flags[0]),
    .rsp_credit      (rsp_credit[0]),
    .ar_valid        (ar_valid[0]),
    .ar_walk         (ar_walk[0]),
    .ar_addr         (ar_addr[0]),
    .ar_credit       (ar_credit[0]),
    .fill_valid      (fill_valid[0]),
    .fill_walk       (fill_walk),
    .fill_resp       (fill_resp),
    .fill_data       (fill_data),
    .cfg_base        (cfg_base),
    .cfg_chain_limit (cfg_chain_limit),
    .cfg_clear       (cfg_clear)
  );

  ctx_bank u_bank1 (
    .clk             (clk),
    .rst_n           (bank_rst_n[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[TOP_CHAINS + 1*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out        (scan_out[TOP_CHAINS + 1*BANK_CHAINS +: BANK_CHAINS]),
    .bank_id         (BANK_W'(1)),
    .req_valid       (req_valid[1]),
    .req_op          (req_op[1]),
    .req_key         (req_key[1]),
    .req_tag         (req_tag[1]),
    .req_set         (req_set[1]),
    .req_btag        (req_btag[1]),
    .req_credit      (req_credit[1]),
    .rsp_valid       (rsp_valid[1]),
    .rsp_tag         (rsp_tag[1]),
    .rsp_status      (rsp_status[1]),
    .rsp_frame       (rsp_frame[1]),
    .rsp_flags       (rsp_flags[1]),
    .rsp_credit      (rsp_credit[1]),
    .ar_valid        (ar_valid[1]),
    .ar_walk         (ar_walk[1]),
    .ar_addr         (ar_addr[1]),
    .ar_credit       (ar_credit[1]),
    .fill_valid      (fill_valid[1]),
    .fill_walk       (fill_walk),
    .fill_resp       (fill_resp),
    .fill_data       (fill_data),
    .cfg_base        (cfg_base),
    .cfg_chain_limit (cfg_chain_limit),
    .cfg_clear       (cfg_clear)
  );

  ctx_bank u_bank2 (
    .clk             (clk),
    .rst_n           (bank_rst_n[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[TOP_CHAINS + 2*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out        (scan_out[TOP_CHAINS + 2*BANK_CHAINS +: BANK_CHAINS]),
    .bank_id         (BANK_W'(2)),
    .req_valid       (req_valid[2]),
    .req_op          (req_op[2]),
    .req_key         (req_key[2]),
    .req_tag         (req_tag[2]),
    .req_set         (req_set[2]),
    .req_btag        (req_btag[2]),
    .req_credit      (req_credit[2]),
    .rsp_valid       (rsp_valid[2]),
    .rsp_tag         (rsp_tag[2]),
    .rsp_status      (rsp_status[2]),
    .rsp_frame       (rsp_frame[2]),
    .rsp_flags       (rsp_flags[2]),
    .rsp_credit      (rsp_credit[2]),
    .ar_valid        (ar_valid[2]),
    .ar_walk         (ar_walk[2]),
    .ar_addr         (ar_addr[2]),
    .ar_credit       (ar_credit[2]),
    .fill_valid      (fill_valid[2]),
    .fill_walk       (fill_walk),
    .fill_resp       (fill_resp),
    .fill_data       (fill_data),
    .cfg_base        (cfg_base),
    .cfg_chain_limit (cfg_chain_limit),
    .cfg_clear       (cfg_clear)
  );

  ctx_bank u_bank3 (
    .clk             (clk),
    .rst_n           (bank_rst_n[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[TOP_CHAINS + 3*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out        (scan_out[TOP_CHAINS + 3*BANK_CHAINS +: BANK_CHAINS]),
    .bank_id         (BANK_W'(3)),
    .req_valid       (req_valid[3]),
    .req_op          (req_op[3]),
    .req_key         (req_key[3]),
    .req_tag         (req_tag[3]),
    .req_set         (req_set[3]),
    .req_btag        (req_btag[3]),
    .req_credit      (req_credit[3]),
    .rsp_valid       (rsp_valid[3]),
    .rsp_tag         (rsp_tag[3]),
    .rsp_status      (rsp_status[3]),
    .rsp_frame       (rsp_frame[3]),
    .rsp_flags       (rsp_flags[3]),
    .rsp_credit      (rsp_credit[3]),
    .ar_valid        (ar_valid[3]),
    .ar_walk         (ar_walk[3]),
    .ar_addr         (ar_addr[3]),
    .ar_credit       (ar_credit[3]),
    .fill_valid      (fill_valid[3]),
    .fill_walk       (fill_walk),
    .fill_resp       (fill_resp),
    .fill_data       (fill_data),
    .cfg_base        (cfg_base),
    .cfg_chain_limit (cfg_chain_limit),
    .cfg_clear       (cfg_clear)
  );

  ctx_bank u_bank4 (
    .clk             (clk),
    .rst_n           (bank_rst_n[4]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[TOP_CHAINS + 4*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out        (scan_out[TOP_CHAINS + 4*BANK_CHAINS +: BANK_CHAINS]),
    .bank_id         (BANK_W'(4)),
    .req_valid       (req_valid[4]),
    .req_op          (req_op[4]),
    .req_key         (req_key[4]),
    .req_tag         (req_tag[4]),
    .req_set         (req_set[4]),
    .req_btag        (req_btag[4]),
    .req_credit      (req_credit[4]),
    .rsp_valid       (rsp_valid[4]),
    .rsp_tag         (rsp_tag[4]),
    .rsp_status      (rsp_status[4]),
    .rsp_frame       (rsp_frame[4]),
    .rsp_flags       (rsp_flags[4]),
    .rsp_credit      (rsp_credit[4]),
    .ar_valid        (ar_valid[4]),
    .ar_walk         (ar_walk[4]),
    .ar_addr         (ar_addr[4]),
    .ar_credit       (ar_credit[4]),
    .fill_valid      (fill_valid[4]),
    .fill_walk       (fill_walk),
    .fill_resp       (fill_resp),
    .fill_data       (fill_data),
    .cfg_base        (cfg_base),
    .cfg_chain_limit (cfg_chain_limit),
    .cfg_clear       (cfg_clear)
  );

  ctx_bank u_bank5 (
    .clk             (clk),
    .rst_n           (bank_rst_n[5]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[TOP_CHAINS + 5*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out        (scan_out[TOP_CHAINS + 5*BANK_CHAINS +: BANK_CHAINS]),
    .bank_id         (BANK_W'(5)),
    .req_valid       (req_valid[5]),
    .req_op          (req_op[5]),
    .req_key         (req_key[5]),
    .req_tag         (req_tag[5]),
    .req_set         (req_set[5]),
    .req_btag        (req_btag[5]),
    .req_credit      (req_credit[5]),
    .rsp_valid       (rsp_valid[5]),
    .rsp_tag         (rsp_tag[5]),
    .rsp_status      (rsp_status[5]),
    .rsp_frame       (rsp_frame[5]),
    .rsp_flags       (rsp_flags[5]),
    .rsp_credit      (rsp_credit[5]),
    .ar_valid        (ar_valid[5]),
    .ar_walk         (ar_walk[5]),
    .ar_addr         (ar_addr[5]),
    .ar_credit       (ar_credit[5]),
    .fill_valid      (fill_valid[5]),
    .fill_walk       (fill_walk),
    .fill_resp       (fill_resp),
    .fill_data       (fill_data),
    .cfg_base        (cfg_base),
    .cfg_chain_limit (cfg_chain_limit),
    .cfg_clear       (cfg_clear)
  );

  ctx_bank u_bank6 (
    .clk             (clk),
    .rst_n           (bank_rst_n[6]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[TOP_CHAINS + 6*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out        (scan_out[TOP_CHAINS + 6*BANK_CHAINS +: BANK_CHAINS]),
    .bank_id         (BANK_W'(6)),
    .req_valid       (req_valid[6]),
    .req_op          (req_op[6]),
    .req_key         (req_key[6]),
    .req_tag         (req_tag[6]),
    .req_set         (req_set[6]),
    .req_btag        (req_btag[6]),
    .req_credit      (req_credit[6]),
    .rsp_valid       (rsp_valid[6]),
    .rsp_tag         (rsp_tag[6]),
    .rsp_status      (rsp_status[6]),
    .rsp_frame       (rsp_frame[6]),
    .rsp_flags       (rsp_flags[6]),
    .rsp_credit      (rsp_credit[6]),
    .ar_valid        (ar_valid[6]),
    .ar_walk         (ar_walk[6]),
    .ar_addr         (ar_addr[6]),
    .ar_credit       (ar_credit[6]),
    .fill_valid      (fill_valid[6]),
    .fill_walk       (fill_walk),
    .fill_resp       (fill_resp),
    .fill_data       (fill_data),
    .cfg_base        (cfg_base),
    .cfg_chain_limit (cfg_chain_limit),
    .cfg_clear       (cfg_clear)
  );

  ctx_bank u_bank7 (
    .clk             (clk),
    .rst_n           (bank_rst_n[7]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[TOP_CHAINS + 7*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out        (scan_out[TOP_CHAINS + 7*BANK_CHAINS +: BANK_CHAINS]),
    .bank_id         (BANK_W'(7)),
    .req_valid       (req_valid[7]),
    .req_op          (req_op[7]),
    .req_key         (req_key[7]),
    .req_tag         (req_tag[7]),
    .req_set         (req_set[7]),
    .req_btag        (req_btag[7]),
    .req_credit      (req_credit[7]),
    .rsp_valid       (rsp_valid[7]),
    .rsp_tag         (rsp_tag[7]),
    .rsp_status      (rsp_status[7]),
    .rsp_frame       (rsp_frame[7]),
    .rsp_flags       (rsp_flags[7]),
    .rsp_credit      (rsp_credit[7]),
    .ar_valid        (ar_valid[7]),
    .ar_walk         (ar_walk[7]),
    .ar_addr         (ar_addr[7]),
    .ar_credit       (ar_credit[7]),
    .fill_valid      (fill_valid[7]),
    .fill_walk       (fill_walk),
    .fill_resp       (fill_resp),
    .fill_data       (fill_data),
    .cfg_base        (cfg_base),
    .cfg_chain_limit (cfg_chain_limit),
    .cfg_clear       (cfg_clear)
  );

endmodule
