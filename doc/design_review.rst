.. ----------------------------------------------------------------------------
.. design_review.rst
.. Findings of the plan review and their cover
.. ----------------------------------------------------------------------------

=========================
Mangerton-FEC plan review
=========================

The plan was reviewed before design work by reading and computing concrete
cases through it. Each finding below was shown by a failing case. The table
gives the case, its severity, the fix now in the specification and the test
or run that covers it. Bench runs are named by their ``+test`` argument.

.. table:: Findings

   ===== ========================================= ======== ========================================= ==========================================
   No.   Failing case                              Severity Fix                                       Cover
   ===== ========================================= ======== ========================================= ==========================================
   R1    A lane 200 cycles behind is dropped when  high     Skew is judged as the words the earliest  ``skew`` run: 0 to 200 cycles with ready
         ready falls for 15 cycles before its               lane has written since its own frame-     low near frame starts drops no lane, and
         frame start, because the reader judged             start word, late above 168. Occupancy     about 230 cycles reports the late lane.
         skew by buffer occupancy                           limits only overflow                      Reader unit bench
   R2    The size table sums to 83,500 cells and   high     Outline derived from the first            First synthesis count and area in the run
         the outline assumed 12,000 um2, so the             synthesis's area at 54%; planned size     records; floorplan check holds
         design would start near 80% utilization            corrected if it stays off                 utilization and aspect
   R3    Tapping macro clocks 50 ps early spends   medium   Macro clock pins balanced with register   Clock-tree run: skew over flops and macro
         50 of the 80 ps skew budget and still              leaves; macro-input hold met by delay     pins; sign-off hold at FF
         misses hold at FF                                  cells with room at each pin edge
   R4    Root, gate, OR, scan mux, a 150 um trunk  medium   Stage budget of 400 ps, SLVT clock        Clock-tree run reports insertion and skew
         and five levels come to 415 to 525 ps              cells, trunk on M7, clock wires on M5     per domain at SS
         against 420                                        and above
   R5    Equal bands leave band 0 at 59.5%         medium   Band 0 taller by the keep-out's area      Floorplan check reports utilization per
         against 52.7%, with the clock root too             over the die width                        band
   R6    A link reset of 5 us shows no lost link   medium   Lock state and an asynchronously          ``link_reset`` run: ``link_mask``,
         to the core, and the reset of the event            asserted link-reset flag reach the core   counters, relock and an access in the
         toggle counts one codeword twice                   as levels; events ignored while it is up  first cycle after the reset
   R7    A request accepted on the edge that       medium   The core reset is synchronized for        ``core_reset`` run: reset asserted
         resets the configuration logic never               assertion too, and one flop gates the     between edges with a request held, no
         gets a response                                    ports and resets the logic on one edge    transfer on an edge in reset, outputs
                                                                                                      change only after edges, access in the
                                                                                                      first cycle after
   R8    ``scan_en`` held constant in every mode   medium   ``scan_shift`` sets only ``scan_mode``;   ``signoff run --early`` in every mode
         leaves its network and gated registers             ``scan_en`` has an input delay on
         untimed                                            ``scan_clk``
   R9    ``phy_word_clk`` generated from a fabric  medium   Generated from ``scan_clk`` in            ``signoff run --early`` in ``scan_shift``
         clock has no master in ``scan_shift``              ``scan_shift``
   R10   The packer holds a codeword's last bits   low      Budget counts 5 cycles, latency is the    Link bench measures the latency of every
         across the next parity, so the worst               worst over every symbol of a frame        symbol of a frame at the deskew write
         symbol waits 5 cycles, not 3
   R11   Resume after a rate switch at 200 cycles  low      None to the plan. Solver and reader stay  ``rate_switch`` run with one lane at 200
         of skew is about 400 cycles against 416            near their budgets                        cycles prints the worst resume
   ===== ========================================= ======== ========================================= ==========================================

A second review of the plan found the cases below. Each held for the plan
and is now settled in the specification.

