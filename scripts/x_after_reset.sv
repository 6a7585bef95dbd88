// Four-state reset benches of both levels, every input unknown but clocks, resets and test pins

// Counts unknown control outputs and names each one the first time it is seen.
`define X_CHECK(signal) \
  if ($isunknown(signal)) begin \
    unknown_bits += $countbits(signal, 1'bx, 1'bz); \
    if (!reported.exists(`"signal`")) $display("X %s unknown at %0.1f ns", `"signal`", $realtime); \
    reported[`"signal`"] = 1'b1; \
  end

module x_after_reset_dtuq;

  timeunit 1ns;
  timeprecision 1ps;

  // Samples start halfway into each reset and end after its latency, 4 cycles
  // for the core and 2 pclk cycles for the APB synchronizer. The APB reset ends
  // first, so its samples also cover the APB answering while the core is in
  // reset, and the run stops before unknown inputs reach the core's outputs.
  localparam int RESET_CYCLES = 128;
  localparam int CORE_AFTER_CYCLES = 4;
  localparam int APB_RESET_CYCLES = 8;
  localparam int APB_AFTER_CYCLES = 2;

  logic          clk = 1'b0;
  logic          pclk = 1'b0;
  logic          rst_n = 1'b0;
  logic          presetn = 1'b0;
  logic          scan_en = 1'b0;
  logic          test_mode = 1'b0;

  logic [7:0]    tone_valid = 'x;
  logic [7:0]    tone_line = 'x;
  logic [7:0]    tone_last = 'x;
  logic [255:0]  tone_data = 'x;
  logic [7:0]    tone_ready;

  logic          rs_req_valid;
  logic          rs_req_sop;
  logic          rs_req_eop;
  logic [3:0]    rs_req_line;
  logic [127:0]  rs_req_data;
  logic          rs_req_credit = 'x;

  logic          rs_ret_valid = 'x;
  logic          rs_ret_sop = 'x;
  logic          rs_ret_eop = 'x;
  logic [3:0]    rs_ret_line = 'x;
  logic [7:0]    rs_ret_seq = 'x;
  logic          rs_ret_pass = 'x;
  logic [127:0]  rs_ret_data = 'x;
  logic [15:0]   rs_ret_credit;

  logic          dtu_out_valid;
  logic          dtu_out_sop;
  logic          dtu_out_eop;
  logic [3:0]    dtu_out_line;
  logic [7:0]    dtu_out_seq;
  logic [127:0]  dtu_out_data;

  logic          olr_valid = 'x;
  logic [3:0]    olr_line = 'x;
  logic [8:0]    olr_addr = 'x;
  logic [31:0]   olr_data = 'x;
  logic          olr_ready;

  logic          apb_psel = 'x;
  logic          apb_penable = 'x;
  logic          apb_pwrite = 'x;
  logic [11:0]   apb_paddr = 'x;
  logic [31:0]   apb_pwdata = 'x;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;

  logic [67:0]   scan_in = 'x;
  logic [67:0]   scan_out;

  dtuq dut (.*);

  // clocks: 1 GHz core, 100 MHz APB with an unrelated phase
  always #0.5 clk = ~clk;
  initial begin
    #1.3;
    forever #5 pclk = ~pclk;
  end

  int unknown_bits = 0;
  int core_samples = 0;
  int apb_samples = 0;
  bit reported [string];

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
  end

  initial begin
    repeat (APB_RESET_CYCLES) @(posedge pclk);
    presetn <= 1'b1;
  end

  initial begin
    fork
      begin
        repeat (RESET_CYCLES / 2) @(posedge clk);
        repeat (RESET_CYCLES / 2 + CORE_AFTER_CYCLES) begin
          @(negedge clk);
          core_samples++;
          `X_CHECK(tone_ready)
          `X_CHECK(rs_req_valid)
          `X_CHECK(rs_req_sop)
          `X_CHECK(rs_req_eop)
          `X_CHECK(rs_ret_credit)
          `X_CHECK(dtu_out_valid)
          `X_CHECK(dtu_out_sop)
          `X_CHECK(dtu_out_eop)
          `X_CHECK(olr_ready)
        end
      end
      begin
        repeat (APB_RESET_CYCLES / 2) @(posedge pclk);
        repeat (APB_RESET_CYCLES / 2 + APB_AFTER_CYCLES) begin
          @(negedge pclk);
          apb_samples++;
          `X_CHECK(apb_pready)
          `X_CHECK(apb_pslverr)
        end
      end
    join
    $display("FIGURE x_core_samples %0d", core_samples);
    $display("FIGURE x_apb_samples %0d", apb_samples);
    $display("FIGURE x_unknown_control_bits %0d", unknown_bits);
    if (unknown_bits != 0)
      $error("control outputs unknown after reset");
    $display("X done");
    $finish;
  end

endmodule

module x_after_reset_dtuq_pair;

  timeunit 1ns;
  timeprecision 1ps;

  // The partition registers its reset input once and every port once, so an
  // unknown input can reach an output register on the third edge after rst_n
  // rises at the earliest. Samples end after the second.
  localparam int RESET_CYCLES = 20;
  localparam int AFTER_CYCLES = 3;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = 'x;
  logic [7:0]   scan_out;

  logic         tone_valid = 'x;
  logic         tone_line = 'x;
  logic         tone_last = 'x;
  logic [31:0]  tone_data = 'x;
  logic         tone_ready;

  logic         req_grant = 'x;
  logic         req_pending;
  logic [6:0]   req_words;
  logic         req_valid;
  logic         req_sop;
  logic         req_eop;
  logic         req_line;
  logic [127:0] req_data;

  logic         ret_valid = 'x;
  logic         ret_sop = 'x;
  logic         ret_eop = 'x;
  logic         ret_line = 'x;
  logic [7:0]   ret_seq = 'x;
  logic         ret_pass = 'x;
  logic [127:0] ret_data = 'x;
  logic [1:0]   ret_credit;

  logic         out_grant = 'x;
  logic         out_request;
  logic [6:0]   out_words;
  logic         out_valid;
  logic         out_sop;
  logic         out_eop;
  logic         out_line;
  logic [7:0]   out_seq;
  logic [127:0] out_data;

  logic         olr_valid = 'x;
  logic         olr_line = 'x;
  logic [8:0]   olr_addr = 'x;
  logic [31:0]  olr_data = 'x;
  logic         olr_ready;
  logic         sw_valid = 'x;
  logic         sw_line = 'x;
  logic [15:0]  sw_count = 'x;
  logic         stat_valid = 'x;
  logic         stat_write = 'x;
  logic [5:0]   stat_addr = 'x;
  logic [31:0]  stat_wdata = 'x;
  logic         stat_rvalid;
  logic [31:0]  stat_rdata;

  dtuq_pair dut (.*);

  always #0.5 clk = ~clk;

  int unknown_bits = 0;
  int core_samples = 0;
  bit reported [string];

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES / 2) @(posedge clk);
    repeat (RESET_CYCLES / 2 + AFTER_CYCLES) begin
      @(negedge clk);
      core_samples++;
      `X_CHECK(tone_ready)
      `X_CHECK(req_pending)
      `X_CHECK(req_valid)
      `X_CHECK(req_sop)
      `X_CHECK(req_eop)
      `X_CHECK(ret_credit)
      `X_CHECK(out_request)
      `X_CHECK(out_valid)
      `X_CHECK(out_sop)
      `X_CHECK(out_eop)
      `X_CHECK(olr_ready)
      `X_CHECK(stat_rvalid)
    end
    $display("FIGURE x_core_samples %0d", core_samples);
    $display("FIGURE x_unknown_control_bits %0d", unknown_bits);
    if (unknown_bits != 0)
      $error("control outputs unknown after reset");
    $display("X done");
    $finish;
  end

endmodule
