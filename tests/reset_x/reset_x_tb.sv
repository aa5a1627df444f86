// Four-state reset run of the top with every bank idle, then INVALIDATE_ALL to the
// sleeping banks and lookups in each bank
`timescale 1ns/1ps

module reset_x_tb;
  import ctx_pkg::*;

  localparam real PERIOD_NS = 1.0;
  localparam int RESET_CYCLES = 16;
  localparam int IDLE_CYCLES = 64;
  localparam int READ_DELAY = 12;
  localparam int TIMEOUT_CYCLES = 400;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic lk_req_valid = 1'b0;
  logic lk_req_ready;
  logic [OP_W-1:0] lk_req_op = '0;
  logic [KEY_W-1:0] lk_req_key = '0;
  logic [TAG_W-1:0] lk_req_tag = '0;
  logic lk_rsp_valid;
  logic [TAG_W-1:0] lk_rsp_tag;
  logic [STATUS_W-1:0] lk_rsp_status;
  logic [FRAME_W-1:0] lk_rsp_frame;
  logic [FLAGS_W-1:0] lk_rsp_flags;
  logic m_axi_arvalid;
  logic [ADDR_W+5:0] m_axi_araddr;
  logic [BANK_W+WALK_ID_W-1:0] m_axi_arid;
  logic m_axi_rvalid = 1'b0;
  logic m_axi_rready;
  logic [BEAT_W-1:0] m_axi_rdata = '0;
  logic [BANK_W+WALK_ID_W-1:0] m_axi_rid = '0;
  logic [SCAN_W-1:0] scan_out;

  thermal_ctx dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out),
    .lk_req_valid  (lk_req_valid),
    .lk_req_ready  (lk_req_ready),
    .lk_req_op     (lk_req_op),
    .lk_req_key    (lk_req_key),
    .lk_req_tag    (lk_req_tag),
    .lk_rsp_valid  (lk_rsp_valid),
    .lk_rsp_ready  (1'b1),
    .lk_rsp_tag    (lk_rsp_tag),
    .lk_rsp_status (lk_rsp_status),
    .lk_rsp_frame  (lk_rsp_frame),
    .lk_rsp_flags  (lk_rsp_flags),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (1'b1),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arid    (m_axi_arid),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rresp   (2'b00),
    .m_axi_rlast   (1'b1)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  int errors = 0;
  int unknown_cycles = 0;
  int reads = 0;
  bit in_reset = 1'b0;
  bit out_of_reset = 1'b0;

  int cycle = 0;
  always @(posedge clk)
    cycle++;

  task automatic complain(string text);
    errors++;
    if (errors <= 10)
      $display("cycle %0d: %s", cycle, text);
  endtask

  // control outputs, at the top's ports and at the banks' ports
  // The top's handshakes must be low from the second edge of reset on. The
  // banks take reset through a pipeline, so theirs are held to it once reset ends.
  always @(negedge clk) begin
    automatic logic [3:0] top_controls = {lk_req_ready, lk_rsp_valid, m_axi_arvalid, m_axi_rready};
    automatic logic [3*NUM_BANKS-1:0] bank_controls = {dut.req_credit, dut.rsp_valid, dut.ar_valid};
    if (in_reset && top_controls !== 4'b0000)
      complain($sformatf("in reset: lk_req_ready %b lk_rsp_valid %b m_axi_arvalid %b m_axi_rready %b",
                         lk_req_ready, lk_rsp_valid, m_axi_arvalid, m_axi_rready));
    if (out_of_reset) begin
      if ($isunknown(top_controls) || $isunknown(bank_controls)) begin
        unknown_cycles++;
        if (unknown_cycles <= 4)
          complain($sformatf("unknown control output: lk_req_ready %b lk_rsp_valid %b m_axi_arvalid %b m_axi_rready %b, banks' req_credit %b rsp_valid %b ar_valid %b",
                             lk_req_ready, lk_rsp_valid, m_axi_arvalid, m_axi_rready, dut.req_credit, dut.rsp_valid, dut.ar_valid));
      end
    end
  end

  // host memory: every bucket read returns a bucket whose slot 0 holds the
  // key being looked up, with a frame that changes with each version
  logic [KEY_W-1:0] host_key;
  int host_version = 0;

  function automatic logic [FRAME_W-1:0] frame_of(logic [KEY_W-1:0] key, int version);
    return {version[7:0], 16'h5a00, key};
  endfunction

  function automatic logic [BEAT_W-1:0] bucket_of(logic [KEY_W-1:0] key, int version);
    logic [BEAT_W-1:0] beat = '0;
    beat[27:0] = key;
    beat[35:28] = 8'h3c;
    beat[87:36] = frame_of(key, version);
    beat[88] = 1'b1;
    return beat;
  endfunction

  initial begin
    forever begin
      @(negedge clk);
      if (m_axi_arvalid === 1'b1) begin
        automatic logic [BANK_W+WALK_ID_W-1:0] id = m_axi_arid;
        reads++;
        fork
          begin
            repeat (READ_DELAY) @(posedge clk);
            #(PERIOD_NS / 4);
            m_axi_rid = id;
            m_axi_rdata = bucket_of(host_key, host_version);
            m_axi_rvalid = 1'b1;
            @(posedge clk);
            #(PERIOD_NS / 4);
            m_axi_rvalid = 1'b0;
          end
        join_none
      end
    end
  end

  // bank of a key with the reset seed of 0 and the reset size of 8 buckets
  function automatic logic [2:0] bank_of(logic [KEY_W-1:0] key);
    logic [KEY_W-1:0] hash = key ^ {key[KEY_W-6:0], key[KEY_W-1:KEY_W-5]} ^ {key[KEY_W-14:0], key[KEY_W-1:KEY_W-13]};
    return hash[2:0];
  endfunction

  task automatic send(logic [OP_W-1:0] op, logic [KEY_W-1:0] key, logic [TAG_W-1:0] tag,
                      output logic [STATUS_W-1:0] status, output logic [FRAME_W-1:0] frame);
    int waited = 0;
    @(negedge clk);
    lk_req_valid = 1'b1;
    lk_req_op = op;
    lk_req_key = key;
    lk_req_tag = tag;
    while (lk_req_ready !== 1'b1 && waited++ < TIMEOUT_CYCLES)
      @(negedge clk);
    @(posedge clk);
    #(PERIOD_NS / 4);
    lk_req_valid = 1'b0;
    waited = 0;
    while (lk_rsp_valid !== 1'b1 && waited < TIMEOUT_CYCLES) begin
      @(posedge clk);
      #(PERIOD_NS / 4);
      waited++;
    end
    status = lk_rsp_status;
    frame = lk_rsp_frame;
    if (waited >= TIMEOUT_CYCLES)
      complain($sformatf("no response to op %0d key %h tag %0d", op, key, tag));
    else if ($isunknown({lk_rsp_tag, lk_rsp_status, lk_rsp_frame, lk_rsp_flags}))
      complain($sformatf("unknown response to op %0d key %h: tag %h status %h frame %h", op, key, lk_rsp_tag, lk_rsp_status, lk_rsp_frame));
    else if (lk_rsp_tag !== tag)
      complain($sformatf("response tag %0d, expected %0d", lk_rsp_tag, tag));
    @(posedge clk);
  endtask

  task automatic expect_lookup(logic [KEY_W-1:0] key, logic [TAG_W-1:0] tag, int version, bit reads_memory);
    logic [STATUS_W-1:0] status;
    logic [FRAME_W-1:0] frame;
    int reads_before = reads;
    host_key = key;
    host_version = version;
    send(OP_LOOKUP, key, tag, status, frame);
    if (status !== ST_HIT || frame !== frame_of(key, version))
      complain($sformatf("lookup of %h in bank %0d: status %0d frame %h, expected HIT with %h",
                         key, bank_of(key), status, frame, frame_of(key, version)));
    if ((reads != reads_before) != reads_memory)
      complain($sformatf("lookup of %h in bank %0d %s memory", key, bank_of(key), reads_memory ? "did not read" : "read"));
  endtask

  logic [KEY_W-1:0] keys [NUM_BANKS];

  initial begin
    logic [STATUS_W-1:0] status;
    logic [FRAME_W-1:0] frame;
    automatic logic [NUM_BANKS-1:0] covered = '0;

    // one key for each bank
    for (int key = 1; covered != '1; key++) begin
      if (!covered[bank_of(key)]) begin
        keys[bank_of(key)] = key;
        covered[bank_of(key)] = 1'b1;
      end
    end

    // Reset from an unknown start, then the banks fall idle.
    repeat (2) @(posedge clk);
    in_reset = 1'b1;
    repeat (RESET_CYCLES - 2) @(posedge clk);
    #(PERIOD_NS / 4);
    rst_n = 1'b1;
    in_reset = 1'b0;
    @(posedge clk);
    out_of_reset = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);

    // INVALIDATE_ALL to idle banks, then a miss and a hit in each
    send(OP_INVALIDATE_ALL, '0, 10'd1, status, frame);
    if (status !== ST_DONE)
      complain($sformatf("INVALIDATE_ALL after reset answered %0d, expected DONE", status));
    foreach (keys[bank]) begin
      expect_lookup(keys[bank], 10'(16 + bank), 1, 1'b1);
      expect_lookup(keys[bank], 10'(32 + bank), 1, 1'b0);
    end

    // Once the banks sleep again, INVALIDATE_ALL must reach them, so that every
    // key reads memory again and takes the new frame.
    repeat (IDLE_CYCLES) @(posedge clk);
    send(OP_INVALIDATE_ALL, '0, 10'd2, status, frame);
    if (status !== ST_DONE)
      complain($sformatf("second INVALIDATE_ALL answered %0d, expected DONE", status));
    repeat (IDLE_CYCLES) @(posedge clk);
    foreach (keys[bank])
      expect_lookup(keys[bank], 10'(48 + bank), 2, 1'b1);

    if (errors) begin
      $display("FAIL reset_x: %0d errors, unknown control outputs in %0d cycles", errors, unknown_cycles);
      $error("reset run failed");
    end else begin
      $display("PASS reset_x: handshakes low in reset, no control output unknown after it, INVALIDATE_ALL and %0d lookups in all %0d idle banks answered, %0d reads",
               3 * NUM_BANKS, NUM_BANKS, reads);
    end
    $finish;
  end

  initial begin
    #(PERIOD_NS * 20000);
    $display("FAIL reset_x: watchdog");
    $fatal(1, "watchdog");
  end

endmodule
