.. ======================================================================
.. lp_layout.rst
.. Release 1.2 lane and top layouts
.. ======================================================================

Release 1.2 layouts
===================

1. Builds
---------

Release 1.2's clock gates change the clock tree of both levels, so the
lane and the top are laid out anew (specification, section 18.7).
``make lp-layouts`` applies the patches of ``lp/`` after release 1.1.1's
chain to a copy of the tree in ``build/lp/source`` and runs the lane's
and the top's flow targets on it in ``build/lp``, with the same flow
scripts, floorplan, power grid and pin placement as L6 and T14. The
layouts of this release are named L7 to L11 (lane) and T15 to T20 (top),
and L11 and T20 are release 1.2's. T19 was the top of release 1.2's first
release commit, ``0e12367``.
The following table lists them. Setup is the worst clk_core slack at the
slow corner on extracted wires (``reports/final_timing.rpt``).

======  ==========  ==============  ========  ======================================================
Run     Level       Stage reached   WNS (ps)  Result
======  ==========  ==============  ========  ======================================================
L7      trk_lane    sign-off, part  +51.4     outline 0.3 um wider and taller than L6, scan enable
                                              inverter over the slew limit
T15     cicely_trk  clock tree      --        stopped: a gated SRAM clock net has no register leaf
T16     cicely_trk  sign-off, part  +115.0    power, slack, clocks and electrical passed
L8      trk_lane    sign-off, part  +52.6     scan enable tree sized, outline still L7's
L9      trk_lane    sign-off        +55.5     L6's outline, every check passed but ``record``
T17     cicely_trk  GDS             --        not judged, built on L9
L10     trk_lane    sign-off        +31.9     the gates as committed, section 4
T18     cicely_trk  sign-off        +132.0    the gates as committed, section 4
L11     trk_lane    sign-off        +27.5     release 1.2: operand gate in the channel control,
                                              section 5
T19     cicely_trk  sign-off        +138.7    release 1.2 on L11 at ``0e12367``, section 5; missed
                                              flat hold by 2.3 ps in the clean run
T20     cicely_trk  sign-off        +89.5     release 1.2 on L11: ring return repair and the
                                              clk_qtr inputs' hold margin, section 6
======  ==========  ==============  ========  ======================================================

2. Causes and fixes
-------------------

The first top (T15) stopped after the clock tree. The flow takes every
SRAM's clock pin off its net before the tree and joins it to a buffer
beside the nearest register leaf afterwards, since the builder would
otherwise clock the SRAMs on a tree of their own, well before their
flops (``top_clock_roots.rst``). With CG-T1 an SRAM's clock net is the
output of its own gate, which has no other sink, so no leaf was found
(``FLW-9703``). An SRAM behind a clock gate now stays on it, and the
builder clocks the gate as a sink beside the flops
(``flow/cicely_trk/clock_tree.tcl``).

L7's sign-off found one inverter of the scan enable tree at a slew of
323.8 ps against 320 ps (``rebuffer2033/A``, an INVx1 driving eight
inverters). The flow's constraints hold ``scan_en`` at 0 by case
analysis, which hides the tree's slew from repair, and the placement's
timing repair had left that branch on INVx1. With ``scan_en`` free, the
same layout read 330 ps. Release 1.2's layouts now give every inverter
and buffer of the scan enable tree below size 3 size 3 (INV) or 4 (BUF)
after the placement's repair (``flow/common/place_timing.tcl``, nine
cells in L8). The setting stays off for L6 and T14, which must rebuild
unchanged.

L7's and L8's outline was 84.132 x 95.310 um against L6's 83.808 x
95.040 um, so ``frozen`` failed on the outline and 82 pins. The lane's
floorplan sizes its core from the scan netlist's cell area, which the
gates raised from 4,384 to 4,422 um2. Release 1.2's lane now keeps L6's
outline (``flow/trk_lane/floorplan.tcl``, ``LANE_DIE_WIDTH`` and
``LANE_DIE_HEIGHT``). The scan netlist's cells fill 58.3% of its core,
against 57.8% in L6, and 60% after routing.

3. Clock tree
-------------

The stock builder places each gate as a sink of the tree above it and
builds a tree below each gate. The lane's insertion came out as L6's, so
the gate took the place of a level without a change to the flow. The
clock reports of L10 and T18 give the following figures, in ps.

==========  ========  ======================  ======================  ======================
Level       Clock     Slow: min/max (skew)    Fast: min/max (skew)    L6 and E11, slow mean
==========  ========  ======================  ======================  ======================
trk_lane    clk_core  194.4/206.2 (11.8)      106.3/120.5 (14.3)      198.0
trk_lane    clk_half  195.1/201.9 (6.8)       107.0/114.5 (7.5)       197.9
trk_lane    clk_qtr   189.3/198.9 (9.5)       100.8/107.2 (6.4)       200.3
cicely_trk  clk_core  426.7/446.4 (19.8)      268.7/289.6 (20.9)      --
cicely_trk  clk_half  426.8/444.8 (18.1)      271.3/286.1 (14.8)      --
cicely_trk  clk_qtr   428.5/448.0 (19.6)      267.6/282.9 (15.3)      --
==========  ========  ======================  ======================  ======================

