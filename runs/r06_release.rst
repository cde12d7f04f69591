.. ----------------------------------------------------------------------------
.. r06_release.rst
.. Release 1.0 run from a clean checkout
.. ----------------------------------------------------------------------------

==========================================
r06: release 1.0 run from a clean checkout
==========================================

r06 is ``make signoff`` on a fresh clone of commit ``8dac685`` with
``build/`` linked to an empty cache folder. It rebuilt the block from
synthesis to GDS, ran the whole sign-off command, the own checks, the
equivalence of the routed netlist, the assertion self-test, the hand-off
views with their read-backs and the timing reports, in 51 minutes 42 seconds.
Its figures are those of release 1.0.

.. code-block:: text

   PASS  slack        63 of 63 items passed, 394 s
   PASS  power        6 of 6 items passed, 2108 s
         note: activity is counted from 1968.34 to 12437.2 ns of the run's 16092.2
   PASS  ir           2 of 2 items passed, 2319 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS mangerton_fec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS scan shift, 16 chains
   PASS four-state, 2 runs
   PASS clock-tree
   PASS slvt-share, 0.57% of 71039 cells
   PASS latency, 181 of 224 cycles
   PASS pulse-width, shortest phase 478.1 ps
   Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0
   rs_solver: start_when_idle fired on +plant_busy_start
   rs_correct: first_aligned fired on +plant_late_word
   PASS handoff

1. Changes since r05
====================

**Power window.** The workload run now prints two figures,
``traffic_start_ns`` when every lane has joined the bundle (1,968.3 ns) and
``traffic_end_ns`` after its last traffic check (12,437.2 ns), and sign-off
counts activity only between them. r05's power was averaged over the whole
run of 16,092 ns, which includes the resets, the marker search and a closing
check of scan mode and both resets. Over the window, power rose from 151.4 to
153.7 mW and the drop on VDD from 2.29% to 2.32%. The figures were first
recorded by a whole run with ``--record`` on the same layout (SIGNOFF PASS,
28 passed and the record check not applicable, 43 minutes).

**Layout.** Nothing in the flow changed. The routed database, DEF, netlist
and SPEF are byte-identical to r05's. The GDS differs from r05's only in the
dates of its library and 129 structure headers.

2. Figures
==========

Setup and hold are sign-off's, over every mode at SS, TT and FF.

.. table:: r05 against r06

   ========================================= ===================== =====================
   Figure                                    r05                   r06
   ========================================= ===================== =====================
   Verdict                                   SIGNOFF PASS          SIGNOFF PASS
   Setup, worst (``scan_shift``, SS)         +56.8 ps              +56.8 ps
   Setup, ``high_rate``, SS                  +87.1 ps              +87.1 ps
   Hold, worst (``scan_shift``, SS)          +5.8 ps               +5.8 ps
   Hold at macro inputs, FF (flow)           +32.9 ps              +32.9 ps
   Hold at macro inputs, FF (sign-off)       +31.9 ps              +31.9 ps
   Placed cells                              71,039                71,039
   Standard-cell area                        10,618.6 um2          10,618.6 um2
   Die area (goal at most 23,012 um2)        23,011.2 um2          23,011.2 um2
   Static drop, VDD and VSS                  2.29%, 1.90%          2.32%, 1.92%
   Power, ``high_rate`` at TT                151.4 mW (whole run)  153.7 mW (traffic)
   Mutants, all and control                  29 of 30, 18 of 20    29 of 30, 18 of 20
   Line and branch coverage                  98.8%, 97.5%          98.8%, 97.5%
   Hand-off read-backs                       23 of 23              23 of 23
   ========================================= ===================== =====================

Sign-off's worst slack in each mode and corner is given below, in ps.

.. table:: Sign-off slack of r06

   ============== ========== ========== ========== ========== ========== ==========
   Mode           Setup SS   Setup TT   Setup FF   Hold SS    Hold TT    Hold FF
   ============== ========== ========== ========== ========== ========== ==========
   ``high_rate``  +87.1      +190.0     +239.4     +20.8      +12.6      +5.8
   ``low_rate``   +87.1      +190.0     +239.4     +20.8      +12.6      +5.8
   ``scan_shift`` +56.8      +160.9     +214.9     +5.8       +6.8       +7.6
   ============== ========== ========== ========== ========== ========== ==========

3. Timing reports
=================

``make timing-reports`` reads the routed database and the flow's extraction,
one session a mode and corner, and writes ``build/handoff/timing/``. TNS is 0
in every pair. Each report counts 40 unconstrained endpoints in the
functional modes and 24 in ``scan_shift``: the 22 request bits that the block
does not read, ``phy_word_clk`` (a clock output), the core reset
synchronizer's first stage and, in the functional modes, the 16 chain heads'
scan inputs, which ``scan_en`` at 0 disables. Sign-off's own figures differ
from these by up to 10.2 ps in setup, in ``high_rate`` at SS, where the two
take the port budgets' clock reference from different registers, and by up
to 1.3 ps in hold.

