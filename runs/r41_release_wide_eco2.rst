.. ----------------------------------------------------------------------------
.. r41_release_wide_eco2.rst
.. Release 1.5, make signoff at ECO 2 on a fresh clone
.. ----------------------------------------------------------------------------

========================================================
r41: release 1.5, make signoff at ECO 2 on a fresh clone
========================================================

r41 is ``make LEVEL=mangerton_fec_wide_eco2 signoff SIGNOFF_JOBS=6`` on a
fresh clone of commit ``07ee79a`` with ``build/`` linked to an empty cache
folder, on a new machine with no build of earlier runs, beside r42 and the
local CI run. Sign-off's version was 1.6d. It rebuilt the derivative from
synthesis to its final database and GDS as the start, the ECO's patched
copies, its synthesis, the metal-only stage, the final stage and GDS, and
ran the whole sign-off run, the own checks, the equivalence job, the
hand-off views, the timing reports, the slot check and the level's checks
with their self-tests, in 58 minutes 35 seconds. The target exited 0.

.. code-block:: text

   OPEN  frozen       17 of 18 items passed, 190 s
           fail layer/M1: 45 changes: _000093_ (VIA12 new at 175.257 52.263), ... and 40 more [open: tool: ...]
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF OPEN mangerton_fec_wide_eco2 (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults
   PASS scan shift, 16 chains
   PASS four-state, 2 runs
   PASS clock-tree
   PASS slvt-share, 0.56% of 72266 cells
   PASS latency, 181 of 224 cycles
   PASS pulse-width, shortest phase 478.4 ps
   Verdict: EQUIVALENT (exit 0) ...
   PASS handoff
   PASS slot
   PASS check-spares
   PASS eco-touched, hold at least 5.0 ps
   PASS check-m1, the M1 mask is the start's
   PASS eco-metal-selftest
   PASS check-m1-selftest
   PASS check-spares-selftest

The frozen check's M1 item was run again on this version of sign-off and
still counts the V1 vias of the same 45 nets as M1 changes, so its pending
row stands. Every other check passed, and the record check passed on the
figures that r32 recorded: setup +51.5 ps (``high_rate`` at SS), hold
+4.89 ps (``scan_shift`` at FF), 154.47 mW, 2.06% static drop, 444,249 um
of wire, 0 cells added, removed, resized or moved, 51 nets rerouted. The
self-tests' failures are their planted inputs: four bad patches, a 0.1 um
square added to M1, and the spare check's planted faults, one used spare
left off the list among them.

No build of earlier runs is kept on this machine, so the files were not
compared byte by byte with r32's. The pictures that the target draws again
into ``doc/wide_eco2/`` came out equal to the committed ones, which r32's
build drew, and the local CI run's independent build of the same commit
gave the same start DEF and patched DEF. For later comparison, the SHA-256
of the files this run made:

.. code-block:: text

   84bd428e4452250d...  build/wide/flow/final/final.def         (the start)
   621d6517966e0b6b...  build/wide/flow/final/final.odb
   7268caac5fe694bc...  build/wide_eco2/flow/synth/mangerton_fec.v
   01d7d2ba29c01609...  build/wide_eco2/flow/eco2/patched.def
   c224c31ed13b4c0c...  build/wide_eco2/flow/final/final.def
   2563a452f7f9f288...  build/wide_eco2/flow/final/final.odb
   17bae99e4d3a486d...  build/wide_eco2/flow/final/final.v
   29e4e5bd95db5726...  build/wide_eco2/flow/final/final.spef
