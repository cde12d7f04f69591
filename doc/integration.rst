.. ----------------------------------------------------------------------------
.. integration.rst
.. Integration notes for the chip team
.. ----------------------------------------------------------------------------

===============================
Mangerton-FEC integration notes
===============================

1. The block
============

Mangerton-FEC decodes and deskews one four-link fabric bundle. The PHY
delivers five 10-bit symbols per link on every cycle of the forwarded word
clock. Each link finds its markers, corrects up to seven symbols of each
RS(520, 506) codeword and writes its payload into a two-clock deskew buffer.
One reader on the core clock joins the four lanes into a 256-bit valid/ready
word, and link health drives a 4-bit link mask to the transmit sprayer. The
block is built flat in ASAP7 for 1.0 GHz at SS (0.63 V, 100 C), with 16
register-file macros (``fakeregfile_128x64``), and three modes (``high_rate``,
``low_rate`` and ``scan_shift``) share one layout. The decode latency is fixed
at 181 link cycles in r65 (own latency check), and the bench carried
194.62 Gb/s of payload at high rate in r65.

Every figure in these notes names the layout run it was measured on. The
block's release run is r65, the sign-off run of release 1.6, which laid the
block out in its released slot and ended in SIGNOFF PASS. The outline of the
r65 layout is given below.

.. table:: Outline

   ================================ ======================================== =====
   Item                             Value                                    Run
   ================================ ======================================== =====
   Die                              123.876 x 185.760 um                     r65
   Die area                         23,011.2 um2                             r65
   Aspect, height over width        1.4996                                   r65
   Core                             121.716 x 183.600 um, 1.08 um margin     r65
   Keep-out                         30 x 30 um at the southwest corner       r65
   Macros                           16, 4,494.3 um2 in all                   r65
   Standard cells                   71,653, 10,675.8 um2                     r65
   Signal routing                   M2 to M7                                 r65
   Layers free over the block       M8, M9 and Pad, except the keep-out      r65
   ================================ ======================================== =====

The block keeps its released outline and takes every pin from its released
slot (``flow/slot.txt``). The sign-off limits hold the die area to at most
23,012 um2 (specification, section 9). The standard cells are
counted without fill, decap and tap cells. The origin is the southwest corner
of the die, and positions in these notes are in um from it.

2. Pin map by edge
==================

Every signal pin is 0.024 um wide along its edge and 0.084 um deep. Pins on
the west and east edges are on M4 and are placed by y, and pins on the south
and north edges are on M5 and are placed by x. A position is the pin's
centre, and a range gives the first and last pin of a group. Bits within a
group do not follow bit order, so the abstract gives each bit's place. The
hand-off abstract carries the same pins as the r65 layout.

The west edge carries the PHY interface and the link reset.

.. table:: West edge, M4

   ========================== ===== ==================== =====
   Port                       Dir   y (um)               Run
   ========================== ===== ==================== =====
   ``rst_link_n``             in    31.020               r65
   ``phy_word_clk``           out   31.980               r65
   ``phy_rx_data[49:0]``      in    34.092 to 38.796     r65
   ``phy_rx_valid[0]``        in    39.468               r65
   ``phy_rx_data[99:50]``     in    73.644 to 79.500     r65
   ``phy_rx_valid[1]``        in    79.404               r65
   ``phy_rx_data[149:100]``   in    97.356 to 105.900    r65
   ``phy_rx_valid[2]``        in    100.428              r65
   ``phy_rx_data[199:150]``   in    143.628 to 151.692   r65
   ``phy_rx_valid[3]``        in    144.396              r65
   ========================== ===== ==================== =====

The south edge carries the two fabric clocks, just east of the keep-out.

.. table:: South edge, M5

   ========================== ===== ==================== =====
   Port                       Dir   x (um)               Run
   ========================== ===== ==================== =====
   ``clk_fab_hi``             in    31.020               r65
   ``clk_fab_lo``             in    31.980               r65
   ========================== ===== ==================== =====

The east edge carries the bundle output, the configuration streams and the
core clock and reset.

.. table:: East edge, M4

   ================================== ===== ==================== =====
   Port                               Dir   y (um)               Run
   ================================== ===== ==================== =====
   ``cfg_req_data[16]``               in    0.780                r65
   ``bundle_out_data[63:0]``          out   22.764 to 50.220     r65
   ``bundle_out_data[127:64]``        out   52.716 to 61.644     r65
   ``bundle_out_lanes[3:0]``          out   65.484 to 66.540     r65
   ``bundle_out_marker``              out   66.156               r65
   ``bundle_out_ready``               in    66.828               r65
   ``bundle_out_valid``               out   67.404               r65
   ``cfg_rsp_data[63:0]``             out   86.028 to 133.452    r65
   ``cfg_req_data[15:0]``,            in    87.468 to 130.188    r65
   ``[55:32]`` and ``[63:62]``
   ``bundle_out_data[191:128]``       out   110.988 to 126.156   r65
   ``cfg_rsp_valid``                  out   119.820              r65
   ``cfg_rsp_ready``                  in    119.916              r65
   ``cfg_req_valid``                  in    120.012              r65
   ``cfg_req_ready``                  out   120.300              r65
   ``rst_core_n``                     in    126.828              r65
   ``clk_core``                       in    140.652              r65
   ``bundle_out_data[255:192]``       out   140.748 to 148.620   r65
   ``cfg_req_data[31:17]`` and        in    182.124 to 184.908   r65
   ``[61:56]``
   ================================== ===== ==================== =====

The block reads none of ``cfg_req_data[31:16]`` and ``cfg_req_data[61:56]``,
which the interface ignores, so these 22 pins stand apart from the rest of
the request.

The north edge carries the link mask, the rate select and the scan ports.

.. table:: North edge, M5

   ================================== ===== ==================== =====
   Port                               Dir   x (um)               Run
   ================================== ===== ==================== =====
   ``scan_in[9:5]``                   in    0.780 to 1.164       r65
   ``scan_en``                        in    31.788               r65
   ``rate_sel``                       in    32.748               r65
   ``scan_out[15:0]``                 out   46.092 to 48.300     r65
   ``scan_clk``                       in    46.668               r65
   ``scan_mode``                      in    49.068               r65
   ``link_mask[3:0]``                 out   119.244 to 120.780   r65
   ``scan_in[4:0]`` and               in    121.068 to 123.084   r65
   ``scan_in[15:10]``
   ================================== ===== ==================== =====

The supply pins are the block's M7 straps, which run south to north. Each
strap is 0.544 um wide. VDD and VSS straps alternate, and each VDD strap
stands 1.088 um east of a VSS strap. Straps west of x = 30.1 um start above
the keep-out.

.. table:: Supply pins on M7

   ====== ======= ============================== ================================ =====
   Rail   Straps  x of strap centres (um)        y extent (um)                    Run
   ====== ======= ============================== ================================ =====
   VDD    22      4.168 to 117.568, pitch 5.4    1.071 to 184.689, from 30.072    r65
                                                 for x up to 25.768
   VSS    23      3.080 to 121.880, pitch 5.4    1.071 to 184.689, from 30.072    r65
                                                 for x up to 30.080
   ====== ======= ============================== ================================ =====

The port environment of the constraints is a BUFx4 driver on every input and
a 5 fF load on every output, as the interface specification states in
section 1.

3. Clocks
=========

Four clocks enter the block, and the link clock leaves it again as
``phy_word_clk``. Their pins are listed below.

.. table:: Clocks

   ================ ============ ============ ========== =========== ==================================== =====
   Clock            Pin          Entry (um)   Period     Frequency   Use                                  Run
   ================ ============ ============ ========== =========== ==================================== =====
   ``clk_core``     east, M4     y = 140.652  1.000 ns   1.0 GHz     Core tree, macro read ports          r65
   ``clk_fab_hi``   south, M5    x = 31.020   1.000 ns   1.0 GHz     Link tree at high rate               r65
   ``clk_fab_lo``   south, M5    x = 31.980   2.000 ns   500 MHz     Link tree at low rate                r65
   ``scan_clk``     north, M5    x = 46.668   10.000 ns  100 MHz     Both trees in ``scan_shift``         r65
   ``phy_word_clk`` west, M4     y = 31.980   link       link        Output, generated from the mode's    r65
                                                                     link clock, divide by 1
   ================ ============ ============ ========== =========== ==================================== =====

