// RS request arbiter. Partitions offer complete DTUs with their word counts, and the
// root grants one whole DTU at a time, round robin, when the decoder's credits cover
// all its words. The next grant waits until the current packet's eop word reaches
// the root, so packets never interleave. The column stages merge the packets of
// their two partitions and the pair stages combine columns before the port registers.
module dtuq_req_arbiter (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic [7:0]    pair_pending,
  input  logic [55:0]   pair_words,
  input  logic [7:0]    pair_valid,
  input  logic [7:0]    pair_sop,
  input  logic [7:0]    pair_eop,
  input  logic [7:0]    pair_line,
  input  logic [1023:0] pair_data,
  output logic [7:0]    pair_grant,

  output logic          rs_req_valid,
  output logic          rs_req_sop,
  output logic          rs_req_eop,
  output logic [3:0]    rs_req_line,
  output logic [127:0]  rs_req_data,
  input  logic          rs_req_credit,

  output logic [7:0]    credit_count
);

  localparam int BUS_WIDTH = 135;

  logic [7:0]           pending;
  logic [55:0]          words;
  logic [3:0]           column_valid;
  logic [3:0]           column_sop;
  logic [3:0]           column_eop;
  logic [15:0]          column_line;
  logic [511:0]         column_data;
  logic [BUS_WIDTH-1:0] column_bus [4];
  logic [BUS_WIDTH-1:0] pair_bus [2];
  logic [BUS_WIDTH-1:0] root_bus;
  logic                 root_valid;
  logic                 root_sop;
  logic                 root_eop;
  logic [3:0]           root_line;
  logic [127:0]         root_data;

  // Column stages
  for (genvar column = 0; column < 4; column++) begin : g_column
    assign column_bus[column] = {column_valid[column],
                                 column_sop[column],
                                 column_eop[column],
                                 column_line[4*column +: 4],
                                 column_data[128*column +: 128]};
  end

  dtuq_req_column #(.COLUMN(0)) u_col0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .south_pending (pair_pending[0]),
    .south_words   (pair_words[0*7 +: 7]),
    .south_valid   (pair_valid[0]),
    .south_sop     (pair_sop[0]),
    .south_eop     (pair_eop[0]),
    .south_line    (pair_line[0]),
    .south_data    (pair_data[0*128 +: 128]),
    .north_pending (pair_pending[4]),
    .north_words   (pair_words[4*7 +: 7]),
    .north_valid   (pair_valid[4]),
    .north_sop     (pair_sop[4]),
    .north_eop     (pair_eop[4]),
    .north_line    (pair_line[4]),
    .north_data    (pair_data[4*128 +: 128]),
    .pending       ({pending[4], pending[0]}),
    .words_south   (words[0*7 +: 7]),
    .words_north   (words[4*7 +: 7]),
    .bus_valid     (column_valid[0]),
    .bus_sop       (column_sop[0]),
    .bus_eop       (column_eop[0]),
    .bus_line      (column_line[0*4 +: 4]),
    .bus_data      (column_data[0*128 +: 128])
  );

  dtuq_req_column #(.COLUMN(1)) u_col1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .south_pending (pair_pending[1]),
    .south_words   (pair_words[1*7 +: 7]),
    .south_valid   (pair_valid[1]),
    .south_sop     (pair_sop[1]),
    .south_eop     (pair_eop[1]),
    .south_line    (pair_line[1]),
    .south_data    (pair_data[1*128 +: 128]),
    .north_pending (pair_pending[5]),
    .north_words   (pair_words[5*7 +: 7]),
    .north_valid   (pair_valid[5]),
    .north_sop     (pair_sop[5]),
    .north_eop     (pair_eop[5]),
    .north_line    (pair_line[5]),
    .north_data    (pair_data[5*128 +: 128]),
    .pending       ({pending[5], pending[1]}),
    .words_south   (words[1*7 +: 7]),
    .words_north   (words[5*7 +: 7]),
    .bus_valid     (column_valid[1]),
    .bus_sop       (column_sop[1]),
    .bus_eop       (column_eop[1]),
    .bus_line      (column_line[1*4 +: 4]),
    .bus_data      (column_data[1*128 +: 128])
  );

  dtuq_req_column #(.COLUMN(2)) u_col2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .south_pending (pair_pending[2]),
    .south_words   (pair_words[2*7 +: 7]),
    .south_valid   (pair_valid[2]),
    .south_sop     (pair_sop[2]),
    .south_eop     (pair_eop[2]),
    .south_line    (pair_line[2]),
    .south_data    (pair_data[2*128 +: 128]),
    .north_pending (pair_pending[6]),
    .north_words   (pair_words[6*7 +: 7]),
    .north_valid   (pair_valid[6]),
    .north_sop     (pair_sop[6]),
    .north_eop     (pair_eop[6]),
    .north_line    (pair_line[6]),
    .north_data    (pair_data[6*128 +: 128]),
    .pending       ({pending[6], pending[2]}),
    .words_south   (words[2*7 +: 7]),
    .words_north   (words[6*7 +: 7]),
    .bus_valid     (column_valid[2]),
    .bus_sop       (column_sop[2]),
    .bus_eop       (column_eop[2]),
    .bus_line      (column_line[2*4 +: 4]),
    .bus_data      (column_data[2*128 +: 128])
  );

  dtuq_req_column #(.COLUMN(3)) u_col3 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .south_pending (pair_pending[3]),
    .south_words   (pair_words[3*7 +: 7]),
    .south_valid   (pair_valid[3]),
    .south_sop     (pair_sop[3]),
    .south_eop     (pair_eop[3]),
    .south_line    (pair_line[3]),
    .south_data    (pair_data[3*128 +: 128]),
    .north_pending (pair_pending[7]),
    .north_words   (pair_words[7*7 +: 7]),
    .north_valid   (pair_valid[7]),
    .north_sop     (pair_sop[7]),
    .north_eop     (pair_eop[7]),
    .north_line    (pair_line[7]),
    .north_data    (pair_data[7*128 +: 128]),
    .pending       ({pending[7], pending[3]}),
    .words_south   (words[3*7 +: 7]),
    .words_north   (words[7*7 +: 7]),
    .bus_valid     (column_valid[3]),
    .bus_sop       (column_sop[3]),
    .bus_eop       (column_eop[3]),
    .bus_line      (column_line[3*4 +: 4]),
    .bus_data      (column_data[3*128 +: 128])
  );

  // Pair stages
  dtuq_pair_stage #(.WIDTH(BUS_WIDTH)) u_pair_stage0 (
    .west_bus (column_bus[0]),
    .east_bus (column_bus[1]),
    .bus      (pair_bus[0])
  );

  dtuq_pair_stage #(.WIDTH(BUS_WIDTH)) u_pair_stage1 (
    .west_bus (column_bus[2]),
    .east_bus (column_bus[3]),
    .bus      (pair_bus[1])
  );

  assign root_bus = pair_bus[0] | pair_bus[1];
  assign {root_valid, root_sop, root_eop, root_line, root_data} = root_bus;

  // Port registers
  logic data_load;
  logic data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rs_req_valid <= 1'b0;
      rs_req_sop   <= 1'b0;
      rs_req_eop   <= 1'b0;
      rs_req_line  <= 4'd0;
    end else begin
      rs_req_valid <= root_valid;
      rs_req_sop   <= root_sop;
      rs_req_eop   <= root_eop;
      rs_req_line  <= root_line;
    end
  end

  assign data_load = root_valid | rs_req_valid | !rst_n;

  dtuq_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (data_load),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    rs_req_data <= root_data;
  end

  // Decoder credits
  logic       credit_return;
  logic [6:0] granted_words;

  always_comb begin
    granted_words = 7'd0;
    for (int p = 0; p < 8; p++) begin
      granted_words = granted_words | (words[7*p +: 7] & {7{pair_grant[p]}});
    end
  end

  // The granted words leave the count one cycle after the grant, which keeps the
  // selection of the count off the subtraction. Busy holds the next grant for
  // longer than that, so no offer is judged against the stale count.
  logic [6:0] taken_words;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_words <= 7'd0;
    end else begin
      taken_words <= granted_words;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
      credit_count  <= 8'd128;
    end else begin
      credit_return <= rs_req_credit;
      credit_count  <= credit_count - {1'b0, taken_words} + {7'd0, credit_return};
    end
  end

  // Offers that the credits cover, one cycle behind; see the note on busy below
  logic [7:0] eligible;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eligible <= 8'd0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        eligible[p] <= pending[p] && (credit_count >= {1'b0, words[7*p +: 7]});
      end
    end
  end

  // Grant
  // The offers and the credit count are stale for a few cycles after a grant,
  // but busy holds the next grant until the eop word arrives, which is later.
  logic       busy;
  logic       eop_arrives;
  logic       grant_free;
  logic       issue;
  logic [7:0] winner;

  assign eop_arrives = root_valid & root_eop;
  assign grant_free = !busy | eop_arrives;
  assign issue = grant_free & (eligible != 8'd0);

  dtuq_round_robin #(.COUNT(8)) u_round_robin (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (eligible),
    .served  (pair_grant),
    .grant   (winner)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_grant <= 8'd0;
      busy       <= 1'b0;
    end else begin
      pair_grant <= winner & {8{issue}};
      busy       <= issue | (busy & !eop_arrives);
    end
  end

  // Checked once rst_n has been high for eight edges. After a random start
  // rst_n is itself a register that can read high before the reset has acted.
  property after_reset(condition);
    @(posedge clk) rst_n && $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4)
      && $past(rst_n, 5) && $past(rst_n, 6) && $past(rst_n, 7) |-> condition;
  endproperty

  assert property (after_reset(credit_count <= 8'd128));
  assert property (after_reset($onehot0(column_valid)));

endmodule
