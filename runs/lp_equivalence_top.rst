.. ======================================================================
.. lp_equivalence_top.rst
.. Equivalence of the top's gated units, release 1.2
.. ======================================================================

Equivalence of the top's clock gates, release 1.2
=================================================

1. Gates
--------

Release 1.2 gates the clocks of the top's idle register groups and SRAMs
(Cicely-TRK tracking array specification, sections 18.3 and 18.6). The
RTL change is ``lp/02_top_gates_rtl.patch``, which touches ``rtl/top``
alone and applies after the lane's patch (``lp/01_lane_gates_rtl.patch``).
Every gate is an instance of ``clock_gate`` with its test enable on
``scan_en``, and every enable includes the top's registered core reset,
the one that its flops use. The gates are given in the following table.

======  ==============================================  =====  ==========================================  ========
ID      Instances                                       Flops  Enable (with core reset)                    Clock
======  ==============================================  =====  ==========================================  ========
CG-T1   ``u_dump_buffer.u_buffer_a_gate``,              macro  the macro's chip enable                     clk_qtr
        ``u_dump_buffer.u_buffer_b_gate``
CG-T1   ``u_bias_engine.u_table_gate``,                 macro  the macro's chip enable                     clk_half
        ``u_bias_engine.u_accumulator_gate``
CG-T2   ``u_top_ring_node.u_table_gate``                138    the take, the engine's done meeting the     clk_core
                                                               request, the ring reset on clk_core
CG-T3   ``u_top_ring_node.u_status_snapshot``           81     the handshake's take, the ring reset on     clk_core
        ``.g_gated.u_snapshot_gate``                           clk_core
CG-T4   ``u_bias_engine.u_bias_sender.u_output_gate``   72     the link valid register (clk_half), any     clk_core
                                                               bias valid bit still set
CG-T6   ``u_sample_fanout.u_west_gate``                 16     the ``sample_strobe`` pin                   clk_core
CG-T6   ``u_sample_fanout.u_central_gate``              16     the west strobe register                    clk_core
CG-T6   ``u_sample_fanout.u_column_gate``               64     the central strobe register                 clk_core
CG-T7   ``u_bias_engine.u_queue_gate``                  60     the collector's satellite toggle against    clk_half
                                                               the seen register, a valid queue head
CG-T7   ``u_bias_engine.u_r_gate``                      29     a valid queue head, a report in the read    clk_half
                                                               stage
CG-T7   ``u_bias_engine.u_m_gate``                      64     a report in the read stage                  clk_half
CG-T7   ``u_bias_engine.u_capture_gate``                64     a host read's capture                       clk_half
CG-T7   ``u_bias_engine.u_bias_sender.u_frame_gate``    138    a push, the end of a frame                  clk_half
CG-T8   ``u_dump_collector.g_link[k].u_word_gate``,     62     the link's valid bit (clk_core), a beat     clk_qtr
        k = 0 to 7                                      each   count other than 0, a completed word
======  ==============================================  =====  ==========================================  ========

CG-T3's gate sits inside the common ``status_snapshot``, which the
lane's patch gives a parameter ``GATED`` and a ``scan_en`` port. The
top's patch sets ``GATED`` and connects ``scan_en`` on its own
instance, so it builds only after the lane's patch. CG-T5, the report
link registers, stays ungated. The top gains 23 gates, and the
synthesized top holds 25 with the two divider gates.

Three groups differ from the plan's table. CG-T7 gates 355 flops with
five gates instead of 423 with six. The write-back address and word (72
flops) stay on clk_half, because they load on every edge and the word
follows the update stage's sum, which changes with every report that
passes, also with one whose estimate is not valid. An enable made of
stage valid bits would leave them with other contents than release
1.1.1's in idle cycles of ordinary runs, which no proof of equality can
pass (section 3). CG-T8 gates 496 flops instead of 512, because the
word counts also clear on the epoch's acceptance, which is not among
its enable terms. CG-T2 opens on the return of every table access, not
only of a read, which keeps its enable at two levels and opens it for
one more core edge per table write.

2. Method
---------

