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
(Cicely-TRK tracking array specification, section 18), and holds the
top's ring return register in reset for the ring edge at which the lanes
leave their ring reset (section 12.2 there). Its RTL changes are the
patches of ``lp/``, which make applies after release 1.1.1's chain to a
copy of the tree in ``build/lp/source``. The lane and the top are laid
out anew in release 1.1.1's floorplan with the same flow scripts, power
grid and pins, as L11 and T20 (``lp_layout.rst``), and the top's flow
repairs the hold of its ``clk_qtr`` inputs with a 25 ps margin for the
flat timing. The sign-off configurations are ``signoff/trk_lane_lp.toml``
and ``signoff/cicely_trk_lp.toml``, which include the locked limits with
the power goals of section 18.8 and freeze L6's and E11's ports, pins,
pin order and outline. The testbench is release 1.1.1's, and the clock
gate cases of ``tests/gating`` and the short ring reset case of
``tests/ring_reset`` run beside it as extra benches.

The release commit is ``f2df632``. Release 1.2 was first committed as
``0e12367`` with the top T19, whose clean run missed the flat hold
(section 6), and then as ``f1ef671`` with T20, whose clean run failed
the top's unit proofs for want of their reference tree (section 7).

2. Clean sign-off run
---------------------

``make signoff`` ran in a fresh clone of commit ``f2df632`` with an
empty ``build/`` and four jobs at each level, beside the release runs of
section 3 and the hand-off of section 4 on the same machine. It took
114 minutes (6,821 s) and ended with exit code 0. The rebuilt
starts and release 1.2's layouts had the checksums below. L6, T14, E10
and E11 are those of release 1.1.1's clean runs, and L11 is release 1.2's
lane as before; T20 is that of the development build::

    ddd4027cd41b34af6545ac6f63278e447d125051a8de5130671d26534597d318  final.def L6
    b13553c1d81a04c2fb904156bfa677a17e4b60070ec55571f88172567cfa9b22  final.def T14
    cef296ab098411a46d0209a7e581ce0fde6fb65c74ac16a23b11cd82a95802d1  final.def E10
    f273ded85df1f64a0ec5d5ef4f4afc180be63cc6c4bf3c3ef97c6f778047ae7e  final.def E11
    877012277b2260e694e1932e35314b9c74d00ba0374043718750e8fda9b137cb  final.def L11
    635b23116e5319bb2d503aeda091629d1016b0bb9673c5f6b8806f33c99774fc  final.def T20

The verdict lines were::

    SIGNOFF PASS trk_lane_lp: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cicely_trk_lp: 30 passed; not applicable: antenna, rebuilt, faults, record

The lock check passed at both levels. The figure lines were::

    figures: bench_core_cycles_per_sample=8 synth_cells=24250 die_area_um2=7965.1 core_area_um2=7583.5 cell_area_um2=4533 wire_length_um=1.7467e+05 power_mw=2.731 period_ns=0.94117 setup_slack_ns=0.058648 hold_slack_ns=0.006172 timed_endpoints=27439 exceptions=15 excepted_endpoints=2540 max_delays_ns=0.94117
    figures: bench_core_cycles_per_sample=8 synth_cells=9087 die_area_um2=90040 core_area_um2=88670 cell_area_um2=2026.3 wire_length_um=1.5163e+05 power_mw=36.26 period_ns=0.94117 setup_slack_ns=0.090093 hold_slack_ns=0.009812 timed_endpoints=10987 exceptions=15 excepted_endpoints=996 max_delays_ns=0.94117

