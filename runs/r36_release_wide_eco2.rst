.. ----------------------------------------------------------------------------
.. r36_release_wide_eco2.rst
.. Release 1.5, first make signoff at ECO 2 on a fresh clone
.. ----------------------------------------------------------------------------

==============================================================
r36: release 1.5, first make signoff at ECO 2 on a fresh clone
==============================================================

r36 is ``make LEVEL=mangerton_fec_wide_eco2 signoff SIGNOFF_JOBS=6`` on a
fresh clone of commit ``282ce0b`` with ``build/`` linked to an empty cache
folder, beside r37 and the local CI run. It rebuilt the derivative from
synthesis to its final database as the start, the ECO's patched copies, its
synthesis, the metal-only stage and the final stage and GDS, and ran the
whole sign-off run, the own checks, the equivalence job, the hand-off views,
the timing reports, the slot check and the level's checks, in 55 minutes 50
seconds. The target exited 2.

.. code-block:: text

   OPEN  frozen       17 of 18 items passed, 161 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF OPEN mangerton_fec_wide_eco2 (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults
   PASS scan shift, 16 chains
   PASS four-state, 2 runs
   Verdict: EQUIVALENT (exit 0) ...
   PASS handoff
   PASS slot
   PASS released top bench on build/wide_eco2/flow/final/final.v: every failure expected and every expected failure seen
   PASS check-spares
   PASS eco-touched, hold at least 5.0 ps
   FAIL check-m1: not read: Unable to open file: .../wide/flow/final//final.gds (errno=2) in Layout.read

The start's final DEF, the ECO's synthesized netlist, the stage's DEF and
database, and the final database, DEF, netlist and SPEF are byte-identical to
those of r31 and r32, and the equivalence job proved the routed netlist with
the name map. The M1 check failed because the start's GDS did not exist: the
ECO start builds the derivative's final database, not its GDS, and the
working checkout had the GDS from earlier runs. The level's checks stop at
the first failure, so the stage's, the M1 check's and the spare check's
self-tests did not run. Commit ``ef39832`` has the M1 check build the
start's GDS first, and r40 runs ``make signoff`` again on a fresh clone of
it.
