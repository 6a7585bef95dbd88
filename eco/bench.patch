Late change: DTUS_LATE in the reference model and the testbench, and the new runs in the design files.
Made with diff -u of an edited copy against the frozen tb/ and designs/; apply with patch -p1 from the root.

diff -u a/designs/dtuq.json b/designs/dtuq.json
--- a/designs/dtuq.json
+++ b/designs/dtuq.json
@@ -80,7 +80,9 @@
       "+test=core_reset",
       "+test=apb_reset",
       "+test=apb_map",
-      "+test=table_races"
+      "+test=table_races",
+      "+test=late",
+      "+test=late_status"
     ],
     "timescale": "1ns/1ps"
   },
diff -u a/designs/dtuq_pair.json b/designs/dtuq_pair.json
--- a/designs/dtuq_pair.json
+++ b/designs/dtuq_pair.json
@@ -68,7 +68,9 @@
       "+test=core_reset",
       "+test=apb_reset",
       "+test=apb_map",
-      "+test=table_races"
+      "+test=table_races",
+      "+test=late",
+      "+test=late_status"
     ],
     "instance": "dut.u_pair0",
     "timescale": "1ns/1ps"
diff -u a/tb/dtuq_ref_pkg.sv b/tb/dtuq_ref_pkg.sv
--- a/tb/dtuq_ref_pkg.sv
+++ b/tb/dtuq_ref_pkg.sv
@@ -360,8 +360,16 @@
     int failed;
     int lost;
     int duplicate;
+    int late;
     int released;
 
+    // Copies decided while their number may still have been the head. The
+    // queue drops such a copy in the window if it is decided before the
+    // release and as late after it, so LATE may read up to late + unsure.
+    int unsure;
+    int unsure_bad;
+    bit ambiguous;
+
     function new(int line);
       this.line = line;
       core_reset();
@@ -392,7 +400,11 @@
       failed = 0;
       lost = 0;
       duplicate = 0;
+      late = 0;
       released = 0;
+      unsure = 0;
+      unsure_bad = 0;
+      ambiguous = 0;
     endfunction
 
     // A new page count per DTU empties the slots without counting them
@@ -489,14 +501,48 @@
         synchronized = 0;
     endfunction
 
+    // True when unsure copies leave it open whether the line is synchronized
+    function bit sync_unknown();
+      return synchronized && bad_run + unsure_bad >= RESYNC_COUNT - window;
+    endfunction
+
+    function bit release_pending(int seq);
+      foreach (releases[i])
+        if (releases[i].seq == seq)
+          return 1;
+      return 0;
+    endfunction
+
+    // The test has read LATE after unsure copies and takes that count
+    function bit settle_unsure(int seen);
+      int more;
+      more = (seen - late) & 16'hffff;
+      if (more > unsure)
+        return 0;
+      late += more;
+      repeat (more)
+        count_bad();
+      unsure = 0;
+      unsure_bad = 0;
+      return 1;
+    endfunction
+
     function void store(dtu_item item);
       held[item.seq] = 1;
       stored[item.seq] = item;
       writing = item;
       bad_run = 0;
+      unsure_bad = 0;
       synchronized = 1;
     endfunction
 
+    // A passing copy behind the window counts in both DUPLICATE and LATE
+    function void drop_late();
+      duplicate++;
+      late++;
+      count_bad();
+    endfunction
+
     // First word of a returned packet
     function void packet_start(dtu_item item);
       int d;
@@ -511,6 +557,8 @@
         next = item.seq;
       end
       d = distance(item.seq);
+      if (d >= 128 && sync_unknown())
+        ambiguous = 1;
       if (d < window) begin
         if (held[item.seq])
           duplicate++;
@@ -529,9 +577,12 @@
         end
         release_heads();
         store(item);
-      end else begin
+      end else if (release_pending(item.seq)) begin
         duplicate++;
-        count_bad();
+        unsure++;
+        unsure_bad++;
+      end else begin
+        drop_late();
       end
       follow_wait();
     endfunction
