// Read-stream input whose credit lets a lane FIFO take a ninth ID, a bad input for the proof of tile mutant 23.
module tca_tile_input
  import tca_pkg::*;
#(
  parameter int ENTRIES_PER_BANK = 12
) (
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           rd_valid,
  input  logic [127:0]                   rd_data,
  output logic                           rd_ready,
  input  logic [ID_BITS-1:0]             seed,
  input  logic                           response_pending,
  input  logic [REQ_TAG_BITS-1:0]        response_tag,
  input  logic                           insert_mode,
  input  logic                           drop_beats,
  input  logic                           ready_allow,
  input  logic                           replay_request,
  input  logic [5:0]                     replay_remaining,
  input  logic [LANES-1:0][ID_BITS-1:0]  replay_key,
  input  logic                           replay_ready,
  output logic                           replay_take,
  input  logic [LANES-1:0][3:0]          occupancy,
  input  logic [LANES-1:0]               pop,
  output logic [LANES-1:0]               write,
  output logic [LANES-1:0]               push,
  output lane_entry_t [LANES-1:0]        push_entry,
  output logic                           beat_busy,
  output logic                           beat_match,
  output logic                           beat_last,
  output logic                           beat_end,
  output logic [2:0]                     beat_ids,
  output logic                           stale
);

  logic                          in_valid;
  logic                          in_replay;
  logic [LANES-1:0]              in_field_valid;
  logic [LANES-1:0][ID_BITS-1:0] in_id;
  logic                          in_last;
  logic                          in_end;
  logic [REQ_TAG_BITS-1:0]       in_tag;

  logic                          ready_q;
  logic                          accept;
  logic                          admit;
  logic                          discard;
  logic [LANES-1:0]              lane_credit;
  logic [LANES-1:0]              replay_credit;

  // PORT REGISTER
  // rd_ready is also forced low by rst itself, so that it is low in the first cycle of a reset.
  assign rd_ready = ready_q && !rst;
  assign accept = rd_valid && rd_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      in_replay <= 1'b0;
    end else begin
      in_valid <= accept || replay_take;
      in_replay <= replay_take;
    end
  end

  always_ff @(posedge clk) begin
    if (replay_take) begin
      for (int i = 0; i < LANES; i++) begin
        in_field_valid[i] <= (replay_remaining > 6'(i));
        in_id[i] <= replay_key[i];
      end
      in_last <= 1'b0;
      in_end <= 1'b0;
      in_tag <= '0;
    end else if (accept) begin
      for (int i = 0; i < LANES; i++) begin
        in_field_valid[i] <= rd_data[32 * i + FIELD_VALID];
        in_id[i] <= rd_data[32 * i +: ID_BITS];
      end
      in_last <= rd_data[FIELD_LAST];
      in_end <= rd_data[FIELD_END];
      in_tag <= rd_data[FIELD_TAG_LSB +: REQ_TAG_BITS];
    end
  end

  // TAG CHECK
  assign beat_busy = in_valid;
  assign beat_match = in_valid && !in_replay && response_pending && (in_tag == response_tag);
  assign discard = in_valid && !in_replay && !beat_match;
  assign admit = (in_valid && in_replay) || (beat_match && !drop_beats);
  assign beat_last = in_last;
  assign beat_end = in_end;

  always_comb begin
    beat_ids = 3'd0;
    for (int i = 0; i < LANES; i++) begin
      beat_ids = beat_ids + 3'(in_field_valid[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stale <= 1'b0;
    end else begin
      stale <= discard;
    end
  end

  // HASH AND LANE WRITE
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic [2:0] bank;

    tca_tile_hash #(
      .ENTRIES_PER_BANK (ENTRIES_PER_BANK)
    ) u_hash (
      .id   (in_id[i]),
      .seed (seed),
      .bank (bank),
      .slot (push_entry[i].slot)
    );

    assign push_entry[i].bank_select = BANKS'(1) << bank;

    assign push_entry[i].insert = insert_mode;
    assign push_entry[i].id = in_id[i];
    assign write[i] = in_valid && in_field_valid[i];
    assign push[i] = admit && in_field_valid[i];
  end

  // CREDIT
  // A beat accepted now lands in the lanes two edges later, so the credit counts the
  // beat in the port register and the one that rd_ready may still let through.
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      logic [3:0] held;
      held = occupancy[i] + 4'(in_valid && in_field_valid[i]);
      lane_credit[i] = (held + 4'(ready_q) <= 4'd8) || ((held + 4'(ready_q) == 4'd9) && pop[i]);
      replay_credit[i] = (held <= 4'd7);
    end
  end

  assign replay_take = replay_request && replay_ready && !ready_q && (&replay_credit);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_allow && (&lane_credit);
    end
  end

endmodule
