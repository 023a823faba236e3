// Request arbiter: round-robin over the four columns onto the request port.
module tca_req_arbiter (
  input  logic            clk,
  input  logic            reset_in,
  input  logic            se_int,

  input  logic [3:0]       fetch_valid,
  input  logic [3:0][63:0] fetch_data,
  output logic [3:0]       fetch_ready,

  output logic            req_valid,
  output logic [63:0]     req_data,
  input  logic            req_ready
);

  logic reset;

  always_ff @(posedge clk) begin
    reset <= reset_in;
  end

  // COLUMN BUFFERS
  logic [3:0]       column_valid;
  logic [3:0][63:0] column_data;
  logic [3:0]       column_ready;

  for (genvar g = 0; g < 4; g++) begin : g_column
    tca_stage #(
      .WIDTH (64)
    ) u_column (
      .clk       (clk),
      .rst       (reset),
      .se_int    (se_int),
      .in_valid  (fetch_valid[g]),
      .in_data   (fetch_data[g]),
      .in_ready  (fetch_ready[g]),
      .out_valid (column_valid[g]),
      .out_data  (column_data[g]),
      .out_ready (column_ready[g])
    );
  end

  // ARBITRATION
  logic        merged_valid;
  logic [63:0] merged_data;
  logic        merged_ready;

  tca_round_robin #(
    .INPUTS (4),
    .WIDTH  (64)
  ) u_merge (
    .clk       (clk),
    .rst       (reset),
    .in_valid  (column_valid),
    .in_data   (column_data),
    .in_ready  (column_ready),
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
    .out_valid (req_valid),
    .out_data  (req_data),
    .out_ready (req_ready)
  );

endmodule