.. table:: Second review

   ===== ========================================= ======== ========================================= ==========================================
   No.   Failing case                              Severity Fix                                       Cover
   ===== ========================================= ======== ========================================= ==========================================
   S1    ``rst_link_n`` clears a select            high     Select synchronizers have no reset and    Clock multiplexer unit bench asserts the
         synchronizer inside the gate latch's               settle from ``rate_sel`` at power-up      reset at random phases and measures every
         setup window and cuts a link-clock pulse                                                     phase; ``link_reset`` run measures
         that reaches the PHY                                                                         ``phy_word_clk``
   S2    An error pattern x^k g(x)/(x + 1) gives   high     Uncorrectable when L exceeds 7 or the     Model test and ``errors`` run with the
         L = 1 and a constant Lambda, so 14 wrong           root count differs from L                 directed pattern; solver unit vectors
         symbols pass as a clean codeword
   S3    An asynchronous core reset changes the    medium   Core reset synchronized for assertion;    ``core_reset`` run checks that the gated
         handshake outputs at any phase, so                 one flop gates the ports and resets the   outputs change only just after edges
         neighbour flops see different values               logic
   S4    With a threshold of 0 a masked link is    medium   Mask when a count is greater than its     ``registers`` run: threshold 0 masks on
         never released, because 0 is not under 0           threshold, release when both are less     one event and releases after one clean
                                                            than or equal                             window; a count equal to its threshold
                                                                                                      does not mask
   ===== ========================================= ======== ========================================= ==========================================

The fix of S3 changes the fix of R7. The core reset now asserts on the
second edge at which ``rst_core_n`` is sampled low, so a transfer can still
complete on that edge or before it, and is then discarded with the core's
state. The interface specification (section 3) requires that no port complete
a transfer once the core reset has asserted, and that holds.

The speed grade of specification section 10 was reviewed the same way
before its layout. The table gives the findings.

.. table:: Speed grade review

   ===== ========================================= ======== ========================================= ==========================================
   No.   Failing case                              Severity Fix                                       Cover
   ===== ========================================= ======== ========================================= ==========================================
   G1    The bench fixes the fabric periods at     high     Every bench takes each clock's period by  Run r08: 1.0 record unchanged. Run r07:
         1.0 and 2.0 ns, so the grade's power,              plusarg, with the 1.0 periods as          grade bench 9 of 9 at 0.8, 0.8 and
         drop and clock checks run at 1.0 GHz               defaults; the grade's design file runs    1.6 ns. The grade's power and drop
         activity                                           it at 0.8, 0.8 and 1.6 ns                 checks at its own clocks
   G2    A 0.8 ns cap on every crossing bound      high     Bounds on static and test pins keep       The grade's exceptions table
         gives ``scan_en`` into the fabric gates            1000 ps; only the period-bound            (specification 10.2) and its sign-off
         -140 ps on a path whose clock does not             exceptions are derived again              timing in ``scan_shift``
         change
   G3    Copies of the core reset synchronizer's   high     The single second stage stays, and the    The grade's timing reports hold the worst
         second stage near the ports can leave              gated ports' time comes from its fan-out  ``link_mask`` and ``cfg_req_ready``
         reset on different edges, so a request             tree                                      paths; integration rules unchanged
         is accepted and dropped
   G4    Bench figures scaled by 0.8 judge         medium   The grade's limits bound payload and the  The grade's sign-off goals and the own
         nothing at 1.0 ns and fail at 0.8 ns               RTL phase directly, and the own pulse     pulse-width check at 360 ps
                                                            check is held to 360 ps
   G5    An earlier macro clock for the deskew     high     Time the offset at SS and FF on the       Run r09: offset and delay cells timed on
         writes is made of clock cells that also            worst write path before relying on it.    the worst write path, and the grade's
         slow at SS, so it wins far less than the           Closing attempts in order: the grade's    write class and macro-input hold at FF
         30 to 50 ps that section 10.4 expects              own netlist, hold delay on the short      from its own layout
                                                            branches, the writer at its macros, a
                                                            write-port register by parameter
   ===== ========================================= ======== ========================================= ==========================================

