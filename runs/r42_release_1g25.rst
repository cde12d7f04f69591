.. ----------------------------------------------------------------------------
.. r42_release_1g25.rst
.. Release 1.5, make signoff at the 1.25 GHz grade
.. ----------------------------------------------------------------------------

====================================================
r42: release 1.5, make signoff at the 1.25 GHz grade
====================================================

r42 is ``make LEVEL=mangerton_fec_1g25 signoff SIGNOFF_JOBS=6`` on a fresh
clone of commit ``07ee79a`` with ``build/`` linked to an empty cache folder,
on a new machine with no build of earlier runs, beside r41 and the local CI
run; it takes the place of r39, which was cut off. Its scripts are those of
``cfe410c``, on which r38 ran. Sign-off's version was 1.6d. It rebuilt the
grade from synthesis to GDS and ran the whole sign-off run, the own checks,
the equivalence of the routed netlist, the hand-off views with their
read-backs, the timing reports and the slot check, in 42 minutes 54
seconds. The target exited 0.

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

The record check passed on the grade's recorded figures, and the cell count
and shortest phase equal r28's. No build of earlier runs is kept on this
machine, so the files were not compared byte by byte with r28's; the
pictures that the target draws again into ``doc/1g25/`` came out equal to
the committed ones. For later comparison, the SHA-256 of the files this run
made:

.. code-block:: text

   d859c1ad85b7167d...  build/1g25/flow/synth/mangerton_fec.v
   95e1af1db456110b...  build/1g25/flow/final/final.def
   e4966be09539137c...  build/1g25/flow/final/final.odb
   e9af3aa35a1177a6...  build/1g25/flow/final/final.v
   f05992ace5bd0cfb...  build/1g25/flow/final/final.spef