@@ -582,8 +633,7 @@
           while (next != got.seq) begin
             lost++;
             if (racing != null && racing.seq == next) begin
-              duplicate++;
-              count_bad();
+              drop_late();
               racing = null;
             end
             next = (next + 1) & 255;
diff -u a/tb/dtuq_tb.sv b/tb/dtuq_tb.sv
--- a/tb/dtuq_tb.sv
+++ b/tb/dtuq_tb.sv
@@ -154,6 +154,7 @@
   localparam int REG_UPDATES_DISCARDED = 12;
   localparam int REG_SWITCH_ERRORS = 13;
   localparam int REG_WINDOW = 14;
+  localparam int REG_DTUS_LATE = 15;
 
   function automatic bit [11:0] switch_count_address(int line);
     return 12'(12'h040 + 4 * line);
@@ -744,6 +745,9 @@
         queues[line].racing = return_current[line];
       else
         queues[line].packet_start(return_current[line]);
+      if (queues[line].ambiguous)
+        fail($sformatf("test set-up: line %0d decided seq %0d while unsure copies left its synchronization open",
+                       line, return_current[line].seq));
     end
     item = return_current[line];
     word = return_word[line];
@@ -1097,16 +1101,20 @@
     bit [11:0] address;
     bit [31:0] mask;
     bit [31:0] value;
+    int span;
     string name;
   } register_check_t;
 
   register_check_t register_checks[$];
 
-  function automatic void expect_register(bit [11:0] address, bit [31:0] mask, bit [31:0] value, string name);
+  // A span above 0 accepts any count from value to value + span
+  function automatic void expect_register(bit [11:0] address, bit [31:0] mask, bit [31:0] value, string name,
+                                          int span = 0);
     register_check_t check;
     check.address = address;
     check.mask = mask;
     check.value = value;
+    check.span = span;
     check.name = name;
     register_checks.push_back(check);
   endfunction
@@ -1117,9 +1125,14 @@
     while (register_checks.size() > 0) begin
       check = register_checks.pop_front();
       apb_read(check.address, data);
