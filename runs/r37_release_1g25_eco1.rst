.. ----------------------------------------------------------------------------
.. r37_release_1g25_eco1.rst
.. Release 1.5, make signoff at the grade after ECO 1
.. ----------------------------------------------------------------------------

=======================================================
r37: release 1.5, make signoff at the grade after ECO 1
=======================================================

r37 is ``make LEVEL=mangerton_fec_1g25_eco1 signoff SIGNOFF_JOBS=6`` on a
fresh clone of commit ``282ce0b`` with ``build/`` linked to an empty cache
folder, beside r36 and the local CI run. It rebuilt release 1.1's final
database of the grade as the start, ECO 1's patched copy, patch, stage and
hold reading, and ran the whole sign-off run and the level's checks, whose
expected failures, patched copy and ECO start release 1.5 changed, in 48
minutes 40 seconds. The target exited 0.

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS mangerton_fec_1g25_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own checks PASS
   Verdict: EQUIVALENT (exit 0) ...
   PASS handoff
   PASS slot
   PASS released top bench on build/1g25_eco1/flow/final/final.v: every failure expected and every expected failure seen

The grade's final layout and the level's synthesized netlist and final
database, DEF, netlist and SPEF are byte-identical to release 1.4's (run
r30).
