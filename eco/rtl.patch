diff --git a/rtl/dtuq_pair.sv b/rtl/dtuq_pair.sv
--- a/rtl/dtuq_pair.sv
+++ b/rtl/dtuq_pair.sv
@@ -108,6 +108,7 @@ module dtuq_pair #(
   logic [1:0]   ev_failed;
   logic [1:0]   ev_lost;
   logic [1:0]   ev_duplicate;
+  logic [1:0]   ev_late;
   logic [7:0]   win_next0;
   logic [7:0]   win_next1;
   logic [1:0]   win_synced;
@@ -243,6 +244,7 @@ module dtuq_pair #(
     .ev_failed      (ev_failed),
     .ev_lost        (ev_lost),
     .ev_duplicate   (ev_duplicate),
+    .ev_late        (ev_late),
     .win_next0      (win_next0),
     .win_next1      (win_next1),
     .win_synced     (win_synced),
@@ -283,6 +285,7 @@ module dtuq_pair #(
     .ev_failed            (ev_failed),
     .ev_lost              (ev_lost),
     .ev_duplicate         (ev_duplicate),
+    .ev_late              (ev_late),
     .ev_symbol_error      (ev_symbol_error),
     .ev_update_discarded  (ev_update_discarded),
     .ev_switch_error      (ev_switch_error),
diff --git a/rtl/dtuq_reorder.sv b/rtl/dtuq_reorder.sv
--- a/rtl/dtuq_reorder.sv
+++ b/rtl/dtuq_reorder.sv
@@ -38,6 +38,7 @@ module dtuq_reorder #(
   output logic [1:0]   ev_failed,
   output logic [1:0]   ev_lost,
   output logic [1:0]   ev_duplicate,
+  output logic [1:0]   ev_late,
   output logic [7:0]   win_next0,
   output logic [7:0]   win_next1,
   output logic [1:0]   win_synced,
@@ -131,6 +132,7 @@ module dtuq_reorder #(
     .ev_failed     (ev_failed[0]),
     .ev_lost       (ev_lost[0]),
     .ev_duplicate  (ev_duplicate[0]),
+    .ev_late       (ev_late[0]),
     .win_next      (win_next0),
     .win_synced    (win_synced[0]),
     .win_slots     (win_slots0)
@@ -164,6 +166,7 @@ module dtuq_reorder #(
     .ev_failed     (ev_failed[1]),
     .ev_lost       (ev_lost[1]),
     .ev_duplicate  (ev_duplicate[1]),
+    .ev_late       (ev_late[1]),
     .win_next      (win_next1),
     .win_synced    (win_synced[1]),
     .win_slots     (win_slots1)
diff --git a/rtl/dtuq_reorder_line.sv b/rtl/dtuq_reorder_line.sv
--- a/rtl/dtuq_reorder_line.sv
+++ b/rtl/dtuq_reorder_line.sv
@@ -37,6 +37,7 @@ module dtuq_reorder_line #(
   output logic         ev_failed,
   output logic         ev_lost,
   output logic         ev_duplicate,
+  output logic         ev_late,
   output logic [7:0]   win_next,
   output logic         win_synced,
   output logic [5:0]   win_slots
@@ -338,11 +339,13 @@ module dtuq_reorder_line #(
       ev_failed    <= 1'b0;
       ev_lost      <= 1'b0;
       ev_duplicate <= 1'b0;
+      ev_late      <= 1'b0;
     end else begin
       ev_released  <= release_start;
       ev_failed    <= fail;
       ev_lost      <= skip;
       ev_duplicate <= duplicate;
+      ev_late      <= behind_taken;
     end
   end
 
diff --git a/rtl/dtuq_status_port.sv b/rtl/dtuq_status_port.sv
--- a/rtl/dtuq_status_port.sv
+++ b/rtl/dtuq_status_port.sv
@@ -38,6 +38,7 @@ module dtuq_status_port (
   input  logic [1:0]  ev_failed,
   input  logic [1:0]  ev_lost,
   input  logic [1:0]  ev_duplicate,
+  input  logic [1:0]  ev_late,
   input  logic [1:0]  ev_symbol_error,
   input  logic [1:0]  ev_update_discarded,
   input  logic [1:0]  ev_switch_error,
@@ -60,6 +61,7 @@ module dtuq_status_port (
   localparam int FIRST_COUNTER   = 6;
   localparam int COUNTERS        = 8;
   localparam int WINDOW          = 14;
+  localparam int LATE            = 15;
 
   localparam logic [9:0] DTU_BYTES_MIN = 10'd64;
   localparam logic [9:0] DTU_BYTES_MAX = 10'd1020;
@@ -91,8 +93,10 @@ module dtuq_status_port (
   logic        access_line;
   logic [14:0] word_hit;
   logic [1:0]  line_hit;
+  logic        late_hit;
 
   assign access_line = access_addr[5];
+  assign late_hit    = access_valid && !access_addr[4] && (access_addr[3:0] == 4'(LATE));
 
   always_comb begin
     for (int i = 0; i < WORDS; i++)
@@ -152,6 +156,23 @@ module dtuq_status_port (
     end
   end
 
+  // Late copies
+  // Word 15 has its own event register, counter and select, apart from the
+  // arrays above, so the registers of the frozen netlist keep their names.
+  logic [1:0]       late_event;
+  logic [1:0][15:0] late_count;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      late_event <= '0;
+      late_count <= '0;
+    end else begin
+      late_event <= ev_late;
+      for (int l = 0; l < 2; l++)
+        late_count[l] <= late_count[l] + 16'(late_event[l]);
+    end
+  end
+
   // Read words
   logic [1:0][WORDS-1:0][31:0] word;
 
@@ -180,15 +201,19 @@ module dtuq_status_port (
 
   // Read select stage
   logic [1:0][WORDS-1:0] select;
+  logic [1:0]            late_select;
   logic                  answer;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      select <= '0;
-      answer <= 1'b0;
+      select      <= '0;
+      late_select <= '0;
+      answer      <= 1'b0;
     end else begin
-      for (int l = 0; l < 2; l++)
-        select[l] <= access_write ? '0 : (word_hit & {WORDS{line_hit[l]}});
+      for (int l = 0; l < 2; l++) begin
+        select[l]      <= access_write ? '0 : (word_hit & {WORDS{line_hit[l]}});
+        late_select[l] <= !access_write && late_hit && line_hit[l];
+      end
       answer <= access_valid;
     end
   end
@@ -201,6 +226,8 @@ module dtuq_status_port (
     for (int l = 0; l < 2; l++)
       for (int i = 0; i < WORDS; i++)
         read_data = read_data | (word[l][i] & {32{select[l][i]}});
+    for (int l = 0; l < 2; l++)
+      read_data = read_data | ({16'd0, late_count[l]} & {32{late_select[l]}});
   end
 
   always_ff @(posedge clk) begin
