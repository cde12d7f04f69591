.. ----------------------------------------------------------------------------
.. specification.rst
.. Mangerton-FEC block specification
.. ----------------------------------------------------------------------------

===========================
Mangerton-FEC specification
===========================

1. Design
=========

Mangerton-FEC decodes and deskews one four-link fabric bundle. The PHY
retimes its four receivers onto one word clock and delivers five 10-bit
symbols per link on every cycle. Each link has its own marker lock,
Reed-Solomon decoder and deskew writer. One deskew reader on the core clock
joins the four links into a 256-bit valid/ready word. Link health,
configuration and the 4-bit link mask to the transmit sprayer run on the core
clock.

The block is built in ASAP7 for 1.0 GHz at the slow corner (SS, 0.63 V,
100 C). It is implemented flat, as one level named ``mangerton_fec``, with
16 SRAM macros ``fakeregfile_128x64``. Three modes (``high_rate``,
``low_rate`` and ``scan_shift``) share one layout. The ports, registers and
transfer rules are given in the interface specification.

The main figures are listed below.

.. table:: Main figures

   ================================= ===================================
   Item                              Value
   ================================= ===================================
   Links                             4, at 50 Gb/s or 25 Gb/s
   Code                              RS(520, 506) over GF(2^10), t = 7
   Link clock                        1.0 GHz (high rate), 500 MHz (low)
   Core clock                        1.0 GHz
   Bundle payload at high rate       194.6 Gb/s
   Decode latency                    fixed, at most 224 link cycles
   Skew absorbed                     200 link cycles
   Macros                            16 two-port 128 x 64 register files
   ================================= ===================================

2. Code and framing
===================

The code is Reed-Solomon over GF(2^10) with p(x) = x^10 + x^3 + 1 and
primitive element alpha = x. The generator is
g(x) = (x + alpha^0)(x + alpha^1) ... (x + alpha^13). RS(1023, 1009) is
shortened to 520 symbols, of which 506 are data and 14 parity, and corrects 7
symbols.

The first symbol received is the coefficient of x^519, and the last 14 are
parity. Symbol j of link k is ``phy_rx_data[50k+10j+9 : 50k+10j]``, symbol 0
is first in time, and bit 0 of a symbol is the coefficient of alpha^0. A
codeword is 104 link cycles with no idle cycles, so word w of a codeword
carries at lane j the coefficient of x^p with p = 519 - (5w + j).

A frame is 16 codewords, or 1,664 link cycles, and carries 80,960 payload
bits, exactly 1,265 words of 64 bits. The marker is symbols 0 to 4 of the
first codeword of each frame. Its fixed symbols are given below.

.. table:: Marker symbols

   ======== ===========================================
   Symbol   Value
   ======== ===========================================
   0        0x2F1
   1        0x0D6
   2        0x1BA
   3        0x34C
   4        Lane number k, zero-extended to 10 bits
   ======== ===========================================

The four fixed symbols differ from each other and from every lane number, so
no copy of the marker shifted by one to four symbols, straddling two words,
matches any of them. Markers are data symbols, so the code protects them, and
the marker word reaches the bundle output flagged by ``bundle_out_marker``.

Marker lock searches the five symbol offsets of a window of two words. A
marker is found when at least four of its five symbols match, where the lane
symbol matches only when it equals the link's own lane number. A link locks
after two markers at the same offset exactly one frame apart, and loses lock
after three missed markers in a row, or at once when ``phy_rx_valid[k]`` is
low. While a candidate marker waits for its pair, every other window is
searched too, and a marker found anywhere but at the candidate's offset in the
expected window starts a new candidate. While locked, only the expected window
is searched, at the offset of the lock. The window of the third missed marker
is searched at once, so a marker found there starts the next pair. A lane number that differs from the link's
own is reported in ``LINK_STATUS`` and not corrected.

3. Clocks and modes
===================

Four clocks enter the block, and the link clock is forwarded to the PHY.

.. table:: Clocks

   ================= ========================= ========== ===================================
   Clock             Pin                       Period     Drives
   ================= ========================= ========== ===================================
   ``clk_core``      east                      1.000 ns   reader, health, configuration,
                                                          read ports of the deskew macros
   ``clk_fab_hi``    south, beside keep-out    1.000 ns   link clock at high rate
   ``clk_fab_lo``    south, beside keep-out    2.000 ns   link clock at low rate
   ``scan_clk``      north                     10.000 ns  both domains in scan shift
   ``phy_word_clk``  west, beside keep-out     link       PHY retiming FIFOs (output)
   ================= ========================= ========== ===================================

Each fabric clock passes a clock gate whose enable comes from a two-flop
select synchronizer on that clock. The high-rate synchronizer samples
``rate_sel`` and the inverted low-rate enable, and the low-rate one samples
the inverted ``rate_sel`` and the inverted high-rate enable, so a gate opens
only after the other has closed. The gated clocks are ORed, and a scan
multiplexer then selects ``scan_clk`` when ``scan_mode`` is 1. The link tree
starts at its output. ``clk_core`` has its own scan multiplexer at its tree
root. The clock gates, synchronizers and multiplexers are wrapper modules
(``clock_gate``, ``sync_cell``, ``clock_or``, ``clock_mux``) around kit cells
or plain flops.

The select synchronizers have no reset. A reset that cleared them could drop
a gate's enable inside its latch's setup window and cut a link-clock pulse,
which would reach every link flop and the PHY through ``phy_word_clk``. They
settle at power-up from ``rate_sel`` and the cross-coupled enables, while the
link domain is held in reset, and are never reset afterwards.

The three modes are defined by case analysis as follows.

.. table:: Modes

   ============== ==================================================== ===================
   Mode           Case analysis                                        Link tree clock
   ============== ==================================================== ===================
   ``high_rate``  ``scan_mode`` 0, ``scan_en`` 0, low-rate enable 0    ``clk_fab_hi``
   ``low_rate``   ``scan_mode`` 0, ``scan_en`` 0, high-rate enable 0   ``clk_fab_lo``
   ``scan_shift`` ``scan_mode`` 1                                      ``scan_clk``
   ============== ==================================================== ===================

Both fabric clocks are defined in every mode, so the select synchronizers are
timed in all three. ``scan_en`` is free in ``scan_shift``, with an input delay
on ``scan_clk``, so that its network, the shift paths and the clock-gate test
enables are timed. ``phy_word_clk`` is a generated clock on its output port,
mastered by the clock of the mode (``scan_clk`` in ``scan_shift``).

4. Resets
=========

Each domain has its own reset, and each can be asserted alone at any time.
What each does is given in the interface specification, section 3.

``rst_link_n`` is asserted asynchronously and released through a two-flop
synchronizer on the link clock. The core learns of a link reset at once: the
link reset synchronizer's output, which asserts with ``rst_link_n``, reaches
the core as a level through its own synchronizer. While it is up the core
masks every link and ignores health events. The health-event toggle is
synchronized with one stage more than that level, so the toggle's own reset
is never seen as an event.

The data that a toggle carries to the core is held in the link domain and is
not reset with the link: an event's corrected symbols and uncorrectable flag,
and a frame start's pointer and lane symbol. A flip made before a link reset
is therefore captured with its own data, and the flip that a toggle's own
reset makes loads only data that is already held.

``rst_core_n`` is synchronized to ``clk_core`` for assertion as well as
release. One flop drives the core logic's synchronous reset and gates
``cfg_req_ready``, ``cfg_rsp_valid`` and ``bundle_out_valid``, so the ports
and the logic enter reset on one clock edge and the gated outputs change only
just after an edge. An asynchronous gate would change them at any phase of
the clock, so a neighbour could see a half-completed handshake.

Functional flops take the synchronized resets synchronously, so that every
one of them can become a scan flop. Datapath registers without a control
role are not reset. In ``scan_shift`` the synchronized resets are held
inactive.

5. Link datapath
================

Each link has the units below, in data order. Budgets are in link cycles.

.. table:: Link units

   ================= ================================================ ====================
   Unit              Function                                         Budget
   ================= ================================================ ====================
   ``marker_lock``   input register, marker search, alignment,        2
                     codeword and frame counters, lock state
   ``rs_syndrome``   14 syndromes at five symbols per cycle           hand-off 2 cycles
                                                                      after the last word
   ``delay_line``    256 words in two macros, a fixed delay           164
   ``rs_solver``     inversionless Berlekamp-Massey, 12 multipliers   56, fixed
   ``rs_chien``      Lambda and Omega at five positions per cycle     3 to the first word
   ``rs_forney``     one inversion and one multiply                   6, pipelined
   ``rs_correct``    root steering, queue, XOR into the delayed word  7 + queue
   ``deskew_writer`` parity strip, packing, Gray write pointer        5 or less
   ================= ================================================ ====================

The syndromes S_i = R(alpha^i), i = 0 to 13, are computed by Horner's rule
with constant multipliers, five symbols per cycle. The solver gives the
error locator Lambda (eight coefficients), the register length L and the
evaluator Omega = S(x) Lambda(x) mod x^14 (seven coefficients). Lambda and
Omega carry a common nonzero factor, which changes neither the roots nor the
error values. The Chien search evaluates Lambda(X^-1), Omega(X^-1) and the
odd part of Lambda at X^-1 for the five positions of each word. Because the
first root is alpha^0, the error value at a root is
e = Omega(X^-1) / Lambda_odd(X^-1). The inverse of zero is taken as zero.

A codeword is uncorrectable when L exceeds 7, or when the number of roots
found among its 520 positions differs from L. The first case is known before
the sweep, and no symbol of that codeword is changed. The second is known only
at the end of the sweep, so corrections already made to that codeword stand.
Both are counted. The test uses L, not the degree of Lambda: an error pattern
x^k g(x)/(x + 1) with k of 14 or more gives S_0 nonzero and S_1 to S_13 zero,
so the solver ends with L = 1 and a constant Lambda, which has no root. That
codeword is uncorrectable. The corrected-symbol count of a codeword is the
number of roots found when L is 7 or less, and 0 otherwise.

