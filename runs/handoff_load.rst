.. ======================================================================
.. handoff_load.rst
.. Hand-off views loaded as integration would
.. ======================================================================

Hand-off load
=============

``make handoff`` ran in the clone of the clean sign-off run (commit
``0181af0``, layouts L6 and T14) after ``make signoff``. It wrote 28 files
for the two levels, with a manifest of their sizes and SHA-256 checksums
that names the commit and the one file that differed from it
(``runs/signoff.csv``, rewritten by the sign-off runs' ``--record``). It
then ran ``make handoff-check``, which reads the hand-off folder and the
kit's libraries alone, in one timing session per level, mode and corner,
the top with the lanes' netlists and each lane instance's SPEF.

Every one of the 12 sessions found 0 cells without a library cell, 0 link
warnings, 0 SPEF warnings, 0 loaded nets without parasitics and 0
warnings while reading the hand-off SDC, and all 28 files matched the
manifest. The check was seen to fail on ``tests/cases/handoff_missing_port.sed``,
an SDC line that names a port the top lacks (``make handoff-check
HANDOFF_SDC_EDIT=tests/cases/handoff_missing_port.sed``).

The worst slacks of the load sessions are compared with sign-off's in the
following table, in ps. The lane's sessions read the lane alone, as its
sign-off run does. The top's read the lanes flat, as the project's flat
timing does, whereas the top's sign-off run times the lanes by their views.

=====================  =========  =========  ===================================
Session                Setup      Hold       Sign-off's figure (setup, hold)
=====================  =========  =========  ===================================
trk_lane func slow     +75.1      +24.8      +75.1, +24.8 (lane sign-off)
trk_lane func typical  +111.8     +16.0      +112.2, +15.3 (lane sign-off)
trk_lane func fast     +133.3     +8.4       +133.4, +8.4 (lane sign-off)
trk_lane shift slow    +424.8     +24.8      +424.8, +24.8 (lane sign-off)
cicely_trk func slow   +89.0      +22.6      +88.9, +22.6 (flat timing)
cicely_trk func fast   +312.4     +9.4       +276.0, +9.4 (flat timing)
cicely_trk shift slow  +463.5     +22.6      +463.6, +22.6 (flat timing)
cicely_trk shift fast  +711.4     +9.4       +711.4, +9.4 (flat timing)
=====================  =========  =========  ===================================

The lane's sessions agree with its sign-off run to within 0.7 ps, the
difference at the typical corner coming from the one reference register
that the hand-off SDC names for all corners, where sign-off picks one per
corner. The top's slow-corner and shift sessions agree with the flat
timing to 0.1 ps. At the fast corner in func mode the load session reads
+312.4 ps where the flat timing reads +276.0 ps, on a lane's internal
path far from any limit. The flat timing runs in the layout tool's timer
and the load check in OpenSTA, and this difference was not traced
further. The top's own sign-off run gave +134.7 ps of setup, since its
worst flat path lies inside a lane (a code NCO's phase adder), which it
sees only through the lane's view.

The hand-off's ``.odb`` files are in the router's own format, which
OpenROAD can't read, and the DEF of each level sits beside them.
