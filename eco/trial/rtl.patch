diff -ruN a/rtl/kasama_gmt.sv b/rtl/kasama_gmt.sv
--- a/rtl/kasama_gmt.sv
+++ b/rtl/kasama_gmt.sv
@@ -254,6 +254,8 @@
   logic [BROADCAST_BITS-1:0] bc_data;
   logic map_miss;
   logic port_miss;
+  logic word_loaded;
+  logic miss_seen;
   logic [PARTITIONS-1:0] port_active;
 
   read_scheduler u_read_scheduler (
@@ -278,7 +280,9 @@
     .bc_map_good  (bc_map_good),
     .bc_data      (bc_data),
     .map_miss     (map_miss),
-    .port_miss    (port_miss)
+    .port_miss    (port_miss),
+    .word_loaded  (word_loaded),
+    .miss_seen    (miss_seen)
   );
 
   // configuration
@@ -519,6 +523,8 @@
     .scan_en   (scan_en),
     .sort_valid(sort_valid),
     .sort_data (sort_data),
+    .miss_seen (miss_seen),
+    .word_loaded(word_loaded),
     .out_valid (out_valid),
     .out_data  (out_data)
   );
diff -ruN a/rtl/merge_sort.sv b/rtl/merge_sort.sv
--- a/rtl/merge_sort.sv
+++ b/rtl/merge_sort.sv
@@ -9,7 +9,9 @@
 
   input  logic [PARTITIONS-1:0] sort_valid,
   input  logic [PARTITIONS-1:0][LANES*64-1:0] sort_data,
+  input  logic miss_seen,
 
+  output logic word_loaded,
   output logic out_valid,
   output logic [OUTPUT_PLACES*64-1:0] out_data
 );
@@ -149,10 +151,14 @@
     .gated_clk  (output_clk)
   );
 
+  // Bit 63 of every sorted word is 0, so place 0 carries the scheduler's map miss flag there.
+  assign word_loaded = high_valid;
+
   always_comb begin
     for (int place = 0; place < OUTPUT_PLACES; place++) begin
       merged[place] = {partial[PARTITIONS][place], low_half[place]};
     end
+    merged[0][63] = miss_seen;
   end
 
   always_ff @(posedge clk or negedge rst_n) begin
diff -ruN a/rtl/read_scheduler.sv b/rtl/read_scheduler.sv
--- a/rtl/read_scheduler.sv
+++ b/rtl/read_scheduler.sv
@@ -29,7 +29,10 @@
   output logic [BROADCAST_BITS-1:0] bc_data,
 
   output logic map_miss,
-  output logic port_miss
+  output logic port_miss,
+
+  input  logic word_loaded,
+  output logic miss_seen
 );
 
   localparam logic [3:0] LAST_LOCAL = 4'(BANK_WORDS - 1);
@@ -340,4 +343,15 @@
 
   assign map_miss = loaded_valid & (loaded_local == LAST_LOCAL) & !map_good;
 
+  // Map miss flag for the output word, set by a map miss and cleared as the merge loads a word
+  // With events 16 or more cycles apart, a miss comes after the previous event's word is loaded and before its
+  // own, so each word flags its own event. A miss in the cycle of a load goes to the next word.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      miss_seen <= 1'b0;
+    end else begin
+      miss_seen <= map_miss | (miss_seen & !word_loaded);
+    end
+  end
+
 endmodule
