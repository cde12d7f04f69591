.. ----------------------------------------------------------------------------
.. r74_release_wide.rst
.. Release 1.6, make signoff at the wide derivative
.. ----------------------------------------------------------------------------

=====================================================
r74: release 1.6, make signoff at the wide derivative
=====================================================

r74 is ``make signoff SIGNOFF_JOBS=5 SIGNOFF_RECORD=1`` at
``mangerton_fec_wide`` in the working checkout at commit ``d4689c0`` with
sign-off 1.6d, on r73's layout. It ran the whole sign-off run with
``--record``, the own checks, the equivalence job, the hand-off views and
timing reports, the slot check and the level's checks, in 47 minutes 53
seconds. Every check passed, and the target exited 0.

.. code-block:: text

   SIGNOFF PASS mangerton_fec_wide: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  electrical   19 of 19 items passed, 1318 s
   PASS scan shift, 16 chains
   PASS four-state, 2 runs
   PASS slvt-share, 0.56% of 72375 cells
   PASS pulse-width, shortest phase 479.7 ps
   PASS handoff
   PASS slot
   PASS distance                     12061 registers, worst 33.885 um (limit 40 um, Manhattan)
   PASS all floorplan and scan targets

Figures: setup +94.5 ps (``scan_shift`` at SS; +100.3 ps in ``high_rate``),
hold +5.79 ps (``scan_shift`` at FF), 154.61 mW, static drop 2.12% on VDD
and 1.90% on VSS, 454,198 um of wire, 72,375 placed cells, die 23,229.1 um2.
The link tree has 286.3 ps of insertion and 31.3 ps of skew at SS, the core
tree 155.8 and 25.8 ps.
