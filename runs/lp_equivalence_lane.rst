.. ======================================================================
.. lp_equivalence_lane.rst
.. Equivalence of the lane's gated units, release 1.2
.. ======================================================================

Equivalence of the lane's clock gates, release 1.2
==================================================

1. Gates
--------

Release 1.2 gates the clocks of the lane's idle register groups
(Cicely-TRK tracking array specification, sections 18.3 and 18.6). The
RTL change is ``lp/01_lane_gates_rtl.patch``, which changes
``rtl/lane`` and the common ``status_snapshot``. Every gate is an
instance of ``clock_gate`` with its test enable on ``scan_en``, and
every enable includes the lane's registered core reset, the one that its
flops use. The gates are given in the following table, with the flops
that each one drives in the synthesized lane.

======  =====================================================  ========  ============================================  ========
ID      Instances                                              Flops     Enable (with core reset)                      Clock
======  =====================================================  ========  ============================================  ========
CG-L1   ``u_correlator.g_bank[b].u_shadow_gate``,              288 each  the bank's two reads of an epoch sample       clk_core
        b = 0 to 3
CG-L2   ``u_correlator.g_bank[b].g_group[g].u_group_gate``     192, 96   the group's registered write                  clk_core
        (g = 0: taps 0 to 3, g = 1: taps 4 and 5)
CG-L3   ``u_channel_control.g_satellite[s].u_config_gate``     190 each  the START_L1 capture                          clk_core
CG-L3   ``u_channel_control.g_satellite[s].u_start_gate``      88 each   the two cycles after a capture or after a     clk_core
                                                                         core reset (``capture_delay``)
CG-L4   ``u_channel_control.g_satellite[s].u_boundary_gate``   184 each  the boundary, a command for the satellite,    clk_core
                                                                         its armed command, the ring reset on
                                                                         clk_core
CG-L5   ``u_lane_ring_node.u_status_snapshot``                 232       the take, the ring reset on clk_core          clk_core
        ``.g_gated.u_snapshot_gate``
CG-L6   ``g_channel[b].g_l1`` or ``.g_l2``                     64 each   the start load, the word load, the step of    clk_core
        ``.u_carrier_nco.u_phase_gate``                                  the running channel
CG-L6   ``g_code[s].u_code_nco.u_code_gate``                   145 each  the same terms for the satellite, whose       clk_core
                                                                         generator (49 flops) and history (32) it
                                                                         also clocks
CG-L7   ``u_channel_control.u_strobe_gate``                    56        the lane's sample strobe register             clk_core
CG-L7   ``u_channel_control.u_step_gate``                      17        ``sample_step``                               clk_core
CG-L7   ``u_channel_control.u_prepare_gate``                   104       ``prepare``                                   clk_core
CG-L7   ``u_channel_control.u_operand_gate``                   80        ``operand_load``                              clk_core
CG-L8   ``u_loop_engine.g_satellite[s].u_sat_gate``            277 each  the engine working on the satellite           clk_half
CG-L9   ``u_loop_engine.u_datapath_gate``                      353       the engine busy                               clk_half
CG-L10  ``u_loop_engine.u_bias_gate``                          189       the bias valid port register (clk_core), a    clk_half
                                                                         byte index other than 0
CG-L11  ``u_correlator.g_unit[k].u_read_gate``,                62 each   a read of a running channel or of an epoch    clk_core
        k = 0 to 3                                                       sample
CG-L11  ``u_correlator.g_unit[k].u_sum_gate``                  48 each   the sum cycle after such a read               clk_core
======  =====================================================  ========  ============================================  ========

The lane has 43 gates after synthesis: the 39 new ones above, the two
satellite gates of the loop engine and the two divider gates. The four
bank gates of release 1.1.1 are gone, so the lane gains 35 gates. The
only new registers are the channel control's two-bit capture delays,
four flops in all, and 146 clk_core flops stay ungated.

