diff -ru a/rtl/kasama_gmt.sv b/rtl/kasama_gmt.sv
--- a/rtl/kasama_gmt.sv
+++ b/rtl/kasama_gmt.sv
@@ -254,6 +254,10 @@
   logic [BROADCAST_BITS-1:0] bc_data;
   logic map_miss;
   logic port_miss;
+  logic sweep_begin;
+  logic sweep_close;
+  logic [PARTITIONS-1:0] sweep_enable;
+  logic sweep_done;
   logic [PARTITIONS-1:0] port_active;
 
   read_scheduler u_read_scheduler (
@@ -278,7 +282,11 @@
     .bc_map_good  (bc_map_good),
     .bc_data      (bc_data),
     .map_miss     (map_miss),
-    .port_miss    (port_miss)
+    .port_miss    (port_miss),
+    .sweep_begin  (sweep_begin),
+    .sweep_close  (sweep_close),
+    .sweep_enable (sweep_enable),
+    .sweep_done   (sweep_done)
   );
 
   // configuration
@@ -513,14 +521,32 @@
   );
 
   // merge sort and output register
+  logic [OUTPUT_PLACES*64-1:0] sorted_data;
+  logic [OUTPUT_PLACES-2:0] out_status;
+
   merge_sort u_merge_sort (
     .clk       (clk),
     .rst_n     (merge_rst_n),
     .scan_en   (scan_en),
     .sort_valid(sort_valid),
     .sort_data (sort_data),
+    .sweep_begin    (sweep_begin),
+    .sweep_close    (sweep_close),
+    .sweep_enable   (sweep_enable),
+    .sweep_port_miss(port_miss),
+    .sweep_done     (sweep_done),
+    .sweep_map_good (bc_map_good),
+    .out_status(out_status),
     .out_valid (out_valid),
-    .out_data  (out_data)
+    .out_data  (sorted_data)
   );
 
+  // Bit 63 of places 0 to 6 carries the word's status; place 7 keeps the sorted word's bit 63, which is 0
+  always_comb begin
+    out_data = sorted_data;
+    for (int place = 0; place < OUTPUT_PLACES - 1; place++) begin
+      out_data[64*place + 63] = out_status[place];
+    end
+  end
+
 endmodule
diff -ru a/rtl/merge_sort.sv b/rtl/merge_sort.sv
--- a/rtl/merge_sort.sv
+++ b/rtl/merge_sort.sv
@@ -10,6 +10,15 @@
   input  logic [PARTITIONS-1:0] sort_valid,
   input  logic [PARTITIONS-1:0][LANES*64-1:0] sort_data,
 
+  // sweep events of the read scheduler, and the word's status as loaded with it
+  input  logic sweep_begin,
+  input  logic sweep_close,
+  input  logic [PARTITIONS-1:0] sweep_enable,
+  input  logic sweep_port_miss,
+  input  logic sweep_done,
+  input  logic sweep_map_good,
+  output logic [OUTPUT_PLACES-2:0] out_status,
+
   output logic out_valid,
   output logic [OUTPUT_PLACES*64-1:0] out_data
 );
@@ -171,4 +180,104 @@
     end
   end
 
+  // Word status
+  // The scheduler's events are registered here, so that only their own wires cross the partition row, each with a
+  // whole cycle. The merge loads a sweep's word 25 cycles after the sweep starts, and a sweep can start 14 cycles
+  // after the one before, so the status passes through two stages: one taken at the sweep start, and one taken
+  // when the sweep is done, before the next start can overwrite the first.
+  logic event_begin;
+  logic event_close;
+  logic [PARTITIONS-1:0] event_enable;
+  logic event_port_miss;
+  logic event_done;
+  logic event_map_good;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      event_begin <= 1'b0;
+      event_close <= 1'b0;
+      event_enable <= '0;
+      event_port_miss <= 1'b0;
+      event_done <= 1'b0;
+      event_map_good <= 1'b0;
+    end else begin
+      event_begin <= sweep_begin;
+      event_close <= sweep_close;
+      event_enable <= sweep_enable;
+      event_port_miss <= sweep_port_miss;
+      event_done <= sweep_done;
+      event_map_good <= sweep_map_good;
+    end
+  end
+
+  // The partitions take the map's good bit with slot 13 on the broadcast ports, three cycles after the sweep is
+  // done, and the word's map miss is that bit
+  logic [2:0] done_delay;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      done_delay <= '0;
+    end else begin
+      done_delay <= {done_delay[1:0], event_done};
+    end
+  end
+
+  logic [PARTITIONS-1:0] start_enable;
+  logic start_port_miss;
+  logic start_close;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      start_enable <= '0;
+      start_port_miss <= 1'b0;
+      start_close <= 1'b0;
+    end else if (event_begin) begin
+      start_enable <= event_enable;
+      start_port_miss <= event_port_miss;
+      start_close <= event_close;
+    end
+  end
+
+  // A start that follows the done sweep within 16 cycles makes its word suspect too. word_open marks that no sweep
+  // has started since the done one, so that only the next start counts.
+  logic [PARTITIONS-1:0] word_enable;
+  logic word_port_miss;
+  logic word_suspect;
+  logic word_map_miss;
+  logic word_open;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      word_enable <= '0;
+      word_port_miss <= 1'b0;
+      word_suspect <= 1'b0;
+      word_map_miss <= 1'b0;
+      word_open <= 1'b0;
+    end else begin
+      word_open <= (event_done | word_open) & !event_begin;
+      if (event_done) begin
+        word_enable <= start_enable;
+        word_port_miss <= start_port_miss;
+        word_suspect <= start_close | event_begin;
+        word_map_miss <= 1'b0;
+      end else begin
+        if (event_begin && event_close && word_open) begin
+          word_suspect <= 1'b1;
+        end
+        if (done_delay[2] && !event_map_good) begin
+          word_map_miss <= 1'b1;
+        end
+      end
+    end
+  end
+
+  // The status bits load with the word and hold until the next one, on the free-running clock
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      out_status <= '0;
+    end else if (high_valid) begin
+      out_status <= {word_port_miss, word_map_miss, word_suspect, word_enable};
+    end
+  end
+
 endmodule
diff -ru a/rtl/read_scheduler.sv b/rtl/read_scheduler.sv
--- a/rtl/read_scheduler.sv
+++ b/rtl/read_scheduler.sv
@@ -29,7 +29,13 @@
   output logic [BROADCAST_BITS-1:0] bc_data,
 
   output logic map_miss,
-  output logic port_miss
+  output logic port_miss,
+
+  // sweep events for the status of the output word
+  output logic sweep_begin,
+  output logic sweep_close,
+  output logic [PARTITIONS-1:0] sweep_enable,
+  output logic sweep_done
 );
 
   localparam logic [3:0] LAST_LOCAL = 4'(BANK_WORDS - 1);
@@ -340,4 +346,12 @@
 
   assign map_miss = loaded_valid & (loaded_local == LAST_LOCAL) & !map_good;
 
+  // Sweep events
+  // sweep_valid and taken_valid together are high in the 15 cycles after a sweep start. A sweep is done, and makes
+  // a word, in the cycle after it issued slot 13 (start + 14).
+  assign sweep_begin = sweep_start;
+  assign sweep_close = sweep_valid | taken_valid;
+  assign sweep_enable = wait_enable;
+  assign sweep_done = sweep_valid & (sweep_local == LAST_LOCAL);
+
 endmodule
