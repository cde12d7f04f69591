.. ----------------------------------------------------------------------------
.. runs.rst
.. Table of layout and sign-off runs
.. ----------------------------------------------------------------------------

==================
Mangerton-FEC runs
==================

Each run below is named by its record. Slack is in ps at SS in ``high_rate``
unless the record says otherwise. Area is the standard-cell area in um2.

.. table:: Runs

   ==== ==================================== ============== ======= ===== ====== ======== ===== ========
   Run  Record                               Stage reached  WNS     TNS   Hold   Overflow DRC   Area
   ==== ==================================== ============== ======= ===== ====== ======== ===== ========
   r01  ``r01_first_synthesis.rst``          synthesis      -69.8   -181  \-     \-       \-    9,969.8
   r02  ``r02_first_placement.rst``          placement      +99.6   0     \-     \-       \-    9,185.4
   r03  ``r03_first_full_signoff.rst``       sign-off       +65.1   0     +7.6   3        0     10,571.7
   r04  ``r04_grid_and_signoff.rst``         sign-off       +45.8   0     +4.9   1        0     10,579.1
   r05  ``r05_closure.rst``                  sign-off       +56.8   0     +5.8   3        0     10,618.6
   r06  ``r06_release.rst``                  sign-off       +56.8   0     +5.8   3        0     10,618.6
   r07  ``r07_grade_whatif.rst``             what-if        -89.2   -3265 +5.8   \-       \-    10,618.6
   r08  ``r08_release.rst``                  sign-off       +56.8   0     +5.8   3        0     10,618.6
   r09  ``r09_grade_layout.rst``             sign-off       +29.4   0     +4.5   4        0     10,850.5
   r10  ``r10_release_1g0.rst``              sign-off       +56.8   0     +5.8   3        0     10,618.6
   r11  ``r11_release_1g25.rst``             sign-off       +29.4   0     +4.5   4        0     10,850.5
   r12  ``r12_models_handoff.rst``           hand-off       \-      \-    \-     \-       \-    \-
   r13  ``r13_eco1_layout.rst``              sign-off, part +55.6   0     +4.1   \-       0     10,639.5
   r14  ``r14_eco1_signoff.rst``             sign-off       +55.6   0     +4.1   \-       0     10,639.5
   r15  ``r15_eco1_fresh_clone.rst``         sign-off       +55.6   0     +4.1   \-       0     10,639.5
   r16  ``r16_release_eco1.rst``             sign-off       +55.6   0     +4.1   \-       0     10,639.5
   r17  ``r17_release_1g0.rst``              sign-off       +56.8   0     +5.8   3        0     10,618.6
   r18  ``r18_release_1g25.rst``             sign-off       +29.4   0     +4.5   4        0     10,850.5
   r19  ``r19_grade_eco1_layout.rst``        ECO stage      +12.5   0     +6.2   \-       0     10,876.2
   r20  ``r20_grade_eco1_signoff.rst``       sign-off       +29.4   0     +4.5   \-       0     10,876.2
   r21  ``r21_release_eco1.rst``             sign-off       +55.6   0     +4.1   \-       0     10,639.5
   r22  ``r22_release_1g25_eco1.rst``        sign-off       +29.4   0     +4.5   \-       0     10,876.2
   r23  ``r23_wide_layout.rst``              routing        +91.9   0     +0.4   470      0     10,710.3
   r24  ``r24_wide_signoff.rst``             sign-off       +53.5   0     +5.0   1,696    0     10,732.7
   r25  ``r25_release_identity.rst``         rebuild        \-      \-    \-     \-       \-    \-
   r26  ``r26_release_wide.rst``             sign-off       +53.5   0     +5.0   1,696    0     10,732.7
   r27  ``r27_release_1g0.rst``              sign-off       +56.8   0     +5.8   3        0     10,618.6
   r28  ``r28_release_1g25.rst``             sign-off       +29.4   0     +4.5   4        0     10,850.5
   r29  ``r29_release_eco1.rst``             sign-off       +55.6   0     +4.1   \-       0     10,639.5
   r30  ``r30_release_1g25_eco1.rst``        sign-off       +29.4   0     +4.5   \-       0     10,876.2
   r31  ``r31_wide_eco2_signoff.rst``        sign-off       +51.5   0     +4.9   \-       0     10,732.7
   r32  ``r32_wide_eco2_record.rst``         sign-off       +51.5   0     +4.9   \-       0     10,732.7
   r33  ``r33_release_identity.rst``         rebuild        \-      \-    \-     \-       \-    \-
   r34  ``r34_release_wide.rst``             sign-off       +53.5   0     +5.0   1,696    0     10,732.7
   r35  ``r35_release_eco1.rst``             sign-off       +55.6   0     +4.1   \-       0     10,639.5
   r36  ``r36_release_wide_eco2.rst``        sign-off       +51.5   0     +4.9   \-       0     10,732.7
   r37  ``r37_release_1g25_eco1.rst``        sign-off       +29.4   0     +4.5   \-       0     10,876.2
   r38  ``r38_release_1g0.rst``              sign-off       +56.8   0     +5.8   3        0     10,618.6
   r39  ``r39_release_1g25.rst``             cut off        \-      \-    \-     \-       \-    \-
   r40  ``r40_release_wide_eco2.rst``        cut off        \-      \-    \-     \-       \-    \-
   r41  ``r41_release_wide_eco2.rst``        sign-off       +51.5   0     +4.9   \-       0     10,732.7
   r42  ``r42_release_1g25.rst``             sign-off       +29.4   0     +4.5   4        0     10,850.5
   r43  ``r43_mend_layouts.rst``             floorplan      \-      \-    \-     \-       \-    \-
   r44  ``r43_mend_layouts.rst``             sign-off, part \-      \-    \-     \-       \-    \-
   r45  ``r43_mend_layouts.rst``             flow report    +22.6   0     \-     \-       \-    \-
   r46  ``r43_mend_layouts.rst``             stopped        \-      \-    \-     \-       \-    \-
   r47  ``r62_wide_eco2_stage.rst``          ECO stage      \-      \-    \-     \-       \-    \-
   r48  ``r43_mend_layouts.rst``             stopped        \-      \-    \-     \-       \-    \-
   r49  ``r43_mend_layouts.rst``             stopped        \-      \-    \-     \-       \-    \-
   r50  ``r43_mend_layouts.rst``             stopped        \-      \-    \-     \-       \-    \-
   r51  ``r43_mend_layouts.rst``             stopped        \-      \-    \-     \-       \-    \-
   r52  ``r43_mend_layouts.rst``             flow report    +81.4   0     \-     \-       \-    \-
   r53  ``r43_mend_layouts.rst``             sign-off, part \-      \-    \-     \-       \-    \-
   r54  ``r62_wide_eco2_stage.rst``          ECO stage      \-      \-    \-     \-       1     \-
   r55  ``r62_wide_eco2_stage.rst``          ECO stage      \-      \-    \-     \-       0     \-
   r56  ``r56_mend_signoff.rst``             sign-off       +62.7   0     +8.7   \-       0     10,705.4
   r57  ``r56_mend_signoff.rst``             sign-off       +29.6   0     +6.5   \-       0     10,865.4
   r58  ``r56_mend_signoff.rst``             flow report    +90.3   0     \-     \-       \-    \-
   r59  ``r56_mend_signoff.rst``             sign-off       \-      \-    \-     \-       0     \-
   r60  ``r62_wide_eco2_stage.rst``          ECO stage      \-      \-    \-     \-       0     \-
   r61  ``r56_mend_signoff.rst``             layout         +51.3   0     \-     \-       \-    \-
   r62  ``r62_wide_eco2_stage.rst``          ECO stage      \-      \-    \-     \-       0     \-
   r63  ``r56_mend_signoff.rst``             layout         \-      \-    \-     \-       \-    \-
   r64  ``r56_mend_signoff.rst``             sign-off, part \-      \-    \-     \-       0     \-
   r65  ``r65_release_1g0.rst``              sign-off       +58.4   0     +7.4   \-       0     10,675.8
   r66  ``r66_release_1g25.rst``             sign-off       +29.6   0     +6.5   \-       0     10,865.4
   r67  ``r56_mend_signoff.rst``             flow report    +90.5   0     \-     \-       \-    \-
   r68  ``r68_release_1g25_eco1.rst``        sign-off       +29.8   0     +5.8   \-       0     10,891.1
   r69  ``r69_release_eco1.rst``             sign-off       +58.6   0     +3.2   \-       0     10,696.7
   r70  ``r70_wide_slew.rst``                sign-off, part \-      \-    \-     \-       0     \-
   r71  ``r62_wide_eco2_stage.rst``          ECO stage      \-      \-    \-     \-       0     \-
   r72  ``r70_wide_slew.rst``                stopped        \-      \-    \-     \-       \-    \-
   r73  ``r70_wide_slew.rst``                flow report    +90.4   0     \-     \-       \-    \-
   r74  ``r74_release_wide.rst``             sign-off       +94.5   0     +5.8   \-       0     10,748.4
   r75  ``r75_release_wide_eco2.rst``        sign-off       +94.7   0     +5.9   \-       0     10,748.4
   r76  ``r76_handoff_models.rst``           hand-off       \-      \-    \-     \-       \-    \-
   r77  ``r77_release_1_6_1.rst``            sign-off       +29.6   0     +6.5   \-       0     10,865.4
   r78  ``r77_release_1_6_1.rst``            sign-off       +29.8   0     +5.8   \-       0     10,891.1
   r79  ``r77_release_1_6_1.rst``            sign-off       +58.4   0     +7.4   \-       0     10,675.8
   r80  ``r77_release_1_6_1.rst``            sign-off       +94.5   0     +5.8   \-       0     10,748.4
   r81  ``r77_release_1_6_1.rst``            sign-off       +58.6   0     +3.2   \-       0     10,696.7
   r82  ``r77_release_1_6_1.rst``            sign-off       +94.7   0     +5.9   \-       0     10,748.4
   ==== ==================================== ============== ======= ===== ====== ======== ===== ========

