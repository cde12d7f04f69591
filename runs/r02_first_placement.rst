.. ----------------------------------------------------------------------------
.. r02_first_placement.rst
.. First placement on the designed floorplan
.. ----------------------------------------------------------------------------

=========================
r02: first placement
=========================

The synthesized netlist at two evaluators was placed by ``make ci-flow`` on
the designed floorplan: outline from the measured area at 54%, band 0 taller
for the keep-out, macros by query, pins on the plan's edges, grid to M7,
scan flops swapped after the floorplan and 16 chains stitched by location
after global placement.

.. table:: Floorplan and placement figures

   ============================== =======================================
   Item                           Figure
   ============================== =======================================
   Die                            123.876 x 185.760 um, aspect 1.4996
   Floorplan utilization          53.98% (9,185.4 um2 over 17,016.4 um2)
   Placed utilization by band     61.0%, 61.1%, 61.8%, 61.2%
   Band 0 extra height            7.27 um
   Scan chains                    core 3 x 656 to 657, link 13 x 771 to 772
   Worst setup slack, high_rate   +99.6 ps
   Total negative slack           0
   ============================== =======================================

The worst paths start at ``bundle_out_ready``, whose 550 ps input budget
leaves 450 ps for the output register's enable and mux. Internal paths had
more margin. These figures use ideal clocks.

The first flow check failed on 32 unconstrained endpoints: the scan inputs
and outputs in ``high_rate``, where ``scan_en`` is held at 0. They are now
bounded as asynchronous pins in both functional modes, and the check passes
with no unconstrained endpoint.
