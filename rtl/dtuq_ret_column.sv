// Return column stage: delivers words to partitions c and c+4 and registers their credits
module dtuq_ret_column #(
  parameter int COLUMN = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         word_valid,
  input  logic         word_sop,
  input  logic         word_eop,
  input  logic [3:0]   word_line,
  input  logic [7:0]   word_seq,
  input  logic         word_pass,
  input  logic [127:0] word_data,

  output logic         south_valid,
  output logic         north_valid,
  output logic         ret_sop,
  output logic         ret_eop,
  output logic         ret_line,
  output logic [7:0]   ret_seq,
  output logic         ret_pass,
  output logic [127:0] ret_data,

  input  logic [1:0]   south_credit,
  input  logic [1:0]   north_credit,
  output logic [1:0]   south_credit_q,
  output logic [1:0]   north_credit_q
);

  logic for_south;
  logic for_north;
  logic word_clk;

  assign for_south = word_valid & (word_line[3:1] == {1'b0, COLUMN[1:0]});
  assign for_north = word_valid & (word_line[3:1] == {1'b1, COLUMN[1:0]});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      south_valid    <= 1'b0;
      north_valid    <= 1'b0;
      south_credit_q <= 2'b00;
      north_credit_q <= 2'b00;
    end else begin
      south_valid    <= for_south;
      north_valid    <= for_north;
      south_credit_q <= south_credit;
      north_credit_q <= north_credit;
    end
  end

  // Word fields, shared by both partitions and loaded only for this column
  dtuq_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (for_south | for_north),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    ret_sop  <= word_sop;
    ret_eop  <= word_eop;
    ret_line <= word_line[0];
    ret_seq  <= word_seq;
    ret_pass <= word_pass;
    ret_data <= word_data;
  end

endmodule
