.. ======================================================================
.. eco2_layout.rst
.. Release 1.1.1 ECO layout on release 1.1's top
.. ======================================================================

ECO layout of the fill age correction
=====================================

1. Stage
--------

Release 1.1.1 corrects the start of the dump collector's fill age
(``doc/design_review.rst``, V3 and V4). The RTL change is
``eco/03_fill_age_rtl.patch``, which changes the collector alone. It is
laid out as an ECO on release 1.1's routed top (E10), with the ECO stage
and plan generator of release 1.1 (``eco_layout.rst``). ``make
eco2-layout`` runs the stage from ``flow/cicely_trk/eco/eco.mk`` on its
own build folder (``build/eco2``).

Two things differ from release 1.1's ECO. The plan compares E10's own
netlist (the finishing step's ``6_final.v``) with the new synthesized
netlist, because the planner reuses start gates by name and E10's gates
keep the names that T14's synthesis and release 1.1's ECO gave them,
which the synthesis of release 1.1 does not know. The new cells and nets
are named with the prefix ``eco2``, so that they can't meet the names
that release 1.1's ECO gave (``eco``). Release 1.1's plan came out byte
for byte as before with the prefix argument, and E10 was rebuilt with
its DEF checksum (``cef296ab...``).

A metal-only change is not possible, because E10 has no spare cells.

2. Plan
-------

The plan compares 3,119 endpoints of the new netlist with E10's. Four
are changed, all in the collector, and no register is added or removed.
The endpoints whose fan-in changed are given in the following table,
with their slack in E11 at the slow corner (setup) and the fast corner
(hold), mode func, on the sign-off's parasitics.

=======================================  ==============  =============
Endpoint                                 Setup SS (ps)   Hold FF (ps)
=======================================  ==============  =============
``u_dump_collector.fill_age[0]`` D       +250.8          +88.5
``u_dump_collector.fill_age[1]`` D       +319.3          +92.8
``u_dump_collector.epoch_waiting`` D     +514.9          +80.8
``u_dump_collector.window_open`` D       +398.8          +70.8
=======================================  ==============  =============

The other 3,115 endpoints were found equal by structure (1,141) or
proved equal by the solver (1,974). The 4,688 scan pins of E10's flops
(``SI`` and ``SE``) are not endpoints of the synthesized netlist, which
has no scan yet, and are counted as dropped, which the plan allows,
since the layout keeps the chains. The plan also lists 362 start cells
that it matched to nothing in the new netlist: 119 buffers of the clock
and scan enable trees, 147 repair buffers, 26 port buffers, which
synthesis has no counterpart for, and 70 gates of release 1.1's ECO,
whose logic the new synthesis maps in other gates. The edit leaves them
in place and removes only what the four reconnected endpoints leave
unread.

3. Run
------

Run E11 is the first run of the stage, on E10 as make rebuilt it in the
development tree. The plan took 38 s, and the session with the finishing
steps and the GDS 2.5 minutes on eight threads. The plan's counts and
what the stage did are given in the following table.

==========================================  ========  ========
Figure                                      Plan      E11
==========================================  ========  ========
Gates to create                             14        14
Start gates reused                          29        29
Registers to create or remove               0         0
Endpoints to reconnect                      4         4
Start cells removed (unread)                          8
Repair buffers added                                  1
Cells added, all                                      15
Cells resized, moved                                  0, 0
New loads moved behind start buffers                  10
Start nets whose wires were destroyed                 28
Nets the router touched                               122
==========================================  ========  ========

The removed cells are six gates of release 1.1's ECO (``eco_15434``,
``eco_15436`` to ``eco_15438``, ``eco_15716`` and ``eco_15720``) and two
repair buffers on the replaced cones (``rebuffer7076`` and
``rebuffer7090``). The new gates lie in the top strip beside the
collector, between x = 337 and 371 um at y = 105 to 110 um, and the one
repair buffer (``load_slew7135``) at (291.2, 105.3) um
(``doc/images/eco2_region.png``). The session's slack on global routes
was +71.0 ps after the edit and +71.1 ps after repair, and +130.4 ps
setup and +9.8 ps hold on the routed wires (the flow's own extraction).

4. Judgement
------------

The sign-off command judged E11 on release 1.1.1's configuration
(``signoff/cicely_trk_eco2.toml``). The frozen check compares E11 with
E10. Its figures against the goals, which the configuration set from the
plan before the first layout run, are given in the following table.

===================  ========  =======
Figure               E11       Goal
===================  ========  =======
cells_added          15        60
cells_removed        8         40
cells_resized        0         20
cells_moved          0         0
nets_rerouted        137       500
===================  ========  =======

Ports, pin shapes, pin order and outline did not change, and neither did
the place of any start cell but the eight removed ones, which the
configuration lists by name. The worst slack in ps of E10 (release 1.1's
clean run) and E11 (this run) is given in the following table.

========  ======  ==========  ==========  ==========  ==========  ==========  ==========
Layout    Mode    Setup SS    Setup TT    Setup FF    Hold SS     Hold TT     Hold FF
========  ======  ==========  ==========  ==========  ==========  ==========  ==========
E10       func    +138.7      +264.0      +313.5      +22.6       +15.2       +9.1
E11       func    +138.7      +264.0      +313.4      +22.6       +15.2       +9.1
E10       shift   +681.1      +770.1      +818.2      +22.6       +15.2       +9.1
E11       shift   +681.1      +770.1      +818.2      +22.6       +15.2       +9.1
========  ======  ==========  ==========  ==========  ==========  ==========  ==========

The worst paths are start paths far from the change and did not move.
The changed cones have 250 ps of setup slack or more (section 2).
