.. ======================================================================
.. mutant_draws.rst
.. Mutant draws 2 to 6 at both levels
.. ======================================================================

Mutant draws 2 to 6
===================

1. Runs
-------

The sign-off command's mutant check was run with ``--seed 2``, ``--seed
3`` and ``--seed 4`` on the lane's configuration (``signoff/trk_lane.toml``)
and release 1.1's top configuration (``signoff/cicely_trk_eco.toml``),
``--only mutants``, first on the testbench of commit ``22080c6`` (runs
D2 to D4 before) and then on that of commit ``6a1af36`` (runs D2 to D4
after). Each run went into a folder of its own in a clone of its commit,
with ``-j 2`` or ``-j 3``. The default draw and the coverage check were
run again on commit ``6a1af36`` (run D1), and draw 5 once on the same
commit (run D5), with no check written for it. Draw 5 missed the first bar
at the top, so its survivors were worked too (commit ``6b04eae``), and
draw 5 of the top, draw 6 of both levels and the default draw were run on
that commit. The survivors were worked
by unit, each with a build of the testbench against the draw's mutated
netlist (``+signoff_mutant=N``).

2. Before and after
-------------------

The figures are given in the following table as caught of 30 over all
modules and of 20 in control logic (bars 26 and 14).

=============  ==================  ==================
Level, draw    Before              After
=============  ==================  ==================
Lane, draw 2   24 / 18             25 / 19
Lane, draw 3   28 / 19             29 / 20
Lane, draw 4   22 / 17             28 / 19
Top, draw 2    23 / 17             29 / 20
Top, draw 3    26 / 16             26 / 19
Top, draw 4    26 / 14             29 / 16
Lane, default  27 / 19             27 / 19
Top, default   28 / 18             28 / 18
Lane, draw 5   -                   27 / 18 (as drawn)
Top, draw 5    25 / 18 (as drawn)  26 / 20, then 27 / 20
Lane, draw 6   -                   29 / 19
Top, draw 6    -                   26 / 19
=============  ==================  ==================

"Before" is commit ``22080c6`` for draws 2 to 4 and the default draw, and
``6a1af36`` for draw 5. "After" is ``6a1af36`` for draws 2 to 4 and lane
draws 5 and 6, and ``6b04eae`` for the top's draws 5 and 6. The default
draw gave the same figures on both commits. The top's draw 5 gave 27 of
30 on commit ``d4f19cf``, whose check answers its survivor 7 (run D5
final). Every other draw, 2 to 6 at both levels, was run again on that
commit and gave the figures of the "After" column with the same
survivors (run D-final): lane draw 2 stayed at 25 of 30 and 19 of 20.

Lines of the mutant reports::

    lane, draw 2, 6a1af36:  FAIL  mutants      1 of 2 items passed, 625 s
                                    fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    lane, draw 4, 6a1af36:  PASS  mutants      2 of 2 items passed, 722 s
    top, draw 2, 6a1af36:   PASS  mutants      2 of 2 items passed, 962 s
    top, draw 3, 6a1af36:   PASS  mutants      2 of 2 items passed, 1380 s
    top, draw 4, 6a1af36:   PASS  mutants      2 of 2 items passed, 1209 s
    top, draw 5, 6a1af36:   FAIL  mutants      1 of 2 items passed, 1429 s
                                    fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
    top, draw 5, 6b04eae:   PASS  mutants      2 of 2 items passed, 1127 s
    top, draw 6, 6b04eae:   PASS  mutants      2 of 2 items passed, 1344 s
    top, default, 6b04eae:  PASS  mutants      2 of 2 items passed, 1277 s
    top, draw 5, d4f19cf:   PASS  mutants      2 of 2 items passed, 1053 s
    lane, draw 2, d4f19cf:  FAIL  mutants      1 of 2 items passed, 362 s
                                    fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    lane, draw 3, d4f19cf:  PASS  mutants      2 of 2 items passed, 360 s
    lane, draw 4, d4f19cf:  PASS  mutants      2 of 2 items passed, 446 s
    lane, draw 5, d4f19cf:  PASS  mutants      2 of 2 items passed, 472 s
    lane, draw 6, d4f19cf:  PASS  mutants      2 of 2 items passed, 380 s
    top, draw 2, d4f19cf:   PASS  mutants      2 of 2 items passed, 830 s
    top, draw 3, d4f19cf:   PASS  mutants      2 of 2 items passed, 1030 s
    top, draw 4, d4f19cf:   PASS  mutants      2 of 2 items passed, 851 s
    top, draw 6, d4f19cf:   PASS  mutants      2 of 2 items passed, 1023 s

Line of the mutant check's table for survivor 7 of the top's draw 5 on
commit ``d4f19cf``, and the failing line of its run::

    7,all,caught,test=handover,"...rtl/common/command_handshake.sv:77: '!acknowledge' stuck at 1, in the logic of u_lane2.u_lane_ring_node.u_command_handshake.take"
    BENCH FAIL: handover at 138813.3 ns: lane 2 satellite 0: START_L1 acted at the boundary and is armed again, STATUS 0x11

3. Cause and fix
----------------

Most survivors sat behind a fixed pattern of the bench rather than a
missing comparison. Every strobe met ``clk_half`` in one phase, so that
mutants that toggled a register on its hold path read right at the
parity that the readers sample. No generator passed the chip counts
whose bits the draw stuck, and the sequence restarts came at the end of
the sequence only. The lock checks used ``LOCK_EPOCHS`` 1 and noisy
prompts, so a threshold off by one or a count not cleared showed only by
chance. The accumulator was read back only in the bias run, and only for
four lanes. The fixes are checks in the existing runs, listed in the
verification document, section 9.1. No run was added and the design was
not changed.

The survivors left have reasons in the verification document, section
9.2: four long counters (an accumulator saturating, the sample count's
bit 20 and its full flag, ``TIMEOUT_COUNT`` bit 6), mutants that no legal
strobe spacing reaches, ones that only a clock gate's test pin, a timing
fault or a design assertion shows, and reset and ring races whose edges
the specification leaves open.

4. Time
-------

The lane's seven runs went from 530 us to 619 us of simulated time and
release 1.1's eleven from 764 us to 855 us, and with the check of commit
``d4f19cf`` to 634 us and 870 us. In the bench checks of commit
``6b04eae`` their wall times summed to 18.8 s and 25.6 s on a loaded
machine, and 19.5 s and 26.4 s on commit ``d4f19cf``, under the 40 s of the design description (verification document,
section 9.3). A lane mutant check took 10 to 14 minutes and a top one 16
to 33 minutes at two or three threads.

5. Not done
-----------

Lane draw 2 stays at 25 of 30, below the first bar, with every survivor
answered by a reason. Survivor 7 of the top's draw 5 is answered by a
check of commit ``d4f19cf``: a ``START_L1`` taken 10 to 21 core cycles
before the last boundary of handover (lane 2) and backpressure (lane 0)
must act there once (verification document, section 9.1). The lane's draw-5 survivors were not worked, since that draw
met the bars. The gate-level runs of the new checks are those of the
sign-off command's gatesim check, in the clean sign-off run of commit
``6a1af36`` and in the runs of commit ``6b04eae`` (``runs/bench_signoff.rst``).
The wall times above come from a loaded machine.
