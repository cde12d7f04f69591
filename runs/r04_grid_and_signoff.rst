.. ----------------------------------------------------------------------------
.. r04_grid_and_signoff.rst
.. Static drop at realistic feeds, grid fix, sign-off pass
.. ----------------------------------------------------------------------------

===============================================
r04: static drop at the chip's feeds, grid fix
===============================================

The first full run (r03) fed the grid over all of its M7 straps, which is the
sign-off command's default and shows little. The configuration was then given
feed points where the chip's M8 straps, every 36 um from y = 18 um, cross the
block's M7 straps (``signoff/layout.toml``). With those feeds the whole run
passed every check but the static drop:

.. code-block:: text

   FAIL  ir  drop/VDD: 4.0839 % (at most 3), 28.6 mV at
             gen_link[0].u_link.u_delay_line.u_bank0.u_macro (37.78, 35.76)
             drop/VSS: 3.3094 % (at most 3), 23.2 mV at
             gen_link[0].u_link.u_delay_line.u_bank0.u_macro (37.78, 35.376)

The voltage map put the worst nodes on the four macros of link 0, about 11 mV
below the cells around them, with the cells near them already 17 mV down. Each
macro draws its Liberty power plus the 2.0 mW of the specification, about
7.5 mW, through its own M4 bars, and only three M5 strap pairs crossed each
macro. Link 0 also sits at the south edge, where the lowest row of feeds stops
short of the keep-out.

Two changes were made to ``flow/pdn.tcl``. The macro grid now has six M5
strap pairs across each macro (pitch 1.35 um), and the M7 straps stand every
5.4 um instead of 10.8 um, so each chip strap crosses twice as many block
straps. The feed points are written by ``scripts/power_sources.py`` from the
routed DEF (``make power-sources``), which gives exactly the earlier list on
the earlier layout. The layout was rebuilt from the grid stage on.

.. table:: Before and after the grid change

   ======================================= =================== ===================
   Figure                                  Grid of r03         New grid
   ======================================= =================== ===================
   Feed points, VDD and VSS                52, 57              105, 109
   Static drop, VDD                        4.08%               2.32%
   Static drop, VSS                        3.31%               1.92%
   Setup slack, worst (``scan_shift``, SS) +65 ps              +46 ps
   Setup slack, ``high_rate`` SS           +73 ps              +77 ps
   Hold slack, worst (FF)                  +7.6 ps             +4.9 ps
   Placed cells                            70,509              70,634
   Router and DRC deck violations          0, 0                0, 0
   ======================================= =================== ===================

The whole sign-off run on the new layout ended in SIGNOFF PASS (28 checks
passed, 6 not applicable, 41 minutes) and its figures were recorded in
``runs/signoff.csv``. The worst setup path is ``scan_en`` into the fabric
clock gates' test enables in ``scan_shift``, under its 1.0 ns crossing bound,
and the worst hold path is a macro data input at FF, 4.9 ps over its limit.
