.. ======================================================================
.. release_1_0.rst
.. Release 1.0 and its release runs
.. ======================================================================

Release 1.0
===========

Release 1.0 is commit ``0181af0``. On it, one ``make
signoff`` from a clean checkout gave SIGNOFF PASS at ``trk_lane`` and at
``cicely_trk`` and passed every project check (``clean_signoff.rst``), and
``make handoff`` built the views of both levels and loaded the top's
(``handoff_load.rst``). The commits after it add the records, the
documents and the generated tables of these runs, and change no design,
constraint, flow or configuration file.

The sign-off command was run again with ``--release`` at both levels in
the same checkout, on the same layouts, each with its own output folder.

The first release run of the lane started while the lane's plain run was
still going, and failed its ``record`` check alone: it compared its setup
slack (+75.1 ps) with the figure of the earlier layout L3 (+113.6 ps),
since the plain run had not yet written its own figures. Run again once
they were written, it passed. The verdict lines were::

    SIGNOFF FAIL trk_lane (not signed off): 27 passed; failed: record; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS trk_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS cicely_trk: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's release run started after both plain runs had written their
figures and passed at the first attempt, its ``record`` check included.
No release bar failed, so ``signoff/pending`` stays empty.
