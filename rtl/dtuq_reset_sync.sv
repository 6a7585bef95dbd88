// Reset pin synchronizer; the output is an active-low synchronous reset
module dtuq_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_n_sync
);

  logic meta;

  // The flops have no reset of their own: ASAP7 scan flops have no
  // asynchronous reset, so assertion is also seen after two edges.
  always_ff @(posedge clk) begin
    meta       <= rst_n_async;
    rst_n_sync <= meta;
  end

endmodule
