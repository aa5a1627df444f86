// Reset registers at both ends of the spine and the pipeline stage to each bank
module ctx_reset_pipe
  import ctx_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  output logic                 west_rst_n,
  output logic                 east_rst_n,
  output logic                 west_spine_rst_n,
  output logic                 east_spine_rst_n,
  output logic [NUM_BANKS-1:0] bank_rst_n
);

  // first stage, straight from the pin
  always_ff @(posedge clk) begin
    west_rst_n <= rst_n;
    east_rst_n <= rst_n;
  end

  // second stage, the edge at which banks and spine registers reset
  always_ff @(posedge clk) begin
    west_spine_rst_n <= west_rst_n;
    east_spine_rst_n <= east_rst_n;
  end

  // Banks 0, 1, 4 and 5 take their stage from the west end and the rest from
  // the east end, so no stage has to cross more than half the spine.
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    if (bank % 4 < 2) begin : g_west
      always_ff @(posedge clk) bank_rst_n[bank] <= west_rst_n;
    end else begin : g_east
      always_ff @(posedge clk) bank_rst_n[bank] <= east_rst_n;
    end
  end

endmodule
