.. ----------------------------------------------------------------------------
.. r32_wide_eco2_record.rst
.. ECO 2 on the wide derivative, sign-off with the record
.. ----------------------------------------------------------------------------

=====================================================
r32: ECO 2 on the wide derivative, recorded sign-off
=====================================================

r32 is ``make LEVEL=mangerton_fec_wide_eco2 signoff-record SIGNOFF_JOBS=6``
in the working checkout on commit ``65f01c3``, beside r34 and r35. Make redid
no stage: the layout is r31's. The sign-off run wrote the level's 19
figures to ``runs/signoff.csv`` in 40 minutes 26 seconds.

.. code-block:: text

   OPEN  frozen       17 of 18 items passed, 149 s
   PASS  slack        63 of 63 items passed, 1308 s
   PASS  equiv        6 of 6 items passed, 313 s
   PASS  drc          3 of 3 items passed, 2092 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN mangerton_fec_wide_eco2 (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record

The one open item is the frozen check's M1 (section 14.9 of the
specification). The M1 check that stands in, run by hand on this layout,
gave:

.. code-block:: text

   M1 (19/0) of build/wide_eco2/flow/final/final.gds against build/wide/flow/final/final.gds, flattened and merged
   start: 723448 polygons, 4124.577 um2
   final: 723448 polygons, 4124.577 um2
   XOR:   0 polygons, 0.000000 um2
   PASS check-m1, the M1 mask is the start's

The flow's timing reports of r31 give each path group's worst before and
after the change, in the same script (``make eco-timing-start`` on the
derivative's database and parasitics).

.. table:: Worst slack by path group, the derivative and ECO 2 (ps)

   ====================================== ============ ============
   Group                                  Derivative   ECO 2
   ====================================== ============ ============
   ``clk_core`` setup, ``high_rate`` SS   +44.6        +42.9
   ``clk_fab_hi`` setup, ``high_rate`` SS +75.9        +75.9
   ``clk_fab_lo`` setup, ``low_rate`` SS  +902.0       +902.0
   Path delay setup, ``scan_shift`` SS    +107.5       +107.5
   Asynchronous setup, SS                 +960.6       +960.6
   ``clk_core`` hold, ``high_rate`` SS    +30.6        +30.4
   ``clk_core`` hold, ``high_rate`` FF    +9.2         +9.1
   ``clk_fab_hi`` hold, ``high_rate`` FF  +8.8         +8.8
   ``scan_clk`` hold, ``scan_shift`` FF   +6.9         +6.9
   ====================================== ============ ============

Only ``clk_core`` moved, by 1.7 ps of setup on the core reset's path to
``cfg_rsp_valid`` and by 0.2 ps of hold, which the new wires beside its nets
in the core column explain. Sign-off's hold figure fell from +4.95 to
+4.89 ps in ``scan_shift`` at FF on the same path as before, from
``phy_rx_data[197]`` to link 3's marker lock, which the change does not
touch; its next two paths moved by the same 0.06 ps. The touched endpoints
hold 10.3 ps or more (run r31).
