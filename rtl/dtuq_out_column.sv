// Output column stage: merges the released packets of partitions c and c+4
module dtuq_out_column #(
  parameter int COLUMN = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         south_valid,
  input  logic         south_sop,
  input  logic         south_eop,
  input  logic         south_line,
  input  logic [7:0]   south_seq,
  input  logic [127:0] south_data,

  input  logic         north_valid,
  input  logic         north_sop,
  input  logic         north_eop,
  input  logic         north_line,
  input  logic [7:0]   north_seq,
  input  logic [127:0] north_data,

  output logic         bus_valid,
  output logic         bus_sop,
  output logic         bus_eop,
  output logic [3:0]   bus_line,
  output logic [7:0]   bus_seq,
  output logic [127:0] bus_data
);

  logic       take_south;
  logic       take_north;
  logic       data_load;
  logic       data_clk;
  logic [1:0] column_index;

  assign column_index = COLUMN[1:0];

  // Packet words; one partition sends at a time, and an idle bus is zero
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid <= 1'b0;
      bus_sop   <= 1'b0;
      bus_eop   <= 1'b0;
      bus_line  <= 4'd0;
      bus_seq   <= 8'd0;
    end else begin
      bus_valid <= south_valid | north_valid;
      bus_sop   <= (south_valid & south_sop) | (north_valid & north_sop);
      bus_eop   <= (south_valid & south_eop) | (north_valid & north_eop);
      bus_line  <= {north_valid,
                    column_index & {2{south_valid | north_valid}},
                    (south_valid & south_line) | (north_valid & north_line)};
      bus_seq   <= (south_seq & {8{south_valid}}) | (north_seq & {8{north_valid}});
    end
  end

  // The data bank is cleared during reset and after each word
  assign take_south = rst_n & south_valid;
  assign take_north = rst_n & north_valid;
  assign data_load = take_south | take_north | bus_valid | !rst_n;

  dtuq_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (data_load),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    bus_data <= ({128{take_south}} & south_data) | ({128{take_north}} & north_data);
  end

  // Checked once rst_n has been high for eight edges. After a random start
  // rst_n is itself a register that can read high before the reset has acted.
  property after_reset(condition);
    @(posedge clk) rst_n && $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4)
      && $past(rst_n, 5) && $past(rst_n, 6) && $past(rst_n, 7) |-> condition;
  endproperty

  assert property (after_reset(!(south_valid && north_valid)));

endmodule
