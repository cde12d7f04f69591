diff -ru a/tb/mangerton_fec_tb.sv b/tb/mangerton_fec_tb.sv
--- a/tb/mangerton_fec_tb.sv	2026-12-21 14:48:13.170992210 +0000
+++ b/tb/mangerton_fec_tb.sv	2026-12-21 14:56:09.677730110 +0000
@@ -235,7 +235,8 @@
     PLAN_MIXED,
     PLAN_SEQUENCE,
     PLAN_REGISTERS,
-    PLAN_MARKERS
+    PLAN_MARKERS,
+    PLAN_HOLD
   } plan_t;
 
   plan_t plan             = PLAN_NONE;
@@ -254,6 +255,10 @@
   int wrong_lane_first            = 0;
   int wrong_lane_last             = 0;
 
+  // codewords with one corrected symbol in the hold runs, by link and index
+  // in the link's stream
+  bit hold_dirty [LINKS][HISTORY_FRAMES * FRAME_CODEWORDS] = '{default: '{default: 0}};
+
   function automatic int lane_symbol(int lane, int frame);
     if (plan == PLAN_MARKERS && lane == 3 && frame >= wrong_lane_first && frame <= wrong_lane_last)
       return 1;
@@ -368,6 +373,11 @@
         end
       end
 
+      PLAN_HOLD: begin
+        if (hold_dirty[lane][frame * FRAME_CODEWORDS + cw])
+          add_random_errors(lane, 1, low, CODE_SYMBOLS - 1);
+      end
+
       default: ;
     endcase
   endfunction
@@ -1757,7 +1767,7 @@
     wait_all_lanes(6000, "core_reset");
 
     // registers away from their reset values
