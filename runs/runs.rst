.. ======================================================================
.. runs.rst
.. Layout runs of the lane and the top
.. ======================================================================

Layout runs
===========

1. Runs
-------

Every run below starts from synthesis at ``TAPS`` = 6. Setup is the worst
clk_core slack at the slow corner and hold the worst hold slack at the
fast corner, both from the flow's own reports on the parasitics of the
stage reached (``reports/final_*.rpt`` on extracted wires). Overflow is
that of global routing in tracks, and DRC counts the router's violations
at the end of detailed routing. Cell area is standard cells only, fill
and macros left out. The top's figures rest on the SRAMs' typical-only
view and are estimates.

======  ==========  ==============  ========  ======  ======  ========  =====  ==========  ================================
Run     Level       Stage reached   WNS (ps)  TNS     Hold    Overflow  DRC    Area (um2)  Record
======  ==========  ==============  ========  ======  ======  ========  =====  ==========  ================================
L1      trk_lane    sign-off        +100.5    0.0     +10.0   0         0      4,495       ``lane_port_buffers.rst``
L2      trk_lane    sign-off        +86.4     0.0     +6.6    0         0      4,513       ``lane_port_buffers.rst``
L3      trk_lane    sign-off        +124.7    0.0     +7.4    0         0      4,501       ``lane_port_buffers.rst``
T1      cicely_trk  global route    +6.6      0.0     n/r     21        --     n/r         ``top_clock_roots.rst``
T2      cicely_trk  global route    +6.6      0.0     +10.3   10        --     n/r         ``top_channel_density.rst``
T3      cicely_trk  GDS             +13.3     0.0     +10.7   0         0      n/r         ``top_channel_density.rst``
T4      cicely_trk  GDS             -43.6     -43.6   +10.5   1         0      2,172       ``top_scan_pins.rst``
T5      cicely_trk  GDS             +113.3    0.0     +9.8    0         0      2,102       ``top_scan_pins.rst``
T6      cicely_trk  sign-off        +142.4    0.0     +9.9    0         0      2,121       ``top_net_names.rst``
T7      cicely_trk  sign-off, part  +132.8    0.0     +10.5   0         0      2,140       ``top_signoff_grid.rst``
T8      cicely_trk  sign-off, part  +107.3    0.0     n/r     0         0      n/r         ``top_signoff_grid.rst``
T9      cicely_trk  sign-off, part  +139.6    0.0     +12.5   0         0      n/r         ``top_signoff_grid.rst``
T10     cicely_trk  sign-off        +74.0     0.0     +10.3   0         0      2,077       ``top_signoff_grid.rst``
L4      trk_lane    sign-off        +102.5    0.0     n/r     0         0      4,488       ``flat_boundary.rst``
T11     cicely_trk  flat timing     +118.9    0.0     n/r     0         0      2,101       ``flat_boundary.rst``
L5      trk_lane    sign-off        +53.7     0.0     n/r     0         0      4,492       ``flat_boundary.rst``
T12     cicely_trk  flat timing     +131.7    0.0     n/r     n/r       n/r    n/r         ``flat_boundary.rst``
T13     cicely_trk  sign-off, part  +127.5    0.0     n/r     0         0      2,093       ``flat_boundary.rst``
L6      trk_lane    sign-off        +44.3     0.0     n/r     0         0      4,488       ``clean_signoff.rst``
T14     cicely_trk  sign-off        +126.7    0.0     n/r     0         0      2,101       ``clean_signoff.rst``
E5      cicely_trk  ECO, part       +130.7    0.0     +9.5    0         0      2,003       ``eco_layout.rst``
E6      cicely_trk  ECO, GDS        +125.2    0.0     +9.6    0         0      n/r         ``eco_layout.rst``
E7      cicely_trk  ECO, GDS        +129.3    0.0     +9.8    0         0      n/r         ``eco_layout.rst``
E8      cicely_trk  ECO, GDS        +36.1     0.0     +9.6    0         0      n/r         ``eco_layout.rst``
E9      cicely_trk  ECO, part       +130.1    0.0     +9.6    0         0      n/r         ``eco_layout.rst``
E10     cicely_trk  ECO, sign-off   +130.3    0.0     +9.7    0         0      1,934       ``eco_layout.rst``
E11     cicely_trk  ECO, sign-off   +130.4    0.0     +9.8    0         0      1,935       ``eco2_layout.rst``
L7      trk_lane    sign-off, part  +51.4     0.0     n/r     0         0      n/r         ``lp_layout.rst``
T15     cicely_trk  clock tree      n/r       n/r     n/r     --        --     n/r         ``lp_layout.rst``
T16     cicely_trk  sign-off, part  +115.0    0.0     n/r     0         0      n/r         ``lp_layout.rst``
L8      trk_lane    sign-off, part  +52.6     0.0     n/r     0         0      n/r         ``lp_layout.rst``
L9      trk_lane    sign-off        +55.5     0.0     n/r     0         0      4,543       ``lp_layout.rst``
T17     cicely_trk  GDS             n/r       n/r     n/r     0         0      n/r         ``lp_layout.rst``
L10     trk_lane    sign-off        +31.9     0.0     n/r     0         0      4,488       ``lp_layout.rst``
T18     cicely_trk  sign-off, part  +132.0    0.0     n/r     0         0      n/r         ``lp_layout.rst``
L11     trk_lane    sign-off        +27.5     0.0     n/r     0         0      4,533       ``lp_layout.rst``
T19     cicely_trk  sign-off        +138.7    0.0     n/r     0         0      2,062       ``lp_layout.rst``
T20     cicely_trk  sign-off        +89.5     0.0     n/r     0         0      2,026       ``lp_layout.rst``
======  ==========  ==============  ========  ======  ======  ========  =====  ==========  ================================

