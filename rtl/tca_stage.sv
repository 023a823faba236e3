// Single-entry register stage with a registered ready, passing a beat every other cycle at most.
module tca_stage #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             se_int,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic accept;
  logic data_clk;

  assign accept = in_valid & in_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      in_ready <= 1'b0;
    end else if (out_valid) begin
      out_valid <= ~out_ready;
      in_ready <= out_ready;
    end else begin
      out_valid <= accept;
      in_ready <= ~accept;
    end
  end

  tca_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (se_int),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_data <= in_data;
  end

endmodule
