.. ======================================================================
.. release_1_2.rst
.. Release 1.2 and its sign-off runs
.. ======================================================================

Release 1.2
===========

1. Release
----------

Release 1.2 stops the clocks of idle register groups and SRAMs with the
gates CG-L1 to CG-L11 in the lane and CG-T1 to CG-T8 in the top
(Cicely-TRK tracking array specification, section 18). Its RTL changes
are the patches of ``lp/``, which make applies after release 1.1.1's
chain to a copy of the tree in ``build/lp/source``. The lane and the top
are laid out anew in release 1.1.1's floorplan with the same flow
scripts, power grid and pins, as L11 and T19 (``lp_layout.rst``). The
sign-off configurations are ``signoff/trk_lane_lp.toml`` and
``signoff/cicely_trk_lp.toml``, which include the locked limits with
the power goals of section 18.8 and freeze L6's and E11's ports, pins,
pin order and outline. The testbench is release 1.1.1's, and the clock
gate cases of ``tests/gating`` run beside it as an extra bench.

2. Clean sign-off run
---------------------

``make signoff`` ran in a fresh clone of commit ``0e12367`` with an
empty ``build/`` and four jobs at each level, beside development runs
and a CI run on the same machine. It took 244 minutes (14,624 s) and ended with exit code 2,
because the project's flat timing check failed (below). The rebuilt starts and
release 1.2's layouts had the checksums below. L6, T14, E10 and E11 are
those of release 1.1.1's clean runs, and L11 and T19 those of the
development build::

    ddd4027cd41b34af6545ac6f63278e447d125051a8de5130671d26534597d318  L6 final.def
    b13553c1d81a04c2fb904156bfa677a17e4b60070ec55571f88172567cfa9b22  T14 final.def
    cef296ab098411a46d0209a7e581ce0fde6fb65c74ac16a23b11cd82a95802d1  E10 final.def
    f273ded85df1f64a0ec5d5ef4f4afc180be63cc6c4bf3c3ef97c6f778047ae7e  E11 final.def
    877012277b2260e694e1932e35314b9c74d00ba0374043718750e8fda9b137cb  L11 final.def
    e314245795a9b5dedf80f4e9c1f1915b7f7b5409fa774abd3b0bd3a472106a82  T19 final.def

The verdict lines were::

    SIGNOFF PASS trk_lane_lp: 27 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cicely_trk_lp: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The clone lay where no lock folder stands beside it, so the lock check
had nothing to compare. ``signoff lock`` passed in the clone once the
folder was reachable (``LOCK PASS``, 0 of 18 locked files changed), and
the release runs of section 3 passed the lock check. The figure lines
were::

    figures: bench_core_cycles_per_sample=8 synth_cells=24250 die_area_um2=7965.1 core_area_um2=7583.5 cell_area_um2=4533 wire_length_um=1.7467e+05 power_mw=2.731 period_ns=0.94117 setup_slack_ns=0.058648 hold_slack_ns=0.006172 timed_endpoints=27439 exceptions=15 excepted_endpoints=2540 max_delays_ns=0.94117
    figures: bench_core_cycles_per_sample=8 synth_cells=9115 die_area_um2=90040 core_area_um2=88670 cell_area_um2=2061.8 wire_length_um=1.5216e+05 power_mw=36.244 period_ns=0.94117 setup_slack_ns=0.11892 hold_slack_ns=0.007903 timed_endpoints=10983 exceptions=15 excepted_endpoints=996 max_delays_ns=0.94117

Its ``--record`` wrote the same rows into ``runs/signoff.csv`` as the
development runs had. The project's checks on release 1.2 all passed
but the flat timing, which missed hold at the fast corner in both
modes::

    PASS  flat func slow setup: worst 86.8 ps, total negative 0.0 ps, at least 20.0 ps
    FAIL  flat func fast hold: worst -2.3 ps, total negative -2.4 ps, at least 0.0 ps
    FAIL  flat shift fast hold: worst -2.3 ps, total negative -2.4 ps, at least 0.0 ps

The failing path runs from the ``dump_tready`` pin through four cells
(77 ps) to ``u_dump_buffer.oldest_buffer``. The pin's minimum input
delay of 0 counts from the mean ``clk_qtr`` arrival, which in the flat
timing is taken over the top's and the lanes' sinks, so the launch is
referenced at 259.8 ps (a ``clk_qtr`` register of lane 3) while the
register's clock arrives at 323.7 ps, with 8 ps of uncertainty and
7.2 ps of hold time. The top's sign-off counts the mean over the top's
own sinks and passes the path (+7.9 ps is its worst hold). The
development flat timing read the top's flow extraction instead of the
sign-off's and gave +5.8 ps, so the miss showed first here. Release
1.1.1's flat hold was +9.2 ps, and T19's ``clk_qtr`` tree arrives later
than E11's (480.7 ps against 455.5 ps at the slow corner). Release 1.2
is therefore not signed off. The fix, a hold delay on the ``dump_tready``
path by a scripted ECO stage on T19 followed by a new sign-off of the
top and a clean run, is left open.

