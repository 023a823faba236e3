// Two-entry skid buffer with registered outputs on both sides.
module tca_skid #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             ready_q;
  logic             accept;
  logic             advance;
  logic             out_load;
  logic             spare_load;

  assign accept = in_valid & ready_q;
  assign advance = ~out_valid | out_ready;
  assign out_load = advance;
  assign spare_load = ready_q & out_valid;
  assign in_ready = ready_q;

  // CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      if (advance) begin
        out_valid <= spare_valid | accept;
        spare_valid <= 1'b0;
        ready_q <= 1'b1;
      end else if (accept) begin
        spare_valid <= 1'b1;
        ready_q <= 1'b0;
      end else begin
        ready_q <= ~spare_valid;
      end
    end
  end

  // DATA
  // Plain enables here, not clock gates, because this buffer captures ports. A gated clock two levels
  // below clk samples a port that a testbench drives on the same edge after it has changed.
  // The data loads do not look at in_valid, so a late valid input fans out to the control flops only.
  // The spare loads whenever it is empty behind a valid output, whether or not that output leaves, so that
  // out_ready reaches the output register and the control flops but not the spare.
  logic keep_out;
  logic take_spare;
  logic take_in;

  assign keep_out = ~out_load;
  assign take_spare = out_load & spare_valid;
  assign take_in = out_load & ~spare_valid;

  always_ff @(posedge clk) begin
    out_data <= ({WIDTH{keep_out}} & out_data)
                | ({WIDTH{take_spare}} & spare_data)
                | ({WIDTH{take_in}} & in_data);
    spare_data <= ({WIDTH{spare_load}} & in_data)
                  | ({WIDTH{~spare_load}} & spare_data);
  end

endmodule
