// Self-checking testbench of the hash-intersection tile, with a fabric model and a count scoreboard.
module tca_tile_tb;

  // CONSTANTS
  localparam int ENTRIES = 12;                  // ENTRIES_PER_BANK as built
  localparam int HOMES = 8 * ENTRIES;
  localparam int CHUNK_IDS = 6 * ENTRIES;
  localparam int LATENCY_LIMIT = 8;
  localparam int PASS_MIN_IDS = 2048;
  localparam int ERROR_LIMIT = 20;
  localparam int STALL_LIMIT = 5000;
  localparam int CYCLE_LIMIT = 600000;
  localparam int SETTLE_LIMIT = 200000;
  localparam int UNIVERSE_IDS = 2048;
  localparam int PROBE_PIECE = 384;
  localparam int PLACE_STAGE = 4;               // stage in which a bank places or spills an ID

  localparam logic [23:0] HASH_K [8] = '{
    24'hA5C3E1, 24'h3C96F0, 24'hE1B24D, 24'h5F0A93,
    24'hC6782B, 24'h1DE4B7, 24'h9B3D5C, 24'h72A9E6
  };

  // TYPES
  typedef logic [23:0] id_queue_t[$];

  typedef struct {
    logic [10:0] tag;
    logic [23:0] a;
    logic [23:0] b;
    logic [31:0] seed;
    int a_base;
    int a_length;
    int b_base;
    int b_length;
    int count;
    int chunk_low;
    int chunk_high;
    int fetches_a;
    int fetches_b;
  } edge_t;

  typedef struct {
    logic [3:0] tag;
    int count;
    int offset;
    logic [23:0] vertex;
    int base;
    int length;
    longint ready_cycle;
  } request_t;

  // TILE PORTS
  logic clk = 1'b0;
  logic rst;
  logic desc_valid;
  logic [58:0] desc_data;
  logic desc_ready;
  logic fetch_valid;
  logic [60:0] fetch_data;
  logic fetch_ready;
  logic rd_valid;
  logic [127:0] rd_data;
  logic rd_ready;
  logic res_valid;
  logic [58:0] res_data;
  logic res_ready;
  logic res_idle;
  logic [2:0] res_probes;
  logic res_stale;
  logic [31:0] cfg_seed;
  logic cfg_clear;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  tca_tile dut (
    .clk(clk),
    .rst(rst),
    .desc_valid(desc_valid),
    .desc_data(desc_data),
    .desc_ready(desc_ready),
    .fetch_valid(fetch_valid),
    .fetch_data(fetch_data),
    .fetch_ready(fetch_ready),
    .rd_valid(rd_valid),
    .rd_data(rd_data),
    .rd_ready(rd_ready),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_ready(res_ready),
    .res_idle(res_idle),
    .res_probes(res_probes),
    .res_stale(res_stale),
    .cfg_seed(cfg_seed),
    .cfg_clear(cfg_clear),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN CONTROL
  string test_name = "";
  real period_ns = 1.0;
  longint cycle = 0;
  int errors = 0;
  logic [63:0] random_state = 64'h5DEECE66D1234567;

  // TRAFFIC KNOBS
  int desc_stall_pct = 0;
  int fetch_stall_pct = 0;
  int rd_stall_pct = 0;
  int res_stall_pct = 0;
  bit fetch_hold = 1'b0;
  bit res_hold = 1'b0;
  int latency_min = 1;
  int latency_max = 1;
  int beat_gap = 0;
  int pause_beat = -1;                          // beat of each response that waits pause_cycles
  int pause_cycles = 0;
  bit serial_mode = 1'b0;
  int serial_gap = 3;
  bit stale_after_reset = 1'b0;
  int stale_inject_pct = 0;
  bit inject_after_reset = 1'b0;
  bit hold_enable = 1'b0;
  logic [23:0] hold_vertex = '0;
  int hold_cycles = 40;

  // FABRIC MEMORY
  logic [23:0] id_store[$];
  int list_base[logic [23:0]];
  int list_length[logic [23:0]];
  logic [23:0] universe[$];
  bit home_blocked[HOMES];
  int fixed_chunks[logic [23:0]];               // chunk count of a list laid out for one outcome

  // DESCRIPTOR SOURCE
  logic [58:0] pending_descs[$];
  logic [10:0] next_tag = 11'h2A5;
  int input_quiet = 100;
  int quiet_after_result = 100;

  // SCOREBOARD
  edge_t outstanding[$];
  bit table_complete = 1'b0;
  logic [23:0] table_vertex = '0;
  logic [31:0] table_seed = '0;
  logic [3:0] expected_fetch_tag = '0;
  int edges_checked = 0;
  int reuse_checked = 0;
  int exact_checked = 0;
  int bound_checked = 0;
  int lost_edges = 0;
  int resets_applied = 0;
  longint probes_seen = 0;
  longint probes_expected = 0;
  bit probes_compared = 1'b0;
  int stale_sent = 0;
  int stale_uncertain = 0;
  int stale_seen = 0;
  int stale_recent[4];
  int cuts_checked = 0;

  // BUILD RESPONSE OF THE CURRENT CHUNK
  bit build_open = 1'b0;
  request_t build_request;
  longint build_beats[$];                       // handshake cycle of each beat

  // FABRIC STATE
  request_t requests[$];
  int beat_index = 0;
  logic [127:0] stale_beats[$];
  bit presenting_stale = 1'b0;
  bit presenting_held = 1'b0;
  int gap_count = 0;
  int pause_count = 0;
  int hold_count = 0;
  int beats_of_vertex[logic [23:0]];
  bit measured_vertex[logic [23:0]];

  // MEASUREMENTS
  bit pass_open = 1'b0;
  longint pass_first = 0;
  longint pass_last = 0;
  int pass_ids = 0;
  int passes_measured = 0;
  int rate_min = 0;
  bit final_beat_pending = 1'b0;
  longint final_beat_cycle = 0;
  int latency_measured = 0;
  int latency_worst = 0;

  // MONITOR STATE
  bit reset_acted = 1'b0;
  bit rst_prev = 1'b0;
  int since_reset = 0;
  bit fetch_pending_prev = 1'b0;
  logic [60:0] fetch_data_prev = '0;
  bit res_pending_prev = 1'b0;
  logic [58:0] res_data_prev = '0;
  logic [2:0] busy_history = '0;
  int no_progress = 0;

  // ERRORS AND END OF RUN
  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL (%0d errors, run stopped)", errors);
      $finish;
    end
  endfunction

  function automatic void finish_bench();
    if (outstanding.size() != 0)
      fail($sformatf("%0d edges without a result at the end", outstanding.size()));
    if (pending_descs.size() != 0)
      fail($sformatf("%0d descriptors never taken", pending_descs.size()));
    if (probes_seen != probes_expected)
      fail($sformatf("res_probes summed to %0d, expected %0d", probes_seen, probes_expected));
    if (stale_seen < stale_sent || stale_seen > stale_sent + stale_uncertain)
      fail($sformatf("res_stale pulsed %0d times for %0d stale beats (%0d more around a reset)",
                     stale_seen, stale_sent, stale_uncertain));
    $display("edges %0d, reused %0d, chunk counts exact %0d, bounded %0d, lost in reset %0d, resets %0d, stale beats %0d, chunks cut %0d",
             edges_checked, reuse_checked, exact_checked, bound_checked, lost_edges, resets_applied, stale_sent, cuts_checked);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endfunction

  // RANDOM NUMBERS
  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1)
      return 0;
    return int'(random_word() % limit);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // HASH
  function automatic logic [23:0] rotl24(logic [23:0] value, int amount);
    if (amount == 0)
      return value;
    return (value << amount) | (value >> (24 - amount));
  endfunction

  function automatic logic [7:0] hash_bits(logic [23:0] id, logic [31:0] seed);
    logic [7:0] hash;
    for (int j = 0; j < 8; j++)
      hash[j] = ^(id & (HASH_K[j] ^ rotl24(seed[23:0], 3 * j)));
    return hash;
  endfunction

  function automatic int bank_of(logic [23:0] id, logic [31:0] seed);
    logic [7:0] hash;
    hash = hash_bits(id, seed);
    return int'(hash[2:0]);
  endfunction

  function automatic int home_of(logic [23:0] id, logic [31:0] seed);
    logic [7:0] hash;
    hash = hash_bits(id, seed);
    return int'(hash[2:0]) * ENTRIES + ((int'(hash[7:3]) * ENTRIES) >> 5);
  endfunction

  // LIST GENERATION
  function automatic logic [23:0] draw_id(int universe_pct);
    if (chance(universe_pct))
      return universe[random_below(universe.size())];
    return random_word()[23:0];
  endfunction

  function automatic id_queue_t random_ids(int count, int universe_pct);
    id_queue_t ids;
    bit used[logic [23:0]];
    logic [23:0] id;
    while (ids.size() < count) begin
      id = draw_id(universe_pct);
      if (!used.exists(id)) begin
        used[id] = 1'b1;
        ids.push_back(id);
      end
    end
    return ids;
  endfunction

  // Every ID of a chunk gets its own bank and slot, so no insert of the list can meet a full window.
  // Homes are freed at each chunk boundary, because the table holds one chunk at a time and a longer
  // list can have more IDs than the table has homes.
  function automatic id_queue_t spread_ids(int count, logic [31:0] seed, int universe_pct);
    id_queue_t ids;
    bit taken[HOMES];
    bit used[logic [23:0]];
    logic [23:0] id;
    int home;
    taken = home_blocked;
    while (ids.size() < count) begin
      id = draw_id(universe_pct);
      home = home_of(id, seed);
      if (!taken[home] && !used.exists(id)) begin
        taken[home] = 1'b1;
        used[id] = 1'b1;
        ids.push_back(id);
        if (ids.size() % CHUNK_IDS == 0)
          taken = home_blocked;
      end
    end
    return ids;
  endfunction

  function automatic id_queue_t same_home_ids(int count, logic [31:0] seed, int home);
    id_queue_t ids;
    bit used[logic [23:0]];
    logic [23:0] id;
    while (ids.size() < count) begin
      id = random_word()[23:0];
      if (home_of(id, seed) == home && !used.exists(id)) begin
        used[id] = 1'b1;
        ids.push_back(id);
      end
    end
    return ids;
  endfunction

  function automatic logic [23:0] id_with_hash(logic [31:0] seed, int bank, int upper);
    logic [23:0] id;
    do
      id = random_word()[23:0];
    while (hash_bits(id, seed) != 8'(upper * 8 + bank));
    return id;
  endfunction

  // Four banks, each tested by the ID in one field of the last beat. The bank holds E - 1 IDs on their
  // own slots and leaves free only the entry at free_offset in the tested ID's window, so that ID fits
  // only on its exact slot. The bank of field f is filled through field f + 1, so that one lane's hash
  // never places both the filling IDs and the tested ID.
  function automatic id_queue_t window_ids(logic [31:0] seed, int banks[4], int uppers[4], int free_offset);
    id_queue_t fills[4];
    id_queue_t ids;
    bit used[logic [23:0]];
    logic [23:0] id;
    int free_entry;
    for (int field = 0; field < 4; field++) begin
      free_entry = (((uppers[field] * ENTRIES) >> 5) + free_offset) % ENTRIES;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (entry == free_entry)
          continue;
        do
          id = random_word()[23:0];
        while (home_of(id, seed) != banks[field] * ENTRIES + entry || used.exists(id));
        used[id] = 1'b1;
        fills[field].insert(random_below(fills[field].size() + 1), id);
      end
    end
    for (int k = 0; k < ENTRIES - 1; k++)
      for (int field = 0; field < 4; field++)
        ids.push_back(fills[(field + 3) % 4][k]);
    for (int field = 0; field < 4; field++) begin
      do
        id = id_with_hash(seed, banks[field], uppers[field]);
      while (used.exists(id));
      used[id] = 1'b1;
      ids.push_back(id);
    end
    return ids;
  endfunction

  // Four IDs on each of two homes half a bank apart, in every bank. Every window fills, none overflows.
  function automatic id_queue_t clustered_ids(logic [31:0] seed, int slot);
    id_queue_t ids;
    id_queue_t group;
    for (int bank = 0; bank < 8; bank++) begin
      for (int half = 0; half < 2; half++) begin
        group = same_home_ids(4, seed, bank * ENTRIES + (slot + half * ENTRIES / 2) % ENTRIES);
        foreach (group[i])
          ids.insert(random_below(ids.size() + 1), group[i]);
      end
    end
    return ids;
  endfunction

  // One crowded home in each of four banks, one ID of each in every beat, so four inserts can spill
  // in the same cycle.
  function automatic id_queue_t four_bank_ids(logic [31:0] seed, int per_home);
    id_queue_t groups[4];
    id_queue_t ids;
    int first_bank;
    first_bank = random_below(8);
    for (int g = 0; g < 4; g++)
      groups[g] = same_home_ids(per_home, seed, ((first_bank + 2 * g) % 8) * ENTRIES + random_below(ENTRIES));
    for (int k = 0; k < per_home; k++)
      for (int g = 0; g < 4; g++)
        ids.push_back(groups[g][k]);
    return ids;
  endfunction

  function automatic id_queue_t mixed_ids(int count, logic [23:0] source, int source_pct, int universe_pct);
    id_queue_t ids;
    bit used[logic [23:0]];
    logic [23:0] id;
    while (ids.size() < count) begin
      if (list_length[source] > 0 && chance(source_pct))
        id = id_store[list_base[source] + random_below(list_length[source])];
      else
        id = draw_id(universe_pct);
      if (!used.exists(id)) begin
        used[id] = 1'b1;
        ids.push_back(id);
      end
    end
    return ids;
  endfunction

  function automatic void set_list(logic [23:0] vertex, id_queue_t ids);
    list_base[vertex] = id_store.size();
    list_length[vertex] = ids.size();
    foreach (ids[i])
      id_store.push_back(ids[i]);
  endfunction

  function automatic logic [23:0] make_vertex(id_queue_t ids);
    logic [23:0] vertex;
    do
      vertex = random_word()[23:0];
    while (list_length.exists(vertex));
    set_list(vertex, ids);
    return vertex;
  endfunction

  // EDGE MODEL
  function automatic int common_ids(int a_base, int a_length, int b_base, int b_length);
    bit in_a[logic [23:0]];
    int common;
    common = 0;
    for (int i = 0; i < a_length; i++)
      in_a[id_store[a_base + i]] = 1'b1;
    for (int i = 0; i < b_length; i++)
      if (in_a.exists(id_store[b_base + i]))
        common++;
    return common;
  endfunction

  // A block fits when its homes are distinct, or when no ID has four others within three slots of
  // its home in the same bank. Either way no insert finds its window full, in any arrival order.
  function automatic bit block_fits(int base, int length, logic [31:0] seed);
    int homes[$];
    bit taken[HOMES];
    bit distinct;
    int near;
    int distance;
    distinct = 1'b1;
    for (int i = 0; i < length; i++) begin
      homes.push_back(home_of(id_store[base + i], seed));
      if (taken[homes[i]])
        distinct = 1'b0;
      taken[homes[i]] = 1'b1;
    end
    if (distinct)
      return 1'b1;
    for (int i = 0; i < length; i++) begin
      near = 0;
      for (int j = 0; j < length; j++) begin
        distance = ((homes[j] % ENTRIES) - (homes[i] % ENTRIES) + ENTRIES) % ENTRIES;
        if (j != i && homes[j] / ENTRIES == homes[i] / ENTRIES && (distance <= 3 || distance >= ENTRIES - 3))
          near++;
      end
      if (near >= 4)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit block_must_spill(int base, int length, logic [31:0] seed);
    int per_home[HOMES];
    int home;
    for (int i = 0; i < length; i++) begin
      home = home_of(id_store[base + i], seed);
      per_home[home]++;
      if (per_home[home] > 4)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic edge_t make_edge(logic [58:0] data, logic [31:0] seed);
    edge_t entry;
    int blocks;
    int block_length;
    bit exact;
    entry = '{default: 0};
    entry.tag = data[58:48];
    entry.a = data[47:24];
    entry.b = data[23:0];
    entry.seed = seed;
    entry.a_base = list_base[entry.a];
    entry.a_length = list_length[entry.a];
    entry.b_base = list_base[entry.b];
    entry.b_length = list_length[entry.b];
    entry.count = common_ids(entry.a_base, entry.a_length, entry.b_base, entry.b_length);

    blocks = (entry.a_length + CHUNK_IDS - 1) / CHUNK_IDS;
    if (blocks == 0)
      blocks = 1;
    exact = 1'b1;
    for (int k = 0; k < blocks; k++) begin
      block_length = entry.a_length - k * CHUNK_IDS;
      if (block_length > CHUNK_IDS)
        block_length = CHUNK_IDS;
      if (!block_fits(entry.a_base + k * CHUNK_IDS, block_length, seed))
        exact = 1'b0;
    end
    entry.chunk_low = blocks;
    entry.chunk_high = blocks;
    if (fixed_chunks.exists(entry.a)) begin
      entry.chunk_low = fixed_chunks[entry.a];
      entry.chunk_high = fixed_chunks[entry.a];
    end else if (!exact) begin
      if (entry.a_length > blocks)
        entry.chunk_high = entry.a_length;
      if (entry.a_length <= CHUNK_IDS && block_must_spill(entry.a_base, entry.a_length, seed))
        entry.chunk_low = 2;
    end
    return entry;
  endfunction

  // RESULT CHECK
  function automatic void check_result(logic [58:0] data);
    edge_t entry;
    bit reuse;
    int chunks;
    int other_length;
    if (outstanding.size() == 0) begin
      fail($sformatf("result %h with no edge outstanding", data));
      return;
    end
    entry = outstanding.pop_front();
    chunks = int'(data[47:32]);
    reuse = table_complete && table_seed == entry.seed && (table_vertex == entry.a || table_vertex == entry.b);

    if (data[58:48] != entry.tag)
      fail($sformatf("result tag %h, expected %h", data[58:48], entry.tag));
    if (data[31:0] != entry.count)
      fail($sformatf("edge %h-%h (%0d and %0d IDs, tag %h): count %0d in %0d chunks, expected %0d",
                     entry.a, entry.b, entry.a_length, entry.b_length, entry.tag, data[31:0], chunks, entry.count));

    if (reuse) begin
      other_length = table_vertex == entry.a ? entry.b_length : entry.a_length;
      if (chunks != 0)
        fail($sformatf("edge %h-%h: chunk count %0d where the table of %h is reusable",
                       entry.a, entry.b, chunks, table_vertex));
      if (serial_mode && (table_vertex == entry.a ? entry.fetches_a : entry.fetches_b) != 0)
        fail($sformatf("edge %h-%h fetched the list of %h that it reused", entry.a, entry.b, table_vertex));
      probes_expected += other_length;
      reuse_checked++;
    end else begin
      if (chunks < entry.chunk_low || chunks > entry.chunk_high)
        fail($sformatf("edge %h-%h (%0d IDs in a): chunk count %0d, expected %0d to %0d",
                       entry.a, entry.b, entry.a_length, chunks, entry.chunk_low, entry.chunk_high));
      if (entry.chunk_low == entry.chunk_high)
        exact_checked++;
      else
        bound_checked++;
      probes_expected += longint'(chunks) * entry.b_length;
      table_vertex = entry.a;
      table_seed = entry.seed;
      table_complete = chunks == 1;
    end
    edges_checked++;
  endfunction

  // FABRIC
  function automatic int response_ids(request_t request);
    int available;
    if (request.offset >= request.length)
      return 0;
    available = request.length - request.offset;
    return request.count < available ? request.count : available;
  endfunction

  function automatic int response_beats(request_t request);
    int total;
    total = response_ids(request);
    return total == 0 ? 1 : (total + 3) / 4;
  endfunction

  function automatic logic [127:0] response_beat(request_t request, int index);
    logic [127:0] beat;
    logic [31:0] field;
    bit last;
    bit end_of_list;
    int total;
    int position;
    total = response_ids(request);
    last = index == response_beats(request) - 1;
    end_of_list = last && request.offset + request.count >= request.length;
    for (int i = 0; i < 4; i++) begin
      position = 4 * index + i;
      field = '0;
      if (position < total) begin
        field[23:0] = id_store[request.base + request.offset + position];
        field[24] = 1'b1;
      end
      field[25] = last;
      field[26] = end_of_list;
      field[31:28] = request.tag;
      beat[32 * i +: 32] = field;
    end
    return beat;
  endfunction

  function automatic logic [127:0] junk_beat(logic [3:0] tag);
    logic [127:0] beat;
    logic [1:0] flags;
    int ids;
    flags = random_word()[1:0];
    ids = random_below(5);
    for (int i = 0; i < 4; i++) begin
      beat[32 * i +: 24] = i < ids ? random_word()[23:0] : 24'h0;
      beat[32 * i + 24] = i < ids;
      beat[32 * i + 25 +: 2] = flags;
      beat[32 * i + 27] = 1'b0;
      beat[32 * i + 28 +: 4] = tag;
    end
    return beat;
  endfunction

  // CHUNK END INSIDE A RESPONSE
  // A later build request for the same list gives, by its offset, the IDs that the last chunk admitted.
  // The beats after that boundary may transfer only once the admitted IDs have drained, since the tile
  // ends a chunk only after its IDs in flight are placed or spilled. A bank takes one ID a cycle and
  // places it in stage 4 at the earliest, which bounds the drain from below. The tile checks the rule
  // again in the next cycle and sets rd_ready for the cycle after, hence the two cycles.
  function automatic void check_chunk_end(request_t next);
    int admitted;
    int total;
    int boundary;
    int bank;
    logic [31:0] seed;
    longint bank_done[8];
    longint drained;
    if (!build_open || next.vertex != build_request.vertex || next.offset <= build_request.offset)
      return;
    if (outstanding.size() == 0 || outstanding[0].a != next.vertex)
      return;
    seed = outstanding[0].seed;
    admitted = next.offset - build_request.offset;
    total = response_ids(build_request);
    if (admitted > total) begin
      fail($sformatf("chunk of %h admitted %0d IDs of a response of %0d", next.vertex, admitted, total));
      return;
    end
    if (admitted == total)
      return;
    if (admitted % 4 != 0) begin
      fail($sformatf("chunk of %h ended after %0d IDs, inside a beat", next.vertex, admitted));
      return;
    end
    if (build_beats.size() != response_beats(build_request)) begin
      fail($sformatf("chunk of %h ended with %0d of %0d beats of its response taken", next.vertex,
                     build_beats.size(), response_beats(build_request)));
      return;
    end

    boundary = admitted / 4;
    bank_done = '{default: 0};
    drained = 0;
    for (int j = 0; j < boundary; j++) begin
      for (int i = 0; i < 4; i++) begin
        bank = bank_of(id_store[build_request.base + build_request.offset + 4 * j + i], seed);
        if (bank_done[bank] + 1 > build_beats[j] + PLACE_STAGE)
          bank_done[bank] = bank_done[bank] + 1;
        else
          bank_done[bank] = build_beats[j] + PLACE_STAGE;
        if (bank_done[bank] > drained)
          drained = bank_done[bank];
      end
    end
    cuts_checked++;
    if (build_beats[boundary] < drained + 2)
      fail($sformatf("chunk of %h ended after %0d IDs: beat %0d transferred at cycle %0d, before the IDs in flight could drain at cycle %0d",
                     next.vertex, admitted, boundary, build_beats[boundary], drained));
  endfunction

  function automatic void take_request(logic [60:0] data);
    request_t request;
    bit matched;
    request.tag = data[60:57];
    request.count = data[56:48];
    request.offset = data[47:24];
    request.vertex = data[23:0];
    request.base = list_base.exists(request.vertex) ? list_base[request.vertex] : 0;
    request.length = list_length.exists(request.vertex) ? list_length[request.vertex] : 0;
    request.ready_cycle = cycle + latency_min + random_below(latency_max - latency_min + 1);

    if (request.tag != expected_fetch_tag)
      fail($sformatf("request tag %0d, expected %0d", request.tag, expected_fetch_tag));
    expected_fetch_tag = request.tag + 4'd1;
    if (request.count == 0)
      fail("request for zero IDs");
    matched = 1'b0;
    foreach (outstanding[i])
      if (request.vertex == outstanding[i].a || request.vertex == outstanding[i].b)
        matched = 1'b1;
    if (!matched)
      fail($sformatf("request for vertex %h, which no outstanding edge names", request.vertex));
    if (request.count < PROBE_PIECE) begin
      check_chunk_end(request);
      build_open = 1'b1;
      build_request = request;
      build_beats.delete();
    end
    if (serial_mode && outstanding.size() == 1) begin
      if (request.vertex == outstanding[0].a)
        outstanding[0].fetches_a++;
      if (request.vertex == outstanding[0].b)
        outstanding[0].fetches_b++;
    end
    requests.push_back(request);
  endfunction

  function automatic void take_beat();
    request_t request;
    bit last;
    bit end_of_list;
    int ids;
    int rate;
    if (presenting_stale) begin
      stale_sent++;
      stale_recent[0]++;
      return;
    end
    request = requests[0];
    last = beat_index == response_beats(request) - 1;
    end_of_list = last && request.offset + request.count >= request.length;
    ids = response_ids(request) - 4 * beat_index;
    pause_count = 0;
    if (build_open && request.tag == build_request.tag && request.vertex == build_request.vertex
        && request.offset == build_request.offset)
      build_beats.push_back(cycle);
    if (ids > 4)
      ids = 4;
    if (!beats_of_vertex.exists(request.vertex))
      beats_of_vertex[request.vertex] = 0;
    beats_of_vertex[request.vertex]++;

    // Probe rate over one pass of a long list
    if (measured_vertex.exists(request.vertex)) begin
      if (request.offset == 0 && beat_index == 0) begin
        pass_open = 1'b1;
        pass_first = cycle;
        pass_ids = 0;
      end
      if (pass_open) begin
        pass_ids += ids;
        pass_last = cycle;
      end
      if (pass_open && end_of_list) begin
        pass_open = 1'b0;
        if (pass_ids >= PASS_MIN_IDS) begin
          rate = int'(longint'(pass_ids) * 1000 / (pass_last - pass_first + 1));
          $display("probe pass of %0d IDs over %0d cycles: %0d probes per 1000 cycles",
                   pass_ids, pass_last - pass_first + 1, rate);
          if (passes_measured == 0 || rate < rate_min)
            rate_min = rate;
          passes_measured++;
        end
      end
    end

    if (presenting_held) begin
      presenting_held = 1'b0;
      final_beat_pending = 1'b1;
      final_beat_cycle = cycle;
    end
    gap_count = beat_gap;
    if (last) begin
      void'(requests.pop_front());
      beat_index = 0;
    end else begin
      beat_index++;
    end
  endfunction

  function automatic void present_beat(logic [127:0] beat, bit stale);
    rd_valid <= 1'b1;
    rd_data <= beat;
    presenting_stale = stale;
  endfunction

  function automatic void drive_read_stream(bit holding);
    request_t request;
    bit final_beat;
    if (holding)
      return;
    presenting_stale = 1'b0;
    if (stale_beats.size() != 0) begin
      present_beat(stale_beats.pop_front(), 1'b1);
      return;
    end
    if (requests.size() != 0 && stale_inject_pct != 0 && chance(stale_inject_pct)) begin
      present_beat(junk_beat(requests[0].tag ^ 4'h8), 1'b1);
      return;
    end
    if (gap_count > 0) begin
      gap_count--;
      rd_valid <= 1'b0;
      return;
    end
    if (requests.size() == 0 || cycle < requests[0].ready_cycle || chance(rd_stall_pct)) begin
      rd_valid <= 1'b0;
      return;
    end
    if (beat_index == pause_beat && pause_count < pause_cycles) begin
      pause_count++;
      rd_valid <= 1'b0;
      return;
    end
    request = requests[0];
    final_beat = beat_index == response_beats(request) - 1
                 && request.offset + request.count >= request.length;
    if (hold_enable && final_beat && request.vertex == hold_vertex && hold_count < hold_cycles) begin
      hold_count++;
      rd_valid <= 1'b0;
      return;
    end
    if (hold_enable && final_beat && request.vertex == hold_vertex) begin
      hold_count = 0;
      presenting_held = 1'b1;
    end
    present_beat(response_beat(request, beat_index), 1'b0);
  endfunction

  // A reset drops every edge in flight. With stale_after_reset the fabric breaks the reset rule and
  // keeps sending what it owed, except beats whose tag could match the tile's first new request.
  function automatic bit reset_models(bit holding);
    int recent;
    int first;
    bit keep;
    if (!rst_prev)
      resets_applied++;
    lost_edges += outstanding.size();
    outstanding.delete();
    expected_fetch_tag = '0;
    table_complete = 1'b0;
    probes_seen = 0;
    probes_expected = 0;
    final_beat_pending = 1'b0;
    presenting_held = 1'b0;
    pass_open = 1'b0;
    hold_count = 0;
    gap_count = 0;
    pause_count = 0;
    build_open = 1'b0;

    recent = stale_recent[0] + stale_recent[1] + stale_recent[2] + stale_recent[3];
    stale_sent -= recent;
    stale_uncertain += recent;
    stale_recent = '{default: 0};

    keep = 1'b0;
    if (stale_after_reset) begin
      first = beat_index;
      if (holding && presenting_stale) begin
        keep = 1'b1;
      end else if (holding && requests.size() != 0) begin
        keep = requests[0].tag != 0;
        presenting_stale = keep;
        first = beat_index + 1;
      end
      foreach (requests[i])
        if (requests[i].tag != 0)
          for (int k = (i == 0 ? first : 0); k < response_beats(requests[i]); k++)
            stale_beats.push_back(response_beat(requests[i], k));
    end else begin
      stale_beats.delete();
    end
    requests.delete();
    beat_index = 0;

    if (!keep && inject_after_reset) begin
      present_beat(junk_beat(4'h9), 1'b1);
      keep = 1'b1;
    end
    if (!keep) begin
      rd_valid <= 1'b0;
      presenting_stale = 1'b0;
    end
    return keep;
  endfunction

  // CLOCK
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // CYCLE MODEL
  always @(posedge clk) begin
    bit rst_now;
    bit desc_fire;
    bit fetch_fire;
    bit rd_fire;
    bit res_fire;
    bit holding;
    string reset_phase;

    cycle++;
    rst_now = rst;
    for (int i = 3; i > 0; i--)
      stale_recent[i] = stale_recent[i - 1];
    stale_recent[0] = 0;

    // Outputs held low in reset
    reset_phase = !rst_now ? "in the cycle after reset" : (rst_prev ? "while rst is high" : "in the first cycle of rst");
    if (reset_acted && (rst_now || rst_prev)) begin
      if (desc_ready !== 1'b0)
        fail({"desc_ready high ", reset_phase});
      if (fetch_valid !== 1'b0)
        fail({"fetch_valid high ", reset_phase});
      if (rd_ready !== 1'b0)
        fail({"rd_ready high ", reset_phase});
      if (res_valid !== 1'b0)
        fail({"res_valid high ", reset_phase});
    end

    desc_fire = !rst_now && desc_valid && desc_ready === 1'b1;
    fetch_fire = !rst_now && fetch_valid === 1'b1 && fetch_ready;
    rd_fire = !rst_now && rd_valid && rd_ready === 1'b1;
    res_fire = !rst_now && res_valid === 1'b1 && res_ready;
    holding = rd_valid && !rd_fire;

    if (rst_now) begin
      holding = reset_models(holding);
    end else begin
      // Stream protocol on the outputs
      if (fetch_pending_prev && (fetch_valid !== 1'b1 || fetch_data !== fetch_data_prev))
        fail("fetch request dropped or changed before it was taken");
      if (res_pending_prev && (res_valid !== 1'b1 || res_data !== res_data_prev))
        fail("result dropped or changed before it was taken");

      // Port to count latency
      if (final_beat_pending && res_valid === 1'b1) begin
        final_beat_pending = 1'b0;
        latency_measured++;
        if (int'(cycle - final_beat_cycle) > latency_worst)
          latency_worst = int'(cycle - final_beat_cycle);
        $display("final probe beat to res_valid: %0d cycles", cycle - final_beat_cycle);
      end

      // Handshakes
      if (desc_fire)
        outstanding.push_back(make_edge(desc_data, cfg_seed));
      if (fetch_fire)
        take_request(fetch_data);
      if (rd_fire)
        take_beat();
      if (res_fire)
        check_result(res_data);
      if (cfg_clear)
        table_complete = 1'b0;

      // Probe and stale counters
      if (reset_acted && !rst_prev) begin
        if (res_probes > 3'd4)
          fail($sformatf("res_probes is %0d", res_probes));
        if (!$isunknown(res_probes))
          probes_seen += res_probes;
        else
          fail("res_probes unknown");
        if (res_stale === 1'b1)
          stale_seen++;
        else if (res_stale !== 1'b0)
          fail("res_stale unknown");
      end

      // Idle flag, allowing two cycles of lag
      if (since_reset > 4) begin
        if (busy_history == 3'b111 && res_idle !== 1'b0)
          fail("res_idle high while an edge is outstanding");
        if (busy_history == 3'b000 && res_idle !== 1'b1)
          fail("res_idle low with nothing outstanding");
      end

      // Probe sum at each quiet point
      if (outstanding.size() == 0 && quiet_after_result >= 6 && !probes_compared && since_reset > 4) begin
        probes_compared = 1'b1;
        if (probes_seen != probes_expected) begin
          fail($sformatf("res_probes summed to %0d, expected %0d", probes_seen, probes_expected));
          probes_seen = probes_expected;
        end
      end
      if (outstanding.size() != 0)
        probes_compared = 1'b0;

      // Progress watchdog
      if (desc_fire || fetch_fire || rd_fire || res_fire || res_probes != 0)
        no_progress = 0;
      else if (pending_descs.size() != 0 || outstanding.size() != 0)
        no_progress++;
      if (no_progress > STALL_LIMIT) begin
        fail($sformatf("no transfer for %0d cycles with %0d edges outstanding", STALL_LIMIT, outstanding.size()));
        finish_bench();
      end
    end

    // DESCRIPTOR SOURCE
    if (input_quiet < 1000)
      input_quiet++;
    if (outstanding.size() == 0) begin
      if (quiet_after_result < 1000)
        quiet_after_result++;
    end else begin
      quiet_after_result = 0;
    end
    if (!desc_valid || desc_fire) begin
      if (pending_descs.size() != 0 && input_quiet >= 4 && !chance(desc_stall_pct)
          && (!serial_mode || (outstanding.size() == 0 && quiet_after_result >= serial_gap))) begin
        desc_valid <= 1'b1;
        desc_data <= pending_descs.pop_front();
      end else begin
        desc_valid <= 1'b0;
      end
    end

    // READY INPUTS
    fetch_ready <= !fetch_hold && !chance(fetch_stall_pct);
    res_ready <= !res_hold && !chance(res_stall_pct);

    // READ STREAM
    drive_read_stream(holding);

    // History for the next edge
    fetch_pending_prev = !rst_now && reset_acted && fetch_valid === 1'b1 && !fetch_ready;
    fetch_data_prev = fetch_data;
    res_pending_prev = !rst_now && reset_acted && res_valid === 1'b1 && !res_ready;
    res_data_prev = res_data;
    busy_history = {busy_history[1:0], outstanding.size() != 0};
    if (rst_now)
      reset_acted = 1'b1;
    rst_prev = rst_now;
    since_reset = rst_now ? 0 : (since_reset < 1000 ? since_reset + 1 : since_reset);
  end

  // WATCHDOG
  initial begin
    repeat (CYCLE_LIMIT) @(posedge clk);
    fail($sformatf("watchdog: run still going after %0d cycles", CYCLE_LIMIT));
    finish_bench();
  end

  // SEQUENCE HELPERS
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic pulse_reset(int length);
    @(negedge clk);
    rst = 1'b1;
    wait_cycles(length);
    rst = 1'b0;
  endtask

  task automatic send_edge(logic [23:0] a, logic [23:0] b);
    pending_descs.push_back({next_tag, a, b});
    next_tag++;
  endtask

  task automatic settle();
    int waited;
    waited = 0;
    while (pending_descs.size() != 0 || outstanding.size() != 0 || desc_valid || requests.size() != 0
           || stale_beats.size() != 0 || rd_valid) begin
      @(negedge clk);
      waited++;
      if (waited > SETTLE_LIMIT) begin
        fail($sformatf("edges still open after %0d cycles", SETTLE_LIMIT));
        finish_bench();
      end
    end
    wait_cycles(8);
  endtask

  task automatic run_edge(logic [23:0] a, logic [23:0] b);
    send_edge(a, b);
    settle();
  endtask

  // The seed changes only while no descriptor is offered, and the next one waits four cycles, so the
  // seed that the tile samples at the handshake is never in doubt.
  task automatic change_seed(logic [31:0] value);
    while (desc_valid)
      @(negedge clk);
    cfg_seed = value;
    input_quiet = 0;
  endtask

  task automatic clear_table();
    int waited;
    waited = 0;
    while (res_idle !== 1'b1 || outstanding.size() != 0 || pending_descs.size() != 0 || desc_valid) begin
      @(negedge clk);
      waited++;
      if (waited > SETTLE_LIMIT) begin
        fail("tile never idle for cfg_clear");
        finish_bench();
      end
    end
    cfg_clear = 1'b1;
    input_quiet = 0;
    @(negedge clk);
    cfg_clear = 1'b0;
    input_quiet = 0;
  endtask

  task automatic expect_condition(bit condition, string what);
    if (!condition) begin
      fail($sformatf("bench never reached: %s", what));
      finish_bench();
    end
  endtask

  function automatic logic [23:0] random_vertex(int length, int universe_pct);
    return make_vertex(random_ids(length, universe_pct));
  endfunction

  function automatic int random_length();
    int pick;
    pick = random_below(100);
    if (pick < 8)
      return 0;
    if (pick < 35)
      return 1 + random_below(40);
    if (pick < 80)
      return 41 + random_below(160);
    return 201 + random_below(400);
  endfunction

  // Probe list whose last beat holds four IDs in four different banks under the given seed.
  function automatic logic [23:0] conflict_free_tail(logic [23:0] source, int length, logic [31:0] seed, bit hits);
    id_queue_t ids;
    bit used[logic [23:0]];
    bit bank_used[8];
    logic [23:0] id;
    ids = mixed_ids(length - 4, source, 40, 50);
    foreach (ids[i])
      used[ids[i]] = 1'b1;
    while (ids.size() < length) begin
      if (hits)
        id = id_store[list_base[source] + random_below(list_length[source])];
      else
        id = random_word()[23:0];
      if (!used.exists(id) && !bank_used[bank_of(id, seed)]) begin
        used[id] = 1'b1;
        bank_used[bank_of(id, seed)] = 1'b1;
        ids.push_back(id);
      end
    end
    return make_vertex(ids);
  endfunction

  // TESTS
  task automatic test_workload();
    logic [23:0] table_list;
    logic [23:0] partner;
    logic [23:0] long_list;
    logic [23:0] short_list;

    // Complete table for the long probe passes
    serial_mode = 1'b0;
    table_list = make_vertex(spread_ids(CHUNK_IDS - ENTRIES, cfg_seed, 70));
    partner = make_vertex(mixed_ids(60, table_list, 30, 60));
    run_edge(table_list, partner);

    // Long probe passes on the reused table
    for (int i = 0; i < 4; i++) begin
      long_list = make_vertex(mixed_ids(PASS_MIN_IDS + random_below(400), table_list, 2, 50));
      measured_vertex[long_list] = 1'b1;
      send_edge(long_list, table_list);
    end
    settle();
    expect_condition(reuse_checked == 4, "long probe passes on a reused table");

    // Long probe pass after a build
    short_list = make_vertex(spread_ids(CHUNK_IDS - 6, cfg_seed, 70));
    long_list = make_vertex(mixed_ids(PASS_MIN_IDS + 100, short_list, 2, 50));
    measured_vertex[long_list] = 1'b1;
    run_edge(short_list, long_list);

    if (passes_measured == 0)
      fail("no probe pass of 2048 IDs was measured");
    else
      $display("FIGURE tile_probes_per_kcycle %0d", rate_min);
  endtask

  task automatic test_latency();
    logic [23:0] built;
    logic [23:0] probed;

    serial_mode = 1'b1;
    latency_min = 2;
    latency_max = 2;
    hold_enable = 1'b1;
    hold_cycles = 40;

    // Build, then reuse, then a build with no hits in the final beat
    built = make_vertex(spread_ids(40, cfg_seed, 70));
    probed = conflict_free_tail(built, 16, cfg_seed, 1'b1);
    hold_vertex = probed;
    run_edge(built, probed);

    probed = conflict_free_tail(built, 12, cfg_seed, 1'b1);
    hold_vertex = probed;
    run_edge(built, probed);

    built = make_vertex(spread_ids(64, cfg_seed, 70));
    probed = conflict_free_tail(built, 24, cfg_seed, 1'b0);
    hold_vertex = probed;
    run_edge(built, probed);

    if (latency_measured != 3) begin
      fail($sformatf("latency measured on %0d edges, expected 3", latency_measured));
    end else begin
      $display("FIGURE port_to_count_cycles %0d", latency_worst);
      if (latency_worst > LATENCY_LIMIT)
        fail($sformatf("final probe beat to count took %0d cycles, limit %0d", latency_worst, LATENCY_LIMIT));
    end
  endtask

  task automatic random_traffic(logic [23:0] pool[$], int edges);
    logic [23:0] a;
    logic [23:0] b;
    logic [23:0] swap;
    for (int i = 0; i < edges; i++) begin
      if (i != 0 && chance(40))
        a = chance(50) ? a : b;
      else
        a = pool[random_below(pool.size())];
      do
        b = pool[random_below(pool.size())];
      while (b == a);
      if (list_length[b] > list_length[a]) begin
        swap = a;
        a = b;
        b = swap;
      end
      send_edge(a, b);
    end
  endtask

  function automatic void make_pool(ref logic [23:0] pool[$], input int size);
    pool.delete();
    for (int i = 0; i < size; i++)
      pool.push_back(random_vertex(random_length(), 80));
  endfunction

  task automatic test_reset();
    logic [23:0] pool[$];
    logic [23:0] kept;
    logic [23:0] partner;
    int waited;

    make_pool(pool, 16);
    desc_stall_pct = 10;
    fetch_stall_pct = 20;
    rd_stall_pct = 20;
    res_stall_pct = 20;
    latency_min = 0;
    latency_max = 6;

    // Complete table that a reset must forget
    serial_mode = 1'b1;
    kept = make_vertex(spread_ids(60, cfg_seed, 70));
    partner = make_vertex(mixed_ids(40, kept, 40, 60));
    run_edge(kept, partner);
    serial_mode = 1'b0;

    // Descriptor offered during reset
    random_traffic(pool, 2);
    send_edge(kept, partner);
    waited = 0;
    while (!(desc_valid && outstanding.size() != 0) && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    expect_condition(desc_valid && outstanding.size() != 0, "descriptor waiting behind a busy tile");
    pulse_reset(3);
    random_traffic(pool, 3);
    settle();

    // Request waiting during reset
    fetch_hold = 1'b1;
    random_traffic(pool, 2);
    waited = 0;
    while (fetch_valid !== 1'b1 && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    expect_condition(fetch_valid === 1'b1, "request waiting for fetch_ready");
    wait_cycles(5);
    pulse_reset(2);
    fetch_hold = 1'b0;
    random_traffic(pool, 3);
    settle();

    // Reset in the middle of a response
    beat_gap = 2;
    send_edge(make_vertex(random_ids(300, 80)), make_vertex(random_ids(200, 80)));
    waited = 0;
    while (!(requests.size() != 0 && beat_index >= 3) && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    expect_condition(requests.size() != 0 && beat_index >= 3, "response half delivered");
    pulse_reset(1);
    beat_gap = 0;
    random_traffic(pool, 3);
    settle();

    // Result waiting during reset
    res_hold = 1'b1;
    random_traffic(pool, 2);
    waited = 0;
    while (res_valid !== 1'b1 && waited < 50000) begin
      @(negedge clk);
      waited++;
    end
    expect_condition(res_valid === 1'b1, "result waiting for res_ready");
    wait_cycles(3);
    pulse_reset(4);
    res_hold = 1'b0;
    random_traffic(pool, 3);
    settle();

    // Every input offered in the first cycle after reset
    serial_mode = 1'b1;
    run_edge(kept, partner);
    serial_mode = 1'b0;
    fetch_stall_pct = 0;
    res_stall_pct = 0;
    desc_stall_pct = 0;
    inject_after_reset = 1'b1;
    random_traffic(pool, 3);
    send_edge(kept, partner);
    waited = 0;
    while (!(desc_valid && outstanding.size() != 0) && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    expect_condition(desc_valid && outstanding.size() != 0, "descriptor waiting behind a busy tile");
    pulse_reset(1);
    inject_after_reset = 1'b0;
    settle();

    // Minimum length from random states
    desc_stall_pct = 15;
    fetch_stall_pct = 25;
    rd_stall_pct = 25;
    res_stall_pct = 25;
    for (int i = 0; i < 25; i++) begin
      random_traffic(pool, 4);
      wait_cycles(5 + random_below(400));
      pulse_reset(1);
    end
    random_traffic(pool, 6);
    settle();
  endtask

  task automatic test_backpressure();
    logic [23:0] pool[$];
    make_pool(pool, 20);
    desc_stall_pct = 40;
    fetch_stall_pct = 50;
    rd_stall_pct = 40;
    res_stall_pct = 50;
    latency_min = 0;
    latency_max = 20;
    random_traffic(pool, 80);
    settle();

    // Bursts with one stream stalled hard at a time
    res_stall_pct = 90;
    random_traffic(pool, 5);
    settle();
    res_stall_pct = 10;
    fetch_stall_pct = 90;
    random_traffic(pool, 5);
    settle();
    fetch_stall_pct = 10;
    rd_stall_pct = 90;
    random_traffic(pool, 5);
    settle();
  endtask

  task automatic test_lists();
    logic [23:0] empty_a;
    logic [23:0] empty_b;
    logic [23:0] short_list;
    logic [23:0] full;
    logic [23:0] over;
    logic [23:0] two_chunks;
    logic [23:0] long_a;
    id_queue_t ids;
    id_queue_t second;
    bit used[logic [23:0]];
    bit clash;

    serial_mode = 1'b1;
    latency_min = 0;
    latency_max = 4;
    rd_stall_pct = 10;

    // Empty lists
    empty_a = make_vertex(ids);
    empty_b = make_vertex(ids);
    run_edge(empty_a, empty_b);
    short_list = random_vertex(30, 80);
    run_edge(short_list, empty_a);
    run_edge(empty_b, short_list);
    run_edge(empty_b, random_vertex(25, 80));

    // Short lists with partial beats
    for (int n = 1; n <= 6; n++) begin
      short_list = random_vertex(n, 90);
      run_edge(short_list, make_vertex(mixed_ids(n + 2, short_list, 50, 90)));
    end

    // A full chunk and one ID more, with distinct homes
    full = make_vertex(spread_ids(CHUNK_IDS, cfg_seed, 70));
    run_edge(full, make_vertex(mixed_ids(70, full, 50, 60)));
    run_edge(full, make_vertex(mixed_ids(33, full, 50, 60)));
    over = make_vertex(spread_ids(CHUNK_IDS + 1, cfg_seed, 70));
    run_edge(over, make_vertex(mixed_ids(80, over, 50, 60)));
    run_edge(over, make_vertex(mixed_ids(20, over, 50, 60)));

    // A full chunk and one ID more, random
    full = random_vertex(CHUNK_IDS, 70);
    run_edge(full, make_vertex(mixed_ids(90, full, 40, 60)));
    over = random_vertex(CHUNK_IDS + 1, 70);
    run_edge(over, make_vertex(mixed_ids(97, over, 40, 60)));

    // 96 and 97 random IDs
    full = random_vertex(96, 70);
    run_edge(full, make_vertex(mixed_ids(90, full, 40, 60)));
    over = random_vertex(97, 70);
    run_edge(over, make_vertex(mixed_ids(97, over, 40, 60)));

    // Two full chunks with distinct homes in each
    ids = spread_ids(CHUNK_IDS, cfg_seed, 70);
    foreach (ids[i])
      used[ids[i]] = 1'b1;
    do begin
      second = spread_ids(CHUNK_IDS, cfg_seed, 0);
      clash = 1'b0;
      foreach (second[i])
        if (used.exists(second[i]))
          clash = 1'b1;
    end while (clash);
    foreach (second[i])
      ids.push_back(second[i]);
    two_chunks = make_vertex(ids);
    run_edge(two_chunks, make_vertex(mixed_ids(150, two_chunks, 50, 60)));

    // Lists longer than one request
    long_a = random_vertex(1100, 60);
    run_edge(long_a, make_vertex(mixed_ids(530, long_a, 30, 60)));
    run_edge(make_vertex(spread_ids(50, cfg_seed, 70)), long_a);
  endtask

  task automatic test_spill();
    logic [23:0] crowded;
    logic [23:0] probed;
    id_queue_t ids;
    id_queue_t same;
    id_queue_t filler;
    int home;
    int bank;
    int slot;
    int banks[4];
    int uppers[4];
    int cuts_before;

    serial_mode = 1'b1;
    latency_min = 1;
    latency_max = 3;

    // One bank and slot, beats ten cycles apart
    beat_gap = 10;
    crowded = make_vertex(same_home_ids(44, cfg_seed, random_below(HOMES)));
    run_edge(crowded, make_vertex(mixed_ids(30, crowded, 60, 50)));
    beat_gap = 0;

    // The same with beats back to back
    crowded = make_vertex(same_home_ids(48, cfg_seed, random_below(HOMES)));
    run_edge(crowded, make_vertex(mixed_ids(36, crowded, 60, 50)));

    // A burst after the first spills have drained, so that the chunk ends while IDs of the burst are
    // still in flight
    pause_beat = 5;
    pause_cycles = 20;
    cuts_before = cuts_checked;
    crowded = make_vertex(same_home_ids(60, cfg_seed, random_below(HOMES)));
    run_edge(crowded, make_vertex(mixed_ids(30, crowded, 60, 50)));
    pause_beat = -1;
    expect_condition(cuts_checked > cuts_before, "a chunk ending inside a response");

    // Crowded IDs spread through a longer random list
    ids = random_ids(80, 60);
    same = same_home_ids(40, cfg_seed, random_below(HOMES));
    foreach (same[i])
      ids.insert(random_below(ids.size() + 1), same[i]);
    crowded = make_vertex(ids);
    run_edge(crowded, make_vertex(mixed_ids(60, crowded, 60, 50)));

    // Full windows on every home without a spill, then reused
    for (int slot = 0; slot < ENTRIES / 2; slot++) begin
      crowded = make_vertex(clustered_ids(cfg_seed, slot));
      run_edge(crowded, make_vertex(mixed_ids(20, crowded, 60, 50)));
    end
    run_edge(crowded, make_vertex(mixed_ids(40, crowded, 60, 50)));

    // Exact slot of every hash value on every lane
    // The free entry is first in the window in one layout and last in the other. A slot moved either
    // way meets a full window in one of them, and the spill takes a second chunk.
    for (int free_offset = 0; free_offset <= 3; free_offset += 3) begin
      for (int step = 0; step < 32; step++) begin
        bank = random_below(8);
        for (int field = 0; field < 4; field++) begin
          banks[field] = (bank + 3 * field) % 8;
          uppers[field] = (step + 8 * field) % 32;
        end
        crowded = make_vertex(window_ids(cfg_seed, banks, uppers, free_offset));
        fixed_chunks[crowded] = 1;
        run_edge(crowded, make_vertex(mixed_ids(12, crowded, 50, 60)));
      end
    end

    // Spilled IDs going back in while the rest of the list streams in with no gap
    latency_min = 0;
    latency_max = 0;
    for (int round = 0; round < 2; round++) begin
      ids = random_ids(150, 60);
      same = same_home_ids(30, cfg_seed, random_below(HOMES));
      for (int i = 0; i < 30; i++)
        ids.insert(2 * i, same[i]);
      crowded = make_vertex(ids);
      run_edge(crowded, make_vertex(mixed_ids(80, crowded, 70, 50)));
    end
    latency_min = 1;
    latency_max = 3;

    // Four banks spilling in the same cycle, under growing stalls
    for (int round = 0; round < 3; round++) begin
      rd_stall_pct = 20 * round;
      res_stall_pct = 20 * round;
      fetch_stall_pct = 20 * round;
      crowded = make_vertex(four_bank_ids(cfg_seed, 8 + 4 * round));
      run_edge(crowded, make_vertex(mixed_ids(40, crowded, 70, 50)));
    end
    rd_stall_pct = 0;
    res_stall_pct = 0;
    fetch_stall_pct = 0;

    // Full window on the last beat of a chunk, at the end of the list and inside it
    for (int variant = 0; variant < 2; variant++) begin
      bank = random_below(8);
      slot = random_below(ENTRIES);
      home = bank * ENTRIES + slot;
      home_blocked = '{default: 1'b0};
      for (int d = -3; d <= 3; d++)
        home_blocked[bank * ENTRIES + (slot + d + ENTRIES) % ENTRIES] = 1'b1;
      same = same_home_ids(5, cfg_seed, home);
      filler = spread_ids(CHUNK_IDS - 5 + 3 * variant, cfg_seed, 60);
      home_blocked = '{default: 1'b0};
      ids.delete();
      for (int i = 0; i < CHUNK_IDS - 1; i++)
        ids.push_back(i % 20 == 0 && i < 80 ? same[i / 20] : filler.pop_front());
      ids.push_back(same[4]);
      while (filler.size() != 0)
        ids.push_back(filler.pop_front());
      crowded = make_vertex(ids);
      same = mixed_ids(40, crowded, 50, 60);
      same.push_back(ids[CHUNK_IDS - 1]);
      same.push_back(ids[CHUNK_IDS - 2]);
      same.push_back(ids[0]);
      probed = make_vertex(same);
      run_edge(crowded, probed);
    end
  endtask

  task automatic test_reuse();
    logic [23:0] kept;
    logic [23:0] longer;
    logic [23:0] split;
    logic [23:0] crowded;
    logic [23:0] unrelated;

    serial_mode = 1'b1;
    latency_min = 0;
    latency_max = 5;

    // Complete table reused from either endpoint
    kept = make_vertex(spread_ids(70, cfg_seed, 70));
    run_edge(kept, make_vertex(mixed_ids(50, kept, 40, 60)));
    run_edge(kept, make_vertex(mixed_ids(60, kept, 40, 60)));
    longer = make_vertex(mixed_ids(120, kept, 30, 60));
    run_edge(longer, kept);
    run_edge(kept, make_vertex(mixed_ids(8, kept, 40, 60)));

    // Two chunks leave the table incomplete
    split = make_vertex(spread_ids(CHUNK_IDS + 30, cfg_seed, 70));
    run_edge(split, kept);
    run_edge(split, make_vertex(mixed_ids(40, split, 40, 60)));

    // A spill leaves the table incomplete
    crowded = make_vertex(same_home_ids(12, cfg_seed, random_below(HOMES)));
    run_edge(crowded, make_vertex(mixed_ids(6, crowded, 50, 60)));
    run_edge(crowded, make_vertex(mixed_ids(6, crowded, 50, 60)));

    // Back to a complete table, then an unrelated edge
    run_edge(kept, make_vertex(mixed_ids(30, kept, 40, 60)));
    run_edge(kept, make_vertex(mixed_ids(30, kept, 40, 60)));
    unrelated = make_vertex(spread_ids(50, cfg_seed, 70));
    run_edge(unrelated, make_vertex(mixed_ids(30, kept, 40, 60)));
    run_edge(kept, make_vertex(mixed_ids(30, kept, 40, 60)));

    // Descriptors back to back
    serial_mode = 1'b0;
    rd_stall_pct = 20;
    for (int i = 0; i < 6; i++)
      send_edge(kept, make_vertex(mixed_ids(10 + random_below(60), kept, 40, 60)));
    send_edge(longer, kept);
    send_edge(split, kept);
    send_edge(split, longer);
    send_edge(kept, longer);
    settle();
  endtask

  task automatic test_seed();
    logic [31:0] seeds[6];
    logic [23:0] kept;
    logic [23:0] probed;
    int waited;

    serial_mode = 1'b1;
    latency_min = 1;
    latency_max = 4;
    beat_gap = 2;
    foreach (seeds[i])
      seeds[i] = random_word();

    // Idle: a new seed before the edge
    kept = make_vertex(spread_ids(28, cfg_seed, 70));
    run_edge(kept, make_vertex(mixed_ids(40, kept, 40, 60)));
    change_seed(seeds[0]);
    run_edge(kept, make_vertex(mixed_ids(40, kept, 40, 60)));
    run_edge(kept, make_vertex(mixed_ids(40, kept, 40, 60)));

    // Build, probe and result phases
    for (int phase = 0; phase < 3; phase++) begin
      kept = make_vertex(spread_ids(28, cfg_seed, 70));
      probed = make_vertex(mixed_ids(48, kept, 40, 60));
      res_hold = phase == 2;
      send_edge(kept, probed);
      waited = 0;
      while (waited < 50000 && !(phase == 0 && beats_of_vertex.exists(kept))
             && !(phase == 1 && beats_of_vertex.exists(probed)) && !(phase == 2 && res_valid === 1'b1)) begin
        @(negedge clk);
        waited++;
      end
      expect_condition(waited < 50000, "phase of the edge for the seed change");
      change_seed(seeds[phase + 1]);
      wait_cycles(6);
      res_hold = 1'b0;
      settle();
      run_edge(kept, make_vertex(mixed_ids(40, kept, 40, 60)));
      run_edge(kept, make_vertex(mixed_ids(40, kept, 40, 60)));
    end

    // Only the stored upper byte differs
    change_seed({~cfg_seed[31:24], cfg_seed[23:0]});
    run_edge(kept, make_vertex(mixed_ids(40, kept, 40, 60)));

    // Seed changed and changed back before the next edge
    change_seed(seeds[4]);
    run_edge(kept, make_vertex(mixed_ids(40, kept, 40, 60)));
    change_seed(seeds[5]);
    wait_cycles(10);
    change_seed(seeds[4]);
    run_edge(kept, make_vertex(mixed_ids(40, kept, 40, 60)));
  endtask

  task automatic test_stale();
    logic [23:0] pool[$];
    int waited;
    bit tag_zero_owed;

    make_pool(pool, 14);
    latency_min = 0;
    latency_max = 4;

    // Advance the request tags
    random_traffic(pool, 3);
    settle();

    // Old responses still arriving after a reset
    for (int round = 0; round < 3; round++) begin
      stale_after_reset = 1'b1;
      beat_gap = 2;
      send_edge(make_vertex(random_ids(300, 60)), make_vertex(random_ids(700, 60)));
      waited = 0;
      tag_zero_owed = 1'b1;
      while (waited < 50000 && (requests.size() == 0 || beat_index < 2 || tag_zero_owed)) begin
        @(negedge clk);
        waited++;
        tag_zero_owed = 1'b0;
        foreach (requests[i])
          if (requests[i].tag == 0)
            tag_zero_owed = 1'b1;
      end
      expect_condition(waited < 50000, "response in progress for the stale reset");
      pulse_reset(1 + round);
      stale_after_reset = 1'b0;
      beat_gap = 0;
      random_traffic(pool, 3);
      settle();
    end
    expect_condition(stale_sent != 0, "stale beats delivered after a reset");

    // Wrong tags inside responses
    stale_inject_pct = 10;
    random_traffic(pool, 20);
    settle();

    // The same under backpressure
    stale_inject_pct = 5;
    rd_stall_pct = 30;
    fetch_stall_pct = 30;
    res_stall_pct = 30;
    desc_stall_pct = 30;
    random_traffic(pool, 8);
    settle();
    stale_inject_pct = 0;
  endtask

  task automatic test_clear();
    logic [23:0] kept;
    logic [23:0] probed;
    logic [23:0] longer;

    serial_mode = 1'b1;
    latency_min = 0;
    latency_max = 4;

    // Clear forces a rebuild of an unchanged list
    kept = make_vertex(spread_ids(64, cfg_seed, 70));
    probed = make_vertex(mixed_ids(40, kept, 40, 60));
    run_edge(kept, probed);
    run_edge(kept, make_vertex(mixed_ids(40, kept, 40, 60)));
    clear_table();
    run_edge(kept, probed);
    run_edge(kept, probed);

    // Changed list behind a complete table
    set_list(kept, spread_ids(72, cfg_seed, 70));
    clear_table();
    run_edge(kept, probed);
    run_edge(kept, make_vertex(mixed_ids(40, kept, 40, 60)));

    // Changed list on the probed side, with the table vertex as b
    longer = make_vertex(mixed_ids(100, kept, 30, 60));
    run_edge(longer, kept);
    set_list(kept, spread_ids(60, cfg_seed, 70));
    clear_table();
    run_edge(longer, kept);
    run_edge(kept, longer);

    // Clears in a row, and a clear over an incomplete table
    clear_table();
    wait_cycles(3);
    clear_table();
    run_edge(kept, probed);
    run_edge(longer, make_vertex(mixed_ids(40, longer, 40, 60)));
    clear_table();
    run_edge(longer, make_vertex(mixed_ids(40, longer, 40, 60)));
    run_edge(kept, probed);
  endtask

  // MAIN SEQUENCE
  initial begin
    int seed_arg;

    rst = 1'b1;
    desc_valid = 1'b0;
    desc_data = '0;
    fetch_ready = 1'b0;
    rd_valid = 1'b0;
    rd_data = '0;
    res_ready = 1'b0;
    cfg_seed = 32'h9E37_79B9;
    cfg_clear = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    stale_recent = '{default: 0};
    home_blocked = '{default: 1'b0};

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed_arg = 1;
    void'($value$plusargs("seed=%d", seed_arg));
    random_state = 64'h5DEECE66D1234567 ^ (64'(seed_arg) * 64'h9E3779B97F4A7C15);
    foreach (test_name[i])
      random_state = (random_state ^ 64'(test_name[i])) * 64'h100000001B3;
    if (random_state == 0)
      random_state = 64'h1;

    universe.push_back(24'h000000);
    universe.push_back(24'hFFFFFF);
    while (universe.size() < UNIVERSE_IDS)
      universe.push_back(random_word()[23:0]);

    // Power-up reset
    wait_cycles(10);
    rst = 1'b0;
    wait_cycles(4);

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "reset": test_reset();
      "backpressure": test_backpressure();
      "lists": test_lists();
      "spill": test_spill();
      "reuse": test_reuse();
      "seed": test_seed();
      "stale": test_stale();
      "clear": test_clear();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    settle();
    finish_bench();
  end

endmodule
