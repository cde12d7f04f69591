.. ----------------------------------------------------------------------------
.. r07_grade_whatif.rst
.. The 1.25 GHz grade on the release 1.0 layout
.. ----------------------------------------------------------------------------

=================================================
r07: the 1.25 GHz grade on the release 1.0 layout
=================================================

r07 reads the routed and extracted layout of release 1.0 (r06's, which r08
rebuilt byte for byte) with the constraints and clocks of the 1.25 GHz grade,
``mangerton_fec_1g25``. Nothing was laid out. It measures how far the 1.0
layout is from the grade, and it sets the grade's plan in the specification,
section 10. The runs were made at commits ``1568440`` to ``1dcb242`` with
these commands:

.. code-block:: text

   signoff run signoff/mangerton_fec_1g25.toml -D layout=build/flow \
     --only corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions
   signoff run signoff/mangerton_fec_1g25.toml -D layout=build/flow --only power,ir
   make LEVEL=mangerton_fec_1g25 WHATIF_SPEF=<sign-off's SS.spef> \
     whatif-timing whatif-critical whatif-swapped
   make LEVEL=mangerton_fec_1g25 whatif-grid
   signoff run signoff/mangerton_fec_1g25.toml -D layout=build/1g25/whatif/grid/flow --only power,ir
   make LEVEL=mangerton_fec_1g25 signoff-function
   make LEVEL=mangerton_fec_1g25 FLOW_DIR=build/flow pulse-width clock-tree scan-shift four-state latency slvt-share

.. code-block:: text

   FAIL  slack        61 of 63 items passed, 662 s
         fail setup/high_rate/SS: -0.089217 ns (at least 0), gen_link[1].u_link.u_deskew_writer.word_index[0]$_SDFF_PP0_/QN
              to gen_link[1].u_link.u_deskew_buffer.u_bank0.u_macro/wdata_in[58]; 227 of 25194 endpoints miss, by 3.265 ns in all
         fail setup/low_rate/SS: -0.06984 ns (at least 0), gen_link[2].u_receiver.frame_start_count[0]$_DFFE_PP_/QN
              to u_reader.member[1]$_SDFF_PP0_/D; 39 of 25194 endpoints miss, by 0.8979 ns in all
   PASS  sdc          35 of 35 items passed
   PASS  power        6 of 6 items passed, 1178 s
         note: activity is counted from 1574.74 to 9949.84 ns of the run's 12929.8
   PASS  ir           2 of 2 items passed, 1493 s
   figures: power_mw=191.63

1. Timing
=========

Only setup at SS fails. Every other item of the timing checks passes: port
budgets, clocks, slew and capacitance, the grade's SDC against its limits,
and the exceptions. Sign-off's worst slack in each mode and corner is given
below, in ps.

.. table:: Sign-off slack of the 1.0 layout at the grade's clocks (r07)

   ============== ========== ========== ========== ========== ========== ==========
   Mode           Setup SS   Setup TT   Setup FF   Hold SS    Hold TT    Hold FF
   ============== ========== ========== ========== ========== ========== ==========
   ``high_rate``  -89.2      +106.0     +155.4     +20.8      +12.6      +5.8
   ``low_rate``   -69.8      +106.0     +155.4     +20.8      +12.6      +5.8
   ``scan_shift`` +56.8      +160.9     +214.9     +5.8       +6.8       +7.6
   ============== ========== ========== ========== ========== ========== ==========

At 1.0 GHz the worst setup figure in ``high_rate`` at SS was the
``link_mask[0]`` output at +87.1 ps, and the plan's estimate of about
-107 ps took it to lose the full 194 ps (200 ps of period less 6 ps of
uncertainty). Its budget is a share of the period, though, so it lost 84 ps
and keeps +3.1 ps. Paths between registers lose the full 194 ps, and the
deskew buffer writes, about +105 ps at 1.0 GHz, became the worst at
-89.2 ps.

The project's own sessions (``whatif-timing``) sort the failing endpoints by
path class. They read sign-off's extraction, and give -100.2 ps in
``high_rate`` and -71.7 ps in ``low_rate`` at SS. On the macro paths they
are 11 ps more pessimistic than sign-off, on the others within 2 ps. The
classes at SS in ``high_rate`` are given below. ``low_rate`` fails only in
the core classes, with the same counts (reader 7, health 29, configuration
4, ports 3). No endpoint fails at FF or in ``scan_shift``, and none fails
hold.

