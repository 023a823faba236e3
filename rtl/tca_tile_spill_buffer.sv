// Spill buffer of IDs whose insert window was full, replayed at the next chunk.
module tca_tile_spill_buffer
  import tca_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic [BANKS-1:0]                  spill,
  input  logic [BANKS-1:0][ID_BITS-1:0]     spill_key,
  input  logic                              read,
  input  logic [2:0]                        read_count,
  output logic [LANES-1:0][ID_BITS-1:0]     read_key,
  output logic                              read_ready,
  output logic [5:0]                        count
);

  localparam int POINTER_BITS = 5;

  logic [ID_BITS-1:0]      entry [SPILL_DEPTH];
  logic [SPILL_DEPTH-1:0]  read_select;  // one-hot head, to keep the read multiplexers shallow
  logic [POINTER_BITS-1:0] write_pointer;

  logic [BANKS-1:0][2:0]       rank;
  logic [2:0]                  write_count;
  logic [LANES-1:0][ID_BITS-1:0] packed_key;
  logic [2:0]                  removed;
  logic [2:0]                  staged_count;
  logic [5:0]                  held;
  logic [POINTER_BITS-1:0]     staged_pointer;
  logic [LANES-1:0][ID_BITS-1:0] staged_key;

  // PACK SPILLS OF ONE CYCLE
  always_comb begin
    logic [2:0] total;
    total = 3'd0;
    for (int b = 0; b < BANKS; b++) begin
      rank[b] = total;
      total = total + 3'(spill[b]);
    end
    write_count = total;
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      packed_key[k] = '0;
      for (int b = 0; b < BANKS; b++) begin
        packed_key[k] = packed_key[k] | ((spill[b] && rank[b] == 3'(k)) ? spill_key[b] : '0);
      end
    end
  end

  // WRITE AT THE TAIL
  // Packed spills are staged for a cycle before they reach the entries. The write
  // pointer moves at staging and the count output includes the staged spills, so the
  // admission rule never sees a spill late.
  always_ff @(posedge clk) begin
    if (rst) begin
      staged_count <= 3'd0;
    end else begin
      staged_count <= write_count;
    end
  end

  always_ff @(posedge clk) begin
    staged_pointer <= write_pointer;
    staged_key <= packed_key;
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < SPILL_DEPTH; j++) begin
      logic [POINTER_BITS-1:0] offset;
      offset = POINTER_BITS'(j) - staged_pointer;
      if (offset < POINTER_BITS'(staged_count)) begin
        entry[j] <= staged_key[offset[1:0]];
      end
    end
  end

  // READ FROM THE HEAD
  // The four IDs at the head are registered, so a read needs a cycle without a read
  // before it. This keeps the wide read multiplexer out of the input register's cycle.
  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      logic [ID_BITS-1:0] selected;
      selected = '0;
      for (int j = 0; j < SPILL_DEPTH; j++) begin
        selected = selected | (read_select[(j + SPILL_DEPTH - k) % SPILL_DEPTH] ? entry[j] : '0);
      end
      read_key[k] <= selected;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_ready <= 1'b0;
    end else begin
      read_ready <= !read;
    end
  end

  assign removed = read ? read_count : 3'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_select <= SPILL_DEPTH'(1);
      write_pointer <= '0;
      held <= '0;
    end else begin
      read_select <= (read_select << removed) | (read_select >> (SPILL_DEPTH - 32'(removed)));
      write_pointer <= write_pointer + POINTER_BITS'(write_count);
      held <= held + 6'(staged_count) - 6'(removed);
    end
  end

  assign count = held + 6'(staged_count);

endmodule
