.. ======================================================================
.. design_review.rst
.. Design review findings and their fixes
.. ======================================================================

========================
Cicely-TRK design review
========================

The plan of Cicely-TRK was reviewed before design work began, against the
requirements alone, by reviewers who had no part in it. They worked concrete
cases through it and recomputed its budgets, and reported only faults that
they could show with a failing case. The first review looked at ordinary
operation (O), limits, errors and mode changes (L) and budgets (B). A second
review of the corrected plan found the cases S1 to S5. Every fix below is
part of the Cicely-TRK tracking array specification, which now sets ``TAPS``
to 6.

The findings are listed in the following table, each with the test or run
that is to cover it. The bench runs are selected with ``+test=``. A finding
is closed when that run passes, and the results stand in the run records.
Every run named in the table has passed, on the RTL and at gate level, and
the timing items passed in the sign-off runs of both levels and in the flat
timing of the top with its lanes, in the clean sign-off run of layouts L6
and T14 (``runs/clean_signoff.rst``).

+--------+----------------------------------+-------------+--------------------------------+------------------------+
| ID     | Failing case                     | Severity    | Fix                            | Test or run            |
+========+==================================+=============+================================+========================+
| O1     | Every lane is the same macro and | high        | A static lane_index input,     | +test=workload,        |
|        | had no index, so all eight       |             | tied by the top. Lane k sends  | comparing every dump   |
|        | started one report schedule on   |             | in time slot k (SLOT_QTR = 108 | word of every lane and |
|        | the same epoch cycle. About four |             | clk_qtr cycles), 16 bits per   | band-channel with the  |
|        | words per clk_qtr cycle met a    |             | clk_qtr cycle, and the top     | model (passed).        |
|        | single-port buffer that takes    |             | writes one word every four     |                        |
|        | one, and 192 of 256 words were   |             | clk_qtr cycles.                |                        |
|        | lost.                            |             |                                |                        |
+--------+----------------------------------+-------------+--------------------------------+------------------------+
| O2,    | A divider of a counter flop      | high        | The divider is a 2-bit counter | +test=dividers for the |
| B1, B2 | (clock-to-Q 97 to 125 ps at SS)  |             | that enables two clock gates   | in-phase start         |
|        | and a multiplexing gate (about   |             | (41 to 60 ps). scan_mode on    | (passed). Clock-tree   |
|        | 50 ps) took about 147 ps against |             | the gates' test enable         | reports, the insertion |
|        | its 80 ps, so divided insertion  |             | replaces the bypass            | and skew table of      |
|        | reached 737 ps against 714 ps.   |             | multiplexer, and the counter   | every divided clock,   |
|        | Core and divided sinks in one    |             | flops are ordinary sinks.      | and sign-off timing at |
|        | lane then differed by 110 ps     |             | Budgets are 330 + 250 ps for   | both corners in both   |
|        | against 80 ps, and balancing     |             | clk_core and 330 + 60 + 60 +   | modes (passed).        |
|        | them needed 670 ps of core       |             | 130 ps for the divided clocks, |                        |
|        | insertion against 595 ps.        |             | with a core-to-divided offset  |                        |
|        |                                  |             | in a lane of at most 40 ps,    |                        |
|        |                                  |             | timed.                         |                        |
+--------+----------------------------------+-------------+--------------------------------+------------------------+
| O3     | At TAPS = 6 the lanes wrote 192  | medium      | TAPS in a package read by both | +test=workload for     |
|        | words, yet 256 were streamed     |             | levels, 32 x TAPS words per    | packet length and      |
|        | with dump_tlast on word 255. The |             | packet (192 at the chosen TAPS | content,               |
|        | first buffer streamed after      |             | = 6) with dump_tlast on the    | +test=backpressure for |
|        | reset had never been written.    |             | last, a full flag per buffer,  | the first packet after |
|        |                                  |             | and dump_tvalid low until a    | reset (both passed).   |
|        |                                  |             | buffer has been filled since   |                        |
|        |                                  |             | reset.                         |                        |
+--------+----------------------------------+-------------+--------------------------------+------------------------+
| O4     | No lane unit ran on clk_qtr, so  | low         | The lane's dump read-out runs  | The lane's clock-tree  |
|        | the lane had no clk_qtr tree and |             | on clk_qtr.                    | report and the         |
|        | the divided-clock table had      |             |                                | insertion table        |
|        | empty lane rows.                 |             |                                | (passed).              |
+--------+----------------------------------+-------------+--------------------------------+------------------------+
| L1     | Gates of idle channels stayed    | high        | A bank's gate is open during   | +test=handover (stop   |
|        | closed through core reset, so    |             | core reset, in the bank's read | and restart in a later |
|        | their flops kept unknown values. |             | cycle of every sample that its | epoch), and the        |
|        | A channel disabled in mid-epoch  |             | channel runs and of every      | four-state simulation  |
|        | and restarted later dumped stale |             | epoch sample, and for a        | for unknown control    |
|        | samples with the new ones.       |             | registered write. At every     | outputs after reset    |
|        |                                  |             | boundary each bank restarts    | (both passed).         |
|        |                                  |             | from sample 0's contribution,  |                        |
|        |                                  |             | which is 0 for a stopped       |                        |
|        |                                  |             | channel.                       |                        |
+--------+----------------------------------+-------------+--------------------------------+------------------------+
| L2     | With dump_tready low across an   | high        | A full flag per buffer, and    | +test=backpressure     |
|        | epoch, the collector overwrote   |             | only an empty buffer is        | (ready low across two  |
|        | the buffer being streamed, and   |             | filled. An epoch that finds    | epochs, early strobe), |
|        | one packet mixed two epochs. A   |             | none is dropped and counted,   | +test=core_reset       |
|        | reset in mid-packet and epochs   |             | and a strobe during a fill is  | (reset in mid-packet), |
|        | closer than the fill did the     |             | ignored and counted. Words     | both passed.           |
|        | same.                            |             | carry the epoch tag and index, |                        |
|        |                                  |             | and a reset in mid-packet      |                        |
|        |                                  |             | abandons the packet and        |                        |
|        |                                  |             | restarts the tag.              |                        |
+--------+----------------------------------+-------------+--------------------------------+------------------------+
| L3     | After a short core reset that    | medium-high | A core reset clears the run    | +test=core_reset       |
|        | kept the configuration, channels |             | state and keeps the            | (reset alone in        |
|        | ran again from zero Doppler and  |             | configuration. Channels        | mid-traffic, access in |
|        | the reset P-code state, and L2   |             | restart only on a start        | the first cycle after  |
|        | copied the reset L1 state.       |             | command, an L2 start is        | it), +test=ring_reset, |
|        |                                  |             | accepted only while L1 is      | +test=handover (L2     |
|        |                                  |             | locked, and L2 stops with L1.  | start before L1 lock   |
|        |                                  |             |                                | refused), all passed.  |
+--------+----------------------------------+-------------+--------------------------------+------------------------+
| L4     | scan_en and scan_mode registered | medium-high | The lane's scan ports pass     | The scan shift         |
|        | in the lane became chain flops,  |             | through unregistered and are   | simulation through     |
|        | so a shifted 0 changed the mode  |             | timed in shift (5.0 ns at the  | every chain, and       |
|        | in mid-shift. The ring chain got |             | lane, 4.0 ns at the top's      | sign-off timing in     |
|        | core-clocked registers at its    |             | pins). Ring chains are timed   | shift at both levels   |
|        | ends.                            |             | on clk_ring.                   | (passed).              |
+--------+----------------------------------+-------------+--------------------------------+------------------------+
| L5     | Two antipodal satellites on one  | medium-low  | Sum and count saturate, and a  | +test=bias, with an    |
|        | slot give 2,000 updates per      |             | count of 0xFFFFFF marks the    | entry preloaded near   |
|        | second, so a 24-bit count        |             | entry full.                    | full by a host write   |
|        | wrapped after 2.3 h.             |             |                                | (passed).              |
+--------+----------------------------------+-------------+--------------------------------+------------------------+
| B3     | With the input delay referred to | low         | The limit states a minimum     | Sign-off timing at     |
|        | the pin, hold on the west input  |             | input delay of 0 ps, and the   | both corners in both   |
|        | registers failed by up to 110 ps |             | flow repairs hold on the input | modes, hold on the     |
|        | at SS. Port budgets count from   |             | paths at SS and FF.            | sample inputs          |
|        | the mean clock arrival, so the   |             |                                | (passed).              |
|        | case as stated does not arise,   |             |                                |                        |
|        | but the minimum input delay of 0 |             |                                |                        |
|        | ps still needs hold repair.      |             |                                |                        |
+--------+----------------------------------+-------------+--------------------------------+------------------------+
| B4     | Every column already had four    | low         | No delay registers. Every      | An assertion in the    |
|        | registers, so extra delay        |             | column has the same depth.     | top RTL that the       |
|        | registers for the near lanes     |             |                                | column registers carry |
|        | would have made them a cycle     |             |                                | each sample three      |
|        | late.                            |             |                                | cycles after the pin,  |
|        |                                  |             |                                | so every lane          |
|        |                                  |             |                                | registers it on the    |
|        |                                  |             |                                | fourth. It is checked  |
|        |                                  |             |                                | in every bench run     |
|        |                                  |             |                                | (passed).              |
+--------+----------------------------------+-------------+--------------------------------+------------------------+
| S1     | A start command loaded the code  | high        | The command only arms the      | +test=handover         |
|        | state whenever it reached the    |             | channel. Generator state, chip | (passed).              |
|        | lane, so the code phase depended |             | count and NCO phases load at   |                        |
|        | on host timing and on ring       |             | the next epoch boundary, and   |                        |
|        | position. Lane 3 is seven nodes  |             | sample 0 is the first          |                        |
|        | after lane 7, 70 ns later,       |             | correlated sample.             |                        |
|        | against a tap span of 53 ns.     |             |                                |                        |
+--------+----------------------------------+-------------+--------------------------------+------------------------+
| S2     | Hold in shift was never checked  | high        | In shift the scan_en case      | Sign-off timing at     |
|        | on flops behind the channel      |             | value is applied only at the   | both corners in both   |
|        | clock gates, because a case      |             | scan flops' SE pins, never at  | modes (passed).        |
|        | value of 1 on scan_en stops the  |             | a clock gate's test enable.    |                        |
|        | clock at those gates in timing   |             |                                |                        |
|        | analysis. The block has 12,288   |             |                                |                        |
|        | accumulator flops behind them at |             |                                |                        |
|        | TAPS = 8 and 9,216 at TAPS = 6.  |             |                                |                        |
+--------+----------------------------------+-------------+--------------------------------+------------------------+
| S3     | Satellites tracked on L1 alone   | medium      | An estimate-valid bit, set     | +test=bias, in which   |
|        | were counted in the              |             | only when both bands ran the   | an L1-only satellite   |
|        | differential-bias estimates. A   |             | whole epoch and were locked    | must leave its entry   |
|        | satellite that gave 0 for 1,000  |             | before and after its update.   | unchanged (passed).    |
|        | epochs while tracked on L1       |             | Biases are always returned,    |                        |
|        | alone, then 40 for 1,000 epochs  |             | and sum and count change only  |                        |
|        | on both bands, came out with a   |             | on a valid estimate.           |                        |
|        | mean of 20 instead of 40.        |             |                                |                        |
+--------+----------------------------------+-------------+--------------------------------+------------------------+
| S4     | The bias accumulator SRAM was    | medium      | After each core reset the      | +test=bias, in which   |
|        | never cleared before its first   |             | engine writes zero to all 256  | every entry must read  |
|        | read-modify-write, so the first  |             | words before it serves reports | zero after a core      |
|        | sums started from whatever it    |             | or host accesses.              | reset (passed).        |
|        | held.                            |             |                                |                        |
+--------+----------------------------------+-------------+--------------------------------+------------------------+
| S5     | A host write to the accumulator  | low         | The engine's read and          | +test=bias, with host  |
|        | that fell between the engine's   |             | write-back are one atomic      | writes repeated over   |
|        | read and its write-back was      |             | operation, and no host access  | the read-modify-writes |
|        | lost.                            |             | to that SRAM is granted while  | (passed).              |
|        |                                  |             | any read-modify-write is       |                        |
|        |                                  |             | between the two.               |                        |
+--------+----------------------------------+-------------+--------------------------------+------------------------+

