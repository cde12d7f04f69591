.. ----------------------------------------------------------------------------
.. r30_release_1g25_eco1.rst
.. Release 1.4, make signoff at the grade after ECO 1
.. ----------------------------------------------------------------------------

=======================================================
r30: release 1.4, make signoff at the grade after ECO 1
=======================================================

r30 is ``make LEVEL=mangerton_fec_1g25_eco1 signoff SIGNOFF_JOBS=6`` on a
fresh clone of commit ``8a79391`` with ``build/`` linked to an empty cache
folder. It rebuilt release 1.1's final database of the grade as the start,
the patched copy, the connections, the patch logic, the ECO stage, the
touched-endpoint stage and the level's final layout, and ran the whole
sign-off run, the own checks, the equivalence of the routed netlist, the
assertion self-test, the hand-off views with their read-backs, the timing
reports, the slot check and the ECO checks, in 45 minutes 5 seconds, beside
r29 and CI. The target exited 0.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 136 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS mangerton_fec_1g25_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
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

The patched copy's stamp is byte-identical to r22's, and the start's and the
level's final databases, DEFs, netlists and SPEF are byte-identical to r18's
and r22's. The level's GDS differs from r22's only in the dates of its 138
headers.