L1's figures are from global route, since its flow had no final timing
report yet. T1 to T3 ran on the views of L1, T4 to T6 on those of L2,
and T7 to T10 on those of L3. From L4 on, the layouts are built with the
loop engine's constant byte offsets and eight layout threads. L4 and T11
failed the flat timing, L5 took the lane's new scan output budget, T12
and T13 were laid out on the views of L5 without and with the views'
wires, and L6 repairs slew with a 20% margin, with T14 on its views. L6
and T14 are the layouts of release 1.0's clean sign-off run. E1 to E10
are the ECO of release 1.1 on T14, whose first four runs stopped or
failed on the way (``eco_layout.rst``, section 4). E10 is release 1.1's
top; from E5 on, the hold figure is the flow's final report at the fast
corner. E11 is the ECO of release 1.1.1 on E10 and that release's top,
and a second run of its stage gave the same DEF and database bytes.
Figures marked n/r were not recorded by the flow of that run, and
the flow's report has no hold figure from L4 on, so hold is given by the
sign-off runs.

2. Stages of L3 and T10
-----------------------

The following table gives L3 and T10 stage by stage, on the estimate of
each stage (placement wires up to the tree, global routes, then
extraction).

==========  ================  ========  ========  ========  ========  ========  ============
Level       Stage             core      half      qtr       Hold      Area      Utilization
==========  ================  ========  ========  ========  ========  ========  ============
trk_lane    placement         +86.2     +120.7    +321.5    --        --        58%
trk_lane    clock tree        +123.5    +111.5    +302.5    +10.0     4,464     59%
trk_lane    global route      +123.1    +107.7    +313.3    +10.0     4,501     60%
trk_lane    extracted         +124.7    +110.4    +347.4    +7.4      4,501     60%
cicely_trk  placement         +238.8    +173.4    +223.0    --        --        --
cicely_trk  clock tree        +145.7    +139.4    +178.8    +10.2     1,764     --
cicely_trk  global route      +98.7     +117.5    +147.1    +10.6     2,077     --
cicely_trk  extracted         +74.0     +151.2    +189.9    +10.3     2,077     --
==========  ================  ========  ========  ========  ========  ========  ============

Setup slack is given per clock in ps at the slow corner, and TNS was zero
at every stage. The top's utilization is not given, since its core is
mostly lanes and SRAMs (77% of the core with them).