Two points of the plan were found sound. The 24-bit accumulators hold a 1 ms
epoch because the mixer output stays within +-48, below the +-63 that would
still fit. The SRAM column was planned with gaps of 4 um, because the stock
halo of 10 um would have needed 198 um of the planned 192 um die height. The
die is now 220.590 um high, so either spacing fits, and the gaps of 4 um are
kept.

Review of the release 1.1 fill timeout
--------------------------------------

The fill timeout changes the top's architecture at the dump collector, so
its specification (the Cicely-TRK tracking array specification, section
9.4, and the interface specification, sections 5, 9 and 10) was reviewed
before its RTL was written, by a reviewer who had only the requirements
and the two specifications. The reviewer worked a lane that never reports,
sample strobes that pause and resume, late words, a timeout behind a
stalled stream, the timeout register written in mid-fill, and each reset
alone in each state of the fill, and recomputed the derived figures. The
findings are listed in the following table (E for ECO), each with its fix,
which is now part of the two specifications, and the bench run that covers
it.

+--------+----------------------------------+-------------+--------------------------------+------------------------+
| ID     | Failing case                     | Severity    | Fix                            | Test or run            |
+========+==================================+=============+================================+========================+
| E1     | The collector's copy of          | high        | The copy and its synchronizer  | +test=timeout_resets,  |
|        | FILL_TIMEOUT was a clk_qtr flop  |             | are reset by the ring reset    | core resets under a    |
|        | of the core reset. After a core  |             | alone, so a core reset keeps   | limit of 547 that must |
|        | reset it lost the host's value,  |             | the host's value, and a write  | still cut the next     |
|        | although the register still read |             | during a core reset is taken.  | fill.                  |
|        | it, and a write during a core    |             |                                |                        |
|        | reset was lost.                  |             |                                |                        |
+--------+----------------------------------+-------------+--------------------------------+------------------------+
| E2     | A fill that timed out with only  | high        | A timeout with every dump word | +test=link_fault (link |
|        | satellite words missing would    |             | present writes nothing and     | bench), with lane 1    |
|        | set the full flag again after    |             | leaves the full flag as the    | cut in satellite word  |
|        | the packet had left, so the      |             | last dump word set it. It      | B and lane 7 in        |
|        | drained buffer would be sent a   |             | still counts in TIMEOUT_COUNT  | satellite word A.      |
|        | second time with the same tag.   |             |                                |                        |
+--------+----------------------------------+-------------+--------------------------------+------------------------+
| E3     | The completion did not say when  | medium      | The word counts stop at the    | +test=timeout_limit    |
|        | the count of a lane's words is   |             | closing edge, a word counted   | (limit cutting lanes 5 |
|        | taken. Read when the completion  |             | there is written, and the      | to 7, late words) and  |
|        | reached the lane, a late word    |             | completion reads the counts    | +test=link_fault       |
|        | would be neither written nor     |             | one cycle after the close.     | (words cut short).     |
|        | marked, and the packet would     |             |                                |                        |
|        | carry a stale word.              |             |                                |                        |
+--------+----------------------------------+-------------+--------------------------------+------------------------+
| E4     | The host's rules for TEMP_BIN    | medium      | STATUS bit 7 shows the report  | +test=sample_pause,    |
|        | writes and for command timing    |             | window. TEMP_BIN is written    | which reads STATUS     |
|        | counted from the epoch strobe,   |             | only while STATUS bits 6 and 7 | through the pauses.    |
|        | but after a pause the reports    |             | are 0, and the command rule    |                        |
|        | follow the delivery, so one      |             | names the delivery as the      |                        |
|        | epoch's biases could come from   |             | boundary when the sample       |                        |
|        | two temperature bins.            |             | strobes pause.                 |                        |
+--------+----------------------------------+-------------+--------------------------------+------------------------+
| E5     | A delivery on the edge at which  | medium      | The age at an edge is the      | Not covered by a run:  |
|        | the age reaches the limit had    |             | value before it, and a         | no run places a        |
|        | two outcomes, and the age at an  |             | delivery or a new limit on the | delivery on the        |
|        | edge was not defined, so every   |             | timeout edge does not save the | timeout edge. Listed   |
|        | expected timeout edge was        |             | fill.                          | in the verification    |
|        | uncertain by one cycle.          |             |                                | gaps.                  |
+--------+----------------------------------+-------------+--------------------------------+------------------------+
| E6     | A read of the new status         | medium      | These reads answer status 02   | +test=timeout_resets,  |
|        | registers right after a ring     |             | until the node's first status  | reads of the new       |
|        | reset had three outcomes, since  |             | copy after a core or ring      | registers as each      |
|        | the node's status copy is        |             | reset.                         | reset ends.            |
|        | cleared by the ring reset.       |             |                                |                        |
+--------+----------------------------------+-------------+--------------------------------+------------------------+
| E7     | Derived thresholds disagreed     | medium      | Recomputed: a limit of 867 or  | +test=timeout_limit,   |
|        | with the rules: the link's two   |             | more never cuts a normal fill; | +test=link_fault with  |
|        | clk_core registers were counted  |             | a strobe at the minimum        | every lane withheld    |
|        | as clk_qtr edges, and the loss   |             | interval is lost when the      | (the next strobe is    |
|        | of the next epoch was stated for |             | limit + 9 + 24 m exceeds 988   | ignored).              |
|        | the wrong range of limits and    |             | for m missing lanes, or after  |                        |
|        | pauses.                          |             | a pause of about 60 cycles.    |                        |
+--------+----------------------------------+-------------+--------------------------------+------------------------+
| E8     | The window bound added core      | low         | Stated in clk_qtr cycles       | Document only.         |
|        | cycles to clk_qtr cycles.        |             | (Q + 931).                     |                        |
+--------+----------------------------------+-------------+--------------------------------+------------------------+
| E9     | The marker's index code 0xFF is  | low         | The marker format requires     | Document only.         |
|        | a real word index at TAPS = 8.   |             | TAPS of at most 7, as the      |                        |
|        |                                  |             | specification now states.      |                        |
+--------+----------------------------------+-------------+--------------------------------+------------------------+
| E10    | Wording of release 1.0 remained  | low         | Reworded to "while the         | Document only.         |
|        | (EPOCH_IGNORED "during a fill",  |             | collector is busy" and "or a   |                        |
|        | word n "carries index n").       |             | missing-word marker for it".   |                        |
+--------+----------------------------------+-------------+--------------------------------+------------------------+

