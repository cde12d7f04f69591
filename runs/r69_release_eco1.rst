.. ----------------------------------------------------------------------------
.. r69_release_eco1.rst
.. Release 1.6, make signoff at ECO 1 on the 1.0 GHz block
.. ----------------------------------------------------------------------------

============================================================
r69: release 1.6, make signoff at ECO 1 on the 1.0 GHz block
============================================================

r69 is ``make signoff SIGNOFF_JOBS=4 SIGNOFF_RECORD=1`` at
``mangerton_fec_eco1`` in the working checkout, with the layout scripts of
commit ``93c0b39`` and sign-off 1.6d, beside three other sign-off runs. Its
start is r65's final database of the mended 1.0 GHz block, on which ECO 1's
stage (r61's settings, run again on the new start) added the patch. It ran
the whole sign-off run with ``--record``, the own checks, the equivalence
job, the hand-off views and timing reports, the slot check and the ECO's
level checks, in 64 minutes 2 seconds. Every check passed, and the target
exited 0.

.. code-block:: text

   SIGNOFF PASS mangerton_fec_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS scan shift, 16 chains
   PASS four-state, 2 runs
   PASS clock-tree
   PASS slvt-share, 0.61% of 71822 cells
   PASS latency, 181 of 224 cycles
   PASS pulse-width, shortest phase 480.6 ps
   Verdict: EQUIVALENT (exit 0) ...
   PASS handoff
   PASS slot
   PASS released top bench on build/eco1/flow/final/final.v: every failure expected and every expected failure seen

The frozen check found no change to the start's ports, pins, outline,
placement or clock tree beyond the listed ones. The ECO's goals: 169 cells
added (at most 336), the patch's 168 and one hold cell that the stage's hold
repair put on a touched endpoint read at 0.7 ps in ``scan_shift`` at SS,
none removed, resized or moved, 303 nets rerouted (at most 486). The core
reset's path into ``cfg_req_ready`` lost 14.9 ps at SS (97.5 to 82.6 ps),
since the new flops load the reset tree, and the setup of the functional
modes at SS is 13.5 ps below the block's (110.6 to 97.2 ps). The figures: setup +58.6 ps (``scan_shift`` at SS; +97.2 ps in
``high_rate``), hold +3.21 ps (``scan_shift`` at SS), 153.90 mW, static drop
2.31% on VDD and 1.92% on VSS, 71,822 placed cells. The three core chains
hold 663 flops each and deliver their input inverted.
