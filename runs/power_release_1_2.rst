.. ======================================================================
.. power_release_1_2.rst
.. Power of release 1.2 and of each clock gate
.. ======================================================================

Power of release 1.2
====================

1. Runs
-------

Release 1.2 stops the clocks of idle register groups and SRAMs with the
gates CG-L1 to CG-L11 in the lane and CG-T1 to CG-T8 in the top
(Cicely-TRK tracking array specification, section 18.3). Its power is
measured by the power breakdown of release 1.1 ("Power breakdown of
release 1.1", section 1) on release 1.2's layouts, and compared gate by
gate with the same breakdown of release 1.1's layouts L6 and E10. Every
run is at TT, mode func, on the workload run of the testbench
(``+test=workload``, seed 1). The runs are given in the following table.

====  ===========  ===========  ======================================
Run   Release      Layouts      Activity
====  ===========  ===========  ======================================
P1    1.1          L6, E10      whole workload run
P2    1.1          L6, E10      from 48,082.977 ns to the end
P3    1.2          L11, T19     whole workload run
P4    1.2          L11, T19     from 48,082.977 ns to the end
====  ===========  ===========  ======================================

The runs are made by the following calls, in the order of the table::

    make power-breakdown
    make power-breakdown POWER_DIR=$PWD/build/power_p2 POWER_RUN=P2 POWER_FROM_PS=48082977
    make lp-power
    make lp-power-tracking

P1 and P2 are made again on this checkout. The testbench has gained
checks since release 1.1's record, so the workload run is longer (16
packets in 110,152 core cycles, against 14 in 91,320) and run P1 gives
7.668 mW for the lane against 7.614 mW there. All four runs passed the
bench with the same workload, and lane 0 runs all four band-channels
from the same edge in both releases::

    netlist/sim.log:workload: 16 packets checked, 12893 samples, 110152 core cycles
    rtl/sim.log:ALL RUNNING u_lane0 48082977

P2 and P4 take their activity from that edge on, as P2 of release 1.1
did, and give the power of a lane that tracks two satellites on both
bands.

P3 reads the layouts L11 and T19, whose DEF checksums are
``87701227...`` and ``e3142457...`` (``release_1_2.rst``, section 6).
Release 1.2's top is now T20, which adds the ring return repair's flop
and OR term and was laid out again; P3 and P4 were not made on it, and
its sign-off power is 36.260 mW against T19's 36.244 mW. P3 was first
made on the development layouts L7 and T16, and made again on L11 and
T19 with the breakdown's names for the final lane (the operand gate in
the channel control, the bias engine's read-stage gate, and the tap
accumulators, which are matched bit by bit to release 1.1's bank
accumulators). P4 was first made on the development layouts L9 and T17
(60,607 components), whose DEF checksums are::

    1c0f981bb06186b6094f3f52b350d20492cbd2c61c59943080e6d4d1d2b2ade6  build/lp/trk_lane/final.def
    4bba8eba17c3097da8b5577bc0997c5c8e1c9ff59c022fe08caac24ba52abb3f  build/lp/cicely_trk/final.def

Both hold the same 6,819 registers and 41 gate cells in the lane and
2,358 registers and 23 gate cells in the top. The lane's patch changed
after P4's layouts were built, so ``make lp-source`` would have patched
the source folder anew and the RTL run would have read other RTL than
the layouts. That first P4 was therefore made by the call that ``make
lp-power-tracking`` runs, with ``POWER_SOURCE`` set to a copy of the
source folder from which the layouts were built. P3 and P4 on L11 and
T19 were made by ``make lp-power`` and ``make lp-power-tracking`` as
they stand.

2. Lane and block against the targets
-------------------------------------

The totals of run P3 are given in the following table in mW, against
release 1.1 (run P1) and the estimates and targets of the specification
(section 18.8). The block is counted as the sign-off counts it, with
every lane at lane 0's power and each SRAM at its Liberty power and its
stated 3.0 mW.

==============================  ======  ========  ======  ======  ======
Figure                          Run P1  Estimate  Run P3  Target  Margin
==============================  ======  ========  ======  ======  ======
lane (lane 0)                    7.668      2.72   2.779     3.2   0.421
top's own cells                  3.138      1.75   1.694       -       -
SRAMs by their Liberty           4.806      0.71   0.702       -       -
SRAMs as stated                 12.000     12.00  12.000       -       -
block                           81.286      36.2  36.628    42.0   5.372
==============================  ======  ========  ======  ======  ======

