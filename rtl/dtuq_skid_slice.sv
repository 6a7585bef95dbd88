// Valid/ready register slice with a one-entry skid buffer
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

  logic             skid_valid;
  logic [WIDTH-1:0] skid_payload;
  logic             take;
  logic             out_free;
  logic             skid_valid_next;

  assign take = in_valid & in_ready;
  assign out_free = !out_valid | out_ready;
  assign skid_valid_next = (skid_valid | take) & !out_free;

  // Handshake state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= skid_valid | take;
      end
      skid_valid <= skid_valid_next;
      in_ready   <= !skid_valid_next;
    end
  end

  // Payload
  always_ff @(posedge clk) begin
    if (out_free && skid_valid) begin
      out_payload <= skid_payload;
    end else if (out_free && take) begin
      out_payload <= in_payload;
    end
    if (take && !out_free) begin
      skid_payload <= in_payload;
    end
  end

endmodule
