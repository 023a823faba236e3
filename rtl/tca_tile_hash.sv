// Seeded XOR hash of one vertex ID into a bank and a slot.
module tca_tile_hash
  import tca_pkg::*;
#(
  parameter int ENTRIES_PER_BANK = 12
) (
  input  logic [ID_BITS-1:0]   id,
  input  logic [ID_BITS-1:0]   seed,
  output logic [2:0]           bank,
  output logic [SLOT_BITS-1:0] slot
);

  function automatic logic [ID_BITS-1:0] rotate_left(input logic [ID_BITS-1:0] value, input int amount);
    return (value << amount) | (value >> (ID_BITS - amount));
  endfunction

  logic [7:0] hash;

  // PARITY OF MASKED ID
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      hash[j] = ^(id & (HASH_K[j] ^ rotate_left(seed, 3 * j)));
    end
  end

  // BANK AND SLOT
  assign bank = hash[2:0];
  assign slot = SLOT_BITS'((10'(hash[7:3]) * 10'(ENTRIES_PER_BANK)) >> 5);

endmodule
