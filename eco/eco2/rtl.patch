diff -ru a/rtl/config_regs.sv b/rtl/config_regs.sv
--- a/rtl/config_regs.sv	2026-12-22 04:19:49.829516260 +0000
+++ b/rtl/config_regs.sv	2026-12-22 04:19:49.950518381 +0000
@@ -212,24 +212,29 @@
   // Deskew flags
   // ---------------------------------------------------------------------------
 
-  // A new event in the cycle of its clear leaves the flag set
+  // A new event in the cycle of its clear leaves the flag set, and so does a
+  // health mask that is still up.
   logic [LINKS-1:0] late_flags;
   logic [LINKS-1:0] overflow_flags;
   logic [LINKS-1:0] left_flags;
+  logic [LINKS-1:0] health_flags;
 
   always_ff @(posedge clk) begin
     if (reset) begin
       late_flags     <= '0;
       overflow_flags <= '0;
       left_flags     <= '0;
+      health_flags   <= '0;
     end else if (write_flags) begin
       late_flags     <= (late_flags & ~write_data[3:0]) | late_event;
       overflow_flags <= (overflow_flags & ~write_data[7:4]) | overflow_event;
       left_flags     <= (left_flags & ~write_data[11:8]) | left_event;
+      health_flags   <= (health_flags & ~write_data[15:12]) | health_masked;
     end else begin
       late_flags     <= late_flags | late_event;
       overflow_flags <= overflow_flags | overflow_event;
       left_flags     <= left_flags | left_event;
+      health_flags   <= health_flags | health_masked;
     end
   end
 
@@ -337,7 +342,7 @@
       REG_ID:            global_value = IDENTITY;
       REG_CONTROL:       global_value = {16'b0, release_hold, window, lane_enable, mask_force};
       REG_BUNDLE_STATUS: global_value = {20'b0, link_mask, eligible, participating};
-      default:           global_value = {20'b0, left_flags, overflow_flags, late_flags};
+      default:           global_value = {16'b0, health_flags, left_flags, overflow_flags, late_flags};
     endcase
   end
 