The reference of each unit is release 1.1.1's RTL of that unit, with
the ring return repair (``lp/03_ring_return_reset_rtl.patch``) applied,
section 7. The candidate is the new unit alone, built from release
1.1.1 with release 1.2's patches applied, and synthesized by the flow's
synthesis script with the kit's SS libraries of the three thresholds,
registers kept under their names and polarity, and a constraint file
that names the unit's clocks. The top as a whole is checked on the
netlist that the flow's synthesis writes from
``constraints/cicely_trk.func.sdc``. The lanes are boxes, and the SRAMs
are boxes compared at their pins. Release 1.1.1's units have no
``scan_en``, so their references get it as an input that nothing reads.

Every proof holds ``scan_en`` at 0, lets registers pair freely, takes a
library clock gate for the enable of its flops, takes the reference's
unknown values as free, and leaves out the check for glitches on clocks
and resets, since the units have two clocks. Where a gate's registers
match release 1.1.1's only in states reached from a reset (CG-T4 and
the read stage of CG-T7), the proof starts from one core reset edge
followed by one edge of each clock, and the whole top starts from 24
rounds of both reset pins. For a unit that holds gates of the plan's
exceptions, a copy of the netlist is proven in which those gates are
replaced by a buffer from their clock pin, so that the proof covers
everything else in the unit.

3. Results
----------

The proofs are given in the following table. The time is the wall time
of the proof on one thread.

==================  ==================================  ============================  ==========  ==============  ========
Unit                Gates judged                        Gates opened                  Start       Verdict         Time (s)
==================  ==================================  ============================  ==========  ==============  ========
top_ring_node       CG-T2, CG-T3                        none                          any state   equal           6.2
dump_collector      CG-T8                               none                          any state   equal           4.8
bias_engine         CG-T4, CG-T7                        CG-T1 (2)                     core reset  equal           8.2
bias_sender         CG-T4, CG-T7 (frame queue)          none                          core reset  equal           4.5
dump_buffer         none                                CG-T1 (2)                     any state   equal           4.6
sample_fanout       strobe pipeline                     CG-T6 (3)                     any state   equal           4.1
cicely_trk          CG-T2 to CG-T4, CG-T7, CG-T8,       CG-T1 (4), CG-T6 (3)          pin resets  equal           71.4
                    connections
bias_sender         CG-T4, CG-T7 (frame queue)          none                          any state   no proof        199
bias_engine         CG-T7 with the write-back stage     CG-T1 (2)                     core reset  no proof        179
                    also gated (not kept)
==================  ==================================  ============================  ==========  ==============  ========

A copy of the new RTL in which CG-T4's enable lacks its valid-bit term
failed the bias_sender proof with a difference. The sample_fanout and
dump_buffer netlists were also proven equal to their own new RTL with
every gate in place, so they implement the excepted gates as written.

4. Exceptions
-------------

CG-T6 holds its sample data between strobes, so the unit's outputs
differ from release 1.1.1's in idle cycles and no proof of equality
applies. Its RTL was checked against release 1.1.1's RTL with
SymbiYosys and ABC's PDR engine, from two core edges in reset on, with
the gate modelled as a latch and an AND as in the kit's cell. Both
releases run side by side on the same inputs, and every input, the core
reset included, is free after the start. The same check was made for
CG-T4, as a second proof. The properties are given in the following
table.

====================  =========================================================  ========  ========
Unit                  Property                                                   Verdict   Time (s)
====================  =========================================================  ========  ========
sample_fanout         strobes equal, and each column's samples equal whenever    proven    1
(CG-T6)               its strobe is set
bias_sender (CG-T4)   all outputs equal, with clk_half passing an arbitrary      proven    69
                      choice of core edges
====================  =========================================================  ========  ========

As a check of the checks, CG-T6 with its central stage on the west
stage's enable and CG-T4 without its valid-bit term both failed with a
counterexample. The lanes' port registers load their samples only on
the strobe, so the CG-T6 property covers what the lanes take.

CG-T1 can't be proven equal with the SRAMs as boxes, since the gate
changes the macro's clock pin by construction, and the whole top's
proof without opened gates names those four pins first among the points
that differ. The proofs above show that every other pin of the macros
is unchanged, and the gate passes every edge at which the chip enable
is set. What the gate removes is an edge without chip enable, which
writes no word and leaves the read data unknown in the macro's model,
and every reader takes the read data only in the cycle after an access
of that macro. A proof of the dump buffers with the macro's model built
as registers in both designs (32,768 memory flops) paired every memory
word but found no relation for the read data registers, after 1,498 s
from any power-up and after 2,444 s from a core reset.

