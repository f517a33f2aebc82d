.. ======================================================================
.. handoff_views.rst
.. Hand-off timing views against the flat layout
.. ======================================================================

Hand-off timing views
=====================

1. Finding
----------

The view check of the Cicely-TRK integration guide, section 10.3, was run
on release 1.0's hand-off (commit ``0181af0``, layouts L6 and T14), copied
to a scratch folder outside the checkout. It failed in all 12
sessions, with 15 to 40 of the lane's 78 or 80 ports and 147 to 164 of
the top's 177 or 179 ports failing. Some of its lines at the slow corner
are given below (times in ps).

::

    FAIL  trk_lane func slow ring_out_valid       clk_ring late view 316.4 layout 308.7 margin +7.6, clk_ring early view 259.7 layout 253.4 margin -6.3
    FAIL  trk_lane func slow scan_in[1]           clk_core setup view -70.1 layout -67.9 margin -2.3, clk_core hold view 147.2 layout 144.1 margin +3.2
    FAIL  trk_lane shift slow scan_en              clk_core setup no arc (layout 291.5), clk_core hold no arc (layout -159.6)
    FAIL  cicely_trk func slow div_phase[1]         clk_core late view 742.4 layout 761.8 margin -19.4, clk_core early view 649.2 layout 667.8 margin +18.6
    FAIL  cicely_trk func slow dump_tdata[54]       clk_core late view 631.8 layout 640.3 margin -8.4, clk_core early view 533.9 layout 542.3 margin +8.4
    FAIL  cicely_trk func slow epoch_strobe         clk_core setup view 175.2 layout 156.6 margin +18.5, clk_core hold view -15.6 layout 1.3 margin -16.9
    FAIL  cicely_trk func slow sample_l2[7]         clk_core setup view -108.6 layout -127.5 margin +18.9, clk_core hold view 231.2 layout 252.2 margin -21.1

2. Cause
--------

Both levels' views were written in the layout flow's view sessions, which
extract the routed database with the router's own extraction. That
extraction gives 10.9% more wire capacitance on the lane than the one that
was signed off and handed off (27.50 pF against 24.80 pF over its 27,813
nets) and 8.0% more on the top (23.19 pF against 21.47 pF over 14,163
nets). The lane's arcs are therefore late at both ends. Its late arcs are
pessimistic, but its early arcs lie up to 6.3 ps after the layout's
earliest arrival, and some setup and hold arcs are up to 2.3 ps short. At
the top the error reaches 30 ps, in both directions, at the top's own
ports. A top view written with the lanes still as their views, but on the
handed-off parasitics, passed at every port of the top's own logic and
left only the ports of the lanes' scan chains up to 3.0 ps short, which
come through the lane views. The constants on ``scan_en`` and ``scan_mode``
in the func constraints left those two pins without arcs, so the shift
sessions failed on them at both levels.

The launches by the divided clocks are in the views. ``scan_out[0]`` of
the lane is driven from one register only, which ``clk_half`` clocks, and
its arc read 303.8 ps against 301.7 ps in the layout. A lane view and a
top view written with ``clk_half`` and ``clk_qtr`` deleted gave the same
arcs, and differed only in the ``clk_core`` minimum period (1,573.2 and
1,602.6 ps against 941.2 ps), since the divided registers' internal paths
are then timed over one core period.

3. Fix
------

The hand-off's views are now written by ``scripts/handoff_views.tcl``, one
session per level and corner, on the hand-off's own netlists and
parasitics, the top with the lanes' netlists and each lane instance's
SPEF. The session reads the hand-off's func constraints without their
driving cells and without the two scan constants, and uses the flat
checks' timer settings. The layout flow's views, which the top's layout
and sign-off read, stay as they were, and the top's hand-off constraints
are still resolved on them, so the constraints and parasitics of the new
hand-off are the same as release 1.0's. OpenROAD's own view writer was
tried on the lane and not used, because its view keeps a single delay per
arc and so can't match the layout's early and late times at once.

4. Before and after
-------------------

