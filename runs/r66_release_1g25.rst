.. ----------------------------------------------------------------------------
.. r66_release_1g25.rst
.. Release 1.6, make signoff at the grade
.. ----------------------------------------------------------------------------

===========================================
r66: release 1.6, make signoff at the grade
===========================================

r66 is ``make signoff SIGNOFF_JOBS=4 SIGNOFF_RECORD=1`` at
``mangerton_fec_1g25`` in the working checkout, with the layout scripts of
commit ``93c0b39`` and sign-off 1.6d, on r57's layout, beside three other
sign-off runs. It ran the whole sign-off run with ``--record``, the own
checks, the equivalence job, the hand-off views and timing reports and the
slot check, in 52 minutes 5 seconds. Sign-off passed. The target exited 1,
on two of the 23 hand-off read-backs, which also stopped it before the
timing reports; ``make timing-reports`` was run afterwards (r66b) and
passed.

.. code-block:: text

   SIGNOFF PASS mangerton_fec_1g25: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS scan shift, 16 chains
   PASS four-state, 2 runs
   PASS clock-tree
   PASS latency, 181 of 224 cycles
   Verdict: EQUIVALENT (exit 0) ...
   FAIL ports            2392 figures within 10 ps, largest difference +13.3 ps; 88 with no path in either
        bundle_out_ready earliest rise: flat 49.1, model 62.4 ps, tighter
   FAIL lib_high_rate_SS: FAIL ports ...
   FAIL lib_low_rate_SS: FAIL ports ...
   FAIL handoff, 2 checks failed
   PASS slot

The models at SS give ``bundle_out_ready`` a rising hold constraint 13.3 ps
tighter than the flat block (62.4 against 49.1 ps), over the read-back's
10 ps. The FF models put the same figure 7.9 ps tighter (54.1 against
46.2 ps), within the read-back's bound, the falling edge agrees, and the
other port figures of the six models agree within 0.8 ps. The port drives a buffer whose
loads are two repair cells, one of them inverting, so the rising and falling
holds reach different registers; why the model's table disagrees on one edge
was not found. The model is the pessimistic side, so a top that meets it
meets the block, but the read-back fails and the item stands open.

The run recorded its figures: setup +29.6 ps (``high_rate`` at SS), hold
+6.48 ps (``high_rate`` at FF), 192.25 mW, static drop 1.83% on VDD and 1.77% on VSS,
401,679 um of wire, 73,208 placed cells. The link tree has 284.9 ps of
insertion and 36.4 ps of skew at SS, the core tree 165.1 and 26.2 ps, and the
shortest link-clock phase is 380.1 ps.
