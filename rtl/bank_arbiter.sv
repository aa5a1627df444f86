// Round-robin arbiter that starts after the last winner
module bank_arbiter #(
  parameter int N = 16
) (
  input  logic         clk,
  input  logic         reset,
  input  logic [N-1:0] request,
  input  logic         advance,
  output logic [N-1:0] grant
);

  logic [N-1:0] after_q;
  logic [N-1:0] masked;

  function automatic logic [N-1:0] lowest(input logic [N-1:0] bits);
    logic [N-1:0] result;
    logic         seen;
    seen = 1'b0;
    for (int i = 0; i < N; i++) begin
      result[i] = bits[i] & ~seen;
      seen = seen | bits[i];
    end
    return result;
  endfunction

  function automatic logic [N-1:0] above(input logic [N-1:0] one_hot);
    logic [N-1:0] result;
    logic         seen;
    seen = 1'b0;
    for (int i = 0; i < N; i++) begin
      result[i] = seen;
      seen = seen | one_hot[i];
    end
    return result;
  endfunction

  assign masked = request & after_q;
  assign grant = (masked != '0) ? lowest(masked) : lowest(request);

  always_ff @(posedge clk) begin
    if (reset)
      after_q <= '0;
    else if (advance)
      after_q <= above(grant);
  end

endmodule
