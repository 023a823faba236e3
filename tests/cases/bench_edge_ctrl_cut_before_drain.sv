// Edge controller with its IDs in flight left out of the decision to end a chunk, a bad input for the benches' chunk end check.
module tca_tile_edge_ctrl
  import tca_pkg::*;
#(
  parameter int ENTRIES_PER_BANK = 12
) (
  input  logic                      clk,
  input  logic                      rst,

  input  logic                      desc_valid,
  input  logic [DESC_BITS-1:0]      desc_data,
  output logic                      desc_ready,

  output logic                      fetch_valid,
  output logic [FETCH_BITS-1:0]     fetch_data,
  input  logic                      fetch_ready,

  output logic                      res_valid,
  output logic [RESULT_BITS-1:0]    res_data,
  input  logic                      res_ready,
  output logic                      res_idle,

  input  logic [31:0]               cfg_seed,
  input  logic                      cfg_clear,

  output logic [ID_BITS-1:0]        edge_seed,
  output logic                      response_pending,
  output logic [REQ_TAG_BITS-1:0]   response_tag,
  output logic                      insert_mode,
  output logic                      drop_beats,
  output logic                      ready_allow,
  output logic                      replay_request,
  output logic [5:0]                replay_remaining,
  output logic [2:0]                replay_count,
  input  logic                      replay_take,
  input  logic                      rd_ready,
  input  logic                      beat_busy,
  input  logic                      beat_match,
  input  logic                      beat_last,
  input  logic                      beat_end,
  input  logic [2:0]                beat_ids,
  input  logic [LANES-1:0]          push,
  input  logic [5:0]                spill_count,
  input  logic [2:0]                completed,
  input  logic [COUNT_BITS-1:0]     count,
  output logic                      count_start,
  output logic                      table_clear
);

  localparam int CHUNK_IDS = 6 * ENTRIES_PER_BANK;
  localparam int SPILL_LIMIT = SPILL_DEPTH - 4;
  localparam int NEXT_REQUEST_BEATS = 8;  // beats of a probe response before the next piece is asked for

  typedef enum logic [2:0] {
    IDLE,
    DECIDE,
    CHUNK,
    BUILD,
    PROBE,
    HOLD
  } state_t;

  state_t state;
  state_t state_next;

  // DESCRIPTOR AND SEED
  logic [TAG_BITS-1:0]     edge_tag;
  logic [ID_BITS-1:0]      vertex_a;
  logic [ID_BITS-1:0]      vertex_b;
  logic [31:0]             seed_port;
  logic                    clear_port;
  logic [31:0]             seed_sampled;

  // TABLE
  logic                    table_complete;
  logic [ID_BITS-1:0]      table_vertex;
  logic [31:0]             table_seed;

  // CHUNKING
  logic [ID_BITS-1:0]      probe_vertex;
  logic [ID_BITS-1:0]      build_offset;
  logic                    build_done;
  logic                    first_chunk;
  logic                    cut;
  logic [CHUNK_BITS-1:0]   chunk_count;
  logic [5:0]              replay_left;

  // REQUESTS AND RESPONSES
  logic [REQ_TAG_BITS-1:0] request_tag;
  logic [1:0]              outstanding;
  logic [ID_BITS-1:0]      probe_offset;
  logic                    list_end;
  logic [3:0]              head_beats;
  logic [6:0]              in_flight;

  logic                    desc_take;
  logic                    reuse;
  logic                    response_done;
  logic                    drained;
  logic                    build_exit;
  logic                    probe_exit;
  logic                    edge_finished;
  logic                    issue_build;
  logic                    issue_probe;
  logic                    issue;
  logic [FETCH_BITS-1:0]   issue_data;
  logic                    spill_rule;
  logic                    cut_now;
  logic [2:0]              pushed;
  logic [7:0]              committed;

  logic desc_ready_q;
  logic fetch_valid_q;
  logic res_valid_q;

  // RESET GATING
  // The handshake outputs are also forced low by rst itself, because they must be low
  // in the first cycle of a reset, before any register has seen it.
  assign desc_ready = desc_ready_q && !rst;
  assign fetch_valid = fetch_valid_q && !rst;
  assign res_valid = res_valid_q && !rst;

  assign desc_take = desc_valid && desc_ready;

  // PORT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_port <= 1'b0;
    end else begin
      clear_port <= cfg_clear;
    end
  end

  always_ff @(posedge clk) begin
    seed_port <= cfg_seed;
  end

  always_ff @(posedge clk) begin
    if (desc_take) begin
      edge_tag <= desc_data[58:48];
      vertex_a <= desc_data[47:24];
      vertex_b <= desc_data[23:0];
      seed_sampled <= seed_port;
    end
  end

  assign edge_seed = seed_sampled[ID_BITS-1:0];

  // REUSE DECISION
  assign reuse = table_complete && (table_seed == seed_sampled) && ((vertex_a == table_vertex) || (vertex_b == table_vertex));

  // RESPONSE TRACKING
  assign response_pending = (outstanding != 2'd0);
  assign response_done = beat_match && beat_last;

  always_comb begin
    pushed = 3'd0;
    for (int i = 0; i < LANES; i++) begin
      pushed = pushed + 3'(push[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      response_tag <= '0;
      request_tag <= '0;
      outstanding <= 2'd0;
      in_flight <= '0;
    end else begin
      if (response_done) begin
        response_tag <= response_tag + 1'b1;
      end
      if (issue) begin
        request_tag <= request_tag + 1'b1;
      end
      outstanding <= outstanding + 2'(issue) - 2'(response_done);
      in_flight <= in_flight + 7'(pushed) - 7'(completed);
    end
  end

  assign drained = !beat_busy && (in_flight == 7'd0);

  // BUILD ADMISSION
  // Every ID admitted and not yet placed may still spill, and so may up to four IDs
  // in the port register and four more that the registered rd_ready can let in.
  assign committed = 8'(spill_count) + 8'(in_flight) + (beat_busy ? 8'd4 : 8'd0) + (rd_ready ? 8'd4 : 8'd0);
  assign spill_rule = (committed <= 8'(SPILL_LIMIT));
  assign cut_now = (state == BUILD) && !cut && response_pending && (replay_left == 6'd0) && !rd_ready && (spill_count > 6'(SPILL_LIMIT));

  assign insert_mode = (state == BUILD);
  assign drop_beats = cut && (state == BUILD);
  assign replay_request = (state == BUILD) && (replay_left != 6'd0);
  assign replay_remaining = replay_left;
  assign replay_count = (replay_left > 6'd4) ? 3'd4 : replay_left[2:0];

  always_comb begin
    case (state)
      CHUNK:   ready_allow = 1'b0;
      BUILD:   ready_allow = (replay_left == 6'd0) && (cut || spill_rule);
      default: ready_allow = 1'b1;
    endcase
  end

  // FETCH ISSUE
  assign issue_build = (state == CHUNK) && !build_done;
  assign issue_probe = (state == PROBE) && !list_end && !fetch_valid_q && ((outstanding == 2'd0) || ((outstanding == 2'd1) && (head_beats >= 4'(NEXT_REQUEST_BEATS))));
  assign issue = issue_build || issue_probe;

  always_comb begin
    if (state == CHUNK) begin
      issue_data = {request_tag, 9'(CHUNK_IDS) - 9'(spill_count), build_offset, vertex_a};
    end else begin
      issue_data = {request_tag, 9'(PROBE_PIECE), probe_offset, probe_vertex};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid_q <= 1'b0;
    end else begin
      fetch_valid_q <= issue || (fetch_valid_q && !fetch_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      fetch_data <= issue_data;
    end
  end

  // PASS ENDS
  assign build_exit = (state == BUILD) && !response_pending && !fetch_valid_q && (replay_left == 6'd0) && drained;
  assign probe_exit = (state == PROBE) && list_end && !response_pending && !fetch_valid_q && drained;
  assign edge_finished = build_done && (spill_count == 6'd0);

  // STATE
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (desc_take) begin
          state_next = DECIDE;
        end
      end
      DECIDE: begin
        state_next = reuse ? PROBE : CHUNK;
      end
      CHUNK: begin
        state_next = BUILD;
      end
      BUILD: begin
        if (build_exit) begin
          state_next = PROBE;
        end
      end
      PROBE: begin
        if (probe_exit) begin
          state_next = edge_finished ? HOLD : CHUNK;
        end
      end
      HOLD: begin
        if (res_ready) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      desc_ready_q <= 1'b0;
      res_idle <= 1'b1;
    end else begin
      state <= state_next;
      desc_ready_q <= (state_next == IDLE);
      res_idle <= (state_next == IDLE);
    end
  end

  // EDGE SETUP AND CHUNK STEPS
  always_ff @(posedge clk) begin
    if (rst) begin
      build_done <= 1'b0;
      first_chunk <= 1'b0;
      cut <= 1'b0;
      chunk_count <= '0;
      replay_left <= '0;
      list_end <= 1'b0;
      head_beats <= '0;
    end else begin
      if (state == DECIDE) begin
        build_done <= reuse;
        first_chunk <= 1'b1;
        chunk_count <= '0;
      end

      if (state == CHUNK) begin
        cut <= 1'b0;
        replay_left <= spill_count;
        if (chunk_count != {CHUNK_BITS{1'b1}}) begin
          chunk_count <= chunk_count + 1'b1;
        end
      end else if (replay_take) begin
        replay_left <= replay_left - 6'(replay_count);
      end

      if (cut_now) begin
        cut <= 1'b1;
      end

      if ((state == BUILD) && beat_match && !cut && beat_last && beat_end) begin
        build_done <= 1'b1;
      end

      if (build_exit) begin
        first_chunk <= 1'b0;
        list_end <= 1'b0;
        head_beats <= '0;
      end

      if ((state == DECIDE) && reuse) begin
        list_end <= 1'b0;
        head_beats <= '0;
      end

      if ((state == PROBE) && beat_match) begin
        if (beat_last) begin
          head_beats <= '0;
        end else if (head_beats != 4'hF) begin
          head_beats <= head_beats + 1'b1;
        end
        if (beat_last && beat_end) begin
          list_end <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == DECIDE) begin
      build_offset <= '0;
      probe_vertex <= (reuse && (vertex_b == table_vertex)) ? vertex_a : vertex_b;
    end else if ((state == BUILD) && beat_match && !cut) begin
      build_offset <= build_offset + ID_BITS'(beat_ids);
    end

    if (build_exit || ((state == DECIDE) && reuse)) begin
      probe_offset <= '0;
    end else if (issue_probe) begin
      probe_offset <= probe_offset + ID_BITS'(PROBE_PIECE);
    end
  end

  // TABLE FLAG
  always_ff @(posedge clk) begin
    if (rst) begin
      table_complete <= 1'b0;
    end else if (clear_port) begin
      table_complete <= 1'b0;
    end else if ((state == DECIDE) && !reuse) begin
      table_complete <= 1'b0;
    end else if (build_exit && first_chunk && build_done && (spill_count == 6'd0)) begin
      table_complete <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if ((state == DECIDE) && !reuse) begin
      table_vertex <= vertex_a;
      table_seed <= seed_sampled;
    end
  end

  // TABLE CLEAR AND COUNT START
  always_ff @(posedge clk) begin
    if (rst) begin
      table_clear <= 1'b0;
      count_start <= 1'b0;
    end else begin
      table_clear <= (state == CHUNK);
      count_start <= (state == IDLE) && desc_take;
    end
  end

  // RESULT
  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid_q <= 1'b0;
    end else begin
      res_valid_q <= (probe_exit && edge_finished) || (res_valid_q && !res_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (probe_exit && edge_finished) begin
      res_data <= {edge_tag, chunk_count, count};
    end
  end

endmodule