The lanes' clock pins are reached at 230.5 to 276.3 ps at the slow
corner. The insertion, skew and offset of the whole block are the clock
table's, from the flat timing of the signed-off layouts.

4. Sign-off of L10
------------------

L10 was judged by a whole development run of the sign-off command
(``signoff run signoff/trk_lane_lp.toml --record --out
build/signoff_lane_lp -j 6``), on the patches of commit ``a0706e4``. Its
verdict line was::

    SIGNOFF PASS trk_lane_lp: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

Its main figures are given in the following table against L6's, from
the clean run of release 1.1.1.

==================================  ==============  ==============
Figure                              L6              L10
==================================  ==============  ==============
Power, workload run (TT, func)      7.62 mW         2.59 mW
Setup, func, SS / TT / FF (ps)      +75.1 / +112.2  +61.0 / +108.9
                                    / +133.4        / +130.1
Setup, shift, SS (ps)               +424.8          +515.0
Hold, SS / TT / FF (ps)             +24.8 / +15.3   +23.5 / +13.5
                                    / +8.4          / +8.6
Synthesized cells                   24,049          24,392
Cell area, routed                   4,452 um2       4,488 um2
IR drop, VDD / VSS                  0.10% / 0.10%   0.13% / 0.09%
Skew at the registers               14.1 ps         14.6 ps
Mutants, all / control              27/30, 19/20    28/30, 17/20
Coverage, lines / branches          99.1% / 97.1%   98.9% / 93.3%
==================================  ==============  ==============

The lane's power goal of 3.2 mW is met with 0.61 mW to spare. The gated
lane's coverage was lower because a register behind a gate that opens
only when it loads never takes its hold branch. The clock gate case
``test_enable``, added after L10, reaches these branches (section 5). The
mutant figures count the clock gate cases beside the bench.

5. Release 1.2's layouts L11 and T19
------------------------------------

L11 is the lane of the final lane patch, in which the operand stage's
gate of CG-L7 sits in the channel control beside the other stage gates
(design review, P9), so that the correlator keeps release 1.1.1's ports.
T19 is the top on L11's views. The first build of T19 showed that the
change of the top's clock tree script for T15 also kept release 1.1.1's
SRAMs on the divider gates, whose outputs are gates too, so T14 rebuilt
with another checksum (``cdc10a54`` against ``b13553c1``). The script
now keeps an SRAM on a gate only when the SRAM is the gate's one sink,
which rebuilt T14, E10 and E11 with their release checksums and left
T19 as it was (``e3142457``).

L11 was judged by a development run of the sign-off command with
``--record`` (``signoff run signoff/trk_lane_lp.toml --record --out
build/signoff_lane_lp -j 4``), whose verdict line was::

    SIGNOFF PASS trk_lane_lp: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

Its main figures are given in the following table against L10's.

==================================  ==============  ==============
Figure                              L10             L11
==================================  ==============  ==============
Power, workload run (TT, func)      2.59 mW         2.73 mW
Setup, func, SS / TT / FF (ps)      +61.0 / +108.9  +58.6 / +98.2
                                    / +130.1        / +118.8
Setup, shift, SS (ps)               +515.0          +491.7
Hold, SS / TT / FF (ps)             +23.5 / +13.5   +21.1 / +15.5
                                    / +8.6          / +6.2
Synthesized cells                   24,392          24,250
Cell area, routed                   4,488 um2       4,533 um2
Utilization, routed                 59.2%           60.2%
Wire length                         168,004 um      174,675 um
IR drop, VDD / VSS                  0.13% / 0.09%   0.10% / 0.11%
Skew at the registers               14.6 ps         14.6 ps
Mutants, all / control              28/30, 17/20    28/30, 18/20
Coverage, lines / branches          98.9% / 93.3%   99.14% / 97.15%
==================================  ==============  ==============

The worst func setup paths of L11 end at the scan outputs in the
functional mode (``sat_start_next_count[6]`` to ``scan_out[0]`` at SS),
and the worst hold at FF is the ``sample_l2[0]`` port into its port
register, within its port budget. L11's clock tree arrives at its
clk_core registers at 212.5 ps on average at the slow corner (205.6 to
218.6 ps), 14 ps later than L10's, with 13.0 ps of spread.

T19 was judged by development runs of the sign-off command on the same
content: the checks that record its figures (``--record --only
bench,size,placement,routing,power,slack,exceptions,constrained,levels,goals,ir``),
with L11's run as the lane's, the other checks but ``drc``, ``mutants``
and ``coverage`` in a second run, and the mutant and coverage checks in
runs of their own, all of which passed. ``drc`` was left to the clean
run. Its main figures are given in the
following table against E11's, from the clean run of release 1.1.1.

