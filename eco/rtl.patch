diff -ruN a/rtl/kasama_gmt.sv b/rtl/kasama_gmt.sv
--- a/rtl/kasama_gmt.sv
+++ b/rtl/kasama_gmt.sv
@@ -254,6 +254,7 @@
   logic [BROADCAST_BITS-1:0] bc_data;
   logic map_miss;
   logic port_miss;
+  logic [PARTITIONS-1:0] port_active;
 
   read_scheduler u_read_scheduler (
     .clk          (clk),
@@ -261,6 +262,7 @@
     .scan_en      (scan_en),
     .need_valid   (need_valid),
     .need_mask    (need_mask),
+    .port_active  (port_active),
     .now          (now),
     .slot_valid   (slot_valid),
     .slot_complete(slot_complete),
@@ -289,6 +291,7 @@
   logic top_access;
   logic [31:0] top_read_data;
   logic top_unmapped;
+  logic [PARTITIONS-1:0] port_enable;
 
   ahb_bridge u_ahb_bridge (
     .hclk          (hclk),
@@ -329,7 +332,8 @@
     .calo_error(calo_error),
     .port_miss (port_miss),
     .event_sent(out_valid),
-    .ring_delay(ring_delay)
+    .ring_delay(ring_delay),
+    .port_enable(port_enable)
   );
 
   // partitions
@@ -344,7 +348,16 @@
   logic [PARTITIONS-1:0] ring_dn_first;
   logic [PARTITIONS-1:0][SUMMARY_BITS-1:0] ring_dn_data;
 
-  assign mu_valid = {mu3_valid, mu2_valid, mu1_valid, mu0_valid};
+  // Beats of a disabled port stop here, at the south edge, and never reach the partition.
+  port_gate u_port_gate (
+    .clk        (clk),
+    .rst_n      (merge_rst_n),
+    .port_enable(port_enable),
+    .link_valid ({mu3_valid, mu2_valid, mu1_valid, mu0_valid}),
+    .mu_valid   (mu_valid),
+    .active     (port_active)
+  );
+
   assign mu_data = {mu3_data, mu2_data, mu1_data, mu0_data};
 
   iso_partition u_part0 (
diff -ruN a/rtl/port_gate.sv b/rtl/port_gate.sv
--- a/rtl/port_gate.sv
+++ b/rtl/port_gate.sv
@@ -0,0 +1,75 @@
+// Muon port gates
+
+module port_gate
+  import kasama_pkg::*;
+(
+  input  logic clk,
+  input  logic rst_n,
+
+  input  logic [PARTITIONS-1:0] port_enable,
+  input  logic [PARTITIONS-1:0] link_valid,
+
+  output logic [PARTITIONS-1:0] mu_valid,
+  output logic [PARTITIONS-1:0] active
+);
+
+  // Four cycles without a beat on the ports lie only between events, since the bursts of one event leave at most
+  // one empty cycle among them.
+  localparam logic [1:0] QUIET_CYCLES = 2'd3;
+  localparam logic [4:0] SWITCH_TIMEOUT = 5'd31;
+
+  logic [PARTITIONS-1:0] open;
+  logic [PARTITIONS-1:0] active_next;
+  logic [PARTITIONS-1:0][1:0] quiet_count;
+  logic [PARTITIONS-1:0] quiet;
+  logic [4:0] pending_age;
+  logic switch_now;
+
+  assign mu_valid = link_valid & open;
+
+  // A port is quiet once its link has had no beat in this cycle and the three before. Each link is watched on
+  // its own, whether the port is open or not, so that a port being enabled cannot be in the middle of a burst.
+  for (genvar port = 0; port < PARTITIONS; port++) begin : g_quiet
+    assign quiet[port] = !link_valid[port] && quiet_count[port] == QUIET_CYCLES;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        quiet_count[port] <= '0;
+      end else if (link_valid[port]) begin
+        quiet_count[port] <= '0;
+      end else if (quiet_count[port] != QUIET_CYCLES) begin
+        quiet_count[port] <= quiet_count[port] + 1'b1;
+      end
+    end
+  end
+
+  // Switch when every port enabled in the old or the new value is quiet, or once the new value has waited 32
+  // cycles, which only a link that breaks the event spacing can cause.
+  assign switch_now = (&(quiet | ~(active | port_enable))) || pending_age == SWITCH_TIMEOUT;
+  assign active_next = switch_now ? port_enable : active;
+
+  // age of the new value, counted again from each switch, so that a value written in a switch cycle waits its own 32
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      pending_age <= '0;
+    end else begin
+      if (port_enable == active || switch_now) begin
+        pending_age <= '0;
+      end else if (pending_age != SWITCH_TIMEOUT) begin
+        pending_age <= pending_age + 1'b1;
+      end
+    end
+  end
+
+  // A port opens only after a cycle without a beat, so that a burst already on its link is dropped whole.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      active <= '1;
+      open <= '1;
+    end else begin
+      active <= active_next;
+      open <= active_next & (open | ~link_valid);
+    end
+  end
+
+endmodule
diff -ruN a/rtl/read_scheduler.sv b/rtl/read_scheduler.sv
--- a/rtl/read_scheduler.sv
+++ b/rtl/read_scheduler.sv
@@ -9,6 +9,7 @@
 
   input  logic [PARTITIONS-1:0] need_valid,
   input  logic [PARTITIONS-1:0][BANKS-1:0] need_mask,
+  input  logic [PARTITIONS-1:0] port_active,
 
   input  logic [TIME_BITS-1:0] now,
   input  logic [SLOTS-1:0] slot_valid,
@@ -46,7 +47,23 @@
     return (entry == 2'(ENTRIES - 1)) ? 2'd0 : entry + 1'b1;
   endfunction
 
+  // The port gates switch in a gap between events, and the wait follows three cycles later, so that it changes
+  // after the last sweep of the old value and before the first stream of the new one.
+  logic [2:0][PARTITIONS-1:0] active_delay;
+  logic [PARTITIONS-1:0] wait_enable;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      active_delay <= '1;
+    end else begin
+      active_delay <= {active_delay[1:0], port_active};
+    end
+  end
+
+  assign wait_enable = active_delay[2];
+
   // collection window
+  // A disabled port counts as arrived, so the sweep does not wait for it and no port miss counts it.
   logic window_open;
   logic [1:0] window_age;
   logic [PARTITIONS-1:0] arrived;
@@ -63,10 +80,10 @@
     end else if (sweep_start || !window_open) begin
       window_open <= |need_valid;
       window_age <= '0;
-      arrived <= need_valid;
+      arrived <= need_valid | ~wait_enable;
     end else begin
       window_age <= window_age + 1'b1;
-      arrived <= arrived | need_valid;
+      arrived <= arrived | need_valid | ~wait_enable;
     end
   end
 
diff -ruN a/rtl/top_regs.sv b/rtl/top_regs.sv
--- a/rtl/top_regs.sv
+++ b/rtl/top_regs.sv
@@ -18,10 +18,12 @@
   input  logic port_miss,
   input  logic event_sent,
 
-  output logic [DELAY_BITS-1:0] ring_delay
+  output logic [DELAY_BITS-1:0] ring_delay,
+  output logic [PARTITIONS-1:0] port_enable
 );
 
   localparam int COUNT_BITS = 16;
+  localparam logic [9:0] PORT_ENABLE_WORD = 10'h006;
 
   logic [COUNT_BITS-1:0] map_misses;
   logic [COUNT_BITS-1:0] calo_errors;
@@ -29,7 +31,7 @@
   logic [COUNT_BITS-1:0] events;
   logic write_access;
 
-  assign unmapped = word > EVENTS_WORD[6:0];
+  assign unmapped = word > PORT_ENABLE_WORD[6:0];
   assign write_access = access & write;
 
   // ring delay
@@ -41,6 +43,15 @@
     end
   end
 
+  // port enable, which the port gates take at their next switch point
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      port_enable <= '1;
+    end else if (write_access && word == PORT_ENABLE_WORD[6:0]) begin
+      port_enable <= write_data[PARTITIONS-1:0];
+    end
+  end
+
   // Clear wins over a count in the same cycle.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -84,6 +95,7 @@
       CALO_ERRORS_WORD[6:0]: read_data = 32'(calo_errors);
       PORT_MISSES_WORD[6:0]: read_data = 32'(port_misses);
       EVENTS_WORD[6:0]: read_data = 32'(events);
+      PORT_ENABLE_WORD[6:0]: read_data = 32'(port_enable);
       default: read_data = '0;
     endcase
   end
