// Simulation model of the kit's clock gating cell (latch open while CLK is low)
module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg enable_latch;
  reg held_open;

  // +gates_open runs every gate as a plain wire, to compare against
  initial held_open = $test$plusargs("gates_open");

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & (enable_latch | held_open);

endmodule
