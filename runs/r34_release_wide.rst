.. ----------------------------------------------------------------------------
.. r34_release_wide.rst
.. Release 1.5, make signoff at the wide derivative
.. ----------------------------------------------------------------------------

=====================================================
r34: release 1.5, make signoff at the wide derivative
=====================================================

r34 is ``make LEVEL=mangerton_fec_wide signoff SIGNOFF_JOBS=6`` on a fresh
clone of commit ``65f01c3`` with ``build/`` linked to an empty cache folder,
beside r32 and r35. It rebuilt the derivative from its patched copy and
synthesis to GDS and ran the whole sign-off run, the own checks, the
equivalence of the routed netlist, the hand-off views, the timing reports,
the slot check and the level's checks, whose spare check and expected
failures release 1.5 changed, in 42 minutes 54 seconds. The target exited 0.

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS mangerton_fec_wide: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own checks PASS
   Verdict: EQUIVALENT (exit 0) ...
   PASS handoff
   PASS slot
   PASS released top bench on build/wide/flow/final/final.v: every failure expected and every expected failure seen
   PASS check-spares
   PASS check-spares
   PASS all floorplan and scan targets

The synthesized netlist and the final database, DEF, netlist and SPEF are
byte-identical to release 1.4's (runs r24 and r26), and the spare check's
reports at both stages read as before its ECO mode was added (720 spares,
farthest register 34.0 um).
