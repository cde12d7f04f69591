.. ----------------------------------------------------------------------------
.. r70_wide_slew.rst
.. Release 1.6, the derivative's slew at a delay-line macro input
.. ----------------------------------------------------------------------------

===============================================================
r70 to r73: release 1.6, the derivative's slew at a macro input
===============================================================

r70 is ``make signoff SIGNOFF_JOBS=4 SIGNOFF_RECORD=1`` at
``mangerton_fec_wide`` on r67's layout, whose ECO stage repairs the routed
wires' slews with a 15% margin; r72 is the same at ECO 2 on r71's stage.
r70's electrical item failed as r59's had, on one pin at SS in every mode,
so both were stopped before their own checks, and r72 with it.

.. code-block:: text

   FAIL  electrical   16 of 19 items passed, 2498 s
           fail slew/high_rate/SS: 1 pins over; worst hold9794/Y 0.3647 ns (at most 0.32)

The pin drives two delay-line macro inputs of link 1 over a 45 um detour on
M7, with 10 fF of wire and 10 fF of pins. Its cell, a ``HB1xp67``, is not in
the routed database: the ECO stage's hold repair inserts it after the
stage's slew repair has run, and the final extraction reads 370 ps there in
the flow's own timing too. The ECO stage now takes its hold cells from
``ECO_HOLD_CELLS``, and the derivative leaves ``HB1xp67`` out.

r73 is the derivative's layout again with that setting (``make gds``, from
the ECO stage): 73 cells resized for slew, 230 hold buffers inserted, setup
+90.4 ps at SS and 21.8 ps of hold at the macro inputs in the flow's report,
and no pin over its slew limit in the flow's reading of the final database
and its extraction. ECO 2's connection list, written again from r73's
start, is the committed one. r74 and r75 are the release runs on it.