The four input clocks are primary clocks on their ports. Setup uncertainty is
30 ps on ``clk_core`` and ``clk_fab_hi``, 60 ps on ``clk_fab_lo`` and 300 ps
on ``scan_clk``, and hold uncertainty is 8 ps on every clock. Cell and wire
delays carry 5% derates, and the macros 10%, because their timing view is
typical only.

The link tree is measured from the clock pin through the clock gates and
multiplexers to every flop and macro clock pin, and the core tree from
``clk_core`` to its flops and macro read clocks. The figures below come from
the own clock-tree check on the r65 layout with its extracted wires and
without derates.

.. table:: Clock tree insertion and skew

   ======== ================ =========== ======= ============ ======== ===========
   Domain   Clock            Mode        Corner  Insertion    Skew     Run
   ======== ================ =========== ======= ============ ======== ===========
   link     ``clk_fab_hi``   high_rate   SS      280.4 ps     32.5 ps  r65
   link     ``clk_fab_hi``   high_rate   FF      185.6 ps     24.0 ps  r65
   link     ``clk_fab_lo``   low_rate    SS      278.7 ps     32.8 ps  r65
   link     ``clk_fab_lo``   low_rate    FF      184.6 ps     24.2 ps  r65
   core     ``clk_core``     both        SS      167.8 ps     25.1 ps  r65
   core     ``clk_core``     both        FF      103.9 ps     16.2 ps  r65
   ======== ================ =========== ======= ============ ======== ===========

The limits at SS are 420 ps insertion for the link tree, 350 ps for the core
tree and 80 ps skew for each. The link tree of r65 reaches 10,066 flops and
24 macro clock pins through 350 clock cells, six levels deep, and the core
tree reaches 1,971 flops and 8 macro clock pins through 72 cells, three
levels deep. The own check does not measure ``scan_shift``. For that mode the
r65 sign-off run gives a mean ``scan_clk`` arrival of 306.0 ps at SS.

A 30 x 30 um keep-out at the southwest corner holds the chip's PLL loop
filter. In the r65 layout and its abstract it is blocked for placement and
on every layer from M1 to Pad. The fabric clocks enter on the south edge just
east of it, and the link reset and ``phy_word_clk`` on the west edge just
north of it. The two clock gates, their select synchronizers, the OR and the
scan multiplexer of the link clock are fixed at x = 31.1 to 35.4 um,
y = 2.2 to 2.4 um in r65, beside the fabric clock pins.

The link clock multiplexer is glitch-free. Each fabric clock passes its own
clock gate, whose enable is synchronized on that clock, the gated clocks are
ORed, and the scan multiplexer then selects ``scan_clk`` when ``scan_mode``
is 1. Its output is the root of the link tree. In r65 the delay from the
``clk_fab_hi`` pin to that root is 78.4 ps at SS and 47.9 ps at FF
(pulse-width check). A trunk of two large buffers (BUFx16f), placed at
(35.6, 1.9) and (54.6, 96.4) in r65, carries the root to the middle of the
link bands, where the balanced tree starts. The core tree starts at its scan
multiplexer, placed at (117.9, 140.4) beside the ``clk_core`` pin.

The core ports are budgeted on ``clk_core`` from the mean arrival of the clock
at the block's registers, which is 151.4 ps after the ``clk_core`` pin at SS
in r65. A budget is the delay allowed outside the block, and every minimum
is 0 ps. The budgets are given below.

.. table:: Core port budgets

   ======================== ======== ==========
   Ports                    Dir      Budget
   ======================== ======== ==========
   ``bundle_out_*``         in, out  550 ps
   ``cfg_*``                in, out  500 ps
   ``link_mask[3:0]``       out      550 ps
   ======================== ======== ==========

In the r65 sign-off run the worst output setup slack is +110.6 ps at SS in
``high_rate``, from the core reset synchronizer to ``cfg_req_ready``, and the
worst output hold slack is +79.5 ps at FF, on ``link_mask[1]``. The worst
hold slack in ``high_rate`` at FF is +7.4 ps, on ``cfg_req_data[3]``.

``rate_sel``, ``rst_link_n`` and ``rst_core_n`` have no port budget. Each is
bounded by a 1.0 ns maximum delay from its pin to its first register.

The worst slack of the whole block in each mode and corner, from the r65
sign-off run, is as follows.

.. table:: Worst slack by mode and corner

   ============== ======== ============ ============ =====
   Mode           Corner   Setup        Hold         Run
   ============== ======== ============ ============ =====
   ``high_rate``  SS       +110.6 ps    +27.3 ps     r65
   ``high_rate``  TT       +210.9 ps    +14.4 ps     r65
   ``high_rate``  FF       +259.4 ps    +7.4 ps      r65
   ``low_rate``   SS       +110.6 ps    +27.3 ps     r65
   ``low_rate``   TT       +210.9 ps    +14.4 ps     r65
   ``low_rate``   FF       +259.4 ps    +7.4 ps      r65
   ``scan_shift`` SS       +58.4 ps     +8.7 ps      r65
   ``scan_shift`` TT       +163.4 ps    +10.3 ps     r65
   ``scan_shift`` FF       +217.2 ps    +8.3 ps      r65
   ============== ======== ============ ============ =====

Paths that touch the macros rest on their typical-only views, so their slack
is an estimate.

Every macro input must keep 20 ps of hold slack beyond sign-off in every mode
at both corners (specification, section 8). Hold at the macro inputs is an
estimate, because the macros' hold comes from their typical-only view.

4. The forwarded phy_word_clk
=============================

``phy_word_clk`` is a leaf of the link tree, driven out on the west edge at
y = 31.980 um. It carries ``clk_fab_hi`` at high rate, ``clk_fab_lo`` at low
rate and ``scan_clk`` in ``scan_shift``. In r65 its rising edge follows the
``clk_fab_hi`` pin by 310.5 ps at SS (78.4 ps to the tree root and 232.1 ps
on to the pin) and by 196.1 ps at FF (pulse-width check).

The PHY launches one word on ``phy_rx_data`` and ``phy_rx_valid`` per rising
edge of ``phy_word_clk``, and the block captures it on the next rising edge of
the link clock. The input budget counts from the ``phy_word_clk`` pin, not from
the mean register arrival. A word must reach the block's pins no later than
40% of the link period after the rising edge at the ``phy_word_clk`` pin, and
must not change before that edge. ``phy_rx_valid[k]`` is a level, not a word
strobe. The budgets on these inputs are given below.

.. table:: PHY receive timing

   ============================================ ============ ============
   Item                                         high_rate    low_rate
   ============================================ ============ ============
   Link period                                  1.000 ns     2.000 ns
   Latest arrival after ``phy_word_clk`` rise   400 ps       800 ps
   Earliest change after ``phy_word_clk`` rise  0 ps         0 ps
   Setup uncertainty of ``phy_word_clk``        30 ps        60 ps
   Hold uncertainty of ``phy_word_clk``         8 ps         8 ps
   ============================================ ============ ============

In ``scan_shift`` the PHY inputs count from the mean arrival of ``scan_clk``
and take 40% of its period, or 4,000 ps.

The clock pauses at a rate switch and keeps running through a link reset.
Section 5 gives the switch and section 6 the resets.

5. Rate switching
=================

``rate_sel`` selects high rate when 1 and low rate when 0. It is asynchronous
and is bounded by a 1.0 ns maximum delay from its pin to the select
synchronizers. Both fabric clocks must run while a switch is made, because
each gate's enable is synchronized on its own clock. A switch proceeds as
follows:

1. ``rate_sel`` changes at any instant.
2. The running clock closes in its low phase, so ``phy_word_clk`` stays low.
3. The other clock opens two to three of its own cycles after the running
   clock's last rising edge at ``phy_word_clk``. No link-clock phase is
   shorter than 450 ps.
4. The PHY word stream pauses with the clock, so no word is lost or
   repeated. Every link keeps its lock, its decoder state and its buffer.
5. ``rate_sel`` must then stay stable for at least 20 cycles of
   ``clk_fab_lo`` (40 ns) before it changes again.

The bench switches the rate 20 times at arbitrary instants with lanes skewed
by 0 to 200 link cycles. The resume time is counted in cycles of the new link
clock, from its first edge until every lane of the bundle carries words sent
after the switch. The pulse-width check simulates the cells of the link clock
root and of ``phy_word_clk`` in the final netlist with layout delays over 20
switches. Their figures are given below.

