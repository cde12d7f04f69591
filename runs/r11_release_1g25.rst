.. ----------------------------------------------------------------------------
.. r11_release_1g25.rst
.. Release 1.1, the 1.25 GHz grade run from a clean checkout
.. ----------------------------------------------------------------------------

===============================================================
r11: release 1.1, the 1.25 GHz grade run from a clean checkout
===============================================================

r11 is ``make LEVEL=mangerton_fec_1g25 signoff`` on a fresh clone of commit
``aab498e`` with ``build/`` linked to an empty cache folder. It rebuilt the
grade from synthesis to GDS, ran the whole sign-off run with its record
check against the figures that r09 recorded, the own checks at the grade's
clocks, the equivalence of the routed netlist, the assertion self-test, the
hand-off views with their read-backs, the timing reports and the slot check,
in 53 minutes 57 seconds, beside other runs. Its figures are those of the
grade in release 1.1.

.. code-block:: text

   PASS  slack        63 of 63 items passed, 1780 s
   PASS  power        6 of 6 items passed, 1928 s
   PASS  ir           2 of 2 items passed, 2179 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS mangerton_fec_1g25: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS scan shift, 16 chains
   PASS four-state, 2 runs
   PASS clock-tree
   PASS slvt-share, 0.57% of 73160 cells
   PASS latency, 181 of 224 cycles
   PASS pulse-width, shortest phase 379.0 ps
   Verdict: EQUIVALENT (exit 0) ...
   rs_solver: start_when_idle fired on +plant_busy_start
   rs_correct: first_aligned fired on +plant_late_word
   PASS handoff
   PASS slot

1. Byte identity with r09
=========================

The synthesized netlist and the final database, DEF, netlist and SPEF are
byte-identical to those of r09's third layout, built in the working folder.
The GDS differs in 828 bytes, the dates of its headers.

2. Figures
==========

Every figure that r09 recorded was met again, and the record check passed.
Sign-off's worst slack in each mode and corner is given below, in ps; it
equals r09's.

.. table:: Sign-off slack of r11

   ============== ========== ========== ========== ========== ========== ==========
   Mode           Setup SS   Setup TT   Setup FF   Hold SS    Hold TT    Hold FF
   ============== ========== ========== ========== ========== ========== ==========
   ``high_rate``  +29.4      +128.5     +171.8     +27.8      +15.9      +8.1
   ``low_rate``   +31.2      +128.5     +171.8     +27.8      +15.9      +8.1
   ``scan_shift`` +49.1      +153.0     +207.8     +13.0      +11.7      +4.5
   ============== ========== ========== ========== ========== ========== ==========

The static drop is 1.86% on VDD and 1.93% on VSS. The own checks gave r09's
figures: skew 31.2 ps at worst, insertion 276.2 ps (link) and 164.4 ps
(core) at SS, SLVT 0.57%, latency 181 cycles and a shortest link-clock phase
of 379.0 ps, against the grade's limits of 64, 420, 350 ps, 35%, 224 cycles
and 360 ps.

3. Not checked
==============

As in r09 (``runs/r09_grade_layout.rst``, section 6): the DRC deck ran on 50
of 247 windows and does not judge 39,047 markers in 15 rules; the kit has no
LVS deck and no antenna rules; every figure that touches the macros rests on
their typical-only views; power was measured at TT in ``high_rate`` only.
The grade's Liberty models of ``scan_shift`` are tighter on ``scan_en`` than
the flat block (integration notes, section 11).
