.. ======================================================================
.. pcode_mutant.rst
.. P-code generator testbench and top mutant 20
.. ======================================================================

P-code generator testbench and mutant 20
========================================

1. Mutant
---------

Mutant 20 of the top's mutant check sets bit 6 of the chip count that the
P-code generator loads at the sequence restart (``pcode_gen.sv``, line 40,
lane 7, satellite B). The generator keeps the count as its successor, so
the restart loads 65 instead of 1 and the count runs 64 chips ahead. Every
chip stays right until the next restart, which then comes after 5,109,936
chips instead of 5,110,000.

The top's testbench cannot reach it in its time. No register outside the
generator reads the count, and the generator advances at most one chip
per sample, so the early restart lies 38.5 ms of simulated time after the
first one. The seven runs of the top's testbench must stay under 40 s
together, and took 16.0 s in the run of section 3. The mutant check
reported::

    survivor 20 (all): rtl/lane/pcode_gen.sv:40: bit 6 of the value after 'if (period_end) begin' stuck at 1 in 'if (period_end) begin', in the logic of u_lane7.g_code[1].u_pcode_gen.next_count (Yosys's $mux, pin B, bit 6 of 23)

2. Testbench
------------

``tb/pcode_gen_tb.sv`` drives ``pcode_gen`` alone as dut. A start loads
the count as the channel control gives it, as its successor and the
end-of-period flag, and the loaded states are taken from the reference
model's sequence. Every chip is compared with the model's generator
(``pcode_advance``). The chip count is not a port, so it is checked where
it shows, at the restarts. Any 25 chips in a row give the generator's
state, so a run of 25 ones closed by a zero marks the all-ones state. Each
such restart must fall where the loaded count puts it by the rules of the
specification (section 4.2), and consecutive restarts must lie exactly
5,110,000 chips apart.

The cases are given in the following table. Chips are the advances after
the start, and restarts are counted in chips from the start.

===============  ============  ==========  ================
Case             Loaded count  Chips       Restarts after
===============  ============  ==========  ================
reset            0 (reset)     312         0
two restarts     5,109,960     5,110,140   40 and 5,110,040
last chip        5,109,999     200         1
count at period  5,110,000     200         none
count wrap       8,388,578     5,110,100   5,110,030
===============  ============  ==========  ================

The reset case holds advance high through the reset and then advances with
gaps. The two-restarts case holds advance low for a few cycles on each
side of the first restart. In all 10,221,054 chips are checked. The
twelve runs of the testbench in the mutant check of section 3 took 3.3 to
5.5 s each in Verilator, and a run takes 0.6 s in the simulator. The
watchdog ends a run after 11,000,000 cycles, and was seen to fire with its
limit lowered to 1,000 cycles.

3. Mutant check with the testbench added
----------------------------------------

The testbench was added to the top's sign-off configuration as an
``[[extra_bench]]``, and the sign-off command ran::

    signoff run signoff/cicely_trk.toml --only design,bench,mutants --out $OUT -j 3

on commit ``5424497``, with the testbench and the entry not yet committed.
The command took the entry without a complaint and ran the testbench on
each of the ten mutants that the top's testbench had not caught (four
survivors and six proved equivalent). Every one of these runs passed,
mutant 20 included::

    two restarts: count 5109960 loaded, 5110140 chips, restarts at 40, 5110040
    10221054 chips checked, 0 errors
    BENCH PASS

The check places its mutants in a flattened copy of the top that replaces
``cicely_trk``, while the testbench's ``pcode_gen`` is built from the RTL
as written, so no mutant reaches it. The scores were those of release
1.0::

    PASS  mutants      2 of 2 items passed, 1120 s
    93.333 % (at least 85), 28 of 30 caught (5 others proved equivalent)
    90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
    note: all: 93.3% by the design's own bench alone, which is what binds at a release

The entry was removed again.

4. Mutant applied by hand
-------------------------

Mutant 20 was applied to a copy of ``pcode_gen.sv``, whose restart branch
then loads ``23'd1 | 23'd64``, and the testbench was built in Verilator
once with the copy and once with the RTL as written. The simulator gave
the same verdicts.

The results are given in the following table.

==========  =======  ==========================================================================
RTL         Verdict  Last lines
==========  =======  ==========================================================================
as written  pass     ``10221054 chips checked, 0 errors``, ``BENCH PASS``
mutant 20   fail     ``BENCH FAIL: chip 1, expected 0 at count 5109937 at 4813985.025 ns``
==========  =======  ==========================================================================

The mutant restarts 64 chips early, at count 5,109,936 of the second
period. Its first chip there matches the model's, and the next does not.

5. Make target
--------------

``make pcode-bench`` runs the testbench in the simulator on a copy of the
RTL, and is one of the project's checks (``make checks``). With
``PCODE_PATCH=tests/cases/pcode_count_after_restart.patch`` it plants
mutant 20 in the copy and fails::

    PASS  pcode bench
    FAIL  pcode bench: BENCH FAIL: chip 1, expected 0 at count 5109937 at 4813985.025 ns

6. Open points
--------------

Mutant 20 remains a survivor of the top's mutant check, which mutates only
its own copy of the top, and the scores of that check do not count it as
caught. The testbench was not run on a netlist.
