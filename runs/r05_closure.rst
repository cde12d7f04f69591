.. ----------------------------------------------------------------------------
.. r05_closure.rst
.. Closure run from a clean checkout
.. ----------------------------------------------------------------------------

=======================================
r05: closure run from a clean checkout
=======================================

r05 is ``make signoff`` on a fresh clone of commit ``bcc8932`` with
``build/`` linked to an empty cache folder. It rebuilt the block from
synthesis to GDS, ran the whole sign-off command, the own checks, the
equivalence of the routed netlist, the assertion self-test, the hand-off
views and the timing reports, in 56 minutes. The outline is now a
goal of the sign-off limits, at most 23,012 um2.

.. code-block:: text

   PASS  slack        63 of 63 items passed
   PASS  ir           2 of 2 items passed
         drop/VDD 2.2906 % (at most 3), 16 mV at gen_link[0].u_link.u_delay_line.u_bank1.u_macro
         drop/VSS 1.8971 % (at most 3), 13.3 mV at gen_link[0].u_link.u_delay_line.u_bank0.u_macro
   PASS  goals        4 of 4 items passed
         die_area_um2 23011 (at most 23012)
   PASS  record       18 of 18 items passed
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

1. Changes since r04
====================

**Outline.** The outline is a setting of the floorplan stage
(123.876 x 185.760 um, 23,011.2 um2), derived in the specification
(section 9). The stage still computes the outline that 54% gives the
netlist and stops when it rounds to another one. With the width set to
124.092 um by hand it stopped with ``the netlist needs a 123.876 x 185.760 um
outline``.

**Hold at the macro inputs.** The macros' view is typical only, with a flat
50 ps hold, and r04's worst hold path was a macro data input at +4.9 ps at
FF. The specification (section 8) now asks every macro input to keep 20 ps
beyond sign-off, derived from the kit's flops, which need up to 1.38 times
their typical hold at SS. Repair, routing and the ECO see the margin as 28 ps
of hold uncertainty at the macro clock pins, and report the real hold at the
macro inputs. Repair placed 232 more hold cells than in r04, and the ECO
found nothing left to mend.

.. code-block:: text

   eco: hold at the macro inputs 32.9 ps, target 20 ps met
   macro hold: eco  high_rate_fast  32.9 ps at gen_link[0].u_link.u_delay_line.u_bank1.u_macro/wdata_in[17]

**Assertions.** A top bench built with random start values failed in 2 of 3
runs at 1 ns, where ``start_when_idle`` fired before the link reset had
acted, and with that guarded, 6 of 12 runs failed in ``frame_ends_on_word``.
The four modules with assertions now enable them at the first reset through
a flag that drives nothing. The synthesized netlist is byte-identical to the
frozen one, and 24 random-start runs passed. ``make assertions-selftest``
plants a start while busy and a late word, and both assertions fire.

**Equivalence.** The reference's one unknown constant is the default of nine
one-hot multiplexers that the reference writer builds from ``if``/``else if``
chains in ``deskew_reader``, which the enclosing enables never select. The
job now leaves unknown values free. The synthesized (37 s), placed (57 s) and
routed (58 s) netlists proved equivalent to the RTL.

**Bench.** Every row of the collision table is checked at its cycle, the
scan-mode timing of the ports is checked, and saturation is checked in the
configuration unit bench, since no port run reaches it in the bench's time.

**Views.** ``make signoff`` now writes the hand-off views and reads each one
back, and writes setup and hold reports for every mode at SS and FF.

2. Figures
==========

The figures of r04 and r05 are compared below. Setup and hold are sign-off's,
over every mode at SS, TT and FF.

