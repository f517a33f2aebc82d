.. ======================================================================
.. top_scan_pins.rst
.. Lane scan pins moved under their columns
.. ======================================================================

Top scan pins: pass-through chains of the far lanes
===================================================

1. Run and symptom
------------------

Run T4 laid out the top on the views of the routed lane with its scan
port buffers. It routed without violations but missed setup on one
clk_core endpoint in the functional mode, on extracted parasitics:

::

    Startpoint: u_lane7 (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: scan_out[32] (output port clocked by clk_core)
        265.7  265.7   clock network delay (propagated)
     1  324.3  590.0 v u_lane7/scan_out[1] (trk_lane)
     ... twelve buffers ...
          0.5  976.0 v scan_out[32] (out)
       -400.0  932.5   output external delay
                 -43.6   slack (VIOLATED)

2. Cause
--------

Every scan pin of the top stood in one group on the south edge near the
southwest corner. Chain 32 leaves lane 7, the north-east lane, at the
central channel, so its pass-through wire ran about 350 um to reach the
group. The functional constraints keep a 400 ps output budget on the
core chains so that no endpoint is left unconstrained, and with the
lane's own 324 ps from its clock pin the long wire did not fit.

3. Fix
------

The lanes' chains (3+4k to 6+4k for lane k) now leave the south edge
under their own column, the south lane's and the north lane's together,
centred on the column. The top's own chains, the scan controls and
``div_phase`` stay near the corner. A north lane's chain then crosses
only the south lane below it, on M7, which the top uses vertically over
the lanes. No constraint was changed.

The following table compares the two runs (setup at the slow and hold
at the fast corner).

====================================  =========  =========
Figure                                T4         T5
====================================  =========  =========
Global route overflow (tracks)        1          0
Setup WNS at global route (ps)        -52.4      +92.2
Setup WNS, extracted (ps)             -43.6      +113.3
Setup TNS, extracted (ps)             -43.6      0.0
Worst hold, extracted (ps)            +10.5      +9.8
Detailed route violations             0          0
====================================  =========  =========
