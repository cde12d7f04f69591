.. ----------------------------------------------------------------------------
.. r21_release_eco1.rst
.. Release 1.3, make signoff at the 1.0 GHz level after ECO 1
.. ----------------------------------------------------------------------------

===============================================================
r21: release 1.3, make signoff at the 1.0 GHz level after ECO 1
===============================================================

r21 is ``make LEVEL=mangerton_fec_eco1 signoff SIGNOFF_JOBS=6`` on a fresh
clone of commit ``3c60884`` with ``build/`` linked to an empty cache folder.
It rebuilt release 1.0.1 from synthesis as the start, ran the ECO stage and
the touched-endpoint stage with release 1.3's scripts, then the whole
sign-off run with its record check, the own checks, the equivalence of the
routed netlist, the assertion self-test, the hand-off views, the timing
reports, the slot check, the released bench's expected failures on the
routed netlist and the named paths, in 50 minutes 25 seconds, beside r22.
The target exited 0.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 208 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS mangerton_fec_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own checks PASS
   Verdict: EQUIVALENT (exit 0) ...
   PASS handoff
   PASS slot
   PASS released top bench on build/eco1/flow/final/final.v: every failure expected and every expected failure seen
   eco_hold: touched endpoints' hold 9.7 ps, at least the 5 ps margin, nothing to repair

1. Byte identity
================

The start's final database, DEF, netlist and SPEF are byte-identical to
r10's, and the ECO level's synthesized netlist, ECO stage database and final
database, DEF, netlist and SPEF to r16's, which equal r14's. Release 1.3's
changes to the ECO stage (settings of the level, the pre-edit slack report,
the touched-endpoint stage, the chain cut) leave ECO 1 on release 1.0.1 as it
was.

2. Figures
==========

The record check passed on all 20 figures that r14 recorded. The named paths
moved as in r14: ``scan_en`` into the fabric clock gates +59.9 to +59.1 ps,
the core reset into ``link_mask`` +76.9 to +75.8 ps and into
``cfg_req_ready`` +91.2 to +90.4 ps, at SS. The touched endpoints, read one
mode and corner per session, held 9.7 ps of hold or more, so the stage
repaired nothing. Sign-off's worst hold, +4.1 ps into
``u_config.address[3]`` in ``scan_shift`` at SS, is not a touched endpoint:
its clock leaf took no new flop and no net of its path was rerouted.
