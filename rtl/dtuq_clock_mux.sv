// APB clock selection: pclk in functional use, clk in test mode
module dtuq_clock_mux (
  input  logic pclk,
  input  logic clk,
  input  logic test_mode,
  output logic apb_clk
);

  logic functional;

  // The kit has no clock mux cell, so AO22x2 selects with test_mode and its
  // inverse. test_mode is static in both modes, so the select cannot glitch.
  // Both cells must be kept as instantiated (dont_touch) by the flow.
  INVx2_ASAP7_75t_R u_select_inverter (
    .A (test_mode),
    .Y (functional)
  );

  AO22x2_ASAP7_75t_R u_select (
    .A1 (clk),
    .A2 (test_mode),
    .B1 (pclk),
    .B2 (functional),
    .Y  (apb_clk)
  );

endmodule
