diff -ru a/tb/mangerton_fec_tb.sv b/tb/mangerton_fec_tb.sv
--- a/tb/mangerton_fec_tb.sv	2026-12-22 04:20:44.654621509 +0000
+++ b/tb/mangerton_fec_tb.sv	2026-12-22 04:32:18.554835151 +0000
@@ -2343,7 +2343,10 @@
     wait_drive(20);
     for (int k = 0; k < LINKS; k++)
       allow_leave[k] = 0;
-    expect_register(ADDRESS_DESKEW_FLAGS, 32'h0000_00F0, 32'hFFFF_FFFF, "DESKEW_FLAGS after overflow");
+
+    // Links 0, 2 and 3 were masked by health above, so their health_masked
+    // flags stay set until the write of ones elsewhere.
+    expect_register(ADDRESS_DESKEW_FLAGS, 32'h0000_D0F0, 32'hFFFF_FFFF, "DESKEW_FLAGS after overflow");
     for (int k = 0; k < LINKS; k++)
       expect_register(link_register(k, DESKEW_EVENTS), 32'h0000_0100, 32'hFFFF_FFFF, $sformatf("link %0d DESKEW_EVENTS after overflow", k));
     wait_all_lanes(4 * FRAME_CYCLES, "registers rejoin after overflow");
@@ -2373,11 +2376,11 @@
     allow_leave[3] = 0;
 
     // ----- write-1-to-clear flags and clear-on-write counters