.. table:: Rate switch figures

   ============================================= =============== ==================== =====
   Figure                                        Limit           Measured             Run
   ============================================= =============== ==================== =====
   Resume after a switch, RTL bench              416 link cycles 393                  r65
   Shortest link-clock phase, RTL bench          450 ps          500 ps               r65
   Shortest ``phy_word_clk`` phase, layout, SS   450 ps          480.6 ps (low)       r65
   Shortest ``phy_word_clk`` phase, layout, FF   450 ps          488.8 ps (low)       r65
   Shortest phase at the link tree root, SS      450 ps          487.2 ps (low)       r65
   ============================================= =============== ==================== =====

The ``rate_switch`` run also passed on the synthesized and the final netlist
in the r65 sign-off run. The layout simulation and the bench are run by these
commands:

.. code-block:: text

   make pulse-width
   signoff run signoff/mangerton_fec.toml --only bench

The first writes its report to ``build/checks/pulse_width/``. The second runs
the nine bench tests, of which ``+test=rate_switch`` is the switch.

6. Resets
=========

Each domain has its own active-low reset, and either can be asserted alone at
any time. What each does at the ports is given below, after the interface
specification, section 3.

.. table:: Resets at the ports

   ============== ========================================== ===============================================
   Reset          While asserted                             After release
   ============== ========================================== ===============================================
   ``rst_link_n`` Every link leaves lock and ignores PHY     Links search for markers, relock after two
                  words. Buffers are not written.            markers and rejoin the bundle at a later frame
                  ``link_mask`` is ``4'b1111``, and health   start. The reset itself counts no health
                  events are ignored. ``phy_word_clk``       event
                  keeps running
   ``rst_core_n`` ``cfg_req_ready``, ``cfg_rsp_valid`` and   Registers hold their reset values. Lanes join
                  ``bundle_out_valid`` are low, and          the bundle again at the next frame start
                  ``link_mask`` is ``4'b1111``
   ============== ========================================== ===============================================

``rst_link_n`` is asserted asynchronously and released through a two-flop
synchronizer on the link clock. It must be held low for at least two
link-clock cycles. ``rst_core_n`` passes a two-flop synchronizer on
``clk_core`` for assertion and release. The core reset asserts on the second
rising edge of ``clk_core`` at which ``rst_core_n`` is sampled low, so the pin
must be low over at least two rising edges. The three gated outputs fall just
after that edge. A transfer that completes on that edge or before it is
discarded with the core's state, so a request accepted there gets no
response. The core reset is released on the second rising edge of
``clk_core`` at which ``rst_core_n`` is sampled high, and a request or a
bundle word can transfer on the next edge.

The select synchronizers of the link clock multiplexer have no reset. At
power-up the sequence is as follows:

1. ``rst_link_n`` and ``rst_core_n`` are held low, with ``scan_mode`` and
   ``scan_en`` at 0 and ``rate_sel`` at the wanted rate.
2. ``clk_fab_hi``, ``clk_fab_lo`` and ``clk_core`` run. The select
   synchronizers settle within three cycles of each fabric clock.
3. Both resets are released once the select synchronizers have settled and
   ``rst_core_n`` has been sampled low on at least two rising edges of
   ``clk_core``.

In ``scan_shift`` both synchronized resets are held inactive. The four-state
check of r65 found no unknown value on the control outputs after power-up and
after each reset alone, in the RTL and in the final netlist. The shortest
``phy_word_clk`` phase seen by the bench during link resets is 500 ps in
r65.

7. Scan
=======

``scan_mode`` is static and is 1 for shift and capture. It makes ``scan_clk``
clock both the link and the core domain and holds both synchronized resets
inactive. ``scan_en`` is 1 to shift and 0 to capture, and it also drives the
test enables of the clock gates. Shift runs on ``scan_clk`` at 100 MHz.
Chain k runs from ``scan_in[k]`` to ``scan_out[k]``.

The scan ports are timed in ``scan_shift`` from the mean arrival of
``scan_clk``, as follows.

.. table:: Scan ports

   ======================== ===== ========================================== ========
   Port                     Dir   Use                                        Budget
   ======================== ===== ========================================== ========
   ``scan_mode``            in    1 in shift and capture, static             \-
   ``scan_clk``             in    Scan clock, 100 MHz                        \-
   ``scan_en``              in    1 to shift, 0 to capture                   500 ps
   ``scan_in[15:0]``        in    Chain inputs                               500 ps
   ``scan_out[15:0]``       out   Chain outputs                              500 ps
   ======================== ===== ========================================== ========

In ``scan_shift`` the core ports keep their budgets on ``scan_clk``, and the
configuration stream, the bundle output and ``link_mask`` transfer on its
rising edges. In the functional modes the scan inputs and outputs are bounded
as asynchronous pins with a 1.0 ns maximum delay.

The 16 chains are split between the domains in proportion to their flops, and
no chain crosses a domain. Every scan flop has only an inverted output, so a
chain of odd length delivers its input inverted. The chains of r65 are
listed below, with their length from the placement chain report and the
polarity that the scan-shift check found in the final netlist.

.. table:: Scan chains

   ========== ======== ============== ============== =====
   Chains     Domain   Flops each     ``scan_out``   Run
   ========== ======== ============== ============== =====
   0, 1       core     656            true           r65
   2          core     657            inverted       r65
   3 to 13    link     774            true           r65
   14, 15     link     775            inverted       r65
   ========== ======== ============== ============== =====

The scan-shift check of r65 shifted a pattern through all 16 chains of the
final netlist in 1,047 cycles with ``scan_mode`` and ``scan_en`` at 1, and
every chain passed. In the r65 sign-off run the worst setup slack of
``scan_shift`` is +58.4 ps at SS, on ``scan_en`` into the fabric clock gates'
test enables under a 1.0 ns bound. This is the tightest setup path of the
block.

7.1 Changing scan_mode
----------------------

Each scan multiplexer is one AND-OR cell. ``scan_mode`` enables the
``scan_clk`` input directly and the functional input through an inverter, so
a change reaches the two enables at different times. Between the two arrivals
both inputs are enabled, or neither is. A clock input that is high at the
multiplexer during that interval makes the output move when ``scan_mode``
arrives rather than on a clock edge. The result is a shortened pulse or an
extra edge, and a falling ``scan_mode`` with both inputs high gives a short
low pulse followed by an extra rising edge. The link multiplexer passes such a
pulse to every link flop, the link reset synchronizer, the 24 macro clock
pins of the link tree and ``phy_word_clk``. The core multiplexer passes it to
every core flop, the core reset synchronizer and the eight macro read clocks.

The rule below was derived on release 1.0's layout (r06). At SS, with its
extracted wires, the enables were reached at the times below after the
``scan_mode`` pin. ``scan_clk`` itself reaches the
core multiplexer up to 200 ps after its pin, behind the two delay cells that
balance it with the link tree.

.. table:: scan_mode at the scan multiplexers

   ============= ===================== ===================== =====
   Multiplexer   ``scan_clk`` enable   Functional enable     Run
   ============= ===================== ===================== =====
   Link          136.6 to 143.0 ps     145.6 to 158.7 ps     r06
   Core          114.4 to 125.8 ps     179.0 to 190.9 ps     r06
   ============= ===================== ===================== =====

Each synchronized reset is its synchronizer's output gated by the inverted
``scan_mode``, and the synchronizer is clocked through the same multiplexer.
An extra edge moves a synchronizer only while its input differs from its
output, that is within two cycles after its reset pin changed. A synchronizer
caught in that state can give its domain a reset of up to a cycle when
``scan_mode`` falls.

``scan_mode`` may therefore fall in one of two ways only:

1. With the clocks stopped low. ``clk_core``, ``clk_fab_hi``, ``clk_fab_lo``
   and ``scan_clk`` are held low at their pins from at least 250 ps before
   the change until at least 250 ps after it, and each reset pin has been
   steady for at least two cycles of its synchronizer's clock before the
   clocks stopped. No edge is added, and every flop keeps its value. With
   both reset pins high neither domain is reset, and a domain whose pin is
   low enters reset when ``scan_mode`` falls. Clocks stopped high are not
   allowed, because two high inputs give the extra edge.
2. With the clocks running. ``rst_link_n`` and ``rst_core_n`` are both held
   low from at least two cycles of each domain's clock before the change,
   and for the minimum of section 6 on the functional clocks after it. The
   pulses can corrupt any flop and any macro word, the reset clears every
   flop, and no buffer word is read before it has been written again.
   ``phy_word_clk`` carries the same pulses to the PHY, which must ignore
   them.

