.. ----------------------------------------------------------------------------
.. r40_release_wide_eco2.rst
.. Release 1.5, make signoff at ECO 2 after the M1 check's fix (cut off)
.. ----------------------------------------------------------------------------

==========================================================================
r40: release 1.5, make signoff at ECO 2 after the M1 check's fix (cut off)
==========================================================================

r40 was ``make LEVEL=mangerton_fec_wide_eco2 signoff SIGNOFF_JOBS=6`` on a
fresh clone of commit ``ef39832``, which has the M1 check build the start's
GDS (run r36), with ``build/`` linked to an empty cache folder, beside r38
and r39. The machine that ran it was shut down before it ended, and its log
and build went with it: it gave no result. r41 runs the same target on a
fresh clone of commit ``07ee79a``, whose scripts are those of ``ef39832``.
