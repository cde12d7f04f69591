.. ----------------------------------------------------------------------------
.. r28_release_1g25.rst
.. Release 1.4, make signoff at the 1.25 GHz grade
.. ----------------------------------------------------------------------------

====================================================
r28: release 1.4, make signoff at the 1.25 GHz grade
====================================================

r28 is ``make LEVEL=mangerton_fec_1g25 signoff SIGNOFF_JOBS=5`` on a fresh
clone of commit ``8a79391`` with ``build/`` linked to an empty cache folder.
It rebuilt the grade from synthesis to GDS and ran the whole sign-off run,
the own checks, the equivalence of the routed netlist, the assertion
self-test, the hand-off views with their read-backs, the timing reports and
the slot check, in 41 minutes 10 seconds, beside r26 and r29. The target
exited 0.

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS mangerton_fec_1g25: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS scan shift, 16 chains
   PASS four-state, 2 runs
   PASS clock-tree
   PASS slvt-share, 0.57% of 73160 cells
   PASS latency, 181 of 224 cycles
   PASS pulse-width, shortest phase 379.0 ps
   Verdict: EQUIVALENT (exit 0) ...
   PASS handoff
   PASS slot

The synthesized netlist and the final database, DEF, netlist and SPEF are
byte-identical to r18's, which are kept on this machine. The GDS differs
from r18's only in the dates of its 138 headers.
