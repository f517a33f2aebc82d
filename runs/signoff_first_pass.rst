.. ======================================================================
.. signoff_first_pass.rst
.. First whole sign-off runs of both levels
.. ======================================================================

First whole sign-off runs
=========================

1. Runs
-------

Both levels went through whole runs of the sign-off command on the layouts
handed over (L3 for the lane, T10 for the top, ``runs.rst``). The lane's
first run and the top's run ended as follows.

::

    SIGNOFF FAIL trk_lane (not signed off): 25 passed; failed: gatesim, record
    SIGNOFF FAIL cicely_trk (not signed off): 26 passed; failed: gatesim, crossings, levels, record

Every layout check passed at both levels: slack, clocks, electrical,
placement, grid, routing, parasitics, corners, power, IR drop, LVS and DRC
(the lane's DRC on 36 of 90 windows, the top's on 190 of 946, with no marker
outside the stock rules). The main figures of these runs are given in the
following table. The top's figures rest on the SRAMs' typical-only view and
are estimates.

==========================  ==============  ==============
Figure                      trk_lane        cicely_trk
==========================  ==============  ==============
Setup slack, func SS        +113.6 ps       +83.8 ps
Hold slack, worst corner    +7.7 ps (FF)    +9.7 ps
Static IR drop              0.11%           1.82%
Power, workload run         7.69 mW         81.3 mW
Clock latency               228.8 ps        422.2 ps
Clock skew                  14.7 ps         42.6 ps
==========================  ==============  ==============

2. Failing classes and fixes
----------------------------

**gatesim.** Every gate-level run failed on an RTL check, first in the
top's RTL (the fourth-cycle sample rule, in the lane's runs) and then in the
lane's RTL (L2 never runs without L1, in the top's runs):

::

    fail synth/test=workload fails from seed1, seed2, seed3: %Error: cicely_trk.sv:514:
         Assertion failed in cicely_trk_tb.dut: 'assert' failed.
    fail synth/test=workload fails from seed1, seed2, seed3: %Error: trk_lane.sv:438:
         Assertion failed in cicely_trk_tb.dut.u_u_lane1.a_l2_needs_l1: 'assert' failed.

The gate-level runs start from random register contents, and the part of
the design that stays RTL in them (the top in the lane's runs, the lanes in
the top's) checked its rules in the first cycles, before the synchronous
reset had reached every register. The checks now wait 200 ns after
power-up. Synthesis gives byte-identical netlists at both levels before and
after that change, so the layouts stand. The ``gatesim`` checks then passed
at both levels (14 of 14 items each, runs with ``--only gatesim``).

**crossings (top).** The two flags of the top ring node's core-reset
crossing had no entry, and one name of an entry matched nothing. With the
flags listed and the core-side stages named as cleared by the core reset,
the check passes (7 of 7 items).

**levels (top).** The top reads the lane's report, which said FAIL and
predates the RTL checks' change. It clears with a passing lane run.

**record.** ``runs/signoff.csv`` had no row for either level. The lane's
second whole run, below, was made with ``--record``. The top's record run is
still due.

3. Lane, second whole run
-------------------------

The lane's second whole run, on the same layout (L3) with the RTL checks'
power-up wait and with ``--record``, ended as follows.

::

    SIGNOFF PASS trk_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    figures: bench_core_cycles_per_sample=8 synth_cells=24055 die_area_um2=7942.5 core_area_um2=7561.4
             cell_area_um2=4466.1 power_mw=7.6943 period_ns=0.94117 setup_slack_ns=0.11362 hold_slack_ns=0.007715

The lane is signed off.

The top was then run with every check but DRC, on the same layout (T10),
with this lane report in place and with ``--record``:

::

    SIGNOFF FAIL cicely_trk (not signed off): 27 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults; not run: drc
            fail pending/*: nothing fails under the pending row cicely_trk:levels: remove the row
            fail pending/*: nothing fails under the pending row cicely_trk:record: remove the row
    figures: synth_cells=7712 die_area_um2=90040 power_mw=81.302 setup_slack_ns=0.083763 hold_slack_ns=0.009743

Every check passed; the two failures are the pending rows for levels and
record, which nothing under them failed any more, and which have been
removed. DRC passed in the whole run of section 1 on the same GDS. One whole
run of the top is still due for a sign-off of its own.

4. Project checks on the same layouts
-------------------------------------

``make checks`` on L3 and T10 passed every item (212 lines PASS, none
FAIL). Flat timing of the top with all eight lanes and their parasitics
gave a worst setup slack of +3.3 ps (func, slow) and a worst hold slack of
+7.7 ps (func, fast), with no unconstrained endpoint inside the lanes. The
scan shift simulation passed 512 pattern bits through each of the 35
chains. The clock table is ``doc/clock_table.rst``.
