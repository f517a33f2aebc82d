.. ======================================================================
.. integration.rst
.. Cicely-TRK integration into a chip
.. ======================================================================

============================
Cicely-TRK integration guide
============================

-------
1 Block
-------

Cicely-TRK (``cicely_trk``) is delivered as one hardened ASAP7 block. It
holds eight hardened tracking lanes (``trk_lane``, instances ``u_lane0`` to
``u_lane7``) in two rows of four, and a strip along the east edge with the
top's own logic and four ``fakeram_256x64`` SRAMs. The chip supplies two
clocks, ``clk_core`` at 1.0625 GHz and ``clk_ring`` at 100 MHz, and two
active-low resets. The block divides ``clk_core`` into ``clk_half`` and
``clk_qtr`` inside, and tells the chip their phase on ``div_phase``.

The behaviour at the ports is given in the Cicely-TRK interface
specification and the design in the Cicely-TRK tracking array
specification. This guide covers what the block assumes of the chip around
it. The figures measured on the layouts are collected in section 11, each
with the run that gave it.

-----------------
2 Pins and clocks
-----------------

2.1 Pins
~~~~~~~~

The pins are grouped by interface on the four edges of the die, as given in
the following table. The centre of each pin is given in the pin order file
of the hand-off (section 10).

+--------+-------+--------------------------------------------+------------------------------------+
| Edge   | Layer | Ports                                      | Place                              |
+========+=======+============================================+====================================+
| West   | M4    | sample_l1, sample_l2, sample_strobe,       | centred on the central channel     |
|        |       | epoch_strobe                               |                                    |
+--------+-------+--------------------------------------------+------------------------------------+
| East   | M4    | dump_tdata, dump_tvalid, dump_tlast,       | centred on the central channel     |
|        |       | dump_tready                                |                                    |
+--------+-------+--------------------------------------------+------------------------------------+
| North  | M5    | clk_ring, rst_ring_n, ring_in_data,        | over the west end of the east      |
|        |       | ring_in_valid, ring_out_data,              | strip                              |
|        |       | ring_out_valid                             |                                    |
+--------+-------+--------------------------------------------+------------------------------------+
| South  | M5    | clk_core, rst_core_n                       | the first two pins from the        |
|        |       |                                            | southwest corner, within 3 um of   |
|        |       |                                            | it                                 |
+--------+-------+--------------------------------------------+------------------------------------+
| South  | M5    | div_phase, scan_en, scan_mode, scan chains | near the southwest corner, east of |
|        |       | 0 to 2                                     | the clock and reset pins           |
+--------+-------+--------------------------------------------+------------------------------------+
| South  | M5    | scan chains 3 + 4k to 6 + 4k               | under the column of lanes k and    |
|        |       |                                            | k + 4                              |
+--------+-------+--------------------------------------------+------------------------------------+

2.2 Core clock
~~~~~~~~~~~~~~

``clk_core`` enters at the southwest corner. A buffered trunk climbs the
west margin to the central channel and runs east to the middle of the lane
array, where an H-tree of equal depth reaches the four lane columns and the
top's strip. Each lane column feeds the clock pins of its south and north
lane. The divided clocks are gated copies of ``clk_core`` made beside each
divider, so their edges are ``clk_core`` edges.

The insertion delay that the PLL sees is the delay from the ``clk_core``
pin to the block's registers and SRAM clock pins. Its limits are 595 ps for
``clk_core`` and 714 ps for the divided clocks, and the measured arrivals
are given in section 11.1.

The constraints define both clocks at their pins and set no source latency,
so the block is timed from the edge at its pin. The port budgets of section
5 count from the mean clock arrival at the block's registers, and not
from the pin (Cicely-TRK interface specification, section 1). The chip's
registers at the far end of a port are thus assumed to be clocked at that
mean arrival, and the chip's tree to those registers must carry the same
insertion delay as the block's.

2.3 Clock assumptions
~~~~~~~~~~~~~~~~~~~~~

The clocks as constrained are given in the following table. On-chip
variation is 5% early and late, and 10% on the SRAMs.