.. table:: Timing reports of r06, in ps

   ============== ====== ========== ========= ========== =========
   Mode           Corner Setup WNS  Setup TNS Hold WNS   Hold TNS
   ============== ====== ========== ========= ========== =========
   ``high_rate``  SS     +76.9      0         +21.0      0
   ``high_rate``  FF     +238.6     0         +6.6       0
   ``low_rate``   SS     +76.9      0         +21.0      0
   ``low_rate``   FF     +238.6     0         +6.6       0
   ``scan_shift`` SS     +59.9      0         +4.5       0
   ``scan_shift`` FF     +217.9     0         +7.9       0
   ============== ====== ========== ========= ========== =========

The worst path of each pair is summarized below from the reports. Times are
from the clock's source edge, with propagated clocks.

**high_rate and low_rate, SS, setup, +76.9 ps.** The core reset
synchronizer's second stage (clock at 161.5 ps) to ``link_mask[0]``. Data
reaches the port at 496.0 ps. The port's 550 ps output budget is taken from
the receive pointer synchronizers' clock at 1,139.9 ps, which with 30 ps of
uncertainty and 13 ps of reconvergence credit requires it by 572.9 ps. What
limits it is the synchronized reset's fan-out: 270 ps of buffering and gating
lie between the flop and the mask outputs that it forces low.

**high_rate and low_rate, SS, hold, +21.0 ps.** A scan shift path inside
link 2's correction unit, ``word_data[2][21]`` (clock at 245.4 ps, 243.5 ps
in ``low_rate``) to the scan input of ``word_data[2][28]`` (clock at
291.3 ps). The data arrives at 306.0 ps against 285.0 ps required. It is
limited by the 45.9 ps of clock skew between the two flops' leaves, which
the launch flop's 60.4 ps clock-to-output covers with no buffer between
them.

**high_rate and low_rate, FF, setup, +238.6 ps.** ``bundle_out_ready`` to
``u_reader.bundle_out_data[99]``. The input budget of 550 ps is taken from
the configuration registers' clock at 102.4 ps, so the pin changes at
652.4 ps, and data arrives at 810.6 ps against 1,049.1 ps required. The
input budget and the ready input's fan-out to the output data registers
limit it.

**high_rate and low_rate, FF, hold, +6.6 ps.** ``cfg_req_data[35]`` to
``u_config.address[3]``. The pin's 0 ps hold budget is taken from the clock
at 87.9 ps, data arrives at 121.5 ps, and the register needs it until
114.9 ps (clock at 100.0 ps, 8 ps of uncertainty, 6.9 ps of hold). It is
limited by the 0 ps minimum delay that the interface gives the request
inputs.

**scan_shift, SS, setup, +59.9 ps.** ``scan_en`` to the test enable of the
low-rate fabric clock gate, ``u_link_clock.u_gate_lo.u_cell/SE``, under its
1.0 ns bound. The pin's 500 ps budget is taken from the scan clock's arrival
at 345.8 ps, so it changes at 845.8 ps and reaches SE at 901.2 ps, against
961.1 ps with the gate's 38.9 ps setup. This is the tightest path of the
block. The bound ignores clock latency, while the pin's budget starts from
the scan clock's 345.8 ps of insertion, so that insertion limits it.

**scan_shift, SS, hold, +4.5 ps.** ``cfg_req_data[35]`` to
``u_config.address[3]`` on the scan clock. The budget is taken from the
clock at 281.7 ps, data arrives at 348.0 ps, and it is needed until
343.5 ps (clock at 326.4 ps). As in the functional modes, the request
inputs' 0 ps minimum delay limits it.

**scan_shift, FF, setup, +217.9 ps.** The same ``scan_en`` path as at SS:
the pin changes at 723.5 ps and reaches SE at 759.7 ps, against 977.7 ps
required.

**scan_shift, FF, hold, +7.9 ps.** A scan shift path inside the
configuration unit, ``u_config.tag[1]`` (clock at 173.1 ps) to the scan
input of ``u_config.tag[7]`` (clock at 204.7 ps). The data arrives at
204.6 ps against 196.7 ps required. It is limited by the 31.6 ps of skew
between the two leaves, less 23.5 ps of reconvergence credit.

4. Rate switch
==============

The rate-switch simulation (``make pulse-width``) switched ``rate_sel`` 20
times with both fabric clocks running, on the link clock root of the final
netlist with layout delays. The shortest link-clock phase was 478.1 ps
(limit 450 ps). The bench's rate-switch run in RTL saw a shortest phase of
500 ps, and its worst resume after a switch was 393 link cycles, against
four codeword times (416).

5. Not checked
==============

Five sign-off checks judged nothing: frozen (no ECO has been made), antenna
(the kit has no antenna rules), rebuilt (no rebuilt view is listed), levels
(the block is flat) and faults (no planted fault is listed). The DRC deck ran
on 50 of the die's 247 windows and left 29,006 markers in 12 rules that stock
blocks also break unjudged. The kit has no LVS deck, so only the metal and
vias were traced to the cells' pins. Sign-off's comparison of the routed
netlist with the RTL rests on random simulation for 383 of 38,674 compare
points, which the project's equivalence job proves. Every comparison holds
``scan_en`` at 0. The hold margin at the macro inputs is judged by the flow's
extraction and read from sign-off's timing tables, not by a sign-off item.
Power was measured at TT in ``high_rate`` only, without glitches. The macros
have no layout and typical-only views, so their figures are estimates. Fault
coverage was not measured.
