.. ----------------------------------------------------------------------------
.. r26_release_wide.rst
.. Release 1.4, make signoff at the wide derivative
.. ----------------------------------------------------------------------------

=====================================================
r26: release 1.4, make signoff at the wide derivative
=====================================================

r26 is ``make LEVEL=mangerton_fec_wide signoff SIGNOFF_JOBS=6`` on a fresh
clone of commit ``8a79391`` with ``build/`` linked to an empty cache folder.
It rebuilt the derivative from its patched copy and synthesis to GDS, ran
the whole sign-off run, the own checks, the equivalence of the routed
netlist, the assertion self-test, the hand-off views with their read-backs,
the timing reports, the slot check against the second chip's slot and the
level's own checks (the released top bench's expected failures on the
routed netlist, the spare counts after the tree and repair and on the final
layout, and the floorplan check), in 44 minutes 51 seconds, beside r28 and
r29. The target exited 0 and ran no ECO stage or ECO check.

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS mangerton_fec_wide: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS scan shift, 16 chains
   PASS four-state, 2 runs
   PASS clock-tree
   PASS slvt-share, 0.56% of 72266 cells
   PASS latency, 181 of 224 cycles
   PASS pulse-width, shortest phase 478.4 ps
   Verdict: EQUIVALENT (exit 0) ...
   PASS handoff
   PASS slot
   PASS released top bench on build/wide/flow/final/final.v: every failure expected and every expected failure seen
   PASS check-spares
   PASS check-spares
   PASS all floorplan and scan targets

The synthesized netlist and the final database, DEF, netlist and SPEF are
byte-identical to those of r24's recorded layout, and the GDS differs only
in the dates of its headers. The record check passed on all 21 figures that
r24 recorded. The clock-tree check gave 286.6 ps of link insertion and
37.4 ps of skew at SS, and 155.4 ps and 26.4 ps on the core tree; each link
kept 99.1% or more of its cells in its band, and the farthest register lay
34.0 um from a full spare cluster. The Liberty models read back within
0.7 ps of the flat block.

Earlier starts of r26 and r27, on commit ``bfe1f54``, were stopped within
minutes when the second layout (run r24) changed the derivative's settings,
and a second start of r27 when the grid setting followed. None of them
reached sign-off, and the runs above are the ones on the final scripts.