+-----------+--------+------------------------+-------------------+------------------+
| Clock     | Mode   | Period                 | Setup uncertainty | Hold uncertainty |
+===========+========+========================+===================+==================+
| clk_core  | func   | 941.17 ps              | 28.3 ps           | 8 ps             |
+-----------+--------+------------------------+-------------------+------------------+
| clk_half  | func   | 1,882.35 ps, from the  | 56.5 ps           | 8 ps             |
|           |        | top's divider gate     |                   |                  |
+-----------+--------+------------------------+-------------------+------------------+
| clk_qtr   | func   | 3,764.71 ps, from the  | 113 ps            | 8 ps             |
|           |        | top's divider gate     |                   |                  |
+-----------+--------+------------------------+-------------------+------------------+
| clk_core  | shift  | 10 ns, and the divided | 300 ps            | 8 ps             |
|           |        | clocks pass every edge |                   |                  |
+-----------+--------+------------------------+-------------------+------------------+
| clk_ring  | func,  | 10 ns, asynchronous to | 300 ps            | 8 ps             |
|           | shift  | the core clocks        |                   |                  |
+-----------+--------+------------------------+-------------------+------------------+

``clk_ring`` enters at the north edge and clocks the ring nodes and the
configuration registers. Its crossings into the core clocks pass
synchronizers or handshakes inside the block, so the chip needs no phase
relation between the two clocks.

-------
3 Reset
-------

The block has two reset domains. ``rst_core_n`` covers the ``clk_core``,
``clk_half`` and ``clk_qtr`` flops, and ``rst_ring_n`` covers the ring nodes
and the configuration registers. Both pins are asynchronous and each passes
a two-flop synchronizer in the top. Every flop has a synchronous reset,
because no ASAP7 scan flop has an asynchronous one, so ``clk_core`` and
``clk_ring`` must run while their resets are asserted. Each reset pin must
stay low for at least one period of its clock (``clk_core`` for
``rst_core_n``, ``clk_ring`` for ``rst_ring_n``).

3.1 Core reset
~~~~~~~~~~~~~~

While the core reset is asserted, the dividers are held clear and the clock
gates are open, so that all flops see clock edges. The divider clear is
released to all nine dividers (the top's and the eight lanes') through four
registers of equal latency, like the sample path, and the core reset
follows ``RESET_HOLD`` = 16 core cycles later along the same kind of path.
Because 16 is a multiple of 4, the divided clocks keep the phase that the
counters give them. The sequence counted from the edge R at which the
dividers leave clear is given in the following table.

+----------------------+------------------------------------------------------------------+
| Core edge            | Event                                                            |
+======================+==================================================================+
| before R             | rst_core_n is low or its release is on its way through the       |
|                      | synchronizer and the four registers. div_phase reads 0, the      |
|                      | clock gates are open and all core, half and quarter flops are    |
|                      | reset.                                                           |
+----------------------+------------------------------------------------------------------+
| R                    | All nine dividers leave clear together.                          |
+----------------------+------------------------------------------------------------------+
| R + 2, R + 4, ...    | clk_half rising edges. div_phase first reads 1 after R + 2.      |
+----------------------+------------------------------------------------------------------+
| R + 4, R + 8, ...    | clk_qtr rising edges.                                            |
+----------------------+------------------------------------------------------------------+
| R + 17               | The logic leaves reset. At the pins this is the core edge after  |
|                      | which div_phase returns to 0 for the fourth time after the       |
|                      | clear. A sample strobe captured at this edge is the first        |
|                      | accepted.                                                        |
+----------------------+------------------------------------------------------------------+
| R + 20               | The first clk_qtr edge at which an epoch strobe is accepted.     |
+----------------------+------------------------------------------------------------------+

A core reset keeps the configuration registers. It stops all channels,
empties the dump buffers and restarts the epoch tag at 0, and a packet in
progress ends without ``dump_tlast``. After the reset the bias engine
clears its accumulator SRAM for 256 ``clk_half`` cycles (0.48 us), and
reports and host table accesses wait until it is done. Epoch strobes during
the core reset are ignored and not counted.

3.2 Ring reset
~~~~~~~~~~~~~~

The ring reset returns the ring nodes, the configuration registers,
``TEMP_BIN`` and the table registers to their reset values, and holds
``ring_out_valid`` at 0. It does not hold the core domain, but it arms a
stop on both satellites of each lane, which acts at the next epoch boundary.
Start commands must therefore be written after the first boundary that
follows a ring reset. Seen at the pins, ``ring_out_valid`` is 0 from the
fifth ``clk_ring`` edge after ``rst_ring_n`` falls, and a packet whose first
byte is taken at the fourth ``clk_ring`` edge after ``rst_ring_n`` rises, or
later, with ``ring_in_valid`` low at the third, is served; a burst that runs
across the third edge is dropped whole. The outcomes of each reset are given
in full in the Cicely-TRK interface specification, section 10.4.

------------------------------
4 Epoch strobe and dump stream
------------------------------

