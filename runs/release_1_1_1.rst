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

A metal-only change is not possible, because E10 has no spare cells.

2. Clean sign-off run
---------------------

``make signoff`` ran in a fresh clone of commit ``117cee2`` with an empty
``build/``. It rebuilt the lane (L6) and its views, release 1.0's top
(T14), release 1.1's top (E10) from T14 and release 1.1.1's top (E11)
from E10, ran the sign-off command with ``--record`` at the lane and on
release 1.1.1's configuration (four jobs each), and ran the project's
checks on E11. It took 99 minutes and ended with exit code 0, while a
release run of the top shared the machine. The starts had the checksums
below, which are those of release 1.1's clean run (L6 and T14 also those
of release 1.0's hand-off manifest)::

    ddd4027cd41b34af6545ac6f63278e447d125051a8de5130671d26534597d318  L6 final.def
    b13553c1d81a04c2fb904156bfa677a17e4b60070ec55571f88172567cfa9b22  T14 final.def
    7baf3189a8fa2c45e15782add3a0072889b006e8d7b79076e9e5afdba1d907a9  T14 final.odb
    cef296ab098411a46d0209a7e581ce0fde6fb65c74ac16a23b11cd82a95802d1  E10 final.def
    503f06cf0632f7308fdc4488eac049de6afdc2457efdbcb93efabca6a1f048b9  E10 final.odb

E11's DEF came out byte for byte as in the development build
(``f273ded8...``). The verdict lines were::

    SIGNOFF PASS trk_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cicely_trk_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record

The figure lines were::

    figures: bench_core_cycles_per_sample=8 synth_cells=24049 die_area_um2=7965.1 core_area_um2=7583.5 cell_area_um2=4452.3 wire_length_um=1.5931e+05 power_mw=7.6033 period_ns=0.94117 setup_slack_ns=0.075118 hold_slack_ns=0.008358 timed_endpoints=27318 exceptions=15 excepted_endpoints=2540 max_delays_ns=0.94117
    figures: bench_core_cycles_per_sample=8 synth_cells=8828 die_area_um2=90040 core_area_um2=88670 cell_area_um2=1934.8 wire_length_um=1.5752e+05 power_mw=80.759 period_ns=0.94117 setup_slack_ns=0.13867 hold_slack_ns=0.009132 timed_endpoints=10914 exceptions=15 excepted_endpoints=996 max_delays_ns=0.94117

Every project check passed on E11. Some of their lines were::

    cicely_trk: PASS  chains hold 56808 flops, the netlist's 56808 scan flops
    PASS  rtl: FOUR-STATE PASS: 2000 core cycles after reset, 93 control bits, none unknown
    PASS  netlist: FOUR-STATE PASS: 2000 core cycles after reset, 93 control bits, none unknown
    PASS  clear at counts 0, 1, 2, 3
    PASS  flat func slow setup: worst 88.9 ps, total negative 0.0 ps, at least 20.0 ps
    PASS  flat func fast hold: worst 9.2 ps, total negative 0.0 ps, at least 0.0 ps
    PASS  block SLVT share 2.6% (6093 of 231133 cells, eight lanes and the top), limit 35%
    PASS  pcode bench
    PASS  link fault
    PASS  collector unit
    PASS  timeout edge

The scan chains hold the same 56,808 flops as in release 1.1, since the
ECO adds no register. The clock table (``doc/clock_table.rst``) moved by
0.4 ps at most: the latest ``clk_core`` sink at 450.6 ps (slow corner,
450.8 in E10) and the block's ``clk_core`` skew at 44.4 ps (fast corner,
44.2 in E10), because the router rerouted two clock leaf nets
(``clknet_leaf_14__02702_`` and ``clknet_leaf_16_clock_h_strip_output``)
beside the changed ones. The run's ``--record`` wrote the same row into
``runs/signoff.csv`` as the development run had.

A second ``make signoff`` ran on a later day in a fresh clone of commit
``bc8747f``, which differs from the release commit only in records, with
an empty ``build/`` and four jobs at each level. It took 150 minutes
(9,011 s, its first 18 minutes beside a CI run) and ended with exit code
0. It gave the same DEF and database checksums for L6, T14, E10 and E11,
the same two verdict lines and figure lines as above, every project
check passed, and its ``--record`` wrote the same row again. The clock
table that it wrote differs from the committed one only in the commit
that it names, and is the one now committed.

