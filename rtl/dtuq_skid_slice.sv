// Valid/ready register slice: a two-entry queue with a registered ready. Only
// the fill and the pointers follow in_valid and out_ready, so the long valid and
// ready wires of a slice between distant places reach four registers and none
// of the payload. A word passes in one cycle when the queue is empty.
module dtuq_skid_slice #(
  parameter int WIDTH = 34
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_payload,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_payload,
  input  logic             out_ready
);

  logic             push;
  logic             pop;
  logic [1:0]       fill;
  logic [1:0]       fill_next;
  logic             write_pointer;
  logic             read_pointer;
  logic [WIDTH-1:0] entry [2];

  assign push = in_valid & in_ready;
  assign pop = out_valid & out_ready;
  assign fill_next = fill + {1'b0, push} - {1'b0, pop};

  // Handshake state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill          <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      in_ready      <= 1'b0;
    end else begin
      fill     <= fill_next;
      in_ready <= fill_next != 2'd2;
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
    end
  end

  // Payload
  // While in_ready is high the entry under the write pointer is free, so it
  // loads whether or not a word comes, and in_valid stays off its enable.
  always_ff @(posedge clk) begin
    if (in_ready) begin
      entry[write_pointer] <= in_payload;
    end
  end

  assign out_valid = fill != 2'd0;
  assign out_payload = entry[read_pointer];

endmodule
