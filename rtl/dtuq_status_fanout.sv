// Status-port fan-out: one access at a time into the control chain, and its answer back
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

  output logic         stat_valid,
  output logic [2:0]   stat_partition,
  output logic         stat_write,
  output logic [5:0]   stat_addr,
  output logic [31:0]  stat_wdata,
  input  logic         chain_answer,
  input  logic [31:0]  chain_rdata
);

  // Access to the control chain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_valid <= 1'b0;
    end else begin
      stat_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      stat_partition <= partition;
      stat_write     <= write;
      stat_addr      <= address;
      stat_wdata     <= wdata;
    end
  end

  // Answer; the chain carries only the addressed partition's reply
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy   <= 1'b0;
      answer <= 1'b0;
    end else begin
      busy   <= issue | (busy & !answer);
      answer <= chain_answer;
    end
  end

  always_ff @(posedge clk) begin
    if (chain_answer) begin
      answer_rdata <= chain_rdata;
    end
  end

endmodule
