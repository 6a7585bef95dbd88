// Combines the buses of two column stages; idle buses are all zero
module dtuq_pair_stage #(
  parameter int WIDTH = 135
) (
  input  logic [WIDTH-1:0] west_bus,
  input  logic [WIDTH-1:0] east_bus,
  output logic [WIDTH-1:0] bus
);

  assign bus = west_bus | east_bus;

endmodule
