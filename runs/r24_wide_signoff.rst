.. ----------------------------------------------------------------------------
.. r24_wide_signoff.rst
.. Sign-off of the wide derivative
.. ----------------------------------------------------------------------------

====================================
r24: Sign-off of the wide derivative
====================================

r24 is the sign-off of the wide derivative's layouts in the working
checkout, by ``make LEVEL=mangerton_fec_wide signoff`` and
``signoff-record``. Each sign-off run took about 27 minutes. Three layouts
were made, each from synthesis with the settings named below.

1. First layout
===============

The layout of run r23 (commit ``26ff887``) passed every sign-off check but
``record``, which had no row for the new level yet, and every own check, the
equivalence of the routed netlist, the assertion self-test, the hand-off
views and their read-backs, the timing reports, the slot check against the
second chip's slot and the level's own checks. The run with ``--record``
passed too:

.. code-block:: text

   SIGNOFF PASS mangerton_fec_wide: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS power feeds: VDD 34, VSS 34 shapes on M7 and none above, not compared with the slot, 0 supply shapes below M7 ignored
   PASS released top bench on build/wide/flow/final/final.v: every failure expected and every expected failure seen
   PASS spare count                  720 spares of 26 kinds, 720 expected (24 clusters of 30)

Two things in it were not right for a hand-off. The link reset's
synchronizer (``u_link_reset``) belongs to no unit and so to no placement
region, and global placement kept such cells in the core column, so it stood
at the east edge, 150 um from link 0's west end and far from ``rst_link_n``.
And the static drop passed at 2.93% (VDD, 20.5 mV) against 3%, worst under
link 3's delay-line and deskew macros at the north edge, 34.5 um above the
top row of feed points at 90 um.

2. Grid trials
==============

Two grid changes were laid out on scratch copies of the first layout and
judged by sign-off's ``power`` and ``ir`` checks alone:

.. table:: Grid trials on scratch copies of the first layout

   ============================== =========== ============== ================
   Grid                           Worst drop  Flow setup, SS Global overflow
   ============================== =========== ============== ================
   M6 and M7 straps at 5.4 um     2.93%       +91.9 ps       471
   M6 straps at 2.7 um            2.90%       +64.3 ps       841
   M7 straps at 2.7 um            2.05%       +38.3 ps       2,335
   ============================== =========== ============== ================

The drop sits on the M7 straps' reach to the feed points, so the M7 pitch is
what moves it. Halving it doubles the feed points (387) and gives the drop a
margin of about a third of the limit, at the price of setup and of global
overflow that detailed routing cleared. The M6 trial cost setup for nothing.

3. Final layout
===============

The second layout (commit ``70a1aad``) put the link reset's synchronizer with
the link clock's root cells beside the keep-out. The third (commit
``ff6d75b``) took the M7 straps at 2.7 um as well, and was recorded with
``--record``. Its figures are those of the level, and run r26 built and
signed it off again from a fresh clone.

The flow's timing reports give the worst path of each group. The table
compares them with release 1.0.1's, from the same script on its final
layout (SS unless named).

.. table:: Worst slack by path group, release 1.0.1 and the derivative

   ====================================== =============== ===============
   Group                                  Release 1.0.1   Derivative
   ====================================== =============== ===============
   ``clk_fab_hi`` setup, ``high_rate``    +88.0 ps        +75.9 ps
   ``clk_fab_lo`` setup, ``low_rate``     +878.2 ps       +902.0 ps
   ``clk_core`` setup, ``high_rate``      +76.9 ps        +44.6 ps
   Path delay setup, ``scan_shift``       +59.9 ps        +107.5 ps
   Asynchronous (``rst_link_n``) setup    +947.4 ps       +960.6 ps
   ``clk_fab_hi`` hold, ``high_rate`` FF  +8.3 ps         +8.8 ps
   ``clk_core`` hold, ``high_rate`` FF    +6.6 ps         +9.2 ps
   ``scan_clk`` hold, ``scan_shift`` SS   +4.5 ps         +28.8 ps
   ====================================== =============== ===============

The worst link path is a marker lock's compare of its word with the last
(``previous_data`` or ``input_data`` to ``lane_mismatch``), within a few
micrometres of the PHY pins, at 75.9 ps against 88.0 ps. The worst core path
runs from the core reset's synchronizer to ``cfg_rsp_valid``, whose output
is driven by the last of three hold cells that hold repair put after the
port buffer, at 44.6 ps. Release 1.0.1's worst core path went to
``link_mask[0]``, which on the derivative stands at the north end of the core
column. The derivative gained on ``scan_en`` into the fabric clock gates
beside the keep-out, since its ``scan_en`` pin lies about 136 um from them on
the 124.47 um tall die against about 186 um on release 1.0.1. The crossing
paths of specification section 13.7 are the derivative's; on release 1.0.1
the same classes are 4 to 23 um (PHY register to delay line) and 42 to 56 um
(deskew read to reader), against 54 to 88 um and 33 to 74 um, and neither
leaves less than 495 ps of slack at either level.

4. Not checked here
===================

The DRC deck ran on 50 of the die's 247 windows, and the markers in rules
that stock blocks also break were not judged. Power was measured at TT in
``high_rate`` only. The second layout was not signed off, since the third
replaced it before its run ended.