.. table:: Failing setup endpoints by class, ``high_rate`` at SS (r07)

   ================================ ========= =========== =====================================================
   Class                            Endpoints Worst       Worst path
   ================================ ========= =========== =====================================================
   Macro write, deskew buffers      131       -100.2 ps   ``gen_link[1]`` deskew writer ``word_index[0]`` to
                                                          ``u_bank0.u_macro/wdata_in[58]``
   Deskew reader                    7         -71.7 ps    ``gen_link[1].u_receiver.frame_start_count[0]`` to
                                                          ``u_reader.member[1]``
   Solver                           125       -42.0 ps    ``count`` to ``omega_sum`` (85), ``phase``
                                                          to ``delta`` (40)
   Marker lock                      2         -41.7 ps    ``previous_data[45]`` to ``lane_mismatch``
   Link health                      29        -40.7 ps    ``total`` and its saturation
   Configuration                    4         -23.1 ps    ``address[7]`` to the link counters
   Ports, ``link_mask``             2         -6.0 ps     core reset synchronizer to ``link_mask[0]``
   Forney                           1         -1.6 ps     ``power_15`` to ``power_255``
   Ports, configuration streams     1         -0.6 ps     core reset synchronizer to ``cfg_req_ready``
   ================================ ========= =========== =====================================================

The worst macro write path is 817 ps from the writer's clock pin to the
macro pin. 239 ps of it lie in five delay cells (``HB1xp67``) between the
last gate and the macro, which hold repair put there for the macro's 50 ps
hold and the 20 ps margin. Sign-off's port check gives ``link_mask[0]``
+3.1 ps against its 440 ps budget, where the project's session gives
-6.0 ps from the same path. The sessions take the budget's clock reference
from different registers.

2. Vt swap
==========

``whatif-critical`` took every LVT logic cell on the worst path of each setup
endpoint under +25 ps at SS, in ``high_rate`` and ``low_rate``, and swapped
it in place for its SLVT twin. Registers, clock cells, macros and the delay
cells of hold repair were left alone. The swap was repeated until no LVT
cell was left on such a path, in five rounds. ``whatif-swapped`` then timed
every mode at SS and FF with the union of both lists.

.. table:: The swap on the 1.0 layout at the grade's clocks (r07)

   ======================================== =================== ===================
   Figure                                   Before              After
   ======================================== =================== ===================
   Setup, ``clk_core`` paths, SS            -71.7 ps            +22.2 ps
   Setup, ``clk_fab_hi`` paths, SS          -100.2 ps           -7.7 ps
   Failing setup endpoints, high rate, SS   302                 2
   Hold, worst, FF                          +6.0 ps             +6.0 ps
   Hold, ``scan_shift``, SS                 +5.4 ps             +5.4 ps
   Hold at the macro inputs, FF             +32.3 ps            +32.3 ps
   Cells swapped                            \-                  3,910
   SLVT share                               0.57%               6.08%
   Leakage of the swapped cells, TT         0.005 mW            0.051 mW
   Leakage of the swapped cells, SS         0.049 mW            0.313 mW
   ======================================== =================== ===================

The two endpoints left are deskew buffer writes, whose delay cells were not
swapped. With the delay cells swapped as well (4,249 cells), every class
closed with +25.0 ps at SS, and the macro inputs' hold at FF fell to
+29.4 ps. The plan keeps the delay cells LVT. Leakage is the mean of each cell's
Liberty states, LVT against SLVT (``scripts/vt_plan.py``). The share counts
the 407 clock cells that are SLVT already over the netlist's 71,039 cells.
No size was changed and no wire moved, so the figures leave out what the
layout's own repair and routing would change.

3. Power and drop
=================

Sign-off ran the bench's workload run at the grade's clocks and took 2.5 mW
for each macro. It averaged power over the traffic window and solved the
static drop on the 1.0 grid, fed at the chip's M8 crossings.

.. table:: Power and drop of the 1.0 layout at the grade's clocks (r07)

   ============================== ============= ============= ===============================
   Figure                         1.0 GHz (r06) 1.25 GHz      Worst node at 1.25 GHz
   ============================== ============= ============= ===============================
   Power, ``high_rate`` at TT     153.7 mW      191.6 mW
   Macros                         120.3 mW      149.9 mW
   Sequential cells               19.2 mW       24.0 mW
   Combinational cells            7.8 mW        9.7 mW
   Clock network                  6.4 mW        8.0 mW
   Drop, VDD                      2.32%         2.89%         link 0 delay-line bank 1 macro
   Drop, VSS                      1.92%         2.39%         link 0 delay-line bank 0 macro
   ============================== ============= ============= ===============================

The drop scales with the clock, as the plan expected (2.90% on VDD before
leakage). The SLVT swap adds 0.05 mW at TT, which moves the drop by under
0.01 point. The worst nodes are the supply pins of the macros of link 0, at
y = 35.8 um, and the deskew macro of link 0 follows at 19.6 mV. A margin of
0.11 point on VDD is too thin for a new layout, whose repair adds current.

