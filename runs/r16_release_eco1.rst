.. ----------------------------------------------------------------------------
.. r16_release_eco1.rst
.. Release 1.2, the block after ECO 1 run from a clean checkout
.. ----------------------------------------------------------------------------

=================================================================
r16: release 1.2, the block after ECO 1 run from a clean checkout
=================================================================

r16 is ``make LEVEL=mangerton_fec_eco1 signoff`` on a fresh clone of commit
``e8511d1``, which holds r14's recorded figures, with ``build/`` linked to an
empty cache folder. It rebuilt release 1.0.1 to its final database as the
start, the patched copy, its synthesis and the patch logic, ran the ECO
stage, the final stage and the GDS, then the whole sign-off run with its
record check, the own checks, the equivalence of the routed netlist, the
assertion self-test, the hand-off views with their read-backs, the timing
reports, the slot check, the released top bench on the routed netlist and
the named paths before and after, in 40 minutes 22 seconds, alone on the
machine. Its figures are those of release 1.2.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 204 s
   PASS  equiv        6 of 6 items passed, 744 s
   PASS  ir           2 of 2 items passed, 1793 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS mangerton_fec_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS scan shift, 16 chains
   PASS four-state, 2 runs
   PASS clock-tree
   PASS slvt-share, 0.57% of 71207 cells
   PASS latency, 181 of 224 cycles
   PASS pulse-width, shortest phase 478.1 ps
   own checks PASS
   Verdict: EQUIVALENT (exit 0) ...
   rs_solver: start_when_idle fired on +plant_busy_start
   rs_correct: first_aligned fired on +plant_late_word
   PASS handoff
   PASS slot
   PASS released top bench on build/eco1/flow/final/final.v: every failure expected and every expected failure seen

.. code-block:: text

   path               mode        corner     before      after   change
   reset_to_mask      high_rate   SS           76.9       75.8     -1.1
   reset_to_ready     high_rate   SS           91.2       90.4     -0.8
   scan_enable_gates  scan_shift  SS           59.9       59.1     -0.8

1. Byte identity
================

The start's final database in the clone is byte-identical to r10's. The
ECO's synthesized netlist and its final database, DEF, netlist and SPEF are
byte-identical to those of r14 in the working folder, so every figure of
r14 holds, and the record check compared 20 of them.

2. Not checked
==============

As in r14 (``runs/r14_eco1_signoff.rst``, section 2).
