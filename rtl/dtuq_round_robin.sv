// Round-robin pick among eight requesters, starting after the last one served
module dtuq_round_robin #(
  parameter int COUNT = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [COUNT-1:0] request,
  input  logic             advance,
  output logic [COUNT-1:0] grant
);

  logic [COUNT-1:1] after_last;
  logic [COUNT-1:1] above_winner;
  logic [COUNT-1:0] masked;
  logic [COUNT-1:0] masked_pick;
  logic [COUNT-1:0] plain_pick;

  // Lowest requester above the last one served, else the lowest
  assign masked = request & {after_last, 1'b0};
  assign masked_pick = masked & (~masked + 1'b1);
  assign plain_pick = request & (~request + 1'b1);
  assign grant = (masked != '0) ? masked_pick : plain_pick;

  always_comb begin
    for (int i = 1; i < COUNT; i++) begin
      above_winner[i] = (grant & ((COUNT'(1) << i) - 1'b1)) != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last <= '0;
    end else if (advance) begin
      after_last <= above_winner;
    end
  end

endmodule
