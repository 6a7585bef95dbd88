// RS return router. The port registers take each word, and the column stage above
// the partition's column delivers it with the local line, so a word reaches the
// partition two cycles after the port. Credit pulses come back the same way, one
// register per stage, to rs_ret_credit[2p+j].
module dtuq_ret_router (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          rs_ret_valid,
  input  logic          rs_ret_sop,
  input  logic          rs_ret_eop,
  input  logic [3:0]    rs_ret_line,
  input  logic [7:0]    rs_ret_seq,
  input  logic          rs_ret_pass,
  input  logic [127:0]  rs_ret_data,
  output logic [15:0]   rs_ret_credit,

  output logic [7:0]    pair_valid,
  output logic [7:0]    pair_sop,
  output logic [7:0]    pair_eop,
  output logic [7:0]    pair_line,
  output logic [63:0]   pair_seq,
  output logic [7:0]    pair_pass,
  output logic [1023:0] pair_data,
  input  logic [15:0]   pair_credit
);

  // Port registers; words are dropped while in reset
  logic         word_valid;
  logic         word_sop;
  logic         word_eop;
  logic [3:0]   word_line;
  logic [7:0]   word_seq;
  logic         word_pass;
  logic [127:0] word_data;
  logic         word_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= rs_ret_valid;
    end
  end

  dtuq_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (rs_ret_valid),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_sop  <= rs_ret_sop;
    word_eop  <= rs_ret_eop;
    word_line <= rs_ret_line;
    word_seq  <= rs_ret_seq;
    word_pass <= rs_ret_pass;
    word_data <= rs_ret_data;
  end

  // Column stages
  logic [3:0]   column_sop;
  logic [3:0]   column_eop;
  logic [3:0]   column_line;
  logic [31:0]  column_seq;
  logic [3:0]   column_pass;
  logic [511:0] column_data;
  logic [15:0]  credit;

  for (genvar column = 0; column < 4; column++) begin : g_fanout
    for (genvar row = 0; row < 2; row++) begin : g_row
      localparam int P = column + 4 * row;
      assign pair_sop[P]            = column_sop[column];
      assign pair_eop[P]            = column_eop[column];
      assign pair_line[P]           = column_line[column];
      assign pair_seq[8*P +: 8]     = column_seq[8*column +: 8];
      assign pair_pass[P]           = column_pass[column];
      assign pair_data[128*P +: 128] = column_data[128*column +: 128];
    end
  end

  dtuq_ret_column #(.COLUMN(0)) u_col0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .word_valid     (word_valid),
    .word_sop       (word_sop),
    .word_eop       (word_eop),
    .word_line      (word_line),
    .word_seq       (word_seq),
    .word_pass      (word_pass),
    .word_data      (word_data),
    .south_valid    (pair_valid[0]),
    .north_valid    (pair_valid[4]),
    .ret_sop        (column_sop[0]),
    .ret_eop        (column_eop[0]),
    .ret_line       (column_line[0]),
    .ret_seq        (column_seq[0*8 +: 8]),
    .ret_pass       (column_pass[0]),
    .ret_data       (column_data[0*128 +: 128]),
    .south_credit   (pair_credit[0*2 +: 2]),
    .north_credit   (pair_credit[4*2 +: 2]),
    .south_credit_q (credit[0*2 +: 2]),
    .north_credit_q (credit[4*2 +: 2])
  );

  dtuq_ret_column #(.COLUMN(1)) u_col1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .word_valid     (word_valid),
    .word_sop       (word_sop),
    .word_eop       (word_eop),
    .word_line      (word_line),
    .word_seq       (word_seq),
    .word_pass      (word_pass),
    .word_data      (word_data),
    .south_valid    (pair_valid[1]),
    .north_valid    (pair_valid[5]),
    .ret_sop        (column_sop[1]),
    .ret_eop        (column_eop[1]),
    .ret_line       (column_line[1]),
    .ret_seq        (column_seq[1*8 +: 8]),
    .ret_pass       (column_pass[1]),
    .ret_data       (column_data[1*128 +: 128]),
    .south_credit   (pair_credit[1*2 +: 2]),
    .north_credit   (pair_credit[5*2 +: 2]),
    .south_credit_q (credit[1*2 +: 2]),
    .north_credit_q (credit[5*2 +: 2])
  );

  dtuq_ret_column #(.COLUMN(2)) u_col2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .word_valid     (word_valid),
    .word_sop       (word_sop),
    .word_eop       (word_eop),
    .word_line      (word_line),
    .word_seq       (word_seq),
    .word_pass      (word_pass),
    .word_data      (word_data),
    .south_valid    (pair_valid[2]),
    .north_valid    (pair_valid[6]),
    .ret_sop        (column_sop[2]),
    .ret_eop        (column_eop[2]),
    .ret_line       (column_line[2]),
    .ret_seq        (column_seq[2*8 +: 8]),
    .ret_pass       (column_pass[2]),
    .ret_data       (column_data[2*128 +: 128]),
    .south_credit   (pair_credit[2*2 +: 2]),
    .north_credit   (pair_credit[6*2 +: 2]),
    .south_credit_q (credit[2*2 +: 2]),
    .north_credit_q (credit[6*2 +: 2])
  );

  dtuq_ret_column #(.COLUMN(3)) u_col3 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .word_valid     (word_valid),
    .word_sop       (word_sop),
    .word_eop       (word_eop),
    .word_line      (word_line),
    .word_seq       (word_seq),
    .word_pass      (word_pass),
    .word_data      (word_data),
    .south_valid    (pair_valid[3]),
    .north_valid    (pair_valid[7]),
    .ret_sop        (column_sop[3]),
    .ret_eop        (column_eop[3]),
    .ret_line       (column_line[3]),
    .ret_seq        (column_seq[3*8 +: 8]),
    .ret_pass       (column_pass[3]),
    .ret_data       (column_data[3*128 +: 128]),
    .south_credit   (pair_credit[3*2 +: 2]),
    .north_credit   (pair_credit[7*2 +: 2]),
    .south_credit_q (credit[3*2 +: 2]),
    .north_credit_q (credit[7*2 +: 2])
  );

  // Credit port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rs_ret_credit <= 16'd0;
    end else begin
      rs_ret_credit <= credit;
    end
  end

endmodule
