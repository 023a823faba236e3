// One flop bank of the hash table with probe compare and windowed insert.
module tca_tile_bank
  import tca_pkg::*;
#(
  parameter int ENTRIES_PER_BANK = 12
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 clear,
  input  logic                 request_valid,
  input  logic                 request_insert,
  input  logic [ID_BITS-1:0]   request_key,
  input  logic [SLOT_BITS-1:0] request_slot,
  output logic                 comparing,
  output logic                 result_done,
  output logic                 result_hit,
  output logic                 result_spill,
  output logic [ID_BITS-1:0]   result_key
);

  localparam int E = ENTRIES_PER_BANK;
  localparam int WINDOW = 4;

  logic                 valid_q;
  logic                 insert_q;
  logic [ID_BITS-1:0]   key_q;
  logic [SLOT_BITS-1:0] slot_q;

  logic [E-1:0]         entry_valid;
  logic [ID_BITS-1:0]   entry_key [E];
  logic [E-1:0]         slot_onehot;
  logic [WINDOW-1:0]    window_free;
  logic [WINDOW-1:0]    window_choice;
  logic [E-1:0]         write;
  logic [E-1:0]         match;
  logic [E-1:0]         gated_clk;
  logic                 insert_go;
  logic                 hit;
  logic                 spill;

  // BANK REQUEST REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      insert_q <= request_insert;
      key_q <= request_key;
      slot_q <= request_slot;
    end
  end

  assign comparing = valid_q && !insert_q;
  assign insert_go = valid_q && insert_q;

  // PROBE COMPARE
  always_comb begin
    for (int e = 0; e < E; e++) begin
      match[e] = entry_valid[e] && (entry_key[e] == key_q);
    end
  end

  assign hit = comparing && (|match);

  // INSERT WINDOW
  always_comb begin
    for (int e = 0; e < E; e++) begin
      slot_onehot[e] = (slot_q == SLOT_BITS'(e));
    end
  end

  always_comb begin
    for (int k = 0; k < WINDOW; k++) begin
      window_free[k] = 1'b0;
      for (int e = 0; e < E; e++) begin
        window_free[k] = window_free[k] | (slot_onehot[e] && !entry_valid[(e + k) % E]);
      end
    end
  end

  always_comb begin
    for (int k = 0; k < WINDOW; k++) begin
      window_choice[k] = window_free[k];
      for (int m = 0; m < k; m++) begin
        window_choice[k] = window_choice[k] && !window_free[m];
      end
    end
  end

  always_comb begin
    for (int e = 0; e < E; e++) begin
      write[e] = 1'b0;
      for (int k = 0; k < WINDOW; k++) begin
        write[e] = write[e] | (window_choice[k] && slot_onehot[(e + E - k) % E]);
      end
      write[e] = write[e] && insert_go;
    end
  end

  assign spill = insert_go && !(|window_free);

  // ENTRIES
  for (genvar e = 0; e < E; e++) begin : g_entry
    tca_clock_gate u_gate (
      .clk         (clk),
      .enable      (write[e] || clear),
      .test_enable (scan_en),
      .gated_clk   (gated_clk[e])
    );

    logic               stored_valid;
    logic [ID_BITS-1:0] stored_key;

    always_ff @(posedge gated_clk[e]) begin
      stored_valid <= !clear;
      stored_key <= key_q;
    end

    assign entry_valid[e] = stored_valid;
    assign entry_key[e] = stored_key;
  end

  // RESULT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      result_done <= 1'b0;
      result_hit <= 1'b0;
      result_spill <= 1'b0;
    end else begin
      result_done <= valid_q;
      result_hit <= hit;
      result_spill <= spill;
    end
  end

  always_ff @(posedge clk) begin
    if (spill) begin
      result_key <= key_q;
    end
  end

endmodule
