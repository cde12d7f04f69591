.. ----------------------------------------------------------------------------
.. r43_mend_layouts.rst
.. Release 1.6, first layouts of the mended RTL
.. ----------------------------------------------------------------------------

==================================================
r43 to r53: release 1.6, layouts of the mended RTL
==================================================

r43 to r53 are the first ``make signoff`` and ``make gds`` runs of the
levels built from synthesis after the RTL mend of release 1.6 (marker lock
and the link-reset captures), in the working checkout, four at a time.
None of them is a release run. Each stopped on a finding that changed an
input, and every later run started from that change. The table lists them.

.. table:: Runs r43 to r53

   ===== ================================ ==================================================================
   Run   What it ran                      Result and finding
   ===== ================================ ==================================================================
   r43   ``make signoff``, 1.0 GHz block  Floorplan stopped: the netlist needs 123.930 x 185.760 um at 54%,
                                          54.07% of the frozen outline's free area. Run again after the
                                          slot rule below, then stopped for r50
   r44   ``make signoff``, grade          ``FAIL lock``: the low-power revision's locked limits file was
                                          missing from ``signoff/``. Stopped
   r45   ``make gds``, derivative         Floorplan stopped as r43, one site narrower (186.570 um, 53.91%).
                                          Run again: setup +22.6 ps at SS in the flow's report
   r46   ``make signoff``, derivative     Stopped for r50
   r47   ECO 2 stage on r45               Chain split refused, then the route stopped (the start was about
                                          to change, so no further)
   r48   ``make signoff``, grade          r44 again with the limits file, stopped for r50
   r49   ``make gds``, 1.0 GHz ECO 1      Stopped for r50
   r50   ``make signoff``, 1.0 GHz block  Second form of the mend (held lane symbol), stopped for r56
   r51   ``make signoff``, grade          Stopped for r56
   r52   ``make gds``, derivative         Setup +81.4 ps at SS in the flow's report
   r53   ``make signoff``, derivative     ``FAIL crossings``: 40 unlisted crossings a mode. Stopped
   ===== ================================ ==================================================================

Floorplan (r43, r45). The mended netlists round to outlines one site wider
(the 1.0 GHz block) and one site narrower (the derivative) than the frozen
ones, which the netlist rule refused. The released outline is the block's
slot, so every level now keeps the frozen outline and stops only at a fill
over 55% (``SLOT_UTILIZATION_MAX``). The final netlists fill 54.21% (1.0
GHz block), 55.23% of the grade's 60% and 54.05% (derivative).

.. code-block:: text

   floorplan: netlist needs 123.930 x 185.760 um at 54.0%, 54.07% in the frozen 123.876 x 185.760 um
   Error: floorplan.tcl, 106 floorplan: the netlist needs a 123.930 x 185.760 um outline, not the frozen 123.876 x 185.760 um

Lock (r44). The lock now holds ``mangerton_fec_lp.limits.toml``, the
low-power revision's limits. It is kept in ``signoff/`` as locked; no level
is built from it.

.. code-block:: text

   FAIL  lock         2 of 3 items passed, 0 s
           fail files: 1 of 17 locked files are missing or changed: signoff/mangerton_fec_lp.limits.toml

First form of the mend (r43 to r49). ``lane_seen`` was taken out of the
link reset. The released link bench reads it as 0 after reset, and in the
four-state simulator it was unknown until the first marker, with about
2,000 failed checks (Verilator starts it at 0 and passed). The mend was
changed before any sign-off result: the deskew writer captures the lane
symbol with the frame-start pointer, and ``lane_seen`` keeps its reset
(commit ``faa0e95``).

Crossings (r53). The new held register ``frame_start_lane`` had no entry
in the crossing list and no held-data bound in the SDC, so sign-off found
40 unlisted crossings in each functional mode. The SDC's held-data group,
the crossing entry and the path classes now name it (commit ``b187675``).
That changed every level's synthesis, and r56 onwards started again from it.

.. code-block:: text

   FAIL  crossings    14 of 17 items passed, 494 s
           fail unlisted/high_rate: 40 crossings with no [[crossing]] entry: gen_link[3].u_link.u_deskew_writer.frame_start_lane[9] (clk_fab_hi) to gen_link[3].u_receiver.lane_symbol[9] (clk_core)

Not checked in these runs: no run got past its finding, so none of their
layouts was signed off, and r47's route error on the stale start was not
looked into.