A rise of ``scan_mode`` is safe in the first way. With the clocks running it
needs no reset, because it loses only the functional state, which the shift
that follows replaces in every chain flop. ``phy_word_clk`` then carries the
pulses to the PHY as well.

A simulation of the cells of both multiplexers and their fan-in, with the
cell and wire delays of the r06 layout, gave the results below at the core
tree root. Times of the change are at the pins.

.. table:: Core tree root at a scan_mode change

   ========================================== ====== ================================= =====
   Change                                     Corner Core tree root                    Run
   ========================================== ====== ================================= =====
   Falling, all four clocks high              SS     69 ps low, then 119 ps high       r06
   Falling, all four clocks high              FF     33 ps low, then 209 ps high       r06
   Rising, 120 ps after a ``scan_clk`` fall   SS     70 ps high pulse                  r06
   Rising, 100 ps after a ``scan_clk`` fall   SS     no pulse                          r06
   Falling, 100 ps after a ``scan_clk`` fall  SS     no extra edge, 92 ps low phase    r06
                                                     before the first ``clk_core``
                                                     pulse
   ========================================== ====== ================================= =====

In the last three cases ``clk_fab_hi``, ``clk_fab_lo`` and ``clk_core`` are
low at their pins as well, and ``clk_core`` rises 137 ps after a change at
100 ps and 117 ps after one at 120 ps. Clocks that are low only at the
instant of the change are therefore not enough. The link tree root showed no
extra edge in these cases.

The bench's workload run makes both changes with every clock running and both
reset pins high, 100 ps after a falling edge of ``scan_clk``, the instant of
the last two rows. Its clocks keep fixed phases, so the fabric and core clocks
are low then as well. In ``scan_shift`` it pulses ``rst_link_n`` and then
``rst_core_n``, and it releases ``rst_core_n`` four ``scan_clk`` edges before
``scan_mode`` falls. It checks that both trees and ``phy_word_clk`` follow
``scan_clk``, that both resets are held off, and that afterwards every link
keeps its lock and frames and the registers keep their values. The run passed
in r65. The bench has no cell delays, so each multiplexer switches at once and
no extra edge can appear. With its falling change moved to an instant at which
all four clocks are high, the same run passes and shows no pulse at all. The
bench therefore shows the block's behaviour in and out of ``scan_shift``, but
not the safety of the change, which rests on the rule above.

8. Power
========

The block has one supply domain with two rails, VDD and VSS. Both rails are
pinned on the M7 straps listed in section 2, 22 for VDD and 23 for VSS at a
pitch of 5.4 um.

The static-drop figure assumes that the chip's M8 straps run east to west
across the block every 36 um, at y = 18, 54, 90, 126 and 162 um, and land on
every M7 supply strap they cross. Each crossing is a feed point. A crossing
within 1 um of a strap's end is left out, so the row at y = 18 um is missing
on the straps that start above the keep-out (VDD up to x = 25.768 um and VSS
up to x = 30.080 um). The feed points are written into the sign-off
configuration by ``make power-sources``, which runs
``scripts/power_sources.py`` on the routed DEF. A chip grid with other strap
heights, or fewer crossings, is not covered by the figures below.

.. table:: Feed points

   ====== ================== ================================== ======== =====
   Rail   M7 straps (x um)   M8 rows (y um)                     Points   Run
   ====== ================== ================================== ======== =====
   VDD    4.168 to 117.568   18, 54, 90, 126, 162               105      r65
   VSS    3.080 to 121.880   18, 54, 90, 126, 162               109      r65
   ====== ================== ================================== ======== =====

The drop is static, with ideal supplies at the feed points, on the activity
of the bench's workload run in ``high_rate`` at TT over its traffic window
(below). Each macro is taken to
draw its Liberty power plus the 2.0 mW that the specification requires, about
7.5 mW per macro in r65. The analysis supply is 0.70 V, and the limit is 3%
per rail.

.. table:: Static drop at the chip's feeds

   ====== ========== ============ ===================================================== =====
   Rail   Worst      Share        Worst node                                            Run
   ====== ========== ============ ===================================================== =====
   VDD    16.2 mV    2.31%        ``gen_link[0].u_link.u_delay_line.u_bank1.u_macro``   r65
                                  at (46.14, 35.76)
   VSS    13.4 mV    1.92%        ``gen_link[0].u_link.u_delay_line.u_bank0.u_macro``   r65
                                  at (37.78, 35.376)
   ====== ========== ============ ===================================================== =====

The power of the workload run in ``high_rate`` at TT is given below. The run
lasts 16,092 ns. The bench marks the traffic window: it opens at 1,968.3 ns,
when every lane has joined the bundle, and closes at 12,437.2 ns, after the
last traffic check. Before it lie the resets and the marker search, and after
it a check of scan mode and of both resets. The power is averaged over the
window's 10,469 ns, so it is the power of sustained traffic at high rate
with the light error pattern of the workload run. The macros' share includes
the 2.0 mW taken for each of the 16.

.. table:: Power on the workload run

   ============================= ============ =====
   Group                         Power        Run
   ============================= ============ =====
   Macros                        120.3 mW     r65
   Sequential cells              19.3 mW      r65
   Combinational cells           7.9 mW       r65
   Clock network                 6.4 mW       r65
   Total                         153.9 mW     r65
   ============================= ============ =====

The power and the static drop are estimates, because the macros' power is
only what their typical-only Liberty view and the 2.0 mW adder state. The
activity comes from a run without cell delays, so glitch power is left out.
Power was not measured at SS or FF, nor in ``low_rate`` or ``scan_shift``.
Dynamic drop and electromigration were not judged.

9. Hand-off views
=================

``make handoff`` writes every view afresh from the final layout into
``build/handoff/``, reads each one back against the layout, and lists the
views with their SHA-256 sums in ``build/handoff/MANIFEST``. It reruns no
layout stage. The views are listed below with the modes and corners each
covers.

.. table:: Hand-off views

   ================= ============================================ ======================== =========
   View              File under ``build/handoff/``                Modes                    Corners
   ================= ============================================ ======================== =========
   GDS               ``gds/mangerton_fec.gds``                    all                      \-
   Abstract (LEF)    ``lef/mangerton_fec.lef``                    all                      \-
   Liberty           ``lib/mangerton_fec_high_rate_SS.lib`` and   ``high_rate``            SS, FF
                     ``_FF.lib``
   Liberty           ``lib/mangerton_fec_low_rate_SS.lib`` and    ``low_rate``             SS, FF
                     ``_FF.lib``
   Liberty           ``lib/mangerton_fec_scan_shift_SS.lib`` and  ``scan_shift``           SS, FF
                     ``_FF.lib``
   Netlist           ``verilog/mangerton_fec.v``                  all                      \-
   Netlist, supplies ``verilog/mangerton_fec.pg.v``               all                      \-
   SPEF              ``spef/mangerton_fec.spef``                  all                      every
   SDC               ``sdc/mangerton_fec_<mode>.sdc``             one file per mode        \-
   ================= ============================================ ======================== =========

The GDS is the final layout's stream. The kit has no layout for the
register-file macro, so the 16 macros are black boxes in it and must be
merged at the chip. The abstract is a BLOCK with 645 signal pins and the
VDD and VSS straps on M7. It closes M1 to M7 over the block but for a 1 um
band at the edge, leaves M8, M9 and Pad free except over the keep-out, and
blocks the keep-out on every layer. Both netlists leave out taps, fill and
decap cells, and the second also connects VDD and VSS to every instance. The
kit has one set of extraction rules, so one SPEF serves every corner. Each
SDC file is flat, with propagated clocks, and its port budgets are resolved
to the reference registers of the layout, so it reads no other file. Each
Liberty model is a timing model of the whole block at one mode and corner,
written without the BUFx4 outside driver, so the chip's own drivers apply.
On the combinational arcs of each input's cone, behind the input's first
cell and up to the registers, the model's early delays are the timer's own,
as the flat block's; the late delays, the first cells, the clock network and
the output cones are the model writer's, so the models follow the input
slew, the clock slew and the output load.

The read-backs of the views written from the r65 layout all passed, with the
figures below (run r79).