Five points differ from the plan's table.

- CG-L3 has two gates per satellite. The armed configuration loads on
  the capture, and the start words formed from it (L1 offset, L1 start
  word, next chip count, end of period) in the two cycles after it. The
  equivalence tool finds no relation between the registers while the
  start words are gated, so they have a gate of their own, which the
  proofs hold open (section 3).
- CG-L7 gates 257 flops. The port's sample registers (16 flops) load on
  the ``sample_strobe`` pin, and no register of the lane sees the strobe
  before them, so they stay on clk_core. ``EPOCH_SAMPLES`` (24 flops)
  loads only on a strobe and is on the strobe stage's gate. The
  correlator's run and epoch operands (5 flops) stay on clk_core, so
  that the correlator keeps release 1.1.1's ports and can stand as a box
  in the lane's proof. The step stage's gate drives 17 flops, fewer than
  the 24 that the plan gives as the least of a clk_core gate.
- CG-L10 also clocks the byte index, whose return to 0 is the reason for
  the enable's second term, so it has 189 flops, not 185.
- The stage clocks of CG-L7 are made in the channel control beside the
  strobes, and the code clock of CG-L6 in the code NCO, which passes it
  to its satellite's generator and chip history.
- ``status_snapshot`` gains the parameter ``GATED`` (0 by default) and
  the input ``scan_en``. With ``GATED`` set, the snapshot register is
  clocked by ``g_gated.u_snapshot_gate``. The lane sets it. The top's
  instance keeps the default until the top's patch sets it and connects
  ``scan_en`` for CG-T3.

2. Method
---------

Each job proves one unit of the release 1.2 tree equal to the same unit
of release 1.1.1 in two steps. Release 1.1.1's unit is synthesized alone
and proven equal to its own RTL, and the new unit, synthesized alike, is
then proven equal to that netlist. Synthesis uses the kit's SS libraries
of the three thresholds, leaves out the flow's unusable cells, keeps
registers under their names and polarity, and leaves out the rewrites
that are hardest to prove. ``make lp-equivalence-lane`` runs the jobs
(``tools/lp_equivalence.mk``), with the release 1.1.1 tree in
``LP_BASE_SOURCE`` and the release 1.2 tree in ``LP_SOURCE``, and a job
passes only when both of its proofs do.

Every proof holds ``scan_en`` at 0, starts from a core reset, lets
registers pair freely, takes a library clock gate for the enable of its
flops, and leaves out the check for glitches on clocks and resets. Where
release 1.1.1's unit has no ``scan_en``, a copy of the new netlist ties
it to 0, and the gated clocks that a unit passes to others are taken off
that copy's ports. In the channel control's and the lane's proofs, the
copy also ties the enables of the two start-word gates of CG-L3 to 1.

The new unit was first proven against release 1.1.1's RTL directly. That
gave the same verdicts for most units, but the loop engine had no answer
after an hour, its certificate still being checked, and the correlator
none after 15 minutes. Against the old netlist, whose arithmetic
synthesis builds alike, both take a minute or two.

carrier_nco, carrier_mixer, chip_history and pcode_gen have no job of
their own, because their registers run on clocks that other units gate.
The lane's job covers them and the lane's wiring, with the correlator,
the loop engine, the ring node and the read-out (unchanged) as boxes,
which have the same ports in both releases. With the correlator flat,
the lane's proof found no relation between the registers in 16 minutes.

3. Results
----------

The proofs of ``make lp-equivalence-lane`` are given in the following
table. The times are the wall times of the two proofs on two threads,
without synthesis, from the run of 21 December 2026 on this tree. The
whole run took 2 minutes 40 seconds.

===============  =========================================  ==================  ========  ========
Unit             Gates judged                               Gates held open     Old (s)   New (s)
===============  =========================================  ==================  ========  ========
correlator       CG-L1 (4), CG-L2 (8), CG-L11 (8)           none                2         53
channel_control  CG-L3 configuration (2), CG-L4 (2),        CG-L3 start words   2         2
                 CG-L7 strobe and step
