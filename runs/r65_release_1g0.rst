.. ----------------------------------------------------------------------------
.. r65_release_1g0.rst
.. Release 1.6, make signoff at the 1.0 GHz block
.. ----------------------------------------------------------------------------

===================================================
r65: release 1.6, make signoff at the 1.0 GHz block
===================================================

r65 is ``make signoff SIGNOFF_JOBS=4 SIGNOFF_RECORD=1`` at ``mangerton_fec``
in the working checkout, with the layout scripts of commit ``93c0b39`` and
sign-off 1.6d, beside three other sign-off runs. It laid the mended block
out again from the pin stage, with every pin from the released slot, ran the
whole sign-off run with ``--record``, the own checks, the equivalence job,
the hand-off views and timing reports and the slot check, in 53 minutes 42
seconds. Every check passed, and the target exited 0.

.. code-block:: text

   SIGNOFF PASS mangerton_fec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS scan shift, 16 chains
   PASS four-state, 2 runs
   PASS clock-tree
   PASS slvt-share, 0.61% of 71653 cells
   PASS latency, 181 of 224 cycles
   PASS pulse-width, shortest phase 480.6 ps
   Verdict: EQUIVALENT (exit 0) ...
   PASS handoff
   PASS pins: 645 signal pins with 645 shapes
   PASS slot

The run recorded its figures in ``runs/signoff.csv``: setup +58.4 ps
(``scan_shift`` at SS; +110.6 ps in ``high_rate``), hold +7.42 ps
(``high_rate`` at FF), 153.85 mW, static drop 2.31% on VDD and 1.92% on
VSS, 391,318 um of wire, 71,653 placed cells, 64,537 synthesized. The link
tree has 280.4 ps of insertion and 32.5 ps of skew at SS, the core tree
167.8 and 25.1 ps. The core chains hold 656, 656 and 657 flops and the link
chains 774 and 775. The DRC deck's markers in stock rules, not judged, are
29,576.

Against release 1.5 (run r38), the mended netlist has 522 more synthesized
cells (the held lane symbols among them) and 614 more placed, setup in
``scan_shift`` is 1.6 ps better and in ``high_rate`` 23.5 ps better, and
hold is 1.6 ps better. No file was compared with another run's.