5. Testbench and size
---------------------

Release 1.1.1's testbench ran on release 1.1.1 with the lane's and the
top's patches, in the sign-off's bench check (Verilator), and synthesis
of the top used the flow's script. The figures are given in the
following table. Coverage and mutants count the lane's RTL too, so they
follow both patches.

==================================  ================  ================
Figure                              Release 1.1.1     Release 1.2
==================================  ================  ================
bench runs passed                   12 of 12          12 of 12
line coverage                       1,523 of 1,531    1,543 of 1,553
branch coverage                     616 of 629        613 of 642
mutants, all and control            28/30, 18/20      25/30, 18/20
top cells after synthesis           8,840             9,127
top clock gates after synthesis     2                 25
top standard cell area (um2)        1,265.7           1,283.5
==================================  ================  ================

The seven directed cases of the clock gates (``tests/gating``) also
passed on this RTL in the simulator. In ``rtl/top`` one branch is newly
uncovered, the hold of the engine's table read data, which can't be
reached now that its gate opens only for that load. The other new
uncovered branches are holds in the lane's gated units.

The mutant draw follows the RTL, so it is not release 1.1.1's draw, and
with 25 of 30 caught the check fails its bar of 85%. Two survivors sit
in the top's new enables. One inverts the beat count term of a CG-T8
enable, which matters only when a link's valid bit drops within a word.
The project's link-fault run fails on it (packet tag 6 never streamed),
but that run is not one of the bench's. The other, a control mutant,
holds the queue's second-slot arrival condition at 1, so that the last
satellite word is queued again behind each report. The bias run does not
read the accumulator after such repeats, but the directed cases of the
clock gates fail on it (``all_lanes`` and ``bias_frames``). The second
control survivor loads the top's status snapshot on every edge of its
gate, where it should load only on the take, and CG-T3's gate leaves
only the core reset's edges for that, while the ring reads no status. Of
the other survivors, two lie in the top's logic outside the gates (a
queue bit of the bias engine and the table handshake's finish), one in
the lane's gated channel control, and one is the lane's known P-code
survivor. With the top's patch alone on release 1.1.1's lanes, an
earlier version of the patch without CG-T3 and the read-stage gate, 26
of 30 and 18 of 20 were caught.

6. Not checked
--------------

CG-T1 is proven only up to the macro's behaviour, as described above,
and CG-T6 only on the RTL and at the lanes' sampling points. The
enables' timing, the gated clock tree and scan shift through the new
gates are left to the layout and its sign-off.

7. Proofs with the ring return repair
-------------------------------------

Release 1.2 also holds the top's ring return register in reset for the
ring edge after the top's ring reset ends (one flop and one OR term in
``top_ring_node``), which changes what ``ring_out`` shows after a ring
reset of one ``clk_ring`` cycle, by design. The top's proofs therefore
take as reference release 1.1.1's tree with that one patch applied
(``build/lp/base_source``, made by ``make lp-top-base-source``), so that
they still judge every gate against release 1.1.1 and the repair is the
only other change they admit. The repair itself is judged at the ports
by the short ring reset case (``doc/verification.rst``, section 12).

``make lp-equivalence-top`` on the development tree, with the RTL and
scripts of commit ``f1ef671``, two threads a proof, proved every unit
equal, as given in the following table.

=========================  ==============  ========
Unit                       Verdict         Time (s)
=========================  ==============  ========
top_ring_node              equal           3
dump_collector             equal           1
bias_engine                equal           5
bias_sender                equal           2
dump_buffer                equal           1
sample_fanout              equal           1
cicely_trk                 equal           31
sample_fanout, own RTL     equal           1
dump_buffer, own RTL       equal           1
=========================  ==============  ========

Against release 1.1.1 without the repair (``make
lp-equivalence-top-top_ring_node LP_TOP_BASE_SOURCE=build/eco2/source``
with a folder of its own), the ring node's proof ended with a difference
(exit code 1) in 3 s, as it must.