-    expect_register(ADDRESS_DESKEW_FLAGS, 32'h0000_08F0, 32'hFFFF_FFFF, "DESKEW_FLAGS after overflow and lock loss");
+    expect_register(ADDRESS_DESKEW_FLAGS, 32'h0000_D8F0, 32'hFFFF_FFFF, "DESKEW_FLAGS after overflow and lock loss");
     write_register(ADDRESS_DESKEW_FLAGS, 32'h0000_0000);
-    expect_register(ADDRESS_DESKEW_FLAGS, 32'h0000_08F0, 32'hFFFF_FFFF, "DESKEW_FLAGS after writing 0");
+    expect_register(ADDRESS_DESKEW_FLAGS, 32'h0000_D8F0, 32'hFFFF_FFFF, "DESKEW_FLAGS after writing 0");
     write_register(ADDRESS_DESKEW_FLAGS, 32'h0000_00F0);
-    expect_register(ADDRESS_DESKEW_FLAGS, 32'h0000_0800, 32'hFFFF_FFFF, "DESKEW_FLAGS after clearing overflow");
+    expect_register(ADDRESS_DESKEW_FLAGS, 32'h0000_D800, 32'hFFFF_FFFF, "DESKEW_FLAGS after clearing overflow");
     write_register(ADDRESS_DESKEW_FLAGS, 32'hFFFF_F7FF);
     expect_register(ADDRESS_DESKEW_FLAGS, 32'h0000_0800, 32'hFFFF_FFFF, "DESKEW_FLAGS after writing ones elsewhere");
     write_register(ADDRESS_DESKEW_FLAGS, 32'h0000_0800);
@@ -2910,6 +2913,214 @@
   endtask
 
   // ===========================================================================
+  // Run: health_flags
+  // ===========================================================================
+  // One-codeword windows at threshold 0, as in the hold runs, so that each
+  // codeword marked in hold_dirty masks its link for one window at hold 0.
+  // link_mask rises with the health mask register, and the link's flag is
+  // set at the next edge.
+  localparam int          MASK_SPACING = 4;
+  localparam logic [31:0] HEALTH_FLAGS = 32'h0000_F000;
+
+  function automatic logic [31:0] health_flag(int link);
+    return 32'h0000_1000 << link;
+  endfunction
+
+  task automatic expect_flags(input logic [31:0] expected, input string what, input int accept_edge = -1);
+    logic [31:0] value;
+    read_register(ADDRESS_DESKEW_FLAGS, value, accept_edge);
+    if (value !== expected)
+      fail($sformatf("%s: DESKEW_FLAGS reads %h, expected %h", what, value, expected));
+  endtask
+
+  // Masks planned from codeword 2 of the link's next frame, MASK_SPACING
+  // windows apart. Returns the edge at which the first one raised link_mask.
+  task automatic plan_health_masks(input int link, input int count, output int rise);
+    int first;
+
+    first = plan_masking_codeword(link, 2);
+    for (int i = 1; i < count; i++)
+      hold_dirty[link][first + i * MASK_SPACING] = 1;
+    wait_mask(link, 1'b1);
+    rise = core_edges;
+  endtask
+
+  // Codeword 2 of the first frame that no link has begun, on several links
+  function automatic void plan_common_mask(logic [3:0] links);
+    int frame;
+    frame = 0;
+    for (int k = 0; k < LINKS; k++)
+      if (stream_position[k] / FRAME_CYCLES + 1 > frame)
+        frame = stream_position[k] / FRAME_CYCLES + 1;
+    for (int k = 0; k < LINKS; k++)
+      if (links[k])
+        hold_dirty[k][frame * FRAME_CODEWORDS + 2] = 1;
+  endfunction
+
+  function automatic void expect_mask_change(int link, int edge_index, string what);
+    if (mask_change_after(link, edge_index - 2) != edge_index)
+      fail($sformatf("%s: link_mask[%0d] changed at edge %0d, expected %0d", what, link,
+                     mask_change_after(link, edge_index - 2), edge_index));
+  endfunction
+
+  task automatic health_flag_of_link(input int link);
+    int    rise;
+    int    later;
+    string what;
+
+    what = $sformatf("link %0d", link);
+    plan_health_masks(link, 3, rise);
+
+    // set by the mask on the link's own bit, and kept after the release
+    expect_flags(health_flag(link), {what, " masked by health"}, rise + HALF_WINDOW);
+    expect_mask_change(link, rise, {what, " first mask"});
+    expect_flags(health_flag(link), {what, " released"}, rise + CODEWORD_CYCLES + HALF_WINDOW);
+    expect_mask_change(link, rise + CODEWORD_CYCLES, {what, " release"});
+
+    // ones in the other links' bits leave it, a one in its own clears it
+    write_register(ADDRESS_DESKEW_FLAGS, HEALTH_FLAGS & ~health_flag(link));
+    expect_flags(health_flag(link), {what, " after clearing the other links' flags"});
+    write_register(ADDRESS_DESKEW_FLAGS, health_flag(link));
+    expect_flags(32'h0, {what, " after clearing its flag"});
+
+    // A read executed in the cycle that ends at the setting edge still
+    // returns 0, and one executed a cycle later returns the flag.
+    later = rise + MASK_SPACING * CODEWORD_CYCLES;
+    expect_flags(32'h0, {what, " read in the cycle its flag is set"}, later);
+    expect_flags(health_flag(link), {what, " read after its flag is set"});
+    expect_mask_change(link, later, {what, " second mask"});
+    write_register(ADDRESS_DESKEW_FLAGS, health_flag(link), later + CODEWORD_CYCLES + HALF_WINDOW);
+
+    later += MASK_SPACING * CODEWORD_CYCLES;
+    expect_flags(health_flag(link), {what, " read in the cycle after its flag is set"}, later + 1);
+    expect_mask_change(link, later, {what, " third mask"});
+    write_register(ADDRESS_DESKEW_FLAGS, health_flag(link), later + CODEWORD_CYCLES + HALF_WINDOW);
+    expect_flags(32'h0, {what, " after the masks"});
+  endtask
+
+  // A clear executed while the link is masked, up to the last cycle of the
+  // mask, leaves the flag set. One executed in the first cycle after the
+  // mask falls clears it.
+  task automatic health_flag_clear_collision(input int link);
+    int    rise;
+    int    later;
+    string what;
+
+    what = $sformatf("link %0d", link);
+    plan_health_masks(link, 2, rise);
+    write_register(ADDRESS_DESKEW_FLAGS, health_flag(link), rise + HALF_WINDOW);
+    expect_mask_change(link, rise, {what, " first mask"});
+    expect_flags(health_flag(link), {what, " cleared while masked"});
+    write_register(ADDRESS_DESKEW_FLAGS, health_flag(link), rise + CODEWORD_CYCLES - 1);
+    expect_flags(health_flag(link), {what, " cleared in the last cycle of its mask"});
+    expect_mask_change(link, rise + CODEWORD_CYCLES, {what, " release"});
+
+    later = rise + MASK_SPACING * CODEWORD_CYCLES;
+    write_register(ADDRESS_DESKEW_FLAGS, health_flag(link), later + CODEWORD_CYCLES);
+    expect_mask_change(link, later + CODEWORD_CYCLES, {what, " second release"});
+    expect_flags(32'h0, {what, " cleared in the first cycle after its mask"});
+  endtask
+
+  task automatic run_health_flags();
+    int          release_edge;
+    int          start_edge;
+    logic [31:0] value;
+
+    plan = PLAN_HOLD;
+    set_skews(0, 9, 30, 61);
+    hold_setup("health_flags");
+    expect_flags(32'h0, "once locked");
+
+    // ----- mask_force masks every link and sets no flag
+    write_register(ADDRESS_CONTROL, hold_control(0) | 32'hF);
+    wait_drive(3 * CODEWORD_CYCLES);
+    if (link_mask !== 4'b1111)
+      fail($sformatf("link_mask = %b under mask_force", link_mask));
+    expect_flags(32'h0, "under mask_force");
+    write_register(ADDRESS_CONTROL, hold_control(0));
+    wait_drive(CODEWORD_CYCLES);
+    expect_flags(32'h0, "after mask_force");
+
+    // ----- each link alone
+    for (int k = 0; k < LINKS; k++)
+      health_flag_of_link(k);
+    health_flag_clear_collision(2);
+
+    // ----- links 1 and 3 together, each cleared on its own
+    plan_common_mask(4'b1010);
+    fork
+      wait_mask(1, 1'b1);
+      wait_mask(3, 1'b1);
+    join
+    wait_drive(2 * CODEWORD_CYCLES);
+    if (link_mask !== 4'b0000)
+      fail($sformatf("link_mask = %b after links 1 and 3 were released", link_mask));
+    expect_flags(health_flag(1) | health_flag(3), "links 1 and 3 released");
+    write_register(ADDRESS_DESKEW_FLAGS, health_flag(1));
+    expect_flags(health_flag(3), "links 1 and 3 after clearing link 1");
+    write_register(ADDRESS_DESKEW_FLAGS, health_flag(3));
+    expect_flags(32'h0, "links 1 and 3 after clearing link 3");
+
+    // ----- lock loss sets left, not health_masked
+    start_edge = core_edges;
+    allow_leave[1] = 1;
+    set_valid(1, 1'b0);
+    wait_link(60);
+    set_valid(1, 1'b1);
+    wait_all_lanes(4 * FRAME_CYCLES, "health_flags rejoin after a lock loss");
+    allow_leave[1] = 0;
+    if (mask_change_after(1, start_edge) < 0)
+      fail("link_mask[1] did not rise at the lock loss");
+    expect_flags(32'h0000_0200, "after a lock loss on link 1");
+    write_register(ADDRESS_DESKEW_FLAGS, 32'h0000_0200);
+
+    // ----- link reset: every link masked, left set on every lane
+    for (int k = 0; k < LINKS; k++)
+      allow_leave[k] = 1;
+    @(posedge phy_word_clk);
+    #(fab_hi_period - 0.002);
+    rst_link_n = 1'b0;
+    wait_drive(20);
+    if (link_mask !== 4'b1111)
+      fail($sformatf("link_mask = %b in a link reset", link_mask));
+    @(posedge core_drive);
+    rst_link_n = 1'b1;
+    wait_all_lanes(5 * FRAME_CYCLES, "health_flags rejoin after the link reset");
+    for (int k = 0; k < LINKS; k++)
+      allow_leave[k] = 0;
+    wait_link(FRAME_CYCLES);
+    if (link_mask !== 4'b0000)
+      fail($sformatf("link_mask = %b after relock", link_mask));
+    expect_flags(32'h0000_0F00, "after a link reset");
+    write_register(ADDRESS_DESKEW_FLAGS, 32'h0000_0F00);
+    expect_flags(32'h0, "after clearing left");
+
+    // ----- core reset with links 0 and 3 held masked at hold 15
+    write_register(ADDRESS_CONTROL, hold_control(15));
+    plan_common_mask(4'b1001);
+    fork
+      wait_mask(0, 1'b1);
+      wait_mask(3, 1'b1);
+    join
+    wait_drive(2 * CODEWORD_CYCLES);
+    if (link_mask !== 4'b1001)
+      fail($sformatf("link_mask = %b with links 0 and 3 held, expected 1001", link_mask));
+    expect_flags(health_flag(0) | health_flag(3), "links 0 and 3 held before a core reset");
+    core_reset_level(1'b0, 0.35);
+    wait_drive(30);
+    core_reset_level(1'b1, 0.2);
+    release_edge = core_edges + 3;
+    expect_flags(32'h0, "read in the first cycle after a core reset", release_edge);
+    if (link_mask !== 4'b0000)
+      fail($sformatf("link_mask = %b after a core reset", link_mask));
+    wait_all_lanes(3 * FRAME_CYCLES, "health_flags rejoin after the core reset");
+    expect_flags(32'h0, "after the core reset");
+    read_register(link_register(3, LINK_STATUS), value);
+    if (value[3] !== 1'b0)
+      fail($sformatf("link 3 LINK_STATUS reads %h after the core reset, expected no health mask", value));
+  endtask
+
+  // ===========================================================================
   // Main
   // ===========================================================================
   initial begin
@@ -2979,6 +3190,7 @@
       "lock":        begin watchdog_ns = 60000.0 * fab_hi_period;  run_lock();        end
       "hold":        begin watchdog_ns = 60000.0 * fab_hi_period;  run_hold();        end
       "hold_reset":  begin watchdog_ns = 40000.0 * fab_hi_period;  run_hold_reset();  end
+      "health_flags": begin watchdog_ns = 40000.0 * fab_hi_period; run_health_flags(); end
       default:       fail($sformatf("unknown test %s", test_name));
     endcase
 
diff -ru a/tb/unit/config_regs_tb.sv b/tb/unit/config_regs_tb.sv
--- a/tb/unit/config_regs_tb.sv	2026-12-22 04:20:44.655087842 +0000
+++ b/tb/unit/config_regs_tb.sv	2026-12-22 04:23:35.324472862 +0000
@@ -570,7 +570,10 @@
     plan[2].overflow[1] = 1'b1;
     expect_read(link_register(1, DESKEW_EVENTS), 32'h0001_0103);
     expect_read(link_register(1, DESKEW_EVENTS), 32'h0001_0203);
-    expect_read(DESKEW_FLAGS, 32'h0000_0222);
+
+    // Link 2 was masked by health above, and its flag stays set until the
+    // write of ones below.
+    expect_read(DESKEW_FLAGS, 32'h0000_4222);
     plan[2].left[1] = 1'b1;
     expect_write(link_register(1, DESKEW_EVENTS), 32'h0, 2'd0);
     expect_read(link_register(1, DESKEW_EVENTS), 32'h0001_0000);
@@ -1064,6 +1067,120 @@
     end
     expect_mask("after a core reset in mid-count", 4'b1000);
 
+    // -------------------------------------------------------------------------
+    // Health flags
+    // -------------------------------------------------------------------------
+
+    // One-codeword windows, masked by any corrected symbol
+    expect_write(CONTROL, 32'h0000_00F0, 2'd0);
+    for (int k = 0; k < LINKS; k++) begin
+      expect_write(link_register(k, THRESHOLD_CORRECTED), 32'd0, 2'd0);
+    end
+
+    // Set by a health mask on the link's own bit, and kept after the release
+    codeword(2, 1, 1'b0);
+    expect_mask("link 2 masked for its flag", 4'b1100);
+    expect_read(DESKEW_FLAGS, 32'h0000_4000);
+    clean_codewords(1);
+    expect_mask("link 2 released after its flag was set", 4'b1000);
+    expect_read(DESKEW_FLAGS, 32'h0000_4000);
+
+    // Ones in the other bits leave it, a one in its own bit clears it
+    expect_write(DESKEW_FLAGS, 32'hFFFF_BFFF, 2'd0);
+    expect_read(DESKEW_FLAGS, 32'h0000_4000);
+    expect_write(DESKEW_FLAGS, 32'h0000_4000, 2'd0);
+    expect_read(DESKEW_FLAGS, 32'h0);
+
+    // Links 0 and 1, and link 3 while it is locked
+    codeword(0, 1, 1'b0);
+    codeword(0, 0, 1'b0);
+    expect_read(DESKEW_FLAGS, 32'h0000_1000);
+    codeword(1, 2, 1'b0);
+    codeword(1, 0, 1'b0);
+    expect_read(DESKEW_FLAGS, 32'h0000_3000);
+    @(negedge clk);
+    lock[3] = 1'b1;
+    codeword(3, 1, 1'b0);
+    expect_mask("link 3 masked for its flag", 4'b1000);
+    codeword(3, 0, 1'b0);
+    expect_mask("link 3 released after its flag was set", 4'b0000);
+    lock[3] = 1'b0;
+    expect_read(DESKEW_FLAGS, 32'h0000_B000);
+    expect_write(DESKEW_FLAGS, 32'h0000_1000, 2'd0);
+    expect_read(DESKEW_FLAGS, 32'h0000_A000);
+    expect_write(DESKEW_FLAGS, 32'h0000_A000, 2'd0);
+    expect_read(DESKEW_FLAGS, 32'h0);
+    expect_mask("links 0, 1 and 3 after their flags", 4'b1000);
+
+    // A clear while the link is masked leaves the flag set, also in the
+    // cycle whose edge ends the mask
+    codeword(2, 1, 1'b0);
+    expect_write(DESKEW_FLAGS, 32'h0000_4000, 2'd0);
+    expect_read(DESKEW_FLAGS, 32'h0000_4000);
+    plan[0].done[2] = 1'b1;
+    expect_write(DESKEW_FLAGS, 32'h0000_4000, 2'd0);
+    expect_mask("link 2 released as its flag is cleared", 4'b1000);
+    expect_read(DESKEW_FLAGS, 32'h0000_4000);
+
+    // One cycle later the mask has fallen, and the clear acts. The codeword
+    // is driven a cycle before the request's first one.
+    codeword(2, 1, 1'b0);
+    @(negedge clk);
+    codeword_done[2] = 1'b1;
+    expect_write(DESKEW_FLAGS, 32'h0000_4000, 2'd0);
+    expect_mask("link 2 released a cycle before its flag is cleared", 4'b1000);
+    expect_read(DESKEW_FLAGS, 32'h0);
+
+    // A read executed in the cycle that ends at the setting edge returns 0,
+    // and one executed a cycle later returns the flag.
+    @(negedge clk);
+    codeword_done[2]      = 1'b1;
+    codeword_corrected[2] = 3'd1;
+    expect_read(DESKEW_FLAGS, 32'h0);
+    expect_read(DESKEW_FLAGS, 32'h0000_4000);
+    clean_codewords(1);
+    expect_write(DESKEW_FLAGS, 32'h0000_4000, 2'd0);
+    @(negedge clk);
+    codeword_done[2]      = 1'b1;
+    codeword_corrected[2] = 3'd1;
+    @(negedge clk);
+    drive_quiet();
+    expect_read(DESKEW_FLAGS, 32'h0000_4000);
+    clean_codewords(1);
+    expect_write(DESKEW_FLAGS, 32'h0000_4000, 2'd0);
+    expect_read(DESKEW_FLAGS, 32'h0);
+
+    // Lock loss, link reset and mask_force mask links but set no flag
+    @(negedge clk);
+    lock[1] = 1'b0;
+    @(negedge clk);
+    expect_mask("link 1 out of lock", 4'b1010);
+    expect_read(DESKEW_FLAGS, 32'h0);
+    lock[1] = 1'b1;
+    @(negedge clk);
+    link_in_reset = 1'b1;
+    repeat (2) @(negedge clk);
+    expect_mask("links in reset", 4'b1111);
+    expect_read(DESKEW_FLAGS, 32'h0);
+    link_in_reset = 1'b0;
+    repeat (4) @(negedge clk);
+    expect_write(CONTROL, 32'h0000_00FF, 2'd0);
+    expect_mask("mask_force on every link", 4'b1111);
+    expect_read(DESKEW_FLAGS, 32'h0);
+    expect_write(CONTROL, 32'h0000_00F0, 2'd0);
+    expect_mask("after lock loss, link reset and mask_force", 4'b1000);
+    expect_read(DESKEW_FLAGS, 32'h0);
+
+    // A core reset clears a flag whose link is still held masked
+    expect_write(CONTROL, 32'h0000_F0F0, 2'd0);
+    codeword(2, 1, 1'b0);
+    clean_codewords(2);
+    expect_mask("link 2 held before a core reset", 4'b1100);
+    expect_read(DESKEW_FLAGS, 32'h0000_4000);
+    restart_design();
+    expect_read(DESKEW_FLAGS, 32'h0);
+    expect_mask("after a core reset with link 2 held", 4'b1000);
+
     $display("%0d requests in %0t ps", requests, $time);
     if (errors == 0) begin
       $display("BENCH PASS");
