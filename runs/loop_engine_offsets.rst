.. ======================================================================
.. loop_engine_offsets.rst
.. Bias receiver bytes at constant offsets
.. ======================================================================

Bias receiver bytes at constant offsets
=======================================

1. Cause
--------

The mutant check kept ``loop_engine`` unmutated. Its simulation reads the
netlist that the open synthesis writes for the mutants, and there the bias
receiver's byte store ``frame_data[8*(byte_index-1) +: 8]`` became a
part-select with a negative base, which the simulator reads as zero. The
bias run then failed with no mutant switched on, so the unit could not be
mutated at all. The RTL and the team's synthesized netlist were right.

2. Change
---------

Bytes 1 to 7 of a bias frame are now stored by a ``case`` on the byte
index, each at a constant offset of ``frame_data``. Byte 0 (the
satellite) and byte 8 (the last byte, written with the frame into
``pending_bias``) are unchanged, as are all other units. The
``[[mutants.keep]]`` entry for ``loop_engine`` is removed from both
sign-off configurations.

3. Equivalence of the old and the new RTL
-----------------------------------------

The old and the new unit were proven equal by the equivalence tool, with
``clock_gate`` a black box in both. The tool takes a netlist as its second
design and refused the new reference in that place, so the new RTL was
synthesized alone, and both the old and the new reference were proven
equal to that netlist. The two proofs together make the old and the new
RTL equal, with ``scan_en`` held at 0 and the registers free to pair. Both
passed with the reference's unknowns taken as don't-care and again with
them free. As a check of the check, a copy of the new RTL with bytes 1 and
2 swapped was synthesized and failed against the old reference. The
commands and verdicts are kept in ``tools/logs/loop_engine_offsets.txt``.

=======================================  ======================  =================
Proof                                    Unknowns                Verdict
=======================================  ======================  =================
old reference, new netlist               don't-care              equivalent
new reference, new netlist               don't-care              equivalent
old reference, new netlist               free                    equivalent
new reference, new netlist               free                    equivalent
old reference, netlist with swap         free                    not equivalent
=======================================  ======================  =================

The lane's sign-off run also proves its routed netlist equal to the new
RTL (check ``equiv``), and the bench runs with the new RTL as before.
