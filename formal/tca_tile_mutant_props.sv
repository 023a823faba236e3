// Properties that show tile mutants 18, 23 and 103 of the sign-off draw change no output.
module tca_tile_mutant_props
  import tca_pkg::*;
(
  input logic                   clk,
  input logic                   rst,
  input logic [2:0]             state,
  input logic                   cut,
  input logic                   response_pending,
  input logic [5:0]             replay_left,
  input logic                   rd_ready,
  input logic                   drained,
  input logic [5:0]             spill_count,
  input logic [BANKS-1:0]       result_done,
  input logic [BANKS-1:0]       result_spill,
  input logic                   replay_request,
  input logic                   replay_ready,
  input logic                   ready_q,
  input logic [LANES-1:0]       replay_credit,
  input logic [LANES-1:0][BANKS-1:0] head_request,
  input lane_entry_t            store [LANES][LANE_DEPTH-1],
  input logic [LANES-1:0][2:0]  read_pointer,
  input logic [LANES-1:0][2:0]  store_count,
  input logic [LANES-1:0][2:0]  write_pointer,
  input logic [LANES-1:0][3:0]  occupancy,
  input logic                   in_valid,
  input logic [LANES-1:0]       in_field_valid,
  input logic [BANKS-1:0]       bank_valid,
  input logic [BANKS-1:0]       valid_q,
  input logic [BANKS-1:0]       insert_q,
  input logic [BANKS-1:0]       bank_insert,
  input lane_entry_t [LANES-1:0] head_entry,
  input logic [6:0]             in_flight,
  input logic [1:0]             outstanding,
  input logic                   fetch_valid_q,
  input logic [REQ_TAG_BITS-1:0] response_tag,
  input logic                   rd_valid,
  input logic [127:0]           rd_data,
  input logic                   in_replay,
  input logic                   beat_match,
  input logic [5:0]             spill_held,
  input logic [LANES-1:0]       pop
);

  localparam logic [2:0] BUILD = 3'd3;
  localparam int SPILL_LIMIT = SPILL_DEPTH - 4;

  // FIRST CYCLE IN RESET
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (rst);
    end
  end

  // LANE FIFO POINTERS AND CREDIT
  always_comb begin
    if (!first) begin
      for (int i = 0; i < LANES; i++) begin
        assert (read_pointer[i] < 3'(LANE_DEPTH - 1));
        assert (write_pointer[i] == 3'((read_pointer[i] + store_count[i]) % (LANE_DEPTH - 1)));
        assert (occupancy[i] == 4'(store_count[i]) + 4'(head_request[i] != '0));
        assert (occupancy[i] + 4'(in_valid && in_field_valid[i]) + 4'(ready_q) <= 4'(LANE_DEPTH));
      end
    end
  end

  // ONE BANK A LANE, FOUR REQUESTS A CYCLE
  always_comb begin
    if (!first) begin
      for (int i = 0; i < LANES; i++) begin
        assert ($countones(head_request[i]) <= 1);
        for (int k = 0; k < LANE_DEPTH - 1; k++) begin
          if (k < store_count[i]) begin
            assert ($countones(store[i][(read_pointer[i] + k) % (LANE_DEPTH - 1)].bank_select) == 1);
          end
        end
      end
      assert ($countones(bank_valid) <= 4);
      assert ($countones(valid_q) <= 4);
      assert ($countones(result_done) <= 4);
    end
  end

  // EVERY SPILL IS ALSO A COMPLETION
  always_comb begin
    if (!first) begin
      assert ((result_spill & ~result_done) == '0);
    end
  end

`ifdef MUTANT_18
  // CUT WITH RD_READY HIGH
  // Mutant 18 leaves !rd_ready out of cut_now, so it can differ only in a state that meets this.
  always_comb begin
    if (!first) begin
      assert (!((state == BUILD) && !cut && response_pending && (replay_left == 6'd0) && rd_ready && drained
                && (spill_count > 6'(SPILL_LIMIT))));
    end
  end
`endif

`ifdef MUTANT_23
  // CREDIT ON A POP
  // Mutant 23 grants the credit on any pop, so it can differ only when a lane holds more than eight.
  always_comb begin
    if (!first) begin
      for (int i = 0; i < LANES; i++) begin
        assert (!(((occupancy[i] + 4'(in_valid && in_field_valid[i]) + 4'(ready_q)) > 4'(LANE_DEPTH)) && pop[i]));
      end
    end
  end
`endif

`ifdef MUTANT_103
  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] DECIDE = 3'd1;
  localparam logic [2:0] CHUNK = 3'd2;
  localparam logic [2:0] PROBE = 3'd4;
  localparam logic [2:0] HOLD = 3'd5;

  logic       replaying;
  logic [3:0] replay_beats;
  logic [7:0] lanes_held;
  logic [7:0] port_ids;
  logic [7:0] spill_total;

  assign replaying = (state == BUILD) && (replay_left != 6'd0);
  assign replay_beats = 4'((replay_left + 6'd3) >> 2);
  assign spill_total = 8'(spill_count) + 8'(in_flight) + port_ids;

  always_comb begin
    lanes_held = '0;
    for (int i = 0; i < LANES; i++) begin
      lanes_held = lanes_held + 8'(occupancy[i]);
    end
    if (!in_valid) begin
      port_ids = '0;
    end else if (in_replay) begin
      port_ids = 8'($countones(in_field_valid));
    end else begin
      port_ids = beat_match ? 8'd4 : 8'd0;
    end
  end

  // FABRIC
  // A beat with the tag that the tile expects comes only after the request has been taken.
  always_comb begin
    if (!first && rd_valid && (rd_data[FIELD_TAG_LSB +: REQ_TAG_BITS] == response_tag)) begin
      assume ((outstanding == 2'd2) || ((outstanding == 2'd1) && !fetch_valid_q));
    end
  end

  // IDS IN FLIGHT
  always_comb begin
    if (!first) begin
      assert (7'(in_flight) == 7'(lanes_held) + 7'($countones(bank_valid)) + 7'($countones(valid_q)) + 7'($countones(result_done)));
      assert (spill_count <= 6'(SPILL_DEPTH));
    end
  end

  // STATES WITH NOTHING IN FLIGHT
  always_comb begin
    if (!first) begin
      if ((state == IDLE) || (state == DECIDE) || (state == HOLD) || (state == CHUNK)) begin
        assert (in_flight == '0);
        assert (outstanding == '0);
        assert (!fetch_valid_q);
      end
      if ((state == IDLE) || (state == DECIDE) || (state == HOLD)) begin
        assert (spill_count == '0);
      end
      assert (state <= HOLD);
    end
  end

  // NO INSERT WHILE PROBING
  always_comb begin
    if (!first && (state == PROBE)) begin
      assert (result_spill == '0);
      assert ((valid_q & insert_q) == '0);
      assert ((bank_valid & bank_insert) == '0);
      for (int i = 0; i < LANES; i++) begin
        assert (!((head_request[i] != '0) && head_entry[i].insert));
        for (int k = 0; k < LANE_DEPTH - 1; k++) begin
          if (k < store_count[i]) begin
            assert (!store[i][(read_pointer[i] + k) % (LANE_DEPTH - 1)].insert);
          end
        end
      end
    end
  end

  // SPILL BUFFER ROOM
  always_comb begin
    if (!first && (state == BUILD)) begin
      if (replaying) begin
        assert (!ready_q);
        assert (!cut);
        assert (replay_left <= spill_held);
        assert (spill_total <= 8'(SPILL_DEPTH));
      end else if (cut) begin
        assert (8'(spill_count) + 8'(in_flight) <= 8'(SPILL_DEPTH));
      end else begin
        assert (spill_total + (ready_q ? 8'd4 : 8'd0) <= 8'(SPILL_DEPTH));
      end
    end
  end

  // LANE ROOM DURING REPLAY
  // A beat taken from the port in the chunk's first cycle is never one of the chunk's own.
  always_comb begin
    if (!first && replaying) begin
      if (in_valid && !in_replay) begin
        assert (!beat_match);
        for (int i = 0; i < LANES; i++) begin
          assert (occupancy[i] == '0);
        end
      end
      for (int i = 0; i < LANES; i++) begin
        assert (5'(occupancy[i]) + 5'(in_valid && in_replay && in_field_valid[i]) + 5'(replay_beats) <= 5'(LANE_DEPTH));
      end
    end
  end

  // REPLAY WITHOUT CREDIT
  // Mutant 103 leaves &replay_credit out of replay_take, so it can differ only in a state that meets this.
  always_comb begin
    if (!first) begin
      assert (!(replay_request && replay_ready && !ready_q && !(&replay_credit)));
    end
  end
`endif

endmodule

bind tca_tile tca_tile_mutant_props u_mutant_props (
  .clk              (clk),
  .rst              (rst),
  .state            (u_edge_ctrl.state),
  .cut              (u_edge_ctrl.cut),
  .response_pending (response_pending),
  .replay_left      (u_edge_ctrl.replay_left),
  .rd_ready         (rd_ready),
  .drained          (u_edge_ctrl.drained),
  .spill_count      (spill_count),
  .result_done      (result_done),
  .result_spill     (result_spill),
  .replay_request   (replay_request),
  .replay_ready     (replay_ready),
  .ready_q          (u_input.ready_q),
  .replay_credit    (u_input.replay_credit),
  .head_request     (head_request),
  .store            ('{g_lane[0].u_fifo.store, g_lane[1].u_fifo.store, g_lane[2].u_fifo.store, g_lane[3].u_fifo.store}),
  .read_pointer     ({g_lane[3].u_fifo.read_pointer, g_lane[2].u_fifo.read_pointer, g_lane[1].u_fifo.read_pointer, g_lane[0].u_fifo.read_pointer}),
  .store_count      ({g_lane[3].u_fifo.store_count, g_lane[2].u_fifo.store_count, g_lane[1].u_fifo.store_count, g_lane[0].u_fifo.store_count}),
  .write_pointer    ({g_lane[3].u_fifo.write_pointer, g_lane[2].u_fifo.write_pointer, g_lane[1].u_fifo.write_pointer, g_lane[0].u_fifo.write_pointer}),
  .occupancy        (occupancy),
  .in_valid         (u_input.in_valid),
  .in_field_valid   (u_input.in_field_valid),
  .bank_valid       (bank_valid),
  .valid_q          ({g_bank[7].u_bank.valid_q, g_bank[6].u_bank.valid_q, g_bank[5].u_bank.valid_q, g_bank[4].u_bank.valid_q,
                      g_bank[3].u_bank.valid_q, g_bank[2].u_bank.valid_q, g_bank[1].u_bank.valid_q, g_bank[0].u_bank.valid_q}),
  .insert_q         ({g_bank[7].u_bank.insert_q, g_bank[6].u_bank.insert_q, g_bank[5].u_bank.insert_q, g_bank[4].u_bank.insert_q,
                      g_bank[3].u_bank.insert_q, g_bank[2].u_bank.insert_q, g_bank[1].u_bank.insert_q, g_bank[0].u_bank.insert_q}),
  .bank_insert      (bank_insert),
  .head_entry       (head_entry),
  .in_flight        (u_edge_ctrl.in_flight),
  .outstanding      (u_edge_ctrl.outstanding),
  .fetch_valid_q    (u_edge_ctrl.fetch_valid_q),
  .response_tag     (response_tag),
  .rd_valid         (rd_valid),
  .rd_data          (rd_data),
  .in_replay        (u_input.in_replay),
  .beat_match       (beat_match),
  .spill_held       (u_spill_buffer.held),
  .pop              (pop)
);
