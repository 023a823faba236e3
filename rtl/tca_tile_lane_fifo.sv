// Eight-deep lane FIFO whose head sits in its own register.
module tca_tile_lane_fifo
  import tca_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             write,
  input  logic             push,
  input  lane_entry_t      push_entry,
  input  logic             pop,
  output logic [BANKS-1:0] head_request,
  output lane_entry_t      head_entry,
  output logic [3:0]       occupancy
);

  localparam int STORE_DEPTH = LANE_DEPTH - 1;

  lane_entry_t store [STORE_DEPTH];
  logic [2:0]  read_pointer;
  logic [2:0]  write_pointer;
  logic [2:0]  store_count;

  logic        head_valid;
  logic        head_load;
  logic        store_ready;
  logic        head_fill;
  lane_entry_t head_source;

  function automatic logic [2:0] step(input logic [2:0] pointer);
    return (pointer == 3'(STORE_DEPTH - 1)) ? 3'd0 : pointer + 3'd1;
  endfunction

  // STORE
  // Every field of the input register is written at the write pointer, admitted or
  // not, and only a push moves the pointer. The credit keeps that slot free, so the
  // tag check and the pop never reach the store's write enables. A push that goes
  // straight on to the head is skipped by the read pointer.
  always_ff @(posedge clk) begin
    if (write) begin
      store[write_pointer] <= push_entry;
    end
  end

  // HEAD REFILL
  assign head_valid = |head_request;
  assign store_ready = (store_count != 3'd0);
  assign head_source = store_ready ? store[read_pointer] : push_entry;
  assign head_load = !head_valid || pop;
  assign head_fill = head_load && (store_ready || push);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_request <= '0;
    end else if (head_load) begin
      head_request <= head_fill ? head_source.bank_select : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_entry <= head_source;
    end
  end

  // POINTERS AND COUNTS
  // Both outcomes of the pop are prepared from registers, so the pop that closes the
  // arbitration loop only selects between them.
  logic       fill_without_pop;
  logic       fill_with_pop;
  logic [2:0] count_without_pop;
  logic [2:0] count_with_pop;
  logic [2:0] read_without_pop;
  logic [2:0] read_with_pop;
  logic [3:0] occupancy_pushed;

  assign fill_without_pop = !head_valid && (store_ready || push);
  assign fill_with_pop = store_ready || push;
  assign count_without_pop = store_count + 3'(push) - 3'(fill_without_pop);
  assign count_with_pop = store_count + 3'(push) - 3'(fill_with_pop);
  assign read_without_pop = fill_without_pop ? step(read_pointer) : read_pointer;
  assign read_with_pop = fill_with_pop ? step(read_pointer) : read_pointer;
  assign occupancy_pushed = occupancy + 4'(push);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= 3'd0;
      write_pointer <= 3'd0;
      store_count <= 3'd0;
      occupancy <= 4'd0;
    end else begin
      if (push) begin
        write_pointer <= step(write_pointer);
      end
      read_pointer <= pop ? read_with_pop : read_without_pop;
      store_count <= pop ? count_with_pop : count_without_pop;
      occupancy <= pop ? occupancy_pushed - 4'd1 : occupancy_pushed;
    end
  end

endmodule
