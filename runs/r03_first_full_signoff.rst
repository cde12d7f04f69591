.. ----------------------------------------------------------------------------
.. r03_first_full_signoff.rst
.. First routed layout and full sign-off run
.. ----------------------------------------------------------------------------

=====================================
r03: first routed layout and sign-off
=====================================

The placed database of r02 was taken through the clock trees, repair in
every mode at both corners, routing on M2 to M7, an ECO round for hold, fill
and GDS, and the whole sign-off command ran on it (``signoff run
signoff/mangerton_fec.toml``, 34 minutes).

Before the ECO, the extracted layout missed hold at FF by up to 19 ps in the
functional modes and 45 ps in ``scan_shift``. The sign-off slack check on the
first ECO still found one macro input 0.6 ps short:

.. code-block:: text

   hold/high_rate/FF fail -0.000637 ns (at least 0),
     gen_link[0].u_link.u_marker_lock.word_data[47]$_DFF_P_/QN to
     gen_link[0].u_link.u_delay_line.u_bank1.u_macro/wdata_in[47]

A second ECO round with a hold margin closed it. The full run then failed only
three checks, none of them on the layout:

.. code-block:: text

   structure fail  22 unread inputs not listed under [[allow]] what = "unread_input"
   crossings fail  other/scan_en ... matches no crossing that an earlier entry has not taken
   record    error runs/signoff.csv has no row for mangerton_fec

The unread inputs are the request's write-data bits above the widest register
and its reserved bits, which the interface ignores. They are now listed with
that reason. The ``scan_en`` crossing entry described paths that the crossing
search does not see as a crossing, and was removed. A rerun of ``structure``
and ``crossings`` alone passed both (17 of 17 crossing items). The record is
written by the next full run.

.. table:: Main figures of the first full run

   ====================================== ============================
   Figure                                 Value
   ====================================== ============================
   Setup slack, worst mode and corner     +65 ps (``scan_shift``, SS)
   Setup slack, ``high_rate`` SS          +73 ps
   Hold slack, worst                      +7.6 ps (``scan_shift``, FF)
   Link tree insertion, SS                266 ps, port skew 3.5 ps
   Core tree insertion, SS                147 ps, port skew 7.8 ps
   Placed cells, utilization              70,509, 68.0%
   Power on the workload (TT)             153.1 mW
   Static drop, VDD and VSS               0.95%, 1.48%
   Router and DRC deck violations         0, 0
   LVS                                    0 opens, 0 shorts
   Mutants caught, all and control        26 of 30, 16 of 20
   Line and branch coverage               98.5%, 97.1%
   ====================================== ============================

The kit has no antenna rules, so the antenna check had nothing to judge.
