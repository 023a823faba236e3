// Bench model of the 256x64 SRAM macro with stuck-at fault injection.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [256];
  int column;

  // COLUMN FROM INSTANCE PATH
  // The path is searched rather than parsed so that a flattened netlist name
  // such as u_column_2.u_sram.u_macro still gives its column.
  initial begin
    string path;
    path = $sformatf("%m");
    column = -1;
    for (int i = 0; i + 9 < path.len(); i++) begin
      if (path.substr(i, i + 8) == "u_column_" && path[i + 9] >= "0" && path[i + 9] <= "3") begin
        column = path[i + 9] - "0";
      end
    end
  end

  function automatic logic [63:0] faulty(logic [63:0] word, logic [7:0] address);
    if (column < 0) begin
      return word;
    end
    return (word & ~tca_tb_fault_pkg::stuck_zero[column][address]) | tca_tb_fault_pkg::stuck_one[column][address];
  endfunction

  // ACCESS
  // A write replaces the word, unlike the kit's model, which ORs it into the old one.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= faulty(wd_in, addr_in);
      end
      rd_out <= faulty(memory[addr_in], addr_in);
    end
    else begin
      rd_out <= 'x;
    end
  end

endmodule