The lane draws 2.779 mW, 0.06 mW above its estimate and 0.421 mW under
its target. The block draws 36.63 mW against 42 mW, and 36.48 mW with
each lane at its own activity (run P3's totals). The top's own cells are
0.056 mW under their estimate. CG-T7 saves 58 uW less than planned and
the top's shared tree 76 uW less, while CG-T6 saves more than planned
once its data nets are counted (sections 3 and 4).

The targets are judged on the sign-off's power of L11 and T19
(``lp_layout.rst``, section 5): 2.731 mW for the lane and 36.244 mW for
the block, 0.048 mW and 0.384 mW under run P3's figures in the same
counting. The sign-off's workload run spans 104,323 ns and P3's
activity 103,763 ns. Both meet their targets, by 0.469 mW and 5.756 mW.

3. Clock gates
--------------

``scripts/power_breakdown.py gates`` (``make lp-power-gates``) finds
every gate cell of release 1.2's lane and top, follows its output
through the clock buffers to its registers, or to the SRAM's clock pin
for CG-T1, and assigns it to its gate of the specification by the
instance path of its wrapper. A gate cell that matches no pattern, or
two, fails the table. Each register is matched with run P1's by its
name without the suffix that synthesis gives for the flop's kind.
Release 1.2's lane holds 41 register gates besides its two divider
gates, and its top 23. The following table is generated from runs P1
and P3, in uW, lane 0's for the lane. The pins and leaf columns hold the
sinks' clock pins and their share of the leaf clock nets, and the gates
and buffers columns the gates and the clock buffers below them without
the leaf nets. The saving is the first of these columns less the other
three. The open share is that of the clock's edges that the gates pass
in run P3.

===============  =====  =====  ===  ======  ============  ============  ========  ==========  ======  ====  =========
gate             gates  sinks  new  open %  P1 pins+leaf  P3 pins+leaf  P3 gates  P3 buffers  saving  plan  % of plan
===============  =====  =====  ===  ======  ============  ============  ========  ==========  ======  ====  =========
CG-L1                4   1152    0     0.1         515.7           2.0       2.9         0.5   510.3   499        102
CG-L2                8   1152    0     7.2         511.7         136.2       8.5        27.1   340.0   362         94
CG-L3                4    556    0     0.1         872.6           0.7       2.0         0.2   869.7   866        100
CG-L4                2    368    0     0.1         587.3           0.7       1.3         0.2   585.1   582        101
CG-L5                1    232    0     1.7         358.1           6.1       0.8         1.1   350.1   350        100
CG-L6                6    546    0     7.8         827.4          66.9       5.2        15.2   740.0   752         98
CG-L7                4    257    0    11.8         389.4          45.9       6.9         5.1   331.5   326        102
CG-L8                2    554    0     0.6         317.3           2.7       1.0         0.4   313.2   290        108
CG-L9                1    353    0     1.1         285.3           3.2       0.4         0.7   281.0   283         99
CG-L10               1    189    0     0.7         150.5           1.0       0.4         0.2   148.9   145        103
CG-L11               8    440    0    56.8         686.6         404.8      36.9        77.0   167.8   290         58
trk_lane, all       41   5799    0       -        5501.9         670.2      66.3       127.6  4637.8  4745         98
CG-T1                4      4    0     6.1        4310.1         186.7       1.8         0.0  4121.6  4100        101
CG-T2                1    138    0     0.1         224.2           0.3       0.7         0.1   223.1   223        100
CG-T3                1     81    0     1.7         140.3           2.2       0.8         0.5   136.9   136        101
CG-T4                1     72    0     4.4         121.1           5.1       0.8         2.7   112.5   113        100
CG-T5                0      0    0       -           0.0           0.0       0.0         0.0     0.0     0          -
CG-T6                3     96    0    11.8         146.7          16.8       2.8         3.4   123.7   349         35
CG-T7                5    355    0     0.8         285.1           2.3       1.6         0.4   280.7   339         83
CG-T8                8    496    0     6.4         194.9          12.5       2.5         2.6   177.2   182         97
cicely_trk, all     23   1242    0       -        5422.3         225.9      11.0         9.8  5175.6  5442         95
===============  =====  =====  ===  ======  ============  ============  ========  ==========  ======  ====  =========

The lane's gates save 4,638 uW against the 4,745 uW planned (98%), and
the top's 5,176 uW against 5,442 uW (95%). Every planned gate but one
saves more than half of its plan. CG-T6 saves 35% (section 4). CG-L11
saves 58%, because its gates and the buffers below them switch in more
than half of the cycles, and CG-T7 83%, because its five gates clock 355
of the planned 423 flops ("Equivalence of the top's clock gates, release
1.2", section 1). No sink of a gate is new in release 1.2.

The clock network of each level is split in the following table, also
generated from runs P1 and P3, in uW. The first part is the sum of the
table above. The shared tree holds the clock cells that serve more than
one unit above the gates, and the other clock cells are the units' own
trees above the gates, the divider gates and release 1.1's bank and
satellite gates. Clock cells count without their leaf nets, which go
with the sinks. The plans are the gates' and the smaller tree's of the
specification (section 18.4).

==========  ===========================  ======  ======  ======  ====
level       part                         run P1  run P3  saving  plan
==========  ===========================  ======  ======  ======  ====
trk_lane    gated sinks, gates, buffers  5501.9   864.1  4637.8  4745
trk_lane    ungated sinks                 457.3   472.9   -15.6     -
trk_lane    shared tree                   360.7   177.7   183.0   250
trk_lane    other clock cells             367.3   202.7   164.5     -
trk_lane    clock network                6687.2  1717.5  4969.7  4995
cicely_trk  gated sinks, gates, buffers  5422.3   246.7  5175.6  5442
cicely_trk  ungated sinks                 722.1   707.1    15.0     -
cicely_trk  shared tree                   366.9   332.5    34.4   110
cicely_trk  other clock cells             144.6   168.4   -23.7     -
cicely_trk  clock network                6655.9  1454.6  5201.3  5552
==========  ===========================  ======  ======  ======  ====

The lane's whole clock network saves 4,970 uW against the 4,995 uW
planned (99%). Its shared tree and other clock cells save 347.5 uW
together against the 250 uW planned for the smaller tree, in part
because leaf buffers of release 1.1's tree now sit below the gates,
where they count against the gates. The top's network saves 5,201 uW
against 5,552 uW (94%), and its shared tree only 34.4 uW against
110 uW, so the top's tree did not shrink as planned.

4. Gates under half their plan
------------------------------

Sections 4.1 to 4.3 were written on run P3 of the development layouts
L7 and T16, where CG-L11 saved 42% of its plan and CG-T3 had no gate. On
L11 and T19, CG-L11 saves 58%, CG-T3 101% and CG-T6 35% (123.7 uW), so
CG-T6 alone stays under half, for the reason of section 4.2.

4.1 CG-L11
~~~~~~~~~~

The read and sum gates of the four tap units are open in 56.8% of the
core edges in run P3, close to the plan's 55%. Their 440 flops' clock
pins and leaf nets fall from 686.6 uW to 400.7 uW, by 286 uW, near the
297 uW that the plan's formula gives at that share (section 18.3). The
plan counts about 2 uW for each gate and nothing for the buffers below
it, whereas the eight gates draw 24.4 uW and the 59 buffers below them
141.1 uW, since these switch with the gates in more than half of the
cycles. The read gate of unit 1 is an ICGx8DC and draws 8.1 uW alone.
The gates' rows of the full table of runs P1 and P3 are, with the
columns of the level, the ID, the master, the clock and the sinks left
out::

    cell                                      open %  gate  buffers  P1 pins+leaf  P3 pins+leaf  saving
    u_correlator.g_unit[0].u_read_gate.u_icg    56.8   1.9     32.1          96.1          59.6     2.5
    u_correlator.g_unit[0].u_sum_gate.u_icg     56.8   2.5     14.3          73.5          41.6    15.1
    u_correlator.g_unit[1].u_read_gate.u_icg    56.8   8.1      8.9          97.0          59.6    20.4
    u_correlator.g_unit[1].u_sum_gate.u_icg     56.8   3.0     13.1          73.4          42.1    15.2
    u_correlator.g_unit[2].u_read_gate.u_icg    56.8   2.2     16.2          97.4          58.0    21.2
    u_correlator.g_unit[2].u_sum_gate.u_icg     56.8   1.8     12.2          73.1          41.2    17.9
    u_correlator.g_unit[3].u_read_gate.u_icg    56.8   2.7     30.6         100.7          56.8    10.5
    u_correlator.g_unit[3].u_sum_gate.u_icg     56.8   2.3     13.7          75.4          41.7    17.6

Every other gate of the lane is open in at most 11.8% of the cycles, and
its buffers draw at most 50.2 uW (CG-L2). The buffers below CG-L11 take
the place of leaf buffers of release 1.1's tree, whose saving shows in
the tree rows of section 3, and the lane's whole network reaches 99% of
its plan. No change is needed for the lane's target.

4.2 CG-T6
~~~~~~~~~

The three gates of the sample pipeline are open in 11.8% of the core
edges, about one sample strobe in eight cycles. The 96 flops' clock pins
and leaf nets fall from 146.7 uW to 16.9 uW, and with the gates' 5.7 uW
and the buffers' 2.4 uW the gates save 121.6 uW.
The plan of 349 uW also counts the pipeline's data nets, which the bench
switches on every cycle (section 18.3), and which the gate table leaves
out. These fall as well. The pipeline's register data, register outputs
and logic draw 87.5 uW in run P3 against 260.3 uW in run P1, and the
repeaters on the top's nets to the lanes, which carry the samples among
others, 23.0 uW against 179.0 uW (unit tables of both runs, units
``sample_fanout`` and ``lanes``). With these 328.8 uW the gates save
about 450 uW, more than planned.

4.3 CG-T3
~~~~~~~~~

CG-T3 has no gate in T16. The top instantiates its status snapshot without the
gate, because that gate sits in the common module ``status_snapshot``,
whose ``GATED`` parameter only the lane sets, and the top's patch leaves
it out ("Equivalence of the top's clock gates, release 1.2", section 1).
The snapshot's 81 flops draw 110.1 uW at their clock pins and 30.2 uW on
their leaf nets in run P1, and 103.1 uW and 28.0 uW in run P3 (largest
register groups of the top in both runs). Setting ``GATED`` in the
top's ring node adds the gate, which saves 349.2 uW in the lane as
CG-L5. The top's patch now sets it, and T18 and T19 have the gate.

5. A tracking lane
------------------

A lane that tracks two satellites on both bands is measured by runs P2
and P4. Their totals are given in the following table in mW, against
the specification's estimate (section 18.8), with the block counted as
in section 2.

==============================  ======  ========  ======
Figure                          Run P2  Estimate  Run P4
==============================  ======  ========  ======
lane (lane 0)                    8.844       3.8   3.598
  clock network                  2.269         -   1.007
  registers                      5.706         -   1.626
  combinational                  0.869         -   0.965
top's own cells                  3.175         -   1.723
SRAMs by their Liberty           4.802         -   0.736
block                           90.725         -  43.243
==============================  ======  ========  ======

Run P4 reads L11 and T19. The tracking lane draws 3.598 mW, 0.20 mW
under the estimate. The estimate starts from release 1.1's record of run
P2 (9.24 mW on the earlier testbench), while run P2 on this testbench
gives 8.844 mW. Release 1.2 lowers the tracking lane by 5.246 mW, more
than the lane over the whole run (4.889 mW), because release 1.1's bank
and satellite gates were open with every running channel. A block in
which every lane tracked so would draw 43.24 mW, above the 42 mW that
the target sets for the workload run. The gates of runs P2 and P4 are
given in the following table. It was generated in the same terms as in
section 3 by ``make lp-power-gates LP_GATES_BEFORE=$PWD/build/power_p2
LP_GATES_AFTER=$PWD/build/power_lp_p4`` on the earlier P4 of the
development layouts L9 and T17 (3.390 mW), and was not made again on
L11 and T19, because run P2's folder was not rebuilt.

===============  =====  =====  ===  ======  ============  ============  ========  ==========  ======  ====  =========
gate             gates  sinks  new  open %  P2 pins+leaf  P4 pins+leaf  P4 gates  P4 buffers  saving  plan  % of plan
===============  =====  =====  ===  ======  ============  ============  ========  ==========  ======  ====  =========
CG-L1                4   1152    0     0.0         795.6           0.7       2.3         0.4   792.2   499        159
CG-L2                8   1152    0    11.0         787.1         210.3      11.1        48.0   517.7   362        143
CG-L3                2    556    0     0.0         892.4           0.0       1.2         0.1   891.0   866        103
CG-L4                2    368    0     0.0         599.3           0.1       1.4         0.1   597.7   582        103
CG-L5                1    232    0     1.6         367.3           5.9       0.5         1.0   359.9   350        103
CG-L6                6    546    0    11.1         833.8          94.5       9.2        12.9   717.1   752         95
CG-L7                4    262    0    11.0         396.9          43.7       6.1         3.5   343.5   326        105
CG-L8                2    554    0     0.6         445.6           2.6       0.6         0.4   442.0   290        152
CG-L9                1    353    0     1.2         286.4           3.4       0.4         0.6   282.0   283        100
CG-L10               1    189    0     0.7         152.3           1.0       0.4         0.1   150.8   145        104
CG-L11               8    440    0    88.3         677.7         601.0      39.8       107.4   -70.4   290        -24
trk_lane, all       39   5804    0       -        6234.3         963.3      72.9       174.4  5023.6  4745        106
CG-T1                4      4    0     7.4        4305.4         220.3       1.6         0.0  4083.4  4100        100
CG-T2                1    138    0     0.0         224.8           0.1       0.8         0.0   223.8   223        100
CG-T3                0      0    0       -           0.0           0.0       0.0         0.0     0.0   136          0
CG-T4                1     72    0     5.5         121.0           6.5       1.7         3.0   109.8   113         97
CG-T5                0      0    0       -           0.0           0.0       0.0         0.0     0.0     0          -
CG-T6                3     96    0    11.0         146.7          16.3       3.9         3.8   122.6   349         35
CG-T7                4    326    0     0.8         261.4           2.2       3.0         0.2   256.1   339         76
CG-T8                8    496    0     7.8         194.6          15.3       3.4         1.6   174.4   182         96
cicely_trk, all     21   1132    0       -        5253.9         260.7      14.4         8.6  4970.2  5442         91
===============  =====  =====  ===  ======  ============  ============  ========  ==========  ======  ====  =========

The lane's gates save 5,024 uW here, and CG-L1, CG-L2 and CG-L8 go
beyond their plans for that reason. CG-L11 is open in 88.3% of the core
edges and costs 70.4 uW. Its flops save 76.7 uW, and its gates and
buffers draw 147.2 uW. The plan expects it to save nothing in a tracking
lane (section 18.3), so a tracking lane pays for its gates and buffers.
The lane's whole clock network saves 5,494 uW between runs P2 and P4,
and the top's 5,040 uW. The top's gates save as over the whole run.

6. Bad input
------------

The gate table fails on a gate cell that it can't assign. With
``LP_GATES_EDIT=tests/cases/gates_unknown_name.sed``, which renames the
sum gate of tap unit 1 in copies of the lane's netlist and power report,
``make lp-power-gates LP_GATES_AFTER=$PWD/build/power_lp_p4``
stopped with exit 2::

    power breakdown: clock gate u_correlator.g_unit[1].u_spare_gate.u_icg of trk_lane matches none of the gate patterns
    make: *** [Makefile:474: lp-power-gates] Error 1

With ``tests/cases/power_report_cut.sed`` instead, the table stopped in
the same way on the cut line of the lane's power report, and a copy of
run P4 with one line of the lane's activity cut short stopped on that
line.

7. What was not measured
------------------------

The gate table of the tracking span (section 5) is that of the
development layouts L9 and T17. Run P1 was made again for P3's comparison
and gave the same lane (7.668 mW), top's cells (3.138 mW) and SRAMs
(4.806 mW) as before. The gate table counts the gate cells, not their enable logic,
which falls among the combinational cells, nor the hold buffers. An
SRAM's clock pin is taken as the macro's whole internal power, which
includes its data pins' internal energy (0.013 pJ a transition against
1.345 pJ a clock edge). The open shares are lane 0's and the top's in
the netlist run, and were not compared with the enables in the RTL run.
As in release 1.1's breakdown, glitches are not counted, only TT and
mode func were measured, and the SRAMs' figures rest on their
typical-only view and the stated 3.0 mW.