.. table:: Hand-off read-backs

   ================================================== ====================================== =====
   Check                                              Result                                 Run
   ================================================== ====================================== =====
   Abstract against GDS and netlists                  645 signal pins, 690 shapes match      r79
   Supply netlist                                     71,669 instances, every supply pin     r79
                                                      on its net
   SDC, worst and total slack against the sources     within 0.01 ps in every mode           r79
   Liberty against the flat block, every port         within 0.7 ps either way (limit 10 ps) r79
   Clock credit given up by the models, ``phy_rx_*``  up to 40.0 ps, pessimistic             r79
   ``scan_en`` in the ``scan_shift`` models           within 0.01 ps, 1000 ps bound kept     r79
   ================================================== ====================================== =====

The read-back fails wherever a model is more than 10 ps tighter or looser
than the flat block at a port, also where an exception starts at the port.
The one allowance is the clock's reconvergence credit on the ``phy_rx_*``
inputs, which the models give up, so they are pessimistic there.

A Liberty cell cannot hold a ``set_max_delay``. The flat constraints of
``scan_shift`` bound ``scan_en`` into the test enables of the fabric clock
gates (``u_link_clock.u_gate_hi.u_cell/SE`` and
``u_link_clock.u_gate_lo.u_cell/SE``) at 1000 ps and leave out its hold
there, because those gates feed the deselected side of the link scan mux.
The models therefore hold no check of ``scan_en`` against ``clk_fab_hi`` or
``clk_fab_lo``. The bound is carried instead by the setup arc of ``scan_en``
related to ``scan_clk``, which is the ``scan_clk`` period less its setup
uncertainty less the flat block's latest ``scan_en`` arrival that meets the
bound, at each ``scan_en`` transition of the table. The arcs of the 1.0 GHz
block (r79) and of the grade (r77) are given below at zero transitions.

.. table:: ``scan_en`` in the ``scan_shift`` models, rise / fall

   ========== ====== ======================= ======================= =======================
   Level      Corner Setup arc to scan_clk   Latest arrival, flat    Latest arrival, model
   ========== ====== ======================= ======================= =======================
   1.0 GHz    SS     8778.9 / 8774.4 ps      921.11 / 925.59 ps      921.11 / 925.59 ps
   1.0 GHz    FF     8752.6 / 8750.6 ps      947.39 / 949.42 ps      947.38 / 949.42 ps
   1.25 GHz   SS     8807.8 / 8803.3 ps      892.18 / 896.75 ps      892.17 / 896.75 ps
   1.25 GHz   FF     8771.1 / 8768.2 ps      928.95 / 931.81 ps      928.95 / 931.81 ps
   ========== ====== ======================= ======================= =======================

The arc holds the bound for the ``scan_clk`` of the flat constraints, a
10 ns period with 300 ps of setup uncertainty. A chip that times
``scan_clk`` with less setup uncertainty gets the bound later by the
difference. Like every arc of the models, it counts from the block's
``scan_clk`` pin. Arcs through the macros rest on their typical-only views
and are estimates. No Liberty model covers TT.

10. Known limits and open items
===============================

The r65 sign-off run passed 28 checks, and six checks did not apply
(frozen, antenna, rebuilt, levels, faults and record). The items below stay open.

- The kit has no layout for the register-file macro, so the 16 macros are
  black boxes in the GDS. Their timing and power view is typical only, with a
  flat 50 ps hold that serves SS and FF, so every figure that touches a macro
  is an estimate.
- The bench caught 29 of 30 mutants, and 18 of 20 in control logic, within
  the bars of 85% and 70%. Two survivors lie in the saturation of the 32-bit
  totals, which no run at the ports reaches. Saturation is checked in the
  configuration unit bench from preset totals instead. The third survivor
  changes the reset value of ``word_last`` in marker lock. It is an
  equivalent mutant, because no port sequence shows that value, as argued in
  the bench.
- The placement keeps the logic of each link near its own macros, but not
  inside its planned band. The logic of link 2 spreads over the middle of
  bands 2 and 3. No fence holds a link to its band, and every limit is met.
- The power in section 8 is the power of the workload run's traffic at TT
  in ``high_rate``, without glitches. The worst case of traffic, with every
  codeword at seven errors, was not simulated for power.
- The Liberty models give up clock credit on ``phy_rx_*``, and their
  ``scan_en`` arc in ``scan_shift`` holds the 1000 ps bound only for a
  10 ns ``scan_clk`` with 300 ps of setup uncertainty (section 9).
- The tightest setup path of the block is ``scan_en`` into the fabric clock
  gates' test enables in ``scan_shift`` (section 7).
- Fault coverage of the scan chains has not been measured.
- A change of ``scan_mode`` can add clock edges in both trees unless it
  follows section 7.1. The bench makes the change without cell delays at
  one fixed instant, and the clock roots alone were simulated with layout
  delays.
- The DRC deck ran on 50 of the die's 247 windows, and 29,576 markers in 14
  rules that stock blocks also break were not judged.
- The kit has no LVS deck. The GDS's metal and vias were traced to the cells'
  pins, and no device was extracted. The kit has no antenna rules, so antenna
  was not judged.
- The sign-off run's own comparison of the final netlist with the RTL rests
  on 20,000 random cycles for 388 of its 38,794 compare points. The layout
  flow's equivalence job proves every point of the routed netlist against the
  RTL. Both hold ``scan_en`` at 0 and leave out the scan outputs.

11. The 1.25 GHz grade
======================

The grade ``mangerton_fec_1g25`` is the same RTL laid out again for
1.25 GHz in the same slot (specification, section 10). Its release run is
r66, which signed it off, and its timing reports are those of r66b. Its
hand-off views have the same names, cell name and form as those of section
9, and lie under ``build/1g25/handoff/``. This section gives what differs
from the sections above and what is identical. Every figure of the grade
comes from r66 unless another run is named.

11.1 What is identical
----------------------

- The outline of section 1: die, core, keep-out, macro count and routing
  layers, with the same die area of 23,011.2 um2.
- The pin map of section 2: every signal pin's name, direction, layer and
  shape. ``make check-slot`` compares the grade's abstract with the 1.0
  slot and passed in r66: die, 645 signal pins, the keep-out and the M7
  supply straps that the chip feeds.
- The feed points of section 8: the VDD and VSS straps on M7, and the chip's
  M8 straps every 36 um.
- The clock entries, the forwarded ``phy_word_clk`` (section 4), rate
  switching (section 5), the reset rules (section 6) and the scan rules,
  including when ``scan_mode`` may change (section 7.1).
- The hand-off views (section 9). Their read-backs differ at one port
  (section 11.2).

11.2 What differs
-----------------

.. table:: The grade against the 1.0 GHz block

   ==================================== =================== ===================
   Item                                 1.0 GHz (r65)       1.25 GHz (r66)
   ==================================== =================== ===================
   ``clk_core``, ``clk_fab_hi``         1.000 ns            0.800 ns
   ``clk_fab_lo``                       2.000 ns            1.600 ns
   ``scan_clk``                         10.000 ns           10.000 ns
   Setup uncertainty                    30 / 60 / 300 ps    24 / 48 / 300 ps
   PHY input budget, 40% of the period  400 ps              320 ps
   ``bundle_out_*``, ``link_mask``      550 ps              440 ps
   ``cfg_*``                            500 ps              400 ps
   Gray write pointers                  800 ps              640 ps
   Flags and held data                  1000 ps             800 ps
   Select synchronizers                 500 ps              400 ps
   Static and test pins                 1000 ps             1000 ps
   Payload at high rate (bench)         194.62 Gb/s         243.27 Gb/s
   Power, ``high_rate`` at TT           153.85 mW           192.25 mW
   Power taken for each macro           2.0 mW              2.5 mW
   Static drop, VDD                     2.31%               1.83%
   Static drop, VSS                     1.92%               1.77%
   Worst drop node                      link 0's            clock buffer at
                                        delay-line macros   (106.70, 63.99)
   Core grid M6 pitch                   5.4 um              2.7 um
   Macro grid halo                      2.0 um              1.9 um
   SLVT share                           0.61%               0.57%
   Standard cells                       71,653              73,208
   Shortest link-clock phase, layout    480.6 ps            380.1 ps
   ==================================== =================== ===================

The grade's port budgets are resolved in its flat SDC files in the same way
as in section 9, at its own periods. Its setup uncertainty is 3% of each
period, and hold keeps 8 ps on every clock. The skew limit per domain is
64 ps, and the grade's trees give 36.8 ps at worst at SS.