The chip drives ``epoch_strobe`` and takes the dump stream on ``clk_qtr``
edges, which it does not receive. ``div_phase`` gives it their place. It is
the top divider's count through one register on ``clk_core``, so it moves
by one on each core edge outside the divider clear. The core edges at which
it changes are given in the following table.

==================  ==============================================
div_phase becomes   The core edge is also
==================  ==============================================
0                   a clk_core edge only
1                   a clk_half rising edge
2                   a clk_core edge only
3                   a clk_half and a clk_qtr rising edge
==================  ==============================================

``div_phase`` reads 2 in the core cycle before each ``clk_qtr`` edge, so
logic that registers it on ``clk_core`` knows one cycle ahead which edge is
a ``clk_qtr`` edge. The ``div_phase`` register itself is not reset.

``epoch_strobe`` is high for one ``clk_qtr`` cycle (four core cycles) per
epoch and is launched from a ``clk_qtr`` edge. Strobes must be at least
``MIN_EPOCH_QTR`` = 992 ``clk_qtr`` cycles (3.73 us) apart, against a
nominal epoch of 1 ms. A strobe that arrives while the collector is busy
is ignored and counted in ``EPOCH_IGNORED``. From release 1.1 a fill that
does not complete closes after ``FILL_TIMEOUT`` ``clk_qtr`` cycles (896
after reset), counted from the ``clk_qtr`` edge that captures the strobe
and again from the sample that takes the epoch to the lanes, and its
packet leaves with the missing words marked (interface specification,
sections 5 and 10.2, and section 13 below). Software watches
``TIMEOUT_COUNT`` and ``MISSING_LANES``. ``STATUS`` bit 6 stays 1 while an
accepted epoch waits for a sample strobe, which shows a front end that has
stopped its samples.

``dump_tdata``, ``dump_tvalid`` and ``dump_tlast`` change only after a
``clk_qtr`` edge, and ``dump_tready`` is sampled at those edges. A consumer
on ``clk_core`` therefore takes a word and changes ``dump_tready`` only at
core edges at which ``div_phase`` becomes 3. One packet holds the 192
words of one epoch, with ``dump_tlast`` on the last and at least three
idle cycles between packets. A gap in the epoch tags shows an epoch lost for want of a
buffer, and a packet cut short and followed by tag 0 shows a core reset.
The packet format is given in the Cicely-TRK interface specification,
section 5.

---------------------------------
5 Port budgets, drivers and loads
---------------------------------

Each input, the clock pins included, is assumed to be driven by a
``BUFx2_ASAP7_75t_R``, and each output is loaded with 4 fF. The budgets
below are the time that the chip may take outside the block. For an input
it runs from the chip's clock edge to the pin, and for an output from the
pin to the chip's register, setup included. Both count from the mean clock
arrival at the block's registers (section 2.2). The minimum delays are 0
ps, and hold on the inputs is repaired inside the block. The budgets are
given in the following table.

+-----------------------------------+-----+----------+--------------------------+--------------------------+
| Ports                             | Dir | Clock    | func                     | shift                    |
+===================================+=====+==========+==========================+==========================+
| sample_l1, sample_l2,             | in  | clk_core | 0 to 425 ps              | 0 to 425 ps              |
| sample_strobe                     |     |          |                          |                          |
+-----------------------------------+-----+----------+--------------------------+--------------------------+
| div_phase                         | out | clk_core | 0 to 425 ps              | 0 to 425 ps              |
+-----------------------------------+-----+----------+--------------------------+--------------------------+
| epoch_strobe, dump_tready         | in  | clk_qtr  | 0 to 1,700 ps            | 0 to 1,700 ps            |
+-----------------------------------+-----+----------+--------------------------+--------------------------+
| dump_tdata, dump_tvalid,          | out | clk_qtr  | 0 to 1,880 ps            | 0 to 1,880 ps            |
| dump_tlast                        |     |          |                          |                          |
+-----------------------------------+-----+----------+--------------------------+--------------------------+
| ring_in_data, ring_in_valid       | in  | clk_ring | 0 to 4.0 ns              | 0 to 4.0 ns              |
+-----------------------------------+-----+----------+--------------------------+--------------------------+
| ring_out_data, ring_out_valid     | out | clk_ring | 0 to 4.0 ns              | 0 to 4.0 ns              |
+-----------------------------------+-----+----------+--------------------------+--------------------------+
| scan_in, scan_out of chains 2 and | in, | clk_ring | 0 to 4.0 ns              | 0 to 4.0 ns              |
| 6 + 4k                            | out |          |                          |                          |
+-----------------------------------+-----+----------+--------------------------+--------------------------+
| scan_in, scan_out of the other    | in, | clk_core | 0 to 300 ps              | 0 to 4.0 ns              |
| chains                            | out |          |                          |                          |
+-----------------------------------+-----+----------+--------------------------+--------------------------+
| scan_en, scan_mode                | in  | clk_core | held at 0                | 0 to 4.0 ns              |
+-----------------------------------+-----+----------+--------------------------+--------------------------+
| rst_core_n, rst_ring_n            | in  | none     | at most 941.17 ps to the | at most 941.17 ps to the |
|                                   |     |          | synchronizer, no hold    | synchronizer, no hold    |
|                                   |     |          | check                    | check                    |
+-----------------------------------+-----+----------+--------------------------+--------------------------+

