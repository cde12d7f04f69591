.. ----------------------------------------------------------------------------
.. r75_release_wide_eco2.rst
.. Release 1.6, make signoff at ECO 2
.. ----------------------------------------------------------------------------

=======================================
r75: release 1.6, make signoff at ECO 2
=======================================

r75 is ``make gds picture`` and ``make signoff SIGNOFF_JOBS=5
SIGNOFF_RECORD=1`` at ``mangerton_fec_wide_eco2`` in the working checkout
at commit ``d4689c0`` with sign-off 1.6d, on r73's derivative as the start.
The stage gave the counts of r62 (19 spares, 52 nets with a changed pin, 0
router violations, 0 wiring faults). The target ran 60 minutes 30 seconds
and exited 2: sign-off is OPEN on the frozen M1 item alone, and the
metal-ECO self-test stopped because its "names nothing" plant still named
release 1.5's write-decode net, which the new connection list no longer
has, so the plant changed nothing. The plant now edits the write decode's
line by its port name, and r75b ran the level checks that had not run
(``make eco-metal-selftest check-m1-selftest check-spares-selftest-final
eco-connections``), which passed with exit 0.

.. code-block:: text

   OPEN  frozen       17 of 18 items passed
           fail layer/M1: 48 changes: _000093_ (VIA12 new at 175.311 52.263), ... and 43 more [open: tool: ...]
   SIGNOFF OPEN mangerton_fec_wide_eco2 (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record
   PASS  electrical   19 of 19 items passed, 2401 s
   PASS scan shift, 16 chains
   PASS four-state, 2 runs
   Verdict: EQUIVALENT (exit 0) ...
   PASS handoff
   PASS slot
   PASS check-spares
   PASS eco-touched, hold at least 5.0 ps
   PASS check-m1, the M1 mask is the start's
   INFO distance                     12061 registers, farthest 39.987 um from a free OA331x1 (Manhattan)
   PASS eco-connections: eco/eco2/connections.txt is the list written from the start   (r75b)
   PASS check-m1-selftest                                                              (r75b)

Goals: 0 cells added, removed, resized or moved, 52 nets rerouted (at most
104). Figures: setup +94.7 ps (``scan_shift`` at SS), hold +5.90 ps
(``scan_shift`` at FF), 154.62 mW, static drop 2.12% and 1.90%, 454,840 um
of wire. The 417 touched endpoints hold 11.1 ps or more at FF (11.5 ps at
the start), and no sink of the two touched leaves moved by more than 1.0 ps.
