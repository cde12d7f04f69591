.. ----------------------------------------------------------------------------
.. r19_grade_eco1_layout.rst
.. ECO 1 on release 1.1's routed grade
.. ----------------------------------------------------------------------------

=========================================
r19: ECO 1 on release 1.1's routed grade
=========================================

r19 is the layout of ECO 1 on the grade by
``make LEVEL=mangerton_fec_1g25_eco1 gds``, judged by the ECO stage's own
extracted timing and by the touched-endpoint stage's fresh session. The start
is release 1.1's final database of the grade, rebuilt by make in
``build/1g25/``: its database, DEF, netlist and parasitics are byte-identical
to r11's (kept on this machine). Each layout takes the ECO stage about three
minutes on eight threads.

1. Patch and counts
===================

The grade's connections were written from its own DEF by
``scripts/eco_connections.py``. All 71 registers that ECO 1 connects carry the
same names and suffixes in the grade, and on release 1.0.1's DEF the
generator gives ECO 1's hand-written list back (``make eco-connections-check``,
PASS on both levels).

ECO 1's description mapped at 800 ps with ``health_next`` at 700 ps left
INV, AND4 and AO32 between ``health_next`` and each ``clean_windows`` flop, and
at 750 ps the mapper buffered ``health_next`` and still missed by 19.5 ps. The
restructured description ``netlist_patch_late.sv``, with ``health_next`` held
unbuffered, maps to one OAI21 per count bit and one OR2 per health flop:

.. code-block:: text

   eco_netlist: every bit of health_next passes one gate before its endpoints (20 gates)
   eco_netlist: netlist_patch, 70 port bits, 187 cells, 20 of them flops

``make eco-late-selftest`` runs the same check on ECO 1's own mapping under
the grade's constraints, where it fails as it must (``FAIL eco_netlist:
--late health_next: 12 paths pass more than one gate``).

``make eco-count`` printed the counts before the first layout, and the goals
were committed from them (cells_added 374, nets_rerouted 524):

.. code-block:: text

   eco_patch: 187 cells added (20 flops, 167 gates), 16 register pins moved, 0 cells removed
   eco_patch: 187 cells added, 262 nets with a changed pin

The first count stopped at the reset leaf. The grade's core reset leaves its
synchronizer through an AND2, where release 1.0.1's has a NAND2, and the leaf
search passed only the NAND2. It now passes an AND2 at the root too, which
release 1.0.1's tree does not have.

2. Layouts
==========

Four layouts were routed. Each differs from the one before in where the new
cells go or which leaves clock the new flops.

.. table:: Layouts of r19, the stage's extracted worst slack in ps

   ======= ============================================ ============== ============ =================
   Layout  Change                                       Setup SS,      Hold FF,     Worst changed
                                                        ``high_rate``  every mode   D pin, setup SS
   ======= ============================================ ============== ============ =================
   start   release 1.1's grade                          +12.4          +8.7         +107.1
   1       every new cell at the mean of its            -19.7          +5.8         -19.7
           neighbours, as ECO 1
   2       late-path cells and their flops beside the   +7.4           +6.7         +7.4
           changed registers (``ECO_ANCHOR_LATE``)
   3       start register outputs read through a        +7.2           +6.6         +66.4
           buffer beside each (``ECO_TAP_BUFFER``)
   4       leaves kept to 25 ps of launch setup room,   +12.5          +6.2         +69.5
           rooms read before any edit
   ======= ============================================ ============== ============ =================

Layout 1 put ``eco1__209_``, the OR gate at ``cfg_rsp_data[13]``'s D pin,
25 um west of its register, at the mean of the request decode and count
readers. The old cone's last gate drove 6.0 fF to it with an 81 ps slew, and
the path arrived at 920.4 ps against 900.7. The changed D pins lost 24 to
139 ps.

In layout 2 the response paths started at ``u_config.address[5]``, whose
SDFHx1 output now also drove a wire to the patch's decode: its QN took
151.8 ps with a 197 ps slew, and ``cfg_rsp_data[15]`` fell from +114.2 to
+7.4 ps.

