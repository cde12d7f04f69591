.. ----------------------------------------------------------------------------
.. r09_grade_layout.rst
.. First layouts and sign-off of the 1.25 GHz grade
.. ----------------------------------------------------------------------------

=====================================================
r09: first layouts and sign-off of the 1.25 GHz grade
=====================================================

r09 lays out the grade ``mangerton_fec_1g25`` from the frozen RTL in the 1.0
slot and signs it off in the working build folder. It took three layouts.
The first moved the signal pins, which the new slot check caught. The second
took every pin from the slot, and its sign-off failed the static drop on one
rail of the power grid. The third changed the macro grid's halo and passed
sign-off, whose figures were recorded in ``runs/signoff.csv``. The runs were
made at commits ``bd3754d`` to ``aab498e`` with these commands:

.. code-block:: text

   make LEVEL=mangerton_fec_1g25 final                       # first layout
   make LEVEL=mangerton_fec_1g25 signoff
   make LEVEL=mangerton_fec_1g25 check-slot
   make LEVEL=mangerton_fec_1g25 final picture               # second layout, pins from the slot
   make LEVEL=mangerton_fec_1g25 signoff-record SIGNOFF_JOBS=7
   make LEVEL=mangerton_fec_1g25 probe PROBE_ODB=build/1g25/flow/pins/pins.odb ...
   make LEVEL=mangerton_fec_1g25 final picture               # third layout, halo 1.9 um
   make LEVEL=mangerton_fec_1g25 signoff-record SIGNOFF_JOBS=8
   make LEVEL=mangerton_fec_1g25 own-checks equivalence-final assertions-selftest
   make LEVEL=mangerton_fec_1g25 handoff timing-reports check-slot
   make LEVEL=mangerton_fec_1g25 whatif-writes               # G5, on the 1.0 layout

The second layout's first sign-off was cut off by a machine restart before
its verdict, and it was run again from an empty build folder on the new
machine. The flow gave the same figures to the tenth of a picosecond.

1. Synthesis for 0.8 ns
=======================

The grade's first synthesis read only its periods file, because an SDC file
may read only below its own folder, and the entry files in
``constraints/1g25/`` source the mode bodies in ``constraints/block/``. The
clocks' bodies were left out and synthesis aimed at a 166 ps clock. With the
project's root readable it reads both. The netlist is 1.5% larger than the
1.0 netlist and would round to a larger outline, so a level in the 1.0 slot
now takes the frozen outline as it is and is held to 60% of its free area.

.. table:: Synthesis of the two levels

   ========================== ================ ================
   Item                       1.0 GHz (r08)    1.25 GHz (r09)
   ========================== ================ ================
   Cells                      64,015           65,847
   Area                       13,588.4 um2     13,785.9 um2
   Free area of the slot      53.98%           55.14%
   Own estimate of slack      \-               +17 ps at 800 ps
   ========================== ================ ================

The grade's netlist is LVT only, as 1.0's is. Synthesized for 0.8 ns, it
closes every path class that failed on the 1.0 layout (run r07), the
deskew writes included, without SLVT logic cells or a macro clock offset.
Its SLVT cells are the clock cells of the trees and wrappers.

2. The slot check and the second layout
=======================================

The first layout placed its pins with the pin placer, whose choice within
each band follows the netlist. The slot check failed on 581 of the 645
signal pins, the die, keep-out and M7 supply straps being equal:

.. code-block:: text

   FAIL pins: bundle_out_data[9] M4 shape 123.792 23.040 123.876 23.064 missing, 123.792 21.120 123.876 21.144 added
   FAIL pins: 580 more differences
   PASS power feeds: VDD 22, VSS 23 shapes on M7 and above, 0 supply shapes below M7 ignored
   FAIL slot

The pins stage of a level in the slot now takes each pin's layer and shape
from ``flow/slot.txt``. The second layout's pins equal release 1.0.1's, and
the 1.0 pins stage stayed byte-identical.

3. The power grid beside the macros
===================================

The second layout's sign-off passed every check but the static drop:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 2457 s
           fail drop/VSS: 5.052 % (at most 3), 35.4 mV at clkbuf_leaf_33_net2854 (32.238, 16.74)