-    write_register(ADDRESS_CONTROL, 32'h0000_0CF0);
+    write_register(ADDRESS_CONTROL, 32'h0000_FCF0);
     write_register(link_register(1, THRESHOLD_CORRECTED), 32'h0000_1234);
     write_register(link_register(2, THRESHOLD_UNCORRECTABLE), 32'h0000_0042);
 
@@ -1825,7 +1835,7 @@
     // ----- reset 2: a request goes in on the edge after rst_core_n falls;
     // the core is not yet in reset there, and the request is never answered
     wait_stream(0, 5 * FRAME_CYCLES + 700);
-    write_register(ADDRESS_CONTROL, 32'h0000_0CF0);
+    write_register(ADDRESS_CONTROL, 32'h0000_7CF0);
     @(posedge core_drive);
     held_tag      = 8'(cfg_tag);
     cfg_tag++;
@@ -2076,10 +2086,10 @@
     // ----- read/write fields and unused bits
     write_register(ADDRESS_CONTROL, 32'hFFFF_FFFF);
     read_register(ADDRESS_CONTROL, value);
-    if (value != 32'h0000_0FFF && value != 32'h0000_0CFF)
+    if (value != 32'h0000_FFFF && value != 32'h0000_FCFF)
       fail($sformatf("CONTROL reads %h after writing all ones", value));
     write_register(ADDRESS_CONTROL, 32'h1234_5A5A);
-    expect_register(ADDRESS_CONTROL, 32'h0000_0A5A, 32'hFFFF_FFFF, "CONTROL after writing 12345A5A");
+    expect_register(ADDRESS_CONTROL, 32'h0000_5A5A, 32'hFFFF_FFFF, "CONTROL after writing 12345A5A");
     write_register(ADDRESS_CONTROL, 32'h0000_04F0);
     expect_register(ADDRESS_CONTROL, 32'h0000_04F0, 32'hFFFF_FFFF, "CONTROL with a 16-codeword window");
     for (int k = 0; k < LINKS; k++) begin
@@ -2588,6 +2598,318 @@
   endtask
 
   // ===========================================================================
+  // Runs: hold and hold_reset
+  // ===========================================================================
+  // Every window is one codeword long and THRESHOLD_CORRECTED is 0, so each
+  // codeword marked in hold_dirty masks its link and every other codeword is
+  // a clean window. The windows of a locked link are judged CODEWORD_CYCLES
+  // edges apart, and the link's state is read half a window after each
+  // judgement.
+  localparam int          HALF_WINDOW      = CODEWORD_CYCLES / 2;
+  localparam logic [31:0] HOLD_STATUS_MASK = 32'h03FF_0F1F;
+
+  int hold_over [$];
+
+  function automatic logic [31:0] hold_control(int hold);
+    return 32'h0000_00F0 | (32'(hold) << 12);
+  endfunction
+
+  // LINK_STATUS of a locked, participating link
+  function automatic logic [31:0] hold_status(int link, bit masked, int count);
+    return 32'h11 | (32'(link) << 16) | (32'(count) << 8) | (32'(masked) << 3);
+  endfunction
+
+  // Marks a codeword of a link's first frame not yet built, and returns its
+  // index
+  function automatic int plan_masking_codeword(int link, int offset);
+    int first;
+    first = (stream_position[link] / FRAME_CYCLES + 1) * FRAME_CODEWORDS + offset;
+    hold_dirty[link][first] = 1;
+    return first;
+  endfunction
+
+  // Grid edge for a read half a window after a judgement, at least `margin`
+  // edges ahead
+  function automatic int next_half_window(int rise, int margin);
+    return next_period_edge(rise + HALF_WINDOW, margin);
+  endfunction
+
+  // A masking window and the windows after it, over the threshold at the
+  // offsets in hold_over and clean elsewhere. The rule: a clean window steps
+  // the count while it is below the hold, and releases the link once it is
+  // not. mask_force of the link is set in window force_from and cleared in
+  // window force_to, -1 for neither.
+  task automatic hold_sequence(input int link, input int hold, input int windows, input int force_from,
+                               input int force_to, input string what);
+    int          first;
+    int          rise;
+    int          count;
+    bit          masked;
+    bit          forced;
+    int          fall_edge;
+    int          fall;
+    logic [31:0] expected;
+    logic [31:0] value;
+
+    write_register(ADDRESS_CONTROL, hold_control(hold));
+    first = plan_masking_codeword(link, 2);
+    foreach (hold_over[i])
+      hold_dirty[link][first + hold_over[i]] = 1;
+    wait_mask(link, 1'b1);
+    rise = core_edges;
+
+    count     = 0;
+    masked    = 1;
+    forced    = 0;
+    fall_edge = -1;
+    for (int i = 0; i < windows; i++) begin
+      if (i > 0) begin
+        if (hold_dirty[link][first + i]) begin
+          masked = 1;
+          count  = 0;
+        end else if (masked && count < hold) begin
+          count++;
+        end else begin
+          if (masked && !forced)
+            fall_edge = rise + i * CODEWORD_CYCLES;
+          masked = 0;
+          count  = 0;
+        end
+      end
+      if (i == force_from || i == force_to) begin
+        forced = (i == force_from);
+        write_register(ADDRESS_CONTROL, hold_control(hold) | (32'(forced) << link), rise + i * CODEWORD_CYCLES + 20);
+        if (!forced && !masked)
+          fall_edge = cfg_accept_edge + 1;
+      end
+
+      expected = hold_status(link, masked, count);
+      read_register(link_register(link, LINK_STATUS), value, rise + i * CODEWORD_CYCLES + HALF_WINDOW);
+      if ((value & HOLD_STATUS_MASK) !== expected)
+        fail($sformatf("%s: link %0d LINK_STATUS reads %h in window %0d after the masking one, expected %h under mask %h",
+                       what, link, value, i, expected, HOLD_STATUS_MASK));
+      if (link_mask[link] !== (masked || forced))
+        fail($sformatf("%s: link_mask[%0d] = %b in window %0d after the masking one, expected %b",
+                       what, link, link_mask[link], i, masked || forced));
+    end
+
+    // link_mask falls once, at the edge of the release or of the mask_force clear
+    fall = mask_change_after(link, rise);
+    if (fall_edge < 0)
+      fail($sformatf("%s: link %0d not released in %0d windows", what, link, windows));
+    else if (fall < fall_edge - 2 || fall > fall_edge + 2)
+      fail($sformatf("%s: link_mask[%0d] fell %0d edges after the masking window, expected %0d",
+                     what, link, fall - rise, fall_edge - rise));
+  endtask
+
+  // After a restart of its window (lock lost or link reset) the link stays
+  // masked with a count of 0. Once it is locked again the count starts from
+  // 0, so the link is released at the (hold + 1)-th clean window after
+  // relock. Reads start at edge `first_read`, one a window.
+  task automatic hold_after_restart(input int link, input int hold, input int first_read, input string what,
+                                    output int fall);
+    logic [31:0] value;
+    bit          relocked;
+    int          count;
+    int          waiting;
+    int          read_edge;
+
+    fall     = -1;
+    relocked = 0;
+    count    = 0;
+    waiting  = 0;
+    for (int m = 0; m < 3 * FRAME_CODEWORDS + hold + 4; m++) begin
+      read_edge = first_read + m * CODEWORD_CYCLES;
+      read_register(link_register(link, LINK_STATUS), value, read_edge);
+      if (value[0] !== 1'b1) begin
+        if (relocked || value[3] !== 1'b1 || value[11:8] !== 4'd0)
+          fail($sformatf("%s: link %0d LINK_STATUS reads %h out of lock, expected masked by health with a count of 0",
+                         what, link, value));
+        continue;
+      end
+
+      // The first windows after relock are judged only once their codewords
+      // are through the decoder, so the count may stay 0 for a few reads.
+      relocked = 1;
+      if (count == 0 && value[3] === 1'b1 && value[11:8] === 4'd0) begin
+        waiting++;
+        if (waiting > 4) begin
+          fail($sformatf("%s: link %0d count still 0 %0d windows after relock", what, link, waiting));
+          return;
+        end
+      end else if (count < hold) begin
+        count++;
+        if (value[3] !== 1'b1 || int'(value[11:8]) != count)
+          fail($sformatf("%s: link %0d LINK_STATUS reads %h, expected masked with a count of %0d",
+                         what, link, value, count));
+      end else begin
+        if (value[3] !== 1'b0 || value[11:8] !== 4'd0)
+          fail($sformatf("%s: link %0d LINK_STATUS reads %h one window after a count of %0d, expected released",
+                         what, link, value, hold));
+        fall = mask_change_after(link, read_edge - CODEWORD_CYCLES);
+        if (fall < read_edge - CODEWORD_CYCLES || fall > read_edge)
+          fail($sformatf("%s: link_mask[%0d] fell at edge %0d, not between the reads at %0d and %0d",
+                         what, link, fall, read_edge - CODEWORD_CYCLES, read_edge));
+        return;
+      end
+      if (link_mask[link] !== 1'b1)
+        fail($sformatf("%s: link_mask[%0d] low while it is held", what, link));
+    end
+    fail($sformatf("%s: link %0d not released after relock", what, link));
+  endtask
+
+  // Lock lost in mid-count: the receiver goes down for 60 cycles once the
+  // count has reached `counted`
+  task automatic hold_lock_loss(input int link, input int hold, input int counted, input string what);
+    int          rise;
+    int          fall;
+    logic [31:0] value;
+
+    write_register(ADDRESS_CONTROL, hold_control(hold));
+    void'(plan_masking_codeword(link, 2));
+    wait_mask(link, 1'b1);
+    rise = core_edges;
+    for (int i = 0; i <= counted; i++) begin
+      read_register(link_register(link, LINK_STATUS), value, rise + i * CODEWORD_CYCLES + HALF_WINDOW);
+      if ((value & HOLD_STATUS_MASK) !== hold_status(link, 1'b1, i))
+        fail($sformatf("%s: link %0d LINK_STATUS reads %h before the lock loss, expected %h",
+                       what, link, value, hold_status(link, 1'b1, i)));
+    end
+
+    allow_leave[link] = 1;
+    set_valid(link, 1'b0);
+    wait_link(60);
+    set_valid(link, 1'b1);
+    hold_after_restart(link, hold, next_half_window(rise, 10), what, fall);
+    wait_all_lanes(4 * FRAME_CYCLES, what);
+    allow_leave[link] = 0;
+  endtask
+
+  task automatic hold_setup(string what);
+    ready_mode = READY_ALWAYS;
+    power_up();
+    wait_all_lanes(6000, what);
+    if (core_period != fab_hi_period)
+      fail("the hold runs are planned for clk_core at the clk_fab_hi period");
+    write_register(ADDRESS_CONTROL, hold_control(0));
+    for (int k = 0; k < LINKS; k++)
+      write_register(link_register(k, THRESHOLD_CORRECTED), 32'd0);
+  endtask
+
+  task automatic run_hold();
+    plan = PLAN_HOLD;
+    set_skews(0, 9, 30, 61);
+    hold_setup("hold");
+
+    // ----- hold 0 releases after one clean window, as release 1.0.1, and
+    // hold 1 one window later
+    hold_sequence(0, 0, 2, -1, -1, "hold 0");
+    hold_sequence(0, 1, 3, -1, -1, "hold 1");
+
+    // ----- hold 15: sixteen clean windows, the count reads 0 to 15
+    hold_sequence(1, 15, 17, -1, -1, "hold 15");
+
+    // ----- a window over the threshold in mid-count starts the count again
+    hold_over = '{6};
+    hold_sequence(2, 15, 23, -1, -1, "window over the threshold in mid-count");
+    hold_over.delete();
+
+    // ----- mask_force during a hold: the count goes on, and the link is
+    // released by whichever cause ends last
+    hold_sequence(3, 15, 17, 3, 9, "mask_force set and cleared during a hold");
+    hold_sequence(3, 2, 7, 1, 5, "mask_force kept past the release");
+
+    // ----- lock lost in mid-count
+    hold_lock_loss(2, 15, 5, "lock loss in mid-count");
+    expect_register(ADDRESS_CONTROL, hold_control(15), 32'hFFFF_FFFF, "CONTROL after the hold cases");
+  endtask
+
+  task automatic run_hold_reset();
+    int          rise;
+    int          release_edge;
+    int          fall [LINKS];
+    int          status;
+    logic [31:0] value;
+
+    plan = PLAN_HOLD;
+    set_skews(0, 0, 0, 0);
+    hold_setup("hold_reset");
+
+    // ----- link reset in mid-count: links 1 to 3 are held, link 0 is not
+    write_register(ADDRESS_CONTROL, hold_control(15));
+    for (int k = 1; k < LINKS; k++)
+      void'(plan_masking_codeword(k, 2));
+    wait_mask(1, 1'b1);
+    rise = core_edges;
+    for (int i = 0; i < 4; i++) begin
+      read_register(link_register(1, LINK_STATUS), value, rise + i * CODEWORD_CYCLES + HALF_WINDOW);
+      if ((value & HOLD_STATUS_MASK) !== hold_status(1, 1'b1, i))
+        fail($sformatf("link 1 LINK_STATUS reads %h before the link reset, expected %h", value, hold_status(1, 1'b1, i)));
+    end
+    if (link_mask !== 4'b1110)
+      fail($sformatf("link_mask = %b before the link reset, expected 1110", link_mask));
+
+    for (int k = 0; k < LINKS; k++)
+      allow_leave[k] = 1;
+    @(posedge phy_word_clk);
+    #(fab_hi_period - 0.002);
+    rst_link_n = 1'b0;
+    wait_drive(20);
+    for (int k = 0; k < LINKS; k++)
+      expect_register(link_register(k, LINK_STATUS), 32'h2 | (32'(k > 0) << 3), 32'h0000_0F1F,
+                      $sformatf("link %0d LINK_STATUS in a link reset in mid-count", k));
+
+    // release, with a read in the first clk_core cycle after it
+    @(posedge core_drive);
+    rst_link_n   = 1'b1;
+    release_edge = core_edges + 1;
+    cfg_transfer(OPCODE_READ, link_register(1, LINK_STATUS), 32'd0, status, value, release_edge);
+    if (status != STATUS_DONE || value[3] !== 1'b1 || value[11:8] !== 4'd0)
+      fail($sformatf("link 1 LINK_STATUS read in the first cycle after a link reset in mid-count: status %0d value %h",
+                     status, value));
+
+    // links 1 to 3 count from 0 after relock, link 0 is released at relock
+    hold_after_restart(1, 15, next_half_window(rise, 2), "link reset in mid-count", fall[1]);
+    for (int k = 0; k < LINKS; k++)
+      if (k != 1)
+        fall[k] = mask_change_after(k, release_edge);
+    for (int k = 2; k < LINKS; k++)
+      if (fall[k] < fall[1] - 3 || fall[k] > fall[1] + 3)
+        fail($sformatf("link %0d released at edge %0d after the link reset, link 1 at %0d", k, fall[k], fall[1]));
+    if (fall[0] < release_edge || fall[0] > fall[1] - 15 * CODEWORD_CYCLES)
+      fail($sformatf("link 0 released at edge %0d after the link reset, link 1 at %0d", fall[0], fall[1]));
+    wait_all_lanes(4 * FRAME_CYCLES, "hold_reset rejoin after the link reset");
+    for (int k = 0; k < LINKS; k++)
+      allow_leave[k] = 0;
+
+    // ----- core reset in mid-count, with a read in the first cycle after it
+    void'(plan_masking_codeword(2, 2));
+    wait_mask(2, 1'b1);
+    rise = core_edges;
+    for (int i = 0; i < 3; i++) begin
+      read_register(link_register(2, LINK_STATUS), value, rise + i * CODEWORD_CYCLES + HALF_WINDOW);
+      if ((value & HOLD_STATUS_MASK) !== hold_status(2, 1'b1, i))
+        fail($sformatf("link 2 LINK_STATUS reads %h before the core reset, expected %h", value, hold_status(2, 1'b1, i)));
+    end
+    core_reset_level(1'b0, 0.35);
+    wait_drive(30);
+    core_reset_level(1'b1, 0.2);
+    release_edge = core_edges + 3;
+    read_register(link_register(2, LINK_STATUS), value, release_edge);
+    if ((value & 32'h0000_0F08) !== 32'h0)
+      fail($sformatf("link 2 LINK_STATUS read in the first cycle after a core reset in mid-count reads %h, expected no health mask and a count of 0",
+                     value));
+    expect_register(ADDRESS_CONTROL, CONTROL_RESET, 32'hFFFF_FFFF, "CONTROL after a core reset in mid-count");
+    expect_register(link_register(2, THRESHOLD_CORRECTED), 32'h0000_FFFF, 32'hFFFF_FFFF,
+                    "link 2 THRESHOLD_CORRECTED after a core reset in mid-count");
+    if (link_mask !== 4'b0000)
+      fail($sformatf("link_mask = %b after a core reset in mid-count", link_mask));
+    wait_all_lanes(3 * FRAME_CYCLES, "hold_reset rejoin after the core reset");
+    expect_register(link_register(2, LINK_STATUS), hold_status(2, 1'b0, 0), HOLD_STATUS_MASK,
+                    "link 2 LINK_STATUS after the core reset");
+  endtask
+
+  // ===========================================================================
   // Main
   // ===========================================================================
   initial begin
@@ -2655,6 +2977,8 @@
       "core_reset":  begin watchdog_ns = 40000.0 * fab_hi_period;  run_core_reset();  end
       "registers":   begin watchdog_ns = 80000.0 * fab_hi_period;  run_registers();   end
       "lock":        begin watchdog_ns = 60000.0 * fab_hi_period;  run_lock();        end
+      "hold":        begin watchdog_ns = 60000.0 * fab_hi_period;  run_hold();        end
+      "hold_reset":  begin watchdog_ns = 40000.0 * fab_hi_period;  run_hold_reset();  end
       default:       fail($sformatf("unknown test %s", test_name));
     endcase
 
diff -ru a/tb/unit/config_regs_tb.sv b/tb/unit/config_regs_tb.sv
--- a/tb/unit/config_regs_tb.sv	2026-12-21 14:48:13.173676494 +0000
+++ b/tb/unit/config_regs_tb.sv	2026-12-21 14:58:17.823979987 +0000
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
 
@@ -381,6 +387,43 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // Release hold
+  // ---------------------------------------------------------------------------
+
+  // LINK_STATUS of link 2, locked and participating
+  function automatic logic [31:0] hold_status(input logic masked, input int count);
+    return 32'h0002_0011 | (32'(count) << 8) | (32'(masked) << 3);
+  endfunction
+
+  // Link 2 masked by one window over its threshold, under a given hold
+  task automatic hold_masked(input logic [3:0] hold, input string name);
+    expect_write(CONTROL, {16'h0, hold, 12'h0F0}, 2'd0);
+    codeword(2, 1, 1'b0);
+    expect_mask(name, 4'b1100);
+    expect_read(link_register(2, LINK_STATUS), hold_status(1'b1, 0));
+  endtask
+
+  task automatic clean_codewords(input int count);
+    repeat (count) codeword(2, 0, 1'b0);
+  endtask
+
+  // A clean codeword of link 2 with its lock low for one cycle: the cycle in
+  // which its window is judged, or the one before, where it stops the
+  // judgement
+  task automatic codeword_at_lock_loss(input logic in_judging_cycle);
+    @(negedge clk);
+    codeword_done[2] = 1'b1;
+    @(negedge clk);
+    drive_quiet();
+    lock[2] = in_judging_cycle;
+    @(negedge clk);
+    lock[2] = !in_judging_cycle;
+    @(negedge clk);
+    lock[2] = 1'b1;
+    repeat (3) @(negedge clk);
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Cases
   // ---------------------------------------------------------------------------
 
@@ -444,7 +487,10 @@
     // -------------------------------------------------------------------------
 
     expect_write(CONTROL, 32'hFFFF_F3A5, 2'd0);
-    expect_read(CONTROL, 32'h0000_03A5);
+    expect_read(CONTROL, 32'h0000_F3A5);
+    if (release_hold != 4'hF) begin
+      fail($sformatf("CONTROL drives release_hold %h", release_hold));
+    end
     if (lane_enable != 4'hA || window_exponent != 4'd3) begin
       fail($sformatf("CONTROL drives lane_enable %h, window %0d", lane_enable, window_exponent));
     end
@@ -819,6 +865,205 @@
     expect_read(link_register(2, WINDOW_COUNTS), 32'hFFFF_FFFF);
     expect_mask("window counts at the top", 4'b1000);
 
+    // -------------------------------------------------------------------------
+    // Release hold
+    // -------------------------------------------------------------------------
+
+    // One-codeword windows on link 2, masked by any corrected symbol or
+    // uncorrectable codeword
+    expect_write(link_register(2, THRESHOLD_CORRECTED), 32'd0, 2'd0);
+    expect_write(link_register(2, THRESHOLD_UNCORRECTABLE), 32'd0, 2'd0);
+
+    // Hold 0: one clean window releases the link, and the count stays 0
+    hold_masked(4'd0, "hold 0");
+    clean_codewords(1);
+    expect_mask("hold 0 after one clean window", 4'b1000);
+    expect_read(link_register(2, LINK_STATUS), hold_status(1'b0, 0));
+
+    // Hold 15: the count reads 1 to 15, and the sixteenth clean window
+    // releases the link
+    hold_masked(4'hF, "hold 15");
+    for (int i = 1; i <= 15; i++) begin
+      clean_codewords(1);
+      expect_read(link_register(2, LINK_STATUS), hold_status(1'b1, i));
+    end
+    expect_mask("hold 15 after fifteen clean windows", 4'b1100);
+    expect_read(link_register(0, LINK_STATUS), 32'h0000_0011);
+    clean_codewords(1);
+    expect_mask("hold 15 after sixteen clean windows", 4'b1000);
+    expect_read(link_register(2, LINK_STATUS), hold_status(1'b0, 0));
+
+    // Windows over either threshold in mid-count start the count again
+    hold_masked(4'd3, "hold 3");
+    clean_codewords(2);
+    codeword(2, 2, 1'b0);
+    expect_read(link_register(2, LINK_STATUS), hold_status(1'b1, 0));
+    clean_codewords(3);
+    codeword(2, 0, 1'b1);
+    expect_read(link_register(2, LINK_STATUS), hold_status(1'b1, 0));
+    clean_codewords(3);
+    expect_mask("hold 3 after three clean windows", 4'b1100);
+    clean_codewords(1);
+    expect_mask("hold 3 after four clean windows", 4'b1000);
+
+    // release_hold written as a window ends: the old value judges it
+    hold_masked(4'd1, "hold 1");
+    plan[0].done[2] = 1'b1;
+    expect_write(CONTROL, 32'h0000_00F0, 2'd0);
+    if (mask_after_execute !== 4'b1100) begin
+      fail($sformatf("hold lowered as a window ends: link_mask %b after execution, expected 1100", mask_after_execute));
+    end
+    expect_read(link_register(2, LINK_STATUS), hold_status(1'b1, 1));
+    clean_codewords(1);
+    expect_mask("window after the hold was lowered", 4'b1000);
+
+    hold_masked(4'd0, "hold 0 before a raise");
+    plan[0].done[2] = 1'b1;
+    expect_write(CONTROL, 32'h0000_10F0, 2'd0);
+    if (mask_after_execute !== 4'b1000) begin
+      fail($sformatf("hold raised as a window ends: link_mask %b after execution, expected 1000", mask_after_execute));
+    end
+    expect_read(link_register(2, LINK_STATUS), hold_status(1'b0, 0));
+
+    // One cycle earlier the new value judges it
+    hold_masked(4'd1, "hold 1 before an early write");
+    plan[1].done[2] = 1'b1;
+    expect_write(CONTROL, 32'h0000_00F0, 2'd0);
+    if (mask_after_execute !== 4'b1100) begin
+      fail($sformatf("hold lowered a cycle before a window ends: link_mask %b after execution, expected 1100",
+                     mask_after_execute));
+    end
+    expect_mask("hold lowered a cycle before a window ends", 4'b1000);
+    expect_read(link_register(2, LINK_STATUS), hold_status(1'b0, 0));
+
+    hold_masked(4'd0, "hold 0 before an early raise");
+    plan[1].done[2] = 1'b1;
+    expect_write(CONTROL, 32'h0000_10F0, 2'd0);
+    expect_mask("hold raised a cycle before a window ends", 4'b1100);
+    expect_read(link_register(2, LINK_STATUS), hold_status(1'b1, 1));
+    clean_codewords(1);
+    expect_mask("hold 1 after two clean windows", 4'b1000);
+
+    // A hold lowered to the count or below releases at the next clean
+    // window, and one lowered above the count holds on
+    for (int lowered = 2; lowered <= 6; lowered += 2) begin
+      hold_masked(4'hF, "hold 15 before it is lowered");
+      clean_codewords(4);
+      expect_write(CONTROL, {16'h0, 4'(lowered), 12'h0F0}, 2'd0);
+      expect_read(link_register(2, LINK_STATUS), hold_status(1'b1, 4));
+      expect_mask($sformatf("hold lowered to %0d at a count of 4", lowered), 4'b1100);
+      clean_codewords(1);
+      expect_read(link_register(2, LINK_STATUS), hold_status(lowered == 6, lowered == 6 ? 5 : 0));
+      if (lowered == 6) begin
+        clean_codewords(1);
+        expect_read(link_register(2, LINK_STATUS), hold_status(1'b1, 6));
+        clean_codewords(1);
+      end
+      expect_mask($sformatf("hold lowered to %0d, released", lowered), 4'b1000);
+    end
+
+    // mask_force during a hold: the count goes on, and the link stays
+    // masked until both causes have ended
+    hold_masked(4'd3, "hold 3 before mask_force");
+    expect_write(CONTROL, 32'h0000_30F4, 2'd0);
+    clean_codewords(2);
+    expect_read(link_register(2, LINK_STATUS), hold_status(1'b1, 2));
+    expect_write(CONTROL, 32'h0000_30F0, 2'd0);
+    expect_mask("mask_force cleared during a hold", 4'b1100);
+    clean_codewords(1);
+    expect_read(link_register(2, LINK_STATUS), hold_status(1'b1, 3));
+    clean_codewords(1);
+    expect_mask("hold ended after mask_force", 4'b1000);
+
+    hold_masked(4'd1, "hold 1 before mask_force");
+    expect_write(CONTROL, 32'h0000_10F4, 2'd0);
+    clean_codewords(2);
+    expect_read(link_register(2, LINK_STATUS), hold_status(1'b0, 0));
+    expect_mask("hold ended under mask_force", 4'b1100);
+    expect_write(CONTROL, 32'h0000_10F0, 2'd0);
+    expect_mask("mask_force cleared after the hold", 4'b1000);
+
+    // Lock lost in mid-count: the count returns to 0 and the mask stays
+    hold_masked(4'd2, "hold 2 before a lock loss");
+    clean_codewords(1);
+    @(negedge clk);
+    lock[2] = 1'b0;
+    expect_read(link_register(2, LINK_STATUS), 32'h0002_0018);
+    lock[2] = 1'b1;
+    expect_read(link_register(2, LINK_STATUS), hold_status(1'b1, 0));
+    clean_codewords(2);
+    expect_mask("two clean windows after a lock loss", 4'b1100);
+    clean_codewords(1);
+    expect_mask("three clean windows after a lock loss", 4'b1000);
+
+    // A window judged in the cycle of the lock loss still applies, and one
+    // whose codeword comes a cycle before the loss is never judged
+    hold_masked(4'd1, "hold 1 before a release at a lock loss");
+    clean_codewords(1);
+    codeword_at_lock_loss(1'b1);
+    expect_mask("window judged as the lock is lost", 4'b1000);
+    expect_read(link_register(2, LINK_STATUS), hold_status(1'b0, 0));
+
+    hold_masked(4'd2, "hold 2 before a held window at a lock loss");
+    clean_codewords(1);
+    codeword_at_lock_loss(1'b1);
+    expect_read(link_register(2, LINK_STATUS), hold_status(1'b1, 0));
+    clean_codewords(2);
+    expect_mask("two clean windows after a held window at a lock loss", 4'b1100);
+    clean_codewords(1);
+    expect_mask("three clean windows after a held window at a lock loss", 4'b1000);
+
+    hold_masked(4'd1, "hold 1 before a lock loss ahead of a window end");
+    clean_codewords(1);
+    codeword_at_lock_loss(1'b0);
+    expect_read(link_register(2, LINK_STATUS), hold_status(1'b1, 0));
+    clean_codewords(1);
+    expect_read(link_register(2, LINK_STATUS), hold_status(1'b1, 1));
+    clean_codewords(1);
+    expect_mask("hold 1 after a window lost to the lock", 4'b1000);
+
+    // Link reset in mid-count
+    hold_masked(4'd2, "hold 2 before a link reset");
+    clean_codewords(1);
+    @(negedge clk);
+    link_in_reset = 1'b1;
+    repeat (2) @(negedge clk);
+    expect_read(link_register(2, LINK_STATUS), 32'h0002_001B);
+    link_in_reset = 1'b0;
+    repeat (4) @(negedge clk);
+    expect_read(link_register(2, LINK_STATUS), hold_status(1'b1, 0));
+    clean_codewords(2);
+    expect_mask("two clean windows after a link reset", 4'b1100);
+    clean_codewords(1);
+    expect_mask("three clean windows after a link reset", 4'b1000);
+
+    // Core reset in mid-count, with a read in the first cycle after it
+    hold_masked(4'hF, "hold 15 before a core reset");
+    clean_codewords(4);
+    expect_read(link_register(2, LINK_STATUS), hold_status(1'b1, 4));
+    @(negedge clk);
+    reset = 1'b1;
+    repeat (3) @(negedge clk);
+    reset         = 1'b0;
+    cfg_req_valid = 1'b1;
+    cfg_req_data  = {READ, 6'b0, 8'hD2, link_register(2, LINK_STATUS), 32'h0};
+    @(negedge clk);
+    cfg_req_valid = 1'b0;
+    @(negedge clk);
+    @(negedge clk);
+    if (!cfg_rsp_valid || cfg_rsp_data != {2'd0, 6'b0, 8'hD2, link_register(2, LINK_STATUS), hold_status(1'b0, 0)}) begin
+      fail($sformatf("LINK_STATUS read in the first cycle after a core reset in mid-count: response %h valid %b",
+                     cfg_rsp_data, cfg_rsp_valid));
+    end
+    cfg_rsp_ready = 1'b1;
+    @(negedge clk);
+    cfg_rsp_ready = 1'b0;
+    expect_read(CONTROL, 32'h0000_0AF0);
+    if (release_hold != 4'd0) begin
+      fail($sformatf("release_hold %h after a core reset", release_hold));
+    end
+    expect_mask("after a core reset in mid-count", 4'b1000);
+
     $display("%0d requests in %0t ps", requests, $time);
     if (errors == 0) begin
       $display("BENCH PASS");