For G5, the kit's Liberty at the middle of each table gives the LVT delay
cells 1.77 to 1.83 times the FF delay at SS, and the SLVT clock buffers 1.62
to 1.65 times. That puts the net gain of a 40 to 60 ps offset at 5 to 7 ps.
Timed on the worst write path of the 1.0 layout at the grade's clocks, the
ratios are 2.24 for the five delay cells, which are loaded and slow, and 1.69
for the macro's clock buffer. The gain is then 0.55 times the offset at FF,
or 13 to 20 ps for 40 to 60 ps at SS. Either way it is short of what the plan
expected, and the offset was not used. Run r09 records the figures.

Functional ECO 1 (specification section 11) was reviewed the same way
before its layout, with the released design at hand. The release rule
itself was worked through the window pipeline, resets, lock loss and
``mask_force`` without a fault. The table gives the findings.

.. table:: ECO 1 review

   ===== ========================================= ======== ========================================= ==========================================
   No.   Failing case                              Severity Fix                                       Cover
   ===== ========================================= ======== ========================================= ==========================================
   E1    Copying the changed registers' whole      high     The patch is made at the changed          The ECO stage prints the patch's 168
         fan-in cones adds about 1,000 cells,               registers' D pins and their old cones     cells before placement. Runs r13 and r14:
         about twice the bound that the plan's              stay. Only gates left without a load are  frozen figures ``cells_added`` 168 and
         estimate allows, and removing them would           removed, and the goals are set from the   ``cells_removed`` 0 within the goals of
         remove the shared CONTROL write decode             patch's count                             336 and 0
   E2    20 more flops make every core chain 663   medium   The ECO states the new polarity and       Run r14: scan-shift check on the routed
         long, so chains 0 and 1 deliver their              writes its own chain report, and the      netlist with the ECO's chain report,
         input inverted, and the scan check would           integration notes give each chain's       three core chains of 663, inverted, as
         hold the ECO to the old lengths                    length and polarity                       integration notes section 12 gives them
   E3    The new flops' scan enable and reset,     medium   Each new flop takes its clock and scan    Runs r13 and r14: sign-off timing and
         matched by name, would load the roots of           enable from a leaf beside it, and the     electrical checks in every mode, and the
         the two tightest paths: ``scan_en`` into           reset from the nearest leaf of the core   named paths of the timing reports before
         the fabric clock gates and the core reset          reset tree. The timing reports give the   and after the change
         into ``link_mask``                                 worst setup of each mode
   E4    The locked unit bench of the              medium   The patch covers the unit bench. With     ``make eco-expected`` (CI): exactly the
         configuration and health units was left            only the new ports connected it fails     ``0xFFFF_F3A5`` readback fails. ``make
         out: it reads ``0xFFFF_F3A5`` back as              exactly that readback, and the cycle-     eco-unit`` (CI): the full patch passes
         ``0x0000_03A5`` and sees X on the new              exact cases are added there
         fields with its ports unconnected
   E5    Software that writes ones to the unused   low      The claim covers sequences that write     Top bench run ``test=hold``: ``0x10F0``
         CONTROL bits 15:12 gets a hold that it             zeros there, and the integration notes    releases one window later than with a
         never asked for                                    tell software to write zeros unless it    hold of 0
                                                            wants the hold
   ===== ========================================= ======== ========================================= ==========================================

ECO 1 on the grade (specification section 12) was reviewed with the released
design, its make files, the ECO stage, the patch logic and benches, and the
run records of the grade and of ECO 1 at hand. The table gives the findings.