The other checks gave, among their lines::

    trk_lane: SCAN SHIFT PASS: 4 chains, 2562 shifts
    cicely_trk: SCAN SHIFT PASS: 35 chains, 2562 shifts
    PASS  netlist: FOUR-STATE PASS: 2000 core cycles after reset, 93 control bits, none unknown
    PASS  clear at counts 0, 1, 2, 3
    clock table: 0 of 192 items failed, table in doc/clock_table.rst
    PASS  hold buffers on the accumulator-to-shadow paths 0 (0.00 um2) on 0 paths, limit 67 um2
    PASS  block SLVT share 4.4% (10635 of 239350 cells, eight lanes and the top), limit 35%
    PASS  pcode bench
    PASS  link fault
    PASS  collector unit
    PASS  timeout edge
    PASS  rtl test_enable
    PASS  netlist restart_doppler
    cicely_trk: Verdict: EQUIVALENT (exit 0), 54 s

The clock table of this run, on the sign-off's parasitics, is the one
committed (``doc/clock_table.rst``): the latest ``clk_core`` sink at
483.0 ps (limit 595), the latest divided sink at 480.7 ps (limit 714),
15.1 ps of skew within a lane (limit 80), 52.2 ps across the block
(fast corner, limit 100) and a core-to-divided offset of at most
17.9 ps (limit 40). The development figures of ``lp_layout.rst``
(467.1 ps, 43.0 ps) were read on the top's flow extraction.

3. Release runs
---------------

The release runs of both levels were made in the project's checkout on
layouts with the checksums above, after a development run with
``--record`` had written their figures into ``runs/signoff.csv``. Their
verdict lines were::

    SIGNOFF PASS trk_lane_lp: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL cicely_trk_lp (not signed off): 30 passed; failed: mutants; not applicable: antenna, rebuilt, faults

The lane's release run passed every check, the lock and the record
included, and its locked testbench alone caught 28 of 30 and 17 of 20
of the lane's draw. The top's release run failed its mutant check
alone::

    fail all: 83.333 % (at least 85), 25 of 30 caught (6 others proved equivalent)

At a release the clock gate cases don't count, and the locked testbench
alone leaves mutants 1, 3, 11, 17 and 21 (and 96 and 100 in control
logic, 18 of 20) of the top's draw. Mutant 3 holds a bit of a
satellite's active gains at 0 in a register whose gate opens only at a
boundary, so only the case ``test_enable``, with every gate open,
catches it. The survivors and their reasons are listed in
``doc/verification.rst``, section 11.7. This is a listed miss of
release 1.2. The locked testbench can't be changed, and the design is
not changed to remove a mutant.

4. Hand-off
-----------

``make handoff`` ran in the clean clone after the layouts were built,
beside the clone's sign-off runs, and ended with exit code 0 in 2,731 s.
Its manifest names commit ``0e12367`` with ``runs/signoff.csv`` changed,
which the clone's own ``--record`` had rewritten, and holds 28 files,
among them T19's DEF (``e3142457...``). The load check passed in all 12
sessions (both levels, both modes, three corners), for example::

    handoff cicely_trk func fast: all passed
    handoff trk_lane shift slow: all passed

and the view check, which holds each level's timing view against its
flat layout, passed in all 12 (``view check: 12 of 12 sessions
passed``, 177 ports of the top in func and 179 in shift, 78 and 80 of
the lane).

5. Continuous integration
-------------------------

CI ran ``.ci/run`` in fresh clones with an empty ``HOME`` on this
machine while other runs loaded it (load average 12 to 23 on 15 cores).
With both levels' mutant draws one after the other it passed in 1,742 s,
and with the three parts side by side in 1,871 s. CI now leaves the
lane's own mutant draw to ``make signoff`` and keeps the top's, whose
draw spans the lane's RTL too. With that change CI passed in 1,460 s (24.3 minutes) on
commit ``8944eb8``, while the clean run's project checks and a power run
shared the machine (load average about 8).

6. Not checked
--------------

The hand-off's timing views rest on the SRAM's typical-only view, as in
every release. The power breakdown's tracking run (P4) was not made on
L11 and T19 (``power_release_1_2.rst``). The mutant survivors marked
"not analysed" in ``doc/verification.rst``, section 11.7, were not
worked.
