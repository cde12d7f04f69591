.. ----------------------------------------------------------------------------
.. r17_release_1g0.rst
.. Release 1.3, make signoff at the 1.0 GHz level
.. ----------------------------------------------------------------------------

===================================================
r17: release 1.3, make signoff at the 1.0 GHz level
===================================================

r17 is ``make signoff SIGNOFF_JOBS=6`` on a fresh clone of commit ``c8db5be``
with ``build/`` linked to an empty cache folder. It rebuilt ``mangerton_fec``
from synthesis to GDS, ran the whole sign-off run, the own checks, the
equivalence of the routed netlist, the assertion self-test, the hand-off
views with their read-backs, the timing reports and the slot check, in
58 minutes 43 seconds, beside r18 and the grade's ECO layouts. The target
exited 0.

Release 1.2 had added the ECO's expected-failure check and named paths to
``make signoff`` at every level, where the 1.0 GHz block has no release hold
and the check would fail. ``c8db5be`` sets them for ECO levels only, and r17
ran none of them.

.. code-block:: text

   PASS  slack        63 of 63 items passed, 1142 s
   PASS  power        6 of 6 items passed, 2361 s
   PASS  ir           2 of 2 items passed, 2597 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS mangerton_fec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS scan shift, 16 chains
   PASS four-state, 2 runs
   PASS clock-tree
   PASS slvt-share, 0.57% of 71039 cells
   PASS latency, 181 of 224 cycles
   PASS pulse-width, shortest phase 478.1 ps
   Verdict: EQUIVALENT (exit 0) ...
   rs_solver: start_when_idle fired on +plant_busy_start
   rs_correct: first_aligned fired on +plant_late_word
   PASS handoff
   PASS slot

1. Byte identity
================

The synthesized netlist and the final database, DEF, netlist and SPEF are
byte-identical to r10's, which are kept on this machine. The GDS differs in
780 bytes, the dates of its headers.

2. Figures
==========

The record check passed on all 20 figures that r08 recorded. Sign-off gave
+87.1 ps of setup in ``high_rate`` and +56.8 ps in ``scan_shift`` at SS,
+5.8 ps of hold (``scan_shift`` at SS, and ``high_rate`` at FF), 153.74 mW at
TT and a static drop of 2.32%, all as r10. The hand-off views passed their
23 read-backs and the slot check passed.

3. Not run
==========

The grade's what-if targets are not part of ``make signoff`` and were not
run.
