// Table store: both lines' bit-loading tables, their OLR updates and switches.
// Each line's SRAM holds the two halves; the packer's row reads always win it,
// and OLR words are gathered per line into whole rows that are written in a
// free cycle. Staged completeness, the capacity sum and the above-12 flag are
// tracked as words are taken. The switch is decided when row 0 of a symbol is
// read, and again when an arm comes after that read.
module dtuq_table_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         olr_valid,
  input  logic         olr_line,
  input  logic [8:0]   olr_addr,
  input  logic [31:0]  olr_data,
  output logic         olr_ready,

  input  logic         sw_valid,
  input  logic         sw_line,
  input  logic [15:0]  sw_count,

  input  logic [1:0]   fetch_request,
  input  logic [6:0]   fetch_row0,
  input  logic [6:0]   fetch_row1,
  output logic [1:0]   fetch_busy,
  output logic [1:0]   arm_check,
  output logic [1:0]   row_load,
  output logic [127:0] row_data0,
  output logic [127:0] row_data1,
  output logic [1:0]   switch_pending,
  input  logic [1:0]   symbol_start,
  input  logic [1:0]   line_bursting,

  input  logic [1:0]   clear_switch_error,
  output logic [1:0]   tbl_active_half,
  output logic [1:0]   tbl_valid,
  output logic [1:0]   tbl_armed,
  output logic [1:0]   tbl_staged_complete,
  output logic [1:0]   tbl_switch_error,
  output logic [15:0]  tbl_armed_count0,
  output logic [15:0]  tbl_armed_count1,
  output logic [15:0]  tbl_active_capacity0,
  output logic [15:0]  tbl_active_capacity1,
  output logic [15:0]  tbl_staged_capacity0,
  output logic [15:0]  tbl_staged_capacity1,
  output logic [1:0]   tbl_staged_bad,
  output logic [1:0]   ev_update_discarded,
  output logic [1:0]   ev_switch_error
);

  // OLR input queue
  // A word that completes a row waits here while the packer reads that SRAM.
  // With two entries and a registered olr_ready, the port loses no cycle
  // beyond that wait.
  logic [1:0]  olr_fill;
  logic [1:0]  olr_kept;
  logic        olr_push;
  logic        olr_pop;
  logic        head_line;
  logic [8:0]  head_addr;
  logic [31:0] head_data;
  logic        tail_line;
  logic [8:0]  tail_addr;
  logic [31:0] tail_data;

  assign olr_push = olr_valid && olr_ready;
  assign olr_kept = olr_fill - {1'b0, olr_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      olr_fill  <= 2'd0;
      olr_ready <= 1'b0;
    end else begin
      olr_fill  <= olr_kept + {1'b0, olr_push};
      olr_ready <= (olr_kept == 2'd0) || (olr_kept == 2'd1 && !olr_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (olr_pop && olr_fill == 2'd2) begin
      head_line <= tail_line;
      head_addr <= tail_addr;
      head_data <= tail_data;
    end else if (olr_push && olr_kept == 2'd0) begin
      head_line <= olr_line;
      head_addr <= olr_addr;
      head_data <= olr_data;
    end
    if (olr_push && olr_kept == 2'd1) begin
      tail_line <= olr_line;
      tail_addr <= olr_addr;
      tail_data <= olr_data;
    end
  end

  // Arm check
  // An arm is checked only after the OLR words that arrived before it or in
  // its cycle have been taken, so that it sees the staged table as the port
  // delivered it. Later words of that line are then discarded.
  logic        arm_pending;
  logic        arm_fresh;
  logic        arm_line;
  logic [15:0] arm_value;
  logic [1:0]  arm_wait;
  logic [1:0]  arm_older;
  logic        arm_evaluate;

  assign arm_older    = arm_fresh ? olr_fill : arm_wait;
  assign arm_evaluate = arm_pending && arm_older == 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arm_pending <= 1'b0;
    end else if (sw_valid) begin
      arm_pending <= 1'b1;
    end else if (arm_evaluate) begin
      arm_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (sw_valid) begin
      arm_fresh <= 1'b1;
      arm_line  <= sw_line;
      arm_value <= sw_count;
    end else begin
      arm_fresh <= 1'b0;
      arm_wait  <= arm_older - {1'b0, olr_pop};
    end
  end

  // Per-line table state
  logic [1:0]       active_half;
  logic [1:0]       armed;
  logic [1:0][15:0] arm_count;
  logic [1:0]       arm_ok;
  logic [1:0]       arm_take;
  logic [1:0]       arm_refuse;
  logic [1:0]       ordered;
  logic [1:0]       complete;
  logic [1:0]       bad;
  logic [1:0][8:0]  expect_addr;
  logic [1:0][15:0] staged_sum;
  logic [1:0][15:0] active_capacity;
  logic [1:0][15:0] coming;
  logic [1:0]       switching;

  // Row fetch state
  logic [1:0]       want;
  logic [1:0]       want_decide;
  logic [1:0][6:0]  want_row;
  logic [1:0]       issued;
  logic [1:0]       row0_decided;
  logic [1:0]       redecide;
  logic [1:0]       fetch_half;
  logic [1:0]       issue;
  logic [1:0]       decide_step;
  logic [1:0]       redecide_step;
  logic [1:0]       deciding;
  logic [1:0]       match;
  logic [1:0]       behind;
  logic [1:0]       new_half;
  logic [1:0][6:0]  request_row;

  assign request_row[0] = fetch_row0;
  assign request_row[1] = fetch_row1;

  // Switch decision
  // The arm count is compared with the coming symbol, the one whose row 0 is
  // read next; a difference of 32768 or more (mod 65536) is behind.
  always_comb begin
    for (int line = 0; line < 2; line++) begin
      logic [15:0] distance;
      distance            = arm_count[line] - coming[line];
      match[line]         = armed[line] && distance == 16'd0;
      behind[line]        = armed[line] && distance[15];
      new_half[line]      = match[line] ? !active_half[line] : active_half[line];
      issue[line]         = want[line] && !want_decide[line];
      decide_step[line]   = want[line] && want_decide[line];
      redecide_step[line] = redecide[line] && !line_bursting[line];
      deciding[line]      = decide_step[line] || redecide_step[line];
      switching[line]     = symbol_start[line] && switch_pending[line];
      arm_ok[line]        = complete[line] && !bad[line] && !switching[line];
      arm_take[line]      = arm_evaluate && arm_line == 1'(line) && arm_ok[line];
      arm_refuse[line]    = arm_evaluate && arm_line == 1'(line) && !arm_ok[line];
    end
  end

  assign fetch_busy = want | issued | redecide;
  assign arm_check  = {arm_evaluate && arm_line, arm_evaluate && !arm_line};
  assign row_load   = issued;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      want           <= 2'b11;
      want_decide    <= 2'b11;
      want_row       <= '0;
      issued         <= 2'b00;
      row0_decided   <= 2'b00;
      redecide       <= 2'b00;
      fetch_half     <= 2'b00;
      switch_pending <= 2'b00;
      active_half    <= 2'b00;
      tbl_valid      <= 2'b00;
      armed          <= 2'b00;
      coming         <= '0;
    end else begin
      issued <= issue;
      for (int line = 0; line < 2; line++) begin
        if (issue[line]) begin
          want[line] <= 1'b0;
        end

        // Decision at row 0
        if (deciding[line]) begin
          fetch_half[line]     <= new_half[line];
          switch_pending[line] <= match[line];
          row0_decided[line]   <= 1'b1;
          if (behind[line]) begin
            armed[line] <= 1'b0;
          end
        end
        if (decide_step[line]) begin
          want_decide[line] <= 1'b0;
        end
        if (redecide_step[line]) begin
          redecide[line] <= 1'b0;
          if (new_half[line] != fetch_half[line]) begin
            want[line]     <= 1'b1;
            want_row[line] <= 7'd0;
          end
        end

        // Packer request replaces any earlier one
        if (fetch_request[line]) begin
          want[line]        <= 1'b1;
          want_row[line]    <= request_row[line];
          want_decide[line] <= (request_row[line] == 7'd0);
        end

        // An arm taken after the row-0 decision, or in its cycle, is decided
        // again once the burst has ended. Row 0 is read again only if the
        // half changes.
        if (arm_take[line]) begin
          armed[line] <= 1'b1;
          if (row0_decided[line] || deciding[line]) begin
            redecide[line] <= 1'b1;
          end
        end

        // First beat of a symbol
        if (symbol_start[line]) begin
          coming[line]       <= coming[line] + 16'd1;
          row0_decided[line] <= 1'b0;
          redecide[line]     <= 1'b0;
        end
        if (switching[line]) begin
          active_half[line]    <= fetch_half[line];
          tbl_valid[line]      <= 1'b1;
          armed[line]          <= 1'b0;
          switch_pending[line] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arm_count       <= '0;
      active_capacity <= '0;
    end else begin
      for (int line = 0; line < 2; line++) begin
        if (arm_take[line]) begin
          arm_count[line] <= arm_value;
        end
        if (switching[line]) begin
          active_capacity[line] <= staged_sum[line];
        end
      end
    end
  end

  // OLR word handling
  logic       discard;
  logic       row_end;
  logic [1:0] row_write;
  logic       gather;

  assign discard = armed[head_line] || arm_take[head_line];
  assign row_end = (head_addr[1:0] == 2'd3);
  assign olr_pop = olr_fill != 2'd0 && !(row_end && issue[head_line]);
  assign gather  = olr_pop && !discard;

  always_comb begin
    for (int line = 0; line < 2; line++) begin
      row_write[line] = olr_fill != 2'd0 && head_line == 1'(line) && row_end && !discard && !issue[line];
    end
  end

  // Staged table tracking
  // A word's entries reach the staged sum one cycle after the word is taken.
  // That is early enough, because a switch follows its arm by several cycles.
  logic       word_bad;
  logic [6:0] word_sum;
  logic       sum_valid;
  logic       sum_line;
  logic       sum_restart;
  logic [6:0] sum_word;

  always_comb begin
    word_bad = 1'b0;
    word_sum = 7'd0;
    for (int entry = 0; entry < 8; entry++) begin
      word_bad = word_bad || (head_data[4 * entry +: 4] > 4'd12);
      word_sum = word_sum + {3'd0, head_data[4 * entry +: 4]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ordered             <= 2'b00;
      complete            <= 2'b00;
      bad                 <= 2'b00;
      expect_addr         <= '0;
      sum_valid           <= 1'b0;
      ev_update_discarded <= 2'b00;
    end else begin
      sum_valid <= gather;
      for (int line = 0; line < 2; line++) begin
        ev_update_discarded[line] <= olr_pop && discard && head_line == 1'(line);
        if (gather && head_line == 1'(line)) begin
          if (head_addr == 9'd0) begin
            ordered[line]     <= 1'b1;
            complete[line]    <= 1'b0;
            bad[line]         <= word_bad;
            expect_addr[line] <= 9'd1;
          end else begin
            bad[line] <= bad[line] || word_bad;
            if (ordered[line] && head_addr == expect_addr[line]) begin
              expect_addr[line] <= expect_addr[line] + 9'd1;
              complete[line]    <= (head_addr == 9'd511);
            end else begin
              ordered[line]  <= 1'b0;
              complete[line] <= 1'b0;
            end
          end
        end
        if (switching[line]) begin
          ordered[line]  <= 1'b0;
          complete[line] <= 1'b0;
          bad[line]      <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (gather) begin
      sum_line    <= head_line;
      sum_restart <= (head_addr == 9'd0);
      sum_word    <= word_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_sum <= '0;
    end else begin
      for (int line = 0; line < 2; line++) begin
        if (sum_valid && sum_line == 1'(line)) begin
          staged_sum[line] <= (sum_restart ? 16'd0 : staged_sum[line]) + {9'd0, sum_word};
        end
        if (switching[line]) begin
          staged_sum[line] <= 16'd0;
        end
      end
    end
  end

  // Switch errors
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_switch_error  <= 2'b00;
      tbl_switch_error <= 2'b00;
    end else begin
      for (int line = 0; line < 2; line++) begin
        ev_switch_error[line] <= arm_refuse[line] || (deciding[line] && behind[line]);
        if (arm_refuse[line] || (deciding[line] && behind[line])) begin
          tbl_switch_error[line] <= 1'b1;
        end else if (clear_switch_error[line]) begin
          tbl_switch_error[line] <= 1'b0;
        end
      end
    end
  end

  // Row gather and SRAMs
  logic [1:0][2:0]   slot_load;
  logic [1:0][95:0]  gathered;
  logic [1:0][7:0]   sram_addr;
  logic [1:0][127:0] sram_rdata;

  always_comb begin
    for (int line = 0; line < 2; line++) begin
      for (int slot = 0; slot < 3; slot++) begin
        slot_load[line][slot] = gather && head_line == 1'(line) && head_addr[1:0] == 2'(slot);
      end
      sram_addr[line] = issue[line] ? {fetch_half[line], want_row[line]} : {!active_half[line], head_addr[8:2]};
    end
  end

  for (genvar line = 0; line < 2; line++) begin : g_line
    for (genvar slot = 0; slot < 3; slot++) begin : g_slot
      logic        slot_clk;
      logic [31:0] word;

      dtuq_clock_gate u_gate (
        .clk       (clk),
        .enable    (slot_load[line][slot]),
        .scan_en   (scan_en),
        .gated_clk (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        word <= head_data;
      end

      assign gathered[line][32 * slot +: 32] = word;
    end
  end

  dtuq_sram u_ram0 (
    .clk   (clk),
    .ce    (issue[0] || row_write[0]),
    .we    (row_write[0]),
    .addr  (sram_addr[0]),
    .wdata ({head_data, gathered[0]}),
    .rdata (sram_rdata[0])
  );

  dtuq_sram u_ram1 (
    .clk   (clk),
    .ce    (issue[1] || row_write[1]),
    .we    (row_write[1]),
    .addr  (sram_addr[1]),
    .wdata ({head_data, gathered[1]}),
    .rdata (sram_rdata[1])
  );

  assign row_data0 = sram_rdata[0];
  assign row_data1 = sram_rdata[1];

  // Status
  assign tbl_active_half      = active_half;
  assign tbl_armed            = armed;
  assign tbl_staged_complete  = complete;
  assign tbl_staged_bad       = bad;
  assign tbl_armed_count0     = arm_count[0];
  assign tbl_armed_count1     = arm_count[1];
  assign tbl_active_capacity0 = active_capacity[0];
  assign tbl_active_capacity1 = active_capacity[1];
  assign tbl_staged_capacity0 = staged_sum[0];
  assign tbl_staged_capacity1 = staged_sum[1];

  // Invariants
  // Checked once rst_n has been high for eight edges. After a random start
  // rst_n is itself a register that can read high before the reset has acted.
  property after_reset(condition);
    @(posedge clk) rst_n && $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4)
      && $past(rst_n, 5) && $past(rst_n, 6) && $past(rst_n, 7) |-> condition;
  endproperty

  assert property (after_reset(!(sw_valid && arm_pending && !arm_evaluate)));
  for (genvar line = 0; line < 2; line++) begin : g_check
    // a symbol's rows all come from one half
    assert property (after_reset(!(issue[line] && want_row[line] != 7'd0 && fetch_half[line] != active_half[line])));
    assert property (after_reset(!(redecide[line] && want[line] && want_decide[line])));
    assert property (after_reset(!(fetch_request[line] && (redecide[line] || (want[line] && want_decide[line])))));
    assert property (after_reset(!(symbol_start[line] && redecide[line])));
  end

endmodule
