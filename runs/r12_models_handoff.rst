.. ----------------------------------------------------------------------------
.. r12_models_handoff.rst
.. Hand-off views of releases 1.0.1 and 1.1 after the models' change
.. ----------------------------------------------------------------------------

======================================================================
r12: hand-off views of releases 1.0.1 and 1.1 after the models' change
======================================================================

r12 wrote the hand-off views of both released levels again after the change
of the ``scan_shift`` timing models (commit ``6c77b40``), by ``make
handoff`` and ``make handoff-selftest`` for ``mangerton_fec`` and
``mangerton_fec_1g25``. No layout stage ran for the grade, whose final
database in the cache was r11's. The 1.0 GHz final database was rebuilt by
``make final gds`` from the frozen scripts on this machine, as the start of
ECO 1.

1. Byte identity
================

The 1.0 GHz synthesized netlist and final database, DEF, netlist and SPEF
are byte-identical to r10's, whose build was kept on this machine. The GDS
differs in 780 bytes, the dates of its headers. The grade's final database,
DEF, netlist and SPEF are byte-identical to r11's. Neither layout changed.

2. Cause
========

The flat constraints of ``scan_shift`` bound ``scan_en`` into the test
enables of the two fabric clock gates with a 1000 ps ``set_max_delay`` and
take hold out there, since those gates feed the deselected side of the link
scan multiplexer. In the model session ``scan_en`` reaches 23,986
endpoints on ``scan_clk`` and exactly one on each fabric clock, the gates'
SE pins. The model writer leaves out exceptions with an end point, so it
kept those two plain checks: setup arcs from ``scan_en`` to ``clk_fab_hi``
and ``clk_fab_lo`` of 89 to 142 ps and hold arcs near -56 ps at SS in the
grade. A chip timing those arcs goes to the next fabric edge after a
``scan_clk`` edge, a full period later at 1.0 GHz but 0.4 ns later at
0.8 ns, since 10 ns is not a whole number of periods there.

.. code-block:: text

   flat, grade SS:  scan_en arrives 811.24 ps, reaches SE at 878.37 ps,
                    required 1000 - 37.70 = 962.30 ps, latest 895.16 ps
   model, before:   scan_en latest 258.32 / 261.96 ps (rise / fall)

3. Fix
======

While a model is written, the checks at every ``set_max_delay`` end that
starts at an input with an input delay are disabled, so the fabric clocks'
arcs of ``scan_en`` go. The bound then goes into ``scan_en``'s setup arc to
``scan_clk``, the clock that launches it: the next ``scan_clk`` edge less its
setup uncertainty, less the flat block's latest arrival that meets the
bound, timed in the session at each input transition of the table. The
read-back no longer lets a model be tighter where an exception starts, and
its self-test plants a 100 ps ``scan_en`` arc to ``clk_fab_hi``, which the
new check fails (``tighter``) and the old one passed.

.. table:: ``scan_en`` latest arrival in the ``scan_shift`` models, rise / fall, ps

   ============= ==================== ==================== ====================
   Level, corner Model before         Model after          Flat block
   ============= ==================== ==================== ====================
   1.0 GHz SS    898.53 / 903.61      917.27 / 922.35      917.27 / 922.35
   1.0 GHz FF    922.83 / 924.27      944.86 / 946.30      944.86 / 946.30
   1.25 GHz SS   258.32 / 261.96      895.16 / 898.80      895.16 / 898.80
   1.25 GHz FF   291.5 / 294.2        931.56 / 934.32      931.56 / 934.32
   ============= ==================== ==================== ====================

The 1.0 GHz model was 18.7 ps tighter at SS and 22.0 ps at FF; the 22.0 ps
that release 1.0.1's notes give is the FF figure.

4. Results
==========

Both levels passed 23 of 23 read-backs and the self-test. Every port of
every model lies within 0.8 ps of the flat block, and the ``high_rate`` and
``low_rate`` models are byte-identical to those written before the change,
since no port of theirs has an input delay and a ``set_max_delay``.

.. code-block:: text

   1.0 GHz   lib_scan_shift_SS  PASS ports  2460 figures within 10 ps, largest difference +0.7 ps
   1.0 GHz   lib_scan_shift_FF  PASS ports  2460 figures within 10 ps, largest difference +0.6 ps
   1.25 GHz  lib_scan_shift_SS  PASS ports  2460 figures within 10 ps, largest difference +0.8 ps
   1.25 GHz  lib_scan_shift_FF  PASS ports  2460 figures within 10 ps, largest difference +0.6 ps
   PASS handoff
   PASS handoff-selftest

The models still give up the clock credit on ``phy_rx_*``: up to 39.7 ps at
1.0 GHz and 38.2 ps in the grade, at SS. The ``scan_en`` arc holds the bound
only for the flat constraints' ``scan_clk``, a 10 ns period with 300 ps of
setup uncertainty; a chip that times ``scan_clk`` with less uncertainty gets
the bound later by the difference. No chip-level timing was run.
