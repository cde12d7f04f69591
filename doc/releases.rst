.. ----------------------------------------------------------------------------
.. releases.rst
.. Release notes of every level
.. ----------------------------------------------------------------------------

===========================
Mangerton-FEC release notes
===========================

1. Release 1.6.1
================

Release 1.6.1 mends the hand-off timing models of every level and keeps
release 1.5's ECO 2 patch in the tree. The RTL, the register map, the
limits and every layout are release 1.6's: no layout stage wrote a new
file, so each level's final GDS is the one its release 1.6 run signed off.

.. table:: Levels of release 1.6.1

   ============================= ===================================================== ==========================
   Level                         Built from                                            Runs
   ============================= ===================================================== ==========================
   ``mangerton_fec``             release 1.6's layout                                  r65, r79
   ``mangerton_fec_1g25``        release 1.6's layout                                  r66, r77
   ``mangerton_fec_eco1``        release 1.6's layout                                  r69, r81
   ``mangerton_fec_1g25_eco1``   release 1.6's layout                                  r68, r78
   ``mangerton_fec_wide``        release 1.6's layout                                  r74, r80
   ``mangerton_fec_wide_eco2``   release 1.6's layout                                  r75, r82
   ============================= ===================================================== ==========================

1.1 Timing models
-----------------

Each model is written with the timer's own early delays on the
combinational arcs of every input's cone, behind the input's first cell and
up to the registers (``flow/handoff_delays.tcl``), since the model writer's
own early delay of one OA211x2 arc on the grade's path from
``bundle_out_ready`` into ``u_reader.skid_valid`` was 14 ps short at SS
(run r76). The late delays, the first cells, the clock network and the
output cones stay with the model writer, so the models keep their
dependence on the input slew, the clock slew and the output load. The
read-back's 10 ps bound is unchanged.

1.2 Release 1.5's ECO 2 patch
-----------------------------

``eco/eco2_release_1.5/`` holds release 1.5's ECO 2 connection list and
netlist patch (18 spares), which run on the derivative's database of
releases 1.4 and 1.5 with the scripts of commit ``07ee79a``, release 1.5's
scripts' commit, where they stand in ``eco/eco2/``. Neither the build nor
CI reads the folder. ``eco/eco2/`` holds the patch of the current
derivative (19 spares).

.. table:: Runs of release 1.6.1

   ==== ================================================================== ========================================
   Run  What it ran                                                        Result
   ==== ================================================================== ========================================
   r76  Timer sessions on the grade's database; ``make handoff`` at the    cause found; 23 of 23 read-backs PASS
        grade with the mended models
   r77  ``make signoff``, ``mangerton_fec_1g25``, figures recorded         PASS, every check PASS, 50 min
   r78  ``make signoff``, ``mangerton_fec_1g25_eco1``, figures recorded    PASS, every check PASS, 60 min
   r79  ``make signoff``, ``mangerton_fec``, figures recorded              PASS, every check PASS, 67 min
   r80  ``make signoff``, ``mangerton_fec_wide``, figures recorded         PASS, every check PASS, 72 min
   r81  ``make signoff``, ``mangerton_fec_eco1``, figures recorded         PASS, every check PASS, 58 min
   r82  ``make signoff``, ``mangerton_fec_wide_eco2``, figures recorded    OPEN (frozen M1, tool), the rest PASS
   ==== ================================================================== ========================================

1.3 Closed and open
-------------------

Every level is signed off again with the new timing models: SIGNOFF PASS
at the five levels without a frozen M1 item, and SIGNOFF OPEN on that
'tool:' item alone at ECO 2 (run r82). The own checks, equivalence, slot,
level checks and hand-off views pass at every level, the grade and its ECO
reading back 23 of their 23 views (runs r77 and r78), and every model of
every level is within 0.8 ps of the flat block at every port. The recorded
figures equal release 1.6's. A local run of ``.ci/run`` on a clean clone of
``81a6c1a``, with an empty home folder and the environment cleared, passed
44 steps and failed none in 22 minutes 52 seconds; the later commits change
documents and one comment.

Open:

- What makes the model writer's own early delay wrong was not isolated: a
  small netlist with the same cells did not repeat it (run r76). The models
  take the timer's early delays only behind each input's first cell and
  outside the output cones and the clock network, so a like fault on a
  first cell, in an output cone or in a late delay would show only in the
  read-back.
- No fresh clone was run, so no layout was compared byte by byte with
  another build.
- The other open items are the README's, section 3.

2. Release 1.6
==============

Release 1.6 mends three faults of the released RTL and builds all six
levels again from the mended RTL. The register map and the function of
each level are unchanged. The levels built from synthesis are laid out
anew in their released slots, and ECO 1 and ECO 2 are made again by their
scripts on those layouts.

.. table:: Levels of release 1.6

   ============================= ===================================================== ==========================
   Level                         Built from                                            Runs
   ============================= ===================================================== ==========================
   ``mangerton_fec``             mended RTL, synthesis to GDS in its released slot     r65    
   ``mangerton_fec_1g25``        mended RTL, synthesis to GDS in the 1.0 GHz slot      r66, r66b
   ``mangerton_fec_eco1``        the 1.0 GHz block's final database, ECO 1             r69     
   ``mangerton_fec_1g25_eco1``   the grade's final database, ECO 1                     r68, r68b    
   ``mangerton_fec_wide``        mended RTL patched by ECO 1, synthesis to GDS in the  r73, r74
                                 second chip's slot
   ``mangerton_fec_wide_eco2``   the derivative's final database, spare cells, wires   r71, r75, r75b
                                 and vias alone
   ============================= ===================================================== ==========================

2.1 Faults mended
-----------------

The faults were found by tests at the block's ports, and each level had
them. Each has a regression bench in ``tb/regress/``, which ``make regress``
runs in the simulator on the level's RTL and CI runs on the released RTL and
on ECO 2's patched copy. Each bench fails on release 1.5's RTL and passes on
release 1.6's.

.. table:: Faults mended in release 1.6 (specification, sections 2, 4 and 6)

   ========================================== ======================================== ==========================
   Fault                                      Mend                                     Bench, before the mend
   ========================================== ======================================== ==========================
   A marker moved by a loss of symbols into   While a candidate waits, every other     ``marker_slip_tb``: 10
   the window before the expected one was     window is searched, and a marker found   of 45 cases locked a
   ignored, so the link locked a frame late   there starts a new candidate             frame late
   A link reset cleared held event values     Data carried by a toggle is held in the  ``link_reset_count_tb``:
   that the core was still to capture         link domain, not reset with the link     3 of 41 instants a kind
   A link reset's toggle flip loaded a        The lane symbol is captured and held     ``lane_symbol_reset_tb``:
   cleared lane symbol into the core          with the frame-start pointer             24 of 48 reads wrong
   ========================================== ======================================== ==========================

2.2 Layout changes
------------------

The mended netlists round to outlines one site wider (the 1.0 GHz block)
and one site narrower (the derivative) than the frozen ones. Every level
now keeps its released outline and stops only at a fill over 55% (60% at
the grade), and the 1.0 GHz block takes every signal pin from its released
slot, as the grade already did. The derivative's ECO stage repairs the
routed wires' slews with a 15% margin, since sign-off read 365 ps on a
hold buffer's detour to two macros, over the 320 ps limit. The new held
lane symbol has its crossing entry and held-data bound.