Every run named in the table passed on the release 1.1 RTL in the clean
sign-off run of commit ``9b5e926``, the main bench's runs in the sign-off
command's bench and gate-level checks and ``link_fault`` in the project's
checks (``runs/release_1_1.rst``), and each failed on release 1.0's RTL
(verification document, section 8.4).

The reviewer also worked cases that held: a lane that never reports
(closed at D + 896, completed by D + 928), a pause before and past the
timeout, late words against the next fill, a timeout behind a stalled
stream, mid-fill writes of the limit, each reset alone in each state, and
bias frames for late satellite reports, which reach the lane before its
next boundary in every case worked.

Review of the release 1.2 power plan
------------------------------------

The plan of release 1.2 (the Cicely-TRK tracking array specification,
section 18) was reviewed before any of its RTL was written, by one
reviewer who had only the requirements, the specification and the plan.
The reviewer worked a satellite stopped while the other runs, bias frames
and report slots followed by idle links, each reset alone with a group
gated, the start loads of START_L1 and START_L2, the first report after
a core reset, ring writes in flight, scan, and the enables' timing, and
recomputed the plan's budgets and figures. Each finding was then checked
against the RTL of release 1.1, since the reviewer could not see it. The
findings are listed in the following table (G for gating), each with its
fix, which is now part of the plan, and the run that is to cover it. No
finding is closed yet, because the covering runs are runs of release
1.2.

