diff -ru a/rtl/config_regs.sv b/rtl/config_regs.sv
--- a/rtl/config_regs.sv	2026-12-21 14:26:46.818103267 +0000
+++ b/rtl/config_regs.sv	2026-12-21 14:26:47.009316687 +0000
@@ -24,6 +24,7 @@
   output logic [LINKS-1:0]              clear_corrected,
   output logic [LINKS-1:0]              clear_uncorrectable,
   output logic [LINKS-1:0]              clear_codewords,
+  output logic [3:0]                    release_hold,
 
   input  logic [LINKS-1:0]              participating,
   input  logic [LINKS-1:0]              eligible,
@@ -32,6 +33,7 @@
   input  logic                          link_in_reset,
   input  logic [LINKS-1:0]              mismatch,
   input  logic [LINKS-1:0]              health_masked,
+  input  logic [LINKS-1:0][3:0]         clean_windows,
   input  logic [LINKS-1:0][SYMBOL_BITS-1:0] lane_symbol,
   input  logic [LINKS-1:0][15:0]        window_corrected,
   input  logic [LINKS-1:0][15:0]        window_uncorrectable,
@@ -192,13 +194,15 @@
 
   always_ff @(posedge clk) begin
     if (reset) begin
-      mask_force  <= '0;
-      lane_enable <= '1;
-      window      <= WINDOW_RESET;
+      mask_force   <= '0;
+      lane_enable  <= '1;
+      window       <= WINDOW_RESET;
+      release_hold <= '0;
     end else if (write_control) begin
-      mask_force  <= write_data[3:0];
-      lane_enable <= write_data[7:4];
-      window      <= write_data[11:8];
+      mask_force   <= write_data[3:0];
+      lane_enable  <= write_data[7:4];
+      window       <= write_data[11:8];
+      release_hold <= write_data[15:12];
     end
   end
 
@@ -303,7 +307,8 @@
 
     logic [31:0] status_word;
 
-    assign status_word = {6'b0, lane_symbol[k], 11'b0, participating[k], health_masked[k], mismatch[k], link_in_reset, lock[k]};
+    assign status_word = {6'b0, lane_symbol[k], 4'b0, clean_windows[k], 3'b0, participating[k], health_masked[k], mismatch[k],
+                          link_in_reset, lock[k]};
 
     always_comb begin
       case (link_register)
@@ -330,7 +335,7 @@
   always_comb begin
     case (global_register)
       REG_ID:            global_value = IDENTITY;
-      REG_CONTROL:       global_value = {20'b0, window, lane_enable, mask_force};
+      REG_CONTROL:       global_value = {16'b0, release_hold, window, lane_enable, mask_force};
       REG_BUNDLE_STATUS: global_value = {20'b0, link_mask, eligible, participating};
       default:           global_value = {20'b0, left_flags, overflow_flags, late_flags};
     endcase
diff -ru a/rtl/link_health.sv b/rtl/link_health.sv
--- a/rtl/link_health.sv	2026-12-21 14:26:46.818038826 +0000
+++ b/rtl/link_health.sv	2026-12-21 14:26:47.008840295 +0000
@@ -19,6 +19,7 @@
   input  logic [LINKS-1:0][15:0]  threshold_corrected,
   input  logic [LINKS-1:0][15:0]  threshold_uncorrectable,
   input  logic [LINKS-1:0]        mask_force_next,
+  input  logic [3:0]              release_hold,
   input  logic [LINKS-1:0]        clear_corrected,
   input  logic [LINKS-1:0]        clear_uncorrectable,
   input  logic [LINKS-1:0]        clear_codewords,
@@ -29,6 +30,7 @@
   output logic [LINKS-1:0][31:0]  uncorrectable_total,
   output logic [LINKS-1:0][31:0]  codeword_total,
   output logic [LINKS-1:0]        health_masked,
+  output logic [LINKS-1:0][3:0]   clean_windows,
   output logic [LINKS-1:0]        link_mask
 );
 
@@ -146,7 +148,27 @@
 
     assign over = corrected_sum > threshold_corrected[k] || uncorrectable_sum > threshold_uncorrectable[k];
 
-    assign health_next[k] = judging ? over : health_masked[k];
+    // -------------------------------------------------------------------------
+    // Release hold
+    // -------------------------------------------------------------------------
+
+    // A masked link stays masked through a clean window until the windows
+    // judged clean in a row exceed release_hold. The count is compared before
+    // it steps, so a value lowered to the count or below releases at the next
+    // clean window.
+    logic held;
+
+    assign held = judging && health_masked[k] && clean_windows[k] < release_hold;
+
+    always_ff @(posedge clk) begin
+      if (reset || restart[k]) begin
+        clean_windows[k] <= '0;
+      end else if (judging) begin
+        clean_windows[k] <= held && !over ? clean_windows[k] + 1'b1 : '0;
+      end
+    end
+
+    assign health_next[k] = judging ? over || held : health_masked[k];
 
     always_ff @(posedge clk) begin
       if (reset) begin
@@ -156,7 +178,7 @@
       end else if (judging) begin
         window_corrected[k]     <= corrected_sum;
         window_uncorrectable[k] <= uncorrectable_sum;
-        health_masked[k]        <= over;
+        health_masked[k]        <= over || held;
       end
     end
 
diff -ru a/rtl/mangerton_fec.sv b/rtl/mangerton_fec.sv
--- a/rtl/mangerton_fec.sv	2026-12-21 14:26:46.818198054 +0000
+++ b/rtl/mangerton_fec.sv	2026-12-21 14:27:22.885488286 +0000
@@ -185,6 +185,7 @@
   logic [LINKS-1:0]       clear_corrected;
   logic [LINKS-1:0]       clear_uncorrectable;
   logic [LINKS-1:0]       clear_codewords;
+  logic [3:0]             release_hold;
 
   logic [LINKS-1:0]       participating;
   logic [LINKS-1:0]       eligible;
@@ -198,6 +199,7 @@
   logic [LINKS-1:0][31:0] uncorrectable_total;
   logic [LINKS-1:0][31:0] codeword_total;
   logic [LINKS-1:0]       health_masked;
+  logic [LINKS-1:0][3:0]  clean_windows;
 
   deskew_reader u_reader (
     .clk               (core_clk),
@@ -235,6 +237,7 @@
     .threshold_corrected     (threshold_corrected),
     .threshold_uncorrectable (threshold_uncorrectable),
     .mask_force_next         (mask_force_next),
+    .release_hold            (release_hold),
     .clear_corrected         (clear_corrected),
     .clear_uncorrectable     (clear_uncorrectable),
     .clear_codewords         (clear_codewords),
@@ -244,6 +247,7 @@
     .uncorrectable_total     (uncorrectable_total),
     .codeword_total          (codeword_total),
     .health_masked           (health_masked),
+    .clean_windows           (clean_windows),
     .link_mask               (link_mask)
   );
 
@@ -264,6 +268,7 @@
     .clear_corrected         (clear_corrected),
     .clear_uncorrectable     (clear_uncorrectable),
     .clear_codewords         (clear_codewords),
+    .release_hold            (release_hold),
     .participating           (participating),
     .eligible                (eligible),
     .link_mask               (link_mask),
@@ -271,6 +276,7 @@
     .link_in_reset           (link_in_reset),
     .mismatch                (mismatch),
     .health_masked           (health_masked),
+    .clean_windows           (clean_windows),
     .lane_symbol             (lane_symbol),
     .window_corrected        (window_corrected),
     .window_uncorrectable    (window_uncorrectable),
