// Switch counts per line; a write to ARM sends the line's count to its partition
module dtuq_switch_scheduler (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        count_write,
  input  logic        arm_write,
  input  logic [3:0]  line,
  input  logic [15:0] wdata,
  output logic [15:0] count_rdata,

  output logic [7:0]  sw_valid,
  output logic        sw_line,
  output logic [15:0] sw_count
);

  logic [15:0] switch_count [16];

  // SWITCH_COUNT registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int l = 0; l < 16; l++) begin
        switch_count[l] <= 16'd0;
      end
    end else if (count_write) begin
      switch_count[line] <= wdata;
    end
  end

  assign count_rdata = switch_count[line];

  // Arm to the line's partition
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sw_valid <= 8'd0;
    end else begin
      sw_valid <= {7'd0, arm_write} << line[3:1];
    end
  end

  always_ff @(posedge clk) begin
    if (arm_write) begin
      sw_line  <= line[0];
      sw_count <= switch_count[line];
    end
  end

endmodule
