.. ======================================================================
.. clean_signoff.rst
.. Clean sign-off run of both levels
.. ======================================================================

Clean sign-off run
==================

1. Run
------

``make signoff`` ran in a fresh clone of commit ``0181af0`` with an empty
``build/``. It rebuilt the lane (L6) and its views, then the top (T14) on
them, ran the sign-off command with ``--record`` at the lane and then at
the top (four jobs each), and ran ``make checks``. It took 108 minutes and
ended with exit code 0. The layouts are byte for byte those of the
development builds of the same files (equal DEF checksums), since the
layout runs are pinned to eight threads.

Two earlier clean runs were stopped. The first (commit ``97c899f``) was
stopped when the hand-off's load check showed the block timing views to be
without wires (``flat_boundary.rst``, section 5). The second (commit
``7a5dc15``) failed the lane's electrical check, an INVx1 in the scan
enable tree with a slew of 338 ps against 320 ps, and was stopped before
its top run ended. The flow now repairs slew 20% under the limit.

2. Verdicts
-----------

The verdict lines of the two sign-off runs were::

    SIGNOFF PASS trk_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cicely_trk: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The figure lines of the two runs were::

    figures: bench_core_cycles_per_sample=8 synth_cells=24049 die_area_um2=7965.1 core_area_um2=7583.5 cell_area_um2=4452.3 wire_length_um=1.5931e+05 power_mw=7.6163 period_ns=0.94117 setup_slack_ns=0.075118 hold_slack_ns=0.008358 timed_endpoints=27318 exceptions=15 excepted_endpoints=2540 max_delays_ns=0.94117
    figures: bench_core_cycles_per_sample=8 synth_cells=7712 die_area_um2=90040 core_area_um2=88670 cell_area_um2=1821.7 wire_length_um=1.4317e+05 power_mw=80.75 period_ns=0.94117 setup_slack_ns=0.13475 hold_slack_ns=0.009591 timed_endpoints=10364 exceptions=15 excepted_endpoints=832 max_delays_ns=0.94117

The checks that had nothing to judge are listed with the command's reason:
no frozen views, no antenna rules in the kit, no rebuilt views, no faults
listed, the lane holds no macro and no lower level, and ``record`` wrote
the run's figures to ``runs/signoff.csv`` instead of comparing them. DRC
ran on 36 of the lane's 90 windows and 190 of the top's 946, and 24,881
markers of the lane lie in 11 rules that stock blocks break too, which the
command does not judge. The kit has no LVS deck, so LVS traced the GDS's
metal and vias to the cells' pins. The top timed the lanes by their
timing views and the SRAMs by their typical-only model.

3. Timing
---------

The worst slack of each level by mode and corner is given in the following
table, in ps.

========  ======  ==========  ==========  ==========  ==========  ==========  ==========
Level     Mode    Setup SS    Setup TT    Setup FF    Hold SS     Hold TT     Hold FF
========  ======  ==========  ==========  ==========  ==========  ==========  ==========
trk_lane  func    +75.1       +112.2      +133.4      +24.8       +15.3       +8.4
trk_lane  shift   +424.8      +596.9      +687.4      +24.8       +15.3       +8.4
top       func    +134.7      +264.5      +312.2      +22.6       +15.2       +9.6
top       shift   +694.3      +779.2      +824.6      +22.6       +15.2       +9.6
========  ======  ==========  ==========  ==========  ==========  ==========  ==========

The lane's worst setup path is a core scan chain's output in func mode,
which has 213 ps inside the lane. The flat timing of the top with all
eight lanes (``make flat-timing``, on the sign-off runs' netlists and
parasitics) gave the following results.

=========  ======  ==========  ==========
Mode       Corner  Setup       Hold
=========  ======  ==========  ==========
func       slow    +88.9       +22.6
func       fast    +276.0      +9.4
shift      slow    +463.6      +22.6
shift      fast    +711.4      +9.4
=========  ======  ==========  ==========