-      if ((data & check.mask) !== (check.value & check.mask))
+      if (check.span > 0) begin
+        if (((data - check.value) & check.mask) > 32'(check.span))
+          fail($sformatf("%s: read %08h at %03h, expected %08h to %08h (mask %08h)", check.name, data,
+                         check.address, check.value, check.value + check.span, check.mask));
+      end else if ((data & check.mask) !== (check.value & check.mask)) begin
         fail($sformatf("%s: read %08h at %03h, expected %08h (mask %08h)", check.name, data, check.address,
                        check.value, check.mask));
+      end
     end
   endtask
 
@@ -1360,6 +1373,8 @@
       expect_register(line_address(line, REG_DTUS_FAILED), 32'h0000_ffff, 32'(queue.failed), {where, " DTUS_FAILED"});
       expect_register(line_address(line, REG_DTUS_LOST), 32'h0000_ffff, 32'(queue.lost), {where, " DTUS_LOST"});
       expect_register(line_address(line, REG_DTUS_DUPLICATE), 32'h0000_ffff, 32'(queue.duplicate), {where, " DTUS_DUPLICATE"});
+      expect_register(line_address(line, REG_DTUS_LATE), 32'h0000_ffff, 32'(queue.late), {where, " DTUS_LATE"},
+                      queue.unsure);
       expect_register(line_address(line, REG_WINDOW), queue.ever_synchronized ? 32'h003f_01ff : 32'h003f_0100,
                       {10'h0, 6'(queue.window), 7'h0, queue.synchronized, 8'(queue.next)}, {where, " WINDOW"});
     endfunction
@@ -1373,6 +1388,8 @@
     expect_register(line_address(line, REG_DTUS_FAILED), 32'h0000_ffff, 32'(queues[line].failed), {where, " DTUS_FAILED"});
     expect_register(line_address(line, REG_DTUS_LOST), 32'h0000_ffff, 32'(queues[line].lost), {where, " DTUS_LOST"});
     expect_register(line_address(line, REG_DTUS_DUPLICATE), 32'h0000_ffff, 32'(queues[line].duplicate), {where, " DTUS_DUPLICATE"});
+    expect_register(line_address(line, REG_DTUS_LATE), 32'h0000_ffff, 32'(queues[line].late), {where, " DTUS_LATE"},
+                    queues[line].unsure);
   endfunction
 
   // The active half's reset value is not specified, so its polarity is
@@ -1475,6 +1492,8 @@
       "apb_reset": steps.run_apb_reset();
       "apb_map": steps.run_apb_map();
       "table_races": steps.run_table_races();
+      "late": steps.run_late();
+      "late_status": steps.run_late_status();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     if (!finished) begin
diff -u a/tb/dtuq_tb_tests.svh b/tb/dtuq_tb_tests.svh
--- a/tb/dtuq_tb_tests.svh
+++ b/tb/dtuq_tb_tests.svh
@@ -575,6 +575,7 @@
     expect_register(line_address(line, REG_DTUS_FAILED), 32'h0000_ffff, 32'(queue.failed), {where, " DTUS_FAILED"});
     expect_register(line_address(line, REG_DTUS_LOST), 32'h0000_ffff, 32'(queue.lost), {where, " DTUS_LOST"});
     expect_register(line_address(line, REG_DTUS_DUPLICATE), 32'h0000_ffff, 32'(queue.duplicate), {where, " DTUS_DUPLICATE"});
+    expect_register(line_address(line, REG_DTUS_LATE), 32'h0000_ffff, 32'(queue.late), {where, " DTUS_LATE"}, queue.unsure);
     expect_register(line_address(line, REG_WINDOW), queue.ever_synchronized ? 32'h003f_01ff : 32'h003f_0100,
                     {10'h0, 6'(queue.window), 7'h0, queue.synchronized, 8'(queue.next)}, {where, " WINDOW"});
     check_registers();
@@ -1514,7 +1515,9 @@
     apb_write(line_address(0, REG_DTUS_SENT), 32'hffff);
     apb_write(line_address(0, REG_SWITCH_STATUS), 32'hffff_ffff);
     apb_write(line_address(15, REG_WINDOW), 32'hffff_ffff);
-    partition_unlisted = '{15, 16, 31, 47, 63};
+    apb_write(line_address(1, REG_DTUS_LATE), 32'hffff_ffff);
+    apb_write(line_address(14, REG_DTUS_LATE), 32'h0000_0001);
+    partition_unlisted = '{16, 31, 63};
     for (int partition = 0; partition < 8; partition++)
       foreach (partition_unlisted[i]) begin
         bit [11:0] address;
@@ -1549,3 +1552,409 @@
     wait_cycles(40);
     apb_expect(ADDRESS_ID, 32'hffff_ffff, ID_VALUE, "ID back in functional mode");
   endtask
+
+  // Late copies
+  // Copies that each line dropped in the window, counted by the tests
+  // themselves, so that DUPLICATE - LATE can be checked against them.
+  int window_drops [LINES];
+
+  // New numbers from next, returned in order and released
+  task automatic release_new(int line, int count);
+    int first;
+    first = queues[line].next;
+    for (int seq = first; seq < first + count; seq++)
+      void'(send(line, seq));
+    wait_released(line);
+  endtask
+
+  // Explicit reads of the two counters against the model
+  task automatic expect_late(int line, string what);
+    apb_expect(line_address(line, REG_DTUS_DUPLICATE), 32'h0000_ffff, {16'h0, 16'(queues[line].duplicate)},
+               $sformatf("line %0d DTUS_DUPLICATE %s", line, what));
+    apb_expect(line_address(line, REG_DTUS_LATE), 32'h0000_ffff, {16'h0, 16'(queues[line].late)},
+               $sformatf("line %0d DTUS_LATE %s", line, what));
+  endtask
+
+  // A copy of the head follows it on the link, `offset` cycles after its last
+  // word. Returns 1 when LATE counted it.
+  task automatic copy_behind_head(int line, int offset, output int moved);
+    int late_before;
+    dtu_item head;
+    dtu_item copy;
+    bit [31:0] data;
+    late_before = queues[line].late;
+    head = send(line, queues[line].next);
+    while (head.first_word == 0)
+      @(posedge clk);
+    copy = make_copy(line, head.seq, 1'b1, null);
+    copy.not_before = head.first_word + head.words.size() - 1 + offset;
+    return_queue[line].push_back(copy);
+    wait_released(line);
+    wait_cycles(10);
+    if (copy.first_word != head.first_word + head.words.size() + offset)
+      fail($sformatf("test set-up: copy of seq %0d started %0d cycles after the head's last word", head.seq,
+                     copy.first_word - head.first_word - head.words.size() + 1));
+    if (queues[line].unsure != 1)
+      fail("test set-up: the model did not take the copy as racing the release");
+    apb_read(line_address(line, REG_DTUS_LATE), data);
+    if (!queues[line].settle_unsure(int'(data[15:0])))
+      fail($sformatf("line %0d DTUS_LATE read %0d after one copy of the head, expected %0d or %0d", line,
+                     data[15:0], late_before, late_before + 1));
+    moved = queues[line].late - late_before;
+    window_drops[line] += 1 - moved;
+    expect_late(line, "after a copy of the head");
+  endtask
+
+  // The copy of the head from 0 to 5 cycles after its last word. Decided
+  // before the head's release it is dropped in the window, and after it as
+  // late. With no other word of the line waiting, the release comes a fixed
+  // time after the last word, and only the copy right behind it is decided
+  // before.
+  task automatic late_at_release(int line);
+    int moved [6];
+    int turn;
+    int held;
+    for (int offset = 0; offset < 6; offset++)
+      copy_behind_head(line, offset, moved[offset]);
+    turn = -1;
+    for (int offset = 0; offset < 6; offset++) begin
+      if (moved[offset] == 1)
+        note($sformatf("copy of the head %0d cycles after its last word: late", offset));
+      else
+        note($sformatf("copy of the head %0d cycles after its last word: in the window", offset));
+      if (moved[offset] == 1 && turn < 0)
+        turn = offset;
+      if (moved[offset] == 0 && turn >= 0)
+        fail($sformatf("copy of the head %0d cycles after its last word was dropped in the window, one %0d cycles after it was late",
+                       offset, turn));
+    end
+    if (turn < 0)
+      fail($sformatf("line %0d: no copy of the head up to 5 cycles after its last word was counted late", line));
+    if (turn != 1)
+      fail($sformatf("line %0d: the first late copy of the head came %0d cycles after its last word, expected 1", line,
+                     turn));
+
+    // Copies in the window, of a held number and of a copy being written
+    held = queues[line].next + 1;
+    void'(send(line, held));
+    void'(send(line, held));
+    wait_returned(line);
+    void'(send(line, held));
+    void'(send(line, held - 1));
+    wait_released(line);
+    window_drops[line] += 2;
+    expect_late(line, "after copies in the window");
+  endtask
+
+  // Copy of a head that the timeout skipped
+  task automatic late_after_timeout(int line);
+    int head;
+    head = queues[line].next;
+    set_timeout(line, 60);
+    void'(send(line, head + 1));
+    wait_output(line, (head + 1) & 255, 1000);
+    void'(send(line, head));
+    wait_returned(line);
+    set_timeout(line, 0);
+    if (queues[line].lost != 1)
+      fail("test set-up: the model did not skip the head");
+    expect_late(line, "after a copy of a number skipped by the timeout");
+  endtask
+
+  // Copy of a head that an ahead number skipped
+  task automatic late_after_ahead(int line);
+    int head;
+    int window;
+    head = queues[line].next;
+    window = queues[line].window;
+    void'(send(line, head + window));
+    for (int seq = head + 1; seq < head + window; seq++)
+      void'(send(line, seq));
+    wait_released(line);
+    void'(send(line, head));
+    wait_returned(line);
+    if (queues[line].lost != 1)
+      fail("test set-up: the model did not skip the head");
+    expect_late(line, "after a copy of a number skipped by an ahead number");
+  endtask
+
+  // A late copy ends synchronization, a copy of a released number is then
+  // taken as ahead, and once the line is synchronized again a copy behind
+  // its new window is late.
+  task automatic late_across_resync(int line);
+    int limit;
+    int next;
+    int target;
+    int late_before;
+    limit = RESYNC_COUNT - queues[line].window;
+    release_new(line, 3);
+    next = queues[line].next;
+    for (int i = 0; i < limit - 1; i++)
+      void'(send(line, int'(random32()), 1'b0));
+    void'(send(line, next - 2));
+    window_expect_synchronized(line, 1'b0, "after a late copy at the limit");
+    expect_late(line, "after a late copy that ended synchronization");
+
+    late_before = queues[line].late;
+    target = (next - 3) & 255;
+    void'(send(line, target));
+    wait_returned(line);
+    wait_cycles(300);
+    window_expect_synchronized(line, 1'b1, "after a copy taken as ahead");
+    if (queues[line].late != late_before || queues[line].next == next)
+      fail("test set-up: the model did not take the copy as ahead");
+    for (int seq = queues[line].next; seq != target; seq = (seq + 1) & 255)
+      void'(send(line, seq));
+    wait_released(line);
+    expect_late(line, "after a copy taken as ahead while not synchronized");
+
+    void'(send(line, queues[line].next - 5));
+    wait_returned(line);
+    expect_late(line, "after a late copy behind the new window");
+  endtask
+
+  // Late copies of both lines of a partition decided in the same cycle. The
+  // first line releases its head, which holds its next copy at the line's
+  // input until the release has read the SRAM, and the second line's copy
+  // comes in a cycle later each time until the two meet.
+  task automatic late_on_both_lines(int partition);
+    int first;
+    int second;
+    first = 2 * partition;
+    second = first + 1;
+    return_random_pick = 1'b0;
+    for (int offset = 0; offset <= 4; offset++) begin
+      dtu_item head;
+      dtu_item copy_first;
+      dtu_item copy_second;
+      longint last_word;
+      head = send(first, queues[first].next);
+      while (head.first_word == 0)
+        @(posedge clk);
+      last_word = head.first_word + head.words.size() - 1;
+      copy_first = make_copy(first, head.seq - 8, 1'b1, null);
+      copy_first.not_before = last_word + 1;
+      return_queue[first].push_back(copy_first);
+      copy_second = make_copy(second, queues[second].next - 8, 1'b1, null);
+      copy_second.not_before = last_word + head.words.size() + 1 + offset;
+      return_queue[second].push_back(copy_second);
+      wait_released(first);
+      wait_returned(second);
+      if (copy_first.first_word != last_word + 2 || copy_second.first_word != last_word + head.words.size() + 2 + offset)
+        fail("test set-up: the late copies did not start on time");
+      wait_cycles(10);
+      expect_late(first, "after late copies on both lines");
+      expect_late(second, "after late copies on both lines");
+    end
+    return_random_pick = 1'b1;
+  endtask
+
+  task automatic run_late();
+    int used [$];
+    start_run(60000);
+    used = '{2, 4, 5, 6, 8, 9};
+    foreach (used[i]) begin
+      set_dtu_bytes(used[i], 64);
+      release_new(used[i], 2);
+    end
+
+    late_at_release(2);
+    late_after_timeout(4);
+    late_after_ahead(5);
+    late_across_resync(6);
+    late_on_both_lines(4);
+    wait_drain(2000);
+
+    // Each line's DUPLICATE - LATE counts its copies dropped in the window
+    foreach (used[i]) begin
+      int line;
+      bit [31:0] duplicate;
+      bit [31:0] late;
+      line = used[i];
+      apb_read(line_address(line, REG_DTUS_DUPLICATE), duplicate);
+      apb_read(line_address(line, REG_DTUS_LATE), late);
+      note($sformatf("line %0d: DTUS_DUPLICATE %0d, DTUS_LATE %0d", line, duplicate[15:0], late[15:0]));
+      if (late[15:0] == 0 || 16'(duplicate - late) != 16'(window_drops[line]))
+        fail($sformatf("line %0d: DTUS_DUPLICATE %0d - DTUS_LATE %0d, expected %0d copies dropped in the window and late copies",
+                       line, duplicate[15:0], late[15:0], window_drops[line]));
+    end
+    // Word 15 and no other word of the line holds the count
+    foreach (used[i])
+      apb_expect(line_address(used[i], 31), 32'hffff_ffff, 32'h0,
+                 $sformatf("unlisted word %0d of partition %0d beside a late count", 32 * (used[i] % 2) + 31,
+                           used[i] / 2));
+    // Word 15 ignores writes, and a write is answered with zero data
+    foreach (used[i]) begin
+      apb_write(line_address(used[i], REG_DTUS_LATE), 32'hffff_ffff);
+      expect_late(used[i], "after a write to it");
+    end
+    for (int line = 0; line < LINES; line++)
+      expect_reorder_status(line);
+    check_line_status(2);
+  endtask
+
+  // One late copy whose first word is on rs_ret in cycle start, and a read
+  // of word `index` started `offset` cycles from it. Returns whether the
+  // read saw the copy counted, and fails on any other value.
+  task automatic read_across_count(int line, int index, int offset, output bit moved);
+    dtu_item copy;
+    longint start;
+    int count_before;
+    bit [31:0] data;
+    string name;
+    count_before = index == REG_DTUS_LATE ? queues[line].late : queues[line].duplicate;
+    name = index == REG_DTUS_LATE ? "DTUS_LATE" : "DTUS_DUPLICATE";
+    start = cycle + 40;
+    copy = make_copy(line, queues[line].next - 100, 1'b1, null);
+    copy.not_before = start - 1;
+    return_queue[line].push_back(copy);
+    wait_until_cycle(start + offset);
+    #(period_ns / 4.0);
+    apb_read(line_address(line, index), data);
+    wait_returned(line);
+    if (copy.first_word != start)
+      fail("test set-up: late copy did not start on time");
+    moved = data[15:0] != 16'(count_before);
+    if (data[15:0] != 16'(count_before) && data[15:0] != 16'(count_before + 1))
+      fail($sformatf("line %0d %s read %04h from %0d cycles after a late copy, expected %04h or %04h", line, name,
+                     data[15:0], offset, 16'(count_before), 16'(count_before + 1)));
+  endtask
+
+  // Late copies in a row, between new numbers at least every 40 copies to keep
+  // the line synchronized
+  task automatic late_copies(int line, int count);
+    int fresh;
+    fresh = queues[line].next;
+    void'(send(line, fresh));
+    for (int i = 1; i <= count; i++) begin
+      void'(send(line, fresh - 100));
+      if (i % 40 == 0) begin
+        fresh++;
+        void'(send(line, fresh));
+      end
+    end
+    void'(send(line, fresh + 1));
+    wait_released(line, 20000);
+  endtask
+
+  // Reads of DUPLICATE and LATE swept one cycle apart across the cycle in
+  // which a late copy reaches both counters, in test mode where an APB access
+  // reaches the partition in a fixed cycle. Both counters take the copy in
+  // the same cycle, so each read returns the old or the new count and the two
+  // sweeps turn at the same offset. LATE is brought to 255 so that its read
+  // at the turn sees the carry into bit 8.
+  task automatic late_read_timing(int line);
+    int offsets [$];
+    int turn_duplicate;
+    int turn_late;
+    bit moved;
+    offsets = '{-12, -11, -10, -9, -8, -7, -6, -5, -4, -3, -2};
+    test_mode = 1'b1;
+    wait_cycles(20);
+    turn_duplicate = -1;
+    foreach (offsets[i]) begin
+      read_across_count(line, REG_DTUS_DUPLICATE, offsets[i], moved);
+      if (moved && turn_duplicate < 0)
+        turn_duplicate = i;
+      if (!moved && turn_duplicate >= 0)
+        fail($sformatf("DTUS_DUPLICATE read from %0d cycles missed a copy that a read from %0d cycles saw",
+                       offsets[i], offsets[turn_duplicate]));
+    end
+    if (turn_duplicate <= 0)
+      fail("test set-up: the reads of DTUS_DUPLICATE do not cross the cycle in which it counts");
+    note($sformatf("DTUS_DUPLICATE read from %0d cycles after a late copy's first word counts it", offsets[turn_duplicate]));
+
+    late_copies(line, 255 - turn_duplicate - queues[line].late);
+    expect_late(line, "before the swept reads");
+    turn_late = -1;
+    foreach (offsets[i]) begin
+      read_across_count(line, REG_DTUS_LATE, offsets[i], moved);
+      if (moved && turn_late < 0)
+        turn_late = i;
+    end
+    if (turn_late != turn_duplicate)
+      fail($sformatf("DTUS_LATE read from %0d cycles after a late copy first counts it, DTUS_DUPLICATE from %0d",
+                     turn_late < 0 ? 99 : offsets[turn_late], offsets[turn_duplicate]));
+    test_mode = 1'b0;
+    wait_cycles(40);
+    expect_late(line, "after the swept reads");
+  endtask
+
+  // Core reset pulses from 0 to 8 cycles after a late copy's first word, with
+  // the counter already above 0. The first read after the reset returns 0,
+  // whether the copy had reached the counter or not.
+  task automatic late_core_reset(int line);
+    for (int offset = 0; offset <= 8; offset++) begin
+      dtu_item copy;
+      longint start;
+      bit [31:0] data;
+      set_dtu_bytes(line, 64);
+      release_new(line, 2);
+      late_copies(line, 1);
+      expect_late(line, "before the core reset");
+      start = cycle + 20;
+      copy = make_copy(line, queues[line].next - 100, 1'b1, null);
+      copy.not_before = start - 1;
+      return_queue[line].push_back(copy);
+      wait_until_cycle(start + offset);
+      rst_n <= 1'b0;
+      wait_cycles(20);
+      rst_n <= 1'b1;
+      if (copy.first_word != start)
+        fail("test set-up: late copy did not start on time");
+      wait_cycles(20);
+      apb_read(line_address(line, REG_DTUS_LATE), data);
+      if (data != 32'h0)
+        fail($sformatf("first read of line %0d DTUS_LATE after a core reset %0d cycles from a late copy returned %0d",
+                       line, offset, data));
+      expect_late(line, "after the core reset");
+    end
+
+    // Counting starts again from 0
+    set_dtu_bytes(line, 64);
+    release_new(line, 2);
+    late_copies(line, 3);
+    expect_reorder_status(line);
+  endtask
+
+  // The count on both sides of the carry into bit 12
+  task automatic late_count_carry(int line);
+    late_copies(line, 4095 - queues[line].late);
+    expect_late(line, "at 4,095");
+    late_copies(line, 1);
+    expect_late(line, "at 4,096");
+  endtask
+
+  // Late copies up to a count, in blocks that each release within the wait of
+  // late_copies
+  task automatic late_copies_to(int line, int count);
+    while (queues[line].late < count)
+      late_copies(line, count - queues[line].late < 2000 ? count - queues[line].late : 2000);
+  endtask
+
+  // The count across the carry into bit 15, and through 65,535 back to 0
+  task automatic late_count_wrap(int line);
+    late_copies_to(line, 32767);
+    expect_late(line, "at 32,767");
+    late_copies(line, 1);
+    expect_late(line, "at 32,768");
+    late_copies_to(line, 65535);
+    expect_late(line, "at 65,535");
+    late_copies(line, 1);
+    expect_late(line, "at 0 after 65,535");
+    late_copies(line, 1);
+    expect_late(line, "at 1 after 65,535");
+  endtask
+
+  task automatic run_late_status();
+    start_run(400000);
+    set_dtu_bytes(10, 64);
+    release_new(10, 2);
+    late_read_timing(10);
+    late_count_carry(10);
+    late_count_wrap(10);
+    late_core_reset(12);
+    wait_drain(2000);
+    for (int line = 0; line < LINES; line++)
+      expect_reorder_status(line);
+  endtask
