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