The core chains carry no data in func mode, and their 300 ps there only
keeps every endpoint constrained. ``div_phase`` shares the sample inputs'
425 ps outside the block, which leaves 488 ps for its register beside the
pin. The ``clk_qtr`` budgets leave the chip one ``clk_qtr`` period between
its launching and capturing edges (section 4).

--------------------
6 Configuration ring
--------------------

The ring is a byte-wide chain of nodes on ``clk_ring``. The host drives
``ring_in_data`` and ``ring_in_valid`` and takes ``ring_out_data`` and
``ring_out_valid``, all at the north edge. Inside the block the bytes pass
the top node, then the lanes in the order of their places, and return
through the top. Each node registers the bytes through, so packets leave in
the order in which they entered and with a fixed latency. The order is
given in the following table. Lanes 0 to 3 form the south row and lanes 4
to 7 the north row, each numbered from west to east.

===========  ======  ===========  ======================
Ring order   Node    Instance     Place
===========  ======  ===========  ======================
1            0       top node     east strip
2            8       u_lane7      north row, east end
3            7       u_lane6      north row
4            6       u_lane5      north row
5            5       u_lane4      north row, west end
6            1       u_lane0      south row, west end
7            2       u_lane1      south row
8            3       u_lane2      south row
9            4       u_lane3      south row, east end
===========  ======  ===========  ======================

A packet is seven bytes on consecutive cycles, and packets are separated by
at least one idle cycle. The addressed node answers in the packet's status
byte, and the host matches answers to requests by their order. The packet
format, the register map and the status codes are given in the Cicely-TRK
interface specification, sections 7 and 8.

------
7 Scan
------

Every flop except the first stages of the synchronizers (instances
``u_sync_*``) is a scan flop. The 35 chains are stitched after the first
global placement, in serpentine order of the flops' places, so the order
and the lengths of the chains change with each layout. The core flops of a
level are shared evenly among its core chains. The scan flop has only an
inverted output, so a bit is inverted at each flop along a chain. The
chains are given in the following table.

+------------------------+------------------------------------+----------------+------------------------------+
| Chains                 | Flops                              | Clock in shift | Pins                         |
+========================+====================================+================+==============================+
| 0, 1                   | top's core, half and quarter flops | clk_core       | near the southwest corner    |
+------------------------+------------------------------------+----------------+------------------------------+
| 2                      | top's ring flops                   | clk_ring       | near the southwest corner    |
+------------------------+------------------------------------+----------------+------------------------------+
| 3 + 4k, 4 + 4k, 5 + 4k | lane k's core, half and quarter    | clk_core       | under the column of lane k   |
|                        | flops (lane chains 0 to 2)         |                |                              |
+------------------------+------------------------------------+----------------+------------------------------+
| 6 + 4k                 | lane k's ring flops (lane chain 3) | clk_ring       | under the column of lane k   |
+------------------------+------------------------------------+----------------+------------------------------+

In the signed-off layouts the top's core chains hold 955 flops each and
its ring chain 297, and each lane's core chains hold 2,048, 2,049 and 2,049
flops and its ring chain 662, as counted by the scan-shift check. The
lanes' scan ports are not registered in the lanes, and the top passes
them to its pins unregistered. The ring chains hold only the ring-domain
flops and are shorter than the core chains. The two modes are given in the
following table.

======  =========  =======  ========================================================
Mode    scan_mode  scan_en  Clocks
======  =========  =======  ========================================================
func    0          0        clk_core 1.0625 GHz, divided clocks from the dividers
shift   1          1        clk_core 100 MHz on all core, half and quarter flops,
                            clk_ring 100 MHz on the ring chains
======  =========  =======  ========================================================

``scan_mode`` opens the divider gates, so that the divided flops shift on
``clk_core``. ``scan_en`` selects the scan input of each scan flop and
also opens the clock gates of the idle channels. The constraints define the
func and shift modes only.

-------------------
8 Power and IR drop
-------------------

