.. ======================================================================
.. flat_boundary.rst
.. Flat timing across the lane boundary
.. ======================================================================

Flat timing across the lane boundary
====================================

1. Finding
----------

Flat timing of the top with all eight lanes (``make flat-timing``) gave
+3.3 ps setup at the slow corner on layouts L3 and T10, while the lane
alone had +113.6 ps and the top alone +83.8 ps. A rebuild of both levels
(lane L4, top T11, eight layout threads) then gave -10.8 ps. The flat
sessions were extended to report the worst path in each direction across
the lane boundary and for each capture clock, with the clock arrival at
the launching and the capturing register, so that the cause could be read
directly.

The real data paths across the boundary were far from the limit. The miss
was a core scan chain's output in func mode, where the chains carry no
data but keep a budget so that no endpoint is unconstrained. The boundary
report of L4 with T11 at the slow corner is excerpted below (times in ps,
launch and capture at the register clock pins, capture one period later).

::

    setup top to lane      clk_core slack  400.8, launch 466.4, capture 1386.0, u_sample_fanout.column_l1[24] -> u_lane7/u_lane_ports.sample_l1[0]
    setup lane to top      clk_core slack  223.5, launch 508.3, capture 1344.8, u_lane0/u_lane_ports.report_data[8] -> u_dump_collector.link_data[8]
    setup lane to top port clk_core slack  -10.8, launch 518.0, capture 1383.4, u_lane2/u_loop_engine.g_satellite[1].start_l2_word[27] -> scan_out[11]
    setup top port to lane clk_core slack  185.2, launch 512.3, capture 1379.8, scan_in[9] -> u_lane1/u_correlator.g_unit[3].operand_i[0]

The lanes' registers are clocked about 25 to 55 ps after the top's own at
the slow corner (top 432 to 444 ps, lanes 467 to 488 ps from the pin), which helps the top-to-lane paths and costs the lane-to-top
paths as much, and both kept more than 200 ps. Balancing the two trees
would therefore not have moved the worst path.

2. Cause
--------

The chain ends on a flop of the satellite gate behind the divider's
``clk_half`` gate, so its clock arrives 263 ps after the lane's pin. Its
output then passes a slew buffer and the lane's port buffer, which drives
the lane's pin 520 ps after the clock reaches the lane. The lane's timing
view gives only 266 to 330 ps for the same arc, since it leaves out the
launch by the lane's own divided clock, so the top's layout saw 184 ps of
slack on a path that had none. From the lane's pin, the top's buffered
wire to its south pin took another 317 ps.

The lane's func budget of 400 ps outside for its scan outputs did not
cover that wire plus the top's own 300 ps port budget.

3. Fix
------

The lane's func scan outputs now leave 700 ps outside and 213 ps inside
the lane (the top's 300 ps port budget and up to 320 ps of wire, with
margin). The lane's layout then drives its scan outputs with stronger
buffers. Nothing changed at the top. The flat check now asks setup to
keep 20 ps at each corner.

4. Timing model
---------------

After the fix, the worst flat path at the slow corner read -9.7 ps on a
correlator adder inside lane 4, while the same path had +55.9 ps in the
lane's own report. The difference lay in one delay term: the layout tool's
timer slows a gate whose inputs carry one signal and may switch together,
and it applies that term only where the inputs' arrival windows overlap.
The top's derated clock tree widens the windows in flat timing, so the
term appeared there alone, adding up to 10 ps a stage on the adder chain
(``MAJx2`` A to Y: 33.5 ps in the lane alone, 42.3 ps in flat timing, at
the same slew and load). The sign-off timer times each input alone, as
its report of the same arc shows (33.5 ps). The flat sessions now use the
sign-off timer's rule (``tools/timer_settings.tcl``), so that paths inside
a partition read as sign-off reads them. The rule is written down as a
weakness in the table below: the flat check judges the boundary with the
same model as sign-off, and neither counts inputs switching together.

5. Timing views without wires
-----------------------------

The hand-off's load check then found that the lane's timing view gave
261 ps from ``clk_core`` to ``report_valid``, against 397 ps on the
extracted wires. The view's session extracted the layout, but the timer
takes an extraction only through a SPEF, so every arc of both levels'
views was written without wire delay. The views now read the extraction
back before they are written, and the lane's arc to ``report_valid`` is
328 to 372 ps over the load range. The top was laid out again on the new
views (T13), which moved its own worst setup from +131.7 to +127.5 ps.
The flat timing, which reads the lanes' netlists and not their views,
found the real paths unchanged in kind.

6. Before and after
-------------------

The following table gives the flat results of func mode on the layouts
before (L4 with T11, lane scan outputs at 400 ps) and after the fix (L5
with T12, at 700 ps), with the joint-input term on and off, and on L5
with T13, the top laid out on the corrected views, with the term off as
the flat check now runs.

==========================  ===============  ===============  ===============  ===============  ===============
Figure (ps)                 L4, T11, on      L4, T11, off     L5, T12, on      L5, T12, off     L5, T13, off
==========================  ===============  ===============  ===============  ===============  ===============
Setup, slow corner          -10.8            -10.8            -9.7             +59.2            +59.2
Hold, slow corner           +26.1            +26.1            +26.3            +26.3            +25.1
Setup, fast corner          +302.8           +302.8           +292.7           +292.7           +315.3
Hold, fast corner           +8.2             +8.2             +10.0            +10.0            +10.0
Worst setup, lane to top    +223.5           +223.5           +269.1           +269.1           +211.5
Worst setup, top to lane    +400.8           +400.8           +321.3           +321.6           +332.2
Lane scan output to port    -10.8            -10.8            +160.1           +160.1           +191.0
==========================  ===============  ===============  ===============  ===============  ===============

Hold across the boundary kept at least 46 ps at the fast corner in all
three layouts, and the worst flat hold (+8.2 and +10.0 ps) lies inside a lane.
The figures of the layouts signed off are in the record of the clean
sign-off run.
