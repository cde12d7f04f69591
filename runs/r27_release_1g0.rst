.. ----------------------------------------------------------------------------
.. r27_release_1g0.rst
.. Release 1.4, make signoff at the 1.0 GHz level
.. ----------------------------------------------------------------------------

===================================================
r27: release 1.4, make signoff at the 1.0 GHz level
===================================================

r27 is ``make signoff SIGNOFF_JOBS=6`` on a fresh clone of commit ``ff6d75b``
with ``build/`` linked to an empty cache folder, after release 1.4 changed the
floorplan, macro, grid, placement, stitch, slot and picture scripts that the
level's ``make signoff`` runs. It rebuilt ``mangerton_fec`` from synthesis to
GDS, ran the whole sign-off run, the own checks, the equivalence of the
routed netlist, the assertion self-test, the hand-off views with their
read-backs, the timing reports and the slot check, in 35 minutes, beside the
wide derivative's record run. The target exited 0.

.. code-block:: text

   SIGNOFF PASS mangerton_fec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS scan shift, 16 chains
   PASS four-state, 2 runs
   PASS clock-tree
   PASS slvt-share, 0.57% of 71039 cells
   PASS latency, 181 of 224 cycles
   PASS pulse-width, shortest phase 478.1 ps
   Verdict: EQUIVALENT (exit 0) ...
   PASS handoff
   PASS slot

The synthesized netlist and the final database, DEF, netlist and SPEF are
byte-identical to r17's, which are kept on this machine. The GDS differs from
r17's only in the dates of its 130 library and structure headers. The record
check passed on the figures that r08 recorded.
