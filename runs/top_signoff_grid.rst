.. ======================================================================
.. top_signoff_grid.rst
.. Top sign-off items mended by layout
.. ======================================================================

Top sign-off: slews, SRAM clocks and the supply grid
====================================================

1. First sign-off of T6
-----------------------

The top's first whole sign-off run on T6 was stopped in its DRC step,
after 17 of the 176 windows, since the other checks had already found
three items that belong to the layout:

::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 4 pins over; worst load_slew1810/A 0.4385 ns (at most 0.32),
                 scan_port_buffer1766/Y 0.4385 ns (at most 0.32)
    FAIL  clocks       26 of 28 items passed
            fail slew/func/TT: 124.84 ps (at most 60), u_stream_out.dump_tdata[63]$_DFFE_PP_/CLK;
                 38 of 2220 pins over
    ERROR ir           0 of 2 items passed
            error drop/VDD: power.sources: ['M9', 25.0, 25.0] lies on no wire of VDD

Slack, routing, LVS, power, placement and the grid passed.

2. Causes and fixes
-------------------

The scan port buffers stood where the buffer insertion put them, next to
the driving flop or lane pin, and a BUFx2 kept by dont_touch drove the
whole way to the pin. They now stand beside their pins, and the repair
drives the wire up to them (T7).

Each SRAM's clock pin had joined the leaf net nearest it. That pin loads
25 fF, as much as a leaf of flops, and the two leaves that took an SRAM
passed 125 ps edges to their 38 flops. Each SRAM now has a BUFx12f of
its own, fed from the same net as the chosen leaf's driver (T7).

The grid's M9 straps stood at a 25 um pitch from an arbitrary offset, so
no bump of the configuration lay on them. They now run under the bump
columns, VDD at x = 25 um and VSS at x = 50 um, each every 50 um (T7).

With sources on the straps, the drop was measured and found over the
top's 2% share, worst at the SRAMs in the east strip:

::

    fail drop/VDD: 4.0686 % (at most 2), 28.5 mV at u_bias_engine.u_bias_table.u_macro (411.918, 37.296)
    fail drop/VSS: 5.9081 % (at most 2), 41.4 mV at u_dump_buffer.u_dump_buffer_b.u_macro (411.918, 128.928)

The SRAMs draw 12 of the top's 19.8 mW and stand 37 to 45 um east of the
last VDD bump column. The VSS array of the configuration ended at
x = 350 um and y = 150 um, which fits the first die estimate of 385 x
192 um but leaves the laid-out die of 424 x 212 um without its last
column and row, so the array was completed to x = 400 um and y = 200 um
(T8). The current map then showed the M6 to M7 connections over each
SRAM as the narrowest step (16 via nodes carrying 6.7 mA beside one
SRAM), so the SRAM grid got its own M6 and M7 straps (T9), and the M8
straps that carry the current sideways from the bump columns went from a
25 um to a 6.25 um pitch per net (T10).

3. Figures
----------

The following table gives the sign-off items of each step (``--only``
runs on a copy of the tree for T7 to T9, the whole run for T10) and the
flow's own clk_core setup slack on extracted parasitics.

=======  ==========  ==========  ===========  ===========  ============
Run      electrical  clocks      drop VDD     drop VSS     Setup (ps)
=======  ==========  ==========  ===========  ===========  ============
T6       11 of 13    26 of 28    not run      not run      +142.4
T7       13 of 13    28 of 28    4.07%        5.91%        +132.8
T8       not run     not run     2.24%        2.17%        +107.3
T9       not run     not run     2.36%        under 2%     +139.6
T10      13 of 13    28 of 28    1.82%        under 2%     +74.0
=======  ==========  ==========  ===========  ===========  ============

The drop figures rest on the SRAMs' stated 3 mW each and on the lanes'
Liberty power, and are estimates. The setup slack moves by up to 70 ps
from run to run with the placement, while hold stays at +10 ps.
