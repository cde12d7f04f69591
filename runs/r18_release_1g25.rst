.. ----------------------------------------------------------------------------
.. r18_release_1g25.rst
.. Release 1.3, make signoff at the 1.25 GHz grade
.. ----------------------------------------------------------------------------

====================================================
r18: release 1.3, make signoff at the 1.25 GHz grade
====================================================

r18 is ``make LEVEL=mangerton_fec_1g25 signoff SIGNOFF_JOBS=6`` on a fresh
clone of commit ``c8db5be`` with ``build/`` linked to an empty cache folder.
It rebuilt ``mangerton_fec_1g25`` from synthesis to GDS, ran the whole
sign-off run, the own checks at the grade's figures, the equivalence of the
routed netlist, the assertion self-test, the hand-off views with their
read-backs, the timing reports and the slot check, in 65 minutes 18 seconds,
beside r17 and the grade's ECO layouts. The target exited 0, with none of
the ECO's checks run, since ``c8db5be`` sets those for ECO levels only.

.. code-block:: text

   PASS  slack        63 of 63 items passed, 2022 s
   PASS  power        6 of 6 items passed, 2079 s
   PASS  ir           2 of 2 items passed, 2370 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS mangerton_fec_1g25: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS scan shift, 16 chains
   PASS four-state, 2 runs
   PASS clock-tree
   PASS slvt-share, 0.57% of 73160 cells
   PASS latency, 181 of 224 cycles
   PASS pulse-width, shortest phase 379.0 ps
   Verdict: EQUIVALENT (exit 0) ...
   rs_solver: start_when_idle fired on +plant_busy_start
   rs_correct: first_aligned fired on +plant_late_word
   PASS handoff
   PASS slot

1. Byte identity
================

The synthesized netlist and the final database, DEF, netlist and SPEF are
byte-identical to r11's, which are kept on this machine. The GDS differs in
828 bytes, the dates of its headers.

2. Figures
==========

The record check passed on all 20 figures that r09 recorded. Sign-off gave
+29.4 ps of setup in ``high_rate`` at SS, +4.5 ps of hold (``scan_shift`` at
FF), 192.07 mW at TT, a static drop of 1.93% and a payload of 243.27 Gb/s,
all as r11. The hand-off views passed their 23 read-backs and the slot check
against the 1.0 slot passed.