The reset-gated ports (``cfg_req_ready``, ``cfg_rsp_valid``,
``bundle_out_valid`` and ``link_mask``) keep the single second stage of the
core reset synchronizer, as at 1.0 GHz. At SS in ``high_rate`` the flow's
timing reports on the grade's final database (run r68b, section 13.4) give
``cfg_req_ready`` +33.9 ps against its 400 ps budget and ``link_mask``
+38.6 ps at worst against 440 ps. The reset rules of section 6 hold for the
grade.

The grade's Liberty models of ``scan_shift`` carry the 1000 ps bound from
``scan_en`` to the fabric clock gates' test enables as at 1.0 GHz (section
9), and the read-back gives ``scan_en`` within 0.01 ps of the flat block at
SS and FF. Every port of every model of the grade is within 0.8 ps of the
flat block (run r77). A check of ``scan_en`` against ``clk_fab_hi`` would
be far tighter in the grade, because 10 ns is not a
whole number of 0.8 ns periods and the nearest ``clk_fab_hi`` edge follows a
``scan_clk`` edge by 0.4 ns. The models give up up to 38.8 ps of clock
credit on ``phy_rx_*``, as at 1.0 GHz.

The grade's DRC markers, in rules that stock blocks also break, are 38,703
in 13 rules on the deck's 50 windows, against 29,576 in 14 at 1.0 GHz. None
is judged.

12. The block after ECO 1
=========================

The level ``mangerton_fec_eco1`` is the 1.0 GHz block with functional ECO 1,
made on the block's routed database of r65 (specification, section 11). Its
hand-off views have the same names, cell name and form as those of section
9, and lie under ``build/eco1/handoff/``. Every figure of this section comes
from run r69 unless another run is named.

12.1 Register change and software rule
--------------------------------------

ECO 1 adds a release hold to the link mask (interface specification,
sections 5, 7 and 8). A link that its health window has masked is released
only after ``CONTROL.release_hold`` + 1 clean windows in a row, and
``LINK_STATUS[11:8]`` shows the clean windows counted so far.

.. table:: Registers changed by ECO 1

   ======================== ====== ========= ==================================================
   Field                    Access Reset     Meaning
   ======================== ====== ========= ==================================================
   ``CONTROL[15:12]``       RW     0         ``release_hold``: clean windows in a row, beyond
                                             the first, that a masked link waits for
   ``LINK_STATUS[11:8]``    RO     0         ``clean_windows``: clean windows counted while the
                                             link is masked by health
   ======================== ====== ========= ==================================================

Release 1.0.1 ignores writes to ``CONTROL[15:12]``, so software written for
it may write ones there, which the ECO takes as a hold of up to 15 windows.
Software must write zeros to ``CONTROL[15:12]`` unless it wants the hold.
A port sequence of release 1.0.1 that writes zeros there gives the same
outputs after the ECO, since the count then never leaves 0. One that writes
ones there reads them back from ``CONTROL`` and may see a masked link
released later. The released top bench, run unchanged on the ECO's RTL and
routed netlist, fails exactly its two checks that read ``CONTROL`` back after
writing all ones or ``0x12345A5A``, and nothing else (``make eco-expected``
and ``make eco-expected-netlist``).

12.2 Scan chains
----------------

The 20 new flops are scan flops at the ends of the three core chains, which
stay balanced within one flop. A chain of odd length delivers its input
inverted, since every scan flop has only an inverted output, so chains 0 and
1 change polarity. Chip patterns must take the lengths and polarities below
from the ECO's chain report (``build/eco1/flow/eco1/scan_chains.rpt``).

.. table:: Scan chains after ECO 1

   ========== ======== ============== ============== ====================
   Chains     Domain   Flops each     ``scan_out``   1.0 GHz block
   ========== ======== ============== ============== ====================
   0, 1       core     663            inverted       656, true
   2          core     663            inverted       657, inverted
   3 to 13    link     774            true           unchanged
   14, 15     link     775            inverted       unchanged
   ========== ======== ============== ============== ====================

The scan-shift check shifted a pattern through all 16 chains of the routed
netlist in 1,047 cycles, and every chain gave the length and polarity above.

12.3 What is identical
----------------------

- The outline, pins and pin order, placement of every cell of the 1.0 GHz
  block and the clock tree's cells, places and sinks, as the sign-off's
  frozen check compares them with the block's final layout of r65. Only the
  20 new flops are added sinks of the core tree.
- The pin map of section 2. ``make check-slot`` passed on the ECO's
  abstract against the 1.0 slot.
- The feed points of section 8, the clocks and their entries (section 3),
  the forwarded ``phy_word_clk`` (section 4), rate switching (section 5),
  the port budgets, the reset rules (section 6) and the scan rules,
  including when ``scan_mode`` may change (section 7.1).
- The constraints: the ECO adds no port, clock, crossing or exception.

12.4 Figures that moved
-----------------------

The table gives the figures of the ECO's layout against the 1.0 GHz block's.

.. table:: ECO 1 against the 1.0 GHz block (sign-off figures of r69 and r65)

   ========================================== =============== ===============
   Figure                                     1.0 GHz block   ECO 1
   ========================================== =============== ===============
   Setup, ``high_rate``, SS                   +110.6 ps       +97.2 ps
   Setup, ``scan_shift``, SS                  +58.4 ps        +58.6 ps
   Hold, worst over modes and corners         +7.4 ps         +3.2 ps
                                                              (``scan_shift``, SS)
   Hold, ``high_rate``, FF                    +7.4 ps         +5.5 ps
   Power, ``high_rate`` at TT                 153.85 mW       153.90 mW
   Static drop, worst rail                    2.31%           2.31%
   Placed cells                               71,653          71,822
   Cell area                                  10,675.8 um2    10,696.7 um2
   Wire length                                391,318 um      393,653 um
   Core tree insertion and skew, SS           167.8, 25.1 ps  168.0, 25.1 ps
   Link tree insertion and skew, SS           280.4, 32.5 ps  280.4, 32.5 ps
   ========================================== =============== ===============

The worst setup of ``high_rate`` at SS is the core reset's path into
``cfg_req_ready`` at both levels. The flow's timing reports follow three
named paths of the 1.0 GHz block through the change. The path into
``cfg_req_ready`` lost 14.9 ps at SS, and the others moved by at most 4.9 ps.

.. table:: Named paths of the 1.0 GHz block, the flow's timing reports at SS

   ======================================================= ============ ============
   Path                                                    Before       After
   ======================================================= ============ ============
   ``scan_en`` into the fabric clock gates, ``scan_shift`` +66.5 ps     +66.3 ps
   Core reset into ``link_mask``, ``high_rate``            +144.3 ps    +139.4 ps
   Core reset into ``cfg_req_ready``, ``high_rate``        +97.5 ps     +82.6 ps
   ======================================================= ============ ============

The Liberty models of the ECO read back within 0.7 ps of the flat block on
every port in every mode and corner (run r81), with ``scan_en`` in
``scan_shift`` within 0.01 ps, as in section 9. The chip must write zeros to
``CONTROL[15:12]`` (section 12.1) and take the new chain lengths and
polarities (section 12.2). Everything else of sections 1 to 10 holds for
the ECO's views.

13. The grade after ECO 1
=========================

The level ``mangerton_fec_1g25_eco1`` is the grade with functional ECO 1,
made on the grade's own routed database of r66 (specification, section 12).
It gives the grade the register map of section 12.1. Its hand-off views have
the same names, cell name and form as those of section 9, and lie under
``build/1g25_eco1/handoff/``. Every figure of this section comes from run
r68 unless another run is named, and its timing reports and named paths
come from r68b.

13.1 Register change and software rule
--------------------------------------

The register change and the software rule are those of section 12.1: both
ECO levels present ``CONTROL[15:12]`` (``release_hold``) and
``LINK_STATUS[11:8]`` (``clean_windows``), and the grade of release 1.1 reads
them as zero. Software must write zeros to ``CONTROL[15:12]`` unless it wants
the hold. The released top bench, run unchanged at the grade's clocks (0.8,
0.8 and 1.6 ns) on this level's RTL and routed netlist, fails exactly its two
checks that read ``CONTROL`` back, and the released unit bench fails exactly
its readback of ``0xFFFF_F3A5`` (``make eco-expected`` and
``make eco-expected-netlist``).

13.2 Scan chains
----------------

The 20 new flops are stitched at the ends of the three core chains, as in
section 12.2, so every core chain holds 663 flops and chains 0 and 1 change
from true to inverted. Chip patterns must take the lengths and polarities below
from the ECO's chain report (``build/1g25_eco1/flow/eco1/scan_chains.rpt``).

