.. ======================================================================
.. bench_signoff.rst
.. Clean sign-off run with the new testbench
.. ======================================================================

Clean sign-off run with the new testbench
=========================================

1. Run
------

``make signoff`` ran in a fresh clone of commit ``6a1af36`` with an empty
build folder. That commit holds release 1.1's design, flow and sign-off
configurations unchanged, and the testbench with the checks for mutant
draws 2 to 4 (verification document, section 9), the collector unit
testbench and the ``timeout_edge`` run. The run rebuilt the lane (L6),
release 1.0's top (T14) as the ECO's start and the ECO top (E10), ran the
sign-off command on the lane and on release 1.1's configuration, and ran
the project's checks on the ECO top. It took 117 minutes and ended with
exit status 0. Its verdict lines were::

    SIGNOFF PASS trk_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cicely_trk_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The project's checks passed, but for the timeout edge run, which is open
in ``signoff/pending``::

    trk_lane: SCAN SHIFT PASS: 4 chains, 2561 shifts
    cicely_trk: SCAN SHIFT PASS: 35 chains, 2561 shifts
    PASS  rtl: FOUR-STATE PASS: 2000 core cycles after reset, 93 control bits, none unknown
    PASS  flat func slow setup: worst 88.9 ps, total negative 0.0 ps, at least 20.0 ps
    clock table: 0 of 156 items failed, table in doc/clock_table.rst
    PASS  pcode bench
    PASS  link fault
    PASS  collector unit
    FAIL  timeout edge: BENCH FAIL: timeout_edge at 25683.3 ns: read node 0 address 0x08: 0x00000000, expected 0x00000001
    OPEN  timeout-edge: release 1.1's collector starts the fill age one clk_qtr edge after ...

2. Layouts
----------

The layouts are release 1.1's. Their DEF files have the checksums of
release 1.1's clean run (SHA-256, first 16 digits).

=======  ====================  ====================
Layout   Release 1.1           This run
=======  ====================  ====================
L6       ``ddd4027cd41b34af``  ``ddd4027cd41b34af``
T14      ``b13553c1d81a04c2``  ``b13553c1d81a04c2``
E10      ``cef296ab098411a4``  ``cef296ab098411a4``
=======  ====================  ====================

The GDS files have the same size and differ in 2,296 bytes (the lane's),
since the GDS merge writes the time of the run into the library and cell
headers. Slack, IR drop, clock and flat timing
figures are those of release 1.1 to the 0.1 ps (lane setup +75.1 ps, hold
+8.4 ps at FF; top setup +138.7 ps, hold +9.1 ps at FF; flat setup +88.9
ps, hold +9.2 ps).

3. Figures that follow the testbench
------------------------------------

The workload run changed, so the power figures changed with it. The
function figures are given in the following table.

=====================================  =================  =================
Figure                                 Release 1.1 run    This run
=====================================  =================  =================
lane power (workload run)              7.62 mW            7.67 mW
block power (workload run)             80.87 mW           81.28 mW
lane mutants, all and control          27/30, 19/20       27/30, 19/20
top mutants, all and control           28/30, 18/20       28/30, 18/20
lane coverage, lines and branches      99.1%, 97.1%       99.1%, 97.1%
top coverage, lines and branches       99.5%, 97.9%       99.5%, 97.9%
lane bench, sum of wall times          11.0 s             15.7 s
top bench, sum of wall times           22.4 s             21.6 s
=====================================  =================  =================

4. Checks of draw 5
-------------------

The checks for draw 5 (commit ``6b04eae``) came after the clean run. On
that commit, with the clean run's layouts, the sign-off command's bench,
gatesim and power checks passed at both levels, with these lines among
others (top first, then the lane)::

    PASS  gatesim      22 of 22 items passed, 272 s
    figures: bench_core_cycles_per_sample=8 power_mw=81.286
    PASS  gatesim      14 of 14 items passed, 1314 s
    figures: bench_core_cycles_per_sample=8 power_mw=7.6033

Its design, bench, coverage and mutant checks passed in the mutant draw
runs (``runs/mutant_draws.rst``), and the continuous-integration command
passed on a fresh clone. No whole ``make signoff`` was run on commit
``6b04eae``.

5. Clean run of commit d4f19cf
------------------------------

Commit ``d4f19cf`` adds the last checks to the testbench: a ``START_L1``
taken 10 to 21 core cycles before the last boundary of handover (lane 2)
and backpressure (lane 0), which must act there once (verification
document, section 9.1). ``make signoff`` ran in a fresh clone of it with
an empty build folder. It took 110 minutes and ended with exit status 0.
Its verdict lines were::

    SIGNOFF PASS trk_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cicely_trk_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Lines of its report, lane first, then the ECO top, then the project's
checks::

    PASS  bench        11 of 11 items passed, 1219 s
    PASS  gatesim      14 of 14 items passed, 1937 s
    PASS  mutants      2 of 2 items passed, 2170 s
    figures: ... power_mw=7.6033 period_ns=0.94117 setup_slack_ns=0.075118 hold_slack_ns=0.008358 ...
    PASS  bench        15 of 15 items passed, 505 s
    PASS  gatesim      22 of 22 items passed, 988 s
    PASS  mutants      2 of 2 items passed, 3923 s
    figures: ... power_mw=80.758 period_ns=0.94117 setup_slack_ns=0.13872 hold_slack_ns=0.009056 ...
    trk_lane: SCAN SHIFT PASS: 4 chains, 2561 shifts
    cicely_trk: SCAN SHIFT PASS: 35 chains, 2561 shifts
    PASS  flat func slow setup: worst 88.9 ps, total negative 0.0 ps, at least 20.0 ps
    PASS  flat func fast hold: worst 9.2 ps, total negative 0.0 ps, at least 0.0 ps
    clock table: 0 of 156 items failed, table in doc/clock_table.rst
    PASS  pcode bench
    PASS  link fault
    PASS  collector unit
    FAIL  timeout edge: BENCH FAIL: timeout_edge at 25683.3 ns: read node 0 address 0x08: 0x00000000, expected 0x00000001

The DEF files have the checksums of release 1.1's (L6
``ddd4027cd41b34af``, T14 ``b13553c1d81a04c2``, E10
``cef296ab098411a4``). The default mutant draw caught 27 of 30 and 19 of
20 at the lane and 28 of 30 and 18 of 20 at the top, with the survivors
of the runs before, and coverage stayed at 99.1% of lines and 97.1% of
branches at the lane and 99.5% and 97.9% at the top. The run recorded
``runs/signoff.csv`` and ``doc/clock_table.rst`` again. The power of the
workload run is 7.60 mW for the lane and 80.76 mW for the block, against
7.67 and 81.28 mW in the run of commit ``6a1af36``: the workload run
changed with the draw-5 checks of commit ``6b04eae``. The block figure of
section 4 (81.286 mW) was made with the lane's report of the run of
commit ``6a1af36``, so it counts each lane at 7.67 mW.