``FORNEY_UNITS`` (2 to 5, in the package) sets the evaluators per link. With
five, each word lane has its own. With fewer, ``rs_correct`` queues the roots
of a codeword (seven at most, five at most in one cycle), and every corrected
word waits QUEUE_CYCLES more, which is 0, 1, 2 and 3 for five, four, three
and two evaluators.

The latency from the PHY input register to the deskew write is fixed. Its
budget with the two evaluators built is as follows.

.. table:: Decode latency

   ============================================= ========
   Step                                          Cycles
   ============================================= ========
   Input register to aligned word                2
   Delay line (syndromes, solver, Chien load)    164
   Forney                                        6
   Root queue                                    3
   Correction register                           1
   Parity strip and packing, worst symbol        5
   Total                                         181
   ============================================= ========

The limit is 224 cycles, and the link bench measures 181. The figure is the worst over every symbol of a
frame, because the packer holds a codeword's last bits across the next
codeword's parity until its data arrives. The delay line is read 164 words
behind its write pointer, within its 256. The solver takes a codeword's
syndromes 56 cycles before the next codeword's arrive. Neither bound can be
met by adding pipeline stages, so both are held by construction and checked
by test.

6. Deskew
=========

The writer packs payload bits least significant first, with data symbol 0 of a
frame in bits 9 to 0 of the frame's first word. It writes 1,265 words per
frame, or 0.760 words per link cycle, into a 256-word buffer of two macros,
written on the link clock and read on the core clock. It starts at a frame
start and drops a partial word when its link loses lock. The write pointer
crosses to the core in Gray code, and the frame-start pointer and the lane
symbol of the last marker found cross as held data qualified by a
synchronized toggle (section 4).

The reader joins lanes at frame starts, judges skew on the write side and
reads the participating buffers in lockstep, as the interface specification
states in section 4. The skew budget is derived as follows. At 0.760 words per
cycle, 200 link cycles of skew are at most 155 words. Pointer synchronization
adds three cycles on each side and the read start about four more, so the
earliest lane holds about 165 words while the reader waits, and a lane is late
when its frame-start word is still missing after 168. Occupancy limits only
overflow, with about 80 words of headroom at 200 cycles of skew.

At high rate the bundle carries 4 x 5,060 bits per 104 ns, or 194.6 Gb/s,
against 256 Gb/s of reader capacity.

7. Link health
==============

For each link the core counts corrected symbols and uncorrectable codewords
over a window of 2^W codewords. A window masks its link when either count is
greater than its threshold, and a later window releases it when both counts
are less than or equal to their thresholds. A threshold of 0 therefore masks
on any event and releases after one clean window. The other causes of
``link_mask`` and the collision rules are given in the interface
specification, sections 5 and 8.

After ECO 1 (section 11) a masked link is released only after
``CONTROL.release_hold`` + 1 clean windows in a row, so that a link whose
counts sit at a threshold is no longer masked and released on alternate
windows. At W = 10 and high rate a window lasts about 106 us, during which
the sprayer would otherwise move traffic on and off the link.

8. Floorplan and clocking
=========================

The outline is a rectangle 1.5 tall to 1 wide, sized for 54% utilization at
the floorplan from the first synthesis's cell area. A 30 x 30 um placement
and routing keep-out at the southwest corner holds the PLL loop filter.

Four link bands are stacked from south to north, link 0 lowest, with data
flowing west to east. Band 0 is taller than the others by the keep-out's area
over the die width, and it also carries the clock root cells. A core column on
the east edge holds the reader, health and configuration. Each band holds its
link's four macros: the delay-line pair between the syndrome logic and the
correction stage, and the deskew pair beside the core column. Macros stand
upright (R0 or MY) with their pin edge toward the logic that drives them.
Neighbouring bands are mirrored so that their macros abut into 67 um columns.

The link tree's root is the glitch-free multiplexer beside the keep-out. A
trunk carries it to the middle of the link bands, where a balanced tree
starts. Its insertion delay through the multiplexers must stay within 420 ps
and its skew within 80 ps, and it is budgeted stage by stage at SS.

.. table:: Link tree budget at SS

   ============================================ ========
   Stage                                        Budget
   ============================================ ========
   Input buffer                                 25 ps
   Clock gate                                   30 ps
   OR                                           30 ps
   Scan multiplexer                             30 ps
   Trunk on M7, about 150 um, large buffers     100 ps
   Balanced tree, five levels                   185 ps
   Total                                        400 ps
   ============================================ ========

Clock cells are SLVT, and clock wires are estimated on M5 and above. The core
tree starts from ``clk_core`` on the east edge, within 350 ps and 80 ps.
Macro clock pins are balanced with the register leaves, and skew is measured
over both. The macros' 50 ps hold is met by delay cells on their inputs, so
room for about five cells per input is kept at each macro's pin edge.

The macros' timing view is typical only, with a flat 50 ps hold at every
slew. The kit's own flip-flops need up to 1.38 times their typical hold at SS
(``DFFHQNx1``, 39.4 ps against 28.6 ps at the largest slews) and less at FF,
so a macro at a corner that its view does not cover could need about 69 ps.
Every macro input therefore keeps 20 ps of hold slack beyond what sign-off
requires, in every mode at both corners. Repair, routing and the ECO stage
see this margin as 20 ps more hold uncertainty at the macro clock pins, and
the ECO stage reports the worst hold at the macro inputs before and after its
repair.

Signals route on M1 to M7. The grid's top straps carry the supply pins, and
static drop must stay within 3% per rail with 2.0 mW per macro. Cells are LVT
by default, with SLVT on at most 35% of cells.

The 16 scan chains are split between the link and core domains in proportion
to their flops, and chains within a domain differ by one flop at most. No
chain crosses a domain, and none ends on a synchronizer's first stage. Reset
and select synchronizers stay off the chains. Clock gates take ``scan_en`` on
their test enable.

9. Sizes
========

The plan counted about 83,500 mapped cells with five evaluators, against
about 50,000 placed cells. The first synthesis measured the sizes below, and
``FORNEY_UNITS`` was set to 2, the value that comes nearest the planned size.

.. table:: Measured sizes

   ================================== ============ ============
   Item                               5 evaluators 2 evaluators
   ================================== ============ ============
   Synthesized cells                  71,810       64,031
   Registers                          11,741       12,001
   Standard-cell area                 9,969.8 um2  9,185.4 um2
   Decode latency                     178 cycles   181 cycles
   ================================== ============ ============

The planned size is therefore corrected to about 64,000 synthesized cells and
about 67,500 placed cells, taps and buffers included.

The outline is 123.876 x 185.760 um (23,011.2 um2), and the sign-off limits
hold the die area to at most 23,012 um2. Its width W follows from the free core area, which is the core
less the macros and the keep-out's part of the core, and which must hold the
standard cells at 54% utilization:

   (W - 2m) (1.5 W - 2m) - M - (K - m)^2 = C / 0.54

Here m is the core margin of 1.08 um, M the macros' 4,494.3 um2, K the
keep-out's 30 um side and C the synthesized cell area of 9,185.4 um2. This
gives W = 123.84 um. The core is rounded up to 2,254 whole sites of 0.054 um
and, at 1.5 times the die width, to 680 rows of 0.270 um. The outline is
the block's released slot, and the block takes every pin from that slot
(``flow/slot.txt``). The floorplan stage reports the outline that each
netlist would give and keeps the released one. It stops only when the cells
would fill more than 55% of the free area (60% at the grade). The core domain
synthesizes to about 8,700 cells against the plan's 3,500, mostly its
counters, flags and the inverters that the kit's QN-only flops need.

10. Speed grade at 1.25 GHz
===========================

A faster bin of the block runs its links at 62.5 Gb/s, or 31.25 Gb/s toward
legacy cards, and its core at 1.25 GHz. It is the same RTL, implemented
again in the same slot: the outline of section 9, the same pin map, keep-out
and fabric clock entry, and the chip's M8 feeds of section 8. It is signed
off as a second level, ``mangerton_fec_1g25``, with its own build folder,
settings and constraints. The 1.0 GHz block keeps its own level.

10.1 Targets
------------

The grade changes the targets below. Every other target of the block,
latency and resume included, is unchanged.

.. table:: Targets of the grade

   ===================================== ================ ================
   Item                                  1.0 GHz          1.25 GHz
   ===================================== ================ ================
   ``clk_core``, ``clk_fab_hi``          1.0 ns           0.8 ns
   ``clk_fab_lo``                        2.0 ns           1.6 ns
   ``scan_clk``                          10 ns            10 ns
   Setup uncertainty, 3% of the period   30 / 60 ps       24 / 48 ps
   PHY input at high rate, 40%           400 ps           320 ps
   ``bundle_out_*``, ``link_mask``       550 ps           440 ps
   ``cfg_*``                             500 ps           400 ps
   Skew per domain                       80 ps            64 ps
   Shortest link-clock phase             450 ps           360 ps
   Payload at high rate                  194 Gb/s         242.5 Gb/s
   Macro power for the drop              2.0 mW           2.5 mW
   ===================================== ================ ================

10.2 Exceptions
---------------

Each bound that follows a period is derived again at 0.8 ns. Bounds on
static and test pins keep 1000 ps at both levels, because the scan clock and
those pins do not change: ``rate_sel``, both resets, ``scan_en`` into the
fabric clock gates' test enables, and the scan ports in the functional
modes. The table gives the period-bound exceptions.

.. table:: Period-bound exceptions

   ======================== ======== ======== ==========================================
   Exception                1.0 GHz  1.25 GHz Derivation
   ======================== ======== ======== ==========================================
   Gray write pointers      800 ps   640 ps   link period less twice the skew limit
                                              (800 - 2 x 64 = 672), rounded down
   Flags and held data      1000 ps  800 ps   one core period
   Select synchronizers     500 ps   400 ps   half the fast fabric period
   ======================== ======== ======== ==========================================

10.3 Timing on the 1.0 layout
-----------------------------

Run r07 timed the routed and extracted layout of release 1.0 with the
grade's constraints in every mode at SS, TT and FF. Only setup at SS fails:
sign-off gives -89.2 ps in ``high_rate`` (227 endpoints) and -69.8 ps in
``low_rate`` (39), and hold keeps +5.8 ps. The failing endpoints fall into
the classes below, counted at SS in ``high_rate`` with sign-off's parasitics.
The project's session reads the macro paths about 11 ps more pessimistically
than sign-off does.