Its ``--record`` wrote the same rows into ``runs/signoff.csv`` as the
development runs had. Every project check on release 1.2 passed, among
their lines::

    trk_lane: SCAN SHIFT PASS: 4 chains, 2562 shifts
    cicely_trk: SCAN SHIFT PASS: 35 chains, 2562 shifts
    PASS  netlist: FOUR-STATE PASS: 2000 core cycles after reset, 93 control bits, none unknown
    PASS  clear at counts 0, 1, 2, 3
    PASS  flat func slow setup: worst 86.8 ps, total negative 0.0 ps, at least 20.0 ps
    PASS  flat func fast hold: worst 9.4 ps, total negative 0.0 ps, at least 0.0 ps
    PASS  flat shift fast hold: worst 9.4 ps, total negative 0.0 ps, at least 0.0 ps
    clock table: 0 of 192 items failed, table in doc/clock_table.rst
    PASS  hold buffers on the accumulator-to-shadow paths 0 (0.00 um2) on 0 paths, limit 67 um2
    PASS  block SLVT share 4.5% (10689 of 239126 cells, eight lanes and the top), limit 35%
    PASS  pcode bench
    PASS  link fault
    PASS  collector unit
    PASS  timeout edge
    PASS  rtl ring_reset_pulse
    PASS  netlist ring_reset_pulse
    PASS  netlist restart_doppler

The proofs of the top's units against release 1.1.1 with the repair
were all equal, the ring node's in 2 s and the whole top's in 22 s. The
clock table of this run, on the sign-off's parasitics, is the one
committed (``doc/clock_table.rst``): the latest ``clk_core`` sink at
467.5 ps (limit 595), the latest divided sink at 465.9 ps (limit 714),
15.2 ps of skew within a lane (limit 80), 42.1 ps across the block
(fast corner, limit 100) and a core-to-divided offset of at most
16.4 ps (limit 40).

3. Release runs
---------------

The release runs of both levels were made in the project's checkout on
layouts with the checksums above (RTL, configurations and scripts of
commit ``f2df632``), after development runs with ``--record`` had
written their figures into ``runs/signoff.csv``. Their verdict lines
were::

    SIGNOFF PASS trk_lane_lp: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL cicely_trk_lp (not signed off): 30 passed; failed: mutants; not applicable: antenna, rebuilt, faults

The lane's release run passed every check, the lock and the record
included. The top's release run failed its mutant check alone::

    fail all: 83.333 % (at least 85), 25 of 30 caught (6 others proved equivalent)

At a release the extra benches don't count, and the locked testbench
alone leaves mutants 1, 3, 11, 17 and 21 (and 96 and 100 in control
logic, 18 of 20) of the top's draw, the same draw and survivors as on
T19, since the draw follows the RTL of units that the ring return repair
does not touch. Mutant 3 holds a bit of a satellite's active gains at 0
in a register whose gate opens only at a boundary, so only the clock gate
case ``test_enable``, with every gate open, catches it. The survivors
and their reasons are listed in ``doc/verification.rst``, section 11.7.
This is a listed miss of release 1.2. The locked testbench can't be
changed, and the design is not changed to remove a mutant.

4. Hand-off
-----------

``make handoff`` ran in the clean clone of ``f2df632`` once the layouts
were built, beside the clone's sign-off runs, and ended with exit code 0
in 1,253 s. Its manifest names commit ``f2df632`` with a clean tree and
holds 28 files, among them T20's DEF (``635b2311...``). The load check
passed in all 12 sessions (both levels, both modes, three corners), for
example::

    handoff cicely_trk func fast: all passed
    handoff trk_lane shift slow: all passed

and the view check, which holds each level's timing view against its
flat layout, passed in all 12 (``view check: 12 of 12 sessions
passed``, 177 ports of the top in func and 179 in shift, 78 and 80 of
the lane).

5. Continuous integration
-------------------------

CI ran ``.ci/run`` in a fresh clone of commit ``91dcbc9`` (release
commit ``f2df632`` with later records, documents and the picture) with
an empty ``HOME`` on this machine, beside the clean run of section 2
(load average 4 to 9 on 15 cores), and passed in 786 s (13.1 minutes).
With the short ring reset case as a second extra bench, the top's
mutant draw in CI took 785 s and caught 26 of 30 and 18 of 20.

6. First clean run, commit 0e12367 (T19)
----------------------------------------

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
the release runs of that commit passed the lock check. The figure lines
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
was therefore not signed off at ``0e12367``.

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

The whole top's proof against release 1.1.1 was equal in 54 s. The
clock table of this run, on the sign-off's parasitics, gave the
latest ``clk_core`` sink at 483.0 ps (limit 595), the latest divided
sink at 480.7 ps (limit 714), 15.1 ps of skew within a lane (limit 80),
52.2 ps across the block (fast corner, limit 100) and a core-to-divided
offset of at most 17.9 ps (limit 40). At that commit's release runs the
lane passed and the top failed on mutants alone, 25 of 30, as in
section 3.

