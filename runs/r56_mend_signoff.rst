.. ----------------------------------------------------------------------------
.. r56_mend_signoff.rst
.. Release 1.6, first sign-offs of the mended levels
.. ----------------------------------------------------------------------------

=============================================================
r56 to r64: release 1.6, first sign-offs of the mended levels
=============================================================

r56, r57, r59 and r64 are ``make signoff`` at the 1.0 GHz block, the grade,
the derivative and ECO 2, on the layouts that r56, r57, r58 and r62 built
from the mended RTL and the held lane symbol's constraints (commit
``e69e488`` and later), in the working checkout, four at a time. r58, r61
and r63 are ``make gds`` at the derivative and at the two ECO 1 levels. No
run of this group is a release run. Each finding below changed an input,
and r65 onwards ran again from the changes.

.. table:: Findings of r56 to r64

   ====== ============================== ==========================================================
   Run    Level                          Finding
   ====== ============================== ==========================================================
   r56    ``mangerton_fec``              SIGNOFF FAIL on record alone: wire length 393,517 um
                                         against the recorded 371,650 (2% allowed). Slot check
                                         FAIL: 589 of 645 signal pins away from the released
                                         abstract, since the pin stage placed them by the netlist
   r57    ``mangerton_fec_1g25``         SIGNOFF FAIL on record alone (wire length 401,680 um
                                         against 390,590). Hand-off: the SS models' rising hold
                                         of ``bundle_out_ready`` 13.3 ps tighter than the flat block
   r59    ``mangerton_fec_wide``         Electrical FAIL: slew 365 ps at SS on ``hold9732/Y``, a
                                         hold buffer that reaches two delay-line macros over M7,
                                         against 320 ps
   r64    ``mangerton_fec_wide_eco2``    The same slew, and the frozen M1 item open on 48 nets.
                                         Stopped once r67 changed its start
   ====== ============================== ==========================================================

Every other item of the four runs passed, crossings with the held lane
symbol's entry among them. The fixes (commit ``93c0b39``): the 1.0 GHz
block takes every pin from its released slot as the grade does, the
derivative's ECO stage repairs the routed wires' slews with a 15% margin
(``ECO_SLEW_MARGIN``), and ``make signoff SIGNOFF_RECORD=1`` records the new
figures. The grade's model mismatch was not mended, and stands open.

.. code-block:: text

   FAIL  record       19 of 20 items passed, 0 s
           fail wire_length_um: 3.9352e+05, recorded as 3.7165e+05 (within 7.43e+03)
   SIGNOFF FAIL mangerton_fec (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL pins: 589 of 645 signal pins differ
   FAIL ports            2392 figures within 10 ps, largest difference +13.3 ps; 88 with no path in either
        bundle_out_ready earliest rise: flat 49.1, model 62.4 ps, tighter
   FAIL  electrical   16 of 19 items passed, 2208 s
           fail slew/high_rate/SS: 1 pins over; worst hold9732/Y 0.3651 ns (at most 0.32)

r67 ran the derivative's ECO stage again with the slew repair: 73 cells
resized and 12 buffers inserted, then 239 hold buffers to keep the stage's
3 ps hold margin, with setup +90.5 ps at SS and 21.9 ps of hold at the macro
inputs in the flow's report. r71 made ECO 2 again on that start, with the
same connection list and counts as r62.