3. Clock insertion
------------------

The following table gives the clock arrival at the registers of L3 and
T10, midway between early and late, with clock gates and macros left
out (``reports/final_clocks.rpt``). The lane's figures count from its
clk_core pin, and the top's from the southwest pin. Skew is the spread
of arrivals within the level.

==========  ========  ======================  ======================
Level       Clock     Slow: min/max (skew)    Fast: min/max (skew)
==========  ========  ======================  ======================
trk_lane    clk_core  223/236 (13)            122/136 (15)
trk_lane    clk_half  221/234 (13)            113/126 (13)
trk_lane    clk_qtr   225/229 (4)             121/125 (4)
trk_lane    clk_ring  112/116 (4)             62/65 (3)
cicely_trk  clk_core  402/427 (24)            247/281 (34)
cicely_trk  clk_half  406/421 (15)            252/262 (11)
cicely_trk  clk_qtr   405/420 (15)            250/263 (13)
cicely_trk  clk_ring  250/258 (8)             160/165 (5)
==========  ========  ======================  ======================

The eight lane clock pins of T10 are reached within 7.5 ps of each other
at the slow corner (249 to 257 ps midway) and within 7 ps at the fast
corner (155 to 162 ps). Adding the lane's own insertion gave an estimate
of 470 to 490 ps from the pin to a lane's registers at the slow corner.
The flat timing of the whole block later measured 454 to 463 ps on these
layouts, 52 to 60 ps after the top's own registers, and the clock table
of the signed-off layouts replaces both figures.

4. Sign-off
-----------

L3 and T10 were judged by whole sign-off runs (``signoff run
signoff/trk_lane.toml --out build/signoff_lane -j 4``, then the same for
the top with ``--out build/signoff_top``). The verdict lines were:

::

    SIGNOFF FAIL trk_lane (not signed off): 25 passed; failed: gatesim, record; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF FAIL cicely_trk (not signed off): 26 passed; failed: gatesim, crossings, levels, record; not applicable: frozen, antenna, rebuilt, faults

Every layout check passed at both levels: placement, grid, routing,
parasitics, corners, slack, clocks, electrical, power, IR drop, LVS and
DRC (36 of 90 windows of the lane, 190 of 946 of the top, no marker
outside the stock rules). The following table gives the main figures.

====================================  ============  ============
Figure                                trk_lane      cicely_trk
====================================  ============  ============
Setup slack, func, SS (ps)            +113.6        +83.8
Hold slack, FF (ps)                   +7.7          +9.7
Setup slack, shift, SS (ps)           +495.5        +699.2
clk_core mean arrival, SS (ps)        228.8         422.2
clk_half / clk_qtr arrival, SS (ps)   226.1/224.6   424.3/421.8
Clock skew (ps)                       14.7          42.6
Port register skew (ps)               7.9           30.4
Clock slew at registers (ps)          38.7          41.4
Cell area (um2)                       4,466         1,798
Power (mW)                            7.69          81.3
IR drop                               0.11%         1.82%
====================================  ============  ============

The top's power counts each lane with its own run's 7.69 mW and each
SRAM with 3 mW, so its power and drop are estimates. The items that
failed lie outside the layout. The gate-level runs stopped on assertions
(``trk_lane.sv:438`` and ``cicely_trk.sv:514``) in the first cycles of
their random start, two crossings inside
``u_top_ring_node.u_core_reset_crossing`` had no entry in the top's
configuration, and the top's level check found the lane's run failed.
All were fixed as given in ``signoff_first_pass.rst``, and the lane then
passed a whole run on L3. These figures are superseded by the clean
sign-off run of section 5.

5. Clean sign-off run
---------------------

L6 and T14 were built and judged by one ``make signoff`` from a clean
checkout of commit ``0181af0``, which gave SIGNOFF PASS at both levels
and passed every project check. Its verdicts, slack by mode and corner,
IR drop by rail and the project checks' results are given in
``clean_signoff.rst``, the hand-off built from it in ``handoff_load.rst``
and the release runs in ``release_1_0.rst``.