.. table:: Failing setup endpoints on the 1.0 layout at 0.8 ns (run r07)

   ================================ ========= =========== ===========================================
   Class                            Endpoints Worst       Worst path
   ================================ ========= =========== ===========================================
   Macro write, deskew buffers      131       -100.2 ps   deskew writer ``word_index`` to ``wdata_in``
   Solver                           125       -42.0 ps    ``phase`` and ``count`` to ``delta`` and
                                                          ``omega_sum``
   Link health                      29        -40.7 ps    window totals and their saturation
   Deskew reader                    7         -71.7 ps    link receiver's ``frame_start_count`` to
                                                          ``member``
   Configuration                    4         -23.1 ps    ``address`` decode to the link counters
   Marker lock                      2         -41.7 ps    ``previous_data`` to ``lane_mismatch``
   Forney                           1         -1.6 ps     ``power_15`` to ``power_255``
   Ports, ``link_mask``             2         -6.0 ps     core reset synchronizer to ``link_mask``
   Ports, configuration streams     1         -0.6 ps     core reset synchronizer to ``cfg_req_ready``
   ================================ ========= =========== ===========================================

Syndromes, Chien search, macro reads, the crossings, the scan and clock-gate
enables and hold have no failing endpoint. The worst macro write path spends
239 ps of its 817 ps in five delay cells ahead of the macro pin, which the
macro's 50 ps hold and the 20 ps margin of section 8 put there. Sign-off
gives the ``link_mask`` output +3.1 ps against its 440 ps budget, where the
project's session gives -6.0 ps, and the plan takes the worse figure.

10.4 Timing budget and Vt plan
------------------------------

The grade is budgeted by path class, with 25 ps of setup margin at SS for
what routing and the layout's own repair change. Logic cells take their
SLVT twin, which has the same footprint, on the worst path of every endpoint
under that margin. Registers, clock cells, macros and hold cells keep their
Vt. In run r07 this swap, made in place on the 1.0 layout in five rounds,
touched 3,910 cells and gave the results below.

.. table:: Vt swap on the 1.0 layout at 0.8 ns (run r07)

   ======================================== =================== ===================
   Item                                     Before              After
   ======================================== =================== ===================
   Setup, ``clk_core`` paths, SS            -71.7 ps            +22.2 ps
   Setup, ``clk_fab_hi`` paths, SS          -100.2 ps           -7.7 ps (2 endpoints)
   Hold, every mode, FF                     +6.0 ps             +6.0 ps
   Hold at the macro inputs, FF             +32.3 ps            +32.3 ps
   SLVT cells                               407 (0.57%)         4,317 (6.08%)
   Leakage of the swapped cells, TT         0.005 mW            0.051 mW
   Leakage of the swapped cells, SS         0.049 mW            0.313 mW
   ======================================== =================== ===================

The swap closes every class but the deskew buffers' write data, which the
hold cells slow. The grade's budget is therefore set as follows.

- Solver, link health, reader, configuration, marker lock, Forney and
  syndromes close by SLVT on their cones, with upsizing where the swap is
  not enough.
- The deskew and delay-line macros were to be clocked 40 to 60 ps before
  the registers that feed them, so that their hold needs fewer delay cells
  at FF. The offset is made of clock buffers, which also slow at SS. Timed
  on the worst write path of the 1.0 layout at the grade's clocks, the five
  delay cells take 2.24 times their FF delay at SS and the macro's clock
  buffer 1.69 times, so the net gain is 0.55 times the offset at FF, or 13
  to 20 ps for 40 to 60 ps at SS, not the 30 to 50 ps first expected. The
  offset was therefore not used (section 10.9).
- The plan allows up to 15% of cells at SLVT, twice the share that the swap
  needed, against the limit of 35%. Scaled from the swap, the leakage
  that it adds is about 0.12 mW at TT and 0.7 mW at SS, under 0.5% of the
  block's power.

10.5 Hold
---------

Hold keeps 8 ps of uncertainty, and every macro input keeps 20 ps beyond
sign-off, in every mode at both corners, as in section 8. SLVT cells are
faster at FF as well, so the swap is judged at FF before it is kept: in run
r07 it left the worst hold of every mode and the worst hold at the macro
inputs unchanged at FF. The hold cells at the macro inputs stay LVT. An earlier macro clock costs hold at the macro
outputs, whose read data paths then need the 20 ps margin checked again.

10.6 Reset-gated ports
----------------------

``cfg_req_ready``, ``cfg_rsp_valid``, ``bundle_out_valid`` and ``link_mask``
are gated by the core reset synchronizer's second stage, whose fan-out tree
took 270 ps at 1.0 GHz. Against the 440 and 400 ps budgets the ``link_mask``
path misses by up to 6 ps and ``cfg_req_ready`` by under 1 ps on the 1.0
layout. The time is found inside that fan-out tree: its buffers take SLVT
and larger sizes, and the synchronizer is placed at the middle of the east
edge, between the ports that it gates. In run r07 the swap alone closed both
ports. The single second stage stays. Copies of it placed near the ports
could leave reset on different edges, so that ``cfg_req_ready`` could rise
before the configuration unit leaves reset and a request would be accepted
and dropped.

10.7 Power grid
---------------

At the grade's clocks the workload draws 191.6 mW at TT, a quarter more than
at 1.0 GHz, with 2.5 mW taken for each macro. On the 1.0 grid the static
drop reaches 2.89% on VDD and 2.39% on VSS (run r07), at the supply pins of
link 0's macros, which leaves too little margin for the grade's own repair
and SLVT leakage. The grade's core grid therefore places its M6 straps at
2.7 um, half the 1.0 pitch, and keeps the M7 pin straps and the chip's feed
points as they are. Drawn on the 1.0 layout, this grid gave the drop below.

.. table:: Static drop at the grade's power (run r07)

   =============================== ========== ==========
   Grid                            VDD        VSS
   =============================== ========== ==========
   1.0 grid, M6 at 5.4 um          2.89%      2.39%
   Grade's grid, M6 at 2.7 um      2.17%      2.12%
   =============================== ========== ==========

The worst node then lies beside the keep-out's northeast corner, where the
lowest row of feeds is left out. The supply straps take 21% of M6 instead of
11%. M6 straps added to the macro grid instead were tried and rejected,
because they cut the core grid's straps at every macro and raised the drop
to 3.4%.

The macro grid's halo is 1.9 um in the grade, against 2.0 um at 1.0 GHz.
At 2.0 um the core grid's M5 straps stop 12 nm past the rail beside each
macro column's north or south edge, the via stacks to that rail do not fit,
and the rail is fed along its M2 alone for 25 to 27 um. On the grade's
second layout that gave 5.05% drop on VSS at a clock buffer on such a rail
under link 0's delay-line macros (run r09). At 1.9 um every rail keeps its
stacks.

10.8 Clock root
---------------

The link clock root is kept as it is. Its shortest phase with layout delays
was 478.1 ps at 1.0 GHz, 21.9 ps under the ideal half period. The own check
at the grade's clocks on the same layout gave 378.1 ps against the 360 ps
limit (run r07).

10.9 Layout of the grade
------------------------

The grade's first layouts were made in run r09. The grade is laid out from
the RTL in its released slot and signed off in run r66, with its timing
reports in run r66b. It keeps the 1.0 outline (``die_area_um2`` 23,011.2), takes every signal pin's layer and
shape from the 1.0 slot, and keeps the keep-out, the fabric clock entry, the
M7 supply straps and the chip's M8 feed points. The macros stay where the
1.0 floorplan puts them, since no path gave a reason to move them.

- Synthesized for 0.8 ns, the netlist has 65,909 cells.
- The netlist closes every class that failed on the 1.0 layout, the deskew
  writes included, in LVT. The SLVT cells are the clock cells of the trees
  and wrappers, 415 of 73,208 placed cells (0.57%), against the 15% that the
  plan allowed and the limit of 35%. No cone needs a swap, and no macro
  clock offset is used (section 10.4).
- The reset-gated ports close inside the single second stage's fan-out
  tree: at SS in ``high_rate`` the flow's timing reports on the grade's final
  database give ``cfg_req_ready`` +33.9 ps against 400 ps and ``link_mask``
  +38.6 ps at worst against 440 ps (run r68b). The reset rules of the
  integration notes hold for the grade.
- Routing ends with no violation. The DRC deck finds 38,703 markers in 13
  rules that stock blocks also break, against 29,576 in 14 at 1.0 GHz.
- The macro clocks are not offset, so the hold at the macro outputs is not
  changed by an offset.

.. table:: Sign-off of the grade's layout (run r66)

   ======================================== ================ =================
   Item                                     Limit            Measured
   ======================================== ================ =================
   Setup, every mode, SS                    0 ps             +29.6 ps
   Setup, flow's own timing reports, SS     0 ps             +14.4 ps (r66b)
   Hold, every mode, SS and FF              0 ps             +6.5 ps
   Payload at high rate (bench)             242.5 Gb/s       243.27 Gb/s
   Rate-switch resume (bench)               416 cycles       393
   Shortest link-clock phase, RTL bench     360 ps           400 ps
   Shortest link-clock phase, layout        360 ps           380.1 ps
   Clock skew per domain, SS and FF         64 ps            36.8 ps
   Insertion, ``clk_core``                  350 ps           165.1 ps
   Insertion through the link multiplexers  420 ps           284.9 ps
   Power, ``high_rate`` at TT               none             192.25 mW
   Static drop, VDD and VSS                 3%               1.83%, 1.77%
   SLVT share                               35%              0.57%
   Decode latency                           224 cycles       181
   Die area                                 23,012 um2       23,011.2 um2
   ======================================== ================ =================

11. Functional ECO 1
====================

ECO 1 adds the release hold of section 7 to release 1.0.1 after its
release. The change is made on the 1.0 GHz block's routed database, and
make applies it to copies of the RTL and benches, which stay as they are.
The block after the change is a third level,
``mangerton_fec_eco1``, with the 1.0 limits, its own build folder
(``build/eco1/``) and its own sign-off configuration. The same change on the
grade's routed database is section 12.

