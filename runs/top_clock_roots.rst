.. ======================================================================
.. top_clock_roots.rst
.. Top tree roots and the divided-clock offset
.. ======================================================================

Top clock tree: roots below the H-tree
======================================

1. Run and symptom
------------------

Run T1 built the top's trunk and H-tree by script and gave the tree
builder the strip tap, the two divider gate outputs and ``clk_ring`` as
its only roots (``-clk_nets``). The tree met setup after repair, but the
repair after the tree needed 3,502 hold buffers for the top's 9,500 cells:

::

    [INFO RSZ-0046] Found 962 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3502 hold buffers.

The failing endpoints were almost all scan inputs of divided-clock flops
fed from core-clock flops, at the fast corner, before repair:

::

    u_bias_engine.table_rdata[41]$_DFFE_PP_/SI   388.92  278.85  -110.07 (VIOLATED)
    u_dump_collector.fill_has_buffer$_DFFE_PP_/SI  377.00  289.57  -87.43 (VIOLATED)

2. Cause
--------

With named roots, the builder makes a separate tree below each gate and
does not balance it against the registers beside the gate. The divider
gates sat at the same latency as the core registers, so every divided
register came one gate and one tree later, 85 to 110 ps at the fast
corner. The core chains run through core and divided flops alike, so
each link from a core flop into a divided flop became a hold miss.

3. Fix
------

The trunk and H-tree instances and nets are set dont_touch, and the
builder is called without roots. It leaves the dont_touch nets as they
stand (CTS-9354) and builds one tree below the strip tap, balancing the
gated branches against the core registers:

::

    [WARNING CTS-0927] clk_core reaches a clock gate or divider 141.0 ps before its last register.

The following table compares the two runs at the end of the tree step
(slow corner setup, hold buffers from the repair after the tree).

================================  =========  =========
Figure                            T1         T2
================================  =========  =========
Roots given to the builder        4 nets     none
Setup WNS, clk_core (ps)          +7.6       +43.6
Hold endpoints before repair      962        229
Hold buffers inserted             3,502      643
Global route overflow (tracks)    21         10
================================  =========  =========

The overflow left in T2 is the subject of the record on channel density.
