// Partition serving two lines: tone packer, table store, DTU assembler, reorder queue and status port
module dtuq_pair #(
  parameter int PAGES_PER_LINE = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         tone_valid,
  input  logic         tone_line,
  input  logic         tone_last,
  input  logic [31:0]  tone_data,
  output logic         tone_ready,

  input  logic         req_grant,
  output logic         req_pending,
  output logic [6:0]   req_words,
  output logic         req_valid,
  output logic         req_sop,
  output logic         req_eop,
  output logic         req_line,
  output logic [127:0] req_data,

  input  logic         ret_valid,
  input  logic         ret_sop,
  input  logic         ret_eop,
  input  logic         ret_line,
  input  logic [7:0]   ret_seq,
  input  logic         ret_pass,
  input  logic [127:0] ret_data,
  output logic [1:0]   ret_credit,

  input  logic         out_grant,
  output logic         out_request,
  output logic [6:0]   out_words,
  output logic         out_valid,
  output logic         out_sop,
  output logic         out_eop,
  output logic         out_line,
  output logic [7:0]   out_seq,
  output logic [127:0] out_data,

  input  logic         olr_valid,
  input  logic         olr_line,
  input  logic [8:0]   olr_addr,
  input  logic [31:0]  olr_data,
  output logic         olr_ready,
  input  logic         sw_valid,
  input  logic         sw_line,
  input  logic [15:0]  sw_count,
  input  logic         stat_valid,
  input  logic         stat_write,
  input  logic [5:0]   stat_addr,
  input  logic [31:0]  stat_wdata,
  output logic         stat_rvalid,
  output logic [31:0]  stat_rdata
);

  // Scan chains are stitched by the flow
  assign scan_out = 8'd0;

  // Reset input register
  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // Packer and table store
  logic         asm_room;
  logic [1:0]   pack_count;
  logic [23:0]  pack_bytes;
  logic         pack_line;
  logic [1:0]   fetch_request;
  logic [6:0]   fetch_row0;
  logic [6:0]   fetch_row1;
  logic [1:0]   fetch_busy;
  logic [1:0]   row_load;
  logic [127:0] row_data0;
  logic [127:0] row_data1;
  logic [1:0]   switch_pending;
  logic [1:0]   arm_check;
  logic [1:0]   symbol_start;
  logic [1:0]   line_bursting;

  // Status sources
  logic [1:0]   tbl_active_half;
  logic [1:0]   tbl_valid;
  logic [1:0]   tbl_armed;
  logic [1:0]   tbl_staged_complete;
  logic [1:0]   tbl_switch_error;
  logic [15:0]  tbl_armed_count0;
  logic [15:0]  tbl_armed_count1;
  logic [15:0]  tbl_active_capacity0;
  logic [15:0]  tbl_active_capacity1;
  logic [15:0]  tbl_staged_capacity0;
  logic [15:0]  tbl_staged_capacity1;
  logic [1:0]   tbl_staged_bad;
  logic [15:0]  pack_symbol_count0;
  logic [15:0]  pack_symbol_count1;
  logic [1:0]   ev_symbol_error;
  logic [1:0]   ev_update_discarded;
  logic [1:0]   ev_switch_error;
  logic [1:0]   ev_dtu_sent;
  logic [1:0]   ev_released;
  logic [1:0]   ev_failed;
  logic [1:0]   ev_lost;
  logic [1:0]   ev_duplicate;
  logic [7:0]   win_next0;
  logic [7:0]   win_next1;
  logic [1:0]   win_synced;
  logic [5:0]   win_slots0;
  logic [5:0]   win_slots1;

  // Configuration
  logic [1:0]   clear_switch_error;
  logic [9:0]   cfg_dtu_bytes0;
  logic [9:0]   cfg_dtu_bytes1;
  logic [19:0]  cfg_timeout0;
  logic [19:0]  cfg_timeout1;

  dtuq_tone_packer u_tone_packer (
    .clk                (clk),
    .rst_n              (rst_n_q),
    .scan_en            (scan_en),
    .tone_valid         (tone_valid),
    .tone_line          (tone_line),
    .tone_last          (tone_last),
    .tone_data          (tone_data),
    .tone_ready         (tone_ready),
    .asm_room           (asm_room),
    .pack_count         (pack_count),
    .pack_bytes         (pack_bytes),
    .pack_line          (pack_line),
    .fetch_request      (fetch_request),
    .fetch_row0         (fetch_row0),
    .fetch_row1         (fetch_row1),
    .fetch_busy         (fetch_busy),
    .row_load           (row_load),
    .row_data0          (row_data0),
    .row_data1          (row_data1),
    .tbl_valid          (tbl_valid),
    .switch_pending     (switch_pending),
    .arm_check          (arm_check),
    .symbol_start       (symbol_start),
    .line_bursting      (line_bursting),
    .pack_symbol_count0 (pack_symbol_count0),
    .pack_symbol_count1 (pack_symbol_count1),
    .ev_symbol_error    (ev_symbol_error)
  );

  dtuq_table_store u_table_store (
    .clk                  (clk),
    .rst_n                (rst_n_q),
    .scan_en              (scan_en),
    .olr_valid            (olr_valid),
    .olr_line             (olr_line),
    .olr_addr             (olr_addr),
    .olr_data             (olr_data),
    .olr_ready            (olr_ready),
    .sw_valid             (sw_valid),
    .sw_line              (sw_line),
    .sw_count             (sw_count),
    .fetch_request        (fetch_request),
    .fetch_row0           (fetch_row0),
    .fetch_row1           (fetch_row1),
    .fetch_busy           (fetch_busy),
    .row_load             (row_load),
    .row_data0            (row_data0),
    .row_data1            (row_data1),
    .switch_pending       (switch_pending),
    .arm_check            (arm_check),
    .symbol_start         (symbol_start),
    .line_bursting        (line_bursting),
    .clear_switch_error   (clear_switch_error),
    .tbl_active_half      (tbl_active_half),
    .tbl_valid            (tbl_valid),
    .tbl_armed            (tbl_armed),
    .tbl_staged_complete  (tbl_staged_complete),
    .tbl_switch_error     (tbl_switch_error),
    .tbl_armed_count0     (tbl_armed_count0),
    .tbl_armed_count1     (tbl_armed_count1),
    .tbl_active_capacity0 (tbl_active_capacity0),
    .tbl_active_capacity1 (tbl_active_capacity1),
    .tbl_staged_capacity0 (tbl_staged_capacity0),
    .tbl_staged_capacity1 (tbl_staged_capacity1),
    .tbl_staged_bad       (tbl_staged_bad),
    .ev_update_discarded  (ev_update_discarded),
    .ev_switch_error      (ev_switch_error)
  );

  dtuq_assembler u_assembler (
    .clk            (clk),
    .rst_n          (rst_n_q),
    .scan_en        (scan_en),
    .pack_count     (pack_count),
    .pack_bytes     (pack_bytes),
    .pack_line      (pack_line),
    .cfg_dtu_bytes0 (cfg_dtu_bytes0),
    .cfg_dtu_bytes1 (cfg_dtu_bytes1),
    .asm_room       (asm_room),
    .req_grant      (req_grant),
    .req_pending    (req_pending),
    .req_words      (req_words),
    .req_valid      (req_valid),
    .req_sop        (req_sop),
    .req_eop        (req_eop),
    .req_line       (req_line),
    .req_data       (req_data),
    .ev_dtu_sent    (ev_dtu_sent)
  );

  dtuq_reorder #(
    .PAGES_PER_LINE (PAGES_PER_LINE)
  ) u_reorder (
    .clk            (clk),
    .rst_n          (rst_n_q),
    .scan_en        (scan_en),
    .ret_valid      (ret_valid),
    .ret_sop        (ret_sop),
    .ret_eop        (ret_eop),
    .ret_line       (ret_line),
    .ret_seq        (ret_seq),
    .ret_pass       (ret_pass),
    .ret_data       (ret_data),
    .ret_credit     (ret_credit),
    .out_grant      (out_grant),
    .out_request    (out_request),
    .out_words      (out_words),
    .out_valid      (out_valid),
    .out_sop        (out_sop),
    .out_eop        (out_eop),
    .out_line       (out_line),
    .out_seq        (out_seq),
    .out_data       (out_data),
    .cfg_dtu_bytes0 (cfg_dtu_bytes0),
    .cfg_dtu_bytes1 (cfg_dtu_bytes1),
    .cfg_timeout0   (cfg_timeout0),
    .cfg_timeout1   (cfg_timeout1),
    .ev_released    (ev_released),
    .ev_failed      (ev_failed),
    .ev_lost        (ev_lost),
    .ev_duplicate   (ev_duplicate),
    .win_next0      (win_next0),
    .win_next1      (win_next1),
    .win_synced     (win_synced),
    .win_slots0     (win_slots0),
    .win_slots1     (win_slots1)
  );

  dtuq_status_port u_status (
    .clk                  (clk),
    .rst_n                (rst_n_q),
    .stat_valid           (stat_valid),
    .stat_write           (stat_write),
    .stat_addr            (stat_addr),
    .stat_wdata           (stat_wdata),
    .stat_rvalid          (stat_rvalid),
    .stat_rdata           (stat_rdata),
    .cfg_dtu_bytes0       (cfg_dtu_bytes0),
    .cfg_dtu_bytes1       (cfg_dtu_bytes1),
    .cfg_timeout0         (cfg_timeout0),
    .cfg_timeout1         (cfg_timeout1),
    .clear_switch_error   (clear_switch_error),
    .tbl_active_half      (tbl_active_half),
    .tbl_valid            (tbl_valid),
    .tbl_armed            (tbl_armed),
    .tbl_staged_complete  (tbl_staged_complete),
    .tbl_switch_error     (tbl_switch_error),
    .tbl_armed_count0     (tbl_armed_count0),
    .tbl_armed_count1     (tbl_armed_count1),
    .tbl_active_capacity0 (tbl_active_capacity0),
    .tbl_active_capacity1 (tbl_active_capacity1),
    .tbl_staged_capacity0 (tbl_staged_capacity0),
    .tbl_staged_capacity1 (tbl_staged_capacity1),
    .tbl_staged_bad       (tbl_staged_bad),
    .pack_symbol_count0   (pack_symbol_count0),
    .pack_symbol_count1   (pack_symbol_count1),
    .ev_dtu_sent          (ev_dtu_sent),
    .ev_released          (ev_released),
    .ev_failed            (ev_failed),
    .ev_lost              (ev_lost),
    .ev_duplicate         (ev_duplicate),
    .ev_symbol_error      (ev_symbol_error),
    .ev_update_discarded  (ev_update_discarded),
    .ev_switch_error      (ev_switch_error),
    .win_next0            (win_next0),
    .win_next1            (win_next1),
    .win_synced           (win_synced),
    .win_slots0           (win_slots0),
    .win_slots1           (win_slots1)
  );

endmodule
