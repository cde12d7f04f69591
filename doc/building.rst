.. ----------------------------------------------------------------------------
.. building.rst
.. Folders, make targets, own checks and CI
.. ----------------------------------------------------------------------------

=================================
Mangerton-FEC building and checks
=================================

1. Repository
=============

The block's sources, flow, checks and run records are kept in the folders
below.

.. table:: Folders

   ================ ===============================================================
   Folder           Contents
   ================ ===============================================================
   ``doc/``         Specification, interface specification, plan review,
                    integration notes, release notes, these notes and the
                    pictures
   ``rtl/``         SystemVerilog of the block, one module per file
   ``models/``      Behavioral model of the SRAM macro with its LEF's pins
   ``model/``       Python reference model and its tests
   ``tb/``          Top-level testbench, link bench, unit benches and
                    regression benches
   ``tests/cases/`` Generated bench vectors, with their generators
   ``constraints/`` SDC for each mode, by clock and interface: the mode bodies
                    in ``constraints/block/``, each level's periods and mode
                    entries in ``constraints/`` (1.0 GHz) and
                    ``constraints/1g25/`` (1.25 GHz)
   ``designs/``     Design files of the 1.25 GHz grade, of the two levels
                    after ECO 1 and of the wide derivative (``design.json`` is
                    the 1.0 GHz block's)
   ``eco/``         Each ECO's patches to the RTL and benches, its patch logic
                    and the connections of that logic to the released database
   ``flow/``        Layout stages in OpenROAD Tcl and each level's settings
   ``scripts/``     Floorplan check, own checks and build scripts
   ``signoff/``     Sign-off configuration of each level and its locked limits
   ``tools/``       Everything specific to the synthesis, layout, simulation and
                    equivalence tools, with their versions
   ``runs/``        Table of runs and a record of each run that decided something
   ================ ===============================================================

2. Requirements and levels
==========================

The design builds from a clean checkout with the installed tools listed in
the tools document (Mangerton-FEC tools), which also says which tool runs
each step, and the ASAP7 kit of the flow installation. The project also
needs the installed ``signoff`` command (1.6d), which is its sign-off. Only
its SIGNOFF PASS counts as signed off. Results go to ``build/``, which may be
a link to a cache folder. The flow installation is named by ``FLOW_HOME``,
whose ASAP7 platform gives the cells and their views, and the Python with
the layout module, which the hand-off read-backs use, by ``PYTHON_EXE``.
``.ci/run`` takes the machine's own locations (``/opt/orfs/flow`` and
``/opt/eda/bin/python3``, and ``/opt/pdk`` for ``PDK_ROOT``) where they are
unset.

Every target builds the 1.0 GHz block, ``mangerton_fec``, by default.
``make LEVEL=mangerton_fec_1g25`` builds the 1.25 GHz grade instead, with
the settings of ``flow/settings_1g25.mk`` and its results in
``build/1g25/``, so that neither level touches the other's results.

``make LEVEL=mangerton_fec_eco1`` builds the block after ECO 1 in
``build/eco1/``. It applies the patches to a copy (``patched-source``), rebuilds
release 1.0.1's final database in ``build/flow/`` as the start
(``eco-start``), maps the patch logic (``eco-patch``), runs the ECO stage
(``eco-stage``) and the fresh reading of the touched endpoints
(``eco-hold``), and then the final stage and GDS as every level does. The
touched endpoints read 9.7 ps of hold or more there, above the 5 ps margin,
so nothing is repaired and the released layout rebuilds unchanged.

``make LEVEL=mangerton_fec_1g25_eco1`` builds the grade after ECO 1 in
``build/1g25_eco1/`` with the grade's settings, from release 1.1's final
database of the grade, rebuilt in ``build/1g25/flow/`` as the start. Its
connections are written from the start by register name and pin
(``eco-connections``), since the grade was synthesized anew. Its patch logic
is mapped at the grade's 0.8 ns core period from a restructured description
(``eco/eco1/netlist_patch_late.sv``), which leaves one gate between the late
health compare and every endpoint that it reaches. Each ``clean_windows``
flop is clocked no earlier than its link's health flop, whose late compare it
reads, whereas the 1.0 GHz ECO level only reports the two arrivals. The
touched endpoints are repaired on the touched nets only, to at least the
flow's own routed hold margin.