==================================  ================  ================
Figure                              E11               T19
==================================  ================  ================
Power, workload run (TT, func)      80.76 mW          36.24 mW
Setup, func, SS / TT / FF (ps)      +138.7 / +264.0   +118.9 / +265.0
                                    / +313.4          / +320.2
Setup, shift, SS (ps)               +681.1            +688.8
Hold, SS / TT / FF (ps)             +22.6 / +15.2     +34.3 / +19.1
                                    / +9.1            / +7.9
Synthesized cells, top's own        8,828             9,115
Cell area, routed, top's own        1,934.8 um2       2,061.8 um2
Wire length                         157,520 um        152,156 um
IR drop, VDD / VSS                  1.82% / 1.05%     1.30% / 0.71%
==================================  ================  ================

The block's power goal of 42 mW is met with 5.76 mW to spare. Flat
timing gave +88.9 ps and +9.2 ps on E11, and the flat timing of T19 with the lanes' netlists and wires (``make
flat-timing``), on the top's flow extraction, gave a worst setup slack
of +86.8 ps at the slow corner and a worst hold slack of +5.8 ps at the
fast corner in the functional mode. On the sign-off's extraction, in the
clean run of ``0e12367``, the hold slack was -2.3 ps ("Release 1.2",
section 6). The
development clock table gave the latest clk_core sink at 467.1 ps (slow
corner, limit 595 ps), the latest divided sink at 468.5 ps (limit
714 ps), 15.1 ps of skew within a lane (limit 80 ps), 43.0 ps across
the block (fast corner, limit 100 ps) and a core-to-divided offset of
at most 17.9 ps (limit 40 ps). No hold buffer sits on the lane's 1,152
accumulator-to-shadow paths (``make targets``).

6. Release 1.2's top T20
------------------------

T20 is T19's successor on the same lane L11, with two changes.

- RTL: the top's ring return register, from lane 3 to ``ring_out``, stays
  in reset for the ring edge after the top's ring reset ends
  (``lp/03_ring_return_reset_rtl.patch``), which adds one flop and one OR
  term. A ring reset that one ``clk_ring`` edge samples had let the
  register leave reset at the edge at which lane 3 entered its own reset,
  and pass on the byte that lane 3 had loaded in its last cycle
  (``doc/verification.rst``, section 12).
- Flow: the top's repair after the clock tree takes the hold of its
  ``clk_qtr`` inputs, ``epoch_strobe`` and ``dump_tready``, against a
  reference 25 ps earlier than the constraints' mean ``clk_qtr`` arrival
  (``QUARTER_INPUT_HOLD_MARGIN`` in release 1.2's flow settings,
  ``flow/cicely_trk/post_cts.tcl``). In the timing of the top with the
  lanes' netlists that mean also counts the lanes' own ``clk_qtr`` sinks,
  and on T19 it lay 10.2 ps earlier at the fast corner than in the top's
  own timing, which is why T19 passed its own hold (+7.9 ps) and missed
  the flat one by 2.3 ps from ``dump_tready`` to the dump buffer's
  ``oldest_buffer`` register (``release_1_2.rst``, section 6). The margin
  is a setting of release 1.2 alone, so T14, E10 and E11 rebuild with
  their release checksums, and the sign-off reads the constraints
  unchanged.

The flow's log of the clock tree stage shows the margin applied
(``FLW-9705``); the repair after the tree inserted 226 hold buffers on
157 endpoints and the repair after global routing 1,461 on 68, and the
routed top holds 1,705. T20's DEF checksum is ``635b2311`` in the
development build and in the clean run. The flow's worst clk_core setup
slack at the slow corner is +89.5 ps, on the path from the
``sample_l2[6]`` pin to its west register through six hold buffers that
serve the port's 0 ps minimum input delay. The following table gives
T20's sign-off figures (clean run, "Release 1.2", section 2) against
T19's.

==================================  ==============  ==============
Figure                              T19             T20
==================================  ==============  ==============
Power, workload run (TT, func)      36.24 mW        36.26 mW
Setup, func, SS (ps)                +118.9          +90.1
Hold, FF (ps)                       +7.9            +9.8
Synthesized cells, top's own        9,115           9,087
Cell area, routed, top's own        2,061.8 um2     2,026.3 um2
Wire length                         152,156 um      151,625 um
IR drop, VDD / VSS                  1.30% / 0.71%   1.30% / 0.71%
Flat setup, SS / hold, FF (ps)      +86.8 / -2.3    +86.8 / +9.4
==================================  ==============  ==============

The flat hold of T20 at the fast corner, +9.4 ps, is now a path inside
lane 5 (a bank shadow register into a tap accumulator's scan input),
and the ``dump_tready`` path is no longer the worst.

