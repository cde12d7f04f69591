.. ----------------------------------------------------------------------------
.. r23_wide_layout.rst
.. First layouts of the wide derivative
.. ----------------------------------------------------------------------------

=========================================
r23: First layouts of the wide derivative
=========================================

r23 is the wide derivative's synthesis and its first layouts by
``make LEVEL=mangerton_fec_wide place`` and ``route``, with the floorplan of
specification section 13. Each layout, synthesis to routed database, takes
about four minutes on eight threads.

1. Synthesis and outline
========================

The patched copy synthesized at 1.0 ns to the same netlist, byte for byte,
as the 1.0 GHz ECO level's checks use:

.. code-block:: text

   [FLOW-040] 64110 cells, 12021 of them registers, area 13604.5; the clock of 1000 ps is met with 3 ps to spare

Without the spares' area the floorplan stage asked for 185.922 x 123.930 um,
and with it 186.624 x 124.470 um, the frozen outline (section 13.2).

2. Placement without regions
============================

The first placement held no link to its band. Its floorplan check passed
every item but showed the links strewn across the die (the bound was not
yet set):

.. code-block:: text

   PASS band shares   inside by link 0: 89.3% of 14542, 1: 17.0% of 14740, 2: 32.8% of 14368, 3: 84.1% of 14489, core 19.1% of 9094 in the column, no bound

Link 1's logic and the core units spread over the north-east quarter, where
link 1's east macros and the core's reader meet, and link 2 filled the room
that link 1 left. Placement regions over each band, for the links, and the
core column, left free for the core units, followed.

3. Regions kept through legalization
====================================

With the regions kept on the database, the clock tree stage's legalization
put all 213 clock buffers into the core column, the only area that no
region takes, since they join no group:

.. code-block:: text

   domain clock        scene                registers  macros   reg min   reg max    skew
   link   clk_fab_hi   high_rate_slow         10026      24     491.7     657.7     173.5

The 1,027 tie cells that placement adds after global placement, and its
port and repair buffers, went the same way. The regions are therefore
released as soon as global placement ends. The tree then came out at 264.8
to 280.0 ps with 19.9 ps of skew at SS, and the held placement kept
98.9% or more of each link's cells in its band and 99.0% of the core units
in the column.

4. The layout that went to sign-off
===================================

With the spares created after the stitch (section 13.10), the route ended
with no violation, and the flow's extracted timing was:

.. code-block:: text

   slack: extracted  high_rate_slow     setup     91.9 ps (TNS        0.0), hold     26.7 ps (TNS        0.0)
   slack: extracted  high_rate_fast     setup    251.8 ps (TNS        0.0), hold      0.4 ps (TNS        0.0)
   cells: routed     71739 standard cells, 10710.3 um2, 324 SLVT (0.45%)

Global routing ended with 471 tracks of overflow on 470 gcell edges
(release 1.0.1: 3), mostly horizontal, between the north delay pairs and the
band edges and at the middle of the east edge. Detailed routing cleared them
in its first iterations, so no change was made for them.

5. Not checked here
===================

This run judged placement, trees and routing by the flow's own reports.
Sign-off of the layout is run r24.
