.. ----------------------------------------------------------------------------
.. r15_eco1_fresh_clone.rst
.. ECO 1 from a clean checkout, before its figures were recorded
.. ----------------------------------------------------------------------------

==================================================================
r15: ECO 1 from a clean checkout, before its figures were recorded
==================================================================

r15 is ``make LEVEL=mangerton_fec_eco1 signoff`` on a fresh clone of commit
``e1fe868`` with ``build/`` linked to an empty cache folder. It rebuilt
release 1.0.1 from synthesis to its final database, the patched copy, its
synthesis and the patch logic, ran the ECO stage, the final stage and the
GDS, then the whole sign-off run, the own checks, the equivalence of the
routed netlist, the assertion self-test, the hand-off views with their
read-backs, the timing reports, the slot check, the released top bench on
the routed netlist and the named paths before and after, in 43 minutes,
beside other runs.

Every check passed but the record check, which found no row of
``mangerton_fec_eco1`` in ``runs/signoff.csv``: r14, which records them,
was still running. Run r16 repeats this run on the commit that holds them.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 361 s
   PASS  slack        63 of 63 items passed, 428 s
   PASS  gatesim      22 of 22 items passed, 1568 s
   PASS  drc          3 of 3 items passed, 1608 s
   PASS  mutants      2 of 2 items passed, 1667 s
   PASS  ir           2 of 2 items passed, 1890 s
   PASS  goals        9 of 9 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for mangerton_fec_eco1: run once with --record, and commit it
   SIGNOFF FAIL mangerton_fec_eco1 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
   own checks PASS
   Verdict: EQUIVALENT (exit 0) ...
   PASS handoff
   PASS slot
   PASS released top bench on build/eco1/flow/final/final.v: every failure expected and every expected failure seen

The start database in the clone's ``build/flow/final`` is byte-identical to
r10's, and the ECO's final database, DEF, netlist and SPEF to those of the
working folder (runs r13 and r14). Its figures equal r14's.
