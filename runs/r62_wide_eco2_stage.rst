.. ----------------------------------------------------------------------------
.. r62_wide_eco2_stage.rst
.. Release 1.6, ECO 2's stage on the relaid derivative
.. ----------------------------------------------------------------------------

==========================================================
r47 to r62: release 1.6, ECO 2's stage on a new derivative
==========================================================

The derivative is laid out again from the mended RTL, so ECO 2's stage
(``make LEVEL=mangerton_fec_wide_eco2 gds picture``) was run on a new start
each time the derivative changed: r47 on r45's layout, r54 and r55 on
r52's, r60 and r62 on r58's, which the release keeps. Every name that the
connection list tapped had changed, and ``scripts/eco2_connections.py`` now
writes the list from the start's netlist, DEF and chain report.

.. table:: Runs of ECO 2's stage

   ===== ============ ==================================================================================
   Run   Start        Result, cause and fix
   ===== ============ ==================================================================================
   r47   r45          ``FAIL eco_split: the cut of _000182_ leaves upper wiring on both sides``. Chain
                      1's old last flop reached its output buffer and another load over M5 and M6. The
                      split now lets the driver's side keep its wiring less the pieces that only led to
                      the cut. A cut that left pins near the lost one on both sides then ended the
                      script (a Python exception), and is now passed over
   r54   r52          ``FAIL eco_split: the cut of _000506_ leaves its upper wiring on the driver's
                      side``: chain 0's buffer hung on an M2 to M4 branch. That branch is now left out
                      and the new net routed anew. Then 1 router violation and 1 wiring fault, a cut
                      short on V2 and an overlap of the write decode's branch, which started from an M2
                      piece of 0.14 um
   r55   r52          ``ECO_TAP_LENGTH`` 0.3 um left the inverted health mask of link 0 without a tap
                      piece; at 0.15 um: 0 router violations, 0 wiring faults
   r60   r58          0 router violations, 3 wiring faults: dead ends on M5 and M6 of chain 0's old
                      last net, whose M6 wire, V4 and V5 stack and M4 piece served the output buffer
                      alone, so no cut on M2 to M4 could hand them to the new flop
   r62   r58          Each core chain opened between two neighbouring flops beside its cluster instead
                      of at its end: 0 nets split, 10 routed anew, 0 router violations, 0 wiring faults
   ===== ============ ==================================================================================

In r58's start, link 1's health mask register drives no inverter, so the
patch takes its ``QN`` and inverts it on ``spare_19_NAND2x1_0``, both inputs
on the ``QN``. The counts before the route (r62):

.. code-block:: text

   spares used                            19
   cells added                             0
   cells removed                           0
   cells moved                             0
   cells resized                           0
   new nets                               19
   nets that lost a pin                   10
   nets that gained a pin only            23
   nets with a changed pin                52
   eco_split: 0 nets split, 10 routed anew
   eco_metal: chain 0 665 flops, inverting
   eco_metal: chain 1 664 flops, true
   eco_metal: chain 2 664 flops, true
   eco_metal_finish: 0 router violations, 0 wiring faults

The connection check (``make eco-connections``) failed once as it should: the
list written on r52's start named ``rebuffer5497/A`` for chain 1's output
buffer, where r58's start has ``rebuffer5496``. The list was written again
from r58's start, and the check passed.
