.. ======================================================================
.. top_net_names.rst
.. H-tree nets renamed apart from their buffers
.. ======================================================================

Top netlist: H-tree nets named as their buffers
===============================================

1. Symptom
----------

The first sign-off run of T5 stopped in its first minute on the netlist
that it writes from the final DEF:

::

    ERROR structure    0 of 1 items passed, 6 s
            error run: yosys exited with 1: .../layout/final.v:36771: ERROR: Cannot add cell
            `\clock_h_column0' because a signal with the same name was already created

2. Cause and fix
----------------

The clock tree script named each trunk and H-tree buffer and its output
net alike (``clock_h_column0``). The layout database allows that, but a
Verilog reader does not. Each net is now the buffer's name with
``_output`` added. The run was stopped and the top rebuilt as T6, which
also picked up the functional constraints' new 300 ps budget on the core
scan ports (it was 400 ps when T5 was laid out).

The following table compares T5 and T6 on the flow's own reports.

====================================  =========  =========
Figure                                T5         T6
====================================  =========  =========
Scan port budget, func (ps)           400        300
Global route overflow (tracks)        0          0
Setup WNS, extracted (ps)             +113.3     +142.4
Worst hold, extracted (ps)            +9.8       +9.9
Detailed route violations             0          0
Standard cell area (um2)              2,102      2,121
====================================  =========  =========

T6 is the layout that the top's sign-off judges.
