.. ----------------------------------------------------------------------------
.. r33_release_identity.rst
.. Release 1.5, the released levels after the script changes
.. ----------------------------------------------------------------------------

==============================================================
r33: release 1.5, the released levels after the script changes
==============================================================

r33 is ``make LEVEL=... gds`` at each of the five released levels in the
working checkout on commit ``65f01c3``, whose builds were those of release
1.4's runs. Release 1.5 changes the patched copy's make rules, the expected
failures' settings, the spare check, the equivalence job's arguments and the
ECO start's environment, which those levels' stages and checks read. Every
stage's stamp held the same content, so make redid no synthesis, layout or
GDS step at any level, and each final database, DEF, netlist, parasitics
and GDS stayed the file that release 1.4 built.

.. table:: Released levels after release 1.5's script changes

   ============================= ==============================================
   Level                         Result
   ============================= ==============================================
   ``mangerton_fec``             no stage redone (r27's layout)
   ``mangerton_fec_1g25``        no stage redone (r28's layout)
   ``mangerton_fec_eco1``        no stage redone (r29's layout); the patch's Tcl
                                 was written again with the same content
   ``mangerton_fec_1g25_eco1``   no stage redone (r30's layout)
   ``mangerton_fec_wide``        no stage redone (r26's layout)
   ============================= ==============================================

The patched copies of the three levels that make one were not remade either:
their stamps, which hold the patches' content in the same order, kept their
content. Runs r34, r35 and r37 run ``make signoff`` from fresh clones at the
three levels whose checks release 1.5 changed.