r76 to r82 are release 1.6.1: r76 found why the grade's SS timing models
failed their read-back and tried the mend on the grade's hand-off, and r77
to r82 are ``make signoff`` at every level on release 1.6's layouts with
the mended models, each with its figures recorded and equal to release
1.6's.

r43 to r75 are release 1.6, the three RTL faults mended at every level. r43
to r53 are the first layouts of the mended RTL, each stopped at a finding
that changed an input; r47, r54, r55, r60, r62 and r71 are ECO 2's stage on
the new derivative; r56 to r64 are the first sign-offs with their findings.
r65, r66, r68, r69, r74 and r75 are the release runs, each ``make signoff`` with its
figures recorded. Rows marked "flow report" give the flow's own extracted
reading at SS, and the DRC column of an ECO 2 stage run gives the router's
violations on the spliced layout.

r31 to r42 are release 1.5. r31 is the first ``make signoff`` of ECO 2 on
the wide derivative and r32 its recorded sign-off on the same layout, whose
one open item is the frozen check's M1; the ECO's route had no global
overflow figure of its own. r33 rebuilt the five released levels after the
release's script changes with no stage redone, and r34 to r42 ran ``make
signoff`` on fresh clones at every level. r36, the first at ECO 2, stopped
at the M1 check, whose start GDS make had not built. r39 and r40 were cut
off when the machine that ran them was shut down, with no result, and r42
and r41 ran them again on a new machine after the fix.

