.. ----------------------------------------------------------------------------
.. r35_release_eco1.rst
.. Release 1.5, make signoff at the 1.0 GHz block after ECO 1
.. ----------------------------------------------------------------------------

===============================================================
r35: release 1.5, make signoff at the 1.0 GHz block after ECO 1
===============================================================

r35 is ``make LEVEL=mangerton_fec_eco1 signoff SIGNOFF_JOBS=6`` on a fresh
clone of commit ``65f01c3`` with ``build/`` linked to an empty cache folder,
beside r32 and r34. It rebuilt release 1.0.1's final database as the
start, ECO 1's patched copy, patch and stage, and ran the whole sign-off run
and the level's checks, whose expected failures, patched copy and ECO start
release 1.5 changed, in 45 minutes 42 seconds. The target exited 0.

.. code-block:: text

   SIGNOFF PASS mangerton_fec_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own checks PASS
   Verdict: EQUIVALENT (exit 0) ...
   PASS handoff
   PASS slot
   PASS released top bench on build/eco1/flow/final/final.v: every failure expected and every expected failure seen

The start's synthesized netlist and final layout, and the level's
synthesized netlist and final database, DEF, netlist and SPEF, are
byte-identical to release 1.4's (run r29). The named paths give the core
reset to ``link_mask`` at +76.9 ps before and +75.8 ps after ECO 1 at SS.