.. table:: Scan chains of the grade after ECO 1

   ========== ======== ============== ============== ====================
   Chains     Domain   Flops each     ``scan_out``   The grade
   ========== ======== ============== ============== ====================
   0, 1       core     663            inverted       656, true
   2          core     663            inverted       657, inverted
   3 to 13    link     774            true           unchanged
   14, 15     link     775            inverted       unchanged
   ========== ======== ============== ============== ====================

The scan-shift check shifted a pattern through all 16 chains of the routed
netlist in 1,047 cycles, and every chain gave the length and polarity above.

13.3 What is identical
----------------------

- The outline, pins and pin order, the placement of every cell of the grade
  and the clock tree's cells, places and sinks, as the sign-off's frozen
  check compares them with the grade's final layout of r66. Only the 20 new
  flops are added sinks of the core tree.
- The pin map of section 2. ``make check-slot`` passed on this level's
  abstract against the 1.0 slot.
- Everything that section 11.1 gives as identical between the grade and the
  1.0 GHz block, and the grade's clocks, budgets and grid of section 11.2.
- The constraints: the ECO adds no port, clock, crossing or exception.

13.4 Figures that moved
-----------------------

The table gives the figures of this level against the grade's.

.. table:: ECO 1 on the grade against the grade (sign-off figures of r68 and r66)

   ========================================== =============== ===============
   Figure                                     The grade       After ECO 1
   ========================================== =============== ===============
   Setup, ``high_rate``, SS                   +29.6 ps        +29.8 ps
   Setup, ``scan_shift``, SS                  +36.2 ps        +36.3 ps
   Hold, ``scan_shift``, FF                   +8.3 ps         +8.3 ps
   Hold, ``high_rate``, FF (the worst)        +6.5 ps         +5.8 ps
   Power, ``high_rate`` at TT                 192.25 mW       192.31 mW
   Static drop, worst rail                    1.83%           1.83%
   Placed cells                               73,208          73,431
   Core tree insertion and skew, SS           165.1, 26.2 ps  165.2, 26.0 ps
   Link tree insertion and skew, SS           284.9, 36.4 ps  284.9, 36.4 ps
   ========================================== =============== ===============

The flow's timing reports give the grade's named paths before and after
the change (``make eco-paths``, SS, ``high_rate`` unless named).

.. table:: Named paths of the grade, the flow's timing reports at SS

   ======================================================= ============ ============
   Path                                                    Before       After
   ======================================================= ============ ============
   ``bundle_out_data[204]``                                +21.9 ps     +22.1 ps
   Core reset into ``cfg_req_ready``                       +33.9 ps     +16.6 ps
   Any start into ``link_mask``                            +38.6 ps     +37.7 ps
   ``scan_en`` into the fabric clock gates, ``scan_shift`` +41.4 ps     +41.2 ps
   Worst hold, ``scan_shift`` at FF                        +8.8 ps      +8.8 ps
   ======================================================= ============ ============

The core reset's path into ``cfg_req_ready`` lost 17.3 ps at SS, and every
other named path moved by at most 0.9 ps at SS. The Liberty models of this
level read back as the grade's do (section 11.2): every port is within
0.8 ps of the flat block (run r78). The chip must write zeros to
``CONTROL[15:12]`` (section 12.1) and take the new chain lengths and polarities (section 13.2).
Everything else of section 11 holds for this level's views.

14. The wide derivative
=======================

The level ``mangerton_fec_wide`` is the block for the second chip's slot,
1 tall to 1.5 wide, with ECO 1's function synthesized from the patched RTL
and 720 spare cells for a later metal-only change (specification, section
13). It was first released in release 1.4 and was laid out again in release
1.6. Its hand-off views have the same names, cell name and form as those of
section 9, and lie under ``build/wide/handoff/``. Every figure of this
section comes from run r74 unless another run is named.

14.1 Outline and pin map
------------------------

The die is 186.624 x 124.470 um (23,229.1 um2), with the PLL loop filter's
30 x 30 um keep-out at the southwest corner, closed on every layer. Every
signal pin is 0.024 um wide along its edge and 0.084 um deep, on M4 on the
west and east edges and on M5 on the south and north edges, as in section 2.
Within a group the pins follow the order given, evenly spaced on the layer's
tracks. The slot file ``flow/slot_wide.txt`` gives each pin's shape.

.. table:: Pin groups of the derivative, centres of the first and last pin

   ====== ============================================================ ====================
   Edge   Pins, in order                                               Span (um)
   ====== ============================================================ ====================
   South  ``clk_fab_hi``, ``clk_fab_lo``                               x 31.020, 31.980
   West   ``rst_link_n``, ``phy_word_clk``                             y 31.020, 31.980
   West   ``phy_rx_valid[0]``, ``phy_rx_data[0:49]``                   y 32.988 to 37.788
   West   ``phy_rx_valid[1]``, ``phy_rx_data[50:99]``                  y 39.996 to 63.996
   West   ``phy_rx_valid[2]``, ``phy_rx_data[100:149]``                y 68.988 to 92.988
   West   ``phy_rx_valid[3]``, ``phy_rx_data[150:199]``                y 97.020 to 121.020
   East   ``bundle_out_data[0:63]``                                    y 5.388 to 32.604
   East   ``bundle_out_data[64:127]``                                  y 40.428 to 55.548
   East   ``cfg_req_valid``, ``cfg_req_ready``,                        y 60.300 to 73.740
          ``cfg_req_data[0:63]``, ``cfg_rsp_valid``,
          ``cfg_rsp_ready``, ``cfg_rsp_data[0:63]``,
          ``clk_core``, ``rst_core_n``, ``bundle_out_valid``,
          ``bundle_out_ready``, ``bundle_out_marker``,
          ``bundle_out_lanes[0:3]``
   East   ``bundle_out_data[128:191]``                                 y 78.444 to 93.564
   East   ``bundle_out_data[192:255]``                                 y 98.412 to 119.580
   North  ``rate_sel``, ``scan_clk``, ``scan_en``, ``scan_mode``       x 40.044 to 43.932
   North  ``scan_in[0:15]``, ``scan_out[0:15]``                        x 50.556 to 129.420
   North  ``link_mask[0:3]``                                           x 160.044 to 169.980
   ====== ============================================================ ====================

The supply pins are the M7 straps, 68 of VDD and 68 of VSS, pairs every
2.7 um across the die, twice as dense as the 1.0 block's. The derivative's
static drop was judged with the second chip's M8 straps crossing them at 18,
54 and 90 um from the south edge, 387 feed points in all (specification,
section 13.9). The chip must land its M8 straps on them at least that
densely.

14.2 Register map
-----------------

The register map is ECO 1's (section 12.1): ``CONTROL[15:12]`` is
``release_hold`` and ``LINK_STATUS[11:8]`` is ``clean_windows``, and software
must write zeros to ``CONTROL[15:12]`` unless it wants the hold. The released
top bench, run unchanged at 1.0 GHz on the derivative's RTL and routed
netlist, fails exactly its two checks that read ``CONTROL`` back
(``make LEVEL=mangerton_fec_wide eco-expected`` and
``eco-expected-netlist``).

14.3 Scan chains
----------------

The derivative was stitched afresh, with ECO 1's 20 flops among the core
flops, so its chains differ from every earlier level's. Chip patterns must
take the lengths and polarities below from its chain report
(``build/wide/flow/place/scan_chains.rpt``). The 72 spare flops sit on no
chain.

.. table:: Scan chains of the derivative

   ========== ======== ============== ==============
   Chains     Domain   Flops each     ``scan_out``
   ========== ======== ============== ==============
   0 to 2     core     663            inverted
   3 to 13    link     774            true
   14, 15     link     775            inverted
   ========== ======== ============== ==============

The scan-shift check shifted a pattern through all 16 chains of the routed
netlist, and every chain gave the length and polarity above.

14.4 Spare map
--------------

The spares stand in 24 clusters of 30 cells, named ``spare_NN_KIND_n`` with
NN the cluster (specification, section 13.10): clusters 00 to 17 over the
link bands and 18 to 23 in the core column. In each cluster one
``TIELOx1`` drives every input of the cluster's gates, inverters, buffers and
flops through the net ``spare_NN_tie_lo``, and every other output, the
``TIEHIx1``'s included, drives nothing. Every spare is FIXED, and all but the
flops are dont_touch with their tie nets, so a metal-only ECO must lift
dont_touch from the tie net before it disconnects a pin from it. The spare
flops are ``SDFHx1`` with D, SI, SE and CLK tied low.

