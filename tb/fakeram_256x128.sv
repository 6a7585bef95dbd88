// Behavioural model of the 256x128 single-port SRAM macro
`timescale 1ns / 1ps

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [0:255];

  // A write returns the old contents of the row, as the kit's macro does.
  // After an idle cycle the output is unknown, so a design that keeps using
  // stale read data is caught. Verilator has no X, so it gets random bits.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in)
        memory[addr_in] <= wd_in;
    end else begin
`ifdef VERILATOR
      rd_out <= {$urandom, $urandom, $urandom, $urandom};
`else
      rd_out <= 'x;
`endif
    end
  end

endmodule
