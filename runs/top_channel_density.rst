.. ======================================================================
.. top_channel_density.rst
.. Global route overflow at the central channel crossing
.. ======================================================================

Top global route: overflow at a channel crossing
================================================

1. Run and symptom
------------------

Run T2 reached global route with 10 tracks of overflow, all horizontal,
on M2, M4 and M6:

::

    Total          4548838        253585            5.57%             2 /  0 / 10
    [INFO GRT-9011] Tightest area (285.0, 106.0) (287.3, 108.3) um: 100% of what detailed routing can fill

2. Cause
--------

The tightest area is where the vertical channel between lanes 2 and 3
meets the central channel. A count of the cells in the box from
x = 270 to 300 um and y = 99 to 113 um found 1,517 instances, of which
302 belonged to ``u_dump_collector`` and 600 more were its word-assembly
gates and buffers. The collector receives all eight report links, and
the placer drew it to their middle, at a density of 0.60 in a 12 um
channel whose horizontal tracks also carry the links themselves.

3. Fix
------

``PLACE_DENSITY`` of the top is lowered from 0.60 to 0.45. The top's own
cells cover about 8% of the free core, so the lower density costs no
room, and the collector spreads along the channel and into the strip.

The following table compares the two runs at global route (setup at the
slow corner, hold at the fast corner, on global-route parasitics).

================================  =========  =========
Figure                            T2         T3
================================  =========  =========
Place density                     0.60       0.45
Overflow (tracks)                 10         0
Setup WNS, clk_core (ps)          +6.6       +13.3
Worst hold (ps)                   +10.3      +10.7
Detailed route violations         not run    0
================================  =========  =========

The worst clk_core path in both runs was the pass-through of lane 7's
scan chain to the south pins, which the record on scan pins takes up.