The ECO levels differ in the ECO stage settings below. The 1.0 GHz ECO level
keeps release 1.2's behaviour, so that its layout rebuilds unchanged. Both
hold their touched endpoints to 5 ps (``ECO_TOUCHED_HOLD_MARGIN``), read one
mode and corner per session.

.. table:: ECO stage settings that differ between the ECO levels

   ============================== ============ ============ ==========================================
   Setting                        ``..._eco1`` ``..._1g25`` Effect
                                               ``_eco1``
   ============================== ============ ============ ==========================================
   ``ECO_ANCHOR_LATE``            0            1            Gates at a changed register's D pin, and
                                                            the new flops that they feed, are placed
                                                            beside that register
   ``ECO_TAP_BUFFER``             empty        BUFx2        Each start register output that the
                                                            patch reads passes a buffer beside it
   ``ECO_LEAF_SETUP_ROOM``        empty        25 ps        A leaf's sinks must launch paths with
                                                            this setup slack at the start
   ``ECO_LEAF_ROOMS_AT_START``    0            1            Leaf rooms are read before any edit
   ``ECO_LEAF_AFTER_RULE``        report       enforce      A ``clean_windows`` flop's leaf is no
                                                            earlier than its health flop's
   ============================== ============ ============ ==========================================


At both ECO levels the GDS target also synthesizes the patched copy,
because the sign-off and equivalence checks compare with that netlist,
although the layout does not use it.

``make LEVEL=mangerton_fec_wide`` builds the wide derivative in
``build/wide/`` from synthesis, with the settings of
``flow/settings_wide.mk``. Its function is the same patched copy, made in its
own folder under a setting of its own (``SOURCE_PATCH_DIR``), so the level has
no ECO name and no ECO stage. Its floorplan takes the outline, band edges,
staggered macro stacks, placement regions, spare cells and slot from that
file (specification, section 13).

``make LEVEL=mangerton_fec_wide_eco2`` builds the derivative after ECO 2 in
``build/wide_eco2/``, with the settings of ``flow/settings_wide_eco2.mk``.
Its copy takes ECO 1's patches and then ECO 2's, and a second copy
(``source_eco1/``) takes ECO 1's alone, for the derivative's own benches.
It rebuilds release 1.4's final database in ``build/wide/flow/`` as the
start, runs the metal-only stage (``eco-stage``: ``flow/eco_metal.tcl``,
``scripts/eco_split.py``, ``flow/eco_metal_route.tcl``,
``scripts/eco_splice.py`` and ``flow/eco_metal_finish.tcl``), and then the
final stage and GDS (specification, section 14).

3. Main targets
===============

The targets below act on the level that ``LEVEL`` names.