+----------+------------------------------------+---------------+----------------------------------+--------------------------+
| ID       | Failing case                       | Severity      | Fix                              | Test or run              |
+==========+====================================+===============+==================================+==========================+
| G1       | Satellite B is stopped at boundary | high          | CG-L11 has a read-stage gate,    | New test of release 1.2: |
|          | n while A runs. CG-L11 was to open |               | open in a read cycle of a        | a STOP of one satellite  |
|          | only in the read cycles of a       |               | running channel or of an epoch   | while the other runs,    |
|          | running channel, so in B's reads   |               | sample, and a sum-stage gate,    | with the stopped         |
|          | of the epoch sample the tap units  |               | open in the following sum cycle  | band-channels' words     |
|          | kept A's sums and B's banks were   |               | (8 gates, 290 uW). CG-L2 is      | zero in the next two     |
|          | not cleared. The packet of         |               | unchanged.                       | packets. Equivalence of  |
|          | boundary n + 1 carried nonzero     |               |                                  | CG-L2.                   |
|          | words for B. Held for CG-L11,      |               |                                  |                          |
|          | whose base and operand registers   |               |                                  |                          |
|          | form a stopped channel's zero in   |               |                                  |                          |
|          | the RTL. Did not hold for CG-L2,   |               |                                  |                          |
|          | whose registered write group is    |               |                                  |                          |
|          | set for every read of an epoch     |               |                                  |                          |
|          | sample. The result register loads  |               |                                  |                          |
|          | one cycle after the read, so a     |               |                                  |                          |
|          | gate on read cycles alone would    |               |                                  |                          |
|          | also have lost the last sum before |               |                                  |                          |
|          | a stopped channel.                 |               |                                  |                          |
+----------+------------------------------------+---------------+----------------------------------+--------------------------+
| G2       | The valid bits of the top's bias   | high          | An enable covers every edge at   | New test: a single bias  |
|          | link registers (CG-T4) and report  |               | which a register returns to its  | frame followed by idle,  |
|          | link registers (CG-T5) stayed at 1 |               | idle value. CG-T4 also opens     | two frames with a gap,   |
|          | behind gates that closed with the  |               | while a valid bit is set, CG-T8  | and two consecutive      |
|          | transfer, so a lane framed copies  |               | while a beat count is not 0 or a | epochs with all lanes,   |
|          | of the last byte and the collector |               | word is complete, and CG-L10     | checking packet words    |
|          | counted a stale beat. Held. Both   |               | while the byte index is not 0.   | and the bias             |
|          | groups load on every core cycle in |               | CG-T5 stays ungated (G5), and    | accumulator.             |
|          | the RTL and clear their valid bits |               | the top's saving drops by 198    |                          |
|          | on the edge after the last byte or |               | uW.                              |                          |
|          | beat. The collector's beat counts  |               |                                  |                          |
|          | and word-complete flags (CG-T8)    |               |                                  |                          |
|          | and the lane's byte index (CG-L10) |               |                                  |                          |
|          | return to idle in the same way.    |               |                                  |                          |
+----------+------------------------------------+---------------+----------------------------------+--------------------------+
| G3       | TBL_RDATA's core copy is a         | high          | CG-T2 opens on the take, the     | New test: a table read   |
|          | clk_core register cleared by the   |               | read's return and the ring reset | of a nonzero entry, a    |
|          | ring reset alone. It loads when    |               | as seen on clk_core. CG-L5 and   | ring reset alone, then   |
|          | the engine's done meets a read     |               | CG-T3 add the ring reset. The    | TBL_RDATA as the first   |
|          | request, which can be several half |               | savings are unchanged.           | access, and a host read  |
|          | cycles after the take. With CG-T2  |               |                                  | while the engine delays  |
|          | open only on the take and core     |               |                                  | the grant.               |
|          | reset, a ring reset alone left the |               |                                  |                          |
|          | old read data. Held. The status    |               |                                  |                          |
|          | snapshots of the lane and the top  |               |                                  |                          |
|          | (CG-L5, CG-T3) are also cleared by |               |                                  |                          |
|          | the ring reset alone.              |               |                                  |                          |
+----------+------------------------------------+---------------+----------------------------------+--------------------------+
| G4       | The start loads of START_L1 and    | high (did not | No change to the enable. The     | Equivalence of the loop  |
|          | START_L2 at the boundary would be  | hold)         | plan states that the start       | engine. New test:        |
|          | lost with CG-L8 open only while    |               | values are applied in the        | START_L1 on a satellite  |
|          | the engine works on the satellite. |               | engine's pass.                   | that tracked before with |
|          | Did not hold. The RTL applies the  |               |                                  | another Doppler, with    |
|          | start values (Doppler state, loop  |               |                                  | L1_WORD checked after    |
|          | output, code adjustment, residual  |               |                                  | sample 32.               |
|          | and lock counts) in the engine's   |               |                                  |                          |
|          | pass after the boundary, from the  |               |                                  |                          |
|          | started flags that the boundary    |               |                                  |                          |
|          | sets, and these registers load     |               |                                  |                          |
|          | nowhere else.                      |               |                                  |                          |
+----------+------------------------------------+---------------+----------------------------------+--------------------------+
| G5       | First receiving stages. The bias   | medium        | CG-T7's queue opens on the       | New test: the first      |
|          | engine's queue (CG-T7) opened only |               | satellite toggle, a qtr-to-half  | report after a core      |
|          | while a stage held a report, so a  |               | crossing. CG-T5 stays ungated.   | reset gets its bias      |
|          | satellite word that found the      |               | CG-L10 takes its enable from the | frame, and epoch strobes |
|          | queue empty, such as the first     |               | port register. The plan's enable | at all four core phases, |
|          | after a reset, was never taken.    |               | table names every crossing term. | so that lanes start at D |
|          | Held, since the queue loads on the |               |                                  | and D + 1, with no fill  |
|          | collector's clk_qtr toggle. The    |               |                                  | timeout.                 |
|          | top's report link registers        |               |                                  |                          |
|          | (CG-T5) have no earlier register   |               |                                  |                          |
|          | on the top's side. Held. For the   |               |                                  |                          |
|          | lane's bias receiver (CG-L10) the  |               |                                  |                          |
|          | case did not hold, because its     |               |                                  |                          |
|          | data come from the lane's clk_core |               |                                  |                          |
|          | bias port register, which can also |               |                                  |                          |
|          | open its gate as a core-to-half    |               |                                  |                          |
|          | crossing.                          |               |                                  |                          |
+----------+------------------------------------+---------------+----------------------------------+--------------------------+
| G6       | Every clk_core group has more than | medium        | The tree above the gates, which  | The clock table of the   |
|          | 24 sinks per gate, so 4,700 of     |               | serves 37 gates and 145 sinks,   | release 1.2 layouts at   |
|          | 4,845 clk_core sinks gained the    |               | is built one buffer level        | both corners, and the    |
|          | gate's stage and the budget of     |               | shallower. The lane's 250 ps are | core-to-divided offset   |
|          | section 11.3 became 640 ps against |               | split as 130 ps above the gates, | in sign-off timing.      |
|          | 595 ps. Held for the budget. The   |               | 60 ps for the gate and 60 ps     |                          |
|          | measured 450.8 ps plus a stage     |               | below it, and the divided        |                          |
|          | would still fit.                   |               | clocks' 130 ps as 30, 60 and 40  |                          |
|          |                                    |               | ps. Ungated sinks, in the lane   |                          |
|          |                                    |               | and in the top, get a buffer at  |                          |
|          |                                    |               | the gates' level.                |                          |
+----------+------------------------------------+---------------+----------------------------------+--------------------------+
| G7       | At 58% the lane core leaves 12.6   | low           | The table gives the floorplan    | Floorplan utilization    |
|          | um2 above 4,385.8 um2, the plan's  |               | budget (about +23 um2, 58.1%,    | check of the release 1.2 |
|          | +14 um2 gives 58.02%, and no area  |               | against 58.5%) and the routed    | lane, and its sign-off.  |
|          | was counted for hold buffers. The  |               | area with a hold buffer on each  |                          |
|          | case as stated does not arise. The |               | of the 1,152                     |                          |
|          | floorplan check accepts 57.5 to    |               | accumulator-to-shadow paths at   |                          |
|          | 58.5% for the scan netlist before  |               | most (about +90 um2, 60.4%),     |                          |
|          | tree and hold buffers, and release |               | within the kept outline. CG-L1   |                          |
|          | 1.1's routed lane already stands   |               | and CG-L2 of a bank hang from    |                          |
|          | at 59.2%. The plan's table gave    |               | one buffer.                      |                          |
|          | the wrong limit and left the       |               |                                  |                          |
|          | routed area out.                   |               |                                  |                          |
+----------+------------------------------------+---------------+----------------------------------+--------------------------+
| G8       | No bench change was allowed, yet   | medium        | The existing runs and the        | The cases of G1 to G5.   |
|          | CG-L11, CG-T4 and CG-T6 are judged |               | workload run stay as they are. A |                          |
|          | by the bench alone, and the        |               | new test of release 1.2 adds     |                          |
|          | workload run holds no stop         |               | directed cases written from the  |                          |
|          | followed by two boundaries and no  |               | specification, listed in the     |                          |
|          | link left idle after a single      |               | plan.                            |                          |
|          | transfer. Held.                    |               |                                  |                          |
+----------+------------------------------------+---------------+----------------------------------+--------------------------+
| G9       | The top's IR drop was expected to  | low           | The expected top drop is about   | IR analysis of the       |
|          | fall with the SRAM clocks gated,   |               | 1.8%, set by the stated SRAM     | release 1.2 top.         |
|          | but the analysis counts the stated |               | power.                           |                          |
|          | 3 mW per SRAM, which the plan      |               |                                  |                          |
|          | keeps. Held.                       |               |                                  |                          |
+----------+------------------------------------+---------------+----------------------------------+--------------------------+
| G10      | 2.69 pJ a cycle gives 4.29 mW at   | low           | The Liberty power is split into  | Power breakdown of       |
|          | the SRAMs' clock pins, while the   |               | 4.29 mW at the clock pins and    | release 1.2.             |
|          | plan called all 4.81 mW of their   |               | 0.52 mW of leakage. CG-T1's      |                          |
|          | Liberty power clock power. Held.   |               | saving of 4,100 uW and the 0.71  |                          |
|          | The other 0.52 mW is the macros'   |               | mW that remains stand.           |                          |
|          | leakage (Power breakdown of        |               |                                  |                          |
|          | release 1.1, section 2).           |               |                                  |                          |
+----------+------------------------------------+---------------+----------------------------------+--------------------------+
| G11      | CG-L6's enable sources were given  | low           | These sources are added, and the | Equivalence of the NCO   |
|          | as sample step, run state and      |               | path is counted at 6 levels.     | units. New test,         |
|          | sample index, but the start load   |               |                                  | START_L1 case.           |
|          | acts at the boundary while the run |               |                                  |                          |
|          | state is still 0. Held. In the RTL |               |                                  |                          |
|          | it needs the strobe and epoch port |               |                                  |                          |
|          | registers and the armed start and  |               |                                  |                          |
|          | stop registers.                    |               |                                  |                          |
+----------+------------------------------------+---------------+----------------------------------+--------------------------+
| G12      | The plan said that every enable    | low           | The paragraph and the enable     | Timing reports of the    |
|          | comes from the gate's own clock    |               | table give each gate's check     | gating checks in func    |
|          | and is checked at 941 ps. Held.    |               | period and name the crossing     | mode.                    |
|          | The clk_half and clk_qtr gates get |               | terms and the pin.               |                          |
|          | 1,882 and 3,765 ps, the terms of   |               |                                  |                          |
|          | CG-T2, CG-T4, CG-T7, CG-T8, CG-L10 |               |                                  |                          |
|          | and every divided gate's core      |               |                                  |                          |
|          | reset are crossings, and CG-T6's   |               |                                  |                          |
|          | west stage is enabled by the       |               |                                  |                          |
|          | sample_strobe pin.                 |               |                                  |                          |
+----------+------------------------------------+---------------+----------------------------------+--------------------------+
| G13      | Gate IDs L6 and T1 to T8 clashed   | low           | The gates are CG-L1 to CG-L11    | Document only.           |
|          | with layout names, two sentences   |               | and CG-T1 to CG-T8, release 1.1  |                          |
|          | named different layouts as release |               | is named as L6, T14 as the ECO's |                          |
|          | 1.1, "fewer than 0.05%" read as    |               | start and E10, the share is      |                          |
|          | covering the snapshot's 1.6%, and  |               | stated for new values, and run   |                          |
|          | the targets used the sign-off's    |               | P1 is the one baseline.          |                          |
|          | 7.62 and 80.87 mW beside run P1's  |               |                                  |                          |
|          | 7.61 and 80.66 mW. Held.           |               |                                  |                          |
+----------+------------------------------------+---------------+----------------------------------+--------------------------+