.. table:: r04 against r05

   ========================================= ===================== =====================
   Figure                                    r04                   r05
   ========================================= ===================== =====================
   Verdict                                   SIGNOFF PASS          SIGNOFF PASS
   Setup, worst (``scan_shift``, SS)         +45.8 ps              +56.8 ps
   Setup, ``high_rate``, SS                  +77.0 ps              +87.1 ps
   Hold, worst                               +4.9 ps (macro input) +5.8 ps (port)
   Hold at macro inputs, FF (flow)           +6.6 ps               +32.9 ps
   Hold at macro inputs, FF (sign-off)       +4.9 ps               +31.9 ps
   Placed cells                              70,634                71,039
   Standard-cell area                        10,579.1 um2          10,618.6 um2
   Die area (goal at most 23,012 um2)        23,011.2 um2          23,011.2 um2
   Static drop, VDD and VSS                  2.32%, 1.92%          2.29%, 1.90%
   Power, workload run                       153.2 mW              151.4 mW
   Mutants, all and control                  28 of 30, 18 of 20    29 of 30, 18 of 20
   Line and branch coverage                  98.5%, 97.1%          98.8%, 97.5%
   ========================================= ===================== =====================

The six mode and corner pairs of the timing reports (``make
timing-reports``, one session a corner, the flow's extraction) are given
below. Sign-off's own figures differ from them by up to 10.2 ps in setup, in
``high_rate`` at SS, where the two take the port budgets' clock reference
from different registers, and by up to 1.3 ps in hold.

.. table:: Timing reports of r05

   ============== ====== ========== ========== ================================================
   Mode           Corner Setup WNS  Hold WNS   Worst setup path, worst hold path
   ============== ====== ========== ========== ================================================
   ``high_rate``  SS     +76.9 ps   +21.0 ps   core reset synchronizer to ``link_mask[0]``;
                                               a scan shift path inside ``u_correct``
   ``high_rate``  FF     +238.6 ps  +6.6 ps    ``bundle_out_ready`` to the output data;
                                               ``cfg_req_data[35]`` to ``u_config.address``
   ``low_rate``   SS     +76.9 ps   +21.0 ps   as ``high_rate``
   ``low_rate``   FF     +238.6 ps  +6.6 ps    as ``high_rate``
   ``scan_shift`` SS     +59.9 ps   +4.5 ps    ``scan_en`` to the low-rate clock gate's SE;
                                               ``cfg_req_data[35]`` to ``u_config.address``
   ``scan_shift`` FF     +217.9 ps  +7.9 ps    ``scan_en`` to the low-rate clock gate's SE;
                                               a scan shift path inside ``u_config``
   ============== ====== ========== ========== ================================================

TNS is 0 in every pair. The setup limit at SS in the functional modes is the
core reset's path to the link mask and the bundle data behind
``bundle_out_ready``, both against their 550 ps budgets. In ``scan_shift``
it is ``scan_en`` under its 1.0 ns bound into the fabric clock gates. The
worst hold is a configuration input against its 0 ps minimum. Each report
counts 40 unconstrained endpoints in the functional modes and 24 in
``scan_shift``: the 22 request bits that the block does not read,
``phy_word_clk`` (a clock output), the core reset synchronizer's first stage
and, in the functional modes, the 16 chain heads' scan inputs, which
``scan_en`` at 0 disables.

The rate-switch simulation (``make pulse-width``) switched the rate 20 times
with both fabric clocks running. Its shortest link-clock phase was 478.1 ps
with layout delays, and the bench's was 500 ps in RTL. The worst resume after
a switch was 393 link cycles, against four codeword times (416).

3. Not checked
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
extraction, not by sign-off. Power is averaged over the whole workload run,
whose last 3.7 us are scan-mode and reset checks. The macros have no layout
and typical-only views, so their figures are estimates.

The sign-off figures of r05 were first recorded by a whole run with
``--record`` on the same layout (SIGNOFF PASS, 28 passed, 6 not applicable,
46 minutes), since the record check compares each run against the recorded
figures within 2%. The commits after ``bcc8932`` change only the
documents, CI and self-tests, not the flow or the design.