.. table:: Review of ECO 1 on the grade

   ===== ========================================= ======== ========================================= ==========================================
   No.   Failing case                              Severity Fix                                       Cover
   ===== ========================================= ======== ========================================= ==========================================
   K1    ``make signoff`` ran the ECO's checks at  high     The ECO checks are set inside the ECO     Runs r17 and r18: ``make signoff`` at
         every level, so the expected-failure               block of the make files, for ECO levels   ``mangerton_fec`` and
         check failed on the 1.0 GHz block and the          only                                      ``mangerton_fec_1g25`` on a clean
         grade, which have no release hold                                                            checkout, each passing
   K2    The ECO stage repaired hold by its own    medium   A stage of its own (``eco-hold``) reads   Runs r19 and r20: the touched endpoints'
         reading, which was 2.1 to 2.6 ps kinder            the saved database and its parasitics in  hold by the stage, by the fresh session
         than a fresh session and sign-off on               a fresh session and repairs the touched   and by sign-off, side by side in the run
         ECO 1                                              endpoints on the touched nets to the      record
                                                            flow's routed hold margin (5 ps)
   K3    The new ``clean_windows`` D pins sit on   medium   The stage reads the slack at every        Runs r19 and r20: setup at every changed
         the late threshold compare, and a leaf             changed D pin before any edit, takes      and new D pin before and after, the
         up to 28 ps earlier than the health                each ``clean_windows`` flop's leaf no     leaves' arrivals, and the mapped patch's
         flop's would cost them setup                       earlier than its health flop's, and the   one-gate check (``eco-late-selftest``
                                                            patch is mapped with ``health_next``      fails on ECO 1's own mapping)
                                                            late, so that one gate follows it
   K4    The released bench's expected failures    low      The released design file is a setting     ``make eco-expected`` and
         would run at the 1.0 GHz clocks for the            of the level, the start level's own       ``eco-expected-netlist`` at the grade's
         grade                                                                                        clocks (CI, and run r20 on the routed
                                                                                                      netlist)
   ===== ========================================= ======== ========================================= ==========================================

Release 1.2 was read as landed. Its one finding is given below.

.. table:: Review of release 1.2

   ===== ========================================= ======== ========================================= ==========================================
   No.   Failing case                              Severity Fix                                       Cover
   ===== ========================================= ======== ========================================= ==========================================
   J1    The README held every release's history,  medium   The README keeps the design, one small    The README's length (at most 250 lines)
         the what-if tables, the make targets and           picture, one table of targets and         and its single picture at release 1.3
         three pictures in 652 lines                        results by level, what is closed and
                                                            open, and how to build. The rest moved
                                                            to the release notes and to Building and
                                                            checks
   ===== ========================================= ======== ========================================= ==========================================

Release 1.3 was read as landed. Its one finding is given below.

.. table:: Review of release 1.3

   ===== ========================================= ======== ========================================= ==========================================
   No.   Failing case                              Severity Fix                                       Cover
   ===== ========================================= ======== ========================================= ==========================================
   J2    The ECO stage's touched endpoints leave   low      The next ECO's touched endpoints take in  ECO 2's ``make eco-touched`` reads the
         out paths launched from a register on a            the endpoints of paths launched from      worst path launched from a register on
         touched clock leaf, so ``link_mask`` lost          registers on touched leaves               a touched leaf before and after, one
         5.4 ps on the grade's ECO unseen by the                                                      mode and corner a session (run r31).
         stage (run r20)                                                                              The released ECO levels keep their
                                                                                                      stage
   ===== ========================================= ======== ========================================= ==========================================

The wide derivative (specification section 13) was reviewed with its
limits, the released make files and the floorplan, scan, slot and ECO
scripts at hand. The table gives the findings.

.. table:: Review of the wide derivative

   ===== ========================================= ======== ========================================= ==========================================
   No.   Failing case                              Severity Fix                                       Cover
   ===== ========================================= ======== ========================================= ==========================================
   L1    Spare flops stop the scan stitch (no      high     The spares' name pattern is a level       ``make check-floorplan-selftest`` at the
         clock root), or, added after it, fail the          setting, the stitch skips those cells     derivative fails on a spare left on a
         chain check as flops on no chain                   and the chain check counts them apart     chain and on a function flop left off
                                                                                                      one (CI); its chains pass with 72 spare
                                                                                                      flops apart (run r24)
   L2    The patched copy was made only inside     high     The copy is made under a level setting    The ECO levels' copies and stamps
         the ECO block of the make files, so the            of its own (``source.mk``), outside the   unchanged and their layouts rebuilt
         derivative would need an ECO name and get          ECO block                                 byte-identical (runs r25, r29, r30);
         the ECO stage and checks                                                                     the derivative's ``make signoff`` runs
                                                                                                      no ECO stage (run r26)
   L3    The outline counts the spares but the     medium   The spares' area is a level setting that  The floorplan check's self-test fails
         floorplan stage and check sized it from            the floorplan stage and the check both    its utilization and the stage stops
         the netlist alone                                  add                                       with the setting at zero (CI)
   L4    ``make signoff`` would hold the           medium   The slot file is a level setting, and     ``make check-slot-selftest`` at the
         derivative to the 1.0 slot                         the second chip's slot is written from    derivative fails on the 1.0 abstract
                                                            the specification's pin plan before the   (CI); ``make check-slot`` passes on the
                                                            first layout                              derivative's abstract (run r24)
   L5    dont_touch on a spare flop stops the      medium   Every spare is FIXED, only the gates,     ``make check-spares`` after the tree and
         clock tree builder                                 inverters, buffers and ties are           repair and on the final layout: 720
                                                            dont_touch                                spares by kind at both (run r24)
   ===== ========================================= ======== ========================================= ==========================================

The metal-only ECO 2 on the wide derivative (specification section 14) was
reviewed with the derivative's limits, its spare map and the released ECO
scripts at hand. The table gives the findings.

.. table:: Review of ECO 2

   ===== ========================================= ======== ========================================= ==========================================
   No.   Failing case                              Severity Fix                                       Cover
   ===== ========================================= ======== ========================================= ==========================================
   N1    ``[frozen] layers`` was planned as the    high     ``layers`` names M1 and V4 to M9, the     Sign-off's frozen check passes V4 to M9
         layers that change, where sign-off holds           layers that must keep their shapes; the   and fails M1 on the V1 vias of the new
         each listed layer unchanged                        route's layers (M2 to M4) are a stage     pins, which lie inside the pins: a
                                                            setting                                   pending row (tool), with ``make
                                                                                                      check-m1`` holding the M1 mask (run r31)
   N2    A tapped clock leaf rerouted afresh       high     Every tapped net keeps its wiring and     The frozen check holds M5 to M7, and a
         rewires M5 to M7 and moves every other             gets a branch from one of its own wires   fresh session per mode and corner gives
         sink's arrival                                     on M2 to M4; two chain links that reach   each sink of the two leaves within
                                                            M7 are cut on M3 or M4 and their upper    1.3 ps of its start arrival (run r31)
                                                            wiring kept
   N3    The spare check fails by construction     medium   At the ECO level the check takes the      ``make check-spares`` passes on the
         once spares are used                               patch's list of used spares, finds them   final layout (18 used, 702 free); its
                                                            connected and the rest tied, holds the    self-test fails with a used spare left
                                                            tie nets dont_touch and reports the       off the list (run r31)
                                                            farthest register from a free spare
   N4    The expected failures would be judged     medium   The released bench, its failures and the  ``eco-expected`` on the RTL (CI) and
         on release 1.0.1's bench, not the                  port patch are level settings, and a      ``eco-expected-netlist`` on the routed
         derivative's                                       copy patched by ECO 1 alone stands        netlist (run r31); the self-test with
                                                            beside the level's own                    the flags' reset at 1 fails (CI)
   N5    The new scan links have no planned        medium   Each flop's leaf is chosen for its D and  Estimate before the route: 16.7 ps of
         source of hold                                     SI pins, with spare buffers named where   hold at the tightest new SI at FF; a
                                                            the estimate falls short (none were)      fresh session gives 10.3 ps or more at
                                                                                                      every touched endpoint (run r31)
   ===== ========================================= ======== ========================================= ==========================================
