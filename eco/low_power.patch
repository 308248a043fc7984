diff -ruN a/rtl/bop_beat_fifo.sv b/rtl/bop_beat_fifo.sv
--- a/rtl/bop_beat_fifo.sv
+++ b/rtl/bop_beat_fifo.sv
@@ -6,6 +6,7 @@
 ) (
     input  logic                  clk,
     input  logic                  rst,
+    input  logic                  scan_mode,
 
     // WRITE SIDE
     input  logic                  write_open,     // two slots are free and may be written
@@ -60,8 +61,22 @@
     // The two slots at the write pointer are loaded whenever the writer may
     // write, and write_count only moves the pointer. This keeps the late count
     // off the wide slot enables. The writer guarantees that both slots are free.
+    // A slot loads in about one of four cycles in which the traceback runs,
+    // so each slot has a clock gate of its own, opened by its load and by reset.
     for (genvar index = 0; index < DEPTH; index++) begin : g_slot
-        always_ff @(posedge clk) begin
+        logic slot_load;
+        logic slot_clk;
+
+        assign slot_load = write_open && (write_ptr == index || second_ptr == index);
+
+        bop_clock_gate u_slot_gate (
+            .clk         (clk),
+            .enable      (slot_load | rst),
+            .test_enable (scan_mode),
+            .gated_clk   (slot_clk)
+        );
+
+        always_ff @(posedge slot_clk) begin
             if (write_open && write_ptr == index) begin
                 slot[index] <= write_data[0];
             end else if (write_open && second_ptr == index) begin
diff -ruN a/rtl/bop_parse.sv b/rtl/bop_parse.sv
--- a/rtl/bop_parse.sv
+++ b/rtl/bop_parse.sv
@@ -56,11 +56,21 @@
     );
 
     // CODE PRICE TABLES
+    // The tables change only on table beats and reset, so they have a gate of their own and do
+    // not follow the parse gate, which is open whenever the unit is busy.
+    logic              table_clk;
     logic [18:0][11:0] length_price;
     logic [15:0][11:0] offset_price;
     logic [2:0][11:0]  repeat_price;
 
-    always_ff @(posedge group_clk) begin
+    bop_clock_gate u_table_gate (
+        .clk         (clk),
+        .enable      (tbl_we | rst),
+        .test_enable (scan_mode),
+        .gated_clk   (table_clk)
+    );
+
+    always_ff @(posedge table_clk) begin
         if (rst) begin
             length_price <= '0;
             offset_price <= '0;
diff -ruN a/rtl/bop_regfile_2p.sv b/rtl/bop_regfile_2p.sv
--- a/rtl/bop_regfile_2p.sv
+++ b/rtl/bop_regfile_2p.sv
@@ -1,4 +1,4 @@
-// Two-port register file wrapper with its own clock gate and the BIST mux.
+// Two-port register file wrapper with a clock gate for each port and the BIST mux.
 module bop_regfile_2p #(
     parameter int WORDS = 64,
     parameter int BITS  = 64,
@@ -28,7 +28,8 @@
     output logic             bist_fail
 );
 
-    logic             ram_clk;
+    logic             write_clk;
+    logic             read_clk;
     logic             ram_we;
     logic             ram_re;
     logic [ABITS-1:0] ram_waddr;
@@ -54,23 +55,32 @@
 
     assign bist_fail = bist_check && (rdata != bist_expect);
 
-    // CLOCK GATE
-    bop_clock_gate u_gate (
+    // CLOCK GATES
+    // The window is written at almost every parsed position but read only for long matches, so
+    // each port has its own gate and rclk stops in cycles without a read.
+    bop_clock_gate u_write_gate (
         .clk         (clk),
-        .enable      (ram_we | ram_re | gate_open),
+        .enable      (ram_we | gate_open),
         .test_enable (scan_mode),
-        .gated_clk   (ram_clk)
+        .gated_clk   (write_clk)
+    );
+
+    bop_clock_gate u_read_gate (
+        .clk         (clk),
+        .enable      (ram_re | gate_open),
+        .test_enable (scan_mode),
+        .gated_clk   (read_clk)
     );
 
     // MACRO
     if (WORDS == 64 && BITS == 64) begin : g_64x64
         fakeregfile_64x64 u_ram (
-            .wclk      (ram_clk),
+            .wclk      (write_clk),
             .wen_in    (ram_we),
             .waddr_in  (ram_waddr),
             .wdata_in  (ram_wdata),
             .wmask_in  (ram_wmask),
-            .rclk      (ram_clk),
+            .rclk      (read_clk),
             .ren_in    (ram_re),
             .raddr_in  (ram_raddr),
             .rdata_out (rdata)
diff -ruN a/rtl/bop_traceback.sv b/rtl/bop_traceback.sv
--- a/rtl/bop_traceback.sv
+++ b/rtl/bop_traceback.sv
@@ -235,7 +235,9 @@
                 count_next               = 3'd0;
                 bytes_next               = '0;
             end
-            beat_data[beat_count[0] - 1'b1][64] = frame_last;
+            // The index is cast to one bit, because synthesis and the RTL check's
+            // reader took the width of this difference differently.
+            beat_data[1'(beat_count[0] - 1'b1)][64] = frame_last;
         end
 
         // The last beat of a path that ends early waits for the last word.
@@ -290,6 +292,7 @@
     ) u_fifo (
         .clk         (gated_clk),
         .rst         (rst),
+        .scan_mode   (scan_mode),
         .write_open  (word_valid & (~ended | final_pending)),
         .write_count (beat_count),
         .write_data  (beat_data),
