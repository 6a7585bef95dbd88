// Status-port fan-out: one access at a time to a partition, and its answer back
module dtuq_status_fanout (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         issue,
  input  logic [2:0]   partition,
  input  logic         write,
  input  logic [5:0]   address,
  input  logic [31:0]  wdata,
  output logic         busy,
  output logic         answer,
  output logic [31:0]  answer_rdata,

  output logic [7:0]   stat_valid,
  output logic         stat_write,
  output logic [5:0]   stat_addr,
  output logic [31:0]  stat_wdata,
  input  logic [7:0]   stat_rvalid,
  input  logic [255:0] stat_rdata
);

  logic [31:0] selected_rdata;

  // Access to the partitions
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_valid <= 8'd0;
    end else begin
      stat_valid <= {7'd0, issue} << partition;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      stat_write <= write;
      stat_addr  <= address;
      stat_wdata <= wdata;
    end
  end

  // Answer; only the addressed partition replies
  always_comb begin
    selected_rdata = 32'd0;
    for (int p = 0; p < 8; p++) begin
      selected_rdata = selected_rdata | (stat_rdata[32*p +: 32] & {32{stat_rvalid[p]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy   <= 1'b0;
      answer <= 1'b0;
    end else begin
      busy   <= issue | (busy & !answer);
      answer <= stat_rvalid != 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (stat_rvalid != 8'd0) begin
      answer_rdata <= selected_rdata;
    end
  end

endmodule