The reviewer also worked cases that held. A ring write in flight ends
before the next ring write can land, even with the START_L1 capture
delayed by a cycle. A core reset opens every gate at the edge at which
its flops reset, provided that each gate takes the same registered copy
of the reset as its flops, which the plan now states. The first sample
after a start or a boundary is correlated and loaded as before. Scan
shift clocks every flop through the gates' test enables, and the
divided-clock enables keep several hundred ps in time. Hold beside the
ungated flops is repaired by the flow, the gate stage fits the divided
clocks' 714 ps, and CG-T1 passes exactly the edges at which the macros
sample their chip enable. The power figures were recomputed after the
fixes: the lane's gates save 4,745 uW, the top's 1,342 uW besides
CG-T1's 4,100 uW, and the estimates are 2.72 mW a lane against the 3.2
mW target, 36.2 mW for the block against 42 mW, and about 3.8 mW for a
lane that tracks on all four band-channels.

Findings after release 1.1
--------------------------

The work on further mutant draws, on the open cases of the fill timeout and
on the power breakdown of release 1.1 found the points in the following
table (V for verification). V1 and V2 changed what the specifications say.
V3 is a fault of release 1.1's RTL, which release 1.1.1 corrects, and V4
was found when the collector's timeout logic was read against the
specification again for that correction.