Every spare pin is an M1 shape of the cell, reached through V1 from M2 and
above, as for every cell of the kit. ``doc/wide/spare_map.txt``
(``make spare-map``, generated from the final DEF) lists each spare's kind,
place and orientation, each pin with its direction, layer and present net,
and for each cluster the share of the M2, M3 and M4 track length over its
cells that the design's signal wires already take. On M2 that share is 10%
or less at every cluster, on M3 up to 58% (cluster 08) and on M4 up to 47%
(cluster 11).

14.5 Figures that differ from the 1.0 GHz block
-----------------------------------------------

The table gives the derivative's sign-off figures (run r74) against the
1.0 GHz block's (run r65).

.. table:: The derivative against the 1.0 GHz block (sign-off figures of r65 and r74)

   ========================================== =============== ===============
   Figure                                     1.0 GHz block   Derivative
   ========================================== =============== ===============
   Die                                        123.876 x       186.624 x
                                              185.760 um      124.470 um
   Setup, ``high_rate``, SS                   +110.6 ps       +100.3 ps
   Setup, ``scan_shift``, SS                  +58.4 ps        +94.5 ps
   Hold, worst over modes and corners         +7.4 ps         +5.8 ps
                                              (``high_rate``, (``scan_shift``,
                                              FF)             FF)
   Power, ``high_rate`` at TT                 153.85 mW       154.61 mW
   Static drop, VDD and VSS                   2.31%, 1.92%    2.12%, 1.90%
   Placed cells                               71,653          72,375
   Wire length                                391,318 um      454,198 um
   Core tree insertion and skew, SS           167.8, 25.1 ps  155.8, 25.8 ps
   Link tree insertion and skew, SS           280.4, 32.5 ps  286.3, 31.3 ps
   Shortest link-clock phase, layout          480.6 ps        479.7 ps
   ========================================== =============== ===============

The wider die carries 16% more wire. The worst ``high_rate`` path at SS is
the core reset's path to ``cfg_req_ready`` on the 1.0 GHz block and, on the
derivative, a path inside link 2's key-equation solver
(``u_solver.count`` to ``u_solver.omega_sum``); the derivative's core reset
path, to ``bundle_out_valid``, keeps +112.1 ps. In ``scan_shift`` both
blocks' worst path is ``scan_en`` into the test enable of the low-rate link
clock gate (``u_link_clock.u_gate_lo.u_cell/SE``), which the derivative
meets with 36.1 ps more. The worst hold is ``cfg_req_data[3]`` into
``u_config`` on the 1.0 GHz block and ``scan_in[9]`` into a scan input of
link 1 on the derivative. The derivative's M7 straps stand twice as dense as
the 1.0 GHz block's (section 14.1), and its drop is 2.12%. The Liberty
models read back within 0.8 ps of the flat block on every port in every mode
and corner, and give up to 40.5 ps of the ``phy_word_clk`` credit at SS, as
section 9 describes (run r80). Everything else of sections 3 to 9 holds for
the derivative's views: the clocks and their entries, the forwarded
``phy_word_clk``, rate switching, the reset rules and the scan rules.

15. ECO 2 on the wide derivative
================================

The level ``mangerton_fec_wide_eco2`` is the derivative of section 14 after
ECO 2, made on its routed database from its spare cells with wires and vias
alone (specification, section 14). It was first released in release 1.5
and was made again on the derivative of release 1.6. Its hand-off views
have the same names, cell name, outline, pins and form as the derivative's,
and lie under ``build/wide_eco2/handoff/``. Every figure of this section
comes from run r75 unless another run is named.

15.1 Register change and software
---------------------------------

``DESKEW_FLAGS[15:12]`` is ``health_masked``, one RW1C bit per link, set at
every ``clk_core`` edge at which the link's health mask register is 1 and
cleared by writing 1 once the mask has fallen, or by a core reset
(interface specification, sections 5, 7 and 8). A link that its health
window masks and releases between two polls now leaves its bit set. Software
written for release 1.4 reads ones in bits 15:12 of ``DESKEW_FLAGS`` where it
read zeros, and must mask those bits or clear them. No other register, port,
clock or timing exception changes.

15.2 Masks of a respin
----------------------

The change is routed on M2, M3 and M4 with the vias V1, V2 and V3. Those
six masks differ from the derivative's, and a respin of the second chip
re-makes them. Every other layer keeps its shapes: the base layers and the
cells, M1 (whose mask is the derivative's, since every new V1 via lands
inside a cell's M1 pin), and V4 to M9 with the grid straps and the link
clock's trunk. The layout's outline, pins and abstract are the derivative's,
and the slot check passes against the second chip's slot.

15.3 Used spares and the spare map
----------------------------------

ECO 2 uses 19 spares in the core column: the four flag flops, their next-state
gates and inverters in clusters 19 and 20, a NAND2 in cluster 19 that inverts
link 1's health mask, the read decode in cluster 20 and the response bits'
gates in clusters 20 and 21 (specification, section 14.3). No tie-high cell is used. ``doc/wide_eco2/spare_map.txt``
(``make spare-map`` at the level, generated from the final DEF) marks each
spare used or free and counts both for each cluster. The table gives the
clusters that the change touched; the other 21 clusters are as released.

.. table:: Clusters used by ECO 2

   ========= ====== ====== ===========================================================
   Cluster   Used   Free   Free kinds that a later change may take there
   ========= ====== ====== ===========================================================
   19        7      23     every gate kind but ``NAND2x1``, ``OA331x1`` and
                           ``OA332x1``; one scan flop; two buffers; no inverter
   20        10     20     every gate kind but ``AND4x1``, ``AND5x1``, ``AO21x1``,
                           ``AO221x1``, ``OA331x1`` and ``OA332x1``; one scan flop;
                           two buffers; no inverter
   21        2      28     every kind but ``AO21x1`` and ``AO221x1``
   ========= ====== ====== ===========================================================

The used spares stay FIXED, the gates dont_touch as they were, and the tie nets
are dont_touch again. A later change must lift dont_touch from a tie net
before it disconnects a pin from it, as before.

15.4 Scan chains
----------------

The four flag flops sit inside the core chains, each chain opened between two
neighbouring flops beside the flops' cluster, so chains 0 to 2 change length
and polarity, and each keeps its first and last flop. Chip patterns must
take them from the level's chain report
(``build/wide_eco2/flow/eco2/scan_chains.rpt``).

.. table:: Scan chains after ECO 2

   ========== ======== ============== ==============
   Chains     Domain   Flops each     ``scan_out``
   ========== ======== ============== ==============
   0          core     665            inverted
   1, 2       core     664            true
   3 to 13    link     774            true
   14, 15     link     775            inverted
   ========== ======== ============== ==============

15.5 Figures that differ from the derivative
--------------------------------------------

The table gives the figures that moved, from the derivative's sign-off
(run r74) to ECO 2's (run r75). Everything of section 14 that the table
does not name holds as it was.

.. table:: ECO 2 against the derivative (sign-off figures of r74 and r75)

   ========================================== =============== ===============
   Figure                                     Derivative      ECO 2
   ========================================== =============== ===============
   Setup, ``scan_shift``, SS                  +94.5 ps        +94.7 ps
   Core reset to ``bundle_out_valid``, SS     +112.1 ps       +104.4 ps
   Hold, ``scan_shift``, FF                   +5.8 ps         +5.9 ps
   Registers                                  12,061          12,065
   Wire length                                454,198 um      454,840 um
   ========================================== =============== ===============

ECO 2 takes the inverted core reset from two buffers of its tree into the
flags' next-state gates. One of them, ``rebuffer1682``, lies on the core
reset's path to ``bundle_out_valid``, which lost 7.7 ps at SS; it is the worst path in ``low_rate`` and stays above the
worst ``high_rate`` path (+100.3 ps, unchanged). The worst ``scan_shift``
setup and hold paths are the derivative's (``scan_en`` into the low-rate
link clock gate, ``scan_in[9]`` into link 1), which the change does not
touch. The four new registers are the flag flops. Power (154.62 mW), static
drop (2.12% and 1.90%), the clock trees and the link-clock phase read as on
the derivative within the table's rounding. The Liberty models read back as
the derivative's (run r82).