Supply enters from a bump array on M9 with a pitch of 50 um for each rail,
VDD and VSS offset by half a pitch. The IR analysis takes the bumps of the
following table as its sources, in die coordinates.

=====  ==========================  ==========================  =====
Rail   x (um)                      y (um)                      Bumps
=====  ==========================  ==========================  =====
VDD    25 to 375, every 50         25 to 175, every 50         32
VSS    50 to 400, every 50         50 to 200, every 50         32
=====  ==========================  ==========================  =====

The M9 straps run under the bump columns, VDD at x = 25 um and every 50 um
after it and VSS halfway between. M8 and M9 carry power only, and the top
routes its signals on M2 to M7. The lanes' supply pins are their M6 straps,
which the top's M7 straps join from above.

Static IR drop is limited to 3% of the supply on each rail. The drops of
the two levels add, and the block shares the limit as 1.0% inside a lane
and 2.0% in the top. What is left to the chip on each rail is 3% less the
block's drop, lane and top added, as given in section 11.3. The top's
power counts each lane at its own run's figure and each SRAM at 3 mW
(section 9), so the block's power and drop are estimates.

-------
9 SRAMs
-------

The four SRAMs are ``fakeram_256x64`` macros of the ASAP7 platform,
stacked from south to north as the bias table, dump buffer A, dump buffer B
and the bias accumulator. Their timing model is typical only. The same
Liberty is read at the slow and the fast corner with a derate of 10% in
place of 5%, so all figures through an SRAM are estimates. Power and IR
drop count 3 mW for each SRAM, 12 mW in all. The SRAM views are not part
of the hand-off and come with the platform.

-----------------
10 Hand-off files
-----------------

``make handoff`` writes the files of each level from the signed-off
layouts into ``build/handoff/trk_lane`` and ``build/handoff/cicely_trk``,
as given in the following table, with ``build/handoff/manifest.txt`` beside
them. The chip takes the top's files, and the lane's serve a flat analysis
of the top.

+-------------------------------------+-----------------------------------------------------------+
| File                                | Content                                                   |
+=====================================+===========================================================+
| LEVEL.gds                           | layout, the top's with the lanes' layout merged in        |
+-------------------------------------+-----------------------------------------------------------+
| LEVEL.def, LEVEL.odb                | routed database, as DEF and in the router's own format.   |
|                                     | Only the router reads LEVEL.odb. OpenROAD can't read it   |
|                                     | and takes LEVEL.def.                                      |
+-------------------------------------+-----------------------------------------------------------+
| LEVEL.lef                           | abstract view                                             |
+-------------------------------------+-----------------------------------------------------------+
| LEVEL_slow.lib, LEVEL_typical.lib,  | timing view of each corner (section 10.2)                 |
| LEVEL_fast.lib                      |                                                           |
+-------------------------------------+-----------------------------------------------------------+
| LEVEL.v                             | final netlist                                             |
+-------------------------------------+-----------------------------------------------------------+
| LEVEL_slow.spef, LEVEL_typical.spef,| parasitics of each extraction corner. The kit has one set |
| LEVEL_fast.spef                     | of extraction rules, so the three files hold the same     |
|                                     | extraction, as their checksums show.                      |
+-------------------------------------+-----------------------------------------------------------+
| LEVEL.func.sdc, LEVEL.shift.sdc     | constraints of each mode as signed off, self-contained,   |
|                                     | with every port budget resolved to a plain delay against  |
|                                     | the clock pin of one register at the mean clock arrival   |
+-------------------------------------+-----------------------------------------------------------+
| LEVEL.pins                          | pin order: each pin's side, layer, position along the     |
|                                     | side and centre in um, and for the lane also its side and |
|                                     | position in the mirrored (MX) north row                   |
+-------------------------------------+-----------------------------------------------------------+
| manifest.txt                        | size and SHA-256 checksum of every file, and the commit   |
|                                     | that the hand-off was built from                          |
+-------------------------------------+-----------------------------------------------------------+

10.1 Constraints
~~~~~~~~~~~~~~~~

The top's SDC files are written for the top read with the lanes' netlists,
as integration times it flat. They define ``clk_half`` and ``clk_qtr`` at
all nine divider gates, and the crossing bounds and the shift mode's case
values reach into the lanes. The port budgets were resolved with the lanes
read as blocks, as at sign-off, and checked to be equal in the flat
session.

10.2 Timing views
~~~~~~~~~~~~~~~~~

