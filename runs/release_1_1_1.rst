.. ======================================================================
.. release_1_1_1.rst
.. Release 1.1.1 and its sign-off runs
.. ======================================================================

Release 1.1.1
=============

1. Release
----------

Release 1.1.1 corrects the start of the dump collector's fill age
(``doc/design_review.rst``, V3 and V4) as a functional ECO on release
1.1's routed top E10. Its RTL change is ``eco/03_fill_age_rtl.patch``,
which changes the collector alone, and its testbench change is
``eco/04_fill_age_bench.patch`` (``doc/verification.rst``, section 10).
The lane is unchanged (L6), and the new top is E11
(``eco2_layout.rst``). The sign-off configuration is
``signoff/cicely_trk_eco2.toml``, which includes the locked top limits
and freezes E10's ports, pins, pin order, outline and start cells.
