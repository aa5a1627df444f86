// bank_port with every input free after a first reset, for the request FIFO pointer proof
module bank_port_fifo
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

  output logic                 core_reset,
  output logic                 core_enable,
  input  logic                 core_busy,
  output logic [BANK_W-1:0]    bank_id_q,
  output logic [ADDR_W-1:0]    base_q,
  output logic [2:0]           chain_limit_q,
  output logic                 clear_q,

  output logic                 head_valid,
  output logic                 head_op,
  output logic [KEY_W-1:0]     head_key,
  output logic [TAG_W-1:0]     head_tag,
  output logic [SET_W-1:0]     head_set,
  output logic [BTAG_W-1:0]    head_btag,
  input  logic                 head_take,

  output logic                 fill_pending,
  output logic [WALK_ID_W-1:0] fill_walk_q,
  output logic                 fill_error_q,
  output logic [BEAT_W-1:0]    fill_data_q,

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

  output logic                 read_credit_ok,
  input  logic                 read_issue,
  input  logic                 read_valid,
  input  logic [WALK_ID_W-1:0] read_walk,
  input  logic [ADDR_W-1:0]    read_addr
);

  localparam int ENTRIES = BANK_REQ_CREDITS - 1;

  bank_port u_port (.*);

  // first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // The count is 3 bits wide, so its range alone says little. We also check
  // that it never steps past either end and that it always equals the distance
  // from the read pointer to the write pointer, modulo the array depth.
  logic [3:0] read_plus_count;
  logic [2:0] write_expected;

  assign read_plus_count = 4'(u_port.array_read_q) + 4'(u_port.array_count_q);
  assign write_expected = (read_plus_count >= 4'(ENTRIES)) ? 3'(read_plus_count - 4'(ENTRIES))
                                                          : 3'(read_plus_count);

  always_comb begin
    if (!started)
      assume (!rst_n);

    if (started) begin
      assert (u_port.array_read_q < 3'(ENTRIES));
      assert (u_port.array_write_q < 3'(ENTRIES));
      assert (u_port.array_count_q <= 3'(ENTRIES));
      assert (u_port.array_write_q == write_expected);
      assert (!(u_port.array_count_q == 3'(ENTRIES) && u_port.in_moves && !u_port.pop));
      assert (!(u_port.array_count_q == 3'd0 && u_port.pop));
    end
  end

  // a full array and both pointers wrapping can be reached
  always_comb begin
    if (started) begin
      cover (u_port.array_count_q == 3'(ENTRIES));
      cover (u_port.array_read_q == 3'(ENTRIES - 1) && u_port.pop);
      cover (u_port.array_write_q == 3'(ENTRIES - 1) && u_port.in_moves);
    end
  end

endmodule
