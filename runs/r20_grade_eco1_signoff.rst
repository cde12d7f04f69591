.. ----------------------------------------------------------------------------
.. r20_grade_eco1_signoff.rst
.. Sign-off of ECO 1 on the grade, with its record
.. ----------------------------------------------------------------------------

====================================================
r20: sign-off of ECO 1 on the grade, with its record
====================================================

r20 is ``make LEVEL=mangerton_fec_1g25_eco1 signoff-record SIGNOFF_JOBS=8``
on this machine's build, at commit ``2641313``, on the fifth layout of the
grade's ECO (run r19's fourth, with the chain fix below), and then each check
that ``make signoff`` adds, one by one. Its figures went into
``runs/signoff.csv``. Three attempts before it failed and are listed in
section 1.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 195 s
   PASS  equiv        6 of 6 items passed, 598 s
   PASS  slack        63 of 63 items passed, 1006 s
   PASS  gatesim      22 of 22 items passed, 1560 s
   PASS  power        6 of 6 items passed, 1694 s
   PASS  ir           2 of 2 items passed, 1815 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS mangerton_fec_1g25_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS scan shift, 16 chains
   PASS four-state, 2 runs
   PASS clock-tree
   PASS slvt-share, 0.57% of 73383 cells
   PASS latency, 181 of 224 cycles
   PASS pulse-width, shortest phase 379.0 ps
   Verdict: EQUIVALENT (exit 0) ...
   PASS handoff
   PASS slot
   PASS released top bench on build/1g25_eco1/flow/final/final.v: every failure expected and every expected failure seen

1. Attempts that failed
=======================

.. table:: Sign-off attempts on the grade's ECO

   ======= ================================================ ===============================================
   Attempt Failure                                          Cause and fix
   ======= ================================================ ===============================================
   1       rtl, structure, crossings, equiv, frozen, power  A tap buffer and its output net were both
           and ir could not read the netlist: "Cannot add   named ``eco1_tap_address_n_0``. The nets are
           cell \\eco1_tap_address_n_0 because a signal     now ``eco1_tapped_*`` (``147ea3f``)
           with the same name was already created"
   2       parasitics: "60 of 74726 loaded nets have no or  The OAI21 and OR2 cells of the restructured
           partial parasitics", all on ``health_next`` and  patch had names such as
           the patch's new nets                             ``eco1_gen_link[2].gen_bit[0].u_next``, which
                                                            the DEF writes unescaped. They are flattened
                                                            (``740650f``)
   3       equiv: "7 of 12023 registers' next states        Chain 0's old tail,
           differ": ``threshold_uncorrectable[22]``,        ``threshold_uncorrectable[22]``, reaches its
           ``clean_windows[4]`` to [7],                     port through an inverter and a buffer that
           ``health_masked[1]``, ``mask_register[1]``       also feed its own next state. The stage moved
                                                            that inverter's input to the last new flop.
                                                            It now cuts the chain's path after every
                                                            shared net (``2641313``)
   ======= ================================================ ===============================================

The third failure was also seen by the project's own equivalence job, which
found no proof and named the reset-gated outputs as suspects. On the fixed
layout it proved the routed netlist equal to the patched RTL in 26 s.
Sign-off's gate-level benches had not run on attempts 1 to 3.

2. Figures
==========

Sign-off's worst slack in each mode and corner, in ps, against release
1.1's grade (r18):

.. table:: Sign-off slack of r20 (r18 in parentheses)

   ============== ================ ================ ================ ================
   Mode           Setup SS         Setup FF         Hold SS          Hold FF
   ============== ================ ================ ================ ================
   ``high_rate``  +29.4 (+29.4)    +171.3 (+171.8)  +25.4 (+27.8)    +6.2 (+8.1)
   ``low_rate``   +31.8 (+31.2)    +171.3 (+171.8)  +25.4 (+27.8)    +6.2 (+8.1)
   ``scan_shift`` +49.0 (+49.1)    +207.7 (+207.8)  +10.4 (+13.0)    +4.5 (+4.5)
   ============== ================ ================ ================ ================

The worst setup is the grade's own deskew write (+29.4 ps), and the worst
hold the grade's own PHY input in ``scan_shift`` at FF (+4.5 ps), both
untouched. Power is 192.13 mW at TT (192.07), the static drop 1.93% at
2.5 mW per macro, 73,383 cells are placed (73,160) and 39,240 stock-rule DRC
markers are not judged (39,047 at the grade). The frozen figures are within
the goals set before the first layout:

.. table:: Frozen figures and goals

   =================== ======== ========
   Figure              Measured Goal
   =================== ======== ========
   ``cells_added``     223      374
   ``cells_removed``   0        0
   ``cells_resized``   0        0
   ``cells_moved``     0        0
   ``nets_rerouted``   323      524
   =================== ======== ========

Own checks at the grade's figures: core tree 169.0 ps insertion and 32.6 ps
skew at SS (164.4 and 28.1 at the grade), link tree 276.2 and 30.8 ps, both
within 350 or 420 ps and 64 ps; shortest link-clock phase 379.0 ps (360);
SLVT 0.57%; latency 181 cycles; 16 chains shifted, the three core chains
663 flops and inverted; four-state clean. The hand-off views passed their 23
read-backs, every model port within 0.8 ps of the flat block, and the slot
check against the 1.0 slot passed. Mutants (96.7%, 90%) and coverage
(98.8%, 97.5%) were run at the grade's clocks on the patched RTL.

3. Touched endpoints
====================

The table gives the worst hold at the touched endpoints by the ECO stage
after extraction, by the touched-endpoint stage (one mode and corner per
session, ``54df888``) and by sign-off, in ps.

.. table:: Hold at the touched endpoints

   =================== ======== ================ ======== ==========================================
   Mode and corner     Stage    Session of its   Sign-off Endpoint
                                own
   =================== ======== ================ ======== ==========================================
   ``high_rate`` FF    +6.4     +6.4             +6.2     ``u_config.write_data[7]/SI``
   ``high_rate`` SS    +25.7    +25.7            +25.4    ``u_config.write_data[7]/SI``
   ``scan_shift`` FF   +6.4     +6.4             +6.2     ``u_config.write_data[7]/SI``
   ``scan_shift`` SS   +15.4    +9.6             +10.4    ``u_config.responding/D``
   =================== ======== ================ ======== ==========================================

Every reading is above the 5 ps margin, so nothing was repaired. The stage's
session, with every scene loaded, read ``u_config.responding`` 5.8 ps kinder
than a session of its own, which is why the hold stage now reads one mode and
corner per session. Sign-off's worst touched endpoint is 0.2 ps below the
session's reading.

4. Named paths
==============

``make eco-paths`` (flow timing reports, SS unless named):

.. code-block:: text

   bundle_out_204     high_rate   SS           12.1       13.5     +1.4
   link_mask          high_rate   SS           45.9       40.5     -5.4
   reset_to_mask      high_rate   SS           69.2       70.5     +1.3
   reset_to_ready     high_rate   SS           42.6       44.0     +1.4
   scan_enable_gates  scan_shift  SS           53.2       53.5     +0.3
   worst_hold         scan_shift  FF            6.0        5.8     -0.2

5. Not run here
===============

``make signoff`` as one target on a fresh clone is run r22. The ECO's
Liberty models were compared with the flat block only by the read-back.
