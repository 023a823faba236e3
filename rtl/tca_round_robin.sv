// Round-robin selection of one valid input onto a single output.
module tca_round_robin #(
  parameter int INPUTS = 2,
  parameter int WIDTH = 64
) (
  input  logic                           clk,
  input  logic                           rst,

  input  logic [INPUTS-1:0]              in_valid,
  input  logic [INPUTS-1:0][WIDTH-1:0]   in_data,
  output logic [INPUTS-1:0]              in_ready,

  output logic                           out_valid,
  output logic [WIDTH-1:0]               out_data,
  input  logic                           out_ready
);

  logic [INPUTS-1:0] last;      // one-hot, input granted last
  logic [INPUTS-1:0] after_last;
  logic [INPUTS-1:0] masked;
  logic [INPUTS-1:0] grant;

  // PRIORITY MASK
  always_comb begin
    after_last = '0;
    for (int i = 1; i < INPUTS; i++) begin
      after_last[i] = after_last[i-1] | last[i-1];
    end
  end

  assign masked = in_valid & after_last;

  // GRANT
  always_comb begin
    grant = '0;
    if (|masked) begin
      for (int i = INPUTS - 1; i >= 0; i--) begin
        if (masked[i]) begin
          grant = '0;
          grant[i] = 1'b1;
        end
      end
    end else begin
      for (int i = INPUTS - 1; i >= 0; i--) begin
        if (in_valid[i]) begin
          grant = '0;
          grant[i] = 1'b1;
        end
      end
    end
  end

  // DATA
  always_comb begin
    out_data = '0;
    for (int i = 0; i < INPUTS; i++) begin
      out_data = out_data | ({WIDTH{grant[i]}} & in_data[i]);
    end
  end

  assign out_valid = |in_valid;
  assign in_ready = grant & {INPUTS{out_ready}};

  always_ff @(posedge clk) begin
    if (rst) begin
      last <= '0;
      last[INPUTS-1] <= 1'b1;
    end else if (out_valid && out_ready) begin
      last <= grant;
    end
  end

endmodule
