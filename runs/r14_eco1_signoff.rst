.. ----------------------------------------------------------------------------
.. r14_eco1_signoff.rst
.. ECO 1 signed off, figures recorded
.. ----------------------------------------------------------------------------

=======================================
r14: ECO 1 signed off, figures recorded
=======================================

r14 is ``make LEVEL=mangerton_fec_eco1 signoff-record`` in the working
folder on r13's third layout, at commit ``efc8afc``, which only drops an
unused procedure from the ECO stage: the stage, run again, gave a
byte-identical database, and the final stage was not redone. The whole
sign-off run recorded the level's figures in ``runs/signoff.csv``. The own
checks, the equivalence job, the hand-off views and the timing reports ran
on the same layout beside it. A first attempt of this run, at commit
``1356af6``, was stopped after 14 checks, all passed, when a command meant to
end another run ended it too.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 195 s
   PASS  slack        63 of 63 items passed, 812 s
   PASS  gatesim      22 of 22 items passed, 2164 s
   PASS  drc          3 of 3 items passed, 2205 s
   PASS  mutants      2 of 2 items passed, 2322 s
   PASS  ir           2 of 2 items passed, 2528 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mangerton_fec_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

1. Figures
==========

Sign-off's worst slack in each mode and corner is given below, in ps, with
release 1.0.1's (r10) in parentheses.

.. table:: Sign-off slack of r14

   ============== ================ ================ ================ ================ ================ ================
   Mode           Setup SS         Setup TT         Setup FF         Hold SS          Hold TT          Hold FF
   ============== ================ ================ ================ ================ ================ ================
   ``high_rate``  +86.6 (+87.1)    +189.8 (+190.0)  +239.3 (+239.3)  +20.8 (+20.8)    +12.9 (+12.6)    +6.0 (+5.8)
   ``low_rate``   +86.6 (+87.1)    +189.8 (+190.0)  +239.3 (+239.3)  +20.8 (+20.8)    +12.9 (+12.6)    +6.0 (+5.8)
   ``scan_shift`` +55.6 (+56.8)    +160.7 (+160.9)  +214.7 (+214.9)  +4.1 (+5.8)      +6.2 (+6.8)      +7.6 (+7.6)
   ============== ================ ================ ================ ================ ================ ================

The worst hold, +4.1 ps in ``scan_shift`` at SS, is the port path of
``cfg_req_data[35]`` into ``u_config.address[3]``, 1.7 ps under release
1.0.1's. No new flop shares that register's clock leaf, and the ECO's
timing reports read the path at +3.3 ps, against +4.5 ps on the start
(build/eco1/handoff/timing). The frozen figures are ``cells_added`` 168,
``cells_removed`` 0, ``cells_resized`` 0, ``cells_moved`` 0 and
``nets_rerouted`` 295, within the goals of 336, 0, 0, 0 and 486. The static
drop is 2.32% on VDD and 1.92% on VSS, the figures of release 1.0.1 in r10,
at link 0's delay-line macros. Power is 153.78 mW at TT in ``high_rate``,
against 153.74 mW.

The own checks gave: 16 chains shifted (three core chains of 663,
inverted), the four-state runs of the RTL and the routed netlist without an
unknown control output, skew 32.9 ps and insertion 282.9 ps (link) and
29.0 ps and 172.2 ps (core) at SS, SLVT 0.57% of 71,207 cells, latency 181
cycles and a shortest link-clock phase of 478.1 ps. The equivalence job
proved the routed netlist equal to the patched RTL. The hand-off views
passed 23 of 23 read-backs, with every port of every Liberty model within
0.7 ps of the flat block, and ``make check-slot`` passed against release
1.0.1's slot. The released top bench failed exactly its two CONTROL
readbacks on the routed netlist.

2. Not checked
==============

As in r10: the DRC deck ran on 50 of 247 windows and does not judge 29,046
markers in 12 rules (release 1.0.1: 29,006); the kit has no LVS deck and no
antenna rules; every figure that touches the macros rests on their
typical-only views; power was measured at TT in ``high_rate`` only. No
planted fault is listed for the sign-off run's faults check; the project's
own checks plant theirs in their self-tests.