.. table:: Levels and their function

   ====================== ============= ======================= ===============================
   Level                  Release       Built from              Release hold
   ====================== ============= ======================= ===============================
   ``mangerton_fec``      1.0.1         RTL, full flow          no, ``CONTROL[15:12]`` reads 0
   ``mangerton_fec_1g25`` 1.1           RTL, full flow          no
   ``mangerton_fec_eco1`` 1.2           1.0 GHz final database  yes
   ``..._1g25_eco1``      1.3           grade's final database  yes (section 12)
   ====================== ============= ======================= ===============================

11.1 The change
---------------

``eco/eco1/`` holds the change as patches, which make applies to a copy of
the RTL and benches under ``build/eco1/source/``: the RTL of the health and
configuration units and of the top, the top bench, and the unit bench of the
configuration and health units. The RTL change adds ``release_hold`` to
``CONTROL[15:12]`` and ``clean_windows`` to ``LINK_STATUS[11:8]`` (interface
specification, sections 5, 7 and 8). The patched copy is synthesized for the
equivalence and sign-off checks, but the layout does not use that netlist.

The changed registers are the health and mask flops of each link and
response bits 15:8. Their fan-in cones hold both 16-bit threshold compares of
every link and the read multiplexer, and gate names differ between two
syntheses, so copying the cones would add about 1,000 cells. The patch is
made at those registers' D pins instead, and their old cones stay. It takes
each old next state and adds the new rule:

- the health and mask flops of link k take their old next state ORed with
  the hold, which is true in a judging cycle while the link is masked by
  health and its count is below ``release_hold``;
- response bits 15:12 OR in ``release_hold`` on a read of ``CONTROL``, and
  bits 11:8 the addressed link's count on a read of ``LINK_STATUS``, both
  decoded again from the request registers;
- 20 new flops hold ``release_hold`` and the four 4-bit counts.

The patch is written as a short RTL description (``netlist_patch.sv``),
mapped to kit cells by the block's synthesis script with the same barred
cells, and placed on the database by the ECO stage
(``flow/eco_patch.tcl``), with its ports tied to the database's pins as
``connections.txt`` gives them. Every D pin that it moves keeps its old
driver as a load of the patch, so no gate is left without a load and none
is removed.

11.2 Goals
----------

The ECO's goals were set from the patch's count before the first layout.
The patch maps to 168 cells, 20 flops and 148 gates, of which 44 are the
inverters that the kit's QN-only flops need at its inputs. That is 0.24% of
the 71,039 placed cells, against the plan's estimate of 120 to 270.

.. table:: Goals of the ECO

   ===================== ======== ===============================================
   Figure                Goal     Reason
   ===================== ======== ===============================================
   ``cells_added``       336      twice the patch's 168 cells, room for repair
   ``cells_removed``     0        no moved pin leaves a gate without a load
   ``cells_resized``     0        start cells are held, only new cells are sized
   ``cells_moved``       0        every start cell is locked during placement
   ``nets_rerouted``     486      twice the 243 nets with a changed pin (layout 1)
   ===================== ======== ===============================================

The bound on rerouted nets was added after the first layout, from the ECO
stage's count there of nets with a new or moved pin. The final layout
changes 241, and the router also reroutes neighbouring nets, 303 in all
(run r69).

11.3 Layout of the ECO
----------------------

The start is the 1.0 GHz block's final database of run r65, in the 1.0
level's folder. The ECO stage runs these steps on it:

1. Fill is removed and the router starts its incremental mode.
2. The patch's cells and nets are created, its flops as the block's scan
   flops under the patched RTL's register names, and the 16 D pins move to
   the patch's outputs.
3. Each new cell is aimed at the mean place of the cells that it shares a
   net with. Every start cell is locked, and legalization puts the new
   cells on free sites, at most 21.9 um from their aims.
4. Each new flop takes its clock and scan enable from the nearest core
   register of the health and configuration units whose clock leaf keeps
   8 ps of hold slack, at most two new flops a leaf, and its reset from the
   nearest active-high leaf of the core reset tree. No new flop loads a
   port net or a tree's root.
5. The new flops are stitched at the ends of the three core chains (7, 7
   and 6), which then hold 663 flops each, and the stage writes its own
   chain report.
6. Every net with a new or moved pin loses its wires, and the router routes
   them globally and in detail. Fill goes back and the supplies are
   connected.
7. If the extracted timing misses setup, or hold by 3 ps, only the new cells
   and touched nets are repaired and routed again. ECO 1 needed no repair.

With 663 flops, an odd length, each core chain delivers its input inverted,
since every scan flop has only an inverted output. Chains 0 and 1 change from
true to inverted, and chain 2 stays inverted (integration notes, section 12).

11.4 Results
------------

The ECO's layout is signed off with SIGNOFF PASS in run r69. Its start cells
keep their places, and the 20 new flops are the only changes to the clock
tree. Sign-off setup of ``high_rate`` and ``low_rate`` at SS is 13.5 ps below
the 1.0 GHz block's, on the core reset's path into ``cfg_req_ready``, and
every other setup and hold figure of sign-off is within 5.5 ps of the
block's.

.. table:: Sign-off of the ECO's layout (run r69)

   ======================================== ================ =================
   Item                                     Limit            Measured
   ======================================== ================ =================
   Setup, every mode, SS                    0 ps             +58.6 ps
   Setup, ``high_rate``, SS                 0 ps             +97.2 ps
   Hold, every mode, SS and FF              0 ps             +3.2 ps
   Cells added, removed, resized, moved     336, 0, 0, 0     169, 0, 0, 0
   Nets rerouted                            486              303
   Clock skew per domain, SS and FF         80 ps            32.8 ps
   Insertion, ``clk_core``                  350 ps           168.0 ps
   Insertion through the link multiplexers  420 ps           280.4 ps
   Shortest link-clock phase, layout        450 ps           480.6 ps
   Power, ``high_rate`` at TT               none             153.90 mW
   Static drop, VDD and VSS                 3%               2.31%, 1.92%
   SLVT share                               35%              0.61%
   Decode latency                           224 cycles       181
   Mutants caught, all and control          85%, 70%         96.7%, 90%
   Line and branch coverage                 90%, 90%         98.8%, 97.5%
   ======================================== ================ =================

Every line and branch of the new logic is covered. The ten lines and eight
branches that the bench leaves uncovered are the 1.0 GHz block's, as are the
three surviving mutants (the saturation of the 32-bit totals, and the reset
value of ``word_last``, which no port sequence shows).

12. ECO 1 on the grade
======================

Release 1.2 gave the release hold to the 1.0 GHz block only, so a line card
with grade parts would present another register map and flap a marginal
link as release 1.0.1 does. The grade takes the same change as an ECO on
its own routed database, which keeps its closure at 0.8 ns. The level is
``mangerton_fec_1g25_eco1``, with the grade's limits unchanged, its own
build folder (``build/1g25_eco1/``) and its own sign-off configuration. Its
function is exactly ECO 1's: make applies the patches of ``eco/eco1/``, as
they are, to a copy of the RTL and benches.

12.1 The change
---------------

One ECO stage serves both ECO levels. The start, the released design file,
the patch description and its constraints, the connections and the margins
are settings of the level (``flow/settings_eco1.mk`` and
``flow/settings_1g25_eco1.mk``). The start is the grade's final database,
signed off in run r66, in ``build/1g25/``.

The grade was synthesized anew for 0.8 ns, so its gates carry other names.
Its connections are written from its own DEF by register name and pin
(``make eco-connections``), from ECO 1's list. Every register that ECO 1
connects has the same name and suffix in the grade, and the generator gives
ECO 1's own list back from release 1.0.1's DEF.

Before any edit the stage reads the setup slack at each changed D pin on the
start database and writes it to ``patch_slack.rpt``. A new ``clean_windows`` flop
reads ``health_next`` of its link, the same late compare as the changed
health flop, and takes a clock leaf whose latest arrival is no earlier than
that health flop's leaf, so it starts from the same slack.

The patch is mapped at 0.8 ns with ``health_next`` arriving 750 ps into the
cycle and unbuffered. Mapped so, ECO 1's own description left two or three
gates between ``health_next`` and the ``clean_windows`` flops. The grade
takes a restructured description (``netlist_patch_late.sv``), cycle for cycle
the same logic, in which each count bit is written as
``~((health_next | ~early) & ~kept)``, one OAI21, and each health flop's next
state as ``health_next | held``, one OR2. The request decode, the release
hold field and the read data are as in ECO 1. The patch then maps to 187
cells, 20 flops and 167 gates, and ``scripts/eco_netlist.py --late``
confirms that ``health_next`` passes exactly one gate before every endpoint.
The same check fails on ECO 1's own mapping (``make eco-late-selftest``).

12.2 Goals
----------

The goals were set before the first layout from the counts that
``make eco-count`` printed: the patch's 187 cells and the stage's 262 nets
with a changed pin.

.. table:: Goals of ECO 1 on the grade

   ===================== ======== ===============================================
   Figure                Goal     Reason
   ===================== ======== ===============================================
   ``cells_added``       374      twice the patch's 187 cells
   ``cells_removed``     0        no moved pin leaves a gate without a load
   ``cells_resized``     0        the repair of touched nets holds every start
                                  cell and may only add cells on those nets
   ``cells_moved``       0        every start cell is locked during placement
   ``nets_rerouted``     524      twice the 262 nets with a changed pin
   ===================== ======== ===============================================

After the second layout the stage also buffers the 36 start register
outputs that the patch reads (section 12.3), so the layout adds 223 cells,
changes 298 nets with a pin and reroutes 350 nets, all within the goals
(run r68).

12.3 Layout of the ECO
----------------------

The stage runs the steps of section 11.3 with four settings that ECO 1 does
not use, since each of the grade's first layouts lost setup where ECO 1 had
room (run r19):

1. Gates that read a changed register's old next state or drive its D pin,
   and the new flops that they feed, are placed beside that register. At
   the mean place of their neighbours, a response gate sat 25 um from its
   register and ``cfg_rsp_data[13]`` missed setup by 19.7 ps.