+--------+----------------------------------+-------------+--------------------------------+------------------------+
| ID     | Failing case                     | Severity    | Fix                            | Test or run            |
+========+==================================+=============+================================+========================+
| V1     | With one lane missing at the     | low         | The interface specification,   | ``make collector-unit``|
|        | reset limit, the interface       |             | section 10.2, now gives 929    | (lane 3 withheld: busy |
|        | specification gave the next      |             | cycles, the end of the         | until D + 929).        |
|        | epoch 928 cycles after the       |             | completion.                    |                        |
|        | delivery, but the completion     |             |                                |                        |
|        | ends at D + 896 + 9 + 24 =       |             |                                |                        |
|        | D + 929.                         |             |                                |                        |
+--------+----------------------------------+-------------+--------------------------------+------------------------+
| V2     | The specification, section 3.1,  | low         | Section 3.1 now says that the  | Document only. The     |
|        | said that the sample registers   |             | top's pipeline registers take  | power breakdown counts |
|        | load only on a strobe. The top's |             | the pins at every core edge    | their power (runs P1   |
|        | west, central and column         |             | and the lane's port registers  | and P2).               |
|        | registers take the pins at every |             | load only on a strobe.         |                        |
|        | core edge. Only the lane's port  |             |                                |                        |
|        | registers load on the strobe.    |             |                                |                        |
+--------+----------------------------------+-------------+--------------------------------+------------------------+
| V3     | A delivery at Q + 896, where Q   | low         | Release 1.1.1 (RTL patch       | ``timeout_edge``, now  |
|        | captures the epoch strobe, meets |             | ``eco/03_fill_age_rtl.patch``).| a run of the sign-off  |
|        | an age of 895 in the collector,  |             | The specification is kept (A   | bench, fails on        |
|        | which starts the age one edge    |             | is the capture edge, sections  | release 1.1 and passes |
|        | after the capture, so the fill   |             | 3.1, 9.4 and 12.1). The        | on 1.1.1; ``make       |
|        | is saved where the specification |             | collector takes the acceptance | collector-unit``       |
|        | times it out. A fill with no     |             | at A + 1 and loads the age     | (deliveries at A + 895,|
|        | sample closes FILL_TIMEOUT + 1   |             | there with 2, the value that   | A + 896 and A + 897,   |
|        | cycles after the capture.        |             | A's 1 has reached.             | A taken as Q).         |
+--------+----------------------------------+-------------+--------------------------------+------------------------+
| V4     | A tagged sample that leaves the  | low         | Release 1.1.1, same patch. At  | ``make collector-unit``|
|        | west register in the first three |             | the acceptance the collector   | (delivery seen at      |
|        | core cycles after Q is a         |             | also takes a delivery flag     | A + 1) fails with      |
|        | delivery at Q + 1, but release   |             | that is already set, as a      | release 1.1's          |
|        | 1.1's collector looked at the    |             | delivery that restarts the age | collector              |
|        | delivery flag only while the     |             | at 1, and the epoch then does  | (``COLLECTOR_PATCH=    |
|        | epoch waited, from Q + 1 on, and |             | not wait.                      | tests/cases/collector_ |
|        | took it at Q + 2. Such a fill    |             |                                | release_1_1.patch``)   |
|        | timed out, and its report window |             |                                | and passes on 1.1.1.   |
|        | ended, one cycle late.           |             |                                |                        |
+--------+----------------------------------+-------------+--------------------------------+------------------------+

Findings in building release 1.2
--------------------------------

Building the gates, proving them and laying out release 1.2 found the
points in the following table (P for power recovery). None changes the
function at the ports. P1 to P5 change what the plan of section 18 says,
P6 to P8 the flow, and P9 to P11 the lane's gates and the checks.

+--------+----------------------------------+-------------+--------------------------------+------------------------------+
| ID     | Finding                          | Severity    | Fix                            | Test or run                  |
+========+==================================+=============+================================+==============================+
| P1     | CG-T1 can't be proven equal with | low         | The plan lists CG-T1 among the | ``runs/lp_equivalence_top``, |
|        | the SRAMs as boxes, since the    |             | exceptions. Every other pin of | section 4. A proof with the  |
|        | gate changes the macro's clock   |             | the macros is proven equal,    | macro's model as registers   |
|        | pin, yet the plan did not list   |             | and the gate passes every edge | had no answer after 2,444 s. |
|        | it as an exception.              |             | with the chip enable set.      |                              |
+--------+----------------------------------+-------------+--------------------------------+------------------------------+
| P2     | CG-T4 was listed as an exception | low         | CG-T4 is proven from a core    | ``runs/lp_equivalence_top``, |
|        | but proves equal from a core     |             | reset, and a copy without its  | section 3.                   |
|        | reset.                           |             | valid-bit term fails.          |                              |
+--------+----------------------------------+-------------+--------------------------------+------------------------------+
| P3     | CG-T7's 423 flops include the    | low         | Those registers stay ungated.  | ``runs/lp_equivalence_top``, |
|        | bias engine's write-back stage,  |             | CG-T7 gates 355 flops with     | section 1. Run P3 measures   |
|        | which loads on every clk_half    |             | five gates, for about 58 uW    | the gate's saving.           |
|        | edge and changes in idle cycles  |             | less saving.                   |                              |
|        | of normal runs, so an enable of  |             |                                |                              |
|        | stage valid bits is not equal.   |             |                                |                              |
+--------+----------------------------------+-------------+--------------------------------+------------------------------+
| P4     | CG-T8's word counts also clear   | low         | CG-T8 gates 496 of the 512     | ``runs/lp_equivalence_top``, |
|        | on the epoch's acceptance, which |             | flops.                         | section 1.                   |
|        | is not among its enable terms.   |             |                                |                              |
+--------+----------------------------------+-------------+--------------------------------+------------------------------+
| P5     | CG-L11's plan counted no leaf    | low         | Recorded. The lane's gates     | Run P3                       |
|        | buffers below its eight gates,   |             | save 4,563 of the planned      | (``runs/power_release_1_2``).|
|        | which draw 141 uW, so it saves   |             | 4,745 uW, and the lane meets   |                              |
|        | 120 of the planned 290 uW.       |             | its target.                    |                              |
+--------+----------------------------------+-------------+--------------------------------+------------------------------+
| P6     | A gated SRAM's clock net has no  | medium      | An SRAM behind its own gate    | T15 stopped, T16 on passed   |
|        | register leaf, so the flow's     |             | stays on it through the tree.  | (``runs/lp_layout.rst``).    |
|        | move of SRAM clock pins beside a |             |                                |                              |
|        | leaf stopped the top's tree.     |             |                                |                              |
+--------+----------------------------------+-------------+--------------------------------+------------------------------+
| P7     | Case analysis on ``scan_en``     | medium      | Release 1.2's layouts size the | L7 failed ``electrical``,    |
|        | hides the scan enable tree's     |             | tree's weak inverters and      | L9 and L10 passed.           |
|        | slew from repair, and an INVx1   |             | buffers up after placement.    |                              |
|        | read 323.8 ps against 320 ps.    |             |                                |                              |
+--------+----------------------------------+-------------+--------------------------------+------------------------------+
| P8     | The lane's core was sized from   | medium      | Release 1.2's lane keeps L6's  | L8 failed ``frozen``, L9 and |
|        | its cell area, which the gates   |             | outline.                       | L10 passed.                  |
|        | raised, so the outline grew by   |             |                                |                              |
|        | 0.3 um and 82 pins moved.        |             |                                |                              |
+--------+----------------------------------+-------------+--------------------------------+------------------------------+
| P9     | The correlator's operand gate    | low         | The operand stage's clock is   | ``runs/lp_equivalence_lane``,|
|        | gave the unit a clock output     |             | made in the channel control    | section 3: every lane unit   |
|        | that release 1.1.1 lacks, so it  |             | beside the strobe, step and    | equal.                       |
|        | could not stand as a box in the  |             | prepare clocks, and the        |                              |
|        | lane's proof.                    |             | correlator keeps its ports.    |                              |
+--------+----------------------------------+-------------+--------------------------------+------------------------------+
| P10    | A gated register's hold arm is   | low         | The gate case ``test_enable``  | Coverage with the gate cases |
|        | taken only when its gate passes  |             | runs ``all_lanes`` with        | at release 1.1.1's uncovered |
|        | an edge without its load         |             | ``scan_en`` high, as release   | points (verification, 11.6). |
|        | condition, so the locked         |             | 1.1.1's clocks ran. The locked |                              |
|        | testbench left 15 new branches   |             | testbench's own figures stay   |                              |
|        | uncovered.                       |             | below release 1.1.1's.         |                              |
+--------+----------------------------------+-------------+--------------------------------+------------------------------+
| P11    | Hold buffers on the 1,152        | low         | The targets check traces each  | L6 and release 1.2's lane:   |
|        | accumulator-to-shadow paths      |             | shadow register's fan-in and   | none. A renamed copy fails.  |
|        | were planned but not counted by  |             | counts them against 67 um2.    |                              |
|        | any check.                       |             |                                |                              |
+--------+----------------------------------+-------------+--------------------------------+------------------------------+
