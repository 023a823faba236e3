// Hash-intersection tile that counts the common neighbours of one edge at a time.
module tca_tile
  import tca_pkg::*;
#(
  parameter int ENTRIES_PER_BANK = 12
) (
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   desc_valid,
  input  logic [DESC_BITS-1:0]   desc_data,
  output logic                   desc_ready,

  output logic                   fetch_valid,
  output logic [FETCH_BITS-1:0]  fetch_data,
  input  logic                   fetch_ready,

  input  logic                   rd_valid,
  input  logic [127:0]           rd_data,
  output logic                   rd_ready,

  output logic                   res_valid,
  output logic [RESULT_BITS-1:0] res_data,
  input  logic                   res_ready,
  output logic                   res_idle,
  output logic [2:0]             res_probes,
  output logic                   res_stale,

  input  logic [31:0]            cfg_seed,
  input  logic                   cfg_clear,

  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [7:0]             scan_in,
  output logic [7:0]             scan_out
);

  // CONTROL
  logic [ID_BITS-1:0]            edge_seed;
  logic                          response_pending;
  logic [REQ_TAG_BITS-1:0]       response_tag;
  logic                          insert_mode;
  logic                          drop_beats;
  logic                          ready_allow;
  logic                          count_start;
  logic                          table_clear;

  // INPUT AND REPLAY
  logic                          replay_request;
  logic [5:0]                    replay_remaining;
  logic [2:0]                    replay_count;
  logic                          replay_take;
  logic [LANES-1:0][ID_BITS-1:0] replay_key;
  logic                          replay_ready;
  logic                          beat_busy;
  logic                          beat_match;
  logic                          beat_last;
  logic                          beat_end;
  logic [2:0]                    beat_ids;

  // LANES
  logic        [LANES-1:0]       write;
  logic        [LANES-1:0]       push;
  lane_entry_t [LANES-1:0]       push_entry;
  logic        [LANES-1:0]       pop;
  logic [LANES-1:0][BANKS-1:0]   head_request;
  lane_entry_t [LANES-1:0]       head_entry;
  logic [LANES-1:0][3:0]         occupancy;

  // BANKS
  logic [BANKS-1:0]                bank_valid;
  logic [BANKS-1:0]                bank_insert;
  logic [BANKS-1:0][ID_BITS-1:0]   bank_key;
  logic [BANKS-1:0][SLOT_BITS-1:0] bank_slot;
  logic [BANKS-1:0]                comparing;
  logic [BANKS-1:0]                result_done;
  logic [BANKS-1:0]                result_hit;
  logic [BANKS-1:0]                result_spill;
  logic [BANKS-1:0][ID_BITS-1:0]   result_key;

  // COUNT AND SPILL
  logic [COUNT_BITS-1:0]         count;
  logic [2:0]                    completed;
  logic [5:0]                    spill_count;

  tca_tile_edge_ctrl #(
    .ENTRIES_PER_BANK (ENTRIES_PER_BANK)
  ) u_edge_ctrl (
    .clk              (clk),
    .rst              (rst),
    .desc_valid       (desc_valid),
    .desc_data        (desc_data),
    .desc_ready       (desc_ready),
    .fetch_valid      (fetch_valid),
    .fetch_data       (fetch_data),
    .fetch_ready      (fetch_ready),
    .res_valid        (res_valid),
    .res_data         (res_data),
    .res_ready        (res_ready),
    .res_idle         (res_idle),
    .cfg_seed         (cfg_seed),
    .cfg_clear        (cfg_clear),
    .edge_seed        (edge_seed),
    .response_pending (response_pending),
    .response_tag     (response_tag),
    .insert_mode      (insert_mode),
    .drop_beats       (drop_beats),
    .ready_allow      (ready_allow),
    .replay_request   (replay_request),
    .replay_remaining (replay_remaining),
    .replay_count     (replay_count),
    .replay_take      (replay_take),
    .rd_ready         (rd_ready),
    .beat_busy        (beat_busy),
    .beat_match       (beat_match),
    .beat_last        (beat_last),
    .beat_end         (beat_end),
    .beat_ids         (beat_ids),
    .push             (push),
    .spill_count      (spill_count),
    .completed        (completed),
    .count            (count),
    .count_start      (count_start),
    .table_clear      (table_clear)
  );

  tca_tile_input #(
    .ENTRIES_PER_BANK (ENTRIES_PER_BANK)
  ) u_input (
    .clk              (clk),
    .rst              (rst),
    .rd_valid         (rd_valid),
    .rd_data          (rd_data),
    .rd_ready         (rd_ready),
    .seed             (edge_seed),
    .response_pending (response_pending),
    .response_tag     (response_tag),
    .insert_mode      (insert_mode),
    .drop_beats       (drop_beats),
    .ready_allow      (ready_allow),
    .replay_request   (replay_request),
    .replay_remaining (replay_remaining),
    .replay_key       (replay_key),
    .replay_ready     (replay_ready),
    .replay_take      (replay_take),
    .occupancy        (occupancy),
    .pop              (pop),
    .write            (write),
    .push             (push),
    .push_entry       (push_entry),
    .beat_busy        (beat_busy),
    .beat_match       (beat_match),
    .beat_last        (beat_last),
    .beat_end         (beat_end),
    .beat_ids         (beat_ids),
    .stale            (res_stale)
  );

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    tca_tile_lane_fifo u_fifo (
      .clk        (clk),
      .rst        (rst),
      .write      (write[i]),
      .push       (push[i]),
      .push_entry (push_entry[i]),
      .pop        (pop[i]),
      .head_request (head_request[i]),
      .head_entry (head_entry[i]),
      .occupancy  (occupancy[i])
    );
  end

  tca_tile_crossbar u_crossbar (
    .clk         (clk),
    .rst         (rst),
    .head_request (head_request),
    .head_entry  (head_entry),
    .pop         (pop),
    .bank_valid  (bank_valid),
    .bank_insert (bank_insert),
    .bank_key    (bank_key),
    .bank_slot   (bank_slot)
  );

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    tca_tile_bank #(
      .ENTRIES_PER_BANK (ENTRIES_PER_BANK)
    ) u_bank (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .clear          (table_clear),
      .request_valid  (bank_valid[b]),
      .request_insert (bank_insert[b]),
      .request_key    (bank_key[b]),
      .request_slot   (bank_slot[b]),
      .comparing      (comparing[b]),
      .result_done    (result_done[b]),
      .result_hit     (result_hit[b]),
      .result_spill   (result_spill[b]),
      .result_key     (result_key[b])
    );
  end

  tca_tile_count u_count (
    .clk         (clk),
    .rst         (rst),
    .start       (count_start),
    .comparing   (comparing),
    .result_done (result_done),
    .result_hit  (result_hit),
    .count       (count),
    .completed   (completed),
    .probes      (res_probes)
  );

  tca_tile_spill_buffer u_spill_buffer (
    .clk        (clk),
    .rst        (rst),
    .spill      (result_spill),
    .spill_key  (result_key),
    .read       (replay_take),
    .read_count (replay_count),
    .read_key   (replay_key),
    .read_ready (replay_ready),
    .count      (spill_count)
  );

  // SCAN
  // The flow stitches the chains, so scan_in and test_mode have no load here.
  assign scan_out = '0;

endmodule