r23 to r26 are the wide derivative of release 1.4: r23's row is its first
layout, by the flow's own extracted timing, and r24's its third and
recorded layout, which r26 built and signed off again on a fresh clone. r25
rebuilt the four released levels after release 1.4's script changes, each
byte-identical, and r27 to r30 ran ``make signoff`` at each of them on fresh
clones of release 1.4.

r17 and r18 are ``make signoff`` at the two released levels on fresh clones
of release 1.3, each byte-identical to r10 and r11. r19 is ECO 1 on the
grade's routed database; its row gives the ECO stage's own extracted reading
of its fourth layout, the flow's figures at SS with the macro paths read
more pessimistically than sign-off. r20 is that layout's sign-off, with the
chain fix that its third attempt called for. r21 and r22 are ``make signoff``
at the two ECO levels on fresh clones of release 1.3, byte-identical to
r16's and r20's layouts.

r12 wrote the hand-off views of both released levels again, with no layout
change. r13 to r16 are ECO 1 on release 1.0.1's routed database: r13's row
is its third layout, judged by the sign-off groups logic, timing and layout
alone. The ECO's incremental global route prints no overflow figure.

r07 is the 1.25 GHz grade's constraints and clocks on the r06 layout, with
nothing laid out: its slack is sign-off's in ``high_rate`` at SS. r09 and
r11 are the grade's own layout at its 0.8 ns clocks; r09's row is its third
and signed-off layout. Sign-off
rows give the worst slack over every mode and corner, and overflow is
the global router's last figure, in gcell edges over capacity by a track,
which detailed routing then cleared. Synthesis slack is the synthesis tool's own figure with ideal clocks and
fan-out wires, before any repair. Placement slack has placement parasitics,
ideal clocks, scan flops and clock gates, 5% OCV derates and 3% setup
uncertainty.