``make handoff`` was run from the same layouts into a scratch folder
outside the checkout (``HANDOFF`` below) on commit ``6df2d7c``, with this change
not yet committed (the manifest's tree line lists the changed files). It
took 30 minutes on three threads. The load check passed in all 12
sessions, and the view check gave the following lines, among others::

    view check trk_lane func slow: all passed (78 ports)
    view check trk_lane shift slow: all passed (80 ports)
    view check cicely_trk func slow: all passed (177 ports)
    view check cicely_trk shift slow: all passed (179 ports)
    view check: 12 of 12 sessions passed

The new hand-off's files other than the six views match release 1.0's
checksums, except for the date line of the SPEF files.

The following table gives the worst margin of each port class over the
six sessions of its level, in ps, where a negative margin is a view on
the optimistic side of the layout.

==========  ===============================  ======  ==========  ==========
Level       Ports                            Figure  Before      After
==========  ===============================  ======  ==========  ==========
trk_lane    core inputs                      setup   -1.6        -0.3
trk_lane    core inputs                      hold    -0.6        -0.1
trk_lane    report, div_phase                late    +0.3        -0.1
trk_lane    report, div_phase                early   -5.1        0.0
trk_lane    ring inputs                      setup   -0.6        -0.1
trk_lane    ring inputs                      hold    -1.5        -0.1
trk_lane    ring outputs                     late    +1.7        -0.1
trk_lane    ring outputs                     early   -6.3        0.0
trk_lane    scan_in, core chains             setup   -2.3        -0.5
trk_lane    scan_in, core chains             hold    -0.3        -0.1
trk_lane    scan_out, core chains            late    -3.7        -0.1
trk_lane    scan_out, core chains            early   -1.5        +0.1
trk_lane    scan_in, scan_out, ring chain    all     -2.6        -0.1
trk_lane    lane_index                       setup   +0.4        +0.1
trk_lane    scan_en, scan_mode               all     no arc      -0.1
cicely_trk  samples                          setup   +11.3       -0.1
cicely_trk  samples                          hold    -21.1       0.0
cicely_trk  div_phase                        late    -19.4       +0.1
cicely_trk  div_phase                        early   +10.9       +0.3
cicely_trk  epoch_strobe, dump_tready        setup   +11.0       -0.3
cicely_trk  epoch_strobe, dump_tready        hold    -16.9       0.0
cicely_trk  dump_tdata, dump_tvalid, tlast   late    -8.4        0.0
cicely_trk  dump_tdata, dump_tvalid, tlast   early   +4.7        -0.1
cicely_trk  ring inputs and outputs          all     -7.2        -0.1
cicely_trk  rst_core_n, rst_ring_n           setup   +5.9        -0.1
cicely_trk  scan_in, core chains             all     -9.1        -0.2
cicely_trk  scan_out, core chains            all     -18.5       -0.1
cicely_trk  scan_in, ring chains             all     -29.7       -0.2
cicely_trk  scan_out, ring chains            all     -11.0       0.0
cicely_trk  scan_en, scan_mode               all     no arc      -0.2
==========  ===============================  ======  ==========  ==========

5. Bad inputs
-------------

The check was run at the slow corner in func mode on views edited by the
two sed scripts of ``tests/cases``, with ``HANDOFF_VIEW_EDIT``. Both
levels failed on exactly the edited port in each case.

::

    make handoff-view-check HANDOFF=$HANDOFF HANDOFF_CHECK_MODES=func HANDOFF_CHECK_CORNERS=slow \
      HANDOFF_VIEW_DIR=$HANDOFF/../bad_missing_arc HANDOFF_VIEW_EDIT=tests/cases/handoff_view_missing_arc.sed
    FAIL  cicely_trk func slow ring_out_valid       clk_ring late no arc (layout 498.7), clk_ring early no arc (layout 431.4)
    FAIL  trk_lane func slow ring_out_valid       clk_ring late no arc (layout 308.7), clk_ring early no arc (layout 253.3)
    view check: 0 of 2 sessions passed

    make handoff-view-check ... HANDOFF_VIEW_EDIT=tests/cases/handoff_view_fast_arc.sed
    FAIL  cicely_trk func slow div_phase[0]         clk_core late view 49.6 layout 660.0 margin -610.4, clk_core early view 6.1 layout 571.6 margin +565.4
    FAIL  trk_lane func slow div_phase[0]         clk_core late view 56.9 layout 420.7 margin -363.8, clk_core early view 30.0 layout 334.5 margin +304.4
    view check: 0 of 2 sessions passed

6. Release 1.1 hand-off
-----------------------

``make handoff`` built release 1.1's hand-off in the development tree
(commit ``4724aa4``, the design review document then uncommitted) from
the lane L6 and the ECO top E10, in 26 minutes. The manifest lists 28
files that match their checksums, and the ``.odb`` line says that the
router alone reads the ``.odb`` and OpenROAD takes the DEF. The load check
passed in all 12 sessions, and the view check gave::

    view check cicely_trk func slow: all passed (177 ports)
    view check cicely_trk shift slow: all passed (179 ports)
    view check trk_lane func slow: all passed (78 ports)
    view check trk_lane shift slow: all passed (80 ports)
    view check: 12 of 12 sessions passed

The top's view of release 1.1 therefore carries arcs for every port of
its constraints, the dump stream on ``clk_qtr`` included, none faster than
the ECO top's layout.

7. Not checked
--------------

The views are compared at the transitions that the constraints' driving
cell gives and at the constraints' load, and their tables elsewhere are
not. The minimum period and pulse width arcs are not compared. The view
check times in OpenSTA and the views are written by the router's timer,
and the two agreed to within 0.5 ps on the optimistic side at every port.
The layout flow's lane views, which the top's layout and sign-off read,
still carry the router's extraction, and the top's sign-off figures rest
on them.
