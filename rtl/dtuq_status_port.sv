// Partition status port
//
// Holds the per-line configuration (DTU size and head timeout) and the 16-bit
// event counters, and answers the top's word accesses. An access is taken into
// the port register, carried out in the next cycle while its read word is
// decoded, and its read data is selected in the cycle after that, so the
// answer leaves three cycles after the request.
module dtuq_status_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stat_valid,
  input  logic        stat_write,
  input  logic [5:0]  stat_addr,
  input  logic [31:0] stat_wdata,
  output logic        stat_rvalid,
  output logic [31:0] stat_rdata,
  output logic [9:0]  cfg_dtu_bytes0,
  output logic [9:0]  cfg_dtu_bytes1,
  output logic [19:0] cfg_timeout0,
  output logic [19:0] cfg_timeout1,
  output logic [1:0]  clear_switch_error,
  input  logic [1:0]  tbl_active_half,
  input  logic [1:0]  tbl_valid,
  input  logic [1:0]  tbl_armed,
  input  logic [1:0]  tbl_staged_complete,
  input  logic [1:0]  tbl_switch_error,
  input  logic [15:0] tbl_armed_count0,
  input  logic [15:0] tbl_armed_count1,
  input  logic [15:0] tbl_active_capacity0,
  input  logic [15:0] tbl_active_capacity1,
  input  logic [15:0] tbl_staged_capacity0,
  input  logic [15:0] tbl_staged_capacity1,
  input  logic [1:0]  tbl_staged_bad,
  input  logic [15:0] pack_symbol_count0,
  input  logic [15:0] pack_symbol_count1,
  input  logic [1:0]  ev_dtu_sent,
  input  logic [1:0]  ev_released,
  input  logic [1:0]  ev_failed,
  input  logic [1:0]  ev_lost,
  input  logic [1:0]  ev_duplicate,
  input  logic [1:0]  ev_symbol_error,
  input  logic [1:0]  ev_update_discarded,
  input  logic [1:0]  ev_switch_error,
  input  logic [7:0]  win_next0,
  input  logic [7:0]  win_next1,
  input  logic [1:0]  win_synced,
  input  logic [5:0]  win_slots0,
  input  logic [5:0]  win_slots1
);

  localparam int WORDS = 15;

  // Word numbers within a line
  localparam int DTU_BYTES       = 0;
  localparam int TIMEOUT         = 1;
  localparam int SWITCH_STATUS   = 2;
  localparam int ACTIVE_CAPACITY = 3;
  localparam int STAGED_CAPACITY = 4;
  localparam int SYMBOL_COUNT    = 5;
  localparam int FIRST_COUNTER   = 6;
  localparam int COUNTERS        = 8;
  localparam int WINDOW          = 14;

  localparam logic [9:0] DTU_BYTES_MIN = 10'd64;
  localparam logic [9:0] DTU_BYTES_MAX = 10'd1020;

  // Port registers
  logic        access_valid;
  logic        access_write;
  logic [5:0]  access_addr;
  logic [31:0] access_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_write <= 1'b0;
      access_addr  <= 6'd0;
    end else begin
      access_valid <= stat_valid;
      access_write <= stat_write;
      access_addr  <= stat_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (stat_valid)
      access_wdata <= stat_wdata;
  end

  // Word decode
  logic        access_line;
  logic [14:0] word_hit;
  logic [1:0]  line_hit;

  assign access_line = access_addr[5];

  always_comb begin
    for (int i = 0; i < WORDS; i++)
      word_hit[i] = access_valid && !access_addr[4] && (access_addr[3:0] == 4'(i));
    line_hit[0] = !access_line;
    line_hit[1] = access_line;
  end

  // Configuration writes
  logic [9:0] dtu_bytes_clamped;

  always_comb begin
    if ((access_wdata[31:10] != 22'd0) || (access_wdata[9:0] > DTU_BYTES_MAX))
      dtu_bytes_clamped = DTU_BYTES_MAX;
    else if (access_wdata[9:0] < DTU_BYTES_MIN)
      dtu_bytes_clamped = DTU_BYTES_MIN;
    else
      dtu_bytes_clamped = access_wdata[9:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_dtu_bytes0     <= DTU_BYTES_MAX;
      cfg_dtu_bytes1     <= DTU_BYTES_MAX;
      cfg_timeout0       <= 20'd0;
      cfg_timeout1       <= 20'd0;
      clear_switch_error <= 2'd0;
    end else begin
      if (access_write && word_hit[DTU_BYTES] && line_hit[0])
        cfg_dtu_bytes0 <= dtu_bytes_clamped;
      if (access_write && word_hit[DTU_BYTES] && line_hit[1])
        cfg_dtu_bytes1 <= dtu_bytes_clamped;
      if (access_write && word_hit[TIMEOUT] && line_hit[0])
        cfg_timeout0 <= access_wdata[19:0];
      if (access_write && word_hit[TIMEOUT] && line_hit[1])
        cfg_timeout1 <= access_wdata[19:0];
      for (int l = 0; l < 2; l++)
        clear_switch_error[l] <= access_write && word_hit[SWITCH_STATUS] && line_hit[l] && access_wdata[4];
    end
  end

  // Event counters, in word order
  logic [1:0][COUNTERS-1:0] events;
  logic [1:0][COUNTERS-1:0][15:0] counter;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events  <= '0;
      counter <= '0;
    end else begin
      for (int l = 0; l < 2; l++) begin
        events[l] <= {ev_switch_error[l], ev_update_discarded[l], ev_symbol_error[l], ev_duplicate[l],
                      ev_lost[l], ev_failed[l], ev_released[l], ev_dtu_sent[l]};
        for (int i = 0; i < COUNTERS; i++)
          counter[l][i] <= counter[l][i] + 16'(events[l][i]);
      end
    end
  end

  // Read words
  logic [1:0][WORDS-1:0][31:0] word;

  always_comb begin
    word = '0;
    word[0][DTU_BYTES]       = {22'd0, cfg_dtu_bytes0};
    word[1][DTU_BYTES]       = {22'd0, cfg_dtu_bytes1};
    word[0][TIMEOUT]         = {12'd0, cfg_timeout0};
    word[1][TIMEOUT]         = {12'd0, cfg_timeout1};
    word[0][SWITCH_STATUS]   = {tbl_armed_count0, 11'd0, tbl_switch_error[0], tbl_staged_complete[0],
                                tbl_armed[0], tbl_valid[0], tbl_active_half[0]};
    word[1][SWITCH_STATUS]   = {tbl_armed_count1, 11'd0, tbl_switch_error[1], tbl_staged_complete[1],
                                tbl_armed[1], tbl_valid[1], tbl_active_half[1]};
    word[0][ACTIVE_CAPACITY] = {16'd0, tbl_active_capacity0};
    word[1][ACTIVE_CAPACITY] = {16'd0, tbl_active_capacity1};
    word[0][STAGED_CAPACITY] = {15'd0, tbl_staged_bad[0], tbl_staged_capacity0};
    word[1][STAGED_CAPACITY] = {15'd0, tbl_staged_bad[1], tbl_staged_capacity1};
    word[0][SYMBOL_COUNT]    = {16'd0, pack_symbol_count0};
    word[1][SYMBOL_COUNT]    = {16'd0, pack_symbol_count1};
    for (int l = 0; l < 2; l++)
      for (int i = 0; i < COUNTERS; i++)
        word[l][FIRST_COUNTER+i] = {16'd0, counter[l][i]};
    word[0][WINDOW]          = {10'd0, win_slots0, 7'd0, win_synced[0], win_next0};
    word[1][WINDOW]          = {10'd0, win_slots1, 7'd0, win_synced[1], win_next1};
  end

  // Read select stage
  logic [1:0][WORDS-1:0] select;
  logic                  answer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select <= '0;
      answer <= 1'b0;
    end else begin
      for (int l = 0; l < 2; l++)
        select[l] <= access_write ? '0 : (word_hit & {WORDS{line_hit[l]}});
      answer <= access_valid;
    end
  end

  // Answer registers
  logic [31:0] read_data;

  always_comb begin
    read_data = 32'd0;
    for (int l = 0; l < 2; l++)
      for (int i = 0; i < WORDS; i++)
        read_data = read_data | (word[l][i] & {32{select[l][i]}});
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_rvalid <= 1'b0;
      stat_rdata  <= 32'd0;
    end else begin
      stat_rvalid <= answer;
      stat_rdata  <= read_data;
    end
  end

endmodule
