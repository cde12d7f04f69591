.. ----------------------------------------------------------------------------
.. r22_release_1g25_eco1.rst
.. Release 1.3, make signoff at the grade after ECO 1
.. ----------------------------------------------------------------------------

=======================================================
r22: release 1.3, make signoff at the grade after ECO 1
=======================================================

r22 is ``make LEVEL=mangerton_fec_1g25_eco1 signoff SIGNOFF_JOBS=6`` on a
fresh clone of commit ``3c60884`` with ``build/`` linked to an empty cache
folder. It rebuilt release 1.1's grade from synthesis as the start, wrote the
connections from it, mapped the patch, ran the ECO stage and the
touched-endpoint stage, then the whole sign-off run with its record check,
the own checks at the grade's figures, the equivalence of the routed
netlist, the assertion self-test, the hand-off views, the timing reports,
the slot check, the released bench's expected failures on the routed netlist
at the grade's clocks and the named paths, in 53 minutes 22 seconds, beside
r21. The target exited 0.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 206 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS mangerton_fec_1g25_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own checks PASS
   Verdict: EQUIVALENT (exit 0) ...
   PASS handoff
   PASS slot
   PASS released top bench on build/1g25_eco1/flow/final/final.v: every failure expected and every expected failure seen
   eco_hold: touched endpoints' hold 6.4 ps, at least the 5 ps margin, nothing to repair

1. Byte identity
================

The start's final database, DEF, netlist and SPEF are byte-identical to
r11's. The level's synthesized netlist, ECO stage database and final
database, DEF, netlist and SPEF are byte-identical to those that r20 signed
off on this machine.

2. Figures
==========

The record check passed on all 20 figures that r20 recorded, and every own
check and hand-off read-back gave r20's result. The named paths, from the
flow's timing reports at SS:

.. code-block:: text

   bundle_out_204     high_rate   SS           12.1       13.5     +1.4
   link_mask          high_rate   SS           45.9       40.5     -5.4
   reset_to_ready     high_rate   SS           42.6       44.0     +1.4
   scan_enable_gates  scan_shift  SS           53.2       53.5     +0.3
   worst_hold         scan_shift  FF            6.0        5.8     -0.2
