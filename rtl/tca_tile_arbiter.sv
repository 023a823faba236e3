// Round-robin arbiter of one bank over the lane heads.
module tca_tile_arbiter
  import tca_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic [LANES-1:0] request,
  output logic [LANES-1:0] grant
);

  logic [LANES-1:0] after_last;  // lanes behind the last winner, which go first
  logic [LANES-1:0] masked;
  logic [LANES-1:0] next_after;

  function automatic logic [LANES-1:0] first_set(input logic [LANES-1:0] bits);
    logic [LANES-1:0] result;
    logic             taken;
    result = '0;
    taken = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      result[i] = bits[i] && !taken;
      taken = taken || bits[i];
    end
    return result;
  endfunction

  // PRIORITY SELECT
  assign masked = request & after_last;
  assign grant = (|masked) ? first_set(masked) : first_set(request);

  // POINTER
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      next_after[i] = seen;
      seen = seen | grant[i];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      after_last <= '0;
    end else if (|request) begin
      after_last <= next_after;
    end
  end

endmodule
