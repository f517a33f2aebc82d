.. ======================================================================
.. lane_port_buffers.rst
.. First routed lane and its scan port buffers
.. ======================================================================

Lane: first routed layout and its sign-off
==========================================

1. Run L1
---------

L1 took the lane from synthesis at ``TAPS`` = 6 to GDS. The tree is a BUF
tree on LVT buffers, sized with clock wires estimated on M5, its skew
bounded at 30 ps and its nets given double spacing. The constraints are
read again after the tree, and the repair that follows works at both
corners with a hold margin of 10 ps. The tree builder reported:

::

    [INFO CTS-0901]  Latency 121.1 - 123.1 ps, skew 2.0 ps, largest slew at a register 38.9 ps, wire 1055 um
    [INFO RSZ-0032] Inserted 420 hold buffers.

Global routing ended without overflow (32% of the capacity used), and
detailed routing without violations after five iterations.

2. Sign-off of L1
-----------------

The lane's first sign-off run passed slack, clocks, routing, drc, lvs,
placement, grid and parasitics, and failed one layout item:

::

    FAIL  electrical   12 of 13 items passed, 526 s
            fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_mode, scan_out[0]

The flow buffers the ports before the chains are stitched, and it leaves
out inputs that are constant under case analysis. ``scan_mode`` therefore
drove the two divider gates straight from its pin, and the stitched
``scan_out[0]`` came straight from the last flop of its chain.

3. Fix and runs L2 and L3
-------------------------

After stitching, each scan output and ``scan_mode`` that meets logic
directly gets a BUFx2 that is kept by dont_touch (five buffers in the
lane). L2 rebuilt the lane from synthesis with this step and a final
report on extracted parasitics at both corners. L3 moved each of these
buffers beside its pin, after the top showed that a buffer left beside
its driver must drive the whole wire (the record on the top's sign-off
items), and was judged again.

The following table compares the three sign-off runs (``signoff run
signoff/trk_lane.toml --out build/signoff_lane -j 4``).

===================================  ============  ============  ============
Figure                               L1            L2            L3
===================================  ============  ============  ============
electrical                           12 of 13      13 of 13      13 of 13
Setup slack, func, SS (ps)           +110.9        +111.3        +113.6
Hold slack, func, FF (ps)            +8.6          +6.1          +7.7
Setup slack, shift, SS (ps)          +504.4        +418.3        +495.5
clk_core mean arrival, SS (ps)       245.1         255.9         228.8
clk_half / clk_qtr arrival, SS (ps)  241.7/238.9   252.6/254.6   226.1/224.6
Clock skew (ps)                      12.5          15.0          14.7
Clock slew at registers (ps)         39.9          40.5          38.7
Cell area (um2)                      4,460         4,478         4,466
Utilization                          59.5%         59.7%         59.5%
DRC markers outside stock rules      0             0             0
IR drop                              not run       not run       0.11%
===================================  ============  ============  ============

4. Left open
------------

L1 and L2 ended in SIGNOFF FAIL on items outside the layout, since the
bench did not build then. In L3 the bench, coverage, mutants, power and
IR drop ran and passed, and two items stay open:

::

    FAIL  gatesim      0 of 14 items passed
            fail synth/test=workload: fails from seed1, seed2, seed3: %Error: cicely_trk.sv:514:
                 Assertion failed in cicely_trk_tb.dut: 'assert' failed.
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for trk_lane: run once with --record, and commit it

The gate-level runs fail on the synthesized netlist as well as on the
final one, so the cause lies before layout. The record was then written
by a run of the checks that give the recorded figures (``--only
bench,size,placement,routing,power,slack,sdc,constrained,exceptions
--record``), whose figures equal those of the whole run of L3, and
``runs/signoff.csv`` now holds the lane's row.