.. table:: Main targets

   ============================ ===================================================
   Target                       Action
   ============================ ===================================================
   ``make model-test``          Reference model tests
   ``make unit``                Unit benches and the link bench
   ``make regress``             Regression benches (``tb/regress/``) in the
                                simulator on the level's RTL, patched copy
                                included: marker lock after a symbol slip,
                                totals across a link reset, lane symbol after
                                a link reset
   ``make ci-flow``             Synthesis to placement, with flow checks,
                                floorplan check and equivalence of the placed
                                netlist to the RTL
   ``make signoff-function``    Sign-off lock, design, bench, coverage and mutant
                                checks
   ``make signoff-early``       Early sign-off on the placed layout
   ``make gds``                 Clock trees, repair, routing, ECO, final views and
                                GDS (``make picture`` draws the layout)
   ``make signoff``             The layout to GDS and its pictures, the whole
                                sign-off run on the final layout, then the own
                                checks, the equivalence of the routed netlist, the
                                assertion self-test, the hand-off views, the
                                timing reports and the slot check. An ECO level
                                adds ``eco-expected-netlist``,
                                ``eco-timing-start`` and ``eco-paths``, and the
                                wide derivative ``eco-expected-netlist``,
                                ``check-spares-stages`` and ``check-floorplan``.
                                ECO 2 adds ``eco-expected-netlist``,
                                ``eco-timing-start``, ``eco-paths``, the spare
                                check on the final layout, ``eco-touched``,
                                ``check-m1`` and the self-tests of the stage,
                                the M1 check and the spare check
   ``make signoff-record``      The layout to GDS and its pictures, and the whole
                                sign-off run, which records the level's figures
                                in ``runs/signoff.csv``
   ``make equivalence-final``   Routed netlist against the RTL, scan held off,
                                unknown values of the RTL free
   ``make handoff``             Hand-off views in ``build/handoff/``: GDS, LEF,
                                Liberty for each mode at SS and FF, netlist with
                                and without supplies, SPEF and a flat SDC for
                                each mode, each read back by its consumer
                                (``handoff-selftest`` plants a fault in each)
   ``make timing-reports``      Setup and hold reports for every mode at SS and
                                FF in ``build/handoff/timing/``
   ``make pulse-width``         The rate-switch simulation: 20 switches with
                                both fabric clocks running, on the link clock
                                root of the final netlist with layout delays
   ``make assertions-selftest`` The design assertions fire on planted faults in
                                the solver and correction unit benches
   ``make own-checks``          Checks of what the sign-off command does not
                                measure (``own-checks-selftest`` plants a fault in
                                each)
   ``make whatif-timing``       With ``LEVEL=mangerton_fec_1g25``: the 1.0 GHz
                                routed layout under the grade's constraints,
                                timing reports and failing endpoints by path
                                class in ``build/1g25/whatif/``
   ``make whatif-critical``     The same layout with the cells of the tight
                                paths swapped to SLVT, and ``whatif-swapped``
                                every mode at SS and FF with those swaps
   ``make whatif-writes``       The same layout's deskew write paths at the
                                grade's clocks, one corner a session, with the
                                delay cells and the macro clock buffer timed
   ``make check-slot``          The level's abstract against its slot
                                (``SLOT_FILE``, the 1.0 GHz slot
                                ``flow/slot.txt`` but at the wide derivative):
                                die, signal pins, keep-out and M7 supply straps,
                                or their layer alone where the slot gives no
                                straps. ``check-slot-selftest`` plants a moved
                                pin and other faults, and at the derivative
                                also checks the 1.0 GHz abstract, which must fail
   ``make slot-plan``           The derivative's slot file written from its pin
                                plan (``flow/slot_wide.plan``);
                                ``slot-plan-check`` compares the committed file
                                with the plan and must fail on a moved group
   ``make check-spares``        The spare check on the database of
                                ``CHECK_STAGE`` (placed, repair or final);
                                ``check-spares-stages`` runs it after the tree
                                and repair and on the final layout, and
                                ``check-spares-selftest`` plants five faults
   ``make spare-map``           The spare map that a metal-only ECO reads, from
                                the final DEF, into ``doc/wide/spare_map.txt``
   ``make crossing-paths``      The worst setup path of each class that crosses
                                the die from west to east, per link, at SS in
                                the main mode
   ``make probe``               A given Tcl script (``PROBE_SCRIPT``) on a level's
                                database (``PROBE_ODB``), with the level's
                                settings
   ============================ ===================================================

4. ECO targets
==============

The targets below belong to a level after an ECO and take
``LEVEL=mangerton_fec_eco1`` or ``LEVEL=mangerton_fec_1g25_eco1``. Each
works in that level's build folder, and the start is the released level that
the level's settings name. ``patched-source``, ``eco-expected`` and
``eco-expected-netlist`` also run at ``LEVEL=mangerton_fec_wide``, which has
ECO 1's function from synthesis.

