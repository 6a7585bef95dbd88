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
@@ -336,11 +337,13 @@ module dtuq_reorder_line #(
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
@@ -48,7 +49,7 @@ module dtuq_status_port (
   input  logic [5:0]  win_slots1
 );
 
-  localparam int WORDS = 15;
+  localparam int WORDS = 16;
 
   // Word numbers within a line
   localparam int DTU_BYTES       = 0;
@@ -60,6 +61,7 @@ module dtuq_status_port (
   localparam int FIRST_COUNTER   = 6;
   localparam int COUNTERS        = 8;
   localparam int WINDOW          = 14;
+  localparam int LATE            = 15;
 
   localparam logic [9:0] DTU_BYTES_MIN = 10'd64;
   localparam logic [9:0] DTU_BYTES_MAX = 10'd1020;
@@ -89,7 +91,7 @@ module dtuq_status_port (
 
   // Word decode
   logic        access_line;
-  logic [14:0] word_hit;
+  logic [15:0] word_hit;
   logic [1:0]  line_hit;
 
   assign access_line = access_addr[5];
@@ -152,6 +154,21 @@ module dtuq_status_port (
     end
   end
 
+  // Late copies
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
 
@@ -176,6 +193,8 @@ module dtuq_status_port (
         word[l][FIRST_COUNTER+i] = {16'd0, counter[l][i]};
     word[0][WINDOW]          = {10'd0, win_slots0, 7'd0, win_synced[0], win_next0};
     word[1][WINDOW]          = {10'd0, win_slots1, 7'd0, win_synced[1], win_next1};
+    word[0][LATE]            = {16'd0, late_count[0]};
+    word[1][LATE]            = {16'd0, late_count[1]};
   end
 
   // Read select stage
