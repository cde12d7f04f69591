.. ----------------------------------------------------------------------------
.. r13_eco1_layout.rst
.. ECO 1 on release 1.0.1's routed database
.. ----------------------------------------------------------------------------

=============================================
r13: ECO 1 on release 1.0.1's routed database
=============================================

r13 is the layout of ECO 1 by ``make LEVEL=mangerton_fec_eco1 eco-stage``,
judged by the stage's own extracted timing and, on the last layout, by the
sign-off groups logic, timing and layout. The start is release 1.0.1's
final database, rebuilt by make in ``build/flow``, byte-identical to r10's
(run r12). Each layout takes the ECO stage about three minutes on eight
threads.

1. Patch
========

The patch logic maps to 168 cells: 20 flops, 148 gates, of which 44 are
inverters on the QN outputs that it reads. The stage printed its counts
before placement:

.. code-block:: text

   eco_patch: 168 cells added (20 flops, 148 gates), 16 register pins moved, 0 cells removed
   eco_patch: chain 0 takes 7 flops, 663 in all
   eco_patch: chain 1 takes 7 flops, 663 in all
   eco_patch: chain 2 takes 6 flops, 663 in all
   eco_patch: 0 start cells moved, new cells at most 17.2 um from their aimed places
   eco_patch: 244 nets touched, wires of 76 removed

The first attempt stopped in the stage's own check before placement: the
chain report names its flops with escaped brackets and the database without,
so the chain ends did not compare. Both names are now compared unescaped.

2. Layouts
==========

Three layouts were routed. Each differs from the one before in how the new
flops choose their clock leaf.

.. table:: Layouts of r13, the stage's extracted worst slack in ps

   ======= ======================================== ============== ============== ==============
   Layout  Clock leaves of the new flops            Setup SS,      Hold FF,       Hold SS,
                                                    ``high_rate``  ``high_rate``  ``scan_shift``
   ======= ======================================== ============== ============== ==============
   start   release 1.0.1                            +84.8          +4.9           +7.0
   1       nearest register, five a leaf (5 leaves) +82.7          +5.6           +3.0
   2       nearest register, two a leaf             +83.7          +5.3           +4.7
   3       two a leaf, leaf's hold room 8 ps or     +83.9          +4.9           +6.2
           more at the start (11 leaves)
   ======= ======================================== ============== ============== ==============

In layout 1 the new flops gathered on five leaves, three with five each.
``clkbuf_leaf_31`` went from 64 to 69 sinks, its arrival at SS rose by
3.2 ps, and the hold of ``cfg_req_data[35]`` into ``u_config.address[3]``
in ``scan_shift`` at SS fell from +7.0 to +0.4 ps, read in a session of its
own from the saved database and parasitics; the stage itself had read
+3.0 ps as the worst hold there. A leaf's added sinks
delay it, so layout 2 allowed two a leaf. Layout 3 also skips leaves whose
sinks have less than the hold room at the start. A room of 15 ps left only
two leaves among the changed units' registers, too few for 20 flops, and the
stage stopped; 8 ps gave 11 leaves with 10.1 to 15.3 ps of room. The reset
comes from ``net1550``, an active-high leaf of the core reset tree 2.8 um
from the changed registers.

At global route the stage read the start's slack unchanged, since the new
nets have no parasitics until they are routed, so the judgement rests on
the extracted timing after the detailed route.

3. Sign-off of layout 3
=======================

``signoff run signoff/mangerton_fec_eco1.toml --only logic,timing,layout,goals``
passed every check that it ran. Goals failed only for want of the bench's
figures, which that run does not measure.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 221 s
         note: clock_tree: frozen.except allows 20 changes
   PASS  slack        63 of 63 items passed, 568 s
   PASS  equiv        6 of 6 items passed, 620 s
   PASS  routing      5 of 5 items passed, 677 s
   PASS  ir           2 of 2 items passed, 1289 s
   figures: ... setup_slack_ns=0.055594 hold_slack_ns=0.004067 ...
   figures: cells_added=168 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=295

The frozen check first ran with no exception and failed only on
``clock_tree``, on the 20 added flops, which the configuration now excepts
with its reason. The project's equivalence job proved the routed netlist
equal to the patched RTL (EQUIVALENT, ``scan_en`` held at 0), and every own
check passed.

4. Repair step
==============

ECO 1 needed no repair. The stage's repair of the touched nets was run once
in a scratch folder with a hold margin of 10 ps, which every layout misses:
it held the 78,590 other nets and every start cell, added two cells, and
routed them, with the slack unchanged but for +0.1 ps of hold in
``scan_shift``. Its result was not used.