Its worst paths across the lane boundary at the slow corner were these
(times in ps at the register clock pins, capture one period later)::

    setup top to lane      clk_core slack 355.1, launch 460.9, capture 1335.6, u_sample_fanout.column_l2[24] -> u_lane7/u_lane_ports.sample_l2[0]
    setup lane to top      clk_core slack 326.6, launch 450.9, capture 1339.8, u_lane4/u_lane_ports.report_data[0] -> u_dump_collector.link_data[64]
    setup lane to top port clk_core slack 168.9, launch 455.5, capture 1333.8, u_lane5/u_correlator.g_bank[3].bank_shadow_q[17] -> scan_out[25]
    setup top port to lane clk_half slack 132.2, launch 1400.3, capture 2281.7, scan_in[28] -> u_lane6/u_loop_engine.g_satellite[1].staged_l1[23]
    hold  top to lane      clk_core slack 128.8 (fast corner: 55.0)
    hold  lane to top      clk_core slack 154.0 (fast corner: 63.5)

On T14 the lanes' registers are clocked 18 to 29 ps before the top's own
at the slow corner, since the top's tree now balances against lane views
that carry their wires. The clock table (``doc/clock_table.rst``) gives
every partition and clock at both corners, with the block's skew at
28.5 ps for ``clk_core`` against the limit of 100 ps.

4. Power and IR drop
--------------------

The power of the workload run and the static IR drop are given in the
following table. The top's power counts each lane at its own run's figure
and each SRAM at 3 mW, so its power and drop are estimates.

==================  ============  ============  ==================
Figure              trk_lane      cicely_trk    Share
==================  ============  ============  ==================
Power               7.62 mW       80.75 mW      -
IR drop, VDD        0.68 mV       12.72 mV      -
IR drop, VDD (%)    0.10%         1.82%         1.0% and 2.0%
IR drop, VSS        0.73 mV       7.35 mV       -
IR drop, VSS (%)    0.10%         1.05%         1.0% and 2.0%
==================  ============  ============  ==================

The worst VDD drop of the top lies at the bias accumulator SRAM, the
northern end of the SRAM column in the east strip, at (411.9, 175.3) um,
and the rest of the column reads within 0.7 mV of it. The VDD bumps stand
in eight columns from x = 25 to 375 um, so the nearest ones to the column
are those at x = 375 um, y = 175 and 125 um, 37 um to the west, and the
SRAMs' 12 mW is drawn through the M9 and M8 straps from there. The worst
VSS drop (7.35 mV) lies at the same SRAM, next to the VSS bumps at
x = 400 um, y = 150 and 200 um. The top's share of 2.0% leaves 0.18 points
on VDD.

5. Project checks
-----------------

``make checks`` passed every item, as given in the following table.

================  =============================================================
Check             Result
================  =============================================================
scan-shift        512 pattern bits through each of the 35 chains of the top
                  with its eight lanes (56,671 scan flops), and through the 4
                  chains of the lane alone (6,808)
four-state        RTL and netlists from unknown values, 93 control bits known
                  within 2,000 core cycles after reset
divider-phase     all nine dividers in phase in the 32 core cycles after each
                  of four core resets, at counts 0, 1, 2 and 3
                  (``doc/divider_table.rst``)
flat-timing       section 3, setup at least 20 ps and hold at least 0 ps
clock-table       156 items within their limits (``doc/clock_table.rst``)
targets           outline 424.3 x 212.2 um (1.999:1), lane utilization 57.8%,
                  channels 9.98 to 10.03 um and 12.00 um, SLVT share 2.6% of
                  230,396 placed cells
================  =============================================================

The clock and divider tables were written by this run. The clock table
names the commit as dirty, since the run's own ``--record`` had already
rewritten ``runs/signoff.csv``.

6. Bench figures
----------------

The sign-off runs' bench, coverage and mutant checks gave the following
figures (seed 1).

==============================  ===================  ===================
Figure                          cicely_trk           trk_lane
==============================  ===================  ===================
Mutants caught, all modules     28 of 30             27 of 30
Mutants caught, control logic   18 of 20             19 of 20
Line coverage                   99.4%                99.1%
Branch coverage                 98.1%                97.1%
Core cycles per sample          8                    8
==============================  ===================  ===================

The survivors are the eight listed in the verification document, section
4, with the reason no short test reaches each.
