.. ----------------------------------------------------------------------------
.. r31_wide_eco2_signoff.rst
.. ECO 2 on the wide derivative, first make signoff
.. ----------------------------------------------------------------------------

===========================================================
r31: ECO 2 on the wide derivative, first ``make signoff``
===========================================================

r31 is ``make LEVEL=mangerton_fec_wide_eco2 signoff`` in the working
checkout, started on commit ``aff6a2b`` with the derivative's build of
release 1.4 current (make redid none of its stages). Its ECO stage ran on the
scripts of ``c6ea55e``, which had been committed meanwhile (the splice's
report of routed lengths, which changes no layout). It ran the metal-only stage, the
final stage and the GDS, the whole sign-off run, the own checks, the
equivalence job, the hand-off views, the timing reports, the slot check and
the level's checks, in 39 minutes 18 seconds.

Before r31 the stage was brought up in scratch runs on the same scripts,
each judged by the router's check of the spliced layout and by
``signoff run --only frozen``. The first routed every net that lost a pin
afresh: the links of core chains 0 and 1 to their output buffers, which run
up to M7, came back on M2 to M4, and the frozen check failed M5 to M7 (two
vias on ``_000357_`` and ``_000728_``). Those links are now cut on M3 or M4
beside their old last flop, and the upper wiring goes to the new last flop.
A branch that ended on a wire end left a dead end at first, and the old last
flop's side kept a pad whose corner broke the spacing rule beside
``_039283_``: the branch now starts from a point at the cut, and a side that
keeps nothing above M4 is routed anew.

.. code-block:: text

   eco_split: _000357_ cut at 'M4 ( 180225 44028 ) ( 180348 * )', 42 pieces to eco2_flag_n_1 with load_slew3906/A, none kept (routed anew)
   eco_split: _000728_ cut at 'M3 ( 182133 84396 ) VIA34', 23 pieces to eco2_flag_n_2 with load_slew3907/A, none kept (routed anew)
   eco_splice: 51 nets spliced, 46 pieces over tap wires left out, 0 clipped, 51 nets with other wiring than at the start
   eco_metal_finish: 0 router violations, 0 wiring faults
   OPEN  frozen       17 of 18 items passed, 155 s
   SIGNOFF FAIL mangerton_fec_wide_eco2 (not signed off): 28 passed; failed: record; open: frozen; not applicable: antenna, rebuilt, levels, faults
   own checks PASS
   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found
   PASS handoff
   PASS slot
   PASS released top bench on build/wide_eco2/flow/final/final.v: every failure expected and every expected failure seen
   PASS check-spares
   PASS eco-touched, hold at least 5.0 ps
   PASS check-m1, the M1 mask is the start's

Sign-off passed every check but two. The record check had no row for the
new level, which the recording run r32 writes. The frozen check passed the
outline, ports, pins, pin order, base layers and clock tree (with the four
flag flops excepted) and every held layer from V4 to M9, and failed M1 on
45 nets whose V1 vias are new or taken away: the pending row of the level
stands on that item, and the M1 mask check stands in (section 14.5 of the
specification). No cell was added, removed, moved or resized, and 51 nets
have other wiring than at the start, against a goal of 102.

The equivalence job was inconclusive: it found no partner for the four
``health_flags`` registers of the reference, which the routed netlist holds
in spare flops named ``spare_19_SDFHx1_0`` and so on, and its search then
failed as a whole. Sign-off's own equivalence check, which pairs registers
by behaviour, passed. The job now takes a map of those four names
(``eco/eco2/register_names.txt``), applied to its copy of the netlist; on
r31's netlist it gave ``Verdict: EQUIVALENT (exit 0)`` in a run by hand.

.. table:: The derivative before and after ECO 2 (sign-off, SS unless named)

   ====================================== =============== ===============
   Figure                                 Release 1.4     ECO 2 (r31)
   ====================================== =============== ===============
   Setup, ``high_rate``                   +53.5 ps        +51.5 ps
   Setup, ``scan_shift``                  +102.9 ps       +103.0 ps
   Hold, ``scan_shift`` FF                +5.0 ps         +4.9 ps
   Power, ``high_rate`` at TT             154.47 mW       154.47 mW
   Static drop, VDD                       2.06%           2.06%
   Wire length                            443,432 um      444,249 um
   Registers                              12,021          12,025
   DRC stock markers (not judged)         40,148          40,164
   ====================================== =============== ===============

The named paths moved little: the core reset to ``cfg_rsp_valid`` lost
1.7 ps at SS (+44.6 to +42.9 ps in the flow's reports), since new wires run
beside its nets in the core column, and the marker compare (+75.9 ps),
``scan_en`` into the fabric clock gates (+107.5 ps) and hold in
``scan_shift`` (+6.9 ps at FF in the flow's reports) did not move. The
touched endpoints, 388 data pins, held 10.3 ps or more at FF in a session
per mode and corner (10.6 ps before), the worst path launched from a touched
leaf 11.5 ps (10.6 ps before), and no sink of the two touched clock leaves
moved by more than 1.3 ps.