ECO 2's connection list is written by ``scripts/eco2_connections.py`` from
the derivative's final netlist, DEF and chain report, and ``make
eco-connections`` fails where the committed list differs. On this start,
link 1's health mask drives no inverter, so the patch inverts its ``QN`` on
a spare NAND2 (19 spares), and each core chain is opened between two
neighbouring flops beside its cluster, since chain 0's link to its output
buffer ran on M5 and M6 alone and could not be handed to a new flop on M2 to
M4 (specification, section 14).

.. table:: Runs of release 1.6

   ==== ================================================================== ========================================
   Run  What it ran                                                        Result
   ==== ================================================================== ========================================
   r43  First layouts and sign-offs of the mended RTL, to r53              each stopped on a finding (record)
   r62  ECO 2's stage on the new derivative, chains opened between flops   0 router violations, 0 wiring faults
   r65  ``make signoff``, ``mangerton_fec``, figures recorded              PASS, every own check PASS, 54 min
   r66  ``make signoff``, ``mangerton_fec_1g25``, figures recorded         PASS; 2 of 23 hand-off read-backs FAIL
   r68  ``make signoff``, ``mangerton_fec_1g25_eco1``, figures recorded    PASS; the grade's 2 read-backs FAIL
   r69  ``make signoff``, ``mangerton_fec_eco1``, figures recorded         PASS, every check PASS, 64 min
   r73  The derivative's ECO stage with the stronger hold cells            no pin over its slew limit
   r74  ``make signoff``, ``mangerton_fec_wide``, figures recorded         PASS, every check PASS, 48 min
   r75  ``make signoff``, ``mangerton_fec_wide_eco2``, figures recorded    OPEN (frozen M1, tool), the rest PASS
   r75b ECO 2's level checks after the self-test's plant fix               level checks PASS, exit 0
   ==== ================================================================== ========================================

2.3 Closed and open
-------------------

Every level is signed off again on release 1.6's RTL: SIGNOFF PASS at the
five levels without a frozen M1 item, and SIGNOFF OPEN on that 'tool:' item
alone at ECO 2, with 48 nets (run r75). The own checks, equivalence, slot
and hand-off views pass at every level but the grade and its ECO, whose SS
timing models put the rising hold of ``bundle_out_ready`` 13.3 ps tighter
than the flat block, over the read-back's 10 ps (runs r66, r68). A local
run of ``.ci/run`` on a clean clone of ``d4689c0`` passed 44 steps and
failed none in 29 minutes 29 seconds. No fresh clone was run, so no layout
was compared byte by byte with another build; the run records give the
figures, and ``runs/signoff.csv`` holds them. The other open items are the
README's, section 3.

3. Release 1.5
==============

Release 1.5 adds a sixth level, ``mangerton_fec_wide_eco2``: the wide
derivative of release 1.4 after ECO 2, a metal-only change made on its
routed database from its spare cells (specification, section 14).
``DESKEW_FLAGS[15:12]`` becomes ``health_masked``, a sticky RW1C flag for
each link that its health window masks. The five earlier levels keep their
layouts, which make rebuilds unchanged after the release's script changes
(run r33).

.. table:: Levels of release 1.5

   ============================= ========= ===================================== ========================= ==================
   Level                         Release   Built from                            Function                  Runs
   ============================= ========= ===================================== ========================= ==================
   ``mangerton_fec``             1.0.1     RTL, synthesis to GDS at 1.0 GHz      release                   r10, r17, r27, r38
   ``mangerton_fec_1g25``        1.1       RTL, synthesis to GDS at 1.25 GHz     release                   r11, r18, r28, r42
   ``mangerton_fec_eco1``        1.2       release 1.0.1's final database, ECO   ECO 1                     r14, r21, r29, r35
   ``mangerton_fec_1g25_eco1``   1.3       release 1.1's final database, ECO     ECO 1                     r20, r22, r30, r37
   ``mangerton_fec_wide``        1.4       patched RTL, synthesis to GDS at      ECO 1                     r24, r26, r34
                                           1.0 GHz in the second chip's slot
   ``mangerton_fec_wide_eco2``   1.5       release 1.4's final database, spare   ECO 1 and ECO 2           r31, r32, r41
                                           cells, wires and vias alone
   ============================= ========= ===================================== ========================= ==================

.. image:: wide_eco2/floorplan.png
   :width: 400
   :alt: Floorplan of the wide derivative after ECO 2

The picture shows the derivative's final layout after ECO 2, with its cells
coloured by link, the core column in grey on the east edge, and spare
clusters 19, 20 and 21, which hold the change, in black. Its routed view is
``doc/wide_eco2/layout_routed.png`` and its spare map
``doc/wide_eco2/spare_map.txt``.

The RTL change and the bench changes are patches in ``eco/eco2/``, applied
by make after ECO 1's to a copy in the level's folder, and the derivative's
own benches, patched by ECO 1 alone, stand in a second copy as the released
benches (plan review, N4). The patch is a netlist of 18 named spares with its
connections written against the derivative's final database. The stage
connects them, times them on estimates, routes the changed connections on
M2 to M4 among every other net's wiring held as special wires, gives each
tapped net a branch from its own wire, cuts the two chain links that reach
M7 beside their old last flop, and splices the routes into the patched
layout. No cell was added, removed, moved or resized. The findings N1 to N5
of the plan review and J2 of release 1.3 are fixed, each with its run.

.. table:: Runs of release 1.5

   === ====================================================================== ========================================
   Run What it ran                                                            Result
   === ====================================================================== ========================================
   r31 ``make signoff`` at ``mangerton_fec_wide_eco2``, working checkout      every check but record and frozen M1;
                                                                              equivalence job inconclusive
   r32 Sign-off with ``--record`` at the ECO 2 level                          SIGNOFF OPEN (frozen M1, tool),
                                                                              record in ``runs/signoff.csv``
   r33 ``make gds`` at the five released levels after the changes             no stage redone
   r34 ``make signoff`` at ``mangerton_fec_wide``, fresh clone                PASS, byte-identical to r26, 43 min
   r35 ``make signoff`` at ``mangerton_fec_eco1``, fresh clone                PASS, byte-identical to r29, 46 min
   r36 ``make signoff`` at ``mangerton_fec_wide_eco2``, fresh clone           stopped at the M1 check (the start's
                                                                              GDS was not built); SIGNOFF OPEN,
                                                                              byte-identical to r32, 56 min
   r37 ``make signoff`` at ``mangerton_fec_1g25_eco1``, fresh clone           PASS, byte-identical to r30, 49 min
   r38 ``make signoff`` at ``mangerton_fec``, fresh clone                     PASS, byte-identical to r27, 38 min
   r39 ``make signoff`` at ``mangerton_fec_1g25``, fresh clone                cut off by the machine's shutdown,
                                                                              no result
   r40 ``make signoff`` at ``mangerton_fec_wide_eco2``, fresh clone,          cut off by the machine's shutdown,
       after the M1 check builds the start's GDS                              no result
   r41 r40 again, on a new machine (sign-off 1.6d)                            SIGNOFF OPEN (frozen M1, tool), every
                                                                              own and level check PASS, record
                                                                              equal to r32's, 59 min
   r42 r39 again, on a new machine (sign-off 1.6d)                            PASS, record equal, 43 min
   === ====================================================================== ========================================

