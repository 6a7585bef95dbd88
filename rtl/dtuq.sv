// Pictor-DTUQ subsystem: eight partitions and the top logic between them
module dtuq (
  input  logic          clk,
  input  logic          pclk,
  input  logic          rst_n,
  input  logic          presetn,

  input  logic [7:0]    tone_valid,
  input  logic [7:0]    tone_line,
  input  logic [7:0]    tone_last,
  input  logic [255:0]  tone_data,
  output logic [7:0]    tone_ready,

  output logic          rs_req_valid,
  output logic          rs_req_sop,
  output logic          rs_req_eop,
  output logic [3:0]    rs_req_line,
  output logic [127:0]  rs_req_data,
  input  logic          rs_req_credit,

  input  logic          rs_ret_valid,
  input  logic          rs_ret_sop,
  input  logic          rs_ret_eop,
  input  logic [3:0]    rs_ret_line,
  input  logic [7:0]    rs_ret_seq,
  input  logic          rs_ret_pass,
  input  logic [127:0]  rs_ret_data,
  output logic [15:0]   rs_ret_credit,

  output logic          dtu_out_valid,
  output logic          dtu_out_sop,
  output logic          dtu_out_eop,
  output logic [3:0]    dtu_out_line,
  output logic [7:0]    dtu_out_seq,
  output logic [127:0]  dtu_out_data,

  input  logic          olr_valid,
  input  logic [3:0]    olr_line,
  input  logic [8:0]    olr_addr,
  input  logic [31:0]   olr_data,
  output logic          olr_ready,

  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,

  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [67:0]   scan_in,
  output logic [67:0]   scan_out
);

  // Must match the default of dtuq_pair, which is instantiated without an override
  localparam int PAGES_PER_LINE = 32;

  // Core reset
  // The synchronized reset reaches every partition and top unit through one
  // register each. The router and the register access leave reset later, so that
  // no word or status access reaches a partition input that is still in reset.
  logic       core_rst_n;
  logic [7:0] pair_rst_n;
  logic       south_rst_n;
  logic       channel_rst_n;
  logic       north_rst_n;
  logic       router_rst_n;
  logic       west_rst_n;
  logic [3:0] column_rst_n;
  logic       control_delay_rst_n;
  logic       control_rst_n;

  dtuq_reset_sync u_core_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst_n_sync  (core_rst_n)
  );

  always_ff @(posedge clk) begin
    pair_rst_n          <= {8{core_rst_n}};
    south_rst_n         <= core_rst_n;
    channel_rst_n       <= core_rst_n;
    north_rst_n         <= core_rst_n;
    router_rst_n        <= north_rst_n;
    west_rst_n          <= core_rst_n;
    column_rst_n        <= {4{core_rst_n}};
    control_delay_rst_n <= west_rst_n;
    control_rst_n       <= control_delay_rst_n;
  end

  // APB clock and resets
  logic apb_clk;
  logic apb_rst_n;
  logic handshake_rst_n;

  dtuq_clock_mux u_clock_mux (
    .pclk      (pclk),
    .clk       (clk),
    .test_mode (test_mode),
    .apb_clk   (apb_clk)
  );

  dtuq_reset_sync u_apb_reset_sync (
    .clk         (apb_clk),
    .rst_n_async (presetn),
    .rst_n_sync  (apb_rst_n)
  );

  dtuq_reset_sync u_handshake_reset_sync (
    .clk         (clk),
    .rst_n_async (presetn),
    .rst_n_sync  (handshake_rst_n)
  );

  // Partition ports
  logic [7:0]    pair_tone_valid;
  logic [271:0]  pair_tone_payload;
  logic [7:0]    pair_tone_ready;

  logic [7:0]    pair_req_grant;
  logic [7:0]    pair_req_pending;
  logic [55:0]   pair_req_words;
  logic [7:0]    pair_req_valid;
  logic [7:0]    pair_req_sop;
  logic [7:0]    pair_req_eop;
  logic [7:0]    pair_req_line;
  logic [1023:0] pair_req_data;

  logic [7:0]    pair_ret_valid;
  logic [7:0]    pair_ret_sop;
  logic [7:0]    pair_ret_eop;
  logic [7:0]    pair_ret_line;
  logic [63:0]   pair_ret_seq;
  logic [7:0]    pair_ret_pass;
  logic [1023:0] pair_ret_data;
  logic [15:0]   pair_ret_credit;

  logic [7:0]    pair_out_grant;
  logic [7:0]    pair_out_request;
  logic [55:0]   pair_out_words;
  logic [7:0]    pair_out_valid;
  logic [7:0]    pair_out_sop;
  logic [7:0]    pair_out_eop;
  logic [7:0]    pair_out_line;
  logic [63:0]   pair_out_seq;
  logic [1023:0] pair_out_data;

  logic [7:0]    pair_olr_valid;
  logic [7:0]    pair_olr_ready;
  logic [7:0]    pair_sw_valid;
  logic [7:0]    pair_stat_valid;
  logic [7:0]    pair_stat_rvalid;
  logic [255:0]  pair_stat_rdata;

  logic [63:0]   pair_scan_out;

  // Control chain
  // Stage c stands beside column c and feeds its two partitions and stage c + 1.
  // Status answers come back west through the same stages.
  logic [3:0]  column_stat_valid;
  logic [2:0]  column_stat_partition [4];
  logic [3:0]  column_stat_write;
  logic [5:0]  column_stat_addr [4];
  logic [31:0] column_stat_wdata [4];
  logic [3:0]  column_answer;
  logic [31:0] column_rdata [4];
  logic [3:0]  column_sw_valid;
  logic [3:0]  column_sw_line [4];
  logic [15:0] column_sw_count [4];
  logic [3:0]  column_olr_valid;
  logic [3:0]  column_olr_line [4];
  logic [8:0]  column_olr_addr [4];
  logic [31:0] column_olr_data [4];
  logic [3:0]  column_olr_ready;
  logic [3:0]  column_olr_accept;
  logic [3:0]  olr_for_south;
  logic [3:0]  olr_for_north;
  logic [2:0]  olr_east_valid;

  // Tone slices
  // Every stream has its port registers in the south band. Streams 4 to 7 climb
  // over row one and pass a second slice in the channel between the rows.
  logic [7:4]     channel_valid;
  logic [271:136] channel_payload;
  logic [7:4]     channel_ready;

  dtuq_skid_slice #(.WIDTH(34)) u_tone_south0 (
    .clk         (clk),
    .rst_n       (south_rst_n),
    .in_valid    (tone_valid[0]),
    .in_payload  ({tone_line[0], tone_last[0], tone_data[0*32 +: 32]}),
    .in_ready    (tone_ready[0]),
    .out_valid   (pair_tone_valid[0]),
    .out_payload (pair_tone_payload[0*34 +: 34]),
    .out_ready   (pair_tone_ready[0])
  );

  dtuq_skid_slice #(.WIDTH(34)) u_tone_south1 (
    .clk         (clk),
    .rst_n       (south_rst_n),
    .in_valid    (tone_valid[1]),
    .in_payload  ({tone_line[1], tone_last[1], tone_data[1*32 +: 32]}),
    .in_ready    (tone_ready[1]),
    .out_valid   (pair_tone_valid[1]),
    .out_payload (pair_tone_payload[1*34 +: 34]),
    .out_ready   (pair_tone_ready[1])
  );

  dtuq_skid_slice #(.WIDTH(34)) u_tone_south2 (
    .clk         (clk),
    .rst_n       (south_rst_n),
    .in_valid    (tone_valid[2]),
    .in_payload  ({tone_line[2], tone_last[2], tone_data[2*32 +: 32]}),
    .in_ready    (tone_ready[2]),
    .out_valid   (pair_tone_valid[2]),
    .out_payload (pair_tone_payload[2*34 +: 34]),
    .out_ready   (pair_tone_ready[2])
  );

  dtuq_skid_slice #(.WIDTH(34)) u_tone_south3 (
    .clk         (clk),
    .rst_n       (south_rst_n),
    .in_valid    (tone_valid[3]),
    .in_payload  ({tone_line[3], tone_last[3], tone_data[3*32 +: 32]}),
    .in_ready    (tone_ready[3]),
    .out_valid   (pair_tone_valid[3]),
    .out_payload (pair_tone_payload[3*34 +: 34]),
    .out_ready   (pair_tone_ready[3])
  );

  dtuq_skid_slice #(.WIDTH(34)) u_tone_south4 (
    .clk         (clk),
    .rst_n       (south_rst_n),
    .in_valid    (tone_valid[4]),
    .in_payload  ({tone_line[4], tone_last[4], tone_data[4*32 +: 32]}),
    .in_ready    (tone_ready[4]),
    .out_valid   (channel_valid[4]),
    .out_payload (channel_payload[4*34 +: 34]),
    .out_ready   (channel_ready[4])
  );

  dtuq_skid_slice #(.WIDTH(34)) u_tone_south5 (
    .clk         (clk),
    .rst_n       (south_rst_n),
    .in_valid    (tone_valid[5]),
    .in_payload  ({tone_line[5], tone_last[5], tone_data[5*32 +: 32]}),
    .in_ready    (tone_ready[5]),
    .out_valid   (channel_valid[5]),
    .out_payload (channel_payload[5*34 +: 34]),
    .out_ready   (channel_ready[5])
  );

  dtuq_skid_slice #(.WIDTH(34)) u_tone_south6 (
    .clk         (clk),
    .rst_n       (south_rst_n),
    .in_valid    (tone_valid[6]),
    .in_payload  ({tone_line[6], tone_last[6], tone_data[6*32 +: 32]}),
    .in_ready    (tone_ready[6]),
    .out_valid   (channel_valid[6]),
    .out_payload (channel_payload[6*34 +: 34]),
    .out_ready   (channel_ready[6])
  );

  dtuq_skid_slice #(.WIDTH(34)) u_tone_south7 (
    .clk         (clk),
    .rst_n       (south_rst_n),
    .in_valid    (tone_valid[7]),
    .in_payload  ({tone_line[7], tone_last[7], tone_data[7*32 +: 32]}),
    .in_ready    (tone_ready[7]),
    .out_valid   (channel_valid[7]),
    .out_payload (channel_payload[7*34 +: 34]),
    .out_ready   (channel_ready[7])
  );

  dtuq_skid_slice #(.WIDTH(34)) u_tone_channel4 (
    .clk         (clk),
    .rst_n       (channel_rst_n),
    .in_valid    (channel_valid[4]),
    .in_payload  (channel_payload[4*34 +: 34]),
    .in_ready    (channel_ready[4]),
    .out_valid   (pair_tone_valid[4]),
    .out_payload (pair_tone_payload[4*34 +: 34]),
    .out_ready   (pair_tone_ready[4])
  );

  dtuq_skid_slice #(.WIDTH(34)) u_tone_channel5 (
    .clk         (clk),
    .rst_n       (channel_rst_n),
    .in_valid    (channel_valid[5]),
    .in_payload  (channel_payload[5*34 +: 34]),
    .in_ready    (channel_ready[5]),
    .out_valid   (pair_tone_valid[5]),
    .out_payload (pair_tone_payload[5*34 +: 34]),
    .out_ready   (pair_tone_ready[5])
  );

  dtuq_skid_slice #(.WIDTH(34)) u_tone_channel6 (
    .clk         (clk),
    .rst_n       (channel_rst_n),
    .in_valid    (channel_valid[6]),
    .in_payload  (channel_payload[6*34 +: 34]),
    .in_ready    (channel_ready[6]),
    .out_valid   (pair_tone_valid[6]),
    .out_payload (pair_tone_payload[6*34 +: 34]),
    .out_ready   (pair_tone_ready[6])
  );

  dtuq_skid_slice #(.WIDTH(34)) u_tone_channel7 (
    .clk         (clk),
    .rst_n       (channel_rst_n),
    .in_valid    (channel_valid[7]),
    .in_payload  (channel_payload[7*34 +: 34]),
    .in_ready    (channel_ready[7]),
    .out_valid   (pair_tone_valid[7]),
    .out_payload (pair_tone_payload[7*34 +: 34]),
    .out_ready   (pair_tone_ready[7])
  );

  // OLR port slice
  logic        olr_word_valid;
  logic [3:0]  olr_word_line;
  logic [8:0]  olr_word_addr;
  logic [31:0] olr_word_data;
  logic        olr_word_ready;

  dtuq_olr_slice u_olr_slice (
    .clk        (clk),
    .rst_n      (west_rst_n),
    .olr_valid  (olr_valid),
    .olr_line   (olr_line),
    .olr_addr   (olr_addr),
    .olr_data   (olr_data),
    .olr_ready  (olr_ready),
    .word_valid (olr_word_valid),
    .word_line  (olr_word_line),
    .word_addr  (olr_word_addr),
    .word_data  (olr_word_data),
    .word_ready (olr_word_ready)
  );

  // Request arbiter
  logic [7:0] credit_count;

  dtuq_req_arbiter u_arbiter (
    .clk           (clk),
    .rst_n         (north_rst_n),
    .scan_en       (scan_en),
    .pair_pending  (pair_req_pending),
    .pair_words    (pair_req_words),
    .pair_valid    (pair_req_valid),
    .pair_sop      (pair_req_sop),
    .pair_eop      (pair_req_eop),
    .pair_line     (pair_req_line),
    .pair_data     (pair_req_data),
    .pair_grant    (pair_req_grant),
    .rs_req_valid  (rs_req_valid),
    .rs_req_sop    (rs_req_sop),
    .rs_req_eop    (rs_req_eop),
    .rs_req_line   (rs_req_line),
    .rs_req_data   (rs_req_data),
    .rs_req_credit (rs_req_credit),
    .credit_count  (credit_count)
  );

  // Return router
  dtuq_ret_router u_router (
    .clk           (clk),
    .rst_n         (router_rst_n),
    .scan_en       (scan_en),
    .rs_ret_valid  (rs_ret_valid),
    .rs_ret_sop    (rs_ret_sop),
    .rs_ret_eop    (rs_ret_eop),
    .rs_ret_line   (rs_ret_line),
    .rs_ret_seq    (rs_ret_seq),
    .rs_ret_pass   (rs_ret_pass),
    .rs_ret_data   (rs_ret_data),
    .rs_ret_credit (rs_ret_credit),
    .pair_valid    (pair_ret_valid),
    .pair_sop      (pair_ret_sop),
    .pair_eop      (pair_ret_eop),
    .pair_line     (pair_ret_line),
    .pair_seq      (pair_ret_seq),
    .pair_pass     (pair_ret_pass),
    .pair_data     (pair_ret_data),
    .pair_credit   (pair_ret_credit)
  );

  // Output merge
  dtuq_out_merge u_merge (
    .clk           (clk),
    .rst_n         (north_rst_n),
    .scan_en       (scan_en),
    .pair_request  (pair_out_request),
    .pair_words    (pair_out_words),
    .pair_grant    (pair_out_grant),
    .pair_valid    (pair_out_valid),
    .pair_sop      (pair_out_sop),
    .pair_eop      (pair_out_eop),
    .pair_line     (pair_out_line),
    .pair_seq      (pair_out_seq),
    .pair_data     (pair_out_data),
    .dtu_out_valid (dtu_out_valid),
    .dtu_out_sop   (dtu_out_sop),
    .dtu_out_eop   (dtu_out_eop),
    .dtu_out_line  (dtu_out_line),
    .dtu_out_seq   (dtu_out_seq),
    .dtu_out_data  (dtu_out_data)
  );

  // Register access
  logic        arm_valid;
  logic [3:0]  arm_line;
  logic [15:0] arm_count;
  logic        request_valid;
  logic [2:0]  request_partition;
  logic        request_write;
  logic [5:0]  request_addr;
  logic [31:0] request_wdata;
  logic        request_toggle;
  logic        access_write;
  logic [11:2] access_address;
  logic [31:0] access_wdata;
  logic        done_toggle;
  logic [31:0] done_rdata;
  logic        done_error;
  logic        register_access;
  logic        register_write;
  logic [7:2]  register_address;
  logic [31:0] register_wdata;
  logic [31:0] register_rdata;
  logic        status_issue;
  logic [2:0]  status_partition;
  logic        status_write;
  logic [5:0]  status_address;
  logic [31:0] status_wdata;
  logic        status_busy;
  logic        status_answer;
  logic [31:0] status_rdata;

  dtuq_apb_slave u_apb_slave (
    .apb_clk        (apb_clk),
    .rst_n          (apb_rst_n),
    .apb_psel       (apb_psel),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .request_toggle (request_toggle),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .done_toggle    (done_toggle),
    .done_rdata     (done_rdata),
    .done_error     (done_error)
  );

  dtuq_apb_core u_apb_core (
    .clk              (clk),
    .handshake_rst_n  (handshake_rst_n),
    .core_running     (core_rst_n),
    .core_rst_n       (control_rst_n),
    .request_toggle   (request_toggle),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_wdata     (access_wdata),
    .done_toggle      (done_toggle),
    .done_rdata       (done_rdata),
    .done_error       (done_error),
    .register_access  (register_access),
    .register_write   (register_write),
    .register_address (register_address),
    .register_wdata   (register_wdata),
    .register_rdata   (register_rdata),
    .status_issue     (status_issue),
    .status_partition (status_partition),
    .status_write     (status_write),
    .status_address   (status_address),
    .status_wdata     (status_wdata),
    .status_busy      (status_busy),
    .status_answer    (status_answer),
    .status_rdata     (status_rdata)
  );

  dtuq_top_regs #(.PAGES_PER_LINE(PAGES_PER_LINE)) u_top_regs (
    .clk          (clk),
    .rst_n        (control_rst_n),
    .access       (register_access),
    .write        (register_write),
    .address      (register_address),
    .wdata        (register_wdata),
    .rdata        (register_rdata),
    .credit_count (credit_count),
    .sw_valid     (arm_valid),
    .sw_line      (arm_line),
    .sw_count     (arm_count)
  );

  dtuq_status_fanout u_status_fanout (
    .clk            (clk),
    .rst_n          (control_rst_n),
    .issue          (status_issue),
    .partition      (status_partition),
    .write          (status_write),
    .address        (status_address),
    .wdata          (status_wdata),
    .busy           (status_busy),
    .answer         (status_answer),
    .answer_rdata   (status_rdata),
    .stat_valid     (request_valid),
    .stat_partition (request_partition),
    .stat_write     (request_write),
    .stat_addr      (request_addr),
    .stat_wdata     (request_wdata),
    .chain_answer   (column_answer[0]),
    .chain_rdata    (column_rdata[0])
  );

  // Control stages
  dtuq_control_column u_control0 (
    .clk                 (clk),
    .rst_n               (column_rst_n[0]),
    .west_stat_valid     (request_valid),
    .west_stat_partition (request_partition),
    .west_stat_write     (request_write),
    .west_stat_addr      (request_addr),
    .west_stat_wdata     (request_wdata),
    .stat_valid          (column_stat_valid[0]),
    .stat_partition      (column_stat_partition[0]),
    .stat_write          (column_stat_write[0]),
    .stat_addr           (column_stat_addr[0]),
    .stat_wdata          (column_stat_wdata[0]),
    .south_stat_rvalid   (pair_stat_rvalid[0]),
    .south_stat_rdata    (pair_stat_rdata[0*32 +: 32]),
    .north_stat_rvalid   (pair_stat_rvalid[4]),
    .north_stat_rdata    (pair_stat_rdata[4*32 +: 32]),
    .east_answer         (column_answer[1]),
    .east_rdata          (column_rdata[1]),
    .answer              (column_answer[0]),
    .answer_rdata        (column_rdata[0]),
    .west_sw_valid       (arm_valid),
    .west_sw_line        (arm_line),
    .west_sw_count       (arm_count),
    .sw_valid            (column_sw_valid[0]),
    .sw_line             (column_sw_line[0]),
    .sw_count            (column_sw_count[0]),
    .west_olr_valid      (olr_word_valid),
    .west_olr_line       (olr_word_line),
    .west_olr_addr       (olr_word_addr),
    .west_olr_data       (olr_word_data),
    .west_olr_ready      (column_olr_accept[0]),
    .olr_valid           (column_olr_valid[0]),
    .olr_line            (column_olr_line[0]),
    .olr_addr            (column_olr_addr[0]),
    .olr_data            (column_olr_data[0]),
    .olr_ready           (column_olr_ready[0])
  );

  dtuq_control_column u_control1 (
    .clk                 (clk),
    .rst_n               (column_rst_n[1]),
    .west_stat_valid     (column_stat_valid[0]),
    .west_stat_partition (column_stat_partition[0]),
    .west_stat_write     (column_stat_write[0]),
    .west_stat_addr      (column_stat_addr[0]),
    .west_stat_wdata     (column_stat_wdata[0]),
    .stat_valid          (column_stat_valid[1]),
    .stat_partition      (column_stat_partition[1]),
    .stat_write          (column_stat_write[1]),
    .stat_addr           (column_stat_addr[1]),
    .stat_wdata          (column_stat_wdata[1]),
    .south_stat_rvalid   (pair_stat_rvalid[1]),
    .south_stat_rdata    (pair_stat_rdata[1*32 +: 32]),
    .north_stat_rvalid   (pair_stat_rvalid[5]),
    .north_stat_rdata    (pair_stat_rdata[5*32 +: 32]),
    .east_answer         (column_answer[2]),
    .east_rdata          (column_rdata[2]),
    .answer              (column_answer[1]),
    .answer_rdata        (column_rdata[1]),
    .west_sw_valid       (column_sw_valid[0]),
    .west_sw_line        (column_sw_line[0]),
    .west_sw_count       (column_sw_count[0]),
    .sw_valid            (column_sw_valid[1]),
    .sw_line             (column_sw_line[1]),
    .sw_count            (column_sw_count[1]),
    .west_olr_valid      (olr_east_valid[0]),
    .west_olr_line       (column_olr_line[0]),
    .west_olr_addr       (column_olr_addr[0]),
    .west_olr_data       (column_olr_data[0]),
    .west_olr_ready      (column_olr_accept[1]),
    .olr_valid           (column_olr_valid[1]),
    .olr_line            (column_olr_line[1]),
    .olr_addr            (column_olr_addr[1]),
    .olr_data            (column_olr_data[1]),
    .olr_ready           (column_olr_ready[1])
  );

  dtuq_control_column u_control2 (
    .clk                 (clk),
    .rst_n               (column_rst_n[2]),
    .west_stat_valid     (column_stat_valid[1]),
    .west_stat_partition (column_stat_partition[1]),
    .west_stat_write     (column_stat_write[1]),
    .west_stat_addr      (column_stat_addr[1]),
    .west_stat_wdata     (column_stat_wdata[1]),
    .stat_valid          (column_stat_valid[2]),
    .stat_partition      (column_stat_partition[2]),
    .stat_write          (column_stat_write[2]),
    .stat_addr           (column_stat_addr[2]),
    .stat_wdata          (column_stat_wdata[2]),
    .south_stat_rvalid   (pair_stat_rvalid[2]),
    .south_stat_rdata    (pair_stat_rdata[2*32 +: 32]),
    .north_stat_rvalid   (pair_stat_rvalid[6]),
    .north_stat_rdata    (pair_stat_rdata[6*32 +: 32]),
    .east_answer         (column_answer[3]),
    .east_rdata          (column_rdata[3]),
    .answer              (column_answer[2]),
    .answer_rdata        (column_rdata[2]),
    .west_sw_valid       (column_sw_valid[1]),
    .west_sw_line        (column_sw_line[1]),
    .west_sw_count       (column_sw_count[1]),
    .sw_valid            (column_sw_valid[2]),
    .sw_line             (column_sw_line[2]),
    .sw_count            (column_sw_count[2]),
    .west_olr_valid      (olr_east_valid[1]),
    .west_olr_line       (column_olr_line[1]),
    .west_olr_addr       (column_olr_addr[1]),
    .west_olr_data       (column_olr_data[1]),
    .west_olr_ready      (column_olr_accept[2]),
    .olr_valid           (column_olr_valid[2]),
    .olr_line            (column_olr_line[2]),
    .olr_addr            (column_olr_addr[2]),
    .olr_data            (column_olr_data[2]),
    .olr_ready           (column_olr_ready[2])
  );

  dtuq_control_column u_control3 (
    .clk                 (clk),
    .rst_n               (column_rst_n[3]),
    .west_stat_valid     (column_stat_valid[2]),
    .west_stat_partition (column_stat_partition[2]),
    .west_stat_write     (column_stat_write[2]),
    .west_stat_addr      (column_stat_addr[2]),
    .west_stat_wdata     (column_stat_wdata[2]),
    .stat_valid          (column_stat_valid[3]),
    .stat_partition      (column_stat_partition[3]),
    .stat_write          (column_stat_write[3]),
    .stat_addr           (column_stat_addr[3]),
    .stat_wdata          (column_stat_wdata[3]),
    .south_stat_rvalid   (pair_stat_rvalid[3]),
    .south_stat_rdata    (pair_stat_rdata[3*32 +: 32]),
    .north_stat_rvalid   (pair_stat_rvalid[7]),
    .north_stat_rdata    (pair_stat_rdata[7*32 +: 32]),
    .east_answer         (1'b0),
    .east_rdata          (32'd0),
    .answer              (column_answer[3]),
    .answer_rdata        (column_rdata[3]),
    .west_sw_valid       (column_sw_valid[2]),
    .west_sw_line        (column_sw_line[2]),
    .west_sw_count       (column_sw_count[2]),
    .sw_valid            (column_sw_valid[3]),
    .sw_line             (column_sw_line[3]),
    .sw_count            (column_sw_count[3]),
    .west_olr_valid      (olr_east_valid[2]),
    .west_olr_line       (column_olr_line[2]),
    .west_olr_addr       (column_olr_addr[2]),
    .west_olr_data       (column_olr_data[2]),
    .west_olr_ready      (column_olr_accept[3]),
    .olr_valid           (column_olr_valid[3]),
    .olr_line            (column_olr_line[3]),
    .olr_addr            (column_olr_addr[3]),
    .olr_data            (column_olr_data[3]),
    .olr_ready           (column_olr_ready[3])
  );

  assign olr_word_ready = column_olr_accept[0];

  // Partition p is in column p % 4, in the south row for p < 4
  for (genvar column = 0; column < 4; column++) begin : g_column
    assign pair_stat_valid[column]     = column_stat_valid[column] & (column_stat_partition[column] == 3'(column));
    assign pair_stat_valid[column + 4] = column_stat_valid[column] & (column_stat_partition[column] == 3'(column + 4));
    assign pair_sw_valid[column]       = column_sw_valid[column] & (column_sw_line[column][3:1] == 3'(column));
    assign pair_sw_valid[column + 4]   = column_sw_valid[column] & (column_sw_line[column][3:1] == 3'(column + 4));
    assign olr_for_south[column]       = column_olr_line[column][3:1] == 3'(column);
    assign olr_for_north[column]       = column_olr_line[column][3:1] == 3'(column + 4);
    assign pair_olr_valid[column]      = column_olr_valid[column] & olr_for_south[column];
    assign pair_olr_valid[column + 4]  = column_olr_valid[column] & olr_for_north[column];
  end

  // A word for a column further east goes on to the next stage
  for (genvar column = 0; column < 3; column++) begin : g_olr_east
    assign olr_east_valid[column]   = column_olr_valid[column] & !olr_for_south[column] & !olr_for_north[column];
    assign column_olr_ready[column] = (olr_for_south[column] & pair_olr_ready[column])
                                    | (olr_for_north[column] & pair_olr_ready[column + 4])
                                    | (!olr_for_south[column] & !olr_for_north[column] & column_olr_accept[column + 1]);
  end

  assign column_olr_ready[3] = (olr_for_south[3] & pair_olr_ready[3]) | (olr_for_north[3] & pair_olr_ready[7]);

  // Partitions

  dtuq_pair u_pair0 (
    .clk         (clk),
    .rst_n       (pair_rst_n[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[0*8 +: 8]),
    .scan_out    (pair_scan_out[0*8 +: 8]),
    .tone_valid  (pair_tone_valid[0]),
    .tone_line   (pair_tone_payload[0*34 + 33]),
    .tone_last   (pair_tone_payload[0*34 + 32]),
    .tone_data   (pair_tone_payload[0*34 +: 32]),
    .tone_ready  (pair_tone_ready[0]),
    .req_grant   (pair_req_grant[0]),
    .req_pending (pair_req_pending[0]),
    .req_words   (pair_req_words[0*7 +: 7]),
    .req_valid   (pair_req_valid[0]),
    .req_sop     (pair_req_sop[0]),
    .req_eop     (pair_req_eop[0]),
    .req_line    (pair_req_line[0]),
    .req_data    (pair_req_data[0*128 +: 128]),
    .ret_valid   (pair_ret_valid[0]),
    .ret_sop     (pair_ret_sop[0]),
    .ret_eop     (pair_ret_eop[0]),
    .ret_line    (pair_ret_line[0]),
    .ret_seq     (pair_ret_seq[0*8 +: 8]),
    .ret_pass    (pair_ret_pass[0]),
    .ret_data    (pair_ret_data[0*128 +: 128]),
    .ret_credit  (pair_ret_credit[0*2 +: 2]),
    .out_grant   (pair_out_grant[0]),
    .out_request (pair_out_request[0]),
    .out_words   (pair_out_words[0*7 +: 7]),
    .out_valid   (pair_out_valid[0]),
    .out_sop     (pair_out_sop[0]),
    .out_eop     (pair_out_eop[0]),
    .out_line    (pair_out_line[0]),
    .out_seq     (pair_out_seq[0*8 +: 8]),
    .out_data    (pair_out_data[0*128 +: 128]),
    .olr_valid   (pair_olr_valid[0]),
    .olr_line    (column_olr_line[0][0]),
    .olr_addr    (column_olr_addr[0]),
    .olr_data    (column_olr_data[0]),
    .olr_ready   (pair_olr_ready[0]),
    .sw_valid    (pair_sw_valid[0]),
    .sw_line     (column_sw_line[0][0]),
    .sw_count    (column_sw_count[0]),
    .stat_valid  (pair_stat_valid[0]),
    .stat_write  (column_stat_write[0]),
    .stat_addr   (column_stat_addr[0]),
    .stat_wdata  (column_stat_wdata[0]),
    .stat_rvalid (pair_stat_rvalid[0]),
    .stat_rdata  (pair_stat_rdata[0*32 +: 32])
  );

  dtuq_pair u_pair1 (
    .clk         (clk),
    .rst_n       (pair_rst_n[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[1*8 +: 8]),
    .scan_out    (pair_scan_out[1*8 +: 8]),
    .tone_valid  (pair_tone_valid[1]),
    .tone_line   (pair_tone_payload[1*34 + 33]),
    .tone_last   (pair_tone_payload[1*34 + 32]),
    .tone_data   (pair_tone_payload[1*34 +: 32]),
    .tone_ready  (pair_tone_ready[1]),
    .req_grant   (pair_req_grant[1]),
    .req_pending (pair_req_pending[1]),
    .req_words   (pair_req_words[1*7 +: 7]),
    .req_valid   (pair_req_valid[1]),
    .req_sop     (pair_req_sop[1]),
    .req_eop     (pair_req_eop[1]),
    .req_line    (pair_req_line[1]),
    .req_data    (pair_req_data[1*128 +: 128]),
    .ret_valid   (pair_ret_valid[1]),
    .ret_sop     (pair_ret_sop[1]),
    .ret_eop     (pair_ret_eop[1]),
    .ret_line    (pair_ret_line[1]),
    .ret_seq     (pair_ret_seq[1*8 +: 8]),
    .ret_pass    (pair_ret_pass[1]),
    .ret_data    (pair_ret_data[1*128 +: 128]),
    .ret_credit  (pair_ret_credit[1*2 +: 2]),
    .out_grant   (pair_out_grant[1]),
    .out_request (pair_out_request[1]),
    .out_words   (pair_out_words[1*7 +: 7]),
    .out_valid   (pair_out_valid[1]),
    .out_sop     (pair_out_sop[1]),
    .out_eop     (pair_out_eop[1]),
    .out_line    (pair_out_line[1]),
    .out_seq     (pair_out_seq[1*8 +: 8]),
    .out_data    (pair_out_data[1*128 +: 128]),
    .olr_valid   (pair_olr_valid[1]),
    .olr_line    (column_olr_line[1][0]),
    .olr_addr    (column_olr_addr[1]),
    .olr_data    (column_olr_data[1]),
    .olr_ready   (pair_olr_ready[1]),
    .sw_valid    (pair_sw_valid[1]),
    .sw_line     (column_sw_line[1][0]),
    .sw_count    (column_sw_count[1]),
    .stat_valid  (pair_stat_valid[1]),
    .stat_write  (column_stat_write[1]),
    .stat_addr   (column_stat_addr[1]),
    .stat_wdata  (column_stat_wdata[1]),
    .stat_rvalid (pair_stat_rvalid[1]),
    .stat_rdata  (pair_stat_rdata[1*32 +: 32])
  );

  dtuq_pair u_pair2 (
    .clk         (clk),
    .rst_n       (pair_rst_n[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[2*8 +: 8]),
    .scan_out    (pair_scan_out[2*8 +: 8]),
    .tone_valid  (pair_tone_valid[2]),
    .tone_line   (pair_tone_payload[2*34 + 33]),
    .tone_last   (pair_tone_payload[2*34 + 32]),
    .tone_data   (pair_tone_payload[2*34 +: 32]),
    .tone_ready  (pair_tone_ready[2]),
    .req_grant   (pair_req_grant[2]),
    .req_pending (pair_req_pending[2]),
    .req_words   (pair_req_words[2*7 +: 7]),
    .req_valid   (pair_req_valid[2]),
    .req_sop     (pair_req_sop[2]),
    .req_eop     (pair_req_eop[2]),
    .req_line    (pair_req_line[2]),
    .req_data    (pair_req_data[2*128 +: 128]),
    .ret_valid   (pair_ret_valid[2]),
    .ret_sop     (pair_ret_sop[2]),
    .ret_eop     (pair_ret_eop[2]),
    .ret_line    (pair_ret_line[2]),
    .ret_seq     (pair_ret_seq[2*8 +: 8]),
    .ret_pass    (pair_ret_pass[2]),
    .ret_data    (pair_ret_data[2*128 +: 128]),
    .ret_credit  (pair_ret_credit[2*2 +: 2]),
    .out_grant   (pair_out_grant[2]),
    .out_request (pair_out_request[2]),
    .out_words   (pair_out_words[2*7 +: 7]),
    .out_valid   (pair_out_valid[2]),
    .out_sop     (pair_out_sop[2]),
    .out_eop     (pair_out_eop[2]),
    .out_line    (pair_out_line[2]),
    .out_seq     (pair_out_seq[2*8 +: 8]),
    .out_data    (pair_out_data[2*128 +: 128]),
    .olr_valid   (pair_olr_valid[2]),
    .olr_line    (column_olr_line[2][0]),
    .olr_addr    (column_olr_addr[2]),
    .olr_data    (column_olr_data[2]),
    .olr_ready   (pair_olr_ready[2]),
    .sw_valid    (pair_sw_valid[2]),
    .sw_line     (column_sw_line[2][0]),
    .sw_count    (column_sw_count[2]),
    .stat_valid  (pair_stat_valid[2]),
    .stat_write  (column_stat_write[2]),
    .stat_addr   (column_stat_addr[2]),
    .stat_wdata  (column_stat_wdata[2]),
    .stat_rvalid (pair_stat_rvalid[2]),
    .stat_rdata  (pair_stat_rdata[2*32 +: 32])
  );

  dtuq_pair u_pair3 (
    .clk         (clk),
    .rst_n       (pair_rst_n[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3*8 +: 8]),
    .scan_out    (pair_scan_out[3*8 +: 8]),
    .tone_valid  (pair_tone_valid[3]),
    .tone_line   (pair_tone_payload[3*34 + 33]),
    .tone_last   (pair_tone_payload[3*34 + 32]),
    .tone_data   (pair_tone_payload[3*34 +: 32]),
    .tone_ready  (pair_tone_ready[3]),
    .req_grant   (pair_req_grant[3]),
    .req_pending (pair_req_pending[3]),
    .req_words   (pair_req_words[3*7 +: 7]),
    .req_valid   (pair_req_valid[3]),
    .req_sop     (pair_req_sop[3]),
    .req_eop     (pair_req_eop[3]),
    .req_line    (pair_req_line[3]),
    .req_data    (pair_req_data[3*128 +: 128]),
    .ret_valid   (pair_ret_valid[3]),
    .ret_sop     (pair_ret_sop[3]),
    .ret_eop     (pair_ret_eop[3]),
    .ret_line    (pair_ret_line[3]),
    .ret_seq     (pair_ret_seq[3*8 +: 8]),
    .ret_pass    (pair_ret_pass[3]),
    .ret_data    (pair_ret_data[3*128 +: 128]),
    .ret_credit  (pair_ret_credit[3*2 +: 2]),
    .out_grant   (pair_out_grant[3]),
    .out_request (pair_out_request[3]),
    .out_words   (pair_out_words[3*7 +: 7]),
    .out_valid   (pair_out_valid[3]),
    .out_sop     (pair_out_sop[3]),
    .out_eop     (pair_out_eop[3]),
    .out_line    (pair_out_line[3]),
    .out_seq     (pair_out_seq[3*8 +: 8]),
    .out_data    (pair_out_data[3*128 +: 128]),
    .olr_valid   (pair_olr_valid[3]),
    .olr_line    (column_olr_line[3][0]),
    .olr_addr    (column_olr_addr[3]),
    .olr_data    (column_olr_data[3]),
    .olr_ready   (pair_olr_ready[3]),
    .sw_valid    (pair_sw_valid[3]),
    .sw_line     (column_sw_line[3][0]),
    .sw_count    (column_sw_count[3]),
    .stat_valid  (pair_stat_valid[3]),
    .stat_write  (column_stat_write[3]),
    .stat_addr   (column_stat_addr[3]),
    .stat_wdata  (column_stat_wdata[3]),
    .stat_rvalid (pair_stat_rvalid[3]),
    .stat_rdata  (pair_stat_rdata[3*32 +: 32])
  );

  dtuq_pair u_pair4 (
    .clk         (clk),
    .rst_n       (pair_rst_n[4]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[4*8 +: 8]),
    .scan_out    (pair_scan_out[4*8 +: 8]),
    .tone_valid  (pair_tone_valid[4]),
    .tone_line   (pair_tone_payload[4*34 + 33]),
    .tone_last   (pair_tone_payload[4*34 + 32]),
    .tone_data   (pair_tone_payload[4*34 +: 32]),
    .tone_ready  (pair_tone_ready[4]),
    .req_grant   (pair_req_grant[4]),
    .req_pending (pair_req_pending[4]),
    .req_words   (pair_req_words[4*7 +: 7]),
    .req_valid   (pair_req_valid[4]),
    .req_sop     (pair_req_sop[4]),
    .req_eop     (pair_req_eop[4]),
    .req_line    (pair_req_line[4]),
    .req_data    (pair_req_data[4*128 +: 128]),
    .ret_valid   (pair_ret_valid[4]),
    .ret_sop     (pair_ret_sop[4]),
    .ret_eop     (pair_ret_eop[4]),
    .ret_line    (pair_ret_line[4]),
    .ret_seq     (pair_ret_seq[4*8 +: 8]),
    .ret_pass    (pair_ret_pass[4]),
    .ret_data    (pair_ret_data[4*128 +: 128]),
    .ret_credit  (pair_ret_credit[4*2 +: 2]),
    .out_grant   (pair_out_grant[4]),
    .out_request (pair_out_request[4]),
    .out_words   (pair_out_words[4*7 +: 7]),
    .out_valid   (pair_out_valid[4]),
    .out_sop     (pair_out_sop[4]),
    .out_eop     (pair_out_eop[4]),
    .out_line    (pair_out_line[4]),
    .out_seq     (pair_out_seq[4*8 +: 8]),
    .out_data    (pair_out_data[4*128 +: 128]),
    .olr_valid   (pair_olr_valid[4]),
    .olr_line    (column_olr_line[0][0]),
    .olr_addr    (column_olr_addr[0]),
    .olr_data    (column_olr_data[0]),
    .olr_ready   (pair_olr_ready[4]),
    .sw_valid    (pair_sw_valid[4]),
    .sw_line     (column_sw_line[0][0]),
    .sw_count    (column_sw_count[0]),
    .stat_valid  (pair_stat_valid[4]),
    .stat_write  (column_stat_write[0]),
    .stat_addr   (column_stat_addr[0]),
    .stat_wdata  (column_stat_wdata[0]),
    .stat_rvalid (pair_stat_rvalid[4]),
    .stat_rdata  (pair_stat_rdata[4*32 +: 32])
  );

  dtuq_pair u_pair5 (
    .clk         (clk),
    .rst_n       (pair_rst_n[5]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[5*8 +: 8]),
    .scan_out    (pair_scan_out[5*8 +: 8]),
    .tone_valid  (pair_tone_valid[5]),
    .tone_line   (pair_tone_payload[5*34 + 33]),
    .tone_last   (pair_tone_payload[5*34 + 32]),
    .tone_data   (pair_tone_payload[5*34 +: 32]),
    .tone_ready  (pair_tone_ready[5]),
    .req_grant   (pair_req_grant[5]),
    .req_pending (pair_req_pending[5]),
    .req_words   (pair_req_words[5*7 +: 7]),
    .req_valid   (pair_req_valid[5]),
    .req_sop     (pair_req_sop[5]),
    .req_eop     (pair_req_eop[5]),
    .req_line    (pair_req_line[5]),
    .req_data    (pair_req_data[5*128 +: 128]),
    .ret_valid   (pair_ret_valid[5]),
    .ret_sop     (pair_ret_sop[5]),
    .ret_eop     (pair_ret_eop[5]),
    .ret_line    (pair_ret_line[5]),
    .ret_seq     (pair_ret_seq[5*8 +: 8]),
    .ret_pass    (pair_ret_pass[5]),
    .ret_data    (pair_ret_data[5*128 +: 128]),
    .ret_credit  (pair_ret_credit[5*2 +: 2]),
    .out_grant   (pair_out_grant[5]),
    .out_request (pair_out_request[5]),
    .out_words   (pair_out_words[5*7 +: 7]),
    .out_valid   (pair_out_valid[5]),
    .out_sop     (pair_out_sop[5]),
    .out_eop     (pair_out_eop[5]),
    .out_line    (pair_out_line[5]),
    .out_seq     (pair_out_seq[5*8 +: 8]),
    .out_data    (pair_out_data[5*128 +: 128]),
    .olr_valid   (pair_olr_valid[5]),
    .olr_line    (column_olr_line[1][0]),
    .olr_addr    (column_olr_addr[1]),
    .olr_data    (column_olr_data[1]),
    .olr_ready   (pair_olr_ready[5]),
    .sw_valid    (pair_sw_valid[5]),
    .sw_line     (column_sw_line[1][0]),
    .sw_count    (column_sw_count[1]),
    .stat_valid  (pair_stat_valid[5]),
    .stat_write  (column_stat_write[1]),
    .stat_addr   (column_stat_addr[1]),
    .stat_wdata  (column_stat_wdata[1]),
    .stat_rvalid (pair_stat_rvalid[5]),
    .stat_rdata  (pair_stat_rdata[5*32 +: 32])
  );

  dtuq_pair u_pair6 (
    .clk         (clk),
    .rst_n       (pair_rst_n[6]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[6*8 +: 8]),
    .scan_out    (pair_scan_out[6*8 +: 8]),
    .tone_valid  (pair_tone_valid[6]),
    .tone_line   (pair_tone_payload[6*34 + 33]),
    .tone_last   (pair_tone_payload[6*34 + 32]),
    .tone_data   (pair_tone_payload[6*34 +: 32]),
    .tone_ready  (pair_tone_ready[6]),
    .req_grant   (pair_req_grant[6]),
    .req_pending (pair_req_pending[6]),
    .req_words   (pair_req_words[6*7 +: 7]),
    .req_valid   (pair_req_valid[6]),
    .req_sop     (pair_req_sop[6]),
    .req_eop     (pair_req_eop[6]),
    .req_line    (pair_req_line[6]),
    .req_data    (pair_req_data[6*128 +: 128]),
    .ret_valid   (pair_ret_valid[6]),
    .ret_sop     (pair_ret_sop[6]),
    .ret_eop     (pair_ret_eop[6]),
    .ret_line    (pair_ret_line[6]),
    .ret_seq     (pair_ret_seq[6*8 +: 8]),
    .ret_pass    (pair_ret_pass[6]),
    .ret_data    (pair_ret_data[6*128 +: 128]),
    .ret_credit  (pair_ret_credit[6*2 +: 2]),
    .out_grant   (pair_out_grant[6]),
    .out_request (pair_out_request[6]),
    .out_words   (pair_out_words[6*7 +: 7]),
    .out_valid   (pair_out_valid[6]),
    .out_sop     (pair_out_sop[6]),
    .out_eop     (pair_out_eop[6]),
    .out_line    (pair_out_line[6]),
    .out_seq     (pair_out_seq[6*8 +: 8]),
    .out_data    (pair_out_data[6*128 +: 128]),
    .olr_valid   (pair_olr_valid[6]),
    .olr_line    (column_olr_line[2][0]),
    .olr_addr    (column_olr_addr[2]),
    .olr_data    (column_olr_data[2]),
    .olr_ready   (pair_olr_ready[6]),
    .sw_valid    (pair_sw_valid[6]),
    .sw_line     (column_sw_line[2][0]),
    .sw_count    (column_sw_count[2]),
    .stat_valid  (pair_stat_valid[6]),
    .stat_write  (column_stat_write[2]),
    .stat_addr   (column_stat_addr[2]),
    .stat_wdata  (column_stat_wdata[2]),
    .stat_rvalid (pair_stat_rvalid[6]),
    .stat_rdata  (pair_stat_rdata[6*32 +: 32])
  );

  dtuq_pair u_pair7 (
    .clk         (clk),
    .rst_n       (pair_rst_n[7]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7*8 +: 8]),
    .scan_out    (pair_scan_out[7*8 +: 8]),
    .tone_valid  (pair_tone_valid[7]),
    .tone_line   (pair_tone_payload[7*34 + 33]),
    .tone_last   (pair_tone_payload[7*34 + 32]),
    .tone_data   (pair_tone_payload[7*34 +: 32]),
    .tone_ready  (pair_tone_ready[7]),
    .req_grant   (pair_req_grant[7]),
    .req_pending (pair_req_pending[7]),
    .req_words   (pair_req_words[7*7 +: 7]),
    .req_valid   (pair_req_valid[7]),
    .req_sop     (pair_req_sop[7]),
    .req_eop     (pair_req_eop[7]),
    .req_line    (pair_req_line[7]),
    .req_data    (pair_req_data[7*128 +: 128]),
    .ret_valid   (pair_ret_valid[7]),
    .ret_sop     (pair_ret_sop[7]),
    .ret_eop     (pair_ret_eop[7]),
    .ret_line    (pair_ret_line[7]),
    .ret_seq     (pair_ret_seq[7*8 +: 8]),
    .ret_pass    (pair_ret_pass[7]),
    .ret_data    (pair_ret_data[7*128 +: 128]),
    .ret_credit  (pair_ret_credit[7*2 +: 2]),
    .out_grant   (pair_out_grant[7]),
    .out_request (pair_out_request[7]),
    .out_words   (pair_out_words[7*7 +: 7]),
    .out_valid   (pair_out_valid[7]),
    .out_sop     (pair_out_sop[7]),
    .out_eop     (pair_out_eop[7]),
    .out_line    (pair_out_line[7]),
    .out_seq     (pair_out_seq[7*8 +: 8]),
    .out_data    (pair_out_data[7*128 +: 128]),
    .olr_valid   (pair_olr_valid[7]),
    .olr_line    (column_olr_line[3][0]),
    .olr_addr    (column_olr_addr[3]),
    .olr_data    (column_olr_data[3]),
    .olr_ready   (pair_olr_ready[7]),
    .sw_valid    (pair_sw_valid[7]),
    .sw_line     (column_sw_line[3][0]),
    .sw_count    (column_sw_count[3]),
    .stat_valid  (pair_stat_valid[7]),
    .stat_write  (column_stat_write[3]),
    .stat_addr   (column_stat_addr[3]),
    .stat_wdata  (column_stat_wdata[3]),
    .stat_rvalid (pair_stat_rvalid[7]),
    .stat_rdata  (pair_stat_rdata[7*32 +: 32])
  );

  // Scan chains 64 to 67 are stitched through the top logic by the flow
  assign scan_out = {4'd0, pair_scan_out};

endmodule
