// Control column stage. One stands beside each column of partitions, and the four
// form a chain from the west band: status requests, switch arms and OLR words move
// one stage east per cycle, and the column's two partitions take theirs from their
// own stage. Status answers move back west the same way, merged at each stage with
// those of its own column, so no control wire spans more than one column.
module dtuq_control_column (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        west_stat_valid,
  input  logic [2:0]  west_stat_partition,
  input  logic        west_stat_write,
  input  logic [5:0]  west_stat_addr,
  input  logic [31:0] west_stat_wdata,
  output logic        stat_valid,
  output logic [2:0]  stat_partition,
  output logic        stat_write,
  output logic [5:0]  stat_addr,
  output logic [31:0] stat_wdata,

  input  logic        south_stat_rvalid,
  input  logic [31:0] south_stat_rdata,
  input  logic        north_stat_rvalid,
  input  logic [31:0] north_stat_rdata,
  input  logic        east_answer,
  input  logic [31:0] east_rdata,
  output logic        answer,
  output logic [31:0] answer_rdata,

  input  logic        west_sw_valid,
  input  logic [3:0]  west_sw_line,
  input  logic [15:0] west_sw_count,
  output logic        sw_valid,
  output logic [3:0]  sw_line,
  output logic [15:0] sw_count,

  input  logic        west_olr_valid,
  input  logic [3:0]  west_olr_line,
  input  logic [8:0]  west_olr_addr,
  input  logic [31:0] west_olr_data,
  output logic        west_olr_ready,
  output logic        olr_valid,
  output logic [3:0]  olr_line,
  output logic [8:0]  olr_addr,
  output logic [31:0] olr_data,
  input  logic        olr_ready
);

  // Status requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_valid <= 1'b0;
    end else begin
      stat_valid <= west_stat_valid;
    end
  end

  // The fields change only with a new request at the fan-out, so they are copied
  // in every cycle, which keeps the valid wire from the west off their enables.
  always_ff @(posedge clk) begin
    stat_partition <= west_stat_partition;
    stat_write     <= west_stat_write;
    stat_addr      <= west_stat_addr;
    stat_wdata     <= west_stat_wdata;
  end

  // Status answers; one access is in flight at a time, so one source at most
  // answers, and the merged data is zero in every other cycle
  logic        any_answer;
  logic [31:0] merged_rdata;

  assign any_answer = south_stat_rvalid | north_stat_rvalid | east_answer;
  assign merged_rdata = (south_stat_rdata & {32{south_stat_rvalid}})
                      | (north_stat_rdata & {32{north_stat_rvalid}})
                      | (east_rdata & {32{east_answer}});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer <= 1'b0;
    end else begin
      answer <= any_answer;
    end
  end

  always_ff @(posedge clk) begin
    answer_rdata <= merged_rdata;
  end

  // Switch arms
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sw_valid <= 1'b0;
    end else begin
      sw_valid <= west_sw_valid;
    end
  end

  always_ff @(posedge clk) begin
    sw_line  <= west_sw_line;
    sw_count <= west_sw_count;
  end

  // OLR words
  dtuq_skid_slice #(.WIDTH(45)) u_olr_slice (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (west_olr_valid),
    .in_payload  ({west_olr_line, west_olr_addr, west_olr_data}),
    .in_ready    (west_olr_ready),
    .out_valid   (olr_valid),
    .out_payload ({olr_line, olr_addr, olr_data}),
    .out_ready   (olr_ready)
  );

endmodule