code_nco         CG-L6 code clock                           none                2         2
loop_engine      CG-L8 (2), CG-L9, CG-L10                   none                15        40
status_snapshot  CG-L5, with ``GATED`` set                  none                2         2
lane_ring_node   CG-L5 in place                             none                3         2
trk_lane         CG-L6 (6), CG-L7 (4) with all their        CG-L3 start words   4         6
                 sinks, the lane's wiring
===============  =========================================  ==================  ========  ========

Every proof passed. CG-L11 is proven, although the plan takes it as an
exception. The tap units' read and sum stages hold other values than
release 1.1.1's in idle cycles, but the proof from a core reset shows
that no write takes them.

The hold of the CG-L3 start words is the one claim that rests on
simulation. The channel control asserts, in every cycle with the start
gate closed, that each start word equals the value that it would load,
and every run of the testbench checks it. With the start gate's enable
missing its second delay term, all twelve runs stopped on that
assertion.

4. Bad input
------------

``tests/cases/lp_enable_missing_return.patch`` takes the byte index term
out of the bias receiver's enable (CG-L10), so that a gap in
``bias_valid`` in mid-frame leaves the index where it was.
``make lp-equivalence-lane-bad`` applies it to a copy of the release 1.2
tree and passes only if the loop engine's second proof finds a
difference. It did in 7 seconds, and named the four byte index bits and
the bias gate's enable. Release 1.1.1's testbench passes all twelve runs
on that copy, since none of its runs has a gap in mid-frame.

5. Testbench and size
---------------------

Release 1.1.1's testbench runs on the patched RTL in the sign-off's
bench check, with the lane's coverage and mutants judged at
``dut.u_lane0``. The lane was synthesized by the flow's synthesis
script. The figures are given in the following table.

==================================  ================  ================
Figure                              Release 1.1.1     Release 1.2 lane
==================================  ================  ================
bench runs passed                   12 of 12          12 of 12
lane line coverage, bench alone     99.1%             98.9%
lane branch coverage, bench alone   97.1%             93.5%
line coverage, with the gate cases  -                 99.1%
branch coverage, with gate cases    -                 97.2%
mutants, all and control            27/30, 19/20      28/30, 18/20
cells after synthesis               24,049            24,250
clock gates after synthesis         8                 43
flops                               6,815             6,819
standard cell area (um2)            3,889.5           3,922.0
==================================  ================  ================

The added 32.5 um2 are the 35 gates (9.2 um2), the four flops (1.2 um2)
and enable logic with the mapping's drift. Counted with scan flops, the
lane's cells come to about 4,418.6 um2, 58.3% of the 7,583.5 um2 core.

Of the 25 branches that the locked testbench leaves uncovered, 13 are
new and are reached only when a gate passes an edge without its load
condition: the hold arm of a register whose gate clocks it only when
that condition is true. One more is the bias receiver's restart in a
gap within a frame, since its gate now closes while ``bias_valid`` is
low at byte index 0, and no run has such a gap. The clock gate case
``test_enable`` holds ``scan_en`` high, so every gate passes each edge,
and reaches all 14. With the gate cases, the lane's uncovered points are
release 1.1.1's. The mutant figures count the gate cases too, and are
those of the development sign-off run of L11 (``lp_layout.rst``,
section 5).

6. Not checked
--------------

The proofs hold ``scan_en`` at 0, so shift through the new gates is left
to the scan check of the layout. Glitches, the gates' enable timing and
the core-to-half term of CG-L10 are left to timing. The start words'
hold of CG-L3 rests on the assertion and the bench. The proofs are of
the units synthesized alone, and the lane's netlist of the flow is
proven against the release 1.2 RTL by the sign-off.