.. table:: ECO targets

   ================================== ===================================================
   Target                             Action
   ================================== ===================================================
   ``make patched-source``            The released RTL and benches copied to the level's
                                      ``source/`` folder, with the level's patches
                                      applied. The copy is remade only when an input
                                      changes. The wide derivative makes its copy the
                                      same way, without an ECO
   ``make eco-start``                 The start's final database, rebuilt by the frozen
                                      scripts in the start level's own folder
   ``make eco-late-selftest``         ECO 1's own description mapped under the level's
                                      patch constraints must fail the one-gate check
                                      of the late input
   ``make eco-patch``                 The patch logic mapped to kit cells by the
                                      block's synthesis script with its barred cells,
                                      under the level's patch constraints, with its
                                      cell count and area printed
   ``make eco-connections``           The connections of the patch's ports to the start.
                                      At ``mangerton_fec_1g25_eco1`` they are written
                                      from the start's DEF by register name and pin,
                                      from ECO 1's list, with the register suffixes of
                                      the level's synthesized netlist. At
                                      ``mangerton_fec_eco1`` they are ECO 1's
                                      hand-written list
   ``make eco-connections-check``     The written connections compared with the
                                      level's list, which at ``mangerton_fec_eco1``
                                      shows that the generator gives ECO 1's
                                      hand-written list back
   ``make eco-count``                 The patch's cell count and the ECO stage's count
                                      of nets with a changed pin, printed before any
                                      layout. The stage stops once the patch is
                                      connected
   ``make eco-stage``                 The ECO stage (``flow/eco_patch.tcl``) on the
                                      start's final database: the patch placed with
                                      every start cell locked, the new flops on clock
                                      leaves with hold room (at most two a leaf, 8 ps)
                                      and at the ends of the core chains, and the
                                      touched nets routed incrementally
   ``make eco-hold``                  The ECO stage's database and parasitics read
                                      afresh, the touched endpoints' hold timed one
                                      mode and corner per session and repaired on the
                                      touched nets below ``ECO_TOUCHED_HOLD_MARGIN``.
                                      Its database is the level's routed database
   ``make eco-hold-check``            The level's routed database read once more, one
                                      mode and corner per session, without repair, with
                                      the touched endpoints' slack printed
   ``make eco-expected``              The released top and unit benches on the ECO's
                                      RTL must fail exactly their readbacks of
                                      ``CONTROL``. The top bench runs at the start
                                      level's clocks
   ``make eco-expected-netlist``      The released top bench on the routed netlist
                                      (``flow/final/final.v`` of the level) must fail
                                      the same readbacks
   ``make eco-expected-selftest``     A copy of the ECO's RTL that resets
                                      ``release_hold`` to 1 must fail both the top and
                                      the unit bench checks
   ``make eco-unit``                  The unit bench after the ECO must pass on the
                                      patched RTL
   ``make eco-benches-see-change``    The patched top and unit benches must fail on the
                                      released RTL. The unit bench runs on copies of
                                      the released configuration and health units with
                                      the new ports added and tied to 0
   ``make eco-timing-start``          The start's timing reports, written by the same
                                      script as the level's, in
                                      ``handoff/timing_start/``
   ``make eco-paths``                 The named paths of the start and of the ECO side
                                      by side with their change, in
                                      ``handoff/named_paths.txt``. It fails where a
                                      side has no named paths or an ECO path has no
                                      start figure
   ================================== ===================================================

At ``LEVEL=mangerton_fec_wide_eco2`` the targets below replace ECO 1's
stage targets; ``patched-source``, ``eco-start``, the expected-failure
targets, ``eco-unit``, ``eco-benches-see-change``, ``eco-timing-start`` and
``eco-paths`` run there too, with the level's released benches and failures.

.. table:: Targets of the metal-only ECO

   ================================== ===================================================
   Target                             Action
   ================================== ===================================================
   ``make eco-count``                 The patch read and checked against the start, the
                                      spares connected, the counts, the wire estimates
                                      and the timing on estimates printed; nothing is
                                      routed
   ``make eco-stage``                 The whole stage, to the level's routed database
                                      (``flow/eco2/eco2.odb``) and its parasitics. It
                                      fails on a router violation or a wiring fault of
                                      the spliced layout
   ``make eco-metal-selftest``        Four bad patches (a spare of another kind, a cell
                                      that is no spare, a connection that names
                                      nothing, a spare used twice) must each stop the
                                      stage with its message
   ``make eco-touched``               The touched endpoints and leaves, read on the
                                      ECO's database and on the start one mode and
                                      corner per session, side by side in
                                      ``flow/eco2_touched/touched.txt``
   ``make check-m1``                  The flattened M1 of the final GDS against the
                                      start's by XOR; ``check-m1-selftest`` adds a
                                      square of M1 and must fail
   ``make spare-map``                 The spare map of the final DEF, each spare marked
                                      used or free, in ``doc/wide_eco2/``
   ================================== ===================================================