2. The patch reads each start register's output through a buffer of its
   own beside that register (36 BUFx2). The weak scan flop outputs feed the
   read multiplexer, and a wire to the patch made ``cfg_rsp_data[15]`` lose
   107 ps.
3. A new flop takes a leaf only where the paths that the leaf's sinks
   launch keep 25 ps of setup at the start, since an added sink makes the
   leaf later. A leaf that also clocked ``bundle_out_data[204]``'s register
   cost that port 5 ps of its 12.
4. The hold and setup rooms of every leaf are read before any edit, since
   the timer estimates edited nets afresh.

The touched endpoints are then timed again in a stage of their own
(``eco-hold``), from the saved database and its extracted parasitics, one
mode and corner per session as sign-off times them. They are the register
data pins and output ports that the new cells reach through gates, every
data pin on a touched net or on a net that the router rerouted, and every
data pin of a register on a touched clock leaf. Where their hold is below the
flow's own routed hold margin of 5 ps in any mode and corner, hold cells are
added on the touched nets only, with every other net and every start cell
held, and those nets are routed again. Both ECO levels take this rule. On
the 1.0 GHz block's level the touched endpoints read 0.7 ps in
``scan_shift`` at SS, and one hold cell on a touched net brings them to
9.3 ps, so that level adds 169 cells in all (run r69).

The new flops join each core chain at its tail. Where the old tail reaches
its port through cells that also feed logic, as chain 0 of the grade does
through an inverter and a buffer that feed the tail register's own next
state, the last new flop takes over the chain's path only after those cells.

12.4 Results
------------

The ECO's layout is signed off with SIGNOFF PASS in run r68. Its start cells
keep their places and cell types, the 20 new flops are the only changes to
the clock tree, and every setup and hold figure of sign-off is within 0.8 ps
of the grade's (run r66).

.. table:: Sign-off of ECO 1 on the grade (run r68)

   ======================================== ================ =================
   Item                                     Limit            Measured
   ======================================== ================ =================
   Setup, every mode, SS                    0 ps             +29.8 ps
   Hold, every mode, SS and FF              0 ps             +5.8 ps
   Cells added, removed, resized, moved     374, 0, 0, 0     223, 0, 0, 0
   Nets rerouted                            524              350
   Clock skew per domain, SS and FF         64 ps            36.8 ps
   Insertion, ``clk_core``                  350 ps           165.2 ps
   Insertion through the link multiplexers  420 ps           284.9 ps
   Shortest link-clock phase, layout        360 ps           380.1 ps
   Power, ``high_rate`` at TT               none             192.31 mW
   Static drop, worst rail                  3%               1.83%
   SLVT share                               35%              0.57%
   Decode latency                           224 cycles       181
   Mutants caught, all and control          85%, 70%         96.7%, 90%
   Line and branch coverage                 90%, 90%         98.8%, 97.5%
   ======================================== ================ =================

13. Wide derivative
===================

A second chip, a 24-link fabric adapter, stacks six units in a column between
its SerDes on the west and its switch core on the east. Each unit's slot is
1 tall to 1.5 wide and at most 23,400 um2, and it keeps the block's edges:
PHY receive on the west, bundle output and configuration on the east, link
mask and test pins on the north, and the PLL loop filter's 30 x 30 um
keep-out at the southwest corner with the fabric clocks beside it. The
second chip's parts run at the 1.0 GHz figures and its software is written
for ECO 1, so the derivative is level ``mangerton_fec_wide``: ECO 1's
function synthesized afresh at 1.0 GHz and laid out anew, with spare cells
for a later metal-only change. Its limits are the 1.0 block's, with the
slot's area and aspect in place of the 1.0 outline.

13.1 Function and size
----------------------

The level's RTL and benches are the patched copy that make builds from
``eco/eco1`` in the level's own folder (``build/wide/source``). The copy is a
level setting of its own, outside the ECO settings, so the level has no ECO
name and no ECO stage. Synthesis uses the 1.0 block's script, barred cells
and 1.0 ns constraints. Its netlist is byte-identical to the one that the
1.0 GHz ECO level synthesizes from the same copy for its checks. The table
gives its size beside release 1.0.1's after ECO 1.

.. table:: Size of the derivative and of release 1.0.1 after ECO 1

   ================================== ======================= =======================
   Item                               Release 1.0.1 + ECO 1   Derivative
   ================================== ======================= =======================
   Synthesized cells                  64,031 + 168 patch      64,110
   Registers                          12,001 + 20             12,021
   Standard-cell area (LEF)           9,185.4 + 19.4 um2      9,201.5 um2
   Spare cells                        none                    720, 94.5 um2
   Routed standard cells              71,207                  72,100
   Routed standard-cell area          10,639.5 um2            10,723.1 um2
   ================================== ======================= =======================

13.2 Outline
------------

The outline is derived as in section 9, with the die 1 tall to 1.5 wide and
the spare cells' area S added to the synthesized area C, because the spares
are created after global placement:

   (W - 2m) (W / 1.5 - 2m) - M - (K - m)^2 = (C + S) / 0.54

With C = 9,201.5 um2 and S = 94.478 um2 (section 13.10), W = 186.59 um. The
core rounds up to 3,416 sites and 453 rows, so the die is 186.624 x
124.470 um (23,229.1 um2, width over height 1.4994) against the slot's
23,400 um2 and 1.497 to 1.503. The spare area is a level setting that the
floorplan stage and the floorplan check both add. As in section 9, the stage
keeps this outline for every later netlist and stops at a fill over 55%.

13.3 Bands and the west edge
----------------------------

Four link bands run west to east, link 0 lowest, and each link's logic is
held in its band. Band 0 reaches 8.07 um above the keep-out, so that link 0's
PHY pins enter on the west edge inside it, and the other three share the rest
of the core equally.

.. table:: Band edges

   ====== ==================== =========== ================================
   Band   Rows (um)            Height      PHY pins on the west edge (um)
   ====== ==================== =========== ================================
   0      1.080 to 38.070      36.99 um    32.99 to 37.79, 0.096 um pitch
   1      38.070 to 66.420     28.35 um    40.00 to 64.00
   2      66.420 to 95.040     28.62 um    68.99 to 92.99
   3      95.040 to 123.390    28.35 um    97.02 to 121.02
   ====== ==================== =========== ================================

The keep-out takes the west edge up to 30 um. ``rst_link_n`` and
``phy_word_clk`` enter just above it (31.0 and 32.0 um), and the fabric
clocks come up the south edge just east of it (31.0 and 32.0 um), beside the
link clock's root cells at the bottom of band 0, as in the 1.0 block. Link
0's 51 PHY pins then fill the 4.8 um of band 0 above them, and the wires run
east over the keep-out's top edge to its marker lock.

The first placement, without regions, kept 89.3%, 17.0%, 32.8% and 84.1% of
the four links' cells in their bands and 19.1% of the core units' in the core
column (run r23): link 1 and the core units spread over the north-east
quarter. Each link's cells are therefore given a placement region over its
band, from the core's west edge to the core column, for global placement.
The core units join no region and keep to the column, the only core area
that no band takes. The regions are released before legalization, since
clock, port and repair buffers join no group and would otherwise be kept out
of every band. The floorplan check counts a link's cells, its unnamed gates
by the first named cell that they feed, inside its band, and holds each link
to at least 97%, two points under the least share measured with the regions
(98.9%).

13.4 Macros
-----------

A band is 28.35 um tall, less than a macro's 33.6 um, so a link's macros
cannot stand inside its band, and four macros cannot stack in the core's
122.3 um. Links 0 and 1 therefore stack their pairs up from the south edge
of the core, and links 2 and 3 stack theirs down from the north edge, each
pair back to back with its pin edges out, as in the 1.0 block. The two
stacks overlap for 12.1 um at mid-height, so the north pairs stand one pair
width and two hold rooms (24.32 um) west of the south pairs, where the rows
between them are too short for a tap and are removed. Every macro stands R0
or MY, and the shortest row left is 20.41 um.

.. table:: Macro pairs (lower-left corner of the west macro)

   ====== ======================== ======================== ==============================
   Link   Delay-line pair (um)     Deskew pair (um)         Height of the pair (um)
   ====== ======================== ======================== ==============================
   0      72.903, 1.104            146.394, 1.104           1.104 to 34.704, in band 0
   1      72.903, 34.704           146.394, 34.704          34.704 to 68.304, 28.35 in band 1
   2      48.583, 56.160           122.074, 56.160          56.160 to 89.760, 23.34 in band 2
   3      48.583, 89.760           122.074, 89.760          89.760 to 123.360, 28.32 in band 3
   ====== ======================== ======================== ==============================

The delay pairs stand where the west units' share of a link's logic (0.47)
ends, counted over the shorter of the two sections that the stagger makes,
the north links' west part and the south links' east part. The deskew pairs
of the south links stand beside the core column, and those of the north
links one stagger west, so that their east macros face logic of their own
band. Hold rooms of 3.6 um (delay lines) and 3.8 um (deskew buffers) lie in
front of every pin edge, room for five delay cells per driven input at half
density.

13.5 Core column and the east edge
----------------------------------

The core column runs up the east edge from x = 166.914 um, 18.63 um wide,
the core units' 1,228.7 um2 at 54% over the core's height. Lane k's 64 output
bits leave on the east edge inside band k, beside the path from link k's
deskew pair through the reader, and the configuration port, the bundle
handshake, ``clk_core`` and ``rst_core_n`` share the middle of the edge
between lanes 1 and 2 (section 13.6). The core clock tree starts from
``clk_core`` there.

13.6 Slot
---------

The second chip's slot was written before the first layout from the pin
plan below (``flow/slot_wide.plan``), which ``scripts/slot_plan.py`` expands
into the slot file ``flow/slot_wide.txt``. Each group's pins are spread
evenly over its span, in the order given, on the layer's tracks. The slot
file also gives the outline, and the supply pins' layer alone (M7), since
their straps follow the grid. The keep-out is the 30 x 30 um square at the
southwest corner, closed on every layer. The pins stage places every signal
pin from the slot file, and make signoff holds the level's abstract to it.

