ECO 2 on the derivative of releases 1.4 and 1.5
===============================================

``connections.txt`` and ``netlist_patch.v`` are ECO 2's connection list and
netlist patch for the wide derivative's final database of releases 1.4 and
1.5 (18 spares), which a chip built from that database would carry. They are
the files of commit ``07ee79a``, release 1.5's scripts' commit, kept unchanged.

They run with the scripts of that commit, where they stand as
``eco/eco2/connections.txt`` and ``eco/eco2/netlist_patch.v``:
``make LEVEL=mangerton_fec_wide_eco2 signoff`` in a checkout of ``07ee79a``.
Neither the build nor CI of this checkout reads this folder. The patch of the
current derivative is in ``eco/eco2/``.
