// Test programs of dtuq_tb, one task per run

  // Tables on every line and the first switch, made between bursts
  task automatic load_tables(int line_list [$], int bits);
    bit_table entries = new();
    foreach (line_list[i]) begin
      if (bits == 6)
        entries.average_six();
      else
        entries.constant(bits);
      download(line_list[i], entries);
    end
    wait_olr_idle(40000);
    foreach (line_list[i])
      arm(line_list[i], lines[line_list[i]].symbol_count);
    wait_cycles(20);
  endtask

  function automatic void workload_fates();
    decoder_auto = 1'b1;
    return_latency_min = 30;
    return_latency_max = 150;
    fate_percent_fail = 6;
    fate_percent_hold = 5;
    fate_percent_duplicate = 4;
    fate_percent_late = 3;
  endfunction

  // Switch on a line in mid-run, armed early in the burst before the symbol
  task automatic workload_switch(int line, int symbol);
    bit_table entries = new();
    entries.average_six();
    wait_symbol_beat(line, 0, 10, 20000);
    download(line, entries);
    wait_symbol_beat(line, symbol - 1, 100, 30000);
    if (!lines[line].staged_complete())
      fail($sformatf("test set-up: table of line %0d not loaded in time", line));
    arm(line, symbol);
  endtask

  // Sustained workload: sixteen lines at 6 bits a tone, aligned bursts
  task automatic run_workload();
    int all [$];
    longint start;
    start_run(200000);
    for (int line = 0; line < LINES; line++)
      all.push_back(line);
    load_tables(all, 6);

    workload_fates();
    measuring = 1'b1;
    start = cycle + 10;
    for (int round = 0; round < 4; round++)
      for (int stream = 0; stream < 8; stream++) begin
        queue_burst(stream, 0, start + round * 2 * BEATS);
        queue_burst(stream, 1, start + round * 2 * BEATS + BEATS);
      end
    fork
      workload_switch(10, 2);
      workload_switch(5, 2);
    join
    wait_streams_idle(40000);
    measuring = 1'b0;

    // Returns of the last DTUs are spaced out, so that their releases meet no contention
    return_gap = 100;
    wait_drain(40000);
    if (lines[5].switches != 2 || lines[10].switches != 2)
      fail("test set-up: the mid-run switches did not happen in the model");

    $display("FIGURE tone_stall_cycles %0d", tone_stalls);
    $display("FIGURE release_cycles_per_dtu %0d", longest_release);
    print_latency();
    $display("FIGURE burst_cycles %0d", longest_burst);
    note($sformatf("%0d DTUs through the decoder", decoder_dtus));

    check_line_status(0);
    check_line_status(5);
    check_line_status(10);
    check_line_status(15);
    for (int line = 0; line < LINES; line++)
      expect_counters(line);
    check_registers();
    apb_expect(ADDRESS_REQ_CREDITS, 32'h0000_00ff, 32'd128, "REQ_CREDITS after the workload");
  endtask

  localparam int SYMBOL_PERIOD = 20833;

  // Full loading: 12 bits on every tone, tone_ready paces the streams
  task automatic run_full_load();
    int all [$];
    start_run(150000);
    for (int line = 0; line < LINES; line++)
      all.push_back(line);
    load_tables(all, 12);

    decoder_auto = 1'b1;
    return_latency_min = 20;
    return_latency_max = 60;
    for (int round = 0; round < 2; round++) begin
      longint start;
      start = cycle + 5;
      for (int stream = 0; stream < 8; stream++) begin
        queue_burst(stream, 0, start, BEATS, BEATS - 1, 0, 1'b1, 1'b0);
        queue_burst(stream, 1, start, BEATS, BEATS - 1, 0, 1'b0, 1'b1);
      end
      wait_streams_idle(3 * SYMBOL_PERIOD);
    end
    wait_drain(30000);

    $display("FIGURE burst_completion_cycles %0d", longest_round);
    if (rounds_done != 16)
      fail($sformatf("test set-up: %0d symbol rounds completed", rounds_done));
    if (longest_round > SYMBOL_PERIOD)
      fail($sformatf("a symbol's two bursts took %0d cycles, over the %0d-cycle symbol period",
                     longest_round, SYMBOL_PERIOD));
    check_line_status(3, 1'b0);
    check_line_status(12, 1'b0);
    for (int line = 0; line < LINES; line++)
      expect_counters(line);
    check_registers();
  endtask

  // One-beat symbols on both lines of every stream until each line has
  // numbered more than 16,384 of them, then a switch at the coming symbol on
  // every line. The switch count is compared in all 16 bits, so a symbol
  // number with bit 14 set must still find its arm.
  task automatic switch_past_16384();
    bit_table entries = new();
    for (int line = 0; line < LINES; line++) begin
      entries.random(0, 12);
      download(line, entries);
    end
    for (int stream = 0; stream < 8; stream++) begin
      int first;
      first = lines[2 * stream].symbol_count < lines[2 * stream + 1].symbol_count ?
              lines[2 * stream].symbol_count : lines[2 * stream + 1].symbol_count;
      for (int symbol = first; symbol < 16390; symbol++) begin
        queue_burst(stream, 0, 0, 1, 0);
        queue_burst(stream, 1, 0, 1, 0);
      end
    end
    wait_streams_idle(100000);
    wait_olr_idle(10000);
    for (int line = 0; line < LINES; line++)
      arm(line, lines[line].symbol_count);
    for (int stream = 0; stream < 8; stream++) begin
      queue_burst(stream, 0, 0, 16, 15);
      queue_burst(stream, 1, 0, 16, 15);
    end
    wait_streams_idle(2000);
    wait_drain(20000);
    for (int line = 0; line < LINES; line++) begin
      if (lines[line].symbol_count < 16384 || lines[line].armed)
        fail($sformatf("test set-up: line %0d is at symbol %0d, armed %0d", line, lines[line].symbol_count,
                       lines[line].armed));
      check_line_status(line, 1'b0);
    end
  endtask

  // Table switches, swept across the row-0 read
  task automatic run_table_switch();
    bit_table first [8];
    bit_table second [8];
    int offsets [8];
    int write_latency;
    longint base;
    start_run(200000);
    olr_gap_percent = 10;
    offsets = '{-300, 0, 8, 14, 20, 26, 45, 0};

    for (int stream = 0; stream < 8; stream++) begin
      first[stream] = new();
      second[stream] = new();
      set_dtu_bytes(2 * stream, 200);
    end
    decoder_auto = 1'b1;

    // Symbol 0 gives no bytes, as no table was switched in since reset
    for (int stream = 0; stream < 8; stream++) begin
      queue_burst(stream, 0, cycle + 5);
      first[stream].random(0, 12);
      download(2 * stream, first[stream]);
    end
    wait_streams_idle(20000);
    wait_olr_idle(20000);
    wait_cycles(200);
    if (lines[0].bytes_made != 0)
      fail("test set-up: model packed bytes without a table");
    check_line_status(0);

    // First switch, armed between bursts for the coming symbol
    for (int stream = 0; stream < 8; stream++)
      arm(2 * stream, 1);

    // Switch count 2 on every line, timing one write
    write_latency = 0;
    for (int stream = 0; stream < 8; stream++) begin
      longint begin_cycle;
      begin_cycle = cycle;
      apb_write(switch_count_address(2 * stream), 32'd2);
      if (cycle - begin_cycle > write_latency)
        write_latency = int'(cycle - begin_cycle);
    end
    note($sformatf("APB write takes up to %0d cycles", write_latency));

    // Symbol 1 from the first table, staggered so that one arm at a time is needed
    base = cycle + 100;
    for (int stream = 0; stream < 8; stream++) begin
      queue_burst(stream, 0, base + 700 * stream);
      if (stream == 6)
        queue_burst(stream, 1);
      if (stream == 7)
        queue_burst(stream, 0);
    end
    fork
      for (int stream = 0; stream < 8; stream++) begin
        wait_symbol_beat(2 * stream, 1, 1 + 3 * stream, 20000);
        second[stream].random(1, 12);
        download(2 * stream, second[stream]);
      end
      for (int stream = 0; stream < 7; stream++) begin
        int line;
        longint target;
        line = 2 * stream;
        wait_symbol_beat(line, 1, 1, 20000);
        target = line_first_beat[line] + BEATS - 1 + offsets[stream] - write_latency;
        wait_until_cycle(target);
        arm(line, 2, 1'b0);
        note($sformatf("line %0d armed %0d cycles after the last beat of symbol 1", line,
                       cycle - (line_first_beat[line] + BEATS - 1)));
        wait_cycles(10);
        queue_burst(stream, 0);
        queue_burst(stream, 0);
      end
    join

    // An arm that lands inside the named symbol is dropped at the next decision
    wait_symbol_beat(14, 2, 500, 20000);
    arm(14, 2, 1'b0);
    queue_burst(7, 0);

    wait_streams_idle(30000);
    wait_drain(20000);
    for (int stream = 0; stream < 8; stream++) begin
      int expected;
      expected = stream == 7 ? 1 : 2;
      if (lines[2 * stream].switches != expected)
        fail($sformatf("test set-up: line %0d switched %0d times in the model", 2 * stream, lines[2 * stream].switches));
      check_line_status(2 * stream, stream == 0 || stream == 7);
    end

    switch_past_16384();
  endtask

  // Refused arms, discarded updates, past counts and bursts of the wrong
  // length, on every partition
  task automatic run_table_errors();
    bit_table entries = new();
    olr_word_t word;
    int all [$];
    int odd [$];
    start_run(200000);
    decoder_auto = 1'b1;
    olr_gap_percent = 10;
    for (int line = 0; line < LINES; line++) begin
      all.push_back(line);
      if (line % 2 == 1)
        odd.push_back(line);
      set_dtu_bytes(line, 100 + 37 * line);
    end

    // A download out of address order is refused at arm
    foreach (all[i]) begin
      word.line = all[i];
      word.address = 0;
      word.data = random32();
      olr_queue.push_back(word);
      word.address = 2 + i % 5;
      olr_queue.push_back(word);
    end
    wait_olr_idle(2000);
    foreach (all[i])
      arm(all[i], 0, 1'b0, 1'b0);

    // So is a download in order with an entry above 12
    entries.random(0, 12);
    entries.entries[1001] = 4'd13;
    download(3, entries);
    entries.random(0, 12);
    entries.entries[4095] = 4'd15;
    download(12, entries);
    wait_olr_idle(3000);
    arm(3, 0, 1'b0, 1'b0);
    arm(12, 0, 1'b0, 1'b0);
    check_line_status(3, 1'b0);
    check_line_status(12, 1'b0);

    // The sticky error clears when written with 1
    foreach (all[i]) begin
      apb_write(line_address(all[i], REG_SWITCH_STATUS), 32'h0000_0010);
      lines[all[i]].switch_error = 1'b0;
    end
    check_line_status(0, 1'b0);
    check_line_status(15, 1'b0);
    load_tables(all, 6);

    // Short, overlong and interrupted bursts; each line of a stream is cut
    // short by the other once
    for (int stream = 0; stream < 8; stream++) begin
      int first;
      int second;
      first = stream % 2;
      second = 1 - first;
      queue_burst(stream, first, 0, 1000, 999);
      queue_burst(stream, first, 0, BEATS, -1);
      queue_burst(stream, first, 0, 500, -1);
      queue_burst(stream, second, 0, 300 + 50 * stream, -1);
      queue_burst(stream, first);
      queue_burst(stream, first, 0, BEATS, BEATS - 1, 20);
      queue_burst(stream, second, 0, 700, 699, 10);
    end
    wait_streams_idle(40000);

    // Words sent while armed are discarded (lines 1, 5, 9, 13), and an arm
    // for a count already passed is dropped (lines 3, 7, 11, 15)
    foreach (odd[i]) begin
      entries.random(0, 12);
      download(odd[i], entries);
    end
    wait_olr_idle(10000);
    foreach (odd[i]) begin
      int line = odd[i];
      if (line % 4 == 1) begin
        arm(line, lines[line].symbol_count + 1);
        for (int address = 0; address < 10; address++) begin
          word.line = line;
          word.address = address;
          word.data = 32'h0;
          olr_queue.push_back(word);
        end
      end else begin
        arm(line, lines[line].symbol_count - 1);
      end
    end
    wait_olr_idle(2000);
    foreach (odd[i]) begin
      queue_burst(odd[i] / 2, 1);
      queue_burst(odd[i] / 2, 1);
    end
    wait_streams_idle(20000);
    foreach (odd[i])
      if (odd[i] % 4 == 3) begin
        arm(odd[i], lines[odd[i]].symbol_count);
        queue_burst(odd[i] / 2, 1);
      end
    wait_streams_idle(20000);
    wait_drain(20000);

    foreach (odd[i]) begin
      int line = odd[i];
      if (lines[line].switches != 2 || lines[line].symbol_errors == 0
          || (line % 4 == 1 && lines[line].updates_discarded != 10) || (line % 4 == 3 && lines[line].switch_errors < 2))
        fail($sformatf("test set-up: the model of line %0d did not count the planned events", line));
    end
    foreach (all[i])
      check_line_status(all[i], all[i] % 2 == 1);
  endtask

  // Reorder cases on one line, for its window W: R1, R3, duplicates, and
  // an ahead number that releases and skips heads
  task automatic reorder_line_cases(int line, int first);
    int window;
    int next;
    int released;
    window = queues[line].window;
    next = first;
    void'(send(line, next));
    wait_released(line, 20000);
    next++;
    released = 1;

    // Head held back while the rest of the window comes in, then the head
    for (int seq = next + 1; seq < next + window; seq++)
      void'(send(line, seq));
    wait_returned(line, 20000);
    wait_cycles(100);
    void'(send(line, next));
    wait_released(line, 20000);
    next += window;
    released += window;

    // Head held back and the next W + 1 returned, then its late retransmission
    for (int seq = next + 1; seq <= next + window + 1; seq++)
      void'(send(line, seq));
    wait_released(line, 20000);
    void'(send(line, next));
    wait_returned(line, 20000);
    next += window + 2;
    released += window + 1;

    // A failed DTU 20 ahead moves nothing
    void'(send(line, next + 20, 1'b0));
    void'(send(line, next));
    wait_released(line, 20000);
    next++;
    released++;

    // The first copy of a number wins over a later one
    void'(send(line, next + 1));
    void'(send(line, next + 1));
    void'(send(line, next));
    wait_released(line, 20000);
    next += 2;
    released += 2;

    // An ahead number releases and skips heads until it fits
    void'(send(line, next + 1));
    void'(send(line, next + 3));
    wait_returned(line, 20000);
    wait_cycles(50);
    void'(send(line, next + window + 3));
    for (int seq = next + 4; seq < next + window + 3; seq++)
      void'(send(line, seq));
    wait_released(line, 20000);
    released += window + 2;
    expect_counts(line, released, 3, 2, 1);
  endtask

  // R2: one line releasing does not hold the other line's returns
  task automatic reorder_two_lines(int releasing, int returning);
    longint begin_cycle;
    longint alone;
    longint beside;
    int head;
    int other;

    head = queues[returning].next;
    begin_cycle = cycle;
    for (int seq = head + 1; seq <= head + 3; seq++)
      void'(send(returning, seq));
    wait_returned(returning);
    alone = return_last_word[returning] - begin_cycle;
    void'(send(returning, head));
    wait_released(returning);

    other = queues[releasing].next;
    for (int seq = other + 1; seq <= other + 3; seq++)
      void'(send(releasing, seq));
    void'(send(releasing, other));
    wait_returned(releasing);
    wait_cycles(6);
    if (queues[releasing].releases.size() < 3)
      fail("test set-up: the other line is not releasing");
    head = queues[returning].next;
    begin_cycle = cycle;
    for (int seq = head + 1; seq <= head + 3; seq++)
      void'(send(returning, seq));
    wait_returned(returning);
    beside = return_last_word[returning] - begin_cycle;
    note($sformatf("line %0d returned three DTUs in %0d cycles alone and %0d beside a release",
                   returning, alone, beside));
    if (beside > alone + 4)
      fail($sformatf("line %0d returns were held while line %0d released (%0d against %0d cycles)",
                     returning, releasing, beside, alone));
    void'(send(returning, head));
    wait_released(returning);
    wait_released(releasing);
  endtask

  // Resynchronization after a late copy cleared the count. The head n is
  // missing, n+3 is repeated two DTUs after its failed first copy and stored,
  // and the failures that follow run the count out. A new number 128 ahead
  // is then taken as ahead and released, not dropped as behind.
  task automatic resync_after_copy(int line);
    int window;
    int limit;
    int next;
    int released;
    int lost;
    int duplicate;
    int failed;
    window = queues[line].window;
    limit = RESYNC_COUNT - window;
    next = queues[line].next;
    released = queues[line].released;
    lost = queues[line].lost;
    duplicate = queues[line].duplicate;
    failed = queues[line].failed;

    for (int seq = next; seq <= next + 4; seq++)
      void'(send(line, seq, 1'b0));
    void'(send(line, next + 3));
    for (int seq = next + 5; seq < next + 4 + limit; seq++)
      void'(send(line, seq, 1'b0));
    window_expect_synchronized(line, 1'b1, "one failed DTU short of the limit after a stored copy");
    void'(send(line, next + 4 + limit, 1'b0));
    window_expect_synchronized(line, 1'b0, "at the limit after a stored copy");
    for (int seq = next + 5 + limit; seq < next + 128; seq++)
      void'(send(line, seq, 1'b0));
    for (int seq = next + 128; seq < next + 128 + window; seq++)
      void'(send(line, seq));
    wait_released(line, 60000);
    expect_counts(line, released + 1 + window, lost + 127, duplicate, failed + 128);
  endtask

  // The same with fewer failures: numbers 128 and 200 ahead are behind and
  // dropped, and the line stays synchronized
  task automatic behind_after_copy(int line, int failures);
    int next;
    int released;
    int lost;
    int duplicate;
    int failed;
    next = queues[line].next;
    released = queues[line].released;
    lost = queues[line].lost;
    duplicate = queues[line].duplicate;
    failed = queues[line].failed;

    for (int seq = next; seq <= next + 4; seq++)
      void'(send(line, seq, 1'b0));
    void'(send(line, next + 3));
    for (int seq = next + 5; seq < next + 5 + failures; seq++)
      void'(send(line, seq, 1'b0));
    void'(send(line, next + 128));
    void'(send(line, next + 200));
    window_expect_synchronized(line, 1'b1, "after numbers behind the window");
    for (int seq = next; seq <= next + 4; seq++)
      if (seq != next + 3)
        void'(send(line, seq));
    wait_released(line, 40000);
    expect_counts(line, released + 5, lost, duplicate + 2, failed + 5 + failures);
  endtask

  // The repeat of a missing head, followed on the link with no gap by the
  // first number ahead of the window: the head is released, not skipped
  task automatic ahead_after_repeat(int line);
    int window;
    int next;
    int released;
    int lost;
    int duplicate;
    int failed;
    dtu_item head;
    dtu_item ahead;
    window = queues[line].window;
    next = queues[line].next;
    released = queues[line].released;
    lost = queues[line].lost;
    duplicate = queues[line].duplicate;
    failed = queues[line].failed;

    void'(send(line, next, 1'b0));
    for (int seq = next + 1; seq < next + window; seq++)
      void'(send(line, seq));
    wait_returned(line, 20000);
    wait_cycles(50);
    head = send(line, next);
    ahead = send(line, next + window);
    wait_released(line, 20000);
    if (ahead.first_word != head.last_word + 1)
      fail($sformatf("test set-up: line %0d seq %0d started %0d cycles after the head's last word",
                     line, ahead.seq, ahead.first_word - head.last_word));
    expect_counts(line, released + window + 1, lost, duplicate, failed + 1);
  endtask

  task automatic expect_reorder_status(int line);
    reorder_model queue;
    string where;
    queue = queues[line];
    where = $sformatf("line %0d", line);
    expect_register(line_address(line, REG_DTU_BYTES), 32'h0000_03ff, 32'(lines[line].dtu_bytes), {where, " DTU_BYTES"});
    expect_register(line_address(line, REG_DTUS_RELEASED), 32'h0000_ffff, 32'(queue.released), {where, " DTUS_RELEASED"});
    expect_register(line_address(line, REG_DTUS_FAILED), 32'h0000_ffff, 32'(queue.failed), {where, " DTUS_FAILED"});
    expect_register(line_address(line, REG_DTUS_LOST), 32'h0000_ffff, 32'(queue.lost), {where, " DTUS_LOST"});
    expect_register(line_address(line, REG_DTUS_DUPLICATE), 32'h0000_ffff, 32'(queue.duplicate), {where, " DTUS_DUPLICATE"});
    expect_register(line_address(line, REG_WINDOW), queue.ever_synchronized ? 32'h003f_01ff : 32'h003f_0100,
                    {10'h0, 6'(queue.window), 7'h0, queue.synchronized, 8'(queue.next)}, {where, " WINDOW"});
    check_registers();
  endtask

  task automatic run_reorder();
    int sizes [LINES];
    start_run(150000);
    sizes = '{1020, 300, 64, 512, 128, 256, 700, 400, 96, 160, 900, 200, 80, 640, 1000, 350};
    for (int line = 0; line < LINES; line++)
      set_dtu_bytes(line, sizes[line]);
    for (int line = 0; line < LINES; line++) begin
      automatic int each = line;
      fork
        reorder_line_cases(each, 13 * each + 7);
      join_none
    end
    wait fork;
    wait_drain(5000);

    set_dtu_bytes(14, 1020);
    set_dtu_bytes(15, 1020);
    reorder_two_lines(14, 15);
    wait_drain(5000);

    // Counterexamples of the message and pipeline models, at full size and
    // alone on the return link
    set_dtu_bytes(1, 1020);
    resync_after_copy(0);
    behind_after_copy(1, 20);
    ahead_after_repeat(0);
    ahead_after_repeat(5);
    ahead_after_repeat(12);
    wait_drain(5000);
    for (int line = 0; line < LINES; line++)
      expect_reorder_status(line);
    check_line_status(2);
    check_line_status(15);
    print_latency();
  endtask

  // Timeouts, copies racing the timeout, and resynchronization
  task automatic timeout_cases(int line, int timeout, int slack);
    int next;
    longint last_word;
    longint elapsed;
    next = queues[line].next;

    // Head skipped by the timeout, then its late copy is a duplicate
    void'(send(line, next + 1));
    wait_returned(line);
    last_word = return_last_word[line];
    wait_output(line, (next + 1) & 255, 3 * timeout + slack);
    elapsed = output_start[line] - last_word;
    if (elapsed < timeout || elapsed > timeout + slack)
      fail($sformatf("line %0d skipped its head %0d cycles after the next DTU, TIMEOUT is %0d", line, elapsed, timeout));
    void'(send(line, next));
    wait_returned(line);
    wait_cycles(30);

    // Two empty heads take two timeouts, as the timer restarts with the head
    void'(send(line, next + 4));
    wait_returned(line);
    last_word = return_last_word[line];
    wait_output(line, (next + 4) & 255, 4 * timeout + slack);
    elapsed = output_start[line] - last_word;
    if (elapsed < 2 * timeout || elapsed > 2 * timeout + slack)
      fail($sformatf("line %0d skipped two heads in %0d cycles, TIMEOUT is %0d", line, elapsed, timeout));
  endtask

  // Retransmission of the missing head against its timeout. The head is
  // skipped TIMEOUT + 1 cycles after the last word of the number that started
  // the timer, counted on rs_ret since both packets take the same path to the
  // line's input, unless the copy's first word is there by that cycle. The
  // copy starts from 64 cycles before the skip cycle to 4 after it, one cycle
  // apart near it.
  task automatic timeout_sweep(int line, int timeout);
    int offsets [$];
    offsets = '{-64, -16, -4, -3, -2, -1, 0, 1, 2, 3, 4};
    foreach (offsets[i]) begin
      int head;
      int lost_before;
      int duplicate_before;
      longint last_word;
      longint start;
      dtu_item copy;
      string outcome;
      head = queues[line].next;
      void'(send(line, head + 1));
      wait_returned(line);
      last_word = return_last_word[line];
      start = last_word + timeout + 1 + offsets[i];
      copy = make_copy(line, head, 1'b1, null);
      copy.racing = 1'b1;
      push_return(copy, int'(start - 1 - cycle));
      lost_before = queues[line].lost;
      duplicate_before = queues[line].duplicate;
      wait_released(line, 3 * timeout);
      outcome = queues[line].lost == lost_before ? "released" : "head skipped";
      note($sformatf("copy of the head %0d cycles from the skip cycle: %s", offsets[i], outcome));
      if (copy.first_word != start)
        fail("test set-up: racing copy did not start on time");
      if (offsets[i] <= 0 && (queues[line].lost != lost_before || queues[line].duplicate != duplicate_before))
        fail($sformatf("copy of the head started %0d cycles before the skip cycle, and the head was skipped",
                       -offsets[i]));
      if (offsets[i] > 0 && (queues[line].lost != lost_before + 1 || queues[line].duplicate != duplicate_before + 1))
        fail($sformatf("copy of the head started %0d cycles after the skip cycle, and the head was not skipped",
                       offsets[i]));
    end
  endtask

  task automatic window_expect_synchronized(int line, bit expected, string what);
    bit [31:0] data;
    wait_returned(line, 20000);
    wait_cycles(20);
    apb_read(line_address(line, REG_WINDOW), data);
    if (data[8] !== expected || queues[line].synchronized != expected)
      fail($sformatf("line %0d %s: synchronized is %0d, model %0d, expected %0d", line, what, data[8],
                     queues[line].synchronized, expected));
  endtask

  // 64-byte DTUs: a line leaves synchronization after a run of bad DTUs
  task automatic resync_case(int line);
    int window;
    int limit;
    int next;
    int released;
    int lost;
    int duplicate;
    int failed;
    window = queues[line].window;
    limit = RESYNC_COUNT - window;
    next = queues[line].next;
    released = queues[line].released;
    lost = queues[line].lost;
    duplicate = queues[line].duplicate;
    failed = queues[line].failed;

    // Failed and behind DTUs count together, storing clears the count
    for (int i = 0; i < limit - 12; i++)
      void'(send(line, int'(random32()), 1'b0));
    for (int i = 1; i <= 11; i++)
      void'(send(line, next - i));
    window_expect_synchronized(line, 1'b1, "one bad DTU short of the limit");
    void'(send(line, next));
    for (int i = 0; i < limit - 1; i++)
      void'(send(line, int'(random32()), 1'b0));
    window_expect_synchronized(line, 1'b1, "after a stored DTU and one failed DTU short of the limit");
    void'(send(line, next));
    window_expect_synchronized(line, 1'b0, "at the limit");
    for (int i = 0; i < 5; i++)
      void'(send(line, int'(random32()), 1'b0));

    // A number 200 ahead is taken, and the window moves on to it
    for (int seq = next + 201; seq < next + 201 + window; seq++)
      void'(send(line, seq));
    wait_released(line, 20000);
    expect_counts(line, released + 1 + window, lost + 200, duplicate + 12, failed + 2 * limit - 8);
  endtask

  // TIMEOUT written while a head waits
  // The line compares the cycles its head has waited with TIMEOUT as it
  // stands, so a write during a wait counts the cycles already waited.

  // TIMEOUT off from reset and turned on 300 cycles into the wait. The head
  // has waited far less than the new value, so it stays, and a copy of it
  // 2,000 cycles later is released before the held number.
  task automatic timeout_turned_on(int line);
    int head;
    int released;
    int lost;
    int duplicate;
    int failed;
    longint last_word;
    if (queues[line].timeout != 0)
      fail($sformatf("test set-up: line %0d has TIMEOUT %0d", line, queues[line].timeout));
    set_dtu_bytes(line, 64);
    void'(send(line, queues[line].next));
    wait_released(line);
    head = queues[line].next;
    released = queues[line].released;
    lost = queues[line].lost;
    duplicate = queues[line].duplicate;
    failed = queues[line].failed;

    void'(send(line, head + 1));
    wait_returned(line);
    last_word = return_last_word[line];
    wait_until_cycle(last_word + 300);
    set_timeout(line, 332633);
    wait_cycles(2000);
    expect_counters(line);
    check_registers();

    void'(send(line, head));
    wait_released(line);
    expect_counts(line, released + 2, lost, duplicate, failed);
    expect_counters(line);
    check_registers();
  endtask

  // TIMEOUT raised from 1,142 to 9,136 300 cycles into the wait. The skip
  // cycle is that of timeout_sweep for 9,136: a copy of the head whose first
  // word comes in it (offset 0) is released, and one a cycle later (offset 1)
  // finds the head skipped.
  task automatic timeout_raised(int line, int offset);
    int head;
    int lost;
    int duplicate;
    longint last_word;
    longint start;
    dtu_item copy;
    set_dtu_bytes(line, 64);
    set_timeout(line, 1142);
    void'(send(line, queues[line].next));
    wait_released(line);
    head = queues[line].next;
    lost = queues[line].lost;
    duplicate = queues[line].duplicate;

    void'(send(line, head + 1));
    wait_returned(line);
    last_word = return_last_word[line];
    wait_until_cycle(last_word + 300);
    set_timeout(line, 9136);
    start = last_word + 9136 + 1 + offset;
    copy = make_copy(line, head, 1'b1, null);
    copy.racing = 1'b1;
    push_return(copy, int'(start - 1 - cycle));
    wait_released(line, 12000);
    if (copy.first_word != start)
      fail("test set-up: racing copy did not start on time");
    if (offset <= 0 && (queues[line].lost != lost || queues[line].duplicate != duplicate))
      fail($sformatf("line %0d skipped its head before the skip cycle of TIMEOUT 9,136, raised from 1,142 during the wait",
                     line));
    if (offset > 0 && (queues[line].lost != lost + 1 || queues[line].duplicate != duplicate + 1))
      fail($sformatf("line %0d kept its head past the skip cycle of TIMEOUT 9,136, raised from 1,142 during the wait",
                     line));
    expect_counters(line);
    check_registers();
  endtask

  // TIMEOUT lowered from 31,260 to 229 when the head has waited 1,658
  // cycles. The wait is already past 229, so the head is skipped as soon as
  // the write reaches the line, which is before the write is answered.
  task automatic timeout_lowered(int line);
    int head;
    int released;
    int lost;
    int duplicate;
    int failed;
    longint last_word;
    longint written;
    longint answered;
    set_dtu_bytes(line, 64);
    set_timeout(line, 31260);
    void'(send(line, queues[line].next));
    wait_released(line);
    head = queues[line].next;
    released = queues[line].released;
    lost = queues[line].lost;
    duplicate = queues[line].duplicate;
    failed = queues[line].failed;

    void'(send(line, head + 1));
    wait_returned(line);
    last_word = return_last_word[line];
    wait_until_cycle(last_word + 1658);
    written = cycle;
    set_timeout(line, 229);
    answered = cycle;
    while (!(output_seen[line] && output_last_seq[line] == ((head + 1) & 255))) begin
      if (cycle > answered + 30)
        fail($sformatf("line %0d kept its head for 30 cycles after TIMEOUT was lowered from 31,260 to 229, %0d cycles into the wait",
                       line, written - last_word));
      @(posedge clk);
    end
    note($sformatf("TIMEOUT lowered to 229 on line %0d: write from cycle %0d to %0d, skip released seq %0d from cycle %0d",
                   line, written, answered, (head + 1) & 255, output_start[line]));
    expect_counts(line, released + 1, lost + 1, duplicate, failed);
    expect_counters(line);
    check_registers();
  endtask

  // The cases at once, each on a line of its own. The raised case runs
  // with both offsets, some 100 cycles apart so that its copies never meet
  // on the return link.
  task automatic timeout_writes(bit turned_on, bit raised, bit lowered);
    fork
      if (turned_on)
        timeout_turned_on(1);
      if (raised)
        timeout_raised(6, 0);
      if (raised) begin
        wait_cycles(100);
        timeout_raised(11, 1);
      end
      if (lowered)
        timeout_lowered(0);
    join
  endtask

  // One or more of the cases alone, from reset
  task automatic run_timeout_writes(bit turned_on, bit raised, bit lowered);
    start_run(30000);
    timeout_writes(turned_on, raised, lowered);
    wait_drain(2000);
    for (int line = 0; line < LINES; line++)
      expect_reorder_status(line);
  endtask

  // Timeouts on the first line of every partition, with a different
  // TIMEOUT each, then resynchronization on the second lines, and TIMEOUT
  // written during waits
  task automatic run_timeout();
    int sizes [LINES];
    start_run(150000);
    sizes = '{64, 64, 144, 72, 200, 80, 72, 96, 1020, 136, 88, 152, 300, 168, 96, 184};
    for (int line = 0; line < LINES; line++) begin
      set_dtu_bytes(line, sizes[line]);
      if (line % 2 == 0)
        set_timeout(line, 100 + 13 * line);
    end
    for (int line = 0; line < LINES; line++) begin
      void'(send(line, 3 * line));
      wait_released(line);
    end

    for (int line = 0; line < LINES; line += 2) begin
      automatic int each = line;
      fork
        timeout_cases(each, 100 + 13 * each, 100);
      join_none
    end
    wait fork;
    expect_counts(8, 3, 3, 1, 0);
    timeout_sweep(8, 100 + 13 * 8);

    for (int line = 1; line < LINES; line += 2) begin
      automatic int each = line;
      fork
        resync_case(each);
      join_none
    end
    wait fork;
    timeout_writes(1'b1, 1'b1, 1'b1);
    wait_drain(5000);
    for (int line = 0; line < LINES; line++)
      expect_reorder_status(line);
    check_line_status(8);
    check_line_status(9);
  endtask

  // Every partition downloads its first line's table back to back while that
  // line bursts with gaps, so that row writes wait behind packer reads at
  // random points. The tables are then switched in and packed. DTUs of 145
  // and 146 bytes end with one or two bytes in a row of their own, which can
  // come in the beat that fills the row before.
  task automatic olr_pressure();
    bit_table entries = new();
    longint start;
    longint waits;
    olr_gap_percent = 0;
    for (int stream = 0; stream < 8; stream++)
      set_dtu_bytes(2 * stream, stream % 2 == 0 ? 145 : 146);
    waits = olr_waits;
    start = cycle + 10;
    for (int stream = 0; stream < 8; stream++) begin
      queue_burst(stream, 0, start + 400 * stream, BEATS, BEATS - 1, 10);
      entries.random(0, 12);
      download(2 * stream, entries);
    end
    wait_olr_idle(10000);
    wait_streams_idle(20000);
    note($sformatf("%0d cycles with an OLR word waiting during the downloads", olr_waits - waits));
    if (olr_waits == waits)
      fail("test set-up: no OLR word waited during the downloads");
    for (int stream = 0; stream < 8; stream++) begin
      check_line_status(2 * stream, 1'b0);
      arm(2 * stream, lines[2 * stream].symbol_count);
    end
    for (int stream = 0; stream < 8; stream++)
      queue_burst(stream, 0, cycle + 5);
    wait_streams_idle(20000);
    wait_drain(20000);
  endtask

  // DTU_BYTES written between DTUs, on the second line of every partition.
  // With 2 bits on every tone a symbol gives 1,024 bytes, a whole number of
  // first-size DTUs, so the last DTU of the first symbol ends with the last
  // byte of its beat and no byte of the next DTU has been taken. The line is
  // idle when the size is written, and the second symbol's DTUs must have the
  // new size from the first one on.
  task automatic size_change_between_dtus();
    bit_table entries = new();
    int first_size [8];
    int second_size [8];
    first_size = '{512, 64, 128, 256, 512, 64, 128, 256};
    second_size = '{145, 1020, 300, 200, 64, 100, 700, 146};
    entries.constant(2);
    for (int stream = 0; stream < 8; stream++) begin
      set_dtu_bytes(2 * stream + 1, first_size[stream]);
      download(2 * stream + 1, entries);
    end
    wait_olr_idle(10000);
    for (int stream = 0; stream < 8; stream++)
      arm(2 * stream + 1, lines[2 * stream + 1].symbol_count);
    for (int stream = 0; stream < 8; stream++)
      queue_burst(stream, 1, cycle + 5 + 300 * stream);
    wait_streams_idle(20000);
    wait_drain(20000);
    for (int stream = 0; stream < 8; stream++)
      if (lines[2 * stream + 1].pending_bytes.size() != 0 || lines[2 * stream + 1].bytes_made != 1024)
        fail($sformatf("test set-up: line %0d made %0d bytes and holds %0d of a DTU after its first symbol",
                       2 * stream + 1, lines[2 * stream + 1].bytes_made, lines[2 * stream + 1].pending_bytes.size()));
    for (int stream = 0; stream < 8; stream++)
      set_dtu_bytes(2 * stream + 1, second_size[stream]);
    for (int stream = 0; stream < 8; stream++)
      queue_burst(stream, 1, cycle + 5 + 300 * stream);
    wait_streams_idle(20000);
    wait_drain(20000);
    for (int stream = 0; stream < 8; stream++)
      check_line_status(2 * stream + 1, 1'b0);
  endtask

  // In test mode the APB side runs on clk, so an access started just after a
  // given edge reaches the core in a fixed cycle.
  task automatic apb_write_from(longint start, bit [11:0] address, bit [31:0] data);
    wait_until_cycle(start);
    #(period_ns / 4.0);
    apb_write(address, data);
  endtask

  function automatic void replay_held_beats();
    held_beat_t held;
    dtu_item stashed [$];
    while (held_beats.size() > 0) begin
      held = held_beats.pop_front();
      lines[2 * held.stream + 1 - held.local_line].interrupt();
      lines[2 * held.stream + held.local_line].beat(held.lane0, held.lane1, held.last);
    end
    stashed = request_stash;
    request_stash.delete();
    foreach (stashed[i])
      finish_request(stashed[i]);
  endfunction

  function automatic bit [31:0] table_word(bit [3:0] last_entry);
    bit [31:0] data;
    for (int i = 0; i < 7; i++)
      data[4 * i +: 4] = 4'(random_range(0, 12));
    data[31:28] = last_entry;
    return data;
  endfunction

  // Test-mode cycle offsets, from the first cycle named to the cycle of the
  // event at partition 0: the row-0 decision after a symbol's last beat, an
  // arm after the start of its APB write, an OLR word after its not_before,
  // and a first beat after its start_at.
  localparam int DECIDE_AFTER_LAST_BEAT = 6;
  localparam int ARM_AFTER_WRITE = 12;
  localparam int OLR_WORD_AFTER = 5;
  localparam int BEAT_AFTER = 5;
  localparam int SHORT_BEATS = 100;

  // Arm of line 0 taken in the cycle of the row-0 decision after a short
  // symbol, so that row 0 is read twice in a row, first from the old half and
  // then from the new one. An OLR word of line 0 at the end of a row comes in
  // with the arm and waits behind both reads, and a word of line 1 waits
  // behind it. Whether the arm or the line 0 word came first is read from
  // the armed bit.
  task automatic arm_meets_decision(int offset);
    bit_table entries = new();
    olr_word_t word;
    longint first;
    longint last;
    longint meet;
    int count;
    bit [31:0] status;
    string outcome;

    entries.random(0, 12);
    download(0, entries);
    wait_olr_idle(5000);
    count = (lines[0].symbol_count + 1) & 16'hffff;
    apb_write(switch_count_address(0), 32'(count));

    first = cycle + 5;
    queue_burst(0, 0, first, SHORT_BEATS, SHORT_BEATS - 1);
    while (burst_first[0] <= first)
      @(posedge clk);
    last = burst_first[0] + SHORT_BEATS - 1;
    meet = last + DECIDE_AFTER_LAST_BEAT + offset;

    // The line 0 word ends a row, so its row write waits for the reads. The
    // line 1 word has bit 29 set, and its entries add to the line's sum.
    word.line = 0;
    word.address = 4 * random_range(0, TABLE_WORDS / 4 - 1) + 3;
    word.data = table_word(4'(random_range(0, 12)));
    word.racing = 1'b1;
    word.not_before = meet - OLR_WORD_AFTER;
    olr_queue.push_back(word);
    word.line = 1;
    word.address = random_range(1, TABLE_WORDS - 1);
    word.data = table_word(4'(2 + 4 * random_range(0, 2)));
    word.racing = 1'b0;
    word.not_before = meet - OLR_WORD_AFTER + 1;
    olr_queue.push_back(word);
    apb_write_from(meet - ARM_AFTER_WRITE, ADDRESS_ARM, 32'd0);
    wait_stream_idle(0, 2000);
    wait_olr_idle(2000);
    if (burst_last[0] != last || olr_raced.size() != 1 || olr_raced[0].taken != meet - OLR_WORD_AFTER + 1)
      fail("test set-up: the short symbol or the OLR words were not taken on time");

    apb_read(line_address(0, REG_SWITCH_STATUS), status);
    word = olr_raced.pop_front();
    if (status[2]) begin
      if (!lines[0].arm(count))
        fail("test set-up: arm refused by the model");
      lines[0].olr_word(word.address, word.data);
    end else begin
      lines[0].olr_word(word.address, word.data);
      if (lines[0].arm(count))
        fail("test set-up: arm accepted by the model");
    end
    outcome = status[2] ? "taken" : "refused";
    note($sformatf("arm %0d cycles from the row-0 decision: %s", offset, outcome));

    queue_burst(0, 0, cycle + 5, 16, 15);
    wait_drain(2000);
    check_line_status(0, 1'b0);
    check_line_status(1, 1'b0);
  endtask

  // Arm of line 0 between bursts, after the row-0 read of the coming symbol,
  // with the symbol's first beat reaching the packer around the arm. A beat
  // after the arm must wait for row 0 of the new half. The beats are held
  // back from the model until the active bit shows whether the switch came
  // before them.
  task automatic arm_meets_first_beat(int offset);
    bit_table entries = new();
    longint start;
    int count;
    bit [31:0] old_status;
    bit [31:0] new_status;
    longint beat_start;
    string outcome;

    if (!lines[0].staged_complete()) begin
      entries.random(0, 12);
      download(0, entries);
      wait_olr_idle(5000);
    end
    count = (lines[0].symbol_count + 1) & 16'hffff;
    apb_write(switch_count_address(0), 32'(count));
    queue_burst(0, 0, cycle + 5, SHORT_BEATS, SHORT_BEATS - 1);
    wait_stream_idle(0, 1000);
    wait_cycles(30);
    apb_read(line_address(0, REG_SWITCH_STATUS), old_status);

    start = cycle + 10;
    beat_start = start + ARM_AFTER_WRITE - BEAT_AFTER + offset;
    queue_burst(0, 0, beat_start, SHORT_BEATS, SHORT_BEATS - 1, 0, 1'b0, 1'b0, 1'b1);
    apb_write_from(start, ADDRESS_ARM, 32'd0);
    wait_stream_idle(0, 1000);
    wait_cycles(30);
    if (burst_first[0] != beat_start + 1)
      fail("test set-up: the first beat was not taken on time");
    apb_read(line_address(0, REG_SWITCH_STATUS), new_status);

    if (new_status[0] != old_status[0]) begin
      if (!lines[0].arm(count))
        fail("test set-up: arm refused by the model");
      replay_held_beats();
    end else begin
      replay_held_beats();
      if (!lines[0].arm(count))
        fail("test set-up: arm refused by the model");
      lines[0].decide();
    end
    outcome = new_status[0] != old_status[0] ? "switched" : "arm too late for the symbol";
    note($sformatf("first beat %0d cycles from the arm: %s", offset, outcome));
    wait_drain(2000);
    check_line_status(0, 1'b0);
  endtask

  // UPDATES_DISCARDED of both lines of partition 0 past 2,048, from words
  // sent while the lines are armed far ahead
  task automatic discard_many();
    bit_table entries = new();
    olr_word_t word;
    for (int line = 0; line < 2; line++) begin
      entries.random(0, 12);
      download(line, entries);
    end
    wait_olr_idle(5000);
    for (int line = 0; line < 2; line++)
      arm(line, lines[line].symbol_count + 1000);
    for (int i = 0; i < 2100; i++)
      for (int line = 0; line < 2; line++) begin
        word.line = line;
        word.address = i % TABLE_WORDS;
        word.data = random32();
        olr_queue.push_back(word);
      end
    wait_olr_idle(10000);
    for (int line = 0; line < 2; line++) begin
      if (lines[line].updates_discarded <= 2048)
        fail("test set-up: fewer than 2,048 words discarded");
      check_line_status(line, 1'b0);
    end
  endtask

  // OLR back-pressure, DTU_BYTES written between DTUs, arms that meet the
  // row-0 read, and discards past 2,048
  task automatic run_table_races();
    start_run(150000);
    olr_pressure();
    size_change_between_dtus();

    test_mode = 1'b1;
    wait_cycles(20);
    for (int offset = -2; offset <= 2; offset++)
      arm_meets_decision(offset);
    for (int offset = -1; offset <= 2; offset++)
      arm_meets_first_beat(offset);
    test_mode = 1'b0;
    wait_cycles(40);

    discard_many();
    wait_drain(20000);
  endtask

  // Core reset alone in mid-traffic
  task automatic run_core_reset();
    int used [$];
    longint rise;
    longint waited;
    bit [31:0] data;
    bit error;
    bit aborted;
    olr_word_t word;
    bit_table entries = new();
    start_run(150000);
    used = '{0, 5, 10, 15};
    load_tables(used, 6);
    workload_fates();

    // A slow decoder: credits come back late and not every cycle
    credit_latency = 30;
    credit_slow_percent = 70;
    for (int round = 0; round < 2; round++)
      foreach (used[i])
        queue_burst(used[i] / 2, used[i] % 2, cycle + 5 + round * 2 * BEATS);

    waited = 0;
    while (!(request_open && output_open && return_open[0] + return_open[5] + return_open[10] + return_open[15] > 0)
           && waited < 6000) begin
      @(posedge clk);
      waited++;
    end
    note($sformatf("core reset with packets open: request %0d, output %0d", request_open, output_open));
    rst_n <= 1'b0;
    wait_cycles(20);

    // APB accesses during the held core reset end with an error and no effect
    apb_transfer(1'b0, ADDRESS_ID, 32'h0, data, error, aborted);
    if (!error)
      fail("APB read during core reset completed without pslverr");
    apb_transfer(1'b1, switch_count_address(3), 32'h77, data, error, aborted);
    if (!error)
      fail("APB write during core reset completed without pslverr");
    wait_cycles(50);

    // Accesses waiting for the first possible cycle on every port
    queue_burst(0, 0);
    entries.average_six();
    download(0, entries);
    void'(send(5, 200));
    @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    apb_transfer(1'b1, switch_count_address(3), 32'h1234, data, error, aborted);
    if (error)
      fail("first APB write after the core reset answered with pslverr");
    rise = rise_cycle;
    if (return_first_word[5] != rise + 4)
      fail($sformatf("test set-up: first return word in cycle %0d after the reset", return_first_word[5] - rise));
    wait_released(5, 2000);
    note($sformatf("after the core reset: first beat in cycle %0d, first OLR word in cycle %0d, first return word in cycle %0d",
                   burst_first[0] - rise + 1, olr_first_taken - rise + 1, return_first_word[5] - rise + 1));
    if (burst_first[0] - rise + 1 > 12)
      fail($sformatf("first tone beat after the core reset taken in cycle %0d", burst_first[0] - rise + 1));
    if (olr_first_taken < rise || olr_first_taken - rise + 1 > 12)
      fail("first OLR word after the core reset not taken within 12 cycles");
    apb_expect(switch_count_address(3), 32'h0000_ffff, 32'h1234, "SWITCH_COUNT[3] written first after the core reset");
    apb_expect(ADDRESS_REQ_CREDITS, 32'h0000_00ff, 32'd128, "REQ_CREDITS after the core reset");
    wait_olr_idle(5000);
    foreach (used[i])
      check_line_status(used[i]);

    // Traffic resumes on fresh tables
    wait_stream_idle(0, 5000);
    used = '{5, 10, 15};
    load_tables(used, 6);
    used = '{0, 5, 10, 15};
    arm(0, lines[0].symbol_count);
    for (int round = 0; round < 2; round++)
      foreach (used[i])
        queue_burst(used[i] / 2, used[i] % 2, cycle + 5 + round * 2 * BEATS);
    wait_streams_idle(20000);
    wait_drain(20000);
    foreach (used[i])
      check_line_status(used[i]);
  endtask

  // APB write racing a core reset pulse. The reset clears the register, so
  // it reads back the written value only if the write was carried out after
  // the reset, and a write answered with pslverr must not have happened.
  task automatic apb_core_race(bit [11:0] address, bit [31:0] value, real offset_ns, real width_ns);
    bit [31:0] data;
    bit error;
    bit aborted;
    @(posedge apb_clock);
    fork
      begin
        repeat (3) @(posedge apb_clock);
        apb_transfer(1'b1, address, value, data, error, aborted);
      end
      begin
        #(4 * PCLK_PERIOD_NS + offset_ns);
        rst_n = 1'b0;
        #(width_ns);
        rst_n = 1'b1;
      end
    join
    wait_cycles(20);
    apb_read(address, data);
    note($sformatf("core reset of %0.1f ns from %0.1f ns after the write to %03h: pslverr %0d, read back %0h",
                   width_ns, offset_ns, address, error, data));
    if (error && data != 32'h0)
      fail($sformatf("write to %03h answered with pslverr took effect (core reset %0.1f ns from the access)",
                     address, offset_ns));
    if (!error && data != value && (offset_ns < 0.0 || data != 32'h0))
      fail($sformatf("write to %03h answered without error had no effect (core reset %0.1f ns from the access)",
                     address, offset_ns));
  endtask

  // In test mode the APB side runs on clk, so an APB reset can end, and the
  // next access reach the core, while the answer to the read it cut off is
  // still coming back from the partition. That read is abandoned, and the
  // next one must return its own word.
  task automatic apb_reset_meets_answer(int offset);
    bit [31:0] data;
    bit error;
    bit aborted;
    fork
      apb_transfer(1'b0, line_address(15, REG_TIMEOUT), 32'h0, data, error, aborted);
      begin
        while (apb_psel !== 1'b1)
          @(posedge clk);
        wait_cycles(offset);
        #(0.3 * period_ns);
        presetn = 1'b0;
        wait_cycles(3);
        #(0.3 * period_ns);
        presetn = 1'b1;
      end
    join
    apb_read(line_address(0, REG_TIMEOUT), data);
    note($sformatf("APB reset %0d cycles into a read of partition 7: %s, then line 0 TIMEOUT read %05h",
                   offset, aborted ? "abandoned" : (error ? "pslverr" : "completed"), data));
    if (data[19:0] != 20'(queues[0].timeout))
      fail($sformatf("read of line 0 TIMEOUT after an APB reset %0d cycles into a read of partition 7 returned %05h, expected %05h",
                     offset, data[19:0], 20'(queues[0].timeout)));
  endtask

  task automatic run_apb_reset();
    int used [$];
    longint stalls_before;
    bit [31:0] data;
    bit error;
    bit aborted;
    real offsets [$];
    start_run(150000);
    used = '{2, 7, 9, 12};
    load_tables(used, 6);
    workload_fates();
    for (int round = 0; round < 3; round++)
      foreach (used[i])
        queue_burst(used[i] / 2, used[i] % 2, cycle + 5 + round * 2 * BEATS);
    measuring = 1'b1;
    wait_cycles(2500);

    // APB reset in the access phase of a read
    stalls_before = tone_stalls;
    fork
      apb_transfer(1'b0, line_address(2, REG_DTUS_SENT), 32'h0, data, error, aborted);
      begin
        repeat (3) @(posedge apb_clock);
        #(0.4 * PCLK_PERIOD_NS);
        presetn = 1'b0;
      end
    join
    if (!aborted)
      fail("test set-up: the APB access was not in progress at the APB reset");
    repeat (4) @(posedge apb_clock);
    #(0.6 * PCLK_PERIOD_NS);
    presetn = 1'b1;
    apb_transfer(1'b0, ADDRESS_ID, 32'h0, data, error, aborted);
    if (error || data !== ID_VALUE)
      fail($sformatf("first APB access after the APB reset read %08h, pslverr %0d", data, error));
    apb_write(switch_count_address(4), 32'hbeef);
    apb_expect(switch_count_address(4), 32'h0000_ffff, 32'hbeef, "SWITCH_COUNT[4] after the APB reset");

    // A write abandoned by the APB reset may or may not take effect
    fork
      apb_transfer(1'b1, switch_count_address(6), 32'h5a5a, data, error, aborted);
      begin
        repeat (3) @(posedge apb_clock);
        #(0.7 * PCLK_PERIOD_NS);
        presetn = 1'b0;
      end
    join
    repeat (3) @(posedge apb_clock);
    #(0.3 * PCLK_PERIOD_NS);
    presetn = 1'b1;
    for (int i = 0; i < 4; i++) begin
      @(posedge apb_clock);
      if (apb_pready === 1'b1)
        fail("apb_pready high after an APB reset with no access");
    end
    apb_read(switch_count_address(6), data);
    note($sformatf("write abandoned by the APB reset left SWITCH_COUNT[6] at %0h", data[15:0]));
    wait_cycles(300);
    if (tone_stalls != stalls_before)
      fail($sformatf("%0d tone stalls around the APB reset", tone_stalls - stalls_before));

    wait_streams_idle(20000);
    measuring = 1'b0;
    wait_drain(20000);
    foreach (used[i])
      check_line_status(used[i]);

    // APB writes racing short core reset pulses
    decoder_auto = 1'b0;
    offsets = '{-30.0, -20.0, -12.0, -8.0, -5.0, -3.0, -1.0, 0.0, 3.0, 8.0, 15.0, 30.0, 60.0};
    foreach (offsets[i]) begin
      apb_core_race(switch_count_address(7), 32'h100 + 2 * i, offsets[i], 3 * period_ns);
      apb_core_race(switch_count_address(7), 32'h101 + 2 * i, offsets[i], 15 * period_ns);
    end

    // The same against a partition register, whose access takes longer
    for (int i = 0; i < 16; i++)
      apb_core_race(line_address(9, REG_TIMEOUT), 32'h200 + i, 10.0 + 2.5 * i, 4 * period_ns);

    // APB resets in test mode, each cutting off a read of partition 7
    set_timeout(15, 32'h7_5a5a);
    set_timeout(0, 32'h0_0c3c);
    test_mode = 1'b1;
    wait_cycles(20);
    for (int offset = 0; offset <= 10; offset++)
      apb_reset_meets_answer(offset);
    test_mode = 1'b0;
    wait_cycles(40);
    check_line_status(0);
    check_line_status(15);
  endtask

  // Register map
  task automatic run_apb_map();
    bit [31:0] data;
    bit error;
    bit aborted;
    bit [11:0] no_target [$];
    bit [11:0] unlisted [$];
    int partition_unlisted [$];
    start_run(80000);

    apb_expect(ADDRESS_ID, 32'hffff_ffff, ID_VALUE, "ID");
    apb_expect(ADDRESS_ID | 12'h3, 32'hffff_ffff, ID_VALUE, "ID with paddr[1:0] set");
    apb_expect(ADDRESS_CONFIG, 32'h0000_003f, pages_per_line, "CONFIG");
    apb_expect(ADDRESS_ARM, 32'hffff_ffff, 32'h0, "ARM");
    apb_expect(ADDRESS_REQ_CREDITS, 32'h0000_00ff, 32'd128, "REQ_CREDITS");

    // Top registers
    for (int line = 0; line < LINES; line++)
      apb_write(switch_count_address(line), 32'habcd_0000 | (line * 32'h1111 + 7));
    for (int line = 0; line < LINES; line++)
      apb_expect(switch_count_address(line), 32'h0000_ffff, line * 32'h1111 + 7, $sformatf("SWITCH_COUNT[%0d]", line));
    apb_write(ADDRESS_ID, 32'h0);
    apb_write(ADDRESS_REQ_CREDITS, 32'h0);
    apb_expect(ADDRESS_ID, 32'hffff_ffff, ID_VALUE, "ID after a write");
    apb_expect(ADDRESS_REQ_CREDITS, 32'h0000_00ff, 32'd128, "REQ_CREDITS after a write");
    unlisted = '{12'h010, 12'h014, 12'h03c, 12'h080, 12'h0c0, 12'h0fc};
    foreach (unlisted[i]) begin
      apb_write(unlisted[i], 32'hffff_ffff);
      apb_expect(unlisted[i], 32'hffff_ffff, 32'h0, "unlisted top word");
    end

    // Partition windows of every line
    for (int line = 0; line < LINES; line++) begin
      set_dtu_bytes(line, 64 + 8 * line + 3);
      set_timeout(line, 1000 * line + 5);
    end
    for (int line = 0; line < LINES; line++) begin
      apb_expect(line_address(line, REG_DTU_BYTES), 32'h0000_03ff, 64 + 8 * line + 3, $sformatf("DTU_BYTES of line %0d", line));
      apb_expect(line_address(line, REG_TIMEOUT), 32'h000f_ffff, 1000 * line + 5, $sformatf("TIMEOUT of line %0d", line));
      apb_expect(line_address(line, REG_WINDOW), 32'h003f_0100, {10'h0, 6'(queues[line].window), 16'h0},
                 $sformatf("WINDOW of line %0d", line));
    end

    // DTU size limits and windows
    set_dtu_bytes(3, 30);
    apb_expect(line_address(3, REG_DTU_BYTES), 32'h0000_03ff, 64, "DTU_BYTES written 30");
    set_dtu_bytes(3, 0);
    apb_expect(line_address(3, REG_DTU_BYTES), 32'h0000_03ff, 64, "DTU_BYTES written 0");
    set_dtu_bytes(3, 1023);
    apb_expect(line_address(3, REG_DTU_BYTES), 32'h0000_03ff, 1020, "DTU_BYTES written 1023");
    set_dtu_bytes(3, 2000);
    apb_expect(line_address(3, REG_DTU_BYTES), 32'h0000_03ff, 1020, "DTU_BYTES written 2000");
    set_dtu_bytes(3, 32'h8000_0040);
    apb_expect(line_address(3, REG_DTU_BYTES), 32'h0000_03ff, 1020, "DTU_BYTES written 80000040");
    for (int bytes = 100; bytes <= 1020; bytes += 92) begin
      set_dtu_bytes(3, bytes);
      apb_expect(line_address(3, REG_WINDOW), 32'h003f_0000, {10'h0, 6'(window_size(bytes)), 16'h0},
                 $sformatf("W for %0d-byte DTUs", bytes));
    end
    set_timeout(3, 32'hffff_ffff);
    apb_expect(line_address(3, REG_TIMEOUT), 32'hffff_ffff, 32'h000f_ffff, "TIMEOUT written all ones");
    for (int line = 0; line < LINES; line++) begin
      set_dtu_bytes(line, 1020);
      set_timeout(line, 0);
    end

    // Read-only words, spare words and reset values
    apb_write(line_address(0, REG_DTUS_SENT), 32'hffff);
    apb_write(line_address(0, REG_SWITCH_STATUS), 32'hffff_ffff);
    apb_write(line_address(15, REG_WINDOW), 32'hffff_ffff);
    partition_unlisted = '{15, 16, 31, 47, 63};
    for (int partition = 0; partition < 8; partition++)
      foreach (partition_unlisted[i]) begin
        bit [11:0] address;
        address = 12'(12'h100 + 12'h100 * partition + 4 * partition_unlisted[i]);
        if (partition == 0 || partition == 7)
          apb_write(address, 32'hffff_ffff);
        apb_expect(address, 32'hffff_ffff, 32'h0, $sformatf("unlisted word %0d of partition %0d", partition_unlisted[i], partition));
      end
    for (int line = 0; line < LINES; line++)
      check_line_status(line, line < 2 || line >= 14);

    // No target above 0x8ff
    no_target = '{12'h900, 12'h904, 12'ha00, 12'hc3c, 12'hffc};
    foreach (no_target[i]) begin
      apb_transfer(1'b0, no_target[i], 32'h0, data, error, aborted);
      if (!error || data !== 32'h0)
        fail($sformatf("read of %03h gave %08h with pslverr %0d", no_target[i], data, error));
      apb_transfer(1'b1, no_target[i], 32'hffff_ffff, data, error, aborted);
      if (!error)
        fail($sformatf("write to %03h gave no pslverr", no_target[i]));
    end
    apb_expect(ADDRESS_ID, 32'hffff_ffff, ID_VALUE, "ID after accesses with no target");

    // In test mode the APB side is clocked by clk
    test_mode = 1'b1;
    wait_cycles(20);
    apb_expect(ADDRESS_ID, 32'hffff_ffff, ID_VALUE, "ID in test mode");
    apb_write(switch_count_address(9), 32'h1357);
    apb_expect(switch_count_address(9), 32'h0000_ffff, 32'h1357, "SWITCH_COUNT[9] in test mode");
    apb_expect(line_address(9, REG_DTU_BYTES), 32'h0000_03ff, 32'(lines[9].dtu_bytes), "DTU_BYTES of line 9 in test mode");
    test_mode = 1'b0;
    wait_cycles(40);
    apb_expect(ADDRESS_ID, 32'hffff_ffff, ID_VALUE, "ID back in functional mode");
  endtask
