// OLR port slice; each word goes to the partition of its line
module dtuq_olr_slice (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        olr_valid,
  input  logic [3:0]  olr_line,
  input  logic [8:0]  olr_addr,
  input  logic [31:0] olr_data,
  output logic        olr_ready,

  output logic [7:0]  pair_valid,
  output logic        pair_line,
  output logic [8:0]  pair_addr,
  output logic [31:0] pair_data,
  input  logic [7:0]  pair_ready
);

  logic [7:0] in_partition;
  logic       word_valid;
  logic [7:0] word_partition;

  // The partition is decoded before the slice, so the slice drives a one-hot valid
  assign in_partition = 8'd1 << olr_line[3:1];

  dtuq_skid_slice #(.WIDTH(50)) u_slice (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (olr_valid),
    .in_payload  ({in_partition, olr_line[0], olr_addr, olr_data}),
    .in_ready    (olr_ready),
    .out_valid   (word_valid),
    .out_payload ({word_partition, pair_line, pair_addr, pair_data}),
    .out_ready   ((word_partition & pair_ready) != 8'd0)
  );

  assign pair_valid = word_partition & {8{word_valid}};

endmodule