3.1 Targets and results of ECO 2
--------------------------------

The level's targets are the derivative's limits, with the second chip's
slot, the change's own goals (no cell added, removed, moved or resized, at
most twice the 51 nets with a changed pin rerouted) and the own checks at
the 1.0 GHz figures. The table gives the recorded figures (run r32), which
the fresh clone repeated (run r41).

.. table:: Targets and results of ECO 2 (run r32)

   ======================================== ================== =================
   Item                                     Limit or goal      Measured
   ======================================== ================== =================
   Setup, every mode, SS                    0 ps               +51.5 ps
   Hold, every mode, SS and FF              0 ps               +4.9 ps
   Cells added, removed, resized, moved     0                  0, 0, 0, 0
   Nets rerouted                            102                51
   Layers held shape by shape               M1, V4 to M9       V4 to M9; M1
                                                               open (tool)
   M1 mask (own check)                      the derivative's   equal
   Clock skew per domain, SS and FF         80 ps              37.4 ps
   Insertion, ``clk_core``                  350 ps             155.4 ps
   Insertion through the link multiplexers  420 ps             286.6 ps
   Shortest link-clock phase, layout        450 ps             478.4 ps
   Payload at high rate (bench)             194 Gb/s           194.62 Gb/s
   Rate-switch resume (bench)               416 cycles         393
   Static drop, VDD and VSS                 3%                 2.06%, 1.91%
   SLVT share                               35%                0.56%
   Decode latency                           224 cycles         181
   Scan chains                              16, within one     core 665, 664,
                                            flop per domain    664; 12 x 771,
                                                               1 x 772
   Touched endpoints, hold at FF            5 ps               10.3 ps
   Spares by kind, used and free            the spare list     720, 18 used
   Mutants caught, all and control          85%, 70%           96.7%, 90%
   Line and branch coverage                 90%, 90%           98.8%, 97.5%
   Power, ``high_rate`` at TT               none               154.47 mW
   ======================================== ================== =================

Sign-off's equivalence check proved the routed netlist equal to the patched
RTL, and the equivalence job did so with the four flag flops paired by name
(run r31 by hand, runs r36 and r41). The derivative's released top bench
failed exactly its four reads of ``DESKEW_FLAGS`` after a health mask on the ECO's
RTL and routed netlist, and its unit bench exactly one read. The scan shift
passed through all 16 chains of the routed netlist, with chains 1 and 2 now
true, the four-state run found no control output unknown, the slot check
passed against the second chip's slot, and the hand-off views passed their
23 read-backs. The spare check after the change passed with 18 spares used,
and the distance bound is not held at this level: the farthest register lies
39.1 um from a free spare of its kind (``OA331x1``).

3.2 Closed and open
-------------------

CI runs the ECO 2 level's lock, design and bench checks on its patched copy,
its expected failures with their self-test, its unit bench, its benches on
the derivative's RTL, the renaming tests of the equivalence job and its
early check on the patched database, beside everything it ran before.
A local run of ``.ci/run`` on a clean clone of commit ``07ee79a``, with an
empty home folder and the environment cleared, passed 42 steps and failed
none in 31 minutes 25 seconds, beside runs r41 and r42.
Release 1.5 is the commit tagged ``v1.5`` in the repository where it was
made; a copy may not keep tags, and runs r41 and r42 name its scripts'
commit, ``07ee79a``.

Closed in release 1.5, each by the run or test that the plan review names:
the function and its expected failures (N4), the held layers and the
route's layers (N1, but for M1), the tapped nets' branches (N2), the spare
check after the change (N3), hold at the new scan inputs (N5), and the
touched endpoints with paths launched from touched leaves (J2).

Open:

- The frozen check's M1 item, in ``signoff/pending`` with a reason that
  begins 'tool:'. The check holds M1 by the wiring's via instances and counts
  the V1 vias of 45 nets as M1 changes, though each lies inside the M1 pin of
  the cell under it. ``make check-m1`` stands in: the flattened M1 of the
  final GDS equals the derivative's (run r32). Sign-off 1.6d gave the same
  45 changes when the item was run again (run r41). Until that item passes,
  ECO 2 is not signed off: its sign-off is SIGNOFF OPEN.
- The equivalence job pairs the four flag flops by a map of names, since
  they keep their spares' names in the layout.
- The distance bound of the spares is not held after the change (39.1 um
  to a free ``OA331x1``, against 40 um before for a full cluster).
- Sign-off's hold figure is 0.06 ps lower than the derivative's (+4.89 ps in
  ``scan_shift`` at FF) on the same input path of link 3, which the change
  does not touch.
