--- a/tb/unit/config_regs_tb.sv	2026-12-21 14:48:13.173676494 +0000
+++ b/tb/unit/config_regs_tb.sv	2026-12-21 14:52:19.893615803 +0000
@@ -85,6 +85,8 @@
   logic [LINKS-1:0][31:0]            codeword_total;
   logic [LINKS-1:0]                  health_masked;
   logic [LINKS-1:0]                  link_mask;
+  logic [3:0]                        release_hold;
+  logic [LINKS-1:0][3:0]             clean_windows;
 
   config_regs u_config (
     .clk                     (clk),
@@ -103,6 +105,7 @@
     .clear_corrected         (clear_corrected),
     .clear_uncorrectable     (clear_uncorrectable),
     .clear_codewords         (clear_codewords),
+    .release_hold            (release_hold),
     .participating           (participating),
     .eligible                (eligible),
     .link_mask               (link_mask),
@@ -110,6 +113,7 @@
     .link_in_reset           (link_in_reset),
     .mismatch                (mismatch),
     .health_masked           (health_masked),
+    .clean_windows           (clean_windows),
     .lane_symbol             (lane_symbol),
     .window_corrected        (window_corrected),
     .window_uncorrectable    (window_uncorrectable),
@@ -133,6 +137,7 @@
     .threshold_corrected     (threshold_corrected),
     .threshold_uncorrectable (threshold_uncorrectable),
     .mask_force_next         (mask_force_next),
+    .release_hold            (release_hold),
     .clear_corrected         (clear_corrected),
     .clear_uncorrectable     (clear_uncorrectable),
     .clear_codewords         (clear_codewords),
@@ -142,6 +147,7 @@
     .uncorrectable_total     (uncorrectable_total),
     .codeword_total          (codeword_total),
     .health_masked           (health_masked),
+    .clean_windows           (clean_windows),
     .link_mask               (link_mask)
   );
 
