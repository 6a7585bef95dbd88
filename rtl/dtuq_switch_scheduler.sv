// Switch counts per line; a write to ARM sends the line and its count into the control chain
module dtuq_switch_scheduler (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        count_write,
  input  logic        arm_write,
  input  logic [3:0]  line,
  input  logic [15:0] wdata,
  output logic [15:0] count_rdata,

  output logic        sw_valid,
  output logic [3:0]  sw_line,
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

  // Arm of a line
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sw_valid <= 1'b0;
    end else begin
      sw_valid <= arm_write;
    end
  end

  always_ff @(posedge clk) begin
    if (arm_write) begin
      sw_line  <= line;
      sw_count <= switch_count[line];
    end
  end

endmodule
