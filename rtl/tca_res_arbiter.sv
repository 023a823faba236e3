// Result arbiter: round-robin over the four columns and the register block onto the result port.
module tca_res_arbiter (
  input  logic            clk,
  input  logic            reset_in,
  input  logic            se_int,

  // 3:0 columns, 4 register block
  input  logic [4:0]       source_valid,
  input  logic [4:0][63:0] source_data,
  output logic [4:0]       source_ready,

  output logic            res_valid,
  output logic [63:0]     res_data,
  input  logic            res_ready
);

  logic reset;

  always_ff @(posedge clk) begin
    reset <= reset_in;
  end

  // SOURCE BUFFERS
  logic [4:0]       buffered_valid;
  logic [4:0][63:0] buffered_data;
  logic [4:0]       buffered_ready;

  for (genvar i = 0; i < 5; i++) begin : g_source
    tca_stage #(
      .WIDTH (64)
    ) u_source (
      .clk       (clk),
      .rst       (reset),
      .se_int    (se_int),
      .in_valid  (source_valid[i]),
      .in_data   (source_data[i]),
      .in_ready  (source_ready[i]),
      .out_valid (buffered_valid[i]),
      .out_data  (buffered_data[i]),
      .out_ready (buffered_ready[i])
    );
  end

  // ARBITRATION
  logic        merged_valid;
  logic [63:0] merged_data;
  logic        merged_ready;

  tca_round_robin #(
    .INPUTS (5),
    .WIDTH  (64)
  ) u_merge (
    .clk       (clk),
    .rst       (reset),
    .in_valid  (buffered_valid),
    .in_data   (buffered_data),
    .in_ready  (buffered_ready),
    .out_valid (merged_valid),
    .out_data  (merged_data),
    .out_ready (merged_ready)
  );

  // PORT REGISTER
  tca_skid #(
    .WIDTH (64)
  ) u_port (
    .clk       (clk),
    .rst       (reset),
    .in_valid  (merged_valid),
    .in_data   (merged_data),
    .in_ready  (merged_ready),
    .out_valid (res_valid),
    .out_data  (res_data),
    .out_ready (res_ready)
  );

endmodule