``whatif-grid`` draws a level's grid on the 1.0 pin database and puts its
supply nets into the 1.0 routed DEF, for the power and drop checks alone,
since the new straps are not routed around. Two grids were tried, with the
M7 pin straps and the feed points unchanged. M6 straps added to the macro
grid at 2.7 um replaced the core grid's M6 over each macro with short
pieces, which cut the core straps at every macro, and the drop rose. The
core grid's M6 at half its pitch, 2.7 um (``CORE_M6_PITCH`` in
``flow/settings_1g25.mk``), cut the drop by a quarter, and the grade takes
it.

.. table:: Drop of the 1.0 layout at the grade's power, by grid (r07)

   ====================================== ========== ========== ==============================================
   Grid                                   VDD        VSS        Worst node
   ====================================== ========== ========== ==============================================
   1.0 grid                               2.89%      2.39%      link 0 delay-line macros, y = 35.8 um
   M6 straps in the macro grid, 2.7 um    3.38%      3.44%      link 0 deskew macro (VDD), link 1 delay-line
                                                                macro (VSS)
   Core M6 at 2.7 um                      2.17%      2.12%      clock buffer at (30.9, 34.8), beside the
                                                                keep-out's corner
   ====================================== ========== ========== ==============================================

The worst node of the chosen grid lies just above and east of the keep-out,
where the lowest row of chip feeds is left out. The supply straps take 21%
of M6 where they took 11%, which the grade's routing must absorb. With ``CORE_M6_PITCH`` at 5.4 um, as at 1.0 GHz,
``whatif-grid`` rebuilt the 1.0 grid byte for byte, and the spliced DEF
equalled the routed one.

4. Bench at the grade's clocks
==============================

The benches now take every clock's period by plusarg. The grade's design
file runs every bench run at 0.8, 0.8 and 1.6 ns with ``scan_clk`` at
10 ns. ``make LEVEL=mangerton_fec_1g25 signoff-function`` gave the results
below, the same as 1.0's in cycles.

.. table:: Function sign-off at the grade's clocks (r07)

   =================================== ============== ==============
   Figure                              1.0 GHz (r08)  1.25 GHz
   =================================== ============== ==============
   Bench runs                          9 of 9 pass    9 of 9 pass
   Payload at high rate                194.62 Gb/s    243.27 Gb/s
   Rate-switch resume                  393 cycles     393 cycles
   Shortest link-clock phase, RTL      500 ps         400 ps
   Traffic window                      1,968 to       1,575 to
                                       12,437 ns      9,950 ns
   Line and branch coverage            98.8%, 97.5%   98.8%, 97.5%
   Mutants, all and control            29 of 30,      29 of 30,
                                       18 of 20       18 of 20
   =================================== ============== ==============

The grade's goals on payload (242.5 Gb/s), resume (416 cycles) and phase
(360 ps) are met by these runs. The same mutants survive as at 1.0 GHz.

5. Own checks at the grade's clocks
===================================

The own checks ran on the 1.0 final netlist and layout with the grade's
settings (``make LEVEL=mangerton_fec_1g25 FLOW_DIR=build/flow``), so that
their benches ran at 0.8, 0.8 and 1.6 ns and their limits were the grade's.
Every one passed.

.. table:: Own checks on the 1.0 layout at the grade's clocks (r07)

   ============ ========================================== ======================
   Check        Result                                     Limit
   ============ ========================================== ======================
   pulse-width  shortest link-clock phase 378.1 ps         360 ps
   clock-tree   link 282.9 / 32.9 ps, core 171.6 / 29.0 ps 420 and 350 ps, 64 ps
                at SS
   scan-shift   16 chains                                  chain report
   four-state   2 runs, no control output unknown          no unknown
   latency      181 cycles                                 224 cycles
   slvt-share   0.57%                                      35%
   ============ ========================================== ======================

The shortest phase is 21.9 ps under the ideal 400 ps, the same loss as at
1.0 GHz, as the plan expected.

6. Not checked
==============

Nothing was laid out, so the grade's own placement, tree, repair and routing
are not judged, and the Vt swap and the grid change are estimates on the 1.0
layout. The spliced grid was not checked for DRC or against the signal
wires. Hold at the macro inputs is the project's session's figure, with
sign-off's extraction. Gate-level simulation, equivalence, DRC and LVS were
not run for the grade, since it has no netlist of its own yet. Power was
measured at TT in ``high_rate`` only, without glitches, and the macros'
figures are estimates.