.. table:: Pin plan of the second chip's slot

   ====== ====== ==================== ===================================================
   Edge   Layer  Span (um)            Pins, in order along the edge
   ====== ====== ==================== ===================================================
   South  M5     31.0 to 32.0         ``clk_fab_hi``, ``clk_fab_lo``
   West   M4     31.0 to 32.0         ``rst_link_n``, ``phy_word_clk``
   West   M4     33.0 to 37.8         ``phy_rx_valid[0]``, ``phy_rx_data[0:49]``
   West   M4     40.0 to 64.0         ``phy_rx_valid[1]``, ``phy_rx_data[50:99]``
   West   M4     69.0 to 93.0         ``phy_rx_valid[2]``, ``phy_rx_data[100:149]``
   West   M4     97.0 to 121.0        ``phy_rx_valid[3]``, ``phy_rx_data[150:199]``
   East   M4     4.0 to 34.0          ``bundle_out_data[0:63]``
   East   M4     40.0 to 56.0         ``bundle_out_data[64:127]``
   East   M4     57.0 to 77.0         ``cfg_req_valid``, ``cfg_req_ready``,
                                      ``cfg_req_data[0:63]``, ``cfg_rsp_valid``,
                                      ``cfg_rsp_ready``, ``cfg_rsp_data[0:63]``,
                                      ``clk_core``, ``rst_core_n``, ``bundle_out_valid``,
                                      ``bundle_out_ready``, ``bundle_out_marker``,
                                      ``bundle_out_lanes[0:3]``
   East   M4     78.0 to 94.0         ``bundle_out_data[128:191]``
   East   M4     97.0 to 121.0        ``bundle_out_data[192:255]``
   North  M5     40.0 to 44.0         ``rate_sel``, ``scan_clk``, ``scan_en``, ``scan_mode``
   North  M5     50.0 to 130.0        ``scan_in[0:15]``, ``scan_out[0:15]``
   North  M5     160.0 to 170.0       ``link_mask[0:3]``
   ====== ====== ==================== ===================================================

13.7 Paths across the die
-------------------------

Three kinds of path cross the die from west to east: a link's PHY register to
its delay line, its correction to the deskew write, and the deskew read to
the bundle output. The table gives the worst of each at SS in ``high_rate``
on the routed layout (``make crossing-paths``), with its length from launch
to capture pin and the delay that the 1.0 ns period leaves it after the
clock's uncertainty, the capture's setup and the launch's clock-to-output
(delay plus slack).

.. table:: Worst crossing paths at SS, ``high_rate`` (run r26)

   ================================ ====== ========= =========== ===========
   Path                             Link   Length    Delay       Allowed
   ================================ ====== ========= =========== ===========
   PHY register to delay line       0      87.8 um   260.7 ps    825.9 ps
                                    1      59.3 um   282.3 ps    828.2 ps
                                    2      54.4 um   338.3 ps    835.4 ps
                                    3      57.3 um   255.2 ps    850.9 ps
   Correction to deskew write       0      15.2 um   524.4 ps    843.1 ps
                                    1      37.2 um   479.4 ps    837.6 ps
   Deskew writer to deskew write    0      12.6 um   719.8 ps    831.2 ps
                                    3      40.3 um   688.8 ps    827.9 ps
   Deskew read to reader            2      73.6 um   129.4 ps    699.7 ps
                                    3      62.8 um   137.0 ps    695.6 ps
   Reader to bundle output          0      25.2 um   189.0 ps    316.7 ps
   ================================ ====== ========= =========== ===========

The longest, link 0's marker lock to its delay line over the keep-out, is
88 um and 261 ps, under a third of what the period allows. The deskew
writer's own selection logic, not the distance, sets the tightest of them
(+111.4 ps), and a lane's output leaves the reader with 127.7 ps or more.

13.8 Clock trees
----------------

The link tree's root is the glitch-free multiplexer beside the keep-out, and
a trunk on M6 and M7 carries it to the middle of the link bands, where a
balanced tree starts. On the wider die the trunk runs about 110 um from the
root, shorter than the 1.0 block's 150 um, and the balanced tree spans about
83 um each way along the bands against 53 um on the 1.0 die, so its budget
takes a level more. The budget is set stage by stage at SS, against 420 ps
of insertion through the multiplexers and 80 ps of skew.

.. table:: Link tree budget of the derivative at SS

   ============================================ ========== ====================
   Stage                                        Budget     Measured (run r26)
   ============================================ ========== ====================
   Input and port buffer                        25 ps      19.2 ps
   Clock gate                                   30 ps      12.0 ps
   OR                                           30 ps      20.2 ps
   Scan multiplexer                             30 ps      20.0 ps
   Trunk, about 110 um, two large buffers       80 ps      52.3 ps
   Balanced tree, up to six levels              205 ps     119.2 ps
   Total                                        400 ps     243.0 ps
   ============================================ ========== ====================

The measured column follows the clock of one of link 3's correction
registers at the north-east end of the bands. The core tree starts from
``clk_core`` in the middle of the east edge and must stay within 350 ps of
insertion and 80 ps of skew, and the layout's shortest link-clock phase must
be 450 ps or more. The link reset's synchronizer stands with the link
clock's root cells beside the keep-out, where ``rst_link_n`` enters. No region
holds it, and in the first layouts global placement put it in the core
column, 150 um from link 0's west end.

13.9 Power grid
---------------

The grid is the 1.0 block's, laid out on the new outline, with its M7
supply straps at half the pitch: rails on M1 and M2, M5 and M6 straps at
5.4 um, and M7 straps at 2.7 um, which carry the supply pins. The second
chip's M8 straps are taken to cross each unit every 36 um from 18 um above
its south edge, as the first chip's do, so each M7 strap has three feed
points (18, 54 and 90 um), 387 in all. The top row lies 34.5 um below the
north edge, where link 3's macros draw their current. With the M7 straps at
5.4 um as in the 1.0 block, the drop there reached 2.93% against 3%, and
halving the M6 pitch instead gained 0.03 points (run r24). Static drop must
stay within 3% per rail with 2.0 mW per macro, and the level's layout gives
2.06% on VDD and 1.91% on VSS, worst beside link 3's delay-line macros at
the north edge (run r24).

Six units stacked in the second chip's column start 124.47 um apart, which
is not a multiple of the strap pitch, so the chip's straps cross each unit at
a different height. For abutting units in a column fed like the first chip's
block, the first row lies 1.5 to 24.1 um above a unit's south edge, and the
offset of 18 um taken here leaves the longest reach to the north edge
(34.5 um, against 8.8 to 31.4 um at the other five).

13.10 Spare cells
-----------------

Spare cells let a later functional change use wires and vias alone. Their
kinds are those of ECO 1's patch as mapped at 1.0 ns (168 cells of 23 kinds),
with the block's scan flop in place of the patch's flop, and buffers and tie
cells of both polarities added. A cluster holds one of each gate kind, two
inverters, two buffers, a tie cell of each polarity and three scan flops, 30
cells in 14.6 um of row. The flops are 10% of a cluster, near the patch's
12%.

