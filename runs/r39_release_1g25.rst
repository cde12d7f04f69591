.. ----------------------------------------------------------------------------
.. r39_release_1g25.rst
.. Release 1.5, make signoff at the 1.25 GHz grade (cut off)
.. ----------------------------------------------------------------------------

==============================================================
r39: release 1.5, make signoff at the 1.25 GHz grade (cut off)
==============================================================

r39 was ``make LEVEL=mangerton_fec_1g25 signoff SIGNOFF_JOBS=6`` on a fresh
clone of commit ``cfe410c`` with ``build/`` linked to an empty cache folder,
beside r38 and r40. The machine that ran it was shut down before it ended,
and its log and build went with it: it gave no result. r42 runs the same
target on a fresh clone of release 1.5's scripts.
