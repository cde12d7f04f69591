.. ----------------------------------------------------------------------------
.. r38_release_1g0.rst
.. Release 1.5, make signoff at the 1.0 GHz level
.. ----------------------------------------------------------------------------

===================================================
r38: release 1.5, make signoff at the 1.0 GHz level
===================================================

r38 is ``make signoff SIGNOFF_JOBS=6`` on a fresh clone of commit
``cfe410c`` with ``build/`` linked to an empty cache folder. Release 1.5
changed the expected failures' settings, the spare check, the equivalence
job's arguments and the patched copy's make rules, which the level's ``make
signoff`` reads. It rebuilt ``mangerton_fec`` from synthesis to GDS and ran
the whole sign-off run, the own checks, the equivalence of the routed
netlist, the hand-off views with their read-backs, the timing reports and
the slot check, in 37 minutes 31 seconds, beside r39 and r40. The target
exited 0.

.. code-block:: text

   SIGNOFF PASS mangerton_fec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   Verdict: EQUIVALENT (exit 0) ...
   PASS handoff
   PASS slot

The synthesized netlist and the final database, DEF, netlist and SPEF were
byte-identical to those of the working checkout's build, which release 1.4's
run r27 had made. The lines above are those that the session kept from the
log; the machine that held the log and the build was later shut down, so the
other own checks' lines (scan shift, four-state, clock tree, SLVT share,
latency, pulse width) are not quoted here, though the target's exit 0 means
that each passed.