The drop rose linearly along the VSS rail at y = 16.74 um from x = 46 um
westward to the keep-out's edge at x = 30 um, so that stretch of rail had no
via stack up to the grid and was fed along its 18 nm M2 alone. The core
grid's M5 straps stop at the macro grid's 2.0 um halo, 12 nm past that rail,
and the stack's M5 enclosure does not fit, so the grid generator removes the
stacks, with a warning for each, as listed for 1.0 in
``tools/README.rst``. The same holds for three other rails, one at each
edge of the macro columns. The first layout had the same hole at 2.73%, and
the second placed a clock leaf buffer at the rail's far end.

A probe drew the grid on the second layout's pins database with the halo at
2.0, 1.9 and 1.5 um and measured, for every M2 rail, the longest stretch
without a stack. At 2.0 um four rails had stretches of 20 um or more. At
1.9 and 1.5 um no rail had a stretch over 8 um, which the 5.4 um pitch of
the M5 straps allows. The halo became a setting, ``MACRO_PDN_HALO``: 2.0 um
for 1.0, whose grid stayed byte-identical, and 1.9 um for the grade. The
grade's third layout took it, and its grid generator warned of no removed
stack and of no rail without one.

.. table:: The three layouts of the grade (flow figures, ``high_rate`` at SS)

   ================================== ============ ============ ============
   Item                               First        Second       Third
   ================================== ============ ============ ============
   Setup after repair                 +6.7 ps      +0.9 ps      +0.1 ps
   Setup at global route              -33.5 ps     -63.4 ps     -39.7 ps
   Setup after the ECO, extracted     +13.3 ps     +18.9 ps     +12.4 ps
   Hold after the ECO, FF             +6.6 ps      +8.9 ps      +8.7 ps
   Hold at macro inputs, FF           +26.6 ps     +32.2 ps     +28.7 ps
   Global-route overflow              3 edges      5 edges      4 edges
   Detailed-route violations          0            0            0
   Placed cells                       73,779       73,378       73,160
   Cell area                          \-           10,870.2 um2 10,850.5 um2
   SLVT cells                         459 (0.62%)  417 (0.57%)  417 (0.57%)
   M6 use at global route             \-           36.10%       36.08%
   Slot check                         FAIL (pins)  PASS         PASS
   Drop VDD, VSS (sign-off)           1.98%, 2.73% 2.31%, 5.05% 1.86%, 1.93%
   ================================== ============ ============ ============

The global router's repair took the third layout from -39.7 ps to +5.1 ps
before detailed routing. The 1.0 GHz layout uses 33.63% of M6 at global
route, against 36.08% with the grade's denser straps.

4. Sign-off
===========

The first layout's sign-off failed only the record check, since
``runs/signoff.csv`` had no row for the grade. The third layout was signed
off with ``--record`` and ended in SIGNOFF PASS with 28 checks passed. Its
worst slack in each mode and corner is given below, in ps, from sign-off's
timing tables.

.. code-block:: text

   SIGNOFF PASS mangerton_fec_1g25: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. table:: Sign-off slack of the grade's third layout (r09)

   ============== ========== ========== ========== ========== ========== ==========
   Mode           Setup SS   Setup TT   Setup FF   Hold SS    Hold TT    Hold FF
   ============== ========== ========== ========== ========== ========== ==========
   ``high_rate``  +29.4      +128.5     +171.8     +27.8      +15.9      +8.1
   ``low_rate``   +31.2      +128.5     +171.8     +27.8      +15.9      +8.1
   ``scan_shift`` +49.1      +153.0     +207.8     +13.0      +11.7      +4.5
   ============== ========== ========== ========== ========== ========== ==========

The worst setup path is a deskew write, from link 3's writer
``word_index[3]`` into ``wdata_in[60]`` of its second bank, at +29.4 ps. The
worst hold is a PHY input, ``phy_rx_data[155]`` into link 3's marker lock, in
``scan_shift`` at FF (+4.5 ps). The macro inputs keep +26.6 ps of hold at FF
in every mode, over the 20 ps asked, at ``wdata_in[55]`` of link 0's first
deskew bank. The flow's own figures are +12.4 ps of setup after the ECO and
+12.1 ps in its timing reports, on ``bundle_out_data[204]`` against its
440 ps budget, and +6.0 ps of hold in ``scan_shift`` at FF. Sign-off gives
that output +31.2 ps. The worse of the two figures stands for the grade's
margin: +12.1 ps of setup and +4.5 ps of hold.