Each view is written in a session that reads only its corner's libraries
and the hand-off's own netlist and parasitics, the top's with the lanes'
netlists and each lane instance's SPEF, so that the top's view is timed
through the lanes flat. The session reads the level's func constraints as
handed off, without their driving cells and without the constants on
``scan_en`` and ``scan_mode``. One view therefore serves both modes, and
the two scan pins have arcs of their own. The divided clocks are made from
``clk_core``, so their launches and captures appear as arcs of the
``clk_core`` pin, and every arc includes the block's clock latency. The
``dump_*`` and ``epoch_strobe`` arcs thus relate to ``clk_core``, and the
chip times them over one ``clk_qtr`` period (section 4).

The clock-to-output arcs are written without on-chip variation and are
meant to be read with the 5% derate of section 2.3, as the top's own timing
reads the lane. The setup and hold arcs already include it. The lane views
that the top's layout and sign-off read are written by the layout flow and
are not part of the hand-off.

10.3 Checks
~~~~~~~~~~~

``make handoff`` ends with two checks of the hand-off folder, each with one
timing session per level, mode and corner, which read the kit's libraries
and the hand-off folder alone. Either check fails where a session ends
without its verdict, as it does on a missing file.

The load check (``make handoff-check``) loads the hand-off as integration
would, the top with the lanes' netlists and each lane instance's SPEF, and
fails on an unlinked cell, a loaded net without parasitics, a SPEF warning
or a warning while reading the SDC.

The view check (``make handoff-view-check``) holds each level's timing view
against its own layout. It times the layout as the load check does, and in
a separate session the view alone, as one instance in a wrapper netlist,
both under the level's hand-off constraints. In both sessions the inputs
get the transitions that the constraints' driving cell gives at the view's
pins, without the driving cell's own delay, and the outputs get the
constraints' load. The view is read with the constraints' derate
(section 10.2). For every port that the constraints give an input or
output delay, and for each clock pin whose registers the port reaches, the
figures of the following table are taken as the worst over those
registers, the divided clocks counting with ``clk_core``.

+--------+--------+-------------------------------------------------+--------------------------+
| Figure | Ports  | Definition                                      | The view passes when it  |
+========+========+=================================================+==========================+
| setup  | input  | data delay from the pin to the register, plus   | is not smaller           |
|        |        | the register's setup time, less the capture     |                          |
|        |        | clock's latency from the clock pin              |                          |
+--------+--------+-------------------------------------------------+--------------------------+
| hold   | input  | capture clock latency from the clock pin, plus  | is not smaller           |
|        |        | the register's hold time, less the data delay   |                          |
|        |        | from the pin                                    |                          |
+--------+--------+-------------------------------------------------+--------------------------+
| late   | output | latest arrival at the pin after the launching   | is not smaller           |
|        |        | edge at the clock pin                           |                          |
+--------+--------+-------------------------------------------------+--------------------------+
| early  | output | earliest arrival at the pin after that edge     | is not larger            |
+--------+--------+-------------------------------------------------+--------------------------+

A view with a smaller hold figure or a larger early figure than the layout
would let the chip's hold check pass where the layout fails it, as a view
with a smaller setup or late figure would for setup. A port fails where the
view has no arc for a figure of the layout, or where the view is on the
optimistic side by more than 1 ps, which allows for the 0.01 ps rounding
of the view's tables and for reading them between points. The pins of the
view must match the layout's ports by name and direction.

The sequence from a clean checkout is::

    make signoff
    make handoff

``make handoff-view-check HANDOFF=folder`` runs the view check alone on an
existing hand-off folder.

-------------------
11 Measured figures
-------------------

The figures of this section come from the clean sign-off run of release
1.0 (``runs/clean_signoff.rst``), on layouts L6 (lane) and T14 (top):
the two sign-off runs, the project's flat timing and clock table on their
netlists and parasitics, and the hand-off's load check
(``runs/handoff_load.rst``).

11.1 Clocks
~~~~~~~~~~~

The clock figures are given in the following table, in ps. Arrivals are
counted from the ``clk_core`` pin, and each is midway between the early
and the late arrival. Spread is the difference between the earliest and the
latest sink. The clock table of the signed-off layouts
(``doc/clock_table.rst``) gives every partition.

+----------------------------------------------+-------+-------+-------+
| Figure                                       | Slow  | Fast  | Limit |
+==============================================+=======+=======+=======+
| clk_core insertion, latest sink of the block | 442.3 | 290.2 | 595   |
+----------------------------------------------+-------+-------+-------+
| clk_half insertion, latest sink of the block | 448.1 | 285.4 | 714   |
+----------------------------------------------+-------+-------+-------+
| clk_qtr insertion, latest sink of the block  | 447.1 | 286.2 | 714   |
+----------------------------------------------+-------+-------+-------+
| clk_core spread across the block             | 28.5  | 39.9  | 100   |
+----------------------------------------------+-------+-------+-------+
| clk_half spread across the block             | 34.0  | 36.7  | 100   |
+----------------------------------------------+-------+-------+-------+
| clk_qtr spread across the block              | 28.8  | 35.5  | 100   |
+----------------------------------------------+-------+-------+-------+
| Worst spread within a lane, clk_core         | 11.7  | 14.2  | 80    |
+----------------------------------------------+-------+-------+-------+