The named paths of ``eco-paths`` are listed in ``flow/eco1_paths.txt`` for
the 1.0 GHz ECO level, in ``flow/1g25_eco1_paths.txt`` for the grade's and
in ``flow/wide_eco2_paths.txt`` for ECO 2.
The ECO stage's chain report, not the start's, is what the scan-shift and
four-state checks read at an ECO level.

5. Own checks
=============

The own checks cover the following. Each writes its report under
``build/checks/``.

.. table:: Own checks

   =============== ========================================================== ==================
   Check           Measures                                                   Limit
   =============== ========================================================== ==================
   scan-shift      A pattern shifted through all 16 chains of the final       chain report
                   netlist, length and polarity of each chain
   four-state      Control outputs known after power-up and after each reset  no unknown
                   alone, in four-state runs of the RTL and the netlist
   clock-tree      Insertion and skew per domain to flops and macro clock     420 and 350 ps,
                   pins, SS and FF                                            80 ps (64 ps at
                                                                              the grade's
                                                                              levels)
   slvt-share      SLVT cells over all standard cells, fill and taps aside    35%
   latency         Decode latency measured by the link bench                  224 cycles
   pulse-width     Shortest link-clock phase over 20 switches, layout delays  450 ps (360 ps at
                                                                              the grade's
                                                                              levels)
   floorplan       Aspect, utilization with the spares' area, utilization per as the plan
                   band, each link's share in its band, keep-out, pin sides,  (97% share at the
                   macro orientation, chains with spares apart, routing       wide derivative)
                   layers (``check-floorplan``)
   spares          Spare cells by kind, fixed, dont_touch but the flops,      the spare list,
                   inputs tied, outputs free, spare area, every register's    40 um
                   distance to a full cluster (``check-spares``, wide
                   derivative only)
   =============== ========================================================== ==================

The own checks' simulations run at the level's clock periods, which the
benches take as plusargs (``+period_ns`` for ``clk_core``,
``+fab_hi_period_ns``, ``+fab_lo_period_ns`` and ``+scan_period_ns``, with
the 1.0 GHz periods as defaults).

6. Continuous integration
=========================

CI runs ``.ci/run``, which calls these targets and prints one line of passed
and failed steps. For the grade it runs the sign-off lock, design and bench
checks at the grade's clocks, and the early check of its constraints on the
1.0 GHz placement. For the level after ECO 1 it runs the lock, design and
bench checks on the patched copy, the expected-failure check with its
self-test, the unit bench after the ECO, the patched benches on the released
RTL, and the early check on the ECO's database after placement and global
route, for which it routes release 1.0.1 and runs the ECO stage. For the
grade after ECO 1 it runs the lock, design and bench checks on the patched
copy at the grade's clocks, the expected-failure check at the grade's clocks
with its self-test, the late-input check's self-test, and the early check on
that ECO's placed database, for which it routes the grade after the 1.0 GHz
ECO's early check. For the wide derivative it runs the lock, design and
bench checks on its patched copy, the slot check's self-test and the slot
file against its plan, its flow to placement with the floorplan check, the
floorplan and chain check's self-test, the spare check and its self-test on
the placed database, the early check on that placement, and the
expected-failure check on its RTL. For the level after ECO 2 it runs the
lock, design and bench checks on its patched copy, the expected-failure
check with its self-test, the ECO 2 unit bench, the patched benches on the
derivative's RTL, the tests of the equivalence job's renaming, and the early
check on the ECO's patched database, for which it routes the derivative from
its CI placement and runs the ECO stage.
