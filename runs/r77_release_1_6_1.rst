.. ----------------------------------------------------------------------------
.. r77_release_1_6_1.rst
.. Release 1.6.1, make signoff at every level with the mended timing models
.. ----------------------------------------------------------------------------

==========================================================================
r77 to r82: release 1.6.1, make signoff at every level with the new models
==========================================================================

r77 to r82 are ``make signoff SIGNOFF_RECORD=1`` at each level in the
working checkout at commit ``44d117e`` with sign-off 1.6d, on release 1.6's
layouts, four at a time (``SIGNOFF_JOBS`` 4 at the grade levels, ECO 1 and
ECO 2, 3 at the 1.0 GHz block and the derivative). Each ran the whole
sign-off run with ``--record``, the own checks, the equivalence job, the
hand-off views with the model writer given the timer's early delays on the
input interface arcs (run r76), the timing reports, the slot check and the
level's checks.

At the 1.0 GHz block and the grade, make redid the base flow's ECO stage,
whose stamp had gained the ``ECO_HOLD_CELLS`` setting (with the same cells
as before) in commit ``d4689c0``. The stage wrote the same database, so no
later stage was redone, and each level's final GDS has the SHA-256 that
its hand-off manifest held before the runs. Runs r77 and r78 redid that
stage of the grade at the same time, in the same folder, to the same
content. No recorded figure changed: ``runs/signoff.csv`` is as release 1.6
left it.

.. table:: Runs r77 to r82

   ==== ============================= ========================================= ===========
   Run  Level                         Result                                    Time
   ==== ============================= ========================================= ===========
   r77  ``mangerton_fec_1g25``        SIGNOFF PASS, every check PASS, exit 0    50 min 23 s
   r78  ``mangerton_fec_1g25_eco1``   SIGNOFF PASS, every check PASS, exit 0    59 min 58 s
   r79  ``mangerton_fec``             SIGNOFF PASS, every check PASS, exit 0    67 min 2 s
   r80  ``mangerton_fec_wide``        SIGNOFF PASS, every check PASS, exit 0    71 min 48 s
   r81  ``mangerton_fec_eco1``        SIGNOFF PASS, every check PASS, exit 0    58 min 15 s
   r82  ``mangerton_fec_wide_eco2``   SIGNOFF OPEN (frozen M1, tool, 48 nets),  79 min 20 s
                                      every other check PASS, exit 0
   ==== ============================= ========================================= ===========

The grade's read-back, which failed at SS in r66 and r68, passes in r77 and
r78:

.. code-block:: text

   r66  FAIL ports  2392 figures within 10 ps, largest difference +13.3 ps; 88 with no path in either
        bundle_out_ready earliest rise: flat 49.1, model 62.4 ps, tighter
   r77  PASS ports  2392 figures within 10 ps, largest difference +0.7 ps; 88 with no path in either   (high_rate SS)
   r77  PASS handoff
   r68  FAIL ports  ... bundle_out_ready earliest rise: flat 51.5, model 64.8 ps, tighter
   r78  PASS ports  2392 figures within 10 ps, largest difference +0.7 ps; 88 with no path in either   (high_rate SS)
   r78  PASS handoff

.. table:: Hand-off model read-backs, largest difference over the six models and the ``phy_rx_*`` credit given up at SS

   ============================= =================== ===================== =================================
   Level                         Largest difference  Credit given up, SS   ``bundle_out_ready`` rising hold,
                                                                           SS, flat and model
   ============================= =================== ===================== =================================
   ``mangerton_fec_1g25``        +0.8 ps             38.8 ps               49.14, 49.16 ps
   ``mangerton_fec_1g25_eco1``   +0.8 ps             38.8 ps               51.54, 51.54 ps
   ``mangerton_fec``             +0.7 ps             40.0 ps               \-
   ``mangerton_fec_wide``        +0.8 ps             40.5 ps               \-
   ``mangerton_fec_eco1``        +0.7 ps             40.0 ps               \-
   ``mangerton_fec_wide_eco2``   +0.7 ps             40.5 ps               \-
   ============================= =================== ===================== =================================

The early delays were held on 2,469 arcs in each functional model of the
grade and 2,903 in ``scan_shift``, on 2,377 and 2,866 at the 1.0 GHz block,
and on 2,201 and 2,628 at the derivative. ``scan_en`` in the ``scan_shift``
models reads as before, within 0.01 ps of the flat block with its 1000 ps
bound (integration notes, section 9). The level checks passed as in release
1.6: the grade ECO's and the derivative's released benches fail exactly
their two expected ``CONTROL`` checks, and the equivalence jobs are
EQUIVALENT (exit 0).

At ECO 2 (r82) the frozen check's M1 item counts the same 48 nets as in
r75, and ``check-m1`` stands in as before (the M1 mask is the start's). The
spare check, the touched endpoints (hold at least 5.0 ps), the stage's,
the M1 check's and the spare check's self-tests passed; the farthest
register lies 39.987 um from a free ``OA331x1``, as in r75.