11.2 Timing
~~~~~~~~~~~

The worst slacks are given in the following table, in ps. The top's
sign-off times the lanes by their timing views, and the flat timing covers
the paths inside them too.

===============================  =========
Figure                           Slack
===============================  =========
Setup, func, slow corner, top    +134.7
Hold, fast corner, top           +9.6
Setup, shift, slow corner, top   +694.3
Setup, func, slow corner, lane   +75.1
Hold, fast corner, lane          +8.4
Setup, shift, slow corner, lane  +424.8
Setup, func, slow corner, flat   +88.9
Hold, func, fast corner, flat    +9.4
===============================  =========

11.3 Power and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The power of the workload run and the static IR drop are given in the
following table. The top's figures are estimates (section 8). The block's
drop on a rail is the top's and a lane's added, and the chip keeps the
rest of 3%.

+------------------------------------------+-----------+--------+
| Figure                                   | Value     | Limit  |
+==========================================+===========+========+
| Power, whole block                       | 80.75 mW  | -      |
+------------------------------------------+-----------+--------+
| Power, one lane                          | 7.62 mW   | -      |
+------------------------------------------+-----------+--------+
| IR drop, lane, VDD and VSS               | 0.10%     | 1.0%   |
+------------------------------------------+-----------+--------+
| IR drop, top, VDD                        | 1.82%     | 2.0%   |
+------------------------------------------+-----------+--------+
| IR drop, top, VSS                        | 1.05%     | 2.0%   |
+------------------------------------------+-----------+--------+
| IR drop of the block, VDD                | 1.92%     | 3%     |
+------------------------------------------+-----------+--------+
| IR drop of the block, VSS                | 1.15%     | 3%     |
+------------------------------------------+-----------+--------+
| Left to the chip, VDD                    | 1.08%     | -      |
+------------------------------------------+-----------+--------+
| Left to the chip, VSS                    | 1.85%     | -      |
+------------------------------------------+-----------+--------+

The top's worst drop lies at the bias accumulator SRAM, at the northern
end of the SRAM column, 37 um east of the last column of VDD bumps.

11.4 Size and scan
~~~~~~~~~~~~~~~~~~

The outline and the scan shift result are given in the following table.

==============================  ================================================
Figure                          Value
==============================  ================================================
Outline                         424.278 x 212.220 um (90,040 um2)
Lane outline                    83.808 x 95.040 um
Placed cells, whole block       230,396
Scan shift simulation           512 bits through each of the 35 chains, passed
==============================  ================================================

11.5 Release 1.2
~~~~~~~~~~~~~~~~

Release 1.2's layouts are the lane L11 and the top T20. Their figures
are given in the following table, from release 1.2's clean sign-off run
and its flat timing ("Release 1.2", section 2), beside release 1.1.1's
(L6 and E11). Slack and clock figures are in ps.

============================================  ==============  ==============  =======
Figure                                        Release 1.1.1   Release 1.2     Limit
============================================  ==============  ==============  =======
Power, whole block (workload run, TT)         80.76 mW        36.26 mW        42 mW
Power, one lane (workload run, TT)            7.60 mW         2.73 mW         3.2 mW
Setup, func, slow corner, top / lane          +138.7 / +75.1  +90.1 / +58.6   0
Hold, fast corner, top / lane                 +9.1 / +8.4     +9.8 / +6.2     0
Setup, func, slow corner, flat                +88.9           +86.8           +20
Hold, func, fast corner, flat                 +9.2            +9.4            0
clk_core insertion, latest sink (slow)        450.6           467.5           595
clk_half and clk_qtr insertion (slow)         455.5           465.9           714
Skew across the block (fast)                  44.4            42.1            100
Skew within a lane (fast)                     14.1            15.0            80
Core-to-divided offset                        -               16.4            40
IR drop, lane, VDD / VSS                      0.10% / 0.10%   0.10% / 0.11%   1.0%
IR drop, top, VDD / VSS                       1.82% / 1.05%   1.30% / 0.71%   2.0%
Scan flops in the 35 chains                   56,808          56,841          -
============================================  ==============  ==============  =======

