// Top register file: identification, configuration, credits and switch scheduling
module dtuq_top_regs #(
  parameter int PAGES_PER_LINE = 16
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        access,
  input  logic        write,
  input  logic [7:2]  address,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,

  input  logic [7:0]  credit_count,

  output logic        sw_valid,
  output logic [3:0]  sw_line,
  output logic [15:0] sw_count
);

  localparam logic [31:0] IDENTIFIER = 32'h44545551;
  localparam logic [5:0]  PAGES = 6'(PAGES_PER_LINE);

  logic        count_select;
  logic        arm_select;
  logic [3:0]  line;
  logic [15:0] count_rdata;

  // Decode
  assign count_select = address[7:6] == 2'b01;
  assign arm_select = address == 6'h02;
  assign line = count_select ? address[5:2] : wdata[3:0];

  dtuq_switch_scheduler u_scheduler (
    .clk         (clk),
    .rst_n       (rst_n),
    .count_write (access & write & count_select),
    .arm_write   (access & write & arm_select),
    .line        (line),
    .wdata       (wdata[15:0]),
    .count_rdata (count_rdata),
    .sw_valid    (sw_valid),
    .sw_line     (sw_line),
    .sw_count    (sw_count)
  );

  // Read data
  always_comb begin
    rdata = 32'd0;
    if (count_select) begin
      rdata = {16'd0, count_rdata};
    end else begin
      case (address)
        6'h00:   rdata = IDENTIFIER;
        6'h01:   rdata = {26'd0, PAGES};
        6'h03:   rdata = {24'd0, credit_count};
        default: rdata = 32'd0;
      endcase
    end
  end

endmodule
