.. ----------------------------------------------------------------------------
.. r10_release_1g0.rst
.. Release 1.1, the 1.0 GHz block run from a clean checkout
.. ----------------------------------------------------------------------------

=============================================================
r10: release 1.1, the 1.0 GHz block run from a clean checkout
=============================================================

r10 is ``make signoff`` on a fresh clone of commit ``1083b8f`` with
``build/`` linked to an empty cache folder, on a newly set-up machine. It
rebuilt ``mangerton_fec`` from synthesis to GDS, ran the whole sign-off run,
the own checks, the equivalence of the routed netlist, the assertion
self-test, the hand-off views with their read-backs, the timing reports and
the slot check, in 53 minutes 47 seconds, beside other runs. Its figures are
those of the 1.0 GHz level of release 1.1.

.. code-block:: text

   PASS  slack        63 of 63 items passed, 1770 s
   PASS  power        6 of 6 items passed, 1869 s
   PASS  ir           2 of 2 items passed, 2172 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS mangerton_fec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS scan shift, 16 chains
   PASS four-state, 2 runs
   PASS clock-tree
   PASS slvt-share, 0.57% of 71039 cells
   PASS latency, 181 of 224 cycles
   PASS pulse-width, shortest phase 478.1 ps
   Verdict: EQUIVALENT (exit 0) ...
   rs_solver: start_when_idle fired on +plant_busy_start
   rs_correct: first_aligned fired on +plant_late_word
   PASS handoff
   PASS slot

1. Changes since r08
====================

The commits after release 1.0.1 add the 1.25 GHz grade's layout and leave
the 1.0 GHz block's results as they were:

- The floorplan stage takes the outline rule and utilization cap as
  settings (``OUTLINE_RULE``, ``SLOT_UTILIZATION_MAX``), the pins stage a
  pin map (``PIN_MAP``, empty at 1.0 GHz) and the power grid the macro grid's
  halo (``MACRO_PDN_HALO``, 2.0 um at 1.0 GHz).
- Synthesis reads the constraints from the project's root, which the grade's
  entry files need.
- ``make signoff`` also runs the slot check, which compares the level's
  abstract with ``flow/slot.txt``, written from the r08 abstract.

2. Byte identity
================

r08's own files were not kept on this machine, so r10 was compared with a
rebuild of r08's commit (``1568440``, ``make gds``) on a fresh clone on the
same machine. The synthesized netlist, the routed database, and the final
database, DEF, netlist and SPEF are byte-identical. The GDS differs in 520
bytes, the dates of its headers, as r08's did from r06's. The 1.0 GHz power
grid stage, run again at ``1083b8f`` on r10's pins database, gave a database
and DEF byte-identical to those of ``109bf23``, before the halo became a
setting.

3. Figures
==========

Every figure of sign-off's report that r08 recorded equals r08's, and the
record check passed on all 20 of them. The own checks gave r08's figures.
Sign-off's worst slack in each mode and corner is given below, in ps.

.. table:: Sign-off slack of r10

   ============== ========== ========== ========== ========== ========== ==========
   Mode           Setup SS   Setup TT   Setup FF   Hold SS    Hold TT    Hold FF
   ============== ========== ========== ========== ========== ========== ==========
   ``high_rate``  +87.1      +190.0     +239.3     +20.8      +12.6      +5.8
   ``low_rate``   +87.1      +190.0     +239.3     +20.8      +12.6      +5.8
   ``scan_shift`` +56.8      +160.9     +214.9     +5.8       +6.8       +7.6
   ============== ========== ========== ========== ========== ========== ==========

Sign-off's worst setup at FF is 0.239350 ns, given as +239.4 ps in r08's
table and rounded down to +239.3 ps here. The static drop is 2.32% on VDD and 1.92% on
VSS, as in r08. The DRC deck found 29,006 markers in 12 rules that stock
blocks also break, as in r08.

4. Not checked
==============

The checks that judged nothing, the partial DRC and LVS, and the estimates
that rest on the macros' views are those of r06 (``runs/r06_release.rst``,
section 5). The four supply rails beside the macro columns that have no via
stacks over 25 to 27 um (``tools/README.rst``, section 5) stay in
the 1.0 GHz grid, since its layout is not changed; its drop includes them.
The own checks ran at the 1.0 GHz periods only. The grade is signed off in
r09 and r11.