The block's IR drop on VDD is now 1.40% (top and lane added), which
leaves 1.60% of the 3% to the chip. Release 1.2 is signed off, and it is
the release that a chip takes (section 13).

-------------
12 Known gaps
-------------

Release 1.0 has no fill timeout: a lane that never reports, or an
accepted epoch that no sample strobe follows, stalls its fill until a core
reset. Release 1.1 closes such a fill after ``FILL_TIMEOUT``. While the
sample strobes stay stopped, an accepted epoch still waits for its sample,
and later epoch strobes are ignored and counted, since the lanes cannot
close an epoch without samples.

The SRAMs have a typical-only timing model, and the block's power counts
3 mW for each of them, so all timing through an SRAM and the top's power
and IR drop are estimates. The view check compares the timing views with
the layout at the constraints' transitions and load only, so the rest of
each view's tables is not compared. Nothing is open in the sign-off
(``signoff/pending`` is empty).

-----------
13 Releases
-----------

Releases 1.0 to 1.1.1 differ only in the top's dump collector, and
release 1.2 in the clocking of both levels and in the top's ring return
path. Pins, pin order, outline, clocks, port budgets, registers and
their addresses and the format of the hand-off files are the same in
all four, so a chip that has taken one can take a later one as a
drop-in replacement. Only release 1.2 is offered to a chip. Releases
1.0 to 1.1.1 carry a fault of the ring's return path: a ring reset that
one ``clk_ring`` edge samples can let one byte of an answer that is
passing lane 3 leave ``ring_out`` as a burst of its own, about six
``clk_ring`` edges after ``rst_ring_n`` falls, and a host that matches
answers to requests by their order (interface specification, section
7.1) then takes it as the start of the next answer. The releases are
given in the following table.

=======  =====================================================================
Release  Change for the chip
=======  =====================================================================
1.0      first release
1.1      fill timeout: ``FILL_TIMEOUT``, ``TIMEOUT_COUNT``, ``MISSING_LANES``
         and ``STATUS`` bits 6 and 7 (interface specification, sections 5,
         9 and 10)
1.1.1    correction of release 1.1's fill age, with no new register
1.2      clock gates on idle register groups and SRAMs, the ring return path
         held in reset until the lanes have left theirs, new lane and top
         layouts in the same floorplan, with no new register address
=======  =====================================================================

Release 1.2 stops the clock of register groups and SRAMs that hold
their value (specification, section 18). For the chip,
it keeps the pins, pin order, outline, clocks, modes, port budgets,
registers, their addresses and the function at the ports, cycle for
cycle but for the short ring reset that it repairs, so it too drops in
for an earlier release. What changes is given in the following table.

==================  ========================================================================
Item                Change in release 1.2
==================  ========================================================================
power               The lane's and the block's power on the workload run fall to about a
                    third (specification, section 18.8), which leaves the chip's supply
                    and IR budgets more margin.
lane Liberty        The lanes' timing views carry the lower internal and clock power of
                    the gated lane, which a chip-level power analysis reads.
timing views        Both levels have new clock trees, with a clock gate and one leaf
                    level below it in place of a tree level. Latencies and port arcs in
                    the views change, so the chip's timing reads release 1.2's views
                    and never mixes them with an earlier release's.
scan                Each new gate's test enable is on ``scan_en``, so shift clocks every
                    flop as before. The chains hold the few new registers, and their
                    lengths change.
SRAM clocks         Each SRAM's clock pin is behind its own gate, which is open in the
                    cycles of the macro's chip enable.
ring reset          The top's ring return register stays in reset for the ring edge at
                    which the lanes leave their ring reset, so that no byte of an answer
                    in flight leaves ``ring_out`` after a ring reset (section 3.2).
==================  ========================================================================

In release 1.1 the collector started the fill age one ``clk_qtr`` edge
after the edge that captures the epoch strobe, so a fill that waited for
its sample timed out at ``FILL_TIMEOUT`` + 1 cycles after the capture,
and a sample that took the epoch to the lanes on the timeout edge still
saved the fill. A tagged sample that left the west register in the
first three core cycles after the capture also restarted the age one
edge late. Software saw a ``TIMEOUT_COUNT`` one lower, or a packet
completed one cycle later, only when the sample strobes paused for
almost exactly ``FILL_TIMEOUT`` cycles after an epoch, or when such a
late sample met a missing lane. Release 1.1.1 starts the age at the
capture edge and takes the delivery at the first edge at which it can be
seen, as the specification, section 9.4, gives. Normal fills, with every
lane reporting, closed at the same edge in both releases.

