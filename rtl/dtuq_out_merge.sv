// Output merge. The root picks one partition's release request at a time, round
// robin, and times the next grant from the granted word count so that packets
// follow each other with no gap. Requests reach the root unregistered and the grant
// is registered there; column stages and pair stages merge the packets into the
// dtu_out port registers.
module dtuq_out_merge (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic [7:0]    pair_request,
  input  logic [55:0]   pair_words,
  output logic [7:0]    pair_grant,
  input  logic [7:0]    pair_valid,
  input  logic [7:0]    pair_sop,
  input  logic [7:0]    pair_eop,
  input  logic [7:0]    pair_line,
  input  logic [63:0]   pair_seq,
  input  logic [1023:0] pair_data,

  output logic          dtu_out_valid,
  output logic          dtu_out_sop,
  output logic          dtu_out_eop,
  output logic [3:0]    dtu_out_line,
  output logic [7:0]    dtu_out_seq,
  output logic [127:0]  dtu_out_data
);

  localparam int BUS_WIDTH = 143;

  logic [3:0]           column_valid;
  logic [3:0]           column_sop;
  logic [3:0]           column_eop;
  logic [15:0]          column_line;
  logic [31:0]          column_seq;
  logic [511:0]         column_data;
  logic [BUS_WIDTH-1:0] column_bus [4];
  logic [BUS_WIDTH-1:0] pair_bus [2];
  logic [BUS_WIDTH-1:0] root_bus;
  logic                 root_valid;
  logic                 root_sop;
  logic                 root_eop;
  logic [3:0]           root_line;
  logic [7:0]           root_seq;
  logic [127:0]         root_data;

  // Column stages
  for (genvar column = 0; column < 4; column++) begin : g_column
    assign column_bus[column] = {column_valid[column],
                                 column_sop[column],
                                 column_eop[column],
                                 column_line[4*column +: 4],
                                 column_seq[8*column +: 8],
                                 column_data[128*column +: 128]};
  end

  dtuq_out_column #(.COLUMN(0)) u_col0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .south_valid (pair_valid[0]),
    .south_sop   (pair_sop[0]),
    .south_eop   (pair_eop[0]),
    .south_line  (pair_line[0]),
    .south_seq   (pair_seq[0*8 +: 8]),
    .south_data  (pair_data[0*128 +: 128]),
    .north_valid (pair_valid[4]),
    .north_sop   (pair_sop[4]),
    .north_eop   (pair_eop[4]),
    .north_line  (pair_line[4]),
    .north_seq   (pair_seq[4*8 +: 8]),
    .north_data  (pair_data[4*128 +: 128]),
    .bus_valid   (column_valid[0]),
    .bus_sop     (column_sop[0]),
    .bus_eop     (column_eop[0]),
    .bus_line    (column_line[0*4 +: 4]),
    .bus_seq     (column_seq[0*8 +: 8]),
    .bus_data    (column_data[0*128 +: 128])
  );

  dtuq_out_column #(.COLUMN(1)) u_col1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .south_valid (pair_valid[1]),
    .south_sop   (pair_sop[1]),
    .south_eop   (pair_eop[1]),
    .south_line  (pair_line[1]),
    .south_seq   (pair_seq[1*8 +: 8]),
    .south_data  (pair_data[1*128 +: 128]),
    .north_valid (pair_valid[5]),
    .north_sop   (pair_sop[5]),
    .north_eop   (pair_eop[5]),
    .north_line  (pair_line[5]),
    .north_seq   (pair_seq[5*8 +: 8]),
    .north_data  (pair_data[5*128 +: 128]),
    .bus_valid   (column_valid[1]),
    .bus_sop     (column_sop[1]),
    .bus_eop     (column_eop[1]),
    .bus_line    (column_line[1*4 +: 4]),
    .bus_seq     (column_seq[1*8 +: 8]),
    .bus_data    (column_data[1*128 +: 128])
  );

  dtuq_out_column #(.COLUMN(2)) u_col2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .south_valid (pair_valid[2]),
    .south_sop   (pair_sop[2]),
    .south_eop   (pair_eop[2]),
    .south_line  (pair_line[2]),
    .south_seq   (pair_seq[2*8 +: 8]),
    .south_data  (pair_data[2*128 +: 128]),
    .north_valid (pair_valid[6]),
    .north_sop   (pair_sop[6]),
    .north_eop   (pair_eop[6]),
    .north_line  (pair_line[6]),
    .north_seq   (pair_seq[6*8 +: 8]),
    .north_data  (pair_data[6*128 +: 128]),
    .bus_valid   (column_valid[2]),
    .bus_sop     (column_sop[2]),
    .bus_eop     (column_eop[2]),
    .bus_line    (column_line[2*4 +: 4]),
    .bus_seq     (column_seq[2*8 +: 8]),
    .bus_data    (column_data[2*128 +: 128])
  );

  dtuq_out_column #(.COLUMN(3)) u_col3 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .south_valid (pair_valid[3]),
    .south_sop   (pair_sop[3]),
    .south_eop   (pair_eop[3]),
    .south_line  (pair_line[3]),
    .south_seq   (pair_seq[3*8 +: 8]),
    .south_data  (pair_data[3*128 +: 128]),
    .north_valid (pair_valid[7]),
    .north_sop   (pair_sop[7]),
    .north_eop   (pair_eop[7]),
    .north_line  (pair_line[7]),
    .north_seq   (pair_seq[7*8 +: 8]),
    .north_data  (pair_data[7*128 +: 128]),
    .bus_valid   (column_valid[3]),
    .bus_sop     (column_sop[3]),
    .bus_eop     (column_eop[3]),
    .bus_line    (column_line[3*4 +: 4]),
    .bus_seq     (column_seq[3*8 +: 8]),
    .bus_data    (column_data[3*128 +: 128])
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
  assign {root_valid, root_sop, root_eop, root_line, root_seq, root_data} = root_bus;

  // Port registers
  logic data_load;
  logic data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dtu_out_valid <= 1'b0;
      dtu_out_sop   <= 1'b0;
      dtu_out_eop   <= 1'b0;
      dtu_out_line  <= 4'd0;
      dtu_out_seq   <= 8'd0;
    end else begin
      dtu_out_valid <= root_valid;
      dtu_out_sop   <= root_sop;
      dtu_out_eop   <= root_eop;
      dtu_out_line  <= root_line;
      dtu_out_seq   <= root_seq;
    end
  end

  assign data_load = root_valid | dtu_out_valid | !rst_n;

  dtuq_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (data_load),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    dtu_out_data <= root_data;
  end

  // Grant timing
  // A grant in cycle k starts the packet at the partition in cycle k+3, so the next
  // grant, at k + words, starts its packet right after the last word. Words are at
  // least 4, so a granted partition's request has been updated before it can win again.
  logic       decide;
  logic       issue;
  logic [7:0] winner;
  logic [6:0] remaining;
  logic [6:0] granted_words;

  assign decide = (remaining == 7'd0) && (pair_grant == 8'd0);
  assign issue = decide & (pair_request != 8'd0);

  dtuq_round_robin #(.COUNT(8)) u_round_robin (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (pair_request),
    .served  (pair_grant),
    .grant   (winner)
  );

  // A request's word count holds while the request is up, so the count of the
  // granted partition is taken from a copy one cycle old. The wires from the
  // partitions then end at this register and not at the grant timer.
  logic [55:0] offered_words;

  always_ff @(posedge clk) begin
    offered_words <= pair_words;
  end

  always_comb begin
    granted_words = 7'd0;
    for (int p = 0; p < 8; p++) begin
      granted_words = granted_words | (offered_words[7*p +: 7] & {7{pair_grant[p]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_grant <= 8'd0;
      remaining  <= 7'd0;
    end else begin
      pair_grant <= winner & {8{issue}};
      if (pair_grant != 8'd0) begin
        remaining <= granted_words - 7'd2;
      end else if (remaining != 7'd0) begin
        remaining <= remaining - 7'd1;
      end
    end
  end

  // Checked once rst_n has been high for eight edges. After a random start
  // rst_n is itself a register that can read high before the reset has acted.
  property after_reset(condition);
    @(posedge clk) rst_n && $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4)
      && $past(rst_n, 5) && $past(rst_n, 6) && $past(rst_n, 7) |-> condition;
  endproperty

  assert property (after_reset($onehot0(column_valid)));
  assert property (after_reset((pair_grant == 8'd0) || (granted_words >= 7'd4)));

endmodule
