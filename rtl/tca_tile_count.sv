// Hit accumulation for the edge count and the per-cycle probe and completion tallies.
module tca_tile_count
  import tca_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  start,
  input  logic [BANKS-1:0]      comparing,
  input  logic [BANKS-1:0]      result_done,
  input  logic [BANKS-1:0]      result_hit,
  output logic [COUNT_BITS-1:0] count,
  output logic [2:0]            completed,
  output logic [2:0]            probes
);

  localparam int LOW_BITS = 8;

  function automatic logic [3:0] ones(input logic [BANKS-1:0] bits);
    logic [3:0] total;
    total = '0;
    for (int b = 0; b < BANKS; b++) begin
      total = total + 4'(bits[b]);
    end
    return total;
  endfunction

  // Each tally is at most four because only four lanes feed the banks.
  assign completed = 3'(ones(result_done));

  // EDGE COUNT
  // The low byte takes the hits and the upper bits take its carry one cycle later,
  // which keeps the 32-bit carry chain out of the cycle after the compare.
  logic [LOW_BITS:0]              low_sum;
  logic [LOW_BITS-1:0]            count_low;
  logic [COUNT_BITS-LOW_BITS-1:0] count_high;
  logic                           carry;

  assign low_sum = {1'b0, count_low} + (LOW_BITS + 1)'(ones(result_hit));

  always_ff @(posedge clk) begin
    if (rst || start) begin
      count_low <= '0;
      count_high <= '0;
      carry <= 1'b0;
    end else begin
      count_low <= low_sum[LOW_BITS-1:0];
      carry <= low_sum[LOW_BITS];
      count_high <= count_high + (COUNT_BITS - LOW_BITS)'(carry);
    end
  end

  assign count = {count_high + (COUNT_BITS - LOW_BITS)'(carry), count_low};

  // PROBES COMPARED
  always_ff @(posedge clk) begin
    if (rst) begin
      probes <= 3'd0;
    end else begin
      probes <= 3'(ones(comparing));
    end
  end

endmodule
