.. ----------------------------------------------------------------------------
.. r76_handoff_models.rst
.. The grade's SS hand-off models and the model writer's early delays
.. ----------------------------------------------------------------------------

=======================================================================
r76: the grade's SS hand-off models and the model writer's early delays
=======================================================================

Before
======

At release 1.6 the grade and its ECO read back 21 of their 23 hand-off views
(runs r66 and r68): the ``high_rate`` and ``low_rate`` Liberty models at SS
gave ``bundle_out_ready`` a rising hold constraint of 62.4 ps, where the
flat block gives 49.1 ps, over the read-back's 10 ps bound.

.. code-block:: text

   FAIL ports            2392 figures within 10 ps, largest difference +13.3 ps; 88 with no path in either
        bundle_out_ready earliest rise: flat 49.1, model 62.4 ps, tighter

Cause
=====

Timer sessions on the grade's final database at SS in ``high_rate``, with the
hand-off's parasitics and the constraints without drivers, each writing the
model and reading the flat figure of ``bundle_out_ready`` (scratch scripts,
not kept in the tree), found the following.

- The model's table holds the hold constraint without the clock
  uncertainty, which the read-back adds back: 54.44 ps at zero slews
  against the flat block's 41.14 ps for the rising edge. The falling edge and
  every setup figure agree.
- With the hold checks of all 524 registers that the port reaches cut but
  that of ``u_reader.skid_valid``, the 13.3 ps stay; with that register's
  cut, the model agrees. Without the timing derates the gap is 14.0 ps, 5%
  more, so it lies in the data path's delays.
- Resizing the cells on that path ahead of its last gate (the input buffer,
  the repair buffers, the hold cell, the NOR2) moves model and flat block
  alike. A register added at the output of the path's OA21x2 reads the same
  in both; one at the output of its OA211x2 (``_118008_``) reads 15.5 ps
  apart. The gap follows that gate's arcs from both its B and C inputs, and
  stays with a new instance of the cell on the same nets, with its side
  inputs moved to other nets, and with a fresh output net.
- Assigning that arc's falling delay as the timer computes it (38.77 ps
  before derates) makes the model equal the flat block (41.15 against
  41.14 ps). The model writer's own falling delay for the arc is about
  24.8 ps, near the cell's rising-output delay.
- A small netlist with the same cells in the same arrangement, with and
  without the net's parasitics, gave a model equal to its flat figures, so
  the condition under which the writer errs was not isolated.

The layout is sound and the flat block's figure stands: the model writer's
own early delay on one arc is wrong.

Mend
====

Before each model is written (``flow/handoff_delays.tcl``), every
combinational arc of each input's cone, behind the input's first cell and up
to the registers, is given the timer's own early rising and falling delay
(the smallest over the arc's conditional edges). The clock network, arcs
into the output cones and arcs that constants disable are left out, and the
late delays stay the writer's, so the models keep their dependence on the
input slew, the clock slew and the output load. The flat figures are now
taken before the delays are assigned.

r76 is ``make handoff`` at ``mangerton_fec_1g25`` in the working checkout
with the mend, on the released layout. A first try stopped on an option
that the timer's edge query does not take. A second try passed 23 of 23,
but it had held arcs into the output cones too (6,385 arcs in
``high_rate``), which moved ``bundle_out_valid``'s late figure by 4.3 ps;
the arcs into output cones and through constant arcs were then left out.
The third try passed 23 of 23, with 2,469 arcs held in the functional modes
and 2,903 in ``scan_shift``:

.. code-block:: text

   PASS ports            2392 figures within 10 ps, largest difference +0.5 ps; 88 with no path in either   (high_rate FF)
   PASS ports            2392 figures within 10 ps, largest difference +0.7 ps; 88 with no path in either   (high_rate SS)
   PASS ports            2460 figures within 10 ps, largest difference +0.8 ps; 88 with no path in either   (scan_shift SS)
   PASS handoff

``bundle_out_ready``'s rising hold now reads 49.16 ps in the SS model
against the flat block's 49.14 ps, and 46.31 against 46.16 ps at FF, where
it read 54.08 ps before.

The sign-off runs of every level with the mend are r77 to r82
(``r77_release_1_6_1.rst``).
