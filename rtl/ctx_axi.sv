// AXI4 read master
//
// Each bank writes its read requests into two slots here, against read
// credits, and a round-robin arbiter loads the oldest request of one bank into
// the AR output register; the credit goes back as the slot empties. Every R
// beat is registered once and broadcast on the shared fill bus, with
// fill_valid raised only for the bank named by RID[7:5].
module ctx_axi
  import ctx_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                east_rst_n,
  input  logic                                spine_rst_n,
  input  logic                                scan_en,

  input  logic [NUM_BANKS-1:0]                ar_valid,
  input  logic [NUM_BANKS-1:0][WALK_ID_W-1:0] ar_walk,
  input  logic [NUM_BANKS-1:0][ADDR_W-1:0]    ar_addr,
  output logic [NUM_BANKS-1:0]                ar_credit,

  output logic                                m_axi_arvalid,
  input  logic                                m_axi_arready,
  output logic [ADDR_W+5:0]                   m_axi_araddr,
  output logic [BANK_W+WALK_ID_W-1:0]         m_axi_arid,
  input  logic                                m_axi_rvalid,
  output logic                                m_axi_rready,
  input  logic [BEAT_W-1:0]                   m_axi_rdata,
  input  logic [BANK_W+WALK_ID_W-1:0]         m_axi_rid,
  input  logic [1:0]                          m_axi_rresp,

  output logic [NUM_BANKS-1:0]                fill_valid,
  output logic [WALK_ID_W-1:0]                fill_walk,
  output logic                                fill_resp,
  output logic [BEAT_W-1:0]                   fill_data
);

  localparam int AR_SLOTS = 2;

  typedef struct packed {
    logic [WALK_ID_W-1:0] walk;
    logic [ADDR_W-1:0]    addr;
  } read_t;

  read_t                head [NUM_BANKS];
  read_t                selected;
  logic [BANK_W-1:0]    selected_bank;
  logic [NUM_BANKS-1:0] pending;
  logic [NUM_BANKS-1:0] masked;
  logic [NUM_BANKS-1:0] grant;
  logic [NUM_BANKS-1:0] priority_mask;
  logic                 advance;
  logic [ADDR_W-1:0]    page;

  assign advance = !m_axi_arvalid || m_axi_arready;

  // read slots, two a bank, oldest first
  for (genvar k = 0; k < NUM_BANKS; k++) begin : g_bank
    read_t      slot [AR_SLOTS];
    logic       write_ptr;
    logic       read_ptr;
    logic [1:0] count;
    logic       pop;
    logic       credit;

    assign pop = grant[k] && advance;

    always_ff @(posedge clk) begin
      if (!spine_rst_n) begin
        write_ptr <= 1'b0;
        read_ptr <= 1'b0;
        count <= '0;
        credit <= 1'b0;
      end else begin
        write_ptr <= write_ptr ^ ar_valid[k];
        read_ptr <= read_ptr ^ pop;
        count <= count + 2'(ar_valid[k]) - 2'(pop);
        credit <= pop;
      end
    end

    for (genvar i = 0; i < AR_SLOTS; i++) begin : g_slot
      logic slot_clk;

      ctx_clock_gate u_gate (
        .clk       (clk),
        .enable    ((ar_valid[k] && write_ptr == 1'(i)) || !spine_rst_n),
        .scan_en   (scan_en),
        .gated_clk (slot_clk)
      );

      read_t stored;

      always_ff @(posedge slot_clk) begin
        stored <= '{walk: ar_walk[k], addr: ar_addr[k]};
      end

      assign slot[i] = stored;
    end

    assign pending[k] = count != '0;
    assign head[k] = slot[read_ptr];
    assign ar_credit[k] = credit;
  end

  // round-robin arbiter, first pending bank above the last winner
  assign masked = pending & priority_mask;
  assign grant = masked != '0 ? masked & (~masked + 1'b1) : pending & (~pending + 1'b1);

  always_ff @(posedge clk) begin
    if (!spine_rst_n) begin
      priority_mask <= '1;
    end else if (advance && pending != '0) begin
      priority_mask <= ~(grant | (grant - 1'b1));
    end
  end

  always_comb begin
    selected = '0;
    selected_bank = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (grant[bank]) begin
        selected = selected | head[bank];
        selected_bank = selected_bank | BANK_W'(bank);
      end
    end
  end

  // AR output register
  always_ff @(posedge clk) begin
    m_axi_arvalid <= rst_n && spine_rst_n && (advance ? pending != '0 : m_axi_arvalid);
  end

  // The fields reset from the pin, so their gate opens on it too.
  logic output_clk;

  ctx_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (advance || !rst_n || !spine_rst_n),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      page <= '0;
      m_axi_arid <= '0;
    end else begin
      page <= selected.addr;
      m_axi_arid <= {selected_bank, selected.walk};
    end
  end

  assign m_axi_araddr = {page, 6'b0};

  // R channel and fill bus
  always_ff @(posedge clk) begin
    m_axi_rready <= rst_n;
  end

  // The fill path leaves reset one edge before the banks, at the same edge
  // as m_axi_rready rises. A beat taken at the next edge then reaches its
  // bank at an edge that the bank no longer spends in reset.
  logic fill_clk;

  ctx_clock_gate u_fill_gate (
    .clk       (clk),
    .enable    (m_axi_rvalid || !east_rst_n),
    .scan_en   (scan_en),
    .gated_clk (fill_clk)
  );

  // fill_resp is the banks' error flag: SLVERR, DECERR and EXOKAY set it. The
  // block issues only normal reads, so an exclusive-okay answer comes from a
  // faulty subordinate.
  always_ff @(posedge fill_clk) begin
    fill_data <= m_axi_rdata;
    fill_walk <= m_axi_rid[WALK_ID_W-1:0];
    fill_resp <= m_axi_rresp[1] | m_axi_rresp[0];
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      fill_valid[bank] <= east_rst_n && m_axi_rvalid && m_axi_rready && m_axi_rid[WALK_ID_W +: BANK_W] == BANK_W'(bank);
    end
  end

endmodule