The static drop is 13.0 mV on VDD (1.86%) and 13.5 mV on VSS (1.93%), both
worst at the clock buffer ``clkbuf_4_1__f_net2854`` at (30.73, 37.53) um,
west of link 0's delay-line macros and above the keep-out. The workload draws
192.07 mW at TT in ``high_rate``. The bench gives 243.27 Gb/s of payload,
a resume of 393 cycles after a rate switch, and a shortest link-clock phase
of 400 ps on the RTL.

The own checks, run at the grade's clocks on the third layout, all passed.

.. table:: Own checks of the grade's third layout (r09)

   ================================= ============================ ===============
   Check                             Figure                       Limit
   ================================= ============================ ===============
   Scan chains                       16 shifted: 656 to 657 flops 16 chains
                                     (core), 771 to 772 (link)
   Four-state                        2 runs, no unknown           no unknown
   Clock skew, link and core, SS     31.2 and 28.1 ps             64 ps
   Clock skew, link and core, FF     19.2 and 14.2 ps             64 ps
   Insertion, link, SS and FF        276.2 and 179.5 ps           420 ps
   Insertion, core, SS and FF        164.4 and 101.9 ps           350 ps
   SLVT share                        0.57% of 73,160 cells        35%
   Decode latency                    181 cycles                   224 cycles
   Shortest link-clock phase         379.0 ps                     360 ps
   ================================= ============================ ===============

The equivalence job proved the routed netlist equal to the RTL, the
assertion self-test passed, every hand-off view was written and read back,
and the slot check passed. The flow's timing reports give the reset-gated
ports, at SS in ``high_rate``, +42.6 ps on ``cfg_req_ready`` against its
400 ps budget and +45.9 ps on ``link_mask[1]``, the worst of the four,
against 440 ps. The DRC deck found 39,047 markers in 15 rules that stock
blocks also break, against 29,006 in 12 for 1.0. Most of the rise lies in
the vias between M5, M6 and M7 (V6.M7.AUX.2 17,478 against 8,871 and
V5.M6.AUX.2 3,762 against 2,669), where the grade's M6 straps are twice as
many. The three rules that 1.0 does not break are GATE.S.1 (11 markers),
V1.S.4 (2) and LIG.SDT.S.8 (1). None of them is judged.

5. The macro clock offset (G5)
==============================

``whatif-writes`` timed the worst write path of the 1.0 layout at the
grade's clocks, one corner a session. It runs from ``word_index[0]`` of link
1's writer through the packing multiplexers and five delay cells into
``wdata_in[58]`` of bank 0. The hold path is the ``residue[58]`` register
through one inverter and the same AO221 gate into the same delay cells.

.. table:: Delays on the worst write path of the 1.0 layout (r09)

   ===================================== ========== ========== =======
   Cells                                 SS, late   FF, early  Ratio
   ===================================== ========== ========== =======
   Five delay cells ahead of the pin     236.3 ps   105.6 ps   2.24
   Macro clock buffer (BUFx6f, 25 fF)    36.1 ps    21.4 ps    1.69
   ===================================== ========== ========== =======

An offset that moves the macro clock d earlier at FF lets d of delay cells
go at FF, which is 2.24 d at SS, and costs 1.69 d at SS, so the write gains
0.55 d. For the plan's 40 to 60 ps at SS (24 to 36 ps at FF) that is 13 to
20 ps. The delay cells are slower at SS than the table middle suggests,
because they are loaded, so the gain is above the 5 to 7 ps of the kit's
table middle, but well short of the 30 to 50 ps that the plan expected. The
same path keeps +98.5 ps of hold at FF in every mode, since one chain of
delay cells serves both banks' pins. No offset was tried in the layout,
because the grade's own netlist closed the writes.

6. Not judged
=============

The DRC deck ran on 50 of the die's 247 windows. The kit has no LVS deck and
no antenna rules. The macros have no layout and typical-only views, so every
figure that touches them is an estimate. Power was measured at TT in
``high_rate`` only. The placement of link 1 spreads into the core column and
that of link 2 into band 1, with no fence, as at 1.0 GHz.
