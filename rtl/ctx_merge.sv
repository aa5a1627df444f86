// Response merge
//
// Every bank writes its responses into its own 8-entry FIFO here and gets a
// response credit back for each entry read out. A round-robin arbiter picks
// among the bank FIFOs and a two-entry FIFO of the front end's own DONE and
// BAD_OP answers, and loads the winner into the lk_rsp output register.
module ctx_merge
  import ctx_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               spine_rst_n,
  input  logic                               scan_en,

  input  logic [NUM_BANKS-1:0]               rsp_valid,
  input  logic [NUM_BANKS-1:0][TAG_W-1:0]    rsp_tag,
  input  logic [NUM_BANKS-1:0][STATUS_W-1:0] rsp_status,
  input  logic [NUM_BANKS-1:0][FRAME_W-1:0]  rsp_frame,
  input  logic [NUM_BANKS-1:0][FLAGS_W-1:0]  rsp_flags,
  output logic [NUM_BANKS-1:0]               rsp_credit,

  input  logic                               own_valid,
  input  logic                               own_bad_op,
  input  logic [TAG_W-1:0]                   own_tag,
  output logic                               own_room,

  output logic                               lk_rsp_valid,
  input  logic                               lk_rsp_ready,
  output logic [TAG_W-1:0]                   lk_rsp_tag,
  output logic [STATUS_W-1:0]                lk_rsp_status,
  output logic [FRAME_W-1:0]                 lk_rsp_frame,
  output logic [FLAGS_W-1:0]                 lk_rsp_flags,
  output logic                               rsp_sent
);

  localparam int FIFO_DEPTH = BANK_RSP_CREDITS;
  localparam int FIFO_PTR_W = 3;
  localparam int OWN_DEPTH = 2;
  localparam int SOURCES = NUM_BANKS + 1;

  typedef struct packed {
    logic [TAG_W-1:0]    tag;
    logic [STATUS_W-1:0] status;
    logic [FRAME_W-1:0]  frame;
    logic [FLAGS_W-1:0]  flags;
  } response_t;

  response_t          head [SOURCES];
  response_t          selected;
  logic [SOURCES-1:0] pending;
  logic [SOURCES-1:0] masked;
  logic [SOURCES-1:0] grant;
  logic [SOURCES-1:0] priority_mask;
  logic               advance;

  assign advance = !lk_rsp_valid || lk_rsp_ready;

  // bank response FIFOs
  for (genvar k = 0; k < NUM_BANKS; k++) begin : g_bank
    response_t               incoming;
    response_t               entry [FIFO_DEPTH];
    logic [FIFO_PTR_W-1:0]   write_ptr;
    logic [FIFO_PTR_W-1:0]   read_ptr;
    logic [FIFO_PTR_W:0]     count;
    logic [FIFO_PTR_W:0]     count_next;
    logic                    filled;
    logic                    pop;
    logic                    credit;

    assign incoming = '{tag: rsp_tag[k], status: rsp_status[k], frame: rsp_frame[k], flags: rsp_flags[k]};
    assign pop = grant[k] && advance;
    assign count_next = count + (FIFO_PTR_W+1)'(rsp_valid[k]) - (FIFO_PTR_W+1)'(pop);

    // The arbiter starts from a registered not-empty flag, because its
    // path into the lk_rsp register is the longest in the top.
    always_ff @(posedge clk) begin
      if (!spine_rst_n) begin
        write_ptr <= '0;
        read_ptr <= '0;
        count <= '0;
        filled <= 1'b0;
        credit <= 1'b0;
      end else begin
        if (rsp_valid[k]) begin
          write_ptr <= write_ptr == FIFO_PTR_W'(FIFO_DEPTH - 1) ? '0 : write_ptr + 1'b1;
        end
        if (pop) begin
          read_ptr <= read_ptr == FIFO_PTR_W'(FIFO_DEPTH - 1) ? '0 : read_ptr + 1'b1;
        end
        count <= count_next;
        filled <= count_next != '0;
        credit <= pop;
      end
    end

    // Only the entry being written gets a clock, so its input needs no mux.
    for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_entry
      logic entry_clk;

      ctx_clock_gate u_gate (
        .clk       (clk),
        .enable    ((rsp_valid[k] && write_ptr == FIFO_PTR_W'(i)) || !spine_rst_n),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      response_t stored;

      always_ff @(posedge entry_clk) begin
        stored <= incoming;
      end

      assign entry[i] = stored;
    end

    assign pending[k] = filled;
    assign head[k] = entry[read_ptr];
    assign rsp_credit[k] = credit;
  end

  // own answers of the front end
  logic [TAG_W:0] own_entry [OWN_DEPTH];
  logic           own_write_ptr;
  logic           own_read_ptr;
  logic [1:0]     own_count;
  logic           own_pop;

  assign own_pop = grant[NUM_BANKS] && advance;
  assign own_room = own_count != 2'(OWN_DEPTH);

  always_ff @(posedge clk) begin
    if (!spine_rst_n) begin
      own_write_ptr <= 1'b0;
      own_read_ptr <= 1'b0;
      own_count <= '0;
    end else begin
      own_write_ptr <= own_write_ptr ^ own_valid;
      own_read_ptr <= own_read_ptr ^ own_pop;
      own_count <= own_count + 2'(own_valid) - 2'(own_pop);
    end
  end

  for (genvar i = 0; i < OWN_DEPTH; i++) begin : g_own_entry
    logic entry_clk;

    ctx_clock_gate u_gate (
      .clk       (clk),
      .enable    ((own_valid && own_write_ptr == 1'(i)) || !spine_rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [TAG_W:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= {own_tag, own_bad_op};
    end

    assign own_entry[i] = stored;
  end

  assign pending[NUM_BANKS] = own_count != '0;
  assign head[NUM_BANKS] = '{
    tag:    own_entry[own_read_ptr][TAG_W:1],
    status: own_entry[own_read_ptr][0] ? ST_BAD_OP : ST_DONE,
    frame:  '0,
    flags:  '0
  };

  // round-robin arbiter, first pending source above the last winner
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
    for (int source = 0; source < SOURCES; source++) begin
      if (grant[source]) begin
        selected = selected | head[source];
      end
    end
  end

  // lk_rsp output register
  always_ff @(posedge clk) begin
    lk_rsp_valid <= rst_n && spine_rst_n && (advance ? pending != '0 : lk_rsp_valid);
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
      lk_rsp_tag <= '0;
      lk_rsp_status <= '0;
      lk_rsp_frame <= '0;
      lk_rsp_flags <= '0;
    end else begin
      lk_rsp_tag <= selected.tag;
      lk_rsp_status <= selected.status;
      lk_rsp_frame <= selected.frame;
      lk_rsp_flags <= selected.flags;
    end
  end

  assign rsp_sent = lk_rsp_valid && lk_rsp_ready;

endmodule