- ECO 1's levels keep their touched-endpoint reading, without paths launched
  from touched leaves (J2 holds for ECO 2's stage only).
- The open items of release 1.4 (section 4) stand for the released levels.

4. Release 1.4
==============

Release 1.4 adds a fifth level, the wide derivative for a second chip's
slot, 1 tall to 1.5 wide, with ECO 1's function synthesized from the patched
RTL at 1.0 GHz and spare cells for a later metal-only change (specification,
section 13). The four levels of release 1.3 keep their layouts, which make
rebuilds byte-identical after the release's script changes (run r25).

.. table:: Levels of release 1.4

   ============================= ========= ===================================== ========================= ==============
   Level                         Release   Built from                            Release hold              Runs
   ============================= ========= ===================================== ========================= ==============
   ``mangerton_fec``             1.0.1     RTL, synthesis to GDS at 1.0 GHz      no                        r10, r17, r27
   ``mangerton_fec_1g25``        1.1       RTL, synthesis to GDS at 1.25 GHz     no                        r11, r18, r28
   ``mangerton_fec_eco1``        1.2       release 1.0.1's final database, ECO   yes, ``CONTROL[15:12]``   r14, r21, r29
   ``mangerton_fec_1g25_eco1``   1.3       release 1.1's final database, ECO     yes, ``CONTROL[15:12]``   r20, r22, r30
   ``mangerton_fec_wide``        1.4       patched RTL, synthesis to GDS at      yes, ``CONTROL[15:12]``   r24, r26
                                           1.0 GHz in the second chip's slot
   ============================= ========= ===================================== ========================= ==============

.. image:: wide/floorplan.png
   :width: 400
   :alt: Floorplan of the wide derivative

The picture shows the derivative's final layout, with its cells coloured by
link, the core units in grey in the column on the east edge, the clock roots
and the link trunk in red, the 16 macros outlined in their two staggered
stacks and the 24 spare clusters in black. Its routed view is
``doc/wide/layout_routed.png``.

The derivative was synthesized from the patched copy of the RTL, made under
a level setting of its own, outside the ECO block of the make files, so it
has no ECO name and no ECO stage. Its floorplan was designed afresh for the
wider outline: four bands of 28 to 37 um, macro pairs stacked up from the
south edge for links 0 and 1 and down from the north edge for links 2 and 3,
the north stack one pair and two hold rooms west of the south one, and the
core column on the east edge. Placement regions hold each link in its band
during global placement, after the first placement had left 17% of link 1's
cells in its band (run r23). The second chip's slot was written from the
specification's pin plan before the first layout, and the slot check holds
the level's abstract to it. The spare cells are 24 clusters of 30, created
after global placement and the chain stitch, and counted by kind after the
tree and repair and on the final layout. The findings L1 to L5 of the plan
review are fixed, each with its test or run.

.. table:: Runs of release 1.4

   === ====================================================================== ========================================
   Run What it ran                                                            Result
   === ====================================================================== ========================================
   r23 First layouts of the derivative, with and without placement regions    regions held, and released before
                                                                              legalization
   r24 Sign-off of the derivative, then with ``--record``; grid trials on     SIGNOFF PASS, record in
       scratch copies                                                         ``runs/signoff.csv``
   r25 ``make gds`` at the four released levels after the script changes      byte-identical to r17, r18, r21, r22
   r26 ``make signoff`` at ``mangerton_fec_wide``, fresh clone                PASS, byte-identical to r24, 45 min
   r27 ``make signoff`` at ``mangerton_fec``, fresh clone                     PASS, byte-identical to r17, 35 min
   r28 ``make signoff`` at ``mangerton_fec_1g25``, fresh clone                PASS, byte-identical to r18, 41 min
   r29 ``make signoff`` at ``mangerton_fec_eco1``, fresh clone                PASS, byte-identical to r21, 46 min
   r30 ``make signoff`` at ``mangerton_fec_1g25_eco1``, fresh clone           PASS, byte-identical to r22, 45 min
   === ====================================================================== ========================================

4.1 Targets and results of the derivative
-----------------------------------------

The derivative's targets are the 1.0 block's limits, with the second chip's
slot in place of the 1.0 outline, and the own checks at the 1.0 GHz figures.
The table gives its sign-off figures (run r24, and again run r26 from a
fresh clone).

.. table:: Targets and results of the wide derivative (run r26)

   ======================================== ================== =================
   Item                                     Limit              Measured
   ======================================== ================== =================
   Setup, every mode, SS                    0 ps               +53.5 ps
   Hold, every mode, SS and FF              0 ps               +5.0 ps
   Die area                                 23,400 um2         23,229.1 um2
   Die width over height                    1.497 to 1.503     1.4994
   Clock skew per domain, SS and FF         80 ps              37.4 ps
   Insertion, ``clk_core``                  350 ps             155.4 ps
   Insertion through the link multiplexers  420 ps             286.6 ps
   Shortest link-clock phase, layout        450 ps             478.4 ps
   Payload at high rate (bench)             194 Gb/s           194.62 Gb/s
   Rate-switch resume (bench)               416 cycles         393
   Static drop, VDD and VSS                 3%                 2.06%, 1.91%
   SLVT share                               35%                0.56%
   Decode latency                           224 cycles         181
   Scan chains                              16, within one     3 x 663, 12 x
                                            flop per domain    771, 1 x 772
   Each link's cells in its band            97%                99.1% or more
   Spare cells by kind, after repair and    the spare list     720 of 720
   on the final layout
   Farthest register from a full cluster    40 um              34.0 um
   Mutants caught, all and control          85%, 70%           96.7%, 90%
   Line and branch coverage                 90%, 90%           98.8%, 97.5%
   Power, ``high_rate`` at TT               none               154.47 mW
   ======================================== ================== =================

The equivalence job proved the routed netlist equal to the patched RTL with
scan held off, and sign-off's own equivalence check passed. The released top
bench failed exactly its two ``CONTROL`` readbacks on the derivative's RTL
and routed netlist. The scan shift passed through all 16 chains of the routed
netlist, the four-state run found no control output unknown, and the slot
check passed on the derivative's abstract against the second chip's slot.
The hand-off views passed their 23 read-backs, the Liberty models within
0.7 ps of the flat block. No sign-off check needed an entry for the spares.

Against release 1.0.1, the derivative has less setup in ``high_rate`` at SS
(+53.5 ps against +87.1 ps, on the core reset's path to ``cfg_rsp_valid``),
more on ``scan_en`` in ``scan_shift`` (+102.9 ps against +56.8 ps), a lower
static drop with its denser M7 straps (2.06% against 2.32%) and a fifth more
wire (443,432 um against 371,650 um). The run record r24 gives the worst path
of each group beside release 1.0.1's.

4.2 Closed and open
-------------------

CI runs the derivative's lock, design and bench checks on its patched copy,
its slot check's self-test and its slot file against the plan, its flow to
placement with the floorplan check, the floorplan and chain check's
self-test, the spare check and its self-test, its early check and the
expected failures on its RTL, beside everything it ran before.
``.ci/run`` on a clean clone of ``1653e25``, with only ``PATH`` and an empty
``HOME`` set, gave 34 passed and 0 failed in 16 minutes 9 seconds on an
otherwise idle machine (on ``a973d40``, with a sign-off run sharing the
machine, 34 passed in 20 minutes 58 seconds).

No target of any level is pending at release 1.4, so ``tb/`` holds no
pending list. Release 1.4 is the commit tagged ``v1.4`` in the repository
where it was made. A copy of the repository may not keep tags, and the
runs' commits name the release in any case: r26 and r28 to r30 ran on
``8a79391`` and r27 on ``ff6d75b``, which differ in the derivative's record
only, and the later commits change documents and run records only.

Closed in release 1.4, each by the run or test that the plan review names:
the derivative's level, function and benches (L2), its outline with the
spares' area (L3), its floorplan, bands, macros and slot (L4), its clock
trees and grid, and its spare cells with their stitch, chain and count
checks (L1, L5).

Open:

- J2 of the plan review: the touched endpoints of an ECO still leave out
  paths launched from a touched clock leaf. Release 1.4 makes no ECO, so the
  fix falls to the next one, the metal-only change on the derivative.
- The static drop of 2.06% rests on the second chip's M8 straps crossing
  each unit at 18, 54 and 90 um, as the first chip's do, onto M7 straps at
  2.7 um. At the 1.0 block's 5.4 um it was 2.93% (run r24).
- Global routing of the derivative ended with 2,163 tracks of overflow on
  1,696 gcell edges, which detailed routing cleared (run r24). The DRC deck's
  markers in stock rules, not judged, rose to 40,148 with the denser M7
  straps.
- The open items of release 1.3 (section 5) stand for the released levels.

5. Release 1.3
==============

Release 1.3 holds four levels of the block. The first three are release
1.2's, with their layouts unchanged. The fourth is the grade after ECO 1,
made on release 1.1's routed database of the grade, so that both bins present
one register map (specification, section 12). Release 1.3 also sets the ECO's
checks of ``make signoff`` for ECO levels only: release 1.2 had added them at
every level, where the 1.0 GHz block and the grade have no release hold and
the target failed.

.. table:: Levels of release 1.3

   ============================= ========= ===================================== ========================= ==============
   Level                         Release   Built from                            Release hold              Runs
   ============================= ========= ===================================== ========================= ==============
   ``mangerton_fec``             1.0.1     RTL, synthesis to GDS at 1.0 GHz      no                        r10, r17
   ``mangerton_fec_1g25``        1.1       RTL, synthesis to GDS at 1.25 GHz     no                        r11, r18
   ``mangerton_fec_eco1``        1.2       release 1.0.1's final database, ECO   yes, ``CONTROL[15:12]``   r14, r16, r21
   ``mangerton_fec_1g25_eco1``   1.3       release 1.1's final database, ECO     yes, ``CONTROL[15:12]``   r19, r20, r22
   ============================= ========= ===================================== ========================= ==============

.. image:: 1g25_eco1/floorplan.png
   :width: 320
   :alt: Floorplan of the grade after ECO 1

The picture shows the grade after ECO 1, drawn as the one of release 1.2,
with the ECO's 223 cells in black beside the health and configuration
registers and the start registers that the patch reads. Its routed view is
``doc/1g25_eco1/layout_routed.png``.

The grade's ECO uses ECO 1's patches as they are. Its connections were
written from the grade's own database by register name and pin, and its
patch logic was restructured, cycle for cycle, so that the late health
compare passes one gate before every endpoint. Its first layouts lost setup
where ECO 1 had room, which four settings of the ECO stage now prevent (run
r19). Sign-off then failed three times, on names that the netlist and DEF
readers refused and on a scan chain whose path to its port the old tail
shared with its own next state, and passed on the fourth (run r20).

.. table:: Runs of release 1.3

   === ====================================================================== ========================================
   Run What it ran                                                            Result
   === ====================================================================== ========================================
   r17 ``make signoff`` at ``mangerton_fec``, fresh clone of ``c8db5be``      PASS, byte-identical to r10, 58 min
   r18 ``make signoff`` at ``mangerton_fec_1g25``, fresh clone                PASS, byte-identical to r11, 65 min
   r19 Layouts of ECO 1 on the grade, counts before the first layout          four layouts, goals committed first
   r20 Sign-off of the grade's ECO with ``--record``, and the own checks      SIGNOFF PASS after three failed attempts
   r21 ``make signoff`` at ``mangerton_fec_eco1``, fresh clone of ``3c60884`` PASS, byte-identical to r16, 50 min
   r22 ``make signoff`` at ``mangerton_fec_1g25_eco1``, fresh clone           PASS, byte-identical to r20, 53 min
   === ====================================================================== ========================================

CI now also runs the grade's ECO level's lock, design and bench checks on the
patched copy at the grade's clocks, its early check, its expected failures
with the self-test and the late-input check's self-test. ``.ci/run`` on a
clean clone of ``1bc062a``, with only ``PATH`` and an empty ``HOME`` set,
gave 24 passed and 0 failed in 17 minutes 52 seconds on an otherwise idle
machine.

No target of any level is pending at release 1.3, so ``tb/`` holds no
pending list. Release 1.3 is the commit tagged ``v1.3`` in the repository
where it was made. A copy of the repository may not keep tags, and the runs'
commits name the release in any case: r21 and r22 ran on ``3c60884``, and
the later commits change documents and run records only.

Open after release 1.3, besides the items that the README lists:

- The tap buffers, the cells placed beside the changed registers and the
  setup room of the leaves were added after the first layouts of the grade's
  ECO. ECO 1 on the 1.0 GHz block keeps its released layout without them.
- The touched endpoints do not include paths launched from a touched clock
  leaf. ``link_mask`` on the grade lost 5.4 ps that way, to +40.5 ps in the
  flow's reports.

6. Release 1.2
==============

Release 1.2 holds three levels of the block, each signed off by the
``signoff`` command with SIGNOFF PASS. The first two are release 1.1's,
unchanged. The third is the block after functional ECO 1, a release hold on
the link mask, made on release 1.0.1's routed database. The levels are given
below.

.. table:: Levels of release 1.2

   ======================== ========= ===================================== ========================= ==========
   Level                    Release   Built from                            Release hold              Runs
   ======================== ========= ===================================== ========================= ==========
   ``mangerton_fec``        1.0.1     RTL, synthesis to GDS at 1.0 GHz      no                        r10, r12
   ``mangerton_fec_1g25``   1.1       RTL, synthesis to GDS at 1.25 GHz     no                        r11, r12
   ``mangerton_fec_eco1``   1.2       release 1.0.1's final database, ECO   yes, ``CONTROL[15:12]``   r13 to r16
   ======================== ========= ===================================== ========================= ==========

.. image:: eco1/floorplan.png
   :width: 320
   :alt: Floorplan of the layout after ECO 1

The picture shows the layout after ECO 1. Its cells are coloured by link (0
blue, 1 orange, 2 green, 3 purple), the core is grey and the clock roots
red, with the 16 macros outlined, the keep-out at the southwest corner, the
link trunk from the clock root to the middle of the bands, and thin lines at
the planned band edges and the core column's west edge. The ECO's 168 cells
are drawn in black in the core column beside the health and configuration
registers. Its routed view is ``doc/eco1/layout_routed.png``, and both are
drawn by ``make picture``.

ECO 1 adds ``CONTROL[15:12]`` ``release_hold``. A link that its health window
has masked is released only after ``release_hold`` + 1 clean windows in a
row, and ``LINK_STATUS[11:8]`` reads the count (interface specification,
sections 5, 7 and 8, and specification, section 11). Software must write
zeros to ``CONTROL[15:12]`` unless it wants the hold. The released RTL,
benches, scripts and layout stay as they are, and make still rebuilds
release 1.0.1 byte for byte. ``eco/eco1/`` holds the change as patches that
make applies to a copy of the RTL and benches, the patch logic as a short
RTL description, and the connections of its ports to the released database.
The ECO stage (``flow/eco_patch.tcl``) adds 168 cells (20 scan flops and 148
gates) at the changed registers' D pins with every start cell locked,
stitches the new flops at the ends of the three core chains, and routes the
touched nets incrementally.

Release 1.2 also mends the ``scan_shift`` Liberty models of every level.
They now carry the 1000 ps bound from ``scan_en`` into the fabric clock
gates' test enables, and every port of every model lies within 0.8 ps of the
flat block (run r12). Before, the grade's models were 636.8 ps (SS) and
640.1 ps (FF) tighter on ``scan_en``, and the 1.0 GHz block's 18.7 and
22.0 ps. The read-back now fails a model that is tighter anywhere.

6.1 Runs
--------

The runs of release 1.2 are given below. Each has a record in the table of
runs (Mangerton-FEC runs).

.. table:: Runs of release 1.2

   ======================== ===== =========== ==================================================
   Level                    Run   Commit      Verdict
   ======================== ===== =========== ==================================================
   1.0.1 and 1.1            r12   ``6c77b40`` 23 of 23 read-backs each, layouts byte-identical
   ``mangerton_fec_eco1``   r13   ``c101fff`` three layouts, sign-off groups logic, timing and
                                              layout pass
   ``mangerton_fec_eco1``   r14   ``efc8afc`` SIGNOFF PASS, with ``--record``
   ``mangerton_fec_eco1``   r15   ``e1fe868`` 29 checks pass, record not yet in the commit
   ``mangerton_fec_eco1``   r16   ``e8511d1`` SIGNOFF PASS, record compared
   ======================== ===== =========== ==================================================

The final databases of ``mangerton_fec`` and ``mangerton_fec_1g25`` are
byte-identical to those of r10 and r11, whose builds were kept on the build
machine, so their sign-off stands. Their hand-off views were written and
read back again after the models' change (r12).

6.2 Targets and results of ECO 1
--------------------------------

The table gives each target of the ECO's level against the figure of r14.

.. table:: Targets and measured results of ECO 1 (run r14)

   ======================================== ======================= ==============================
   Target                                   Limit                   Measured
   ======================================== ======================= ==============================
   Sign-off, whole run                      SIGNOFF PASS            SIGNOFF PASS
   Setup, every mode, SS                    0 ps or more            +55.6 ps (``scan_shift``)
   Setup, ``high_rate``, SS                 0 ps or more            +86.6 ps
   Hold, every mode, SS and FF              0 ps or more            +4.1 ps (``scan_shift``, SS)
   Frozen: pins, order, outline, placement, unchanged               passed, 20 added flops
   clock tree                                                       excepted
   Cells added, removed, resized, moved     336, 0, 0, 0            168, 0, 0, 0
   Nets rerouted                            486                     295
   Link tree insertion and skew, SS         420 ps, 80 ps           282.9 ps, 32.9 ps
   Core tree insertion and skew, SS         350 ps, 80 ps           172.2 ps, 29.0 ps
   Shortest link-clock phase, layout delays 450 ps                  478.1 ps
   SLVT share                               35% of cells            0.57%
   Static drop per rail, 2.0 mW per macro   3%                      2.32% (VDD), 1.92% (VSS)
   Scan chains                              16, balanced per domain 3 core of 663, 13 link
   Four-state run, RTL and routed netlist   no unknown              passed
   Decode latency                           224 link cycles         181
   Slot of release 1.0.1                    identical               check-slot PASS
   Released benches on the ECO              exactly the expected    passed on RTL and routed
                                            failures                netlist
   Mutants caught, all and control          85%, 70%                96.7%, 90%
   Line and branch coverage                 90%, 90%                98.8%, 97.5%
   Equivalence, routed netlist to RTL       proved                  proved, patched RTL
   Hand-off views read back                 every view              23 of 23 read-backs pass
   Placed cells                             \-                      71,207
   ======================================== ======================= ==============================

The ECO's own checks, equivalence and hand-off ran in r14's working folder
and again in r15 and r16 on fresh clones. Figures that touch the SRAM
macros rest on their typical-only views and are estimates.

6.3 Closed and open
-------------------

Release 1.2 closes the ``scan_shift`` models of every level, ECO 1 with its
function, tests, layout and hand-off, and the ECO 1 findings E1 to E5 of the
plan review. The items below are open, beside those of section 8.2, which
hold for every level.

- The ``scan_en`` arc of the ``scan_shift`` models holds the bound only for
  a 10 ns ``scan_clk`` with 300 ps of setup uncertainty, as the flat
  constraints give it. No chip-level timing was run.
- The grade keeps release 1.1's function in release 1.2. ECO 1 on the
  grade's database is the work of release 1.3 (section 5).
- Chains 0 and 1 deliver their input inverted after the ECO, and every core
  chain is 663 flops long (integration notes, section 12.2).
- CI checks the ECO's constraints early on the ECO's own placed database,
  not on its synthesized netlist. That netlist has no scan chains, so the
  four exceptions on the scan ports would match no path there.

No target of any level was pending at release 1.2, so ``tb/`` held no
pending list. Release 1.2 is the commit tagged ``v1.2`` in the
repository where it was made. A copy of the repository may not keep tags,
and the runs' commits above name the release in any case. Between r16's
commit and the release, the commits changed documents, run records and a
comment of the ECO's sign-off configuration only.

7. Release 1.1
==============

Release 1.1 holds two levels of the block from the same frozen RTL, each
signed off by the ``signoff`` command with SIGNOFF PASS:

- ``mangerton_fec``, the 1.0 GHz block of release 1.0.1 (section 8), with no
  change to its layout;
- ``mangerton_fec_1g25``, the speed grade at 1.25 GHz (section 7.3), laid
  out in the 1.0 GHz slot with the same outline, pin map, keep-out, fabric
  clock entry and chip feeds.

.. image:: 1g25/floorplan.png
   :width: 320
   :alt: Floorplan of the grade's final layout

The picture shows the grade's final layout, drawn as the one of section 6
without ECO cells. Its routed view is ``doc/1g25/layout_routed.png``.

Each level was built from synthesis to GDS and signed off on a fresh clone
with ``build/`` linked to an empty cache folder, by ``make signoff`` and
``make LEVEL=mangerton_fec_1g25 signoff``. Each run holds the whole sign-off
run, the own checks, the equivalence of the routed netlist, the assertion
self-test, the hand-off views, the timing reports and the slot check.

7.1 Runs
--------

The runs of release 1.1 are given below. Each has a record in the table of
runs (Mangerton-FEC runs).

.. table:: Runs of release 1.1

   ======================== ===== =========== ==========================================
   Level                    Run   Commit      Verdict
   ======================== ===== =========== ==========================================
   ``mangerton_fec``        r10   ``1083b8f`` SIGNOFF PASS, 29 checks
   ``mangerton_fec_1g25``   r09   ``1083b8f`` SIGNOFF PASS, 28 checks, with ``--record``
   ``mangerton_fec_1g25``   r11   ``aab498e`` SIGNOFF PASS, 29 checks, record compared
   ======================== ===== =========== ==========================================

Between each run's commit and the release, the commits changed documents,
run records and CI only. Release 1.1 is the commit tagged ``v1.1`` in the
repository where it was made. A copy of the repository may not keep tags,
and the runs' commits above name the release in any case.

The 1.0 GHz block's routed database, DEF, netlist, SPEF and synthesized
netlist in r10 are byte-identical to those of a rebuild of release 1.0.1's
commit (``1568440``) on the same machine, and its GDS differs only in the
dates of its headers. r08's own files were not kept, so they were not
compared byte for byte. Every figure of r10's sign-off equals r08's.

7.2 Additions
-------------

Release 1.1 adds the following beside the grade's layout.

- ``make check-slot``, which holds a level's abstract to the 1.0 GHz slot
  (``flow/slot.txt``): die size, every signal pin's name, direction, layer
  and shape, the keep-out, and the M7 supply straps that the chip feeds. It
  is part of ``make signoff`` for both levels, and CI runs its self-test,
  which plants a moved pin and other faults, and its tests.
- Settings for a level laid out in the slot: the frozen outline
  (``OUTLINE_RULE``), its utilization cap, pins placed from the slot file
  (``PIN_MAP``) and the macro grid's halo (``MACRO_PDN_HALO``). With the
  1.0 GHz settings each stage gives the same database as before.
- ``make whatif-writes``, which times the deskew write paths of the 1.0 GHz
  layout at the grade's clocks one corner a session, and ``make probe``,
  which runs a given Tcl script on a level's database.

7.3 The 1.25 GHz grade
----------------------

A faster bin of the block, ``mangerton_fec_1g25``, runs its links at
62.5 Gb/s and its core at 1.25 GHz, with the same RTL in the same outline,
pin map and chip feeds. Its targets and plan are in the specification,
section 10. It has its own sign-off configuration
(``signoff/mangerton_fec_1g25.toml``) with its locked limits, a design file
that runs every bench run at 0.8, 0.8, 1.6 and 10 ns, constraints whose
period-bound exceptions are derived again at 0.8 ns, and settings and a
build folder of its own (``build/1g25/``).

The grade was laid out from the frozen RTL in run r09 and signed off with
SIGNOFF PASS, and built and signed off again on a fresh clone in run r11.

CI runs the grade's lock, design and bench checks at its clocks, the early
check of its constraints on the 1.0 GHz placement, and the slot check's
self-test and tests. Its coverage and mutants at its clocks are run by its
sign-off (r09, r11), not in CI.

7.4 Targets and results of the grade
------------------------------------

The table gives each target against the figure of r09. r11 gave the same
figures and passed the record check on them.

.. table:: Targets and measured results of the grade (run r09)

   ======================================== ======================= ==============================
   Target                                   Limit                   Measured
   ======================================== ======================= ==============================
   Sign-off, whole run                      SIGNOFF PASS            SIGNOFF PASS, 28 checks, 6 N/A
   Setup, every mode, SS (sign-off)         0 ps or more            +29.4 ps (``high_rate``)
   Setup, every mode, SS (flow's reports)   0 ps or more            +12.1 ps (``bundle_out_data``)
   Setup, every mode, TT and FF             0 ps or more            +128.5 ps
   Hold, every mode, SS, TT and FF          0 ps or more            +4.5 ps (``scan_shift``, FF)
   Hold at every macro input, FF            20 ps over sign-off     +26.6 ps
   Link tree insertion and skew, SS         420 ps, 64 ps           276.2 ps, 31.2 ps
   Core tree insertion and skew, SS         350 ps, 64 ps           164.4 ps, 28.1 ps
   Clock trees at FF                        420/350 ps, 64 ps       179.5/101.9 ps, 19.2/14.2 ps
   Decode latency                           224 link cycles         181
   Bundle payload at high rate              242.5 Gb/s              243.27 Gb/s
   Rate-switch resume                       416 link cycles         393
   Shortest link-clock phase, RTL bench     360 ps                  400 ps
   Shortest link-clock phase, layout delays 360 ps                  379.0 ps
   Die area, in the 1.0 GHz slot            23,012 um2              23,011.2 um2, slot check PASS
   SLVT share                               35% of cells            0.57%
   Static drop per rail, 2.5 mW per macro   3%                      1.86% (VDD), 1.93% (VSS)
   Scan chains                              16, balanced per domain 3 core, 13 link, within one
   DRC and LVS                              clean                   clean, as for 1.0 GHz
   Mutants caught, all and control          85%, 70%                96.7%, 90%
   Line and branch coverage                 90%, 90%                98.8%, 97.5%
   Equivalence, routed netlist to RTL       proved                  proved, unknown values free
   Hand-off views read back                 every view              23 of 23 read-backs pass
   Placed cells                             about 50,000 (plan)     73,160
   ======================================== ======================= ==============================

The worst setup path in sign-off is a deskew write at +29.4 ps. The flow's
own timing reads the macro paths more pessimistically and gives +12.1 ps on
a ``bundle_out_data`` output, and the worse figure stands as the grade's
margin. The reset-gated ports keep +42.6 ps (``cfg_req_ready``) and
+45.9 ps (``link_mask``) in the flow's reports. Power is 192.07 mW at TT in
``high_rate``. The grade needed no SLVT cone and no macro clock offset,
because its own netlist, synthesized for 0.8 ns, closes in LVT
(specification, section 10.9). The macro grid's halo is 1.9 um, against
2.0 um at 1.0 GHz, so that every supply rail beside a macro column keeps its
via stacks. At 2.0 um the grade's second layout failed the static drop at
5.05% on VSS.

7.5 Open for the grade
----------------------

The items below are open for the grade, beside those of section 8.2, which
hold for every level.

- Until release 1.2 the grade's Liberty models of ``scan_shift`` were
  636.8 ps (SS) and 640.1 ps (FF) tighter on ``scan_en`` than the flat
  block, timing it to the next ``clk_fab_hi`` edge, 0.4 ns after a
  ``scan_clk`` edge at 0.8 ns. Release 1.2's models carry the 1000 ps bound
  (section 6, run r12).
- The DRC deck finds 39,047 markers in 15 rules that stock blocks also
  break (29,006 in 12 at 1.0 GHz), most in the vias of the denser M6
  straps. They are not judged.
- The macro clock offset of the plan (review item G5) was not used. Timed
  on the 1.0 layout it wins 0.55 times the offset, 13 to 20 ps, well short
  of the plan's 30 to 50 ps.

No target of the grade was pending at release 1.1, so ``tb/`` held no
pending list. Every target of its sign-off configuration and of its
own checks is met.

7.6 The 1.0 layout at the grade's clocks
----------------------------------------

Run r07 read the release 1.0 layout with the grade's constraints and clocks,
before the grade was laid out. The table below gives its main figures.

.. table:: The 1.0 layout at the grade's clocks (run r07)

   ======================================== =========== ==========================
   Figure                                   Limit       Measured
   ======================================== =========== ==========================
   Setup, ``high_rate``, SS                 0 ps        -89.2 ps, 227 endpoints
   Setup, ``low_rate``, SS                  0 ps        -69.8 ps, 39 endpoints
   Setup, other modes and corners           0 ps        +56.8 ps or more
   Hold, every mode and corner              0 ps        +5.8 ps
   Setup after an in-place SLVT swap, SS    0 ps        -7.7 ps (2 endpoints),
                                                        6.08% SLVT
   Power, ``high_rate`` at TT               none        191.6 mW
   Static drop on the 1.0 grid, VDD and VSS 3%          2.89%, 2.39%
   Static drop with M6 at half pitch        3%          2.17%, 2.12%
   Bench payload at the grade's clocks      242.5 Gb/s  243.27 Gb/s
   Rate-switch resume                       416 cycles  393
   Shortest link-clock phase, RTL bench     360 ps      400 ps
   Shortest link-clock phase, 1.0 layout    360 ps      378.1 ps
   Mutants and coverage at its clocks       85%, 70%,   29 of 30, 18 of 20,
                                            90%, 90%    98.8%, 97.5%
   ======================================== =========== ==========================

8. Release 1.0.1
================

Release 1.0.1 is commit ``1568440``. Its figures come from run r08, which
ran ``make signoff`` on a fresh clone of that commit with ``build/`` linked
to an empty cache folder: synthesis to GDS, the whole sign-off run, the own
checks, the equivalence of the routed netlist, the assertion self-test, the
hand-off views and the timing reports. Up to the notes of release 1.0.1, the
commits after it changed documents, CI, the grade's what-if targets and
settings, and the power grid script, whose M6 pitch became a setting. With
the 1.0 GHz setting that script draws a grid byte-identical to r08's. The
notes for chip integration are the integration notes. Release 1.0 was
commit ``4d30330`` (run r06).

Release 1.0.1 changes no RTL and no layout. The benches take every clock's
period by plusarg, with the 1.0 GHz periods as defaults, so that the
1.25 GHz grade (section 7.3) runs the same benches at its own clocks. The
constraints are split into mode bodies and a periods file per level, and
the flat constraints of the hand-off are byte-identical to release 1.0's.
The integration notes say when ``scan_mode`` may change, and the tools
document (Mangerton-FEC tools, section 5) lists the warnings of synthesis and
of each layout stage with their causes. The routed database, DEF, netlist and
SPEF of r08 are byte-identical to r06's.

The 1.0 GHz block's floorplan picture is ``doc/floorplan.png``, drawn as
the one of section 5 without ECO cells, and its routed view is
``doc/layout_routed.png``.

The block is signed off. r08 ended in SIGNOFF PASS, every own check passed,
and its figures match those recorded in ``runs/signoff.csv``. The table below
gives each target against the figure measured in r08.

.. table:: Targets and measured results of release 1.0.1 (run r08)

   ======================================== ======================= ==============================
   Target                                   Limit                   Measured
   ======================================== ======================= ==============================
   Sign-off, whole run                      SIGNOFF PASS            SIGNOFF PASS, 29 checks, 5 N/A
   Setup, every mode, SS, TT and FF         0 ps or more            +56.8 ps (``scan_shift``, SS)
   Setup, ``high_rate``, SS                 0 ps or more            +87.1 ps
   Hold, every mode, SS, TT and FF          0 ps or more            +5.8 ps (``scan_shift`` at SS,
                                                                    ``high_rate`` and
                                                                    ``low_rate`` at FF)
   Hold at every macro input, FF            20 ps over sign-off     +31.9 ps (sign-off timing)
   Link tree insertion and skew, SS         420 ps, 80 ps           282.9 ps, 32.9 ps
   Core tree insertion and skew, SS         350 ps, 80 ps           171.6 ps, 29.0 ps
   Decode latency                           224 link cycles         181
   Bundle payload at high rate              194 Gb/s                194.62 Gb/s
   Rate-switch resume                       416 link cycles         393
   Shortest link-clock phase, RTL bench     450 ps                  500 ps
   Shortest link-clock phase, layout delays 450 ps                  478.1 ps
   Die area                                 23,012 um2              23,011.2 um2
   Outline aspect and utilization           1.5, 54%                1.4996, 53.98%
   SLVT share                               35% of cells            0.57%
   Static drop per rail, 2.0 mW per macro   3%                      2.32% (VDD), 1.92% (VSS)
   Signal layers                            M1 to M7                M2 to M7
   Scan chains                              16, balanced per domain 3 core, 13 link, within one
   DRC and LVS                              clean                   clean
   Mutants caught, all and control          85%, 70%                96.7%, 90%
   Line and branch coverage                 90%, 90%                98.8%, 97.5%
   Equivalence, routed netlist to RTL       proved                  proved, unknown values free
   Hand-off views read back                 every view              23 of 23 read-backs pass
   Placed cells                             about 50,000 (plan)     71,039
   ======================================== ======================= ==============================

The RTL was frozen at commit ``ced4d72``. After that, the four modules with
assertions gained a guard that starts checking at the first reset (commit
``3d7f184``), and the synthesized netlist stayed byte-identical. Clock-tree
figures come from the own clock-tree check, from the clock port through the
multiplexers to every flop and macro clock pin, without derates. The pulse
width on the layout comes from the own check, which simulates the cells of
the link clock root with layout delays. Power is 153.7 mW at TT in
``high_rate``, averaged over the traffic of the bench's workload run, from
every lane joining the bundle to the last traffic check (1,968 to 12,437 ns
of the run). Figures that touch the SRAM macros rest on their typical-only
timing and power views and are estimates.

8.1 Closed
----------

Release 1.0.1 closes the following, each shown by r08.

- Function: the reference model, the unit benches, the top-level bench on
  RTL and on the synthesized and routed netlists, coverage and mutants.
- Equivalence of the synthesized, placed and routed netlists to the RTL,
  with the RTL's unknown values free.
- Timing in every mode at SS, TT and FF with extracted parasitics and 5%
  OCV, port budgets, clock trees, slew, capacitance and fanout, and clock
  crossings.
- Floorplan, outline goal, power grid, static drop at the chip's feeds,
  routing, DRC and LVS as the kit allows (section 7.3).
- Scan: 16 chains shifted through on the final netlist.
- Hand-off views (GDS, LEF, Liberty for each mode at SS and FF, netlists,
  SPEF, flat SDC for each mode), each read back by its consumer.
- Timing reports for every mode at SS and FF, and the rate-switch
  simulation with layout delays.

8.2 Open
--------

The items below are open. None of them is a sign-off miss.

- Three mutants survive the bench, within the bars. Two lie in the
  saturation of the 32-bit totals, which no port run reaches in the bench's
  time (the configuration unit bench checks saturation with the totals
  preset inside the unit). The third, the reset value of ``word_last`` in
  marker lock, is an equivalent mutant. No port sequence shows it, and the
  argument stands above the bench's run list.
- Window values above 12 are checked at the configuration unit's output
  (15 acts as 12). A port check would need 425,984 link cycles.
- The placement keeps each link's logic near its own macros but not inside
  its planned band (``doc/floorplan.png``). Link 2 spreads over the middle
  of bands 2 and 3. No fence holds the bands, and timing, routing and drop
  meet their limits without one.
- The Liberty models cannot keep the clock-path credit that ``phy_word_clk``
  shares with the capture registers (up to 39.5 ps pessimistic on
  ``phy_rx_*``). Until release 1.2 they also left out the ``scan_en`` bound
  that names end points (18.7 ps tighter at SS and 22.0 ps at FF in
  ``scan_shift``). Release 1.2's models carry it (section 6).
- The ``scan_en`` bound into the fabric clock gates' test enables is the
  tightest path of the block (+56.8 ps at SS in ``scan_shift``).
- Fault coverage of the scan chains has not been measured.
- Power was measured at TT in ``high_rate`` only, without glitches, and the
  macros' share is an estimate.
- A change of ``scan_mode`` can add or shorten clock pulses at both scan
  multiplexers, which synthesis reports by its warnings on reconvergent
  paths. The integration notes, section 7.1, give the conditions under which
  it may change. The bench changes it with the clocks running, at an
  instant where they are low, and cannot show a pulse, since it has no cell
  delays. The pulses were simulated on the clock roots alone.
- The bench's frame-time counter check reads a link's codeword count twice,
  1,665 core edges apart where one frame is 1,664, because the edge count is
  rounded up from a half. It passes in its exact form at both levels' clocks,
  but its window is one edge longer than a frame.

8.3 Not judged
--------------

The sign-off checks below judged nothing in r08, each for the reason given.
None of them is counted as a pass.

.. table:: Checks that judged nothing in r08

   ============ ======================================================================
   Check        Reason
   ============ ======================================================================
   frozen       The configuration freezes nothing, since no ECO has been made
   antenna      The ASAP7 kit has no antenna rules, so no antenna ratio was checked
   rebuilt      No rebuilt view is listed in the configuration
   levels       The block is flat, with no hardened partition below it
   faults       No planted fault is listed. The own checks plant theirs in their
                self-tests
   ============ ======================================================================

Several checks that passed judged only part of what their name says. The
DRC deck ran on 50 of the die's 247 windows and does not judge 29,006
markers in 12 rules that stock blocks also break. The kit has no LVS deck,
so the GDS's metal and vias were traced to the cells' pins and no device was
extracted. The macros have no layout and stand as their LEF pins in both.
Sign-off's own comparison of the routed netlist with the RTL rests on random
simulation for 383 compare points, and the project's equivalence job
(``make equivalence-final``) proves every point. Both compare with
``scan_en`` at 0 and leave the scan outputs out.
