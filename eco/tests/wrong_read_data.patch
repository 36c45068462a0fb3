Deliberate test fault, never applied to the design: EVENTS also returns PORT_ENABLE in bits 19:16.
diff -ruN a/rtl/top_regs.sv b/rtl/top_regs.sv
--- a/rtl/top_regs.sv
+++ b/rtl/top_regs.sv
@@ -94,7 +94,7 @@
       MAP_MISSES_WORD[6:0]: read_data = 32'(map_misses);
       CALO_ERRORS_WORD[6:0]: read_data = 32'(calo_errors);
       PORT_MISSES_WORD[6:0]: read_data = 32'(port_misses);
-      EVENTS_WORD[6:0]: read_data = 32'(events);
+      EVENTS_WORD[6:0]: read_data = {12'd0, port_enable, events};
       PORT_ENABLE_WORD[6:0]: read_data = 32'(port_enable);
       default: read_data = '0;
     endcase
