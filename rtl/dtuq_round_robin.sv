// Round-robin pick among eight requesters, starting after the last one served
module dtuq_round_robin #(
  parameter int COUNT = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [COUNT-1:0] request,
  input  logic [COUNT-1:0] served,
  output logic [COUNT-1:0] grant
);

  logic [COUNT-1:1] after_last;
  logic [COUNT-1:1] above_served;
  logic [COUNT-1:0] masked;
  logic [COUNT-1:0] masked_pick;
  logic [COUNT-1:0] plain_pick;

  // Lowest requester above the last one served, else the lowest
  assign masked = request & {after_last, 1'b0};
  assign masked_pick = masked & (~masked + 1'b1);
  assign plain_pick = request & (~request + 1'b1);
  assign grant = (masked != '0) ? masked_pick : plain_pick;

  // The pointer follows the registered grant of the caller, one cycle after the
  // pick. This keeps the request wires from the partitions out of the pointer's
  // logic. Both arbiters make no new pick in the cycle after a grant.
  always_comb begin
    for (int i = 1; i < COUNT; i++) begin
      above_served[i] = (served & ((COUNT'(1) << i) - 1'b1)) != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last <= '0;
    end else if (served != '0) begin
      after_last <= above_served;
    end
  end

endmodule
