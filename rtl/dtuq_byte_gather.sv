// Per-line byte gather of the DTU assembler
//
// Up to three bytes a cycle are placed into a 16-byte gather row. A row that
// fills, or that takes the last byte of a DTU, moves to the full-row register
// and waits there for its SRAM write. The next DTU always starts on a new row,
// and the rest of a row cut by a DTU end stays zero.
module dtuq_byte_gather (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   byte_count,
  input  logic [23:0]  byte_data,
  input  logic [9:0]   dtu_bytes,
  input  logic         row_taken,
  input  logic         tail_taken,
  output logic         row_valid,
  output logic         row_last,
  output logic [127:0] row_data,
  output logic         tail_valid,
  output logic [15:0]  tail_data
);

  logic [3:0]   fill;
  logic [9:0]   left;
  logic         fresh;
  logic [127:0] gather;

  // DTU end within this beat
  logic       left_small;
  logic [1:0] left_low;
  logic       dtu_end;

  assign left_small = !fresh && (left[9:2] == 8'd0);
  assign left_low   = left[1:0];
  assign dtu_end    = left_small && (left_low <= byte_count);

  // Lanes of the beat
  logic [2:0] lane_valid;
  logic [2:0] lane_current;

  assign lane_valid[0] = byte_count != 2'd0;
  assign lane_valid[1] = byte_count[1];
  assign lane_valid[2] = byte_count == 2'd3;

  always_comb begin
    for (int j = 0; j < 3; j++)
      lane_current[j] = lane_valid[j] && (!left_small || (2'(j) < left_low));
  end

  // Bytes placed into the gather row
  logic [127:0] merged;

  always_comb begin
    merged = gather;
    for (int q = 0; q < 16; q++)
      for (int j = 0; j < 3; j++)
        if (lane_current[j] && ({1'b0, fill} + 5'(j) == 5'(q)))
          merged[8*q +: 8] = byte_data[8*j +: 8];
  end

  // Row and tail completion
  logic [4:0] fill_sum;
  logic [4:0] end_sum;
  logic       row_done;
  logic       tail_load;

  assign fill_sum  = {1'b0, fill} + {3'd0, byte_count};
  assign end_sum   = {1'b0, fill} + {3'd0, left_low};
  assign row_done  = dtu_end || fill_sum[4];
  assign tail_load = dtu_end && (end_sum > 5'd16);

  // A DTU that ends just after a full row leaves at most two bytes, which
  // form the tail row. The rest of that row is zero.
  logic [15:0] tail_next;

  always_comb begin
    tail_next = 16'd0;
    for (int j = 1; j < 3; j++) begin
      if ({1'b0, fill} + 5'(j) == 5'd16)
        tail_next[7:0] = byte_data[8*j +: 8];
      if (({1'b0, fill} + 5'(j) == 5'd17) && (2'(j) < left_low))
        tail_next[15:8] = byte_data[8*j +: 8];
    end
  end

  // First lane of the next row
  logic [1:0]   start_lane;
  logic [127:0] fresh_row;

  assign start_lane = dtu_end ? left_low : 2'(5'd16 - {1'b0, fill});

  always_comb begin
    fresh_row = 128'd0;
    for (int q = 0; q < 2; q++)
      for (int j = 1; j < 3; j++)
        if (lane_valid[j] && (2'(j) == start_lane + 2'(q)))
          fresh_row[8*q +: 8] = byte_data[8*j +: 8];
  end

  // Byte count of the DTU in progress
  logic [9:0] dtu_size;
  logic [1:0] carry_count;

  assign dtu_size    = fresh ? dtu_bytes : left;
  assign carry_count = byte_count - left_low;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill   <= 4'd0;
      left   <= 10'd0;
      fresh  <= 1'b1;
      gather <= 128'd0;
    end else begin
      gather <= row_done ? fresh_row : merged;
      if (dtu_end) begin
        fill  <= {2'd0, carry_count};
        left  <= dtu_bytes - {8'd0, carry_count};
        fresh <= carry_count == 2'd0;
      end else if (byte_count != 2'd0) begin
        fill  <= fill_sum[3:0];
        left  <= dtu_size - {8'd0, byte_count};
        fresh <= 1'b0;
      end
    end
  end

  // Full-row register
  logic row_clk;

  dtuq_clock_gate u_row_gate (
    .clk       (clk),
    .enable    (row_done),
    .scan_en   (scan_en),
    .gated_clk (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_data <= merged;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid  <= 1'b0;
      row_last   <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      if (row_done) begin
        row_valid <= 1'b1;
        row_last  <= dtu_end && !tail_load;
      end else if (row_taken) begin
        row_valid <= 1'b0;
      end
      if (tail_load)
        tail_valid <= 1'b1;
      else if (tail_taken)
        tail_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (tail_load)
      tail_data <= tail_next;
  end

  // Rows leave before the next one completes
  // Checked once rst_n has been high for eight edges. After a random start
  // rst_n is itself a register that can read high before the reset has acted.
  property after_reset(condition);
    @(posedge clk) rst_n && $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4)
      && $past(rst_n, 5) && $past(rst_n, 6) && $past(rst_n, 7) |-> condition;
  endproperty

  assert property (after_reset(!row_done || !row_valid || row_taken));
  assert property (after_reset(!tail_load || !tail_valid || tail_taken));
  assert property (after_reset(!row_done || !tail_valid || tail_taken));

endmodule
