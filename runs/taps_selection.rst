.. ======================================================================
.. taps_selection.rst
.. First synthesis counts and the choice of TAPS
.. ======================================================================

TAPS selection from the first synthesis
=======================================

The specification plans 24,000 instances per lane and 12,000 for the top's
own logic, and lets the number of taps per band-channel (``TAPS``) be set
from 6 to 8 after the first synthesis to come nearest those figures. Both
levels were synthesized at the slow corner with the project's synthesis
script (registers kept under their RTL names, LVT, RVT and SLVT cells) at
each of the three values, on the RTL of commit ``b01dda1``, with only
``TAPS`` changed in the package.

The following table gives the synthesized cell counts (the ``cells`` line
of ``reports/synth_results.rpt``; lanes are black boxes in the top's count).

=====  ===========  ===========  ==============  ==============
TAPS   Lane cells   Lane flops   Top own cells   Block total
=====  ===========  ===========  ==============  ==============
8      25,831       7,591        7,757           214,405
7      24,924       7,203        7,744           207,136
6      24,055       6,815        7,724           200,164
=====  ===========  ===========  ==============  ==============

``TAPS`` is set to 6, which brings the lane within 55 cells (0.2%) of its
estimate. The top's own logic does not depend on ``TAPS`` to any useful
degree and stays at about 7,700 cells, 36% under its estimate of 12,000.
No logic was added to reach that size. The difference lies in the plan's
allowance for the top, which assumed more logic around the collector and
the bias engine than the design needs (the dump buffers and bias tables are
SRAM macros, and the collector holds one word per link).

At ``TAPS`` = 6 a packet holds 192 words, a lane slot lasts 108 clk_qtr
cycles, and the minimum epoch interval is 992 clk_qtr cycles (3.73 us).
The sample rate does not change. Placement adds repair buffers and taps to
these counts; the placed figures are in the run table.