.. table:: Contents of every spare cluster

   ====================================================================== =======
   Cells                                                                  Count
   ====================================================================== =======
   ``SDFHx1`` (the block's scan flop)                                     3
   ``AND2x2``, ``AND3x1``, ``AND4x1``, ``AND5x1``, ``AO21x1``,            1 each
   ``AO221x1``, ``AO32x1``, ``AO331x1``, ``AO33x2``, ``AOI21x1``,
   ``NAND2x1``, ``OA211x2``, ``OA222x2``, ``OA331x1``, ``OA332x1``,
   ``OA33x2``, ``OAI21x1``, ``OAI22x1``, ``OR2x2``, ``OR3x1``, ``OR4x1``
   ``INVx1``, ``BUFx2``                                                   2 each
   ``TIEHIx1``, ``TIELOx1``                                               1 each
   ====================================================================== =======

The spares number about 1% of the placed cells: 24 clusters of 30, 720 cells
of 94.478 um2 (LEF area), against about 72,000 placed cells. Eighteen
clusters stand on a grid of six columns by three rows over the link bands,
and six up the core column, where ECO 1's cells fell, so the core column has
a quarter of the clusters for a tenth of the core. A grid cell of the link
area is 27.6 x 40.8 um, whose farthest point lies 34.2 um (Manhattan) from its
centre, so every register must lie within 40 um of a cluster, leaving room
for clusters that stand off a macro. Every cluster holds one of each kind.

The spares are created after global placement and after the chains are
stitched, once the tie cells' fan-out is repaired and before legalization,
on free sites nearest each grid point. Their inputs are tied to the
cluster's low tie cell and their outputs drive nothing. Every spare is
placed FIXED, and the gates, inverters, buffers and tie cells and the tie
nets are dont_touch, so that repair neither resizes nor removes them. The
spare flops are not, since a dont_touch flop stops the clock tree builder.
They take no clock, sit on no chain and are counted apart by the chain check.
``check-spares`` counts the spares by kind after the tree and repair and on
the final layout, and measures the distance bound.

.. table:: Spare clusters on the final layout (centre of each cluster, um)

   ======= ================= ======= ================= ======= =================
   Cluster Centre            Cluster Centre            Cluster Centre
   ======= ================= ======= ================= ======= =================
   00      14.850, 30.645    08      71.334, 70.875    16      114.804, 103.005
   01      42.498, 21.465    09      97.794, 62.235    17      153.090, 103.005
   02      66.852, 21.465    10      125.442, 53.595   18      176.202, 11.205
   03      97.794, 21.465    11      153.090, 70.875   19      176.202, 31.725
   04      125.442, 21.465   12      14.850, 103.005   20      176.202, 51.975
   05      139.104, 21.465   13      42.498, 103.005   21      176.202, 72.495
   06      14.850, 62.235    14      71.334, 103.005   22      176.202, 92.745
   07      42.498, 62.235    15      97.794, 103.005   23      176.202, 113.265
   ======= ================= ======= ================= ======= =================

Clusters 18 to 23 stand in the core column. Cluster 00's grid point falls in
the keep-out and cluster 05's beside the south deskew macros, so they stand
9.2 and 14.0 um off it, and clusters 02, 08, 10, 11 and 16 stand off a macro
or a hold room too. The worst register lies 34.0 um from its cluster (run
r26).

14. Metal-only ECO 2
====================

ECO 2 adds a sticky flag of the health mask to the wide derivative after its
release. The change is made on the derivative's routed database from its
spare cells, with wires and vias alone, as a level of its own,
``mangerton_fec_wide_eco2``, in ``build/wide_eco2/``.

14.1 Function and expected failures
-----------------------------------

``DESKEW_FLAGS[15:12]`` holds ``health_masked``, an RW1C flag for each link
that is set at every ``clk_core`` edge at which the link's health mask
register is 1 and is cleared by a write of 1 once the mask has fallen, or by a
core reset (interface specification, sections 5, 7 and 8). The RTL change
(``eco/eco2/rtl.patch``) is made to ``config_regs`` after ECO 1's patches and
adds no port. The derivative's own benches, patched by ECO 1 alone, are run
unchanged at 1.0 GHz on the RTL after ECO 2 (``make
LEVEL=mangerton_fec_wide_eco2 eco-expected``).

The released top bench fails exactly the four checks below, all in its
``registers`` run, where links 0, 2 and 3 are masked by health before the
overflow. Its next read, after writing ``0xFFFFF7FF``, passes because that
write clears bits 15:12 too.

.. table:: Expected failures of the derivative's released top bench

   ============================================================================================================== ========================================
   Message                                                                                                        Why it fails
   ============================================================================================================== ========================================
   ``DESKEW_FLAGS after overflow (0000000c) reads 0000d0f0, expected 000000f0 under mask ffffffff``               First read after the health masks of
                                                                                                                  links 0, 2 and 3, whose flags read 0xD
   ``DESKEW_FLAGS after overflow and lock loss (0000000c) reads 0000d8f0, expected 000008f0 under mask ffffffff`` No write has cleared the flags, and the
                                                                                                                  lock loss sets none
   ``DESKEW_FLAGS after writing 0 (0000000c) reads 0000d8f0, expected 000008f0 under mask ffffffff``              A write of 0 clears no flag
   ``DESKEW_FLAGS after clearing overflow (0000000c) reads 0000d800, expected 00000800 under mask ffffffff``      The write of ``0x000000F0`` clears
                                                                                                                  bits 7:4 only
   ============================================================================================================== ========================================

The released unit bench fails exactly one check, in the same way.

.. table:: Expected failures of the derivative's released unit bench

   ========================================================= ===================================================
   Message                                                   Why it fails
   ========================================================= ===================================================
   ``read 000c: status 0 value 00004222, expected 00000222`` Link 2 was masked by health in the health window
                                                             cases before it, so bit 14 reads 1 beside link 1's
                                                             late, overflow and left flags
   ========================================================= ===================================================

14.2 Level, start and method
----------------------------

The level starts from the derivative's final database
(``build/wide/flow/final``), which make rebuilds at level
``mangerton_fec_wide`` where that build is not current. Its synthesized
netlist is the patched copy's, mapped at 1.0 ns with the block's script, and
is the reference of the equivalence checks. No cell is added, removed, moved
or resized: the patch is a netlist of 19 named spares
(``eco/eco2/netlist_patch.v``).

The patch's connections to the start's nets (``eco/eco2/connections.txt``)
are written by ``scripts/eco2_connections.py`` from the start's final
netlist, DEF and chain report, each with the register or cone that shows what
it carries. Register pins are taken by name, and the write decode is the
input that the late, overflow and left flags' gates share. A net that must
carry a function of registers (the true value of a health mask, the core
reset's complement, the request's decode bits and the global decode) is found
by simulating the netlist's logic on 1,024 random vectors with each cell's
Liberty function. Of the nets that match, the one whose driver stands nearest
to the cluster is taken. The clock and scan-enable leaves are those of the
flop nearest to the cluster on an ungated core leaf, and the chain links are
chosen as section 14.4 describes. ``make LEVEL=mangerton_fec_wide_eco2
eco-connections`` writes the list again from the start and fails where it
differs from the committed list. ``make signoff`` runs it among the level's
checks.

The stage (``make LEVEL=mangerton_fec_wide_eco2 eco-stage``) runs in four
steps:

1. The patch is read and checked against the database. It stops on an
   instance that is not a free spare of the named kind, on a connection that
   names nothing and on a spare used twice (``make eco-metal-selftest`` shows
   each stop once). The spares are connected, every unused input to its
   cluster's low tie, and the patch is timed on wires estimated from the
   placement, setup at SS and hold at FF.
2. The nets that lost a pin lose their wiring and are routed anew where it
   lies on M2 to M4 alone. A net that also reaches above M4 is cut at one
   piece on M2 to M4 instead, by the rules in the header of
   ``scripts/eco_split.py``. The 10 nets that lost a pin all lie on M2 to M4,
   so no net is cut (run r62).
3. The changed connections are routed on M2 to M4 in a session in which every
   other net's wiring is held as special wires. A tapped net keeps its wiring
   and gets a branch from one of its own wires on M2 to M4 near its new pins,
   which the router sees as a pin of the net. That wire is at least 0.15 um
   long (``ECO_TAP_LENGTH``), since a branch from a shorter piece can meet the
   vias at the piece's end (a short on V2 in run r54).
4. The routes are spliced into the patched DEF, the database is read back
   from it with the start's dont_touch and lock marks, and its wiring and
   rules are checked (no router violation and no open, dead end or overlap
   is accepted) and extracted.

14.3 Patch
----------

The table gives the used spares. The flags' next state has the form that
synthesis gave the late, overflow and left flags:
``(hm | flag) & (hm | !write_flags | !wd) & !reset``.

.. table:: Used spares

   ======================= ========= ================================================================
   Spare                   Cluster   Function
   ======================= ========= ================================================================
   ``SDFHx1_0``, ``_1``    19        Flags of links 0 and 1
   ``NAND2x1_0``           19        True value of link 1's health mask (both inputs on its ``QN``)
   ``OA331x1_0``           19        Next state of flag 0
   ``OA332x1_0``           19        Next state of flag 1 (``C2`` tied low)
   ``INVx1_0``, ``_1``     19        Flags 0 and 1 from the flops' ``QN``
   ``SDFHx1_0``, ``_1``    20        Flags of links 2 and 3
   ``OA331x1_0``           20        Next state of flag 2
   ``OA332x1_0``           20        Next state of flag 3 (``C2`` tied low)
   ``INVx1_0``, ``_1``     20        Flags 2 and 3 from the flops' ``QN``
   ``AND4x1_0``            20        Opcode READ and address bits 1:0 zero
   ``AND5x1_0``            20        Read of ``DESKEW_FLAGS``: executing, global, word 3
   ``AO21x1_0``            20        Response bit 12
   ``AO221x1_0``           20        Response bit 14 (``B1``, ``B2`` tied low)
   ``AO21x1_0``            21        Response bit 13
   ``AO221x1_0``           21        Response bit 15 (``B1``, ``B2`` tied low)
   ======================= ========= ================================================================

Each flag flop holds the flag, so its ``QN`` carries the complement, as on
every flop of the block. Synthesis left a net for the write decode of
``DESKEW_FLAGS`` (its complement drives the late, overflow and left flags'
gates) but none for the read decode, which the patch builds from the request
register's bits. The response register's next state of bits 15:12 is read as
it is and ORed with the flag, since every older read returns zero in those
bits of ``DESKEW_FLAGS``. The health mask registers of links 0, 2 and 3 each
drive an inverter, whose output carries the mask. Link 1's drives none, so
the patch reads its ``QN`` and inverts it on the ``NAND2x1`` spare.

.. table:: Nets that the patch taps

   ==================================== ===================================================================
   Patch port                           Net and what it carries
   ==================================== ===================================================================
   ``health_masked_0``, ``_2``, ``_3``  Inverters beside ``u_health.health_masked[k]``, the register
                                        that ``LINK_STATUS[3]`` reads
   ``health_masked_1_n``                ``QN`` of ``u_health.health_masked[1]``
   ``write_data_n[3:0]``                ``QN`` of ``u_config.write_data[15:12]``
   ``write_flags_n``                    Complement of the write decode of ``DESKEW_FLAGS``
   ``reset_n_south``, ``_north``        Two buffers of the core reset's tree (complement of the reset)
   ``executing``, ``global_hit``,       ``u_config.executing``, ``address[15:4] == 0``, ``address[2]``,
   ``address_2``, ``address_3``         ``address[3]``
   ``opcode_*_n``, ``address_*_n``      ``QN`` of ``u_config.opcode[1:0]`` and ``address[1:0]``
   ``response_next[3:0]``               Next state of ``u_config.cfg_rsp_data[15:12]``, whose ``D`` pins
                                        move to the patch's outputs
   ``clock_south``, ``_north``          ``clk_core`` leaves ``clknet_leaf_7`` and ``clknet_leaf_29``
   ``scan_enable_south``, ``_north``    Leaves of the ``scan_en`` tree beside clusters 19 and 20
   ``chain_tail[2:0]``                  ``QN`` of the first flop of the pair at which core chains 0, 1
                                        and 2 are opened (section 14.4)
   ==================================== ===================================================================

The patch uses clusters 19 to 21 in the core column, beside the registers
that it joins. Cluster 19 is the nearest to the health mask registers of
links 0 and 1, to the write data registers and to the write decode. Cluster
20 is the nearest to response bit 14, and cluster 21 to response bits 13 and
15. The mask registers of links 2 and 3 and response bit 12 lie between
clusters 19 and 20, and the request register between clusters 20 and 21.
Each chosen cluster holds every spare that the patch places in it.

14.4 Flops, clocks and scan
---------------------------

The flag flops take their clock from ungated ``clk_core`` leaves beside
them, ``clknet_leaf_7`` for cluster 19 and ``clknet_leaf_29`` for cluster
20. Each is the clock leaf of the flop nearest to its cluster among those on
ungated core leaves (``u_reader.skid_data[70]`` and
``u_health.gen_link[2].uncorrectable_sum[1]``), and the flag flops' scan
enables are the ``scan_en`` leaves of the same two flops. Their reset is
synchronous, through the ``C1`` input of the ``OA331`` and ``OA332`` gates.

Each core chain is opened between two neighbouring flops near the cluster of
its new flops. Of the pairs in which the first flop's ``QN`` drives the
second's scan input directly, over wiring on M2 to M4 alone, the one nearest
to the cluster is taken, so the link is routed anew and no wiring is cut
(section 14.2). The first flop's ``QN`` (``chain_tail[k]``) drives the first
new scan input, and the last new flop's ``QN`` (``chain_out[k]``) drives the
second flop's scan input. The chains keep their first and last flops and
their output buffers. Chains 0 and 1 open beside clusters 19 and 20, and
chain 2 about 30 um north of cluster 20, at its nearest such pair. The table
gives the pairs.

.. table:: Flops between which the core chains are opened

   ===== ================================================== ==================================================
   Chain First flop (drives the new flops)                  Second flop (its ``SI`` takes the last new flop)
   ===== ================================================== ==================================================
   0     ``u_reader.skid_data[70]``                         ``u_reader.bundle_out_data[72]``
   1     ``u_health.gen_link[2].uncorrectable_sum[0]``      ``u_health.gen_link[2].uncorrectable_sum[1]``
   2     ``u_health.gen_link[3].corrected_sum[14]``         ``u_health.gen_link[3].corrected_sum[10]``
   ===== ================================================== ==================================================

Every scan flop has only ``QN``, so a chain inverts once per flop and its
polarity follows from its length. The stage counts the new flops of chain
``k`` from the net that the patch reads as ``chain_tail[k]`` and writes the
chains' report (``build/wide_eco2/flow/eco2/scan_chains.rpt``), which the
scan shift check reads. The table gives the core chains after ECO 2, which
hold 663 flops each in the start (run r62).

.. table:: Core chains after ECO 2

   ===== ======= ================================= ============
   Chain Flops   New flops                         Polarity
   ===== ======= ================================= ============
   0     665     ``spare_19_SDFHx1_0``, ``_1``     Inverting
   1     664     ``spare_20_SDFHx1_0``             True
   2     664     ``spare_20_SDFHx1_1``             True
   ===== ======= ================================= ============

No hold cell can be added, and no spare buffer is needed: the estimate
before the route leaves hold room at FF at every new scan input and at every
scan input that a new flop drives (section 14.7).

14.5 Layers
-----------

The change routes on M2, M3 and M4 with vias V1 to V3. In the start, signal
wires take 1 to 5% of the track length over clusters 19 to 21 on M2, 28 to
43% on M3 and 12 to 20% on M4, by the start's spare map (``make
LEVEL=mangerton_fec_wide spare-map``). Every tapped net has a wire on those
layers near its new pins, from which its branch starts
(``build/wide_eco2/flow/eco2/branch_taps.txt``). The two clock leaves are
wired mostly on M2 to M4, with pieces on M5 (and M6 for ``clknet_leaf_29``),
and their branches start from an M2 wire of ``clknet_leaf_7`` and an M4 wire
of ``clknet_leaf_29``. M1, and V4 to M9, keep their shapes: ``[frozen]
layers`` holds them, with the grid straps on M6 and M7 and the link clock's
trunk. Every pin of a spare is on M1 and is reached through a V1 via, whose
M1 lies inside the pin, so the M1 mask is the start's while the frozen
check, which holds M1 by its via instances, counts those vias as changes
(section 14.9).

