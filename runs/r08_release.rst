.. ----------------------------------------------------------------------------
.. r08_release.rst
.. Release 1.0.1 run from a clean checkout
.. ----------------------------------------------------------------------------

============================================
r08: release 1.0.1 run from a clean checkout
============================================

r08 is ``make signoff`` on a fresh clone of commit ``1568440`` with
``build/`` linked to an empty cache folder. It rebuilt the block from
synthesis to GDS, ran the whole sign-off run, the own checks, the
equivalence of the routed netlist, the assertion self-test, the hand-off
views with their read-backs and the timing reports, in 56 minutes 51 seconds.
Its figures are those of release 1.0.1.

.. code-block:: text

   PASS  slack        63 of 63 items passed, 426 s
   PASS  power        6 of 6 items passed, 2362 s
   PASS  ir           2 of 2 items passed, 2613 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS mangerton_fec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS scan shift, 16 chains
   PASS four-state, 2 runs
   PASS clock-tree
   PASS slvt-share, 0.57% of 71039 cells
   PASS latency, 181 of 224 cycles
   PASS pulse-width, shortest phase 478.1 ps
   Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0
   rs_solver: start_when_idle fired on +plant_busy_start
   rs_correct: first_aligned fired on +plant_late_word
   PASS handoff

1. Changes since r06
====================

**Benches.** Every clock's period comes from a plusarg, with the 1.0 GHz
periods as defaults (commit ``5b519f7``). The checks that assumed those
periods follow the periods given: the frame-time counter check takes its
exact form whenever a frame is a whole number of core periods, the counter
and flag collisions need ``clk_core`` at the ``clk_fab_hi`` period, the
shortest link-clock phase is 45% of the fast fabric period, and time limits
count link-clock periods. At the defaults the nine runs of the top bench give
the same logs as before, figures included, and so do the own checks'
benches.

**Constraints.** Each mode's constraints are a body in
``constraints/block/`` read after the level's periods file. The three flat
SDCs that the hand-off writes are byte-identical to r06's.

**Build.** ``LEVEL=mangerton_fec_1g25`` builds the 1.25 GHz grade in a
folder of its own. The 1.0 GHz block keeps every folder and file name.

**Layout.** The routed database, DEF, netlist and SPEF are byte-identical
to r06's. The GDS differs from r06's only in the dates of its headers (780
bytes). The synthesized netlist is byte-identical as well.

2. Figures
==========

Every figure of sign-off's report equals r06's, apart from the bench's own
run time. The record check passed on the 20 figures of ``runs/signoff.csv``,
which was not renewed. The timing reports equal r06's line for line in their
summary, and the clock-tree, latency and pulse-width checks gave r06's
figures.

Sign-off's worst slack in each mode and corner is given below, in ps.

.. table:: Sign-off slack of r08

   ============== ========== ========== ========== ========== ========== ==========
   Mode           Setup SS   Setup TT   Setup FF   Hold SS    Hold TT    Hold FF
   ============== ========== ========== ========== ========== ========== ==========
   ``high_rate``  +87.1      +190.0     +239.4     +20.8      +12.6      +5.8
   ``low_rate``   +87.1      +190.0     +239.4     +20.8      +12.6      +5.8
   ``scan_shift`` +56.8      +160.9     +214.9     +5.8       +6.8       +7.6
   ============== ========== ========== ========== ========== ========== ==========

The worst hold, +5.8 ps, stands in three places: ``scan_shift`` at SS
(+5.795 ps, sign-off's overall figure), and ``high_rate`` and ``low_rate``
at FF (+5.838 ps).

3. Not checked
==============

The checks that judged nothing, the partial DRC and LVS, and the estimates
that rest on the macros' views are those of r06 (``runs/r06_release.rst``,
section 5). The own checks ran at the 1.0 GHz periods only. The grade is
not part of this run.
