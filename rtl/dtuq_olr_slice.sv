// OLR port slice: the port registers of the update stream, ahead of the control chain
module dtuq_olr_slice (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        olr_valid,
  input  logic [3:0]  olr_line,
  input  logic [8:0]  olr_addr,
  input  logic [31:0] olr_data,
  output logic        olr_ready,

  output logic        word_valid,
  output logic [3:0]  word_line,
  output logic [8:0]  word_addr,
  output logic [31:0] word_data,
  input  logic        word_ready
);

  dtuq_skid_slice #(.WIDTH(45)) u_slice (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (olr_valid),
    .in_payload  ({olr_line, olr_addr, olr_data}),
    .in_ready    (olr_ready),
    .out_valid   (word_valid),
    .out_payload ({word_line, word_addr, word_data}),
    .out_ready   (word_ready)
  );

endmodule
