// Bucket valid bits of the bank, one flop per set
module bank_valid
  import ctx_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             clear_all,
  input  logic             set_valid,
  input  logic [SET_W-1:0] set_index,
  input  logic             clear_valid,
  input  logic [SET_W-1:0] clear_index,
  input  logic [SET_W-1:0] read_index,
  output logic             read_bit
);

  localparam int SETS = 1 << SET_W;

  logic [SETS-1:0] valid_q;

  // a clear beats a set of the same bit
  always_ff @(posedge clk) begin
    for (int i = 0; i < SETS; i++) begin
      if (reset || clear_all)
        valid_q[i] <= 1'b0;
      else if (clear_valid && clear_index == SET_W'(i))
        valid_q[i] <= 1'b0;
      else if (set_valid && set_index == SET_W'(i))
        valid_q[i] <= 1'b1;
    end
  end

  assign read_bit = valid_q[read_index];

endmodule