14.6 Estimates and the route
----------------------------

Each new net's length is estimated as the half perimeter of its pins. A
branch, and a net that lost a pin, is estimated as the distance from each new
pin to the nearest pin of the net at the start, summed over its new pins. The
table compares the estimates (``build/wide_eco2/flow/eco2/estimates.txt``)
with the route (``routed_lengths.txt``, run r62).

.. table:: Estimated and routed wire (um)

   ========================= ========== ========== ============================ ============ ============
   Net                       Estimate   Routed     Net                          Estimate     Routed
   ========================= ========== ========== ============================ ============ ============
   flag 0                    23.1       24.9       read request                 2.8          2.6
   flag 1                    45.5       48.1       read of the flags            24.0         27.3
   flag 2                    4.2        4.6        response bit 12              18.9         19.7
   flag 3                    25.0       26.3       response bit 13              9.8          10.2
   flag 0 complement         4.1        3.7        response bit 14              12.6         12.2
   flag 1 complement         5.2        5.4        response bit 15              11.8         11.4
   flag 2 complement         4.8        4.9        response next state (each)   9.8 to 17.7  10.6 to 18.3
   flag 3 complement         33.0       33.6       chain 0 to the new flops     0.7          1.8
   flag next state (each)    2.0 to 2.1 1.9 to 2.1 chain 1 to the new flops     0.6          2.7
   link 1's mask, true value 3.2        3.3        chain 2 to the new flops     30.6         35.4
   write decode branch       68.8       33.7
   ========================= ========== ========== ============================ ============ ============

Chain 2 is opened away from cluster 20 (section 14.4), so its link to the
new flop and the complement of flag 3, which returns to the chain, are the
longest scan links. A net that lost a pin is routed anew, so its routed
figure is its whole route. For a tapped net the routed figure is its branch
alone.

14.7 Timing before the route and the touched endpoints
------------------------------------------------------

Before the first route the patch is timed on placement estimates
(``build/wide_eco2/flow/eco2/estimate_timing.txt``, run r62). The tightest
new input is the scan input of ``spare_19_SDFHx1_0``, which chain 0's flop
``u_reader.skid_data[70]`` drives, at 15.6 ps of hold at FF. Every scan input
that a new flop drives holds 16.5 ps or more, every new ``D`` holds 35.8 ps
or more, and the response register's bits 15:12 keep 187.0 ps of setup at
SS. The stage stops when the hold at a new input or at a pin that the patch
drives is under the flow's routed hold margin of 5 ps.

The touched endpoints are the data pins that changed nets reach (through
gates, from the used spares' outputs too), the data pins of every register
on a clock leaf that gained a sink, and the endpoints of paths launched from
those registers. ``make eco-touched`` reads them in a session per mode and
corner from the saved database and its parasitics, and reads the start alike
(``build/wide_eco2/flow/eco2_touched/touched.txt``). The table gives the
readings at FF.

.. table:: Touched endpoints at FF, before and after

   ============================================================== ============ ============
   Reading                                                        Start        ECO 2
   ============================================================== ============ ============
   Touched endpoints                                              417          417
   Worst hold at a touched endpoint                               +11.5 ps     +11.1 ps
   Worst hold of a path from a touched leaf                       +10.5 ps     +10.8 ps
   Worst setup of a path from a touched leaf, SS                  +147.1 ps    +145.9 ps
   Sinks of the two touched leaves, arrival at FF, ``high_rate``  93.2 to 96.2 ps 93.6 to 96.7 ps
   ============================================================== ============ ============

14.8 Spares after the change
----------------------------

At this level the spare check takes the list of used spares that the stage
writes from the patch (``SPARE_USED_LIST``). It counts used and free spares
together against section 13.10, finds each listed spare connected as the
patch says and every other spare tied with its output free, fails on a used
spare that the list lacks and on a listed spare still tied, and holds every
tie net dont_touch. Using spares empties clusters, so the 40 um bound is not
held here: the check reports the farthest register from a free spare of
each kind instead. The patch uses 19 spares (7 in cluster 19, 10 in cluster
20 and 2 in cluster 21), and 701 of the 720 stay free
(``build/wide_eco2/flow/eco2/spares_used.txt``, run r62). The farthest
register lies 40.0 um from a free ``OA331x1`` (run r75).
``doc/wide_eco2/spare_map.txt`` marks each spare used or free.

14.9 Targets
------------

The level's targets are the derivative's limits, with the second chip's
slot and the change's own goals, and the own checks at the 1.0 GHz figures.
The table gives the figures of run r75.

.. table:: Targets and results of ECO 2 (run r75)

   ============================================= ================== ==================
   Item                                          Limit or goal      Measured
   ============================================= ================== ==================
   Setup, every mode, SS                         0 ps               +94.7 ps
   Hold, every mode, SS and FF                   0 ps               +5.9 ps
   Cells added, removed, resized, moved          0, 0, 0, 0         0, 0, 0, 0
   Nets rerouted                                 104                52
   Held layers (M1, V4 to M9) unchanged          every layer        V4 to M9; M1 by
                                                                    its mask only
   Clock skew per domain, SS and FF              80 ps              31.3 ps
   Insertion, ``clk_core``                       350 ps             155.8 ps
   Insertion through the link multiplexers       420 ps             286.3 ps
   Shortest link-clock phase, layout             450 ps             479.7 ps
   Static drop, VDD and VSS                      3%                 2.12%, 1.90%
   SLVT share                                    35%                0.56%
   Scan chains                                   16, within one     core 665, 664,
                                                 flop per domain    664; 11 x 774,
                                                                    2 x 775
   Decode latency                                224 cycles         181
   Payload at high rate (bench)                  194 Gb/s           194.62 Gb/s
   Rate-switch resume (bench)                    416 cycles         393
   New ``D`` and scan inputs, hold at FF         5 ps               11.1 ps or more
   Touched endpoints, hold at FF                 5 ps               11.1 ps or more
   Spares by kind, used and free                 the spare list     720, 19 used
   ============================================= ================== ==================

The frozen check holds M1 by its via instances and counts the 48 nets with
new or taken V1 vias as M1 changes (run r75), although every such via lies
inside the M1 pin of the cell under it. That item stands open in
``signoff/pending`` with a reason that begins 'tool:', and ``make check-m1``
holds the M1 mask instead, comparing the flattened M1 of the final GDS with
the derivative's by XOR: they are equal (run r75). The flow's timing reports follow the derivative's
tightest paths by name (``flow/wide_eco2_paths.txt``) before and after the
change: the core reset to ``cfg_rsp_valid``, the marker compare, ``scan_en``
into the fabric clock gates and hold in ``scan_shift``.