The fix is in T20 (``lp_layout.rst``, section 6): the top's flow
repairs the hold of ``epoch_strobe`` and ``dump_tready`` against a
reference 25 ps earlier than the constraints' mean, and T20's flat hold
at the fast corner is +9.4 ps, on a path inside lane 5.

7. Second clean run, commit f1ef671 (T20)
-----------------------------------------

``make signoff`` in a fresh clone of commit ``f1ef671`` took 120 minutes
(7,187 s) and ended with exit code 2. It built T20 with the checksum of
section 2 (``635b2311``) and gave::

    SIGNOFF PASS trk_lane_lp: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cicely_trk_lp: 30 passed; not applicable: antenna, rebuilt, faults, record

Every project check passed, the flat timing (+9.4 ps of hold at the fast
corner) and the short ring reset case on the RTL and the netlists
included, but the proofs of the top's units, each of which stopped with::

    lp equivalence: no reference tree at '.../build/lp/base_source'

The proofs take release 1.1.1 with the ring return repair as their
reference, and the tree was made only as a prerequisite of ``make
lp-checks``, which ``make signoff`` does not call. The proofs now make
it themselves (commit ``f2df632``), and a proof run without it still
fails, as it did here.

8. The ring return fault
------------------------

Releases 1.0 to 1.1.1, and release 1.2 as first committed
(``0e12367``), share a fault of the ring's return path. ``reset_control`` registers the
synchronized ring reset once and sends it to the top's ring node and to
the eight lanes, and each lane registers it again, so the lanes enter
and leave the ring reset one ``clk_ring`` edge after the top. The top's
return register, from lane 3 to ``ring_out``, had no framing and the
top's ring reset alone, so after a reset of one cycle it left reset at
the edge at which lane 3 entered its own and passed on the byte that
lane 3 had loaded in its last cycle: a burst of one byte (for example an
answer's header, 0x88) about six ``clk_ring`` edges after ``rst_ring_n``
fell. The repair holds the return register in reset also for the edge
after the top's ring reset ends, through one register on ``clk_ring``
that follows the top's ring reset; every node's own reset timing stays
as it was. Moving the top node's own reset one edge later would also
have stopped the leak, but would have dropped a packet whose first byte
reaches the top node in its first cycle out of reset, which the
specification, section 12.2, serves.

The short ring reset case (``doc/verification.rst``, section 12) fails
at its first pulse on release 1.2 without the repair and on release
1.1.1 (``make ring-reset-case CHECK_SOURCE=build/eco2/source
RING_RESET_NETLIST=0``), and with
``RING_RESET_PATCH=tests/cases/ring_return_reset_removed.patch``::

    FAIL  rtl ring_reset_pulse: BENCH FAIL: ring_reset_pulse at 2703.3 ns: pulse of 1 ring cycle(s) at byte 5: ring_out_valid high with data 88 after rising edge 5 from the fall of rst_ring_n

and passes with the repair on the RTL and on T20's and L11's final
netlists. The top's unit proofs against release 1.1.1 with the repair
applied are equal, and the ring node's proof against release 1.1.1
without it fails with a difference (``lp_equivalence_top.rst``, section
7). Releases 1.0 to 1.1.1 are no longer offered to a chip and keep the
fault; their sign-offs stand as recorded.

9. Not checked
--------------

The hand-off's timing views rest on the SRAM's typical-only view, as in
every release. The power breakdown's runs P3 and P4 were made on L11 and
T19 (``power_release_1_2.rst``) and not again on T20, whose top differs
by the ring return's flop and OR term and by its layout; the sign-off's
power of T20 is 36.260 mW against T19's 36.244 mW. The mutant survivors
marked "not analysed" in ``doc/verification.rst``, section 11.7, were
not worked. The short ring reset case drives pulses at bytes 5 to 9 of
one read of lane 7; pulses at other bytes, and answers of other lanes,
are not driven.
