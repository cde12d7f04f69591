.. ----------------------------------------------------------------------------
.. r29_release_eco1.rst
.. Release 1.4, make signoff at the 1.0 GHz level after ECO 1
.. ----------------------------------------------------------------------------

===============================================================
r29: release 1.4, make signoff at the 1.0 GHz level after ECO 1
===============================================================

r29 is ``make LEVEL=mangerton_fec_eco1 signoff SIGNOFF_JOBS=5`` on a fresh
clone of commit ``8a79391`` with ``build/`` linked to an empty cache folder,
after release 1.4 moved the patched copy out of the ECO block of the make
files. It rebuilt release 1.0.1's final database as the start, the patched
copy, the ECO stage and the level's final layout, and ran the whole sign-off
run, the own checks, the equivalence of the routed netlist, the assertion
self-test, the hand-off views with their read-backs, the timing reports, the
slot check and the ECO checks (expected failures on the routed netlist, the
start's timing reports and the named paths), in 46 minutes 23 seconds,
beside r26, r28 and r30. The target exited 0.

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS mangerton_fec_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS scan shift, 16 chains
   PASS four-state, 2 runs
   PASS clock-tree
   PASS slvt-share, 0.57% of 71207 cells
   PASS latency, 181 of 224 cycles
   PASS pulse-width, shortest phase 478.1 ps
   Verdict: EQUIVALENT (exit 0) ...
   PASS handoff
   PASS slot
   PASS released top bench on build/eco1/flow/final/final.v: every failure expected and every expected failure seen

The patched copy's stamp is byte-identical to r21's, and the start's and the
level's final databases, DEFs, netlists and SPEF are byte-identical to r17's
and r21's. The level's GDS differs from r21's only in the dates of its 130
headers. The named paths moved as in r21 (``scan_en`` into the fabric clock
gates +59.9 to +59.1 ps at SS).
