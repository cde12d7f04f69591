.. ----------------------------------------------------------------------------
.. r68_release_1g25_eco1.rst
.. Release 1.6, make signoff at ECO 1 on the grade
.. ----------------------------------------------------------------------------

====================================================
r68: release 1.6, make signoff at ECO 1 on the grade
====================================================

r68 is ``make signoff SIGNOFF_JOBS=4 SIGNOFF_RECORD=1`` at
``mangerton_fec_1g25_eco1`` in the working checkout, with the layout scripts
of commit ``93c0b39`` and sign-off 1.6d, on r63's layout: ECO 1's stage on
the grade's final database of r57. It ran the whole sign-off run with
``--record``, the own checks, the equivalence job, the hand-off views and
the level checks, in 64 minutes 6 seconds. Sign-off passed. The target
exited 1: the hand-off read-backs failed on the grade's two SS models, as in
r66, which stopped the target before the timing reports, so the ECO's named
paths found none. Those two targets were run again afterwards (r68b,
``make timing-reports eco-paths``) and passed.

.. code-block:: text

   SIGNOFF PASS mangerton_fec_1g25_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS scan shift, 16 chains
   PASS four-state, 2 runs
   PASS clock-tree
   PASS latency, 181 of 224 cycles
   Verdict: EQUIVALENT (exit 0) ...
   PASS released top bench on build/1g25_eco1/flow/final/final.v: every failure expected and every expected failure seen
   FAIL lib_high_rate_SS: FAIL ports            2392 figures within 10 ps, largest difference +13.3 ps; 88 with no path in either
   FAIL lib_low_rate_SS: FAIL ports            2392 figures within 10 ps, largest difference +13.3 ps; 88 with no path in either
   FAIL handoff, 2 checks failed
   PASS slot
   FAIL eco-paths: no named paths in build/1g25_eco1/handoff/timing

The ECO's goals: 223 cells added (at most 374), none removed, resized or
moved, 350 nets rerouted (at most 524). The figures: setup +29.8 ps
(``high_rate`` at SS), hold +5.78 ps (``high_rate`` at FF), 192.31 mW,
static drop 1.83% on VDD and 1.77% on VSS, 73,431 placed cells. Of the
named paths, the core reset's path into ``cfg_req_ready`` lost 17.3 ps at
SS (33.9 to 16.6 ps) and 8.2 ps at FF, since the patch's new flops load the
reset tree; every other named path moved by 3.9 ps or less. The grade's own
timing reports were written the same way (r66b).