3. ECO figures
--------------

The frozen check compares E11 with E10. Its figures against the ECO's
goals, which ``signoff/cicely_trk_eco2.toml`` set from the plan of the
change before the first layout run, are given in the following table.

===================  ========  =======
Figure               E11       Goal
===================  ========  =======
cells_added          15        60
cells_removed        8         40
cells_resized        0         20
cells_moved          0         0
nets_rerouted        137       500
===================  ========  =======

The ports, pin shapes, pin order and outline were unchanged, and so was
the place of every start cell but the eight removed ones. The endpoints
whose fan-in changed are ``fill_age[0]``, ``fill_age[1]``,
``epoch_waiting`` and ``window_open`` of ``u_dump_collector``
(``eco2_layout.rst``, section 2).

4. Timing, IR and function before and after
-------------------------------------------

The top's figures in release 1.1 (E10, clean run of commit ``d4f19cf``)
and in release 1.1.1 (E11, this run) are given in the following table.
Slack is in ps.

=================================  =========================  =========================
Figure                             E10                        E11
=================================  =========================  =========================
Setup func SS / TT / FF            +138.7 / +264.0 / +313.5   +138.7 / +264.0 / +313.4
Setup shift SS                     +681.1                     +681.1
Hold SS / TT / FF                  +22.6 / +15.2 / +9.1       +22.6 / +15.2 / +9.1
Flat setup, func slow              +88.9                      +88.9
Flat hold, func fast               +9.2                       +9.2
Static IR drop, VDD                1.82% (12.73 mV)           1.82% (12.73 mV)
Static IR drop, VSS                1.05% (7.36 mV)            1.05% (7.36 mV)
Power (estimate)                   80.76 mW                   80.76 mW
Synthesized cells, top's own       8,855                      8,828
Placed cells, top                  14,278                     14,285
Mutants caught, all / control      28 of 30 / 18 of 20        28 of 30 / 18 of 20
Line and branch coverage           99.48% / 97.93%            99.48% / 97.93%
=================================  =========================  =========================

The new synthesis has 27 fewer cells than release 1.1's, because
synthesis maps the whole top again, while the layout keeps E10's cells
outside the four changed cones. The worst paths of every corner and mode
are start paths far from the change. The mutant survivors are release
1.1's four (16, 20, 96 and 100, ``doc/verification.rst``, section 4),
none in the collector, and the lines that the bench leaves uncovered are
release 1.1's eight. Line coverage is 99.477% in both releases, which
the records of release 1.1 round to 99.5%: it is below 99.5%, which
would need one line more, for the reason given in the testbench
document (Cicely-TRK testbench and limits, section 10.4).

5. Release runs
---------------

The sign-off command ran with ``--release`` in the development tree on
the same layouts (L6, and E11 with the same DEF checksum), each in its
own output folder. The lane's run was made at commit ``8945963``, whose
lane files (RTL, bench, constraints, flow and configuration) are those of
the release commit and of release 1.0. The top's run was made at commit
``65fa228``, which differs from the release commit only in the record
row that a development run with ``--record`` had written to
``runs/signoff.csv``. The verdict lines were::

    SIGNOFF PASS trk_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS cicely_trk_eco2: 31 passed; not applicable: antenna, rebuilt, faults

No release bar failed, so ``signoff/pending`` stays empty.

6. Hand-off
-----------

``make handoff`` built release 1.1.1's hand-off from L6 and E11
(manifest of 28 files), and both its load check and its view check
passed in all 12 sessions, with 177 and 179 top ports and 78 and 80 lane
ports compared in the functional and shift modes. That first hand-off
was made in the development tree (commit ``5dfe3f8`` with documents
changed). The hand-off was made again in the clone of the second clean
run above, after that run, by ``make handoff handoff-check
handoff-view-check`` (61 minutes): its manifest names commit ``bc8747f``
with only the regenerated clock table changed, holds 28 files and gives
E11's DEF checksum ``f273ded8...``, and the load check and the view
check passed in all 12 sessions each, twice (once within ``make handoff``
and once on their own), with the same port counts.
