.. ----------------------------------------------------------------------------
.. r25_release_identity.rst
.. Released levels rebuilt after the derivative's script changes
.. ----------------------------------------------------------------------------

===========================================================
r25: Released levels rebuilt after the derivative's changes
===========================================================

Release 1.4 gives the floorplan, macro, placement and stitch scripts
settings for the outline, bands, macros, regions and spares, moves the
patched copy out of the ECO block of the make files and makes the slot file
a level setting. The released levels keep those settings at their old
values, so their layouts must come out unchanged. r25 ran ``make gds`` at
each released level in its folder on this machine, after the changes of
commit ``26ff887``, and compared the results with the runs that released
them, whose builds are kept on this machine.

1. What was rebuilt
===================

Make redoes a stage when the content of its inputs changes. The floorplan,
macro and placement stages of ``mangerton_fec`` and ``mangerton_fec_1g25``
were redone, since their scripts and setting lists changed. Each gave a
database byte-identical to the released one, so no later stage's inputs
changed and make stopped there. The two ECO levels redid nothing: their
starts' final databases, their patched copies (``inputs.sha`` stamps
unchanged) and their ECO stages' inputs were all the same.

.. table:: Comparison with the released builds (byte for byte)

   ============================= ============ ================================= ========================
   Level                         Released by  Stages redone                     Final odb, DEF, v, SPEF
   ============================= ============ ================================= ========================
   ``mangerton_fec``             r17          floorplan, macros, place          identical
   ``mangerton_fec_1g25``        r18          floorplan, macros, place          identical
   ``mangerton_fec_eco1``        r21          none                              identical
   ``mangerton_fec_1g25_eco1``   r22          none                              identical
   ============================= ============ ================================= ========================

The floorplan, macro, pin and placement databases of the first two levels
were compared too, and are identical to r17's and r18's.

A trial grid setting for the derivative (a pitch setting for the M7 straps,
run r24) changed the grid script afterwards and was then taken back. Each
time the grid stage of the first two levels was redone, its database was
byte-identical to r17's and r18's, and make stopped there.

2. Not run
==========

``make signoff`` was not run here for the released levels. Their runs on
fresh clones of release 1.4 are listed in the runs table when made.