In layout 3 the 36 tap buffers brought the response pins back to +66 ps or
more, and the worst path was the start's own, ``bundle_out_data[204]``, at
+7.2 against +12.4. Two ``clean_windows`` flops had taken
``clknet_leaf_34``, which also clocks that port's register: the leaf's load
rose from 38.1 to 46.7 fF and its delay by 2.8 ps, and the launch came
4.3 ps later. The leaf list of the start shows why it qualified: its sinks'
hold room was 10.1 ps and nothing bounded their setup.

.. code-block:: text

   LEAF clknet_leaf_34__013026_    sinks  63 arrival  167.3 hold   10.1 setup    12.4 u_reader.bundle_out_data\[204\]$_DFFE_PP_

Layout 4 takes a leaf only where the paths that its sinks launch keep 25 ps
of setup at the start, which rules out leaves 28, 31 and 34. A first try
read the rooms after the patch was connected and found no leaf for
``clean_windows[12]``: the timer had estimated the edited nets afresh, and
every leaf's launch room read below 25 ps. The rooms are now read on the
start database before any edit.

3. Slack at the changed and new D pins
======================================

The table gives the worst setup slack over the modes at SS, on the start
database before any edit and on layout 4 as the stage read it after
extraction. A ``clean_windows`` flop reads ``health_next`` of its link, as
the health flop does, on a leaf no earlier than that flop's, so its start
figure is the health flop's.

.. table:: Setup at the changed and new D pins, SS, in ps

   ============================================ ================ ================
   Pin                                          Start            Layout 4
   ============================================ ================ ================
   ``health_masked[0]``                         +124.5           +69.5
   ``health_masked[1]``                         +195.0           +137.9
   ``health_masked[2]``                         +161.1           +102.2
   ``health_masked[3]``                         +130.3           +78.1
   ``mask_register[0]``                         +107.1           +83.7
   ``mask_register[1]``                         +150.8           +125.6
   ``mask_register[2]``                         +144.1           +115.6
   ``mask_register[3]``                         +124.3           +99.1
   ``cfg_rsp_data[8]`` to [15]                  +110.5 to +168.1 +69.8 to +136.7
   ``clean_windows`` of link 0 (bits 0 to 3)    +124.5           +57.0 to +62.8
   ``clean_windows`` of link 1 (bits 4 to 7)    +195.0           +136.4 to +139.7
   ``clean_windows`` of link 2 (bits 8 to 11)   +161.1           +92.4 to +99.8
   ``clean_windows`` of link 3 (bits 12 to 15)  +130.3           +71.1 to +75.8
   ``release_hold[0]`` to [3]                   \-               +201.3 to +208.8
   ============================================ ================ ================

Every ``clean_windows`` flop is on a leaf whose latest arrival is 0 to 3.3 ps
after its health flop's (``patch_slack.rpt``). No repair was run.

4. Touched endpoints
====================

The stage read the 1,889 touched endpoints of layout 4 after extraction, and
the touched-endpoint stage read them again in a fresh session from the saved
database and its parasitics. Both readings agree.

.. table:: Hold at the touched endpoints, layout 4, in ps

   ================ ============== ================ ===============================
   Scene            Stage          Fresh session    Worst endpoint
   ================ ============== ================ ===============================
   ``high_rate``    +25.6, +6.2    +25.6, +6.2      ``u_config.write_data[7]/SI``
   SS, FF
   ``scan_shift``   +14.3, +6.2    +14.3, +6.2      ``u_config.responding/D`` (SS)
   SS, FF
   ================ ============== ================ ===============================

Both are above the 5 ps margin, so the stage repaired nothing and copied the
database. This fresh session loaded every mode and corner at once. Run r20
found it 5.8 ps kinder than a session of one mode and corner on
``u_config.responding`` in ``scan_shift`` at SS, and gives those readings
and sign-off's beside the stage's.

5. Not done here
================

The sign-off run, the own checks and the hand-off views of layout 4 are run
r20. The stage's global route prints no overflow figure, and its congestion
report holds the start's 79 markers (tools notes, section 8).
