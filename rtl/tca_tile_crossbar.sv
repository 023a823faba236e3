// Lane-to-bank crossbar with one round-robin arbiter a bank and registered grants.
module tca_tile_crossbar
  import tca_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic [LANES-1:0][BANKS-1:0] head_request,
  input  lane_entry_t [LANES-1:0]  head_entry,
  output logic        [LANES-1:0]  pop,
  output logic        [BANKS-1:0]  bank_valid,
  output logic        [BANKS-1:0]  bank_insert,
  output logic [BANKS-1:0][ID_BITS-1:0]   bank_key,
  output logic [BANKS-1:0][SLOT_BITS-1:0] bank_slot
);

  logic [BANKS-1:0][LANES-1:0] request;
  logic [BANKS-1:0][LANES-1:0] grant;
  lane_entry_t [BANKS-1:0]     granted;

  // BANK DECODE
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < LANES; i++) begin
        request[b][i] = head_request[i][b];
      end
    end
  end

  // ARBITERS
  for (genvar b = 0; b < BANKS; b++) begin : g_arbiter
    tca_tile_arbiter u_arbiter (
      .clk     (clk),
      .rst     (rst),
      .request (request[b]),
      .grant   (grant[b])
    );
  end

  // LANE POPS
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      pop[i] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        pop[i] = pop[i] | grant[b][i];
      end
    end
  end

  // GRANTED REQUEST SELECT
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      granted[b] = '0;
      for (int i = 0; i < LANES; i++) begin
        granted[b] = granted[b] | (grant[b][i] ? head_entry[i] : '0);
      end
    end
  end

  // REQUEST REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_valid <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        bank_valid[b] <= |request[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (|request[b]) begin
        bank_insert[b] <= granted[b].insert;
        bank_key[b] <= granted[b].id;
        bank_slot[b] <= granted[b].slot;
      end
    end
  end

endmodule
