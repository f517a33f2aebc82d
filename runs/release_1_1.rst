.. ======================================================================
.. release_1_1.rst
.. Release 1.1 and its sign-off runs
.. ======================================================================

Release 1.1
===========

1. Release
----------

Release 1.1 is commit ``9b5e926``. It adds the fill timeout of the dump
collector (specification, section 9.4) as a functional ECO on release
1.0's routed top T14. The lane is unchanged, and the ECO top is E10
(``eco_layout.rst``). The commits after it add the records, documents,
pictures and generated tables of its runs, and change no design,
constraint, flow or configuration file.

2. Clean sign-off run
---------------------

``make signoff`` ran in a fresh clone of commit ``9b5e926`` with an empty
``build/``. It rebuilt the lane (L6) and its views, release 1.0's top
(T14) on them, and the ECO top (E10) from T14, ran the sign-off command
with ``--record`` at the lane and on the ECO's configuration (four jobs
each), and ran the project's checks on the ECO top. It took 106 minutes
and ended with exit code 0, while other runs shared the machine. The
ECO's start had the checksums::

    b13553c1d81a04c2fb904156bfa677a17e4b60070ec55571f88172567cfa9b22  final.def
    7baf3189a8fa2c45e15782add3a0072889b006e8d7b79076e9e5afdba1d907a9  final.odb

which are T14's of release 1.0 (its hand-off manifest gives the same two
checksums). The ECO top's DEF came out byte for byte as in the
development build (``cef296ab``). The verdict lines were::

    SIGNOFF PASS trk_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cicely_trk_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The figure lines were::

    figures: bench_core_cycles_per_sample=8 synth_cells=24049 die_area_um2=7965.1 core_area_um2=7583.5 cell_area_um2=4452.3 wire_length_um=1.5931e+05 power_mw=7.6163 period_ns=0.94117 setup_slack_ns=0.075118 hold_slack_ns=0.008358 timed_endpoints=27318 exceptions=15 excepted_endpoints=2540 max_delays_ns=0.94117
    figures: bench_core_cycles_per_sample=8 synth_cells=8855 die_area_um2=90040 core_area_um2=88670 cell_area_um2=1934.2 wire_length_um=1.5731e+05 power_mw=80.87 period_ns=0.94117 setup_slack_ns=0.13872 hold_slack_ns=0.009056 timed_endpoints=10914 exceptions=15 excepted_endpoints=996 max_delays_ns=0.94117

Every project check passed on the ECO top. Some of their lines were::

    cicely_trk: PASS  chains hold 56808 flops, the netlist's 56808 scan flops
    PASS  rtl: FOUR-STATE PASS: 2000 core cycles after reset, 93 control bits, none unknown
    PASS  netlist: FOUR-STATE PASS: 2000 core cycles after reset, 93 control bits, none unknown
    PASS  clear at counts 0, 1, 2, 3
    PASS  flat func slow setup: worst 88.9 ps, total negative 0.0 ps, at least 20.0 ps
    PASS  flat func fast hold: worst 9.2 ps, total negative 0.0 ps, at least 0.0 ps
    PASS  block SLVT share 2.6% (6093 of 231126 cells, eight lanes and the top), limit 35%
    PASS  pcode bench
    PASS  link fault

The scan chains hold 137 more flops than release 1.0's 56,671, which are
the ECO's new registers except the first stage of the limit's
synchronizer. The clock table (``doc/clock_table.rst``) has the new
sinks: 919 ``clk_qtr`` and 608 ``clk_core`` sinks in the top.

3. ECO figures
--------------

The frozen check compares E10 with T14. Its figures against the ECO's
goals, which ``signoff/cicely_trk_eco.toml`` set from the plan of the
change before the first layout run, are given in the following table.

===================  ========  =======
Figure               E10       Goal
===================  ========  =======
cells_added          1,370     1,700
cells_removed        640       650
cells_resized        0         200
cells_moved          0         10
nets_rerouted        3,339     7,000
===================  ========  =======

The ports, pin shapes, pin order and outline were unchanged, and so was
the place of every start cell but the removed gates and buffers, so the
lanes and the SRAMs did not move and no start cell moved at all.

4. Timing, IR and DRC before and after
--------------------------------------

The top's figures in release 1.0 (T14, clean sign-off run of commit
``0181af0``) and in release 1.1 (E10, this run) are given in the
following table. Slack is in ps.

=================================  =========================  =========================
Figure                             T14                        E10
=================================  =========================  =========================
Setup func SS / TT / FF            +134.7 / +264.5 / +312.2   +138.7 / +264.0 / +313.5
Setup shift SS                     +694.3                     +681.1
Hold SS / TT / FF                  +22.6 / +15.2 / +9.6       +22.6 / +15.2 / +9.1
Flat setup, func slow              +88.9                      +88.9
Flat setup, func fast              +276.0                     +272.3
Flat hold, func fast               +9.4                       +9.2
Static IR drop, VDD                1.82% (12.72 mV)           1.82% (12.73 mV)
Static IR drop, VSS                1.05% (7.35 mV)            1.05% (7.36 mV)
DRC violations (190 windows)       0                          0
Power (estimate)                   80.75 mW                   80.87 mW
Synthesized cells, top's own       7,712                      8,855
Placed cells, top                  13,548                     14,278
=================================  =========================  =========================

The worst VDD drop is still at the bias accumulator SRAM (411.9, 175.3)
um, 2 uV more than in T14. The ECO's cells lie in the central channel and
beside the dump buffers (``doc/images/eco_region.png``), away from the
accumulator, so the drop, 1.82% of the top's share of 2.0%, hardly moved.
The worst shift setup path is the same as in T14, the ring-to-core
crossing from ``table_wdata_ring[40]`` to ``table_wdata[40]``, which lost
13 ps, and the worst fast hold fell by 0.5 ps. Both are start paths, whose
wires or neighbours the router touched, and both stay well inside their
bounds.

5. Release runs
---------------

The sign-off command ran with ``--release`` in the development tree on the
same layouts (L6, and E10 with the same DEF checksum), each in its own
output folder. The lane's run was made at commit ``f97785a`` and the ECO
top's at commit ``f24e345``; neither commit changes a design, flow or
configuration file against ``9b5e926`` or the lane's files against
release 1.0. The verdict lines were::

    SIGNOFF PASS trk_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS cicely_trk_eco: 31 passed; not applicable: antenna, rebuilt, faults

Two earlier release runs of the ECO top failed on the development tree's
own set-up, not on the design. The first judged ``levels`` against a copy
of release 1.0's lane report from another checkout, whose GDS path it did
not take as this one (``no run of its own has judged this GDS``). Without
a lane report of its own, the power check counted only the lanes' Liberty
power, and the ECO's recorded power read 19.94 mW. The lane report was
replaced by the development tree's own lane release run, the power was
recorded again (80.87 mW, as in the clean run), and the release run
above passed. No release bar failed, so ``signoff/pending`` stays empty.

6. Hand-off
-----------

``make handoff`` built release 1.1's hand-off from L6 and E10, and both
its load check and its view check passed in all 12 sessions
(``handoff_views.rst``, section 6).
