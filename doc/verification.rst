.. ======================================================================
.. verification.rst
.. Testbench runs, figures and known limits
.. ======================================================================

===============================
Cicely-TRK testbench and limits
===============================

-----------
1 Testbench
-----------

The testbench ``cicely_trk_tb`` drives the ports of ``cicely_trk`` and
judges what leaves them against the bit-exact reference model
``trk_model_pkg``. The model receives every sample as the signal source
drives it, and it decides the commands, biases, loop updates, registers and
packets at the same epoch boundaries as the lanes. The bench is built from
classes in packages (signal source, ring host, stream monitor and test
sequences), because module-level timed tasks made the simulator's build of
the bench take about half an hour.

The checks that run in every run, beside its test sequence, are given in the
following table.

+-----------------+------------------------------------------------------------------+
| Check           | Rule                                                             |
+=================+==================================================================+
| Packets         | Each packet holds 192 words equal to the model's, and no packet  |
|                 | arrives that the model does not expect.                          |
+-----------------+------------------------------------------------------------------+
| Stream          | The outputs change only after a ``clk_qtr`` edge. ``dump_tdata`` |
|                 | and ``dump_tlast`` hold while stalled, word indices run from 0   |
|                 | to 191 and ``dump_tlast`` comes with word 191 only.              |
|                 | ``dump_tvalid`` stays low before the first fill and during core  |
|                 | reset.                                                           |
+-----------------+------------------------------------------------------------------+
| Registers       | Every read and write returns in order, with its op, node and     |
|                 | address unchanged and the status that the model or the sequence  |
|                 | gives. Written data come back unchanged, and read data are       |
|                 | compared where the sequence asks for it.                         |
+-----------------+------------------------------------------------------------------+
| Divider phase   | The source finds ``div_phase`` at 3 in the middle of every       |
|                 | sample period.                                                   |
+-----------------+------------------------------------------------------------------+
| Watchdog        | A run fails after 400 us of simulated time.                      |
+-----------------+------------------------------------------------------------------+

The design's own assertions run with the bench, and a failed assertion fails
the run.

------
2 Runs
------

The seven runs are selected with ``+test=``, each from seed 1. They are
listed in the following table with what each checks beyond section 1.
The checks added for further mutant draws are listed in section 9.1.

+--------------+--------------------------------------------------------------------+
| Run          | Checks                                                             |
+==============+====================================================================+
| workload     | Sixteen satellites on both bands in all eight lanes, with a small  |
|              | nonzero bias for every slot and loop gain shifts below 8. Every    |
|              | code word is floor((2^32 - 1) / N) with N from 25 to 27, and every |
|              | code NCO starts at 2^32 less its word, so a wrong code word moves  |
|              | a chip edge within N samples. L1 and L2 starts, the words in       |
|              | effect of every satellite, the L1 word of both satellites of lane  |
|              | 0 read between the loop update and ``APPLY_SAMPLE``, every lane's  |
|              | ``EPOCH_SAMPLES``, and ``OVERRUN``, ``EPOCH_IGNORED`` and          |
|              | ``DIV_MISMATCH`` at the end. It prints the throughput figure.      |
+--------------+--------------------------------------------------------------------+
| dividers     | Five core resets at random points of the divider count.            |
|              | ``div_phase`` reads 0 in reset, leaves clear at 1 after the same   |
|              | number of cycles each time and then counts without a skip, and     |
|              | ``DIV_MISMATCH`` stays 0. In one round the first epoch follows the |
|              | reset at once, so that lane 0's satellite words wait in the report |
|              | queue during the accumulator clear sweep. Channels restart from    |
|              | the kept configuration.                                            |
+--------------+--------------------------------------------------------------------+
| core_reset   | A core reset in the middle of a packet, which ends without         |
|              | ``dump_tlast``. Status 02 during the reset for core and half       |
|              | registers, among them every satellite status register of every     |
|              | lane, while ring-domain registers answer as usual. A ring access   |
|              | and an epoch strobe in the first cycle after the reset, the kept   |
|              | configuration, the tag restarted at 0 and a restart of the         |
|              | channels.                                                          |
+--------------+--------------------------------------------------------------------+
| ring_reset   | A ring reset with a read on its way. ``ring_out_valid`` stays low  |
|              | during it, a read in the first ring cycle after it is served whole |
|              | or dropped whole, the registers return to their reset values and   |
|              | every channel stops at the next boundary. Unknown registers,       |
|              | unused nodes and ops, ``LANE_ID`` of every lane, a write that      |
|              | lacks its status byte (no effect), and a nine-byte read whose last |
|              | two bytes pass unchanged.                                          |
+--------------+--------------------------------------------------------------------+
| backpressure | Random ``dump_tready``, an early epoch strobe that is ignored and  |
|              | counted, and ``dump_tready`` held low across two epochs, so that   |
|              | both buffers are full and two epochs overrun, before the stream    |
|              | resumes.                                                           |
+--------------+--------------------------------------------------------------------+
| bias         | Biases from the table applied in four lanes, with loop gain shifts |
|              | of 8. Estimates accumulate, two satellites of one slot report back |
|              | to back, an entry near a full count and one near the sum limit     |
|              | saturate, and L2 code biases reach past both ends of the history.  |
|              | Host writes are hammered over the engine's read-modify-writes,     |
|              | with both legal orders accepted, and a core reset clears the       |
|              | accumulator.                                                       |
+--------------+--------------------------------------------------------------------+
| handover     | ``START_L2`` refused before L1 lock and taken after it, STOP and   |
|              | restart, a P-code sequence restart under correlation, and L2       |
|              | stopping with L1. Both satellites of lane 0 run L2, and once both  |
|              | are locked on L2 the ``STATUS`` of every satellite is compared in  |
|              | three consecutive epochs. ``START_L1`` on a running L1 is dropped  |
|              | although it captured another SLOT, and ``START_L2`` restarts a     |
|              | running L2. Two L1 channels start at the ends of the Doppler       |
|              | range, so that the loop filter saturates.                          |
+--------------+--------------------------------------------------------------------+

The seven runs of seed 1 took 13.8 s of simulator wall time together in a
run of the sign-off command's bench check at the top, against the limit of
40 s. Seeds 2 and 3 of every run
also passed.

----------
3 Figures
----------

The workload run measures the throughput from every lane's own
``EPOCH_SAMPLES`` against the core cycles of the same epoch. It printed
``core_cycles_per_sample`` = 8.000 (seed 1), against the specification's
limit of 8.

The mutant and coverage figures are given in the following table. They come
from the sign-off command's ``mutants`` and ``coverage`` checks on the bench
described here, in the clean sign-off run of both levels
(``runs/clean_signoff.rst``). The lane is judged inside
the top's bench, where all eight lane instances carry the mutant. The bars
are 26 of 30 mutants over all modules, 14 of 20 in control logic, and 90% of
lines and of branches.

==============================  ===================  ===================
Figure                          cicely_trk           trk_lane
==============================  ===================  ===================
Mutants caught, all modules     28 of 30             27 of 30
Mutants caught, control logic   18 of 20             19 of 20
Line coverage                   99.4% (1430/1438)    99.1% (907/915)
Branch coverage                 98.1% (568/579)      97.1% (368/379)
==============================  ===================  ===================

-------------------
4 Mutant survivors
-------------------

The survivors of the runs above, and why no short test catches them, are
given in the following table.

+------------+-------------------------------------+--------------------------------------------+
| Level, no. | Place and change                    | Reason                                     |
+============+=====================================+============================================+
| top 16     | ``top_ring_node.sv:318``,           | The finish comes while ``table_done`` is   |
|            | ``!table_done`` stuck at 1 in       | still high, a few core cycles early. The   |
|            | ``table_finish``                    | completion passes a two-flop synchronizer  |
|            |                                     | into the 10 ns ring clock, so no table     |
|            |                                     | access can follow within those cycles, and |
|            |                                     | the ring sees the same completion.         |
+------------+-------------------------------------+--------------------------------------------+
| top 20     | ``pcode_gen.sv:40``, bit 6 of the   | Long counter. No register reads the        |
|            | chip count after the sequence       | running count, and a wrong count shows     |
|            | restart stuck at 1 (lane 7,         | only at the next restart, 5,109,936 chips  |
|            | satellite B)                        | later. At one chip per sample at most,     |
|            |                                     | that is 38.5 ms of simulated time, 15 to   |
|            |                                     | 36 minutes at the bench check's 18 to 42   |
|            |                                     | us per second. A handover run with its     |
|            |                                     | sequence restart moved onto this           |
|            |                                     | generator, 50 chips before the end, passed |
|            |                                     | with the mutant on. The P-code generator's |
|            |                                     | own bench (``tb/pcode_gen_tb.sv``, ``make  |
|            |                                     | pcode-bench``) runs across two restarts    |
|            |                                     | and fails with the mutant applied to a     |
|            |                                     | copy of the RTL. The mutant check cannot   |
|            |                                     | use that bench, since it mutates a         |
|            |                                     | flattened top (``runs/pcode_mutant.rst``). |
+------------+-------------------------------------+--------------------------------------------+
| top 96     | ``bias_engine.sv:133``, the second  | The arrival fields change only with a new  |
|            | queue entry reloaded from the       | report, except the temperature bin, so the |
|            | arrival in every ``clk_half`` cycle | waiting report changes only if             |
|            |                                     | ``TEMP_BIN`` is written while it waits,    |
|            |                                     | which the interface forbids.               |
+------------+-------------------------------------+--------------------------------------------+
| top 100    | ``status_snapshot.sv:56``, the      | The ring copy then takes a value a few     |
|            | top's snapshot loaded in every core | core cycles newer, still from one core     |
|            | cycle instead of at the handshake   | cycle in a simulation without delays. The  |
|            |                                     | fault is a crossing hazard, bits changing  |
|            |                                     | while the ring samples them, which only    |
|            |                                     | timing or a crossing check can show.       |
+------------+-------------------------------------+--------------------------------------------+
| lane 15    | ``sync_2ff.sv:20``, the request     | Both resets hold the request low, so the   |
|            | synchronizer of the lane's status   | synchronizer reads 0 within two core       |
|            | handshake never reset               | cycles in either case. The core is armed   |
|            |                                     | long before the ring can post the next     |
|            |                                     | request, at least two ring cycles after    |
|            |                                     | the core reset ends.                       |
+------------+-------------------------------------+--------------------------------------------+
| lane 24    | ``loop_engine.sv:393``, bit 6 of    | No input reaches it. The stored output is  |
|            | satellite A's stored loop output    | read only by an update in which L1 neither |
|            | stuck at 1                          | ran the epoch nor started at the boundary, |
|            |                                     | and no word of such an update is loaded.   |
|            |                                     | The L1, code and L2 words need L1 to have  |
|            |                                     | run the epoch, and the L2 start word is    |
|            |                                     | taken only if L1 is locked at the next     |
|            |                                     | boundary, which needs an update in which   |
|            |                                     | it ran.                                    |
+------------+-------------------------------------+--------------------------------------------+
| lane 32    | ``loop_engine.sv:429``, bit 10 of   | No input reaches it. The register is       |
|            | satellite A's staged L2 word        | written in all 16 half cycles of the       |
|            | inverted at every write             | satellite's turn, so the bit is inverted   |
|            |                                     | five more times after the word is staged   |
|            |                                     | and ends correct. The lane loads the word  |
|            |                                     | at ``APPLY_SAMPLE``, after the engine has  |
|            |                                     | finished (assertion                        |
|            |                                     | ``a_loop_done_before_apply``).             |
+------------+-------------------------------------+--------------------------------------------+
| lane 93    | ``loop_engine.sv:241``, the code    | No input reaches it. The code error then   |
|            | error loaded in every half cycle    | follows the tap registers one half cycle   |
|            | except those of the discriminator   | late. It holds the L2 error from phase 3   |
|            | loads                               | and the L1 error from phase 6 of each      |
|            |                                     | satellite, and its readers take it in      |
|            |                                     | phase 3 (the L2 copy), phase 8 (the        |
|            |                                     | estimate) and phase 9 (the code filter).   |
+------------+-------------------------------------+--------------------------------------------+

The survivors of the first runs, before the bench changes of this document,
were caught by the checks added for them. They are given in the following
table.

+------------------------------------------------+------------------------------------------+
| Survivor                                       | Check added                              |
+================================================+==========================================+
| Code NCO word or phase bit stuck (top 4, lane  | Edge starts and code words of            |
| 15)                                            | floor((2^32 - 1) / N) in the workload    |
+------------------------------------------------+------------------------------------------+
| Bias link or bias load of one lane or band     | Nonzero biases for every slot in the     |
| lost (top 27, top 108)                         | workload                                 |
+------------------------------------------------+------------------------------------------+
| Busy decode of a status register (top 109,     | Every satellite status register of every |
| lane 8)                                        | lane read during core reset              |
+------------------------------------------------+------------------------------------------+
| Loop gain bits (lane 26, lane 30, top 2 of the | Gain shifts below 8 in the workload and  |
| second run)                                    | handover, shifts of 8 in the bias run    |
+------------------------------------------------+------------------------------------------+
| Staged words applied before ``APPLY_SAMPLE``   | L1 word read before ``APPLY_SAMPLE``     |
| (lane 90)                                      |                                          |
+------------------------------------------------+------------------------------------------+
| Active SLOT loaded without a start (lane 100)  | ``START_L1`` on a running L1             |
+------------------------------------------------+------------------------------------------+
| ``started_l2`` lost (lane 2)                   | ``START_L2`` on a running L2             |
+------------------------------------------------+------------------------------------------+
| L2 lock count wrapping instead of holding at 3 | ``STATUS`` of every satellite in three   |
| (top 34)                                       | consecutive epochs after both lane 0     |
|                                                | satellites lock on L2, in the handover   |
+------------------------------------------------+------------------------------------------+

The loop engine is mutated like the rest of the RTL, since its bias
receiver stores bytes 1 to 7 at constant offsets. The lane's three
survivors inside it cannot be reached by any input, as given above.

----------------------
5 Coverage not reached
----------------------

The points that the runs do not reach are given in the following table.

+------------------------------------+---------------------------------------------------+
| Place                              | Reason                                            |
+====================================+===================================================+
| ``channel_control.sv:120``, sample | Long counter. It needs an epoch of 2^24 samples   |
| count saturating                   | (126 ms).                                         |
+------------------------------------+---------------------------------------------------+
| ``correlator.sv:173`` to 179,      | The specification sizes the sums for epochs up to |
| accumulator saturation             | 1.316 ms, and the runs use epochs of 3.7 us.      |
+------------------------------------+---------------------------------------------------+
| ``loop_engine.sv:300`` and 302,    | It needs code errors above 2^19, which only       |
| estimate saturation                | epochs far longer than the runs' can give.        |
+------------------------------------+---------------------------------------------------+
| ``loop_engine.sv:402`` and 414,    | No input reaches it. A band that runs at an       |
| lock count held                    | update either started at the boundary before it   |
|                                    | or ran the epoch before.                          |
+------------------------------------+---------------------------------------------------+

Five points of the top are excluded in ``signoff/cicely_trk.toml``, each
with its reason. The divider mismatch flag of ``divider_check`` rises only
for a fault in a divider or the clock tree. The two forwarding paths of the
bias engine's read-modify-write need an address that is still in the
pipeline. Satellite words reach the engine at least eight ``clk_half``
cycles apart and leave the pipeline in three, so that happens only when
reports have queued, which is only during the clear sweep after a core
reset, when no estimate is valid.

--------------
6 Known limits
--------------

The checks that are skipped or weak are listed in the following table.

+------------------------------+------------------------------------------------------------+
| Item                         | Limit                                                      |
+==============================+============================================================+
| Same-cycle sample in all     | Checked only by the assertion in ``cicely_trk`` on the     |
| lanes                        | column stage of the sample pipeline. The sample registers  |
|                              | hold each sample for eight cycles, so a lane one cycle     |
|                              | late need not change the dumps.                            |
+------------------------------+------------------------------------------------------------+
| L2 word within three         | Checked only by the assertions ``a_output_to_round``,      |
| ``clk_half`` cycles          | ``a_round_to_word`` and ``a_round_exact`` in               |
|                              | ``loop_engine``. The bench sees the words at the ring,     |
|                              | before and after ``APPLY_SAMPLE``.                         |
+------------------------------+------------------------------------------------------------+
| ``TEMP_BIN`` during reports  | Never driven, since the interface forbids it. Every run    |
|                              | writes ``TEMP_BIN`` while no report is under way.          |
+------------------------------+------------------------------------------------------------+
| Commands near a boundary     | Every command but four is written at least 2 us away from  |
|                              | both boundaries. Two are the ``START_L1`` at the end of    |
|                              | handover (lane 2) and backpressure (lane 0), whose status  |
|                              | byte the lane takes 10 to 21 core cycles before cycle 0 of |
|                              | the run's last boundary (section 9.1). The other two, in   |
|                              | release 1.1.1's bench only, are in ``bias``: one taken 5.4 |
|                              | to 5.6 cycles before cycle 0, which must act at the later  |
|                              | boundary, and one taken 6.4 to 6.6 cycles before it, whose |
|                              | ``command_valid`` falls exactly on the four-cycle rule of  |
|                              | the specification, section 6.1, with this RTL's crossing.  |
|                              | The crossing's allowed range of 2 to 4 core cycles can't   |
|                              | be placed from the ports, so the second command is judged  |
|                              | only for acting exactly once at one of the two boundaries  |
|                              | (section 10.3). The model is told of a command only once   |
|                              | ``STATUS`` has shown where it acts.                        |
+------------------------------+------------------------------------------------------------+
| Counter saturation           | ``EPOCH_SAMPLES``, ``OVERRUN``, ``EPOCH_IGNORED``, the     |
|                              | correlator accumulators and the estimate never saturate.   |
|                              | The accumulator's count and sum are brought to their       |
|                              | limits only by host writes near them.                      |
+------------------------------+------------------------------------------------------------+
| CTRL write meeting a busy    | A lane ``CTRL`` write that answers 02 is sent again, up to |
| handshake                    | four times, without judging whether 02 was due. The bench  |
|                              | never writes a configuration register while a command is   |
|                              | pending, so that case of status 02 is not checked.         |
+------------------------------+------------------------------------------------------------+
| Short ring packets           | One write that lacks its status byte and one burst of nine |
|                              | bytes are checked. Shorter cuts are not, and cut reads     |
|                              | only across the release of a core reset (section 9.1).     |
+------------------------------+------------------------------------------------------------+
| Scan mode                    | ``scan_en`` and ``scan_mode`` are held at 0. No run uses   |
|                              | shift mode or the chains.                                  |
+------------------------------+------------------------------------------------------------+
| Netlists                     | The bench runs on the RTL only. The final netlists run in  |
|                              | the sign-off command's gate-level runs, the scan-shift and |
|                              | four-state checks and the divider-phase run of section 7.  |
+------------------------------+------------------------------------------------------------+
| Ring clock phase             | ``clk_ring`` starts 3.3 ns after ``clk_core`` in every     |
|                              | run, so the crossings see only the drift between the two   |
|                              | periods.                                                   |
+------------------------------+------------------------------------------------------------+
| Word read before             | The read in the workload run relies on lane 0's place on   |
| ``APPLY_SAMPLE``             | the ring and on the 60 ns status refresh. With seed 1 it   |
|                              | passes when sent up to 24 samples after the boundary and   |
|                              | fails from 28 on, where its copy follows                   |
|                              | ``APPLY_SAMPLE``. It is sent after 16. How far that lies   |
|                              | after the loop update was not measured.                    |
+------------------------------+------------------------------------------------------------+
| L2 restart in the model      | When ``START_L2`` restarts a running L2, the model keeps   |
|                              | counting L2 lock and adds the last epoch's error to the    |
|                              | residual. The interface specification, section 10.3, gives |
|                              | a lock count of 0 after that boundary's update, as the RTL |
|                              | does. The handover run sets the model's lock count,        |
|                              | residual and the values that follow from them right after  |
|                              | that boundary. Without that, the run fails on the lane 0   |
|                              | ``STATUS`` read (0x07 from the RTL, 0x0F from the model).  |
+------------------------------+------------------------------------------------------------+
| Seeds                        | Sign-off runs seed 1 only.                                 |
+------------------------------+------------------------------------------------------------+

--------------------------------------
7 Divider phase on the final netlists
--------------------------------------

The in-phase start of the nine dividers (Cicely-TRK tracking array
specification, section 11.2) is also shown at gate level, by the testbench
``divider_phase_tb`` in ``make divider-phase``, which is one of the project
checks of ``make checks``. It simulates the top's final netlist with the
lane's final netlist in all eight lane instances, taken from the same views
as the other project checks, with the kit's cell models and no timing, and
from unknown register contents. After power-up the core reset pin falls four
times, once at each count of the top's divider. The order of the four
counts, the wait before each reset and the time the pin is held low are
drawn from the seed, which is 1 unless ``DIVIDER_SEED`` gives another.

The make target finds each divider's cells by name in the netlists and
connects them to the testbench. The testbench logs, for every divider, the
items in the following table in the 32 core cycles from R to R + 31, where R
is the core edge after which the top's divider clear reads 0.

+--------------+------------------------------------------------+--------------------------+
| Item         | Cells                                          | Value logged             |
+==============+================================================+==========================+
| Clear        | ``u_reset_control.div_clear`` (top),           | after the edge           |
|              | ``u_lane_ports.div_clear`` (lane)              |                          |
+--------------+------------------------------------------------+--------------------------+
| Count        | ``u_clock_divider.count[0]`` and ``count[1]``  | after the edge           |
+--------------+------------------------------------------------+--------------------------+
| Gate enables | ``u_clock_divider.u_half_gate.u_icg`` and      | ENA after the edge       |
|              | ``u_clock_divider.u_qtr_gate.u_icg``           |                          |
+--------------+------------------------------------------------+--------------------------+
| Gate edges   | the same two clock gates                       | GCLK rising at the edge  |
+--------------+------------------------------------------------+--------------------------+

The table script ``scripts/divider_table.py`` judges the log and writes the
tables below. It fails unless every lane's divider agrees with the top's in
all four items in every logged cycle of every reset, and unless the clear
reached the dividers at two or more different counts. An unknown value, a
missing log, a log without its closing line and a line that it cannot parse
fail as well.

In the tables, the count is given after each core edge, so ``clk_half``
passes the next edge where the count is odd and ``clk_qtr`` where it is 3.
Both gates pass every edge up to R + 16, while core reset is asserted. A
gate edge is marked ``b`` where both clocks rise, ``h`` where ``clk_half``
rises alone, ``q`` where ``clk_qtr`` rises alone and ``.`` where neither
does. The first divided edges after core reset are thus ``clk_half`` at R +
18 and both clocks at R + 20, as the specification gives.

.. include:: divider_table.rst

The check was seen to fail on ``tests/cases/divider_lane_late.sed``, which
passes lane 5's ``div_clear`` through one more register in the top's
netlist, so that its divider leaves clear one core cycle late. It is run
with ``make divider-phase DIVIDER_TOP_EDIT=tests/cases/divider_lane_late.sed``
and writes its table beside its log, not into this document. Each of the
four resets failed with the lines below (seed 1, reset 1 shown), and the
run ended with ``divider table: 4 of 5 items failed``.

::

    FAIL  reset 1: u_lane5 clear differs from the top's in 1 cycle from R (1 against 0)
    FAIL  reset 1: u_lane5 count differs from the top's in 31 cycles from R+1 (00 against 01)
    FAIL  reset 1: u_lane5 enable differs from the top's in 16 cycles from R+16 (11 against 00)
    FAIL  reset 1: u_lane5 edge differs from the top's in 15 cycles from R+17 (11 against 00)

-------------------
8 Fill timeout runs
-------------------

Release 1.1 adds the fill timeout of the dump collector (Cicely-TRK
tracking array specification, section 9.4). It is tested by four runs of
the main testbench and by one run of a second testbench that injects faults
on the report links. All five are judged against the reference model, word
by word for packets and register by register for reads.

8.1 Model
~~~~~~~~~

The model's collector steps once per ``clk_qtr`` edge. The bench calls it
just before each edge, with the epoch strobe that the edge captures. At
each edge the model first decides the fill on the age, the limit and the
word counts held before the edge. It closes the fill when every lane has
sent its 26 words, or by timeout when the age has reached ``FILL_TIMEOUT``.
Words counted at the closing edge are written, and their lanes still count
in ``MISSING_LANES``. Only then does the edge set the age to 1 at the
acceptance or the delivery, or count it up. A delivery or a new limit on
the timeout edge therefore comes too late for that fill.

A timed-out fill with a buffer is completed in a load cycle, one step
cycle per lane and one cycle per missing-word marker. The last marker sets
the full flag. A timeout at which only satellite words are missing writes
nothing, and the buffer counts as full at once. The collector stays busy
through the fill, the completion, the wait for the sample and the report
window of 928 cycles after the delivery, which ``STATUS`` bit 7 shows.
Satellite words are served whether they are late or not, and a word that
its link did not carry is not served. The collector's copy of
``FILL_TIMEOUT`` follows every write, keeps its value through a core reset
and returns to 896 at a ring reset.

The specification bounds a word's arrival only from above. The model
counts word w of lane k at an age of k x 108 + 4w + 10, which is that
bound, and release 1.0's collector was seen to count it at the same age.
A lane may start its slot one cycle earlier, so every cut that a run makes
falls where no word arrives for at least one cycle on either side. The
cuts are given in the following table.

===========================  ========================  ===========================================
Cut                          Age                       Clear of
===========================  ========================  ===========================================
Limit set before the fill    k x 108 + 115             lane k's last word (+109 or +110),
                                                       lane k + 1's first (+117 or +118)
Limit before satellites      7 x 108 + 104 = 860       lane 7's last dump word (857 or 858),
                                                       its first satellite word (861 or 862)
Limit written in mid-fill    about k x 108 + 111       lane k's last dump word (+101 or +102),
                                                       lane k + 1's first word
===========================  ========================  ===========================================

A write in mid-fill is timed from the ring clock so that the top node takes
its status byte four to seven cycles before the target age. The collector
then takes the value within a few cycles of that age, at any latency of
four to six cycles. The model takes the value 24 ns after the status byte
is driven.

8.2 Runs
~~~~~~~~

The runs are given in the following table. The first four are plusargs of
the main testbench, ``timeout_edge`` is a run of the main testbench that
stays out of the sign-off bench while it fails (section 8.6), and
``link_fault`` runs in the link testbench of section 8.3. ``STATUS`` bits 0 to 2, 6 and 7 are compared in every read of it, and
bit 3 where the stream stands still. The model's ``STATUS`` is taken as the
request leaves the host, because the answer returns about 50 ``clk_qtr``
cycles later.

+-----------------+---------------------------------------------------------------------+
| Run             | Checks                                                              |
+=================+=====================================================================+
| sample_pause    | The sample strobes stop after an accepted epoch. After a short      |
|                 | pause the age restarts at the delivery and the fill closes whole,   |
|                 | although it ends more than ``FILL_TIMEOUT`` after the strobe. After |
|                 | a long pause, with ``dump_tready`` low, the fill closes with every  |
|                 | word marked and every lane in ``MISSING_LANES``, while ``STATUS``   |
|                 | bit 6 stays set. Strobes during the wait and during the report      |
|                 | window are ignored and counted. The lanes' late dump words leave    |
|                 | the marked packet intact, and their late satellite words bring new  |
|                 | biases, which show in the dumps of the normal fills that follow.    |
+-----------------+---------------------------------------------------------------------+
| timeout_limit   | ``FILL_TIMEOUT`` reads 0x380 after reset. A limit of 547 cuts lanes |
|                 | 5 to 7 off a fill, whose late satellite words bring the biases that |
|                 | the next fill shows. The limit is then raised above the age in      |
|                 | mid-fill (the fill closes whole), lowered below it after lane 3     |
|                 | (lanes 4 to 7 marked) and written twice in a row, first below and   |
|                 | then above the age (the first closes the fill, the second stays).   |
|                 | A limit of 860 cuts off only lane 7's satellite words, so the       |
|                 | packet leaves without a marker while the timeout is counted and     |
|                 | ``MISSING_LANES`` reads 0x80. Every value is read back, with        |
|                 | ``TIMEOUT_COUNT`` and ``MISSING_LANES``.                            |
+-----------------+---------------------------------------------------------------------+
| timeout_stall   | With ``dump_tready`` low, two fills time out with lanes 6 and 7     |
|                 | missing and are completed in their own buffers behind the stalled   |
|                 | packet. The third fill has no buffer, counts in ``OVERRUN`` and     |
|                 | closes at its limit with no completion, and so does a fourth that   |
|                 | no sample follows. ``STATUS`` is compared in full while the stream  |
|                 | stands still, and both completed packets leave whole when it        |
|                 | resumes.                                                            |
+-----------------+---------------------------------------------------------------------+
| timeout_resets  | A core reset in a fill, in a completion, while an epoch waits, in a |
|                 | report window and while idle. After four of them a sample strobe    |
|                 | reaches the first edge that takes one (R + 17) and an epoch strobe  |
|                 | the first ``clk_qtr`` edge (R + 20), and the fill starts at once.   |
|                 | ``TIMEOUT_COUNT`` and ``MISSING_LANES`` are read as the reset ends  |
|                 | and answer 02 or the value 0, and ``FILL_TIMEOUT`` keeps its value. |
|                 | A ``FILL_TIMEOUT`` write during the reset in the report window is   |
|                 | taken, and the fill that follows that reset is cut after lane 2. A  |
|                 | ring reset in the same five states returns the limit to 896, which  |
|                 | closes a fill whole, or at once when the age is past it, and keeps  |
|                 | the counters, which are read again right after it. A                |
|                 | ``FILL_TIMEOUT`` write in the first ring cycle after a ring reset   |
|                 | is served whole or dropped whole.                                   |
+-----------------+---------------------------------------------------------------------+
| timeout_edge    | The sample strobes pause after an accepted epoch and resume so that |
|                 | the delivery falls one edge before the edge at which the age        |
|                 | reaches ``FILL_TIMEOUT`` (896), on that edge and one edge after it, |
|                 | with the age counted from the capture edge as the model counts it.  |
|                 | The first fill closes whole, and the other two time out with every  |
|                 | word marked and every lane in ``MISSING_LANES``. A normal fill      |
|                 | follows each, and ``STATUS`` is read before and after each pause.   |
+-----------------+---------------------------------------------------------------------+
| link_fault      | Lane 3 withheld for its whole slot, so that its words are marked    |
|                 | and it keeps its old biases. Words cut short in four lanes at once  |
|                 | (lane 0 in word 0, lane 6 in word 10, lane 1 in satellite word B,   |
|                 | lane 7 in satellite word A), so that the words sent are written,    |
|                 | the rest marked and only the satellite words sent served. Every     |
|                 | lane withheld, so that the completion keeps the collector busy past |
|                 | the next strobe at the minimum interval, which is ignored and       |
|                 | counted.                                                            |
+-----------------+---------------------------------------------------------------------+

The ``ring_reset`` run also writes 3, 5 and 0 to ``TBL_CMD`` with a
nonzero entry at ``TBL_ADDR`` and checks that ``TBL_RDATA`` stays 0, since
the interface specification, section 9, lets no other command word start
an access.

8.3 Link testbench
~~~~~~~~~~~~~~~~~~

The testbench ``cicely_trk_link_tb`` instantiates the top as the main
testbench does and forces the top's ``report_valid`` net of one lane low,
from the middle of a given beat of the lane's next slot to the end of that
slot. The lane itself is not touched. On release 1.0's collector, cuts at
beats 0, 1, 42, 97 and 103 left its word counters at 0, 0, 10, 24 and 25
words.

Because it reaches inside the design, the link testbench can run only on
the RTL. The mutant check simulates a flattened netlist in which the
forced net has no name, so it cannot build the link testbench, which
therefore stands outside the sign-off configuration. It runs among the
project's checks as ``make link-fault``, on the ECO's source, and with
``LINK_RTL_DIR=rtl`` on release 1.0's RTL, where it fails. The coverage
check ran it once as an extra testbench (run ``new_rtl_link_coverage``),
and the mutant figures below come from the main testbench alone.

8.4 Results
~~~~~~~~~~~

Each new run was first made on release 1.0's RTL, where every one of them
must fail on a check. The result lines of seed 1 are given below. The first
four come from the sign-off bench check, in which the seven earlier runs
passed on the same RTL, and ``link_fault`` from a run of the link testbench
alone.

::

    BENCH FAIL: sample_pause at 19073.3 ns: STATUS 0x04, model 0x44 (mask 0xc7)
    BENCH FAIL: timeout_limit at 1003.3 ns:  read node 0 address 0x07: status 03, expected 01
    BENCH FAIL: timeout_stall at 17713.3 ns: write node 0 address 0x07 data 0x0000028f: status 03, expected 01
    BENCH FAIL: timeout_resets at 5383.3 ns: write node 0 address 0x07 data 0x00000223: status 03, expected 01
    BENCH FAIL: link_fault at 28543.3 ns:  read node 0 address 0x08: status 03, expected 01

Release 1.0 lacks the three registers, so four runs stop at their first
access. With those accesses taken out of a copy of the testbench, and
``STATUS`` bits 6 and 7 masked, the runs that do not depend on a written
limit still failed on the behaviour itself, with the lines below.

::

    BENCH FAIL: sample_pause at 28023.3 ns: STATUS 0x0d, model 0x4b (mask 0x0f)
    BENCH FAIL: timeout_resets at 39793.3 ns: STATUS 0x04, model 0x41 (mask 0x07)
    BENCH FAIL: link_fault at 40943.3 ns: read node 0 address 0x04: 0x00000003, expected 0x00000001

On the release 1.1 RTL all eleven runs of the main testbench passed in the
sign-off bench check, and ``link_fault`` passed in the coverage check. The
closing lines of the five runs of this section (seed 1) are given below.

::

    sample_pause: 8 packets checked, 4987 samples, 51654 core cycles
    BENCH PASS
    timeout_limit: 11 packets checked, 7925 samples, 63510 core cycles
    BENCH PASS
    timeout_stall: 7 packets checked, 6341 samples, 53770 core cycles
    BENCH PASS
    timeout_resets: 12 packets checked, 7452 samples, 78410 core cycles
    BENCH PASS
    link_fault: 9 packets checked, 7716 samples, 61842 core cycles
    BENCH PASS

The eleven runs of the main testbench took 22.4 s of simulator time
together in the bench check (run ``new_rtl_final``), against the limit of
40 s. The four runs of this section took 5.7 s of it. ``link_fault`` took
2.5 s in the coverage check, with coverage counting on. Seeds 2 to 7 of the
four new runs, of ``core_reset`` and of ``ring_reset``, and seeds 2 to 4 of
``link_fault``, also passed.

The coverage and mutant figures are given in the following table. They
come from the sign-off command's coverage and mutant checks on the release
1.1 RTL with the main testbench alone (run ``new_rtl_final``). The link
testbench, added in the coverage check of run ``new_rtl_link_coverage``,
left both coverage figures as they were.

==============================  ===================
Figure                          cicely_trk, 1.1
==============================  ===================
Mutants caught, all modules     28 of 30
Mutants caught, control logic   18 of 20
Line coverage                   99.5% (1521/1529)
Branch coverage                 97.9% (615/628)
==============================  ===================

The survivors are the four of release 1.0 (section 4). The first, the
``!table_done`` condition of ``table_finish``, now stands at line 365 of
``top_ring_node.sv``. No mutant of the default draw in ``dump_collector``,
``epoch_fanout``, ``top_ring_node`` or ``cicely_trk`` survived.

A second draw (``--seed 2``) caught 22 of 30 mutants over all modules and
17 of 20 in control logic on release 1.1, below the first bar. Release
1.0 with its own testbench gave exactly the same figures and the same
eleven survivors, which lie in the lanes, the reset control, the lanes'
status snapshot, the bias accumulator's address and the ``TBL_CMD``
decode of ``top_ring_node``. None of them is in the timeout logic. The
``TBL_CMD`` survivor accepted command words other than 1 and 2 as reads.
The ``ring_reset`` check of section 8.2 was added for it, and it failed
with that mutant at ``read node 0 address 0x14: 0x89abcdef, model
0x00000000``. With that check the second draw catches 23 of 30 and 17 of
20 on release 1.1 (run ``new_rtl_final_seed2``).

The points of the changed units that the main testbench does not reach
are given in the following table. Both are reached by the collector unit
testbench of section 8.7.

+------------------------------------+---------------------------------------------------+
| Place                              | Reason                                            |
+====================================+===================================================+
| ``dump_collector.sv:221``, fill    | Long counter. It needs a fill open for 65,535     |
| age holding at 65,535              | ``clk_qtr`` cycles (246 us).                      |
+------------------------------------+---------------------------------------------------+
| ``dump_collector.sv:274``,         | Long counter. It needs 65,535 timeouts.           |
| ``TIMEOUT_COUNT`` saturating       |                                                   |
+------------------------------------+---------------------------------------------------+

The runs named in this section are sign-off command runs and testbench
runs of the development tree. The first seven are on the RTL and testbench
of commit ``ba2dad7``, and the last six, of sections 8.6 and 8.7, on those
of commit ``b18403d``. They are given in the following table.

================================  ============================================================================
Run                               Content
================================  ============================================================================
``new_rtl_final``                 release 1.1, sign-off design, bench, coverage and mutants
``new_rtl_link_coverage``         release 1.1, coverage check with the link testbench added
``new_rtl_final_seed2``           release 1.1, mutants of the second draw
``rtl_1_0_final``                 release 1.0 RTL, sign-off design and bench
``rtl_1_0_link``                  release 1.0 RTL, link testbench by hand
``rtl_1_0_behaviour``             release 1.0 RTL, copy without the new registers' accesses
``rtl_1_0_mutants_seed2``         release 1.0 with its own testbench, second draw
``timeout_edge_1_1``              release 1.1, ``+test=timeout_edge``, simulator and Verilator
``timeout_edge_steps``            release 1.1, copy of ``timeout_edge`` with the middle delivery one edge late
``rtl_1_0_timeout_edge``          release 1.0 RTL, ``+test=timeout_edge``
``collector_unit``                release 1.1, ``make collector-unit``
``collector_unit_verilator``      release 1.1, the unit testbench in Verilator
``collector_unit_no_saturation``  release 1.1 with ``collector_no_saturation.patch``
================================  ============================================================================

8.5 Limits
~~~~~~~~~~

The checks that are weak or left out are listed in the following table.

+------------------------------+------------------------------------------------------------+
| Item                         | Limit                                                      |
+==============================+============================================================+
| Close edge                   | Only the outcome of a close is checked, not its edge. The  |
|                              | cuts are placed so that any arrival up to the              |
|                              | specification's bound gives the same packet.               |
+------------------------------+------------------------------------------------------------+
| Delivery on the timeout edge | Driven at the ports by ``timeout_edge``, which fails on    |
|                              | release 1.1 because the model and the collector place A    |
|                              | one edge apart (section 8.6), and passes on release 1.1.1, |
|                              | whose sign-off bench runs it (section 10).                 |
+------------------------------+------------------------------------------------------------+
| ``MISSING_LANES`` after a    | The bit of the lane whose satellite words meet the write   |
| write in mid-fill            | (lane 3, then lane 2) is not judged, because those words   |
|                              | may be counted or not.                                     |
+------------------------------+------------------------------------------------------------+
| Completion length            | Measured at the unit only, for 0, 1, 24, 42, 72, 96 and    |
|                              | 192 markers. At the ports a completion without markers is  |
|                              | seen through ``STATUS`` bit 2 from release 1.1.1 on.       |
+------------------------------+------------------------------------------------------------+
| Completion without markers   | In release 1.1's bench the model ended it at once, where   |
|                              | the specification and the collector spend 9 cycles. From   |
|                              | release 1.1.1 the model spends them too, and               |
|                              | ``timeout_limit`` reads ``STATUS`` bit 2 inside them       |
|                              | (section 10).                                              |
+------------------------------+------------------------------------------------------------+
| ``STATUS`` bit 3             | Compared only while the stream stands still.               |
+------------------------------+------------------------------------------------------------+
| Reads right after a reset    | ``TIMEOUT_COUNT`` and ``MISSING_LANES`` may answer 02 with |
|                              | data 0 or 01 with the model's value, since the first       |
|                              | status copy after a reset is not given to the cycle.       |
+------------------------------+------------------------------------------------------------+
| Counter saturation           | ``TIMEOUT_COUNT`` is driven to 65,535 and holds at the     |
|                              | unit. The fill age reaches 65,535 and a fill closes on     |
|                              | that edge. Its hold at 65,535 shows at no port, because    |
|                              | every fill closes by the edge at which its age reaches the |
|                              | limit, at most 65,535, and the report window closes at an  |
|                              | age of 928.                                                |
+------------------------------+------------------------------------------------------------+
| Collector unit testbench     | Runs among the project's checks only, not in the sign-off  |
|                              | command's bench, coverage or mutant checks. Its lanes send |
|                              | at the latest time, or a chosen lane's words from a chosen |
|                              | word on later (release 1.1.1), and the limit's copy        |
|                              | latency of three edges is taken from the synchronizer's    |
|                              | depth.                                                     |
+------------------------------+------------------------------------------------------------+
| Link testbench               | RTL only. It runs neither at gate level nor in the mutant  |
|                              | check, since it reaches inside the design.                 |
+------------------------------+------------------------------------------------------------+

8.6 Delivery on the timeout edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench's sample source sends its first sample after a pause just after
a ``clk_qtr`` edge, so the delivery edge D of the model and that of the
collector are the same edge, and ``timeout_edge`` places it to the cycle.
The acceptance edge A is not the same in both. The model takes the edge
that captures the epoch strobe (Q) as A, as the Cicely-TRK integration
guide, section 3.1, does for R + 20. The collector sets its age to 1 one
edge later, at the edge at which it takes ``epoch_accepted`` from the epoch
port, so a fill that waits for its sample times out one edge after
Q + ``FILL_TIMEOUT``. A delivery at Q + 896 therefore meets an age of 895
and saves the fill, which the model times out. The run fails there on
release 1.1, in Verilator and in the simulator, with the lines below (run
``timeout_edge_1_1``).

::

    BENCH FAIL: timeout_edge at 25653.3 ns: read node 0 address 0x08: 0x00000000, expected 0x00000001
    BENCH FAIL: timeout_edge at 25683.3 ns: read node 0 address 0x08: 0x00000000, expected 0x00000001

A copy of the run whose middle delivery is one edge late instead of on the
edge passed, with 7 packets checked, 4604 samples and 47,689 core cycles
(run ``timeout_edge_steps``). The delivery one edge early therefore closes
whole in both, and a delivery on the collector's own timeout edge times
out, as the specification requires. The copy took 1.0 s in Verilator, about
as long as ``sample_pause``, so the twelve runs would take about 23.4 s of
the 40 s. On release 1.0's RTL the run fails in the simulator at its first
read of ``STATUS`` (run ``rtl_1_0_timeout_edge``).

::

    BENCH FAIL: timeout_edge at 8023.3 ns: STATUS 0x04, model 0x44 (mask 0xc7)

The fill age restarts correctly at the delivery. The open point is where A
lies against the epoch strobe. The specification, sections 3.1 and 12.1,
accepts an epoch at the edge that captures its strobe, so A is Q, and the
collector's age is one edge late against section 9.4 and against the
interface specification, section 10.2 (a fill with no sample closes
``FILL_TIMEOUT`` cycles after acceptance). This is taken as a fault of
release 1.1's collector, which is not fixed in this release. The run stays
in the testbench and fails. Because the gate-level and mutant checks need
every sign-off run to pass, it runs among the project's checks as ``make
timeout-edge``, on the ECO's source, and is listed in ``signoff/pending``
with its failing line, so that ``make checks`` reports it as open.
Release 1.1.1 corrects the collector, and the run passes there and joins
its sign-off bench (section 10).

8.7 Collector unit testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench ``dump_collector_tb`` drives the release 1.1
``dump_collector`` alone and compares it at every ``clk_qtr`` edge with a
reference written from the specification, section 9.4. In release 1.1's
testbench, described here, A is the edge at which the collector takes
``epoch_accepted``, and D the first edge at which it takes
``epoch_delivered`` while the epoch waits. Release 1.1.1's testbench
takes A as the specification does (section 10.2). The
bench's lanes send every beat at the latest time that section 8.1 allows,
so word w of lane k is counted at D + 108 k + 4 w + 10 and a full fill
closes at D + 867. The stream takes a full buffer 195 cycles after its
flag, except where a case keeps both buffers full. A new limit is copied at
the third edge after its change flag flips, behind the two synchronizer
flops. The checks are given in the following table.

+---------------------+-----------------------------------------------------------------+
| Check               | Rule                                                            |
+=====================+=================================================================+
| Status and counters | At every edge: ``fill_active`` (``STATUS`` bit 2),              |
|                     | ``epoch_waiting`` (bit 6), ``window_open`` (bit 7),             |
|                     | ``collector_busy``, ``TIMEOUT_COUNT``, ``MISSING_LANES``,       |
|                     | ``EPOCH_COUNT``, ``OVERRUN`` and the buffer chosen.             |
+---------------------+-----------------------------------------------------------------+
| Dump words          | A word counted while the fill is open, at its closing edge too, |
|                     | is written at the next edge. No other word is written.          |
+---------------------+-----------------------------------------------------------------+
| Markers             | Written after the close and by the end of the completion, in    |
|                     | index order and one a cycle within a lane. The completion ends  |
|                     | 9 cycles and one per marker after the close.                    |
+---------------------+-----------------------------------------------------------------+
| Full flag           | With the 192nd write of a packet only, and on the last cycle of |
|                     | the completion where lane 7 has markers.                        |
+---------------------+-----------------------------------------------------------------+
| Packets             | When the stream takes a buffer, each of the 192 indexes has     |
|                     | been written exactly once, with its word or its marker.         |
+---------------------+-----------------------------------------------------------------+
| Satellite words     | Each word a lane sends is served at the edge after it is        |
|                     | counted, late or not, and no other word is served.              |
+---------------------+-----------------------------------------------------------------+
| Watchdog            | 70 million ``clk_qtr`` cycles.                                  |
+---------------------+-----------------------------------------------------------------+

The cases are given in the following table with what each expects beyond
these checks. A normal fill (closed whole at D + 867, window until D + 928)
follows each delivery case.

+-----------------------------+-----------------------------------------------------------+
| Case                        | Expected                                                  |
+=============================+===========================================================+
| Delivery at A + 895         | The age restarts and the fill closes whole at D + 867.    |
+-----------------------------+-----------------------------------------------------------+
| Delivery at A + 896, the    | Timeout at A + 896 with every word marked,                |
| timeout edge, and at        | ``MISSING_LANES`` 0xFF and a completion of 201 cycles.    |
| A + 897                     | The lanes' words are late, and the collector is busy      |
|                             | until D + 928.                                            |
+-----------------------------+-----------------------------------------------------------+
| Limits 867 and 866          | 867 closes whole. 866 times out at D + 866, the edge that |
|                             | counts lane 7's satellite word B, which is served.        |
|                             | ``MISSING_LANES`` is 0x80, no marker is written, and the  |
|                             | full flag stays as the last dump word set it at D + 859,  |
|                             | although the stream has taken the packet before the close.|
|                             | The completion takes 9 cycles.                            |
+-----------------------------+-----------------------------------------------------------+
| Lane 3 withheld             | 24 markers, completion 33 cycles.                         |
+-----------------------------+-----------------------------------------------------------+
| Lane 0 withheld, lane 6     | ``MISSING_LANES`` 0xC1, 42 markers, completion 51 cycles, |
| cut 2 beats into word 10,   | the word cut short not taken.                             |
| lane 7 after 20 words       |                                                           |
+-----------------------------+-----------------------------------------------------------+
| Limit 547                   | Lanes 5 to 7 late, 72 markers, completion 81 cycles.      |
+-----------------------------+-----------------------------------------------------------+
| New limit on the timeout    | At a limit of 300 with the epoch waiting, a raise to 1000 |
| edge T = A + 300            | copied at T comes too late and the fill times out at T.   |
|                             | Copied at T - 1 it saves the fill. A limit lowered below  |
|                             | the age closes the fill at the edge after its copy.       |
+-----------------------------+-----------------------------------------------------------+
| No buffer                   | Both buffers full. Lane 5 withheld, timeout at D + 896    |
|                             | with no completion, ``OVERRUN`` 1.                        |
+-----------------------------+-----------------------------------------------------------+
| Fill age at 65,535          | Limit 65,535. A delivery at A + 65,534 restarts the age   |
|                             | and the fill closes whole. A waiting epoch times out at   |
|                             | A + 65,535 and waits 100 more edges with the age held.    |
+-----------------------------+-----------------------------------------------------------+
| ``TIMEOUT_COUNT`` at 65,535 | 65,537 timeouts of fills without a buffer. The count holds|
|                             | at 65,535, and ``MISSING_LANES`` is still written (0xF0   |
|                             | by the last).                                             |
+-----------------------------+-----------------------------------------------------------+

``make collector-unit`` runs the testbench on the ECO's source. It passed on
release 1.1 with the closing lines below (run ``collector_unit``). It
simulates 61,161,111 ``clk_qtr`` cycles, which took 26 s in the simulator
alone, 40 s in ``make collector-unit`` on a loaded machine and 50 to 54 s
in Verilator (run ``collector_unit_verilator``), which also passed.

::

    delivery at A + 895: TIMEOUT_COUNT 0, MISSING_LANES 0x00, whole at A + 1762, fill end A + 1762, busy end A + 1823, 0 markers
    delivery at A + 896: TIMEOUT_COUNT 1, MISSING_LANES 0xff, timeout at A + 896, fill end A + 1097, busy end A + 1824, 192 markers
    delivery at A + 897: TIMEOUT_COUNT 2, MISSING_LANES 0xff, timeout at A + 896, fill end A + 1097, busy end A + 1825, 192 markers
    limit 866: TIMEOUT_COUNT 3, MISSING_LANES 0x80, timeout at D + 866, fill end D + 875, busy end D + 928, 0 markers
    lane 3 withheld: TIMEOUT_COUNT 4, MISSING_LANES 0x08, timeout at D + 896, fill end D + 929, busy end D + 929, 24 markers
    lanes 0, 6 and 7 cut: TIMEOUT_COUNT 5, MISSING_LANES 0xc1, timeout at D + 896, fill end D + 947, busy end D + 947, 42 markers
    limit 547: TIMEOUT_COUNT 6, MISSING_LANES 0xe0, timeout at D + 547, fill end D + 628, busy end D + 928, 72 markers
    delivery at A + 65635: TIMEOUT_COUNT 10, MISSING_LANES 0xff, timeout at A + 65535, fill end A + 65736, busy end A + 66563, 192 markers
    TIMEOUT_COUNT saturation: TIMEOUT_COUNT 65535, MISSING_LANES 0xf0, timeout at D + 439, fill end D + 439, busy end D + 928, 0 markers
    65537 timeouts in all, TIMEOUT_COUNT 65535
    19 packets checked, 390 satellite words served, 61161111 clk_qtr edges, 0 errors
    PASS  collector unit

With ``COLLECTOR_PATCH=tests/cases/collector_no_saturation.patch``, which
lets ``TIMEOUT_COUNT`` wrap, the check failed in the simulator and in
Verilator (run ``collector_unit_no_saturation``) with the line below. On
release 1.0's collector the testbench does not build, because the ports of
the timeout are missing.

::

    FAIL  collector unit: BENCH FAIL: TIMEOUT_COUNT 0, expected 65535 at edge 61159690

With lane 3 withheld at the reset limit, the completion ends at D + 929,
as the specification's sum 896 + 9 + 24 gives, and the collector is busy
until then. The interface specification, section 10.2, gave 928 cycles
after the delivery for this case, and now gives 929.

----------------------
9 Further mutant draws
----------------------

The sign-off command draws its mutants from each expression's own text,
and ``--seed N`` gives another draw of the same size. Draws 2, 3 and 4 were
run at both levels, the lane's configuration and release 1.1's top
configuration, on the testbench of release 1.1 (commit ``22080c6``), and
again on the testbench with the checks of this section (commit
``6a1af36``). A mutant of the lane's configuration is in every lane
instance, and one of the top's in one instance only. The figures are
given in the following table, as caught of 30 over all modules and of 20
in control logic. The bars are 26 of 30 and 14 of 20.

==================  ======================  =====================  =======================
Level and draw      Before (all / control)  After (all / control)  Note
==================  ======================  =====================  =======================
Lane, draw 2        24 / 18                 25 / 19                first bar missed by one
Lane, draw 3        28 / 19                 29 / 20
Lane, draw 4        22 / 17                 28 / 19
Top, draw 2         23 / 17                 29 / 20
Top, draw 3         26 / 16                 26 / 19
Top, draw 4         26 / 14                 29 / 16
Lane, default draw  27 / 19                 27 / 19
Top, default draw   28 / 18                 28 / 18
==================  ======================  =====================  =======================

Draw 5 was run once on commit ``6a1af36``, after the checks were written,
and no check was written for it beforehand. It gave 27 of 30 and 18 of 20
at the lane, above the bars, and 25 of 30 and 18 of 20 at the top, one
mutant below the first bar. Its survivors, as they came, are given in the
following table.

+------------------+------------------------------------------------------------------------------------------------------+
| Level, draw, no. | Place and change                                                                                     |
+==================+======================================================================================================+
| lane 5, 7        | ``chip_history.sv:72``, g_code[1].u_chip_history.history[8] stuck at 0 in 'history >> offset_l2', in |
|                  | the logic of g_code[1].u_chip_history.window_l2                                                      |
+------------------+------------------------------------------------------------------------------------------------------+
| lane 5, 14       | ``pcode_gen.sv:30``, g_code[0].u_pcode_gen.next_count[7] stuck at 1                                  |
+------------------+------------------------------------------------------------------------------------------------------+
| lane 5, 25       | ``correlator.sv:179``, bit 0 of a constant inverted in 'base_q[23] ? ACC_MIN : ACC_MAX', in the      |
|                  | logic of u_correlator.g_unit[1].result_q                                                             |
+------------------+------------------------------------------------------------------------------------------------------+
| lane 5, 100 (c)  | ``loop_engine.sv:418``, the case match for 'PHASE_OUTPUT: begin' inverted, in the logic of           |
|                  | u_loop_engine.g_satellite[1].sat_output                                                              |
+------------------+------------------------------------------------------------------------------------------------------+
| lane 5, 106 (c)  | ``chip_history.sv:70``, u_channel_control.operand_load stuck at 1 as the condition of 'end else if   |
|                  | (operand_load) begin', in the logic of g_code[0].u_chip_history.window_l1                            |
+------------------+------------------------------------------------------------------------------------------------------+
| top 5, 7         | ``command_handshake.sv:77``, '!acknowledge' stuck at 1, in the logic of                              |
|                  | u_lane2.u_lane_ring_node.u_command_handshake.take                                                    |
+------------------+------------------------------------------------------------------------------------------------------+
| top 5, 13        | ``bias_sender.sv:111``, 'link_lane == 3'(k)' stuck at 1, in the logic of                             |
|                  | u_bias_engine.u_bias_sender.bias_data                                                                |
+------------------+------------------------------------------------------------------------------------------------------+
| top 5, 17        | ``chip_history.sv:47``, bit 26 of the value after 'history <= '0;' stuck at 1, in the logic of       |
|                  | u_lane0.g_code[1].u_chip_history.history                                                             |
+------------------+------------------------------------------------------------------------------------------------------+
| top 5, 18        | ``pcode_gen.sv:40``, u_lane3.g_code[0].u_pcode_gen.period_end stuck at 0 as the condition of 'if     |
|                  | (period_end) begin', in the logic of u_lane3.g_code[0].u_pcode_gen.next_count                        |
+------------------+------------------------------------------------------------------------------------------------------+
| top 5, 26        | ``epoch_fanout.sv:38``, u_epoch_fanout.ignored_count[8] stuck at 0                                   |
+------------------+------------------------------------------------------------------------------------------------------+
| top 5, 93 (c)    | ``channel_control.sv:78``, '~epoch' stuck at 1, in the logic of                                      |
|                  | u_lane3.u_channel_control.apply_sample                                                               |
+------------------+------------------------------------------------------------------------------------------------------+
| top 5, 99 (c)    | ``channel_control.sv:214``, 'command_here & command_bits[0]' inverted as the condition of 'if        |
|                  | (command_here & command_bits[0]) begin', in the logic of u_lane5.g_code[1].u_chip_history.start_chip |
+------------------+------------------------------------------------------------------------------------------------------+

The top's survivors of draw 5 were then worked as those of draws 2 to 4,
on the testbench of commit ``6b04eae``. The outcome of each is given in the
following table.

+------------------+----------------------------------------------------------------------------+
| Level, draw, no. | Check or reason                                                            |
+==================+============================================================================+
| top 5, 7         | Caught, handover (``START_L1`` taken close to the last boundary, commit    |
|                  | ``d4f19cf``): ``lane 2 satellite 0: START_L1 acted at the boundary and is  |
|                  | armed again, STATUS 0x11``. With ``!acknowledge`` stuck at 1, lane 2's     |
|                  | command handshake takes the same command in every core cycle until the     |
|                  | request falls, 32 core cycles in a row in handover. The repeats are        |
|                  | identical, so only a boundary inside that window shows them: the command   |
|                  | acts there and is armed again by the next take.                            |
+------------------+----------------------------------------------------------------------------+
| top 5, 13        | No port. Only the data of the lane's bias link loses its lane compare,     |
|                  | and its valid keeps it, so the byte differs only while valid is low, when  |
|                  | the lane's receiver reads no data.                                         |
+------------------+----------------------------------------------------------------------------+
| top 5, 17        | No port. The history is reloaded from the start chip at the edge that      |
|                  | sets the channel running, so its reset value never reaches a correlation   |
|                  | (the correlator adds nothing for a channel that does not run).             |
+------------------+----------------------------------------------------------------------------+
| top 5, 18        | Long counter. The generator's state and its first restart stay right, and  |
|                  | only the next count after the restart is wrong (5,110,001 instead of 1),   |
|                  | which shows at the next restart, 5,110,000 chips later, 38.5 ms of         |
|                  | simulated time or about 1,050 s at the bench's speed.                      |
+------------------+----------------------------------------------------------------------------+
| top 5, 26        | Caught, sample_pause of release 1.1 (260 strobes while the collector is    |
|                  | busy): ``read node 0 address 0x04: 0x00000007, expected 0x00000107``.      |
|                  | Release 1.0's testbench has no run that keeps the collector busy for 256   |
|                  | strobes, so the check is in release 1.1's testbench patch.                 |
+------------------+----------------------------------------------------------------------------+
| top 5, 93 (c)    | Caught, workload (boundary on ``APPLY_SAMPLE``, staged words read back):   |
|                  | ``read node 4 address 0x09 after a boundary on APPLY_SAMPLE: status 01     |
|                  | data 0xfee9d8ba, model 0xfee9d8a5``.                                       |
+------------------+----------------------------------------------------------------------------+
| top 5, 99 (c)    | Caught, workload (``PCODE_STATE`` written while a start is pending, which  |
|                  | the start must not see): ``packet tag 2 word 132 (lane 5 band-channel 2    |
|                  | tap 0): got ... I 2140 Q -318, expected ... I 2352 Q -306``.               |
+------------------+----------------------------------------------------------------------------+

With these checks, draw 5 of the top catches 26 of 30 and 20 of 20 (run D5
after, on commit ``6b04eae``), and meets both bars. With the check for
survivor 7 (commit ``d4f19cf``) it catches 27 of 30 and 20 of 20 (run D5
final), and its survivors are 13, 17 and 18, each answered by a reason
above. Draws 2 to 6 of both levels were run again on commit ``d4f19cf``
(run D-final), and every draw but the top's draw 5 gave the figures of
the table above and of this paragraph, with the same survivors. Draw 6 was then run
once at both levels on commit ``6b04eae``, with no check written for it.
It gave 29 of 30 and 19 of 20 at the lane (survivors 1, a reset value of a
bank shadow, and 102 in control logic, a start load of satellite A) and
26 of 30 and 19 of 20 at the top (survivors 11, 13, 15 and 33, and 96 in
control logic), both above the bars (runs D6). The default draw on the
same commit stayed at 27 of 30 and 19 of 20 at the lane and 28 of 30 and
18 of 20 at the top, and coverage at 99.1% of lines and 97.1% of branches
at the lane and 99.5% and 97.9% at the top (runs D1).

9.1 Checks added
~~~~~~~~~~~~~~~~

The checks added for the survivors are given in the following table, by
run. Every run still passes with no mutant on in the lane configuration,
release 1.0's top configuration and release 1.1's top configuration, and
``eco/02_fill_timeout_bench.patch`` was regenerated on the new testbench.

+--------------+--------------------------------------------------------------------+
| Run          | Added checks                                                       |
+==============+====================================================================+
| workload     | Every P-code generator passes a chip-count mark in a checked       |
|              | epoch: satellite A reaches the end of the sequence, and satellite  |
|              | B is loaded above the sequence and passes PCODE_LENGTH + 2^b for   |
|              | each bit b that is 0 in PCODE_LENGTH - 1. ``LOCK_EPOCHS`` is 0,    |
|              | which counts as 1, so that a lock set at a count of 0 shows in     |
|              | ``STATUS``. The sample port moves one core cycle later once the L2 |
|              | channels have started, so that later strobes meet ``clk_half`` in  |
|              | the other phase. At the end the accumulator entries of all 14      |
|              | slots are compared with the model.                                 |
+--------------+--------------------------------------------------------------------+
| dividers     | ``LOCK_EPOCHS`` of 2 in every lane, with every satellite's         |
|              | ``STATUS`` compared in the three epochs after the start. The       |
|              | ``EPOCH_SAMPLES`` of all eight lanes after each reset. Ten cut     |
|              | three-byte reads of lane 0's ``STATUS`` across the release of a    |
|              | core reset, each of which must return data byte 0. The restart     |
|              | from the kept configuration passes chip-count marks as in          |
|              | workload.                                                          |
+--------------+--------------------------------------------------------------------+
| core_reset   | ``epoch_strobe`` held from the pin release through the ``clk_qtr`` |
|              | edge R + 16, which must not be taken. A second core reset with a   |
|              | ``START_L1`` sent as it begins, taken once the ring sees the core  |
|              | out of reset, whose start acts at the sixth sample of the first    |
|              | epoch, and the lanes' ``STATUS`` over the next three epochs.       |
+--------------+--------------------------------------------------------------------+
| ring_reset   | A read timed into the top node's first ring cycle after a short    |
|              | ring reset must be served. ``TBL_WDATA_HI`` and ``TBL_WDATA_LO``   |
|              | read back twice. A noise-free signal with no Doppler, tracked by   |
|              | one satellite of every lane, gives known prompt sums (I = -5952,   |
|              | Q = -1984), against which the lock is checked at the start, at     |
|              | exactly the threshold, after an L2 epoch one sample short (L2 lock |
|              | dropped only) and after STOP, and the accumulator must count       |
|              | exactly 8 estimates.                                               |
+--------------+--------------------------------------------------------------------+
| bias         | The four accumulator entries one bin bit away from an entry are    |
|              | written, and the entry must still read 0. L2 code biases of -16    |
|              | and +32 reach running L2 channels in lanes 5 and 6.                |
+--------------+--------------------------------------------------------------------+
| handover     | Once, sample 0 of an epoch comes one core cycle late (9 and 11     |
|              | cycles from its neighbours). A ``START_L2`` to satellite B after   |
|              | A's refused start, with both ``STATUS`` registers read before the  |
|              | boundary. The dropped ``START_L1`` on a running L1 also goes to    |
|              | lane 0 B and to lane 3 A with its loop gains changed around the    |
|              | command. Lane 3 A starts on the last chip of the sequence, and is  |
|              | restarted 50 chips before the end, which the run must reach.       |
+--------------+--------------------------------------------------------------------+

The bench's sample port can be delayed by one core cycle (``sample_late``
in the testbench module), which leaves one gap of 9 cycles. The interface
allows any strobe spacing of at least eight core cycles.

The checks for draw 5 (commit ``6b04eae``) came after the others. The
workload run writes ``PCODE_STATE`` with bit 24 flipped on eight
satellites while their ``START_L1`` is pending, and writes it back two
epochs later, since a start must use the value captured with its command.
It also places one boundary exactly on sample ``APPLY_SAMPLE`` = 32 and
reads the L1 and L2 words of all 16 satellites, which must not load on a
boundary sample. Release 1.1's ``sample_pause`` run sends 260 strobes,
one on every other ``clk_qtr`` edge, while the collector is busy after a
timeout, and compares ``EPOCH_IGNORED`` with their count.

The check for survivor 7 of the top's draw 5 came last (commit
``d4f19cf``). At the end of handover (lane 2 A) and of backpressure (lane
0 A), with the satellite stopped, the run plans the next boundary, drives
a ``START_L1`` so that the lane takes its status byte 10 to 21 core cycles
before that boundary's cycle 0, and holds the epoch after it. The ring's
order and its one register a node (interface specification, section 7.1)
give the ring edge at which the lane takes the byte, and the specification,
section 3.1, gives cycle 0 as the fourth core edge after the pins. By the
specification, section 6.1, ``command_valid`` then comes 2 to 4 core
cycles after that edge, at least four core cycles before cycle 0, so the
command acts at this boundary, once. The interface leaves the order free
inside 2 us of the strobe, so the model is not told of the command, and
``STATUS`` read 72 samples after the boundary judges it: L1 must run
(bit 0) and no ``START_L1`` may be armed (bit 4). The run ends at that
boundary, so no packet with the satellite's words is checked, and the
packet dumped at it holds the epoch before, which the command does not
touch. The run fails with a line of its own if the boundary's sample
does not come at the planned time or the command does not act there.
Both runs pass on release 1.0's and 1.1's RTL (lane 2 took the byte 19.2
and lane 0 14.4 core cycles before cycle 0), and fail with lane 2's or
lane 0's ``take`` forced to ignore the acknowledge.

9.2 Survivors
~~~~~~~~~~~~~

The survivors of the draws on the testbench of commit ``22080c6`` are
given in the following table with the check that now catches each, from
the run of that draw on commit ``6a1af36``, or with the reason why no port
shows it. A reason gives the cycle count that a test would need or the
structural argument.

+------------------+--------------------------------------+----------------------------------------------------------------+
| Level, draw, no. | Place and change                     | Check or reason                                                |
+==================+======================================+================================================================+
| lane 2, 8        | ``sync_2ff.sv:20``, reset of the     | No port. The ring-side core reset flag rises one ring cycle    |
|                  | status handshake's acknowledge       | late, in the first cycle of a ring reset only. A ring reset of |
|                  | synchronizer stuck at 0 (ring-side   | two ring cycles or more resets every reader again, and after a |
|                  | reset flag of the lane)              | one-cycle ring reset the first status copy may come one or two |
|                  |                                      | ring cycles earlier, which the specification does not fix to   |
|                  |                                      | the cycle.                                                     |
+------------------+--------------------------------------+----------------------------------------------------------------+
| lane 2, 19       | ``correlator.sv:223``, bit 4 of bank | No port. Bank 3's gate opens in exactly two read and two write |
|                  | 3's accumulator write inverted       | cycles of each sample, so the bit flips twice and every read   |
|                  |                                      | and shadow capture sees the true sum. Only ``scan_en`` high    |
|                  |                                      | breaks the pairing (a copy with ``scan_en`` raised fails at    |
|                  |                                      | ``packet tag 1 word 20``).                                     |
+------------------+--------------------------------------+----------------------------------------------------------------+
| lane 2, 24       | ``channel_control.sv:206``, bit 11   | Caught, handover (start on the last chip): ``packet tag 26     |
|                  | of the start's next chip count after | word 72 (lane 3 band-channel 0 tap 0): got ... I -37 Q 211,    |
|                  | reset inverted                       | expected ... I 2825 Q 365``. First failing run in the mutant   |
|                  |                                      | check: dividers.                                               |
+------------------+--------------------------------------+----------------------------------------------------------------+
| lane 2, 26       | ``loop_engine.sv:393``, bit 10 of    | No port. The stored output is read only in an update in which  |
|                  | satellite B's stored loop output     | L1 neither started nor ran, whose staged words are never       |
|                  | stuck at 0                           | applied (``apply_l1`` and ``apply_l2`` need the satellite to   |
|                  |                                      | have run), and a START_L2 needs L1 running at the next         |
|                  |                                      | boundary.                                                      |
+------------------+--------------------------------------+----------------------------------------------------------------+
| lane 2, 28       | ``channel_control.sv:105``, the      | Long counter. The count saturates after 16,777,216 strobes in  |
|                  | sample counter's full flag held at 0 | one epoch, 126.3 ms of simulated time, 48 to 117 minutes at    |
|                  |                                      | the bench's speed.                                             |
+------------------+--------------------------------------+----------------------------------------------------------------+
| lane 2, 29       | ``correlator.sv:164``, the           | Long counter. An accumulator saturates after at least          |
|                  | accumulator overflow compare stuck   | 8,388,608 / 48 = 174,763 samples in one epoch, 1.316 ms, 26 to |
|                  | at 0                                 | 53 s for that epoch alone.                                     |
+------------------+--------------------------------------+----------------------------------------------------------------+
| lane 2, 93 (c)   | ``channel_control.sv:83``,           | No legal input. The register inverts itself in the one hold    |
|                  | ``operand_epoch`` inverted           | cycle between the sample step and the operand load two cycles  |
|                  |                                      | later, and the load reads it inverted again. Only strobes in   |
|                  |                                      | adjacent core cycles, which the interface forbids, show it.    |
+------------------+--------------------------------------+----------------------------------------------------------------+
| lane 2, 97 (c)   | ``loop_engine.sv:147``, ``count !=   | Caught, ring_reset (known prompt) and workload: ``read node 1  |
|                  | 0`` stuck at 1 in the lock status    | address 0x08: status 01 data 0x00000005, model 0x00000001``.   |
|                  |                                      | First failing run in the mutant check: ring_reset.             |
+------------------+--------------------------------------+----------------------------------------------------------------+
| lane 3, 20       | ``correlator.sv:73``, ``dump_ready`` | Caught, handover (skewed boundary): ``packet tag 13 word 12    |
|                  | stuck at 0 in the dump request       | (lane 0 band-channel 2 tap 0): got ... I 2739 Q 313, expected  |
|                  |                                      | ... I 2743 Q 317``. First failing run in the mutant check:     |
|                  |                                      | workload.                                                      |
+------------------+--------------------------------------+----------------------------------------------------------------+
| lane 3, 29       | ``lane_ring_node.sv:319``,           | No port. The same reset clears the command bits to 000, and    |
|                  | ``command_valid`` set during core    | channel control, in the same reset, acts only on set bits. It  |
|                  | reset                                | is equivalent, but the proof was undecided.                    |
+------------------+--------------------------------------+----------------------------------------------------------------+
| lane 3, 103 (c)  | ``ring_port.sv:69``, ``in_valid``    | Caught, ring_reset: ``read sent into the first ring cycle      |
|                  | stuck at 1 in the framing            | after a ring reset was dropped``. First failing run in the     |
|                  |                                      | mutant check: ring_reset.                                      |
+------------------+--------------------------------------+----------------------------------------------------------------+
| lane 4, 1        | ``correlator.sv:215``, bit 13 of     | Caught, handover (skewed boundary): ``packet tag 10 word 18    |
|                  | bank 3's shadow inverted             | (lane 0 band-channel 3 tap 0): got ... I 10159 Q -33, expected |
|                  |                                      | ... I 1967 Q -33``. First failing run in the mutant check:     |
|                  |                                      | handover.                                                      |
+------------------+--------------------------------------+----------------------------------------------------------------+
| lane 4, 8        | ``pcode_gen.sv:40``, bit 21 of the   | Caught, workload (sequence end): ``packet tag 5 word 0 (lane 0 |
|                  | chip count after an advance inverted | band-channel 0 tap 0): got ... I 2413 Q -167, expected ... I   |
|                  |                                      | 2631 Q -49``. First failing run in the mutant check: workload. |
+------------------+--------------------------------------+----------------------------------------------------------------+
| lane 4, 10       | ``chip_history.sv:34``, ``position < | Caught, bias (negative L2 code bias): ``packet tag 15 word 126 |
|                  | 0`` stuck at 0 in the L2 offset      | (lane 5 band-channel 1 tap 0): got ... I 930 Q 286, expected   |
|                  |                                      | ... I -38 Q -62``. First failing run in the mutant check:      |
|                  |                                      | bias.                                                          |
+------------------+--------------------------------------+----------------------------------------------------------------+
| lane 4, 12       | ``dump_readout.sv:136``, ``ran_l1``  | No port. That is bit 60 of the satellite word, which the top's |
|                  | of satellite A stuck at 1 in the     | collector does not take (it takes head bits 4 and 2, the slot  |
|                  | satellite word                       | and the estimate). It reaches only the word index, whose write |
|                  |                                      | is disabled for satellite words.                               |
+------------------+--------------------------------------+----------------------------------------------------------------+
| lane 4, 15       | ``lane_ports.sv:48``, reset value of | Caught, dividers (``EPOCH_SAMPLES`` after reset): ``read node  |
|                  | the sample strobe register inverted  | 1 address 0x24: status 01 data 0x0000007b, model 0x0000007a``. |
|                  |                                      | First failing run in the mutant check: dividers.               |
+------------------+--------------------------------------+----------------------------------------------------------------+
| lane 4, 20       | ``channel_control.sv:104``, bit 20   | Long counter. Bit 20 rises after 1,048,576 strobes in one      |
|                  | of the sample count stuck at 0       | epoch, 7.9 ms, 179 to 439 s against the 40 s of all runs.      |
+------------------+--------------------------------------+----------------------------------------------------------------+
| lane 4, 21       | ``channel_control.sv:206``, the      | Caught, handover (start on the last chip): ``read node 4       |
|                  | start's period-end compare stuck at  | address 0x09: status 01 data 0x056b9f86, model 0x056b9f53``.   |
|                  | 0                                    | First failing run in the mutant check: handover.               |
+------------------+--------------------------------------+----------------------------------------------------------------+
| lane 4, 30       | ``channel_control.sv:298``, bit 0 of | Caught, workload (late sample port): ``packet tag 10 word 18   |
|                  | satellite B's L2 code bias inverted  | (lane 0 band-channel 3 tap 0): got ... I 3162 Q -686, expected |
|                  | on its hold path                     | ... I 3210 Q -714``. First failing run in the mutant check:    |
|                  |                                      | workload.                                                      |
+------------------+--------------------------------------+----------------------------------------------------------------+
| lane 4, 94 (c)   | ``channel_control.sv:105``, reset    | Caught, dividers: ``read node 1 address 0x24: status 01 data   |
|                  | value of the full flag inverted      | 0x00000000, model 0x0000007a``. First failing run in the       |
|                  |                                      | mutant check: dividers.                                        |
+------------------+--------------------------------------+----------------------------------------------------------------+
| lane 4, 97 (c)   | ``loop_engine.sv:429``, satellite    | No port. The last write of B's turn uses B's own values, so    |
|                  | B's L2 start word written in every   | the register is right at the boundary, the only time it is     |
|                  | phase but ``PHASE_WORDS``            | read. Wrong values stand only in samples 5 to 9 after a        |
|                  |                                      | boundary, and boundaries are at least 496 samples apart.       |
+------------------+--------------------------------------+----------------------------------------------------------------+
| lane 4, 107 (c)  | ``channel_control.sv:189``,          | Caught, handover (dropped START_L1 to lane 0 B): ``read node 1 |
|                  | ``command_sat`` stuck at 0 in        | address 0x08: 0x00000001, model 0x00000081``. First failing    |
|                  | satellite A's command decode         | run in the mutant check: handover.                             |
+------------------+--------------------------------------+----------------------------------------------------------------+
| top 2, 0         | ``correlator.sv:179``, bit 16 of the | Long counter, as lane 2, 29: it needs an accumulator to        |
|                  | saturated sum inverted (lane 6)      | saturate, 1.316 ms in one epoch.                               |
+------------------+--------------------------------------+----------------------------------------------------------------+
| top 2, 2         | ``loop_engine.sv:147``,              | Caught, ring_reset and workload (accumulator counts):          |
|                  | ``estimate_ok`` stuck at 1 (lane 4   | ``accumulator entry 0x70: 0x0000000000000009, model            |
|                  | A)                                   | 0x0000000000000008``. First failing run in the mutant check:   |
|                  |                                      | ring_reset.                                                    |
+------------------+--------------------------------------+----------------------------------------------------------------+
| top 2, 8         | ``status_snapshot.sv:78``,           | Caught, dividers (cut reads): ``cut STATUS read 2 of lane 0    |
|                  | ``copy_valid`` not cleared at core   | across core reset came back as '{'h81, 'h8, 'h1}, expected     |
|                  | reset (lane 0)                       | '{'h81, 'h8, 'h0}``. First failing run in the mutant check:    |
|                  |                                      | dividers.                                                      |
+------------------+--------------------------------------+----------------------------------------------------------------+
| top 2, 13        | ``channel_control.sv:205``, lane     | Caught, dividers (lock with ``LOCK_EPOCHS`` 2): ``read node 8  |
|                  | configuration bit of lane 7 B stuck  | address 0x18: status 01 data 0x00000001, model 0x00000005``.   |
|                  | at 1                                 | First failing run in the mutant check: dividers.               |
+------------------+--------------------------------------+----------------------------------------------------------------+
| top 2, 17        | ``pcode_gen.sv:47``, bit 8 of the    | Caught, workload (chip-count mark 5,110,256): ``packet tag 5   |
|                  | count in the period-end compare      | word 180 (lane 7 band-channel 2 tap 0): got ... I 2414 Q 894,  |
|                  | stuck at 0 (lane 7 B)                | expected ... I 3574 Q 230``. First failing run in the mutant   |
|                  |                                      | check: workload.                                               |
+------------------+--------------------------------------+----------------------------------------------------------------+
| top 2, 19        | ``reset_control.sv:73``, the hold-   | Caught, core_reset (epoch strobe through the release):         |
|                  | count term of the core reset stuck   | ``dump_tvalid asserted before any buffer could have been       |
|                  | at 0                                 | filled``. First failing run in the mutant check: core_reset.   |
+------------------+--------------------------------------+----------------------------------------------------------------+
| top 2, 30        | ``sram_256x64.sv:17``, address bit 1 | Caught, bias (neighbouring bins): ``accumulator entry 0x53:    |
|                  | of the bias accumulator stuck at 1   | 0xacc0000100000202, model 0x0000000000000000``. First failing  |
|                  |                                      | run in the mutant check: bias.                                 |
+------------------+--------------------------------------+----------------------------------------------------------------+
| top 2, 90 (c)    | ``loop_engine.sv:474``, the Doppler- | Caught, ring_reset and workload (accumulator counts):          |
|                  | phase condition of                   | ``accumulator entry 0x70: 0x0000000000000007, model            |
|                  | ``lock_before_l1`` stuck at 0 (lane  | 0x0000000000000008``. First failing run in the mutant check:   |
|                  | 4)                                   | ring_reset.                                                    |
+------------------+--------------------------------------+----------------------------------------------------------------+
| top 2, 91 (c)    | ``channel_control.sv:243``,          | Caught, workload (late sample port): ``read node 1 address     |
|                  | ``sat_started_l1`` of lane 0 B       | 0x18: status 01 data 0x00000003, model 0x0000000b``. First     |
|                  | inverted on its hold path            | failing run in the mutant check: workload.                     |
+------------------+--------------------------------------+----------------------------------------------------------------+
| top 2, 107 (c)   | ``channel_control.sv:286``, lane 3   | Caught, handover (gains changed around a dropped START_L1):    |
|                  | A's gains loaded at every edge       | ``read node 4 address 0x0b: status 01 data 0x09d984cb, model   |
|                  |                                      | 0x09d98431``. First failing run in the mutant check: handover. |
+------------------+--------------------------------------+----------------------------------------------------------------+
| top 3, 1         | ``sync_2ff.sv:20``, reset value of   | No port. The flag rises one core cycle early and the ring's    |
|                  | the first flop of lane 3's reset-    | reset status may end one ring cycle sooner, an edge the        |
|                  | seen synchronizer inverted           | specification does not give. The flag still stays up 18 core   |
|                  |                                      | cycles, longer than a ring period.                             |
+------------------+--------------------------------------+----------------------------------------------------------------+
| top 3, 7         | ``loop_engine.sv:379``, bit 26 of    | No port, as lane 2, 26.                                        |
|                  | lane 5 B's stored loop output        |                                                                |
|                  | inverted at reset                    |                                                                |
+------------------+--------------------------------------+----------------------------------------------------------------+
| top 3, 19        | ``chip_history.sv:70``, lane 7 A's   | No legal input. The window follows a bias loaded in cycle 0    |
|                  | L2 window loaded at every edge       | and is read in cycles 6 and 7, and the next history shift      |
|                  |                                      | comes at the next strobe, so a difference needs strobes at     |
|                  |                                      | most 4 core cycles apart.                                      |
+------------------+--------------------------------------+----------------------------------------------------------------+
| top 3, 25        | ``status_snapshot.sv:52``, bit 71 of | Long counter. It needs 64 timeouts without a core reset, at    |
|                  | the top's status copy stuck at 0     | most one per epoch of 992 ``clk_qtr`` cycles, 239 us of        |
|                  | (``TIMEOUT_COUNT`` bit 6)            | simulated time, 5.7 to 13 s.                                   |
+------------------+--------------------------------------+----------------------------------------------------------------+
| top 3, 90 (c)    | ``pcode_gen.sv:40``, lane 7 A's      | Caught, workload (sequence end): ``packet tag 6 word 168 (lane |
|                  | period end stuck at 0                | 7 band-channel 0 tap 0): got ... I 945 Q 261, expected ... I   |
|                  |                                      | 4199 Q 1239``. First failing run in the mutant check:          |
|                  |                                      | workload.                                                      |
+------------------+--------------------------------------+----------------------------------------------------------------+
| top 3, 94 (c)    | ``loop_engine.sv:412``, lane 5 B's   | Caught, ring_reset (``STATUS`` after STOP): ``read node 6      |
|                  | L1 lock count not cleared at stop or | address 0x18: status 01 data 0x00000004, model 0x00000000``.   |
|                  | start                                | First failing run in the mutant check: ring_reset.             |
+------------------+--------------------------------------+----------------------------------------------------------------+
| top 3, 97 (c)    | ``channel_control.sv:194``,          | Caught, handover (dropped START_L1 to lane 0 B): ``read node 1 |
|                  | ``~sat_run_l1`` stuck at 1 in lane 0 | address 0x18: status 01 data 0x00000003, model 0x0000000f``.   |
|                  | B's start                            | First failing run in the mutant check: handover.               |
+------------------+--------------------------------------+----------------------------------------------------------------+
| top 3, 103 (c)   | ``command_handshake.sv:69``, lane    | No port. In every core reset that the ring sees, the ring-side |
|                  | 6's status handshake ``armed`` stuck | reset has withdrawn the request before the stale acknowledge,  |
|                  | at 1                                 | so no copy is made. Only a core reset shorter than the ring's  |
|                  |                                      | sampling differs, whose outcome is not specified.              |
+------------------+--------------------------------------+----------------------------------------------------------------+
| top 4, 19        | ``top_ring_node.sv:291``, write      | Caught, ring_reset (table data read back): ``read node 0       |
|                  | enable of ``TBL_WDATA_HI`` inverted  | address 0x12: status 01 data 0xa5f03c1e, model 0x5a0fc3e1``.   |
|                  |                                      | First failing run in the mutant check: ring_reset.             |
+------------------+--------------------------------------+----------------------------------------------------------------+
| top 4, 20        | ``status_snapshot.sv:66``, reset     | Caught, workload: ``read node 5 address 0x1a: status 01 data   |
|                  | value of bit 83 of lane 4's status   | 0x09aff716, model 0x01aff716``. First failing run in the       |
|                  | copy inverted                        | mutant check: workload.                                        |
+------------------+--------------------------------------+----------------------------------------------------------------+
| top 4, 22        | ``clock_gate.sv:13``, lane 3's bank  | No port in a zero-delay simulation. The bank's registers take  |
|                  | 0 gate clocked on the inverted clock | the same data half a cycle early, and no reader samples them   |
|                  |                                      | at the edge where they change (the next read comes at least 7  |
|                  |                                      | core cycles later). It is a timing fault.                      |
+------------------+--------------------------------------+----------------------------------------------------------------+
| top 4, 31        | ``loop_engine.sv:125``, bit 7 of the | Caught, ring_reset (L2 epoch one sample short): ``read node 2  |
|                  | magnitude of a negative IP inverted  | address 0x18: status 01 data 0x0000000f, model 0x00000007``.   |
|                  | (lane 1)                             | First failing run in the mutant check: ring_reset.             |
+------------------+--------------------------------------+----------------------------------------------------------------+
| top 4, 90 (c)    | ``bias_engine.sv:194``, reset value  | No port. The write-back in the first ``clk_half`` cycle meets  |
|                  | of the write-back valid inverted     | the clear sweep, which wins the accumulator port and holds it  |
|                  |                                      | for 256 cycles.                                                |
+------------------+--------------------------------------+----------------------------------------------------------------+
| top 4, 95 (c)    | ``channel_control.sv:84``, reset     | No port. The extra step loads values that every consumer       |
|                  | value of lane 4's sample step        | ignores while the channel is stopped, and the first real       |
|                  | inverted                             | sample loads them again. Only the design's assertion           |
|                  |                                      | ``a_no_overlap``, which the mutant check drops, fails with it. |
+------------------+--------------------------------------+----------------------------------------------------------------+
| top 4, 101 (c)   | ``dump_readout.sv:91``, lane 5's     | No port. Lane 5's report starts one ``clk_qtr`` cycle early    |
|                  | report starts when its wait count is | and still ends before lane 6's. The packet and the fill's      |
|                  | 1                                    | close do not change, and a lane's cycle 0 may fall one cycle   |
|                  |                                      | after D, so only a fill timeout placed on that cycle could     |
|                  |                                      | tell, within the tolerance that the specification allows.      |
+------------------+--------------------------------------+----------------------------------------------------------------+
| top 4, 103 (c)   | ``loop_engine.sv:400``, the          | Redundant. ``started_l1`` needs L1 stopped before the          |
|                  | ``started_l1`` term of lane 6 B's L2 | boundary, so L2 was stopped too and cannot start at that       |
|                  | lock-count clear stuck at 0          | boundary, and the run-state term already clears the count.     |
+------------------+--------------------------------------+----------------------------------------------------------------+
| top 4, 105 (c)   | ``correlator.sv:51``, reset value of | Caught, core_reset (START_L1 during a reset): ``packet tag 2   |
|                  | lane 7's ``dump_ready`` inverted     | word 180 (lane 7 band-channel 2 tap 0): got ... I 93 Q -357,   |
|                  |                                      | expected ... I 42 Q -320``. First failing run in the mutant    |
|                  |                                      | check: core_reset.                                             |
+------------------+--------------------------------------+----------------------------------------------------------------+
| top 4, 108 (c)   | ``pcode_gen.sv:30``, bit 13 of lane  | Caught, handover (restart 50 chips before the end): ``packet   |
|                  | 3 A's chip count stuck at 0          | tag 25 word 72 (lane 3 band-channel 0 tap 0): got ... I 1486 Q |
|                  |                                      | 374, expected ... I 2210 Q 274``. First failing run in the     |
|                  |                                      | mutant check: workload.                                        |
+------------------+--------------------------------------+----------------------------------------------------------------+

Lane draw 2 stays one mutant below the first bar. Its five survivors over
all modules are two long counters, a mutant that shows only while a clock
gate's test pin is high, one that no legal input reaches and a ring-reset
race that the specification does not fix to the cycle. Mutant 19 of that
draw changes only what the bank's clock gate passes while ``scan_en`` is
high, which the sign-off command sets aside by rule, but its proof was
undecided after 8 frames, so the command counts it as a survivor.

9.3 Time
~~~~~~~~

The simulated time of each run, and the sum of the simulator's wall
time in the sign-off command's bench check, are given in the following
table for release 1.1's testbench (commit ``22080c6``, clean sign-off run
of release 1.1) and the testbench of commit ``6b04eae`` (bench checks of
the three configurations side by side on a loaded machine, so the wall
times are high). The lane's seven runs are the first seven of the top's.

==============  ================  ================  ================
Run             22080c6 (us)      6b04eae (us)      d4f19cf (us)
==============  ================  ================  ================
workload        95                104               104
dividers        60                67                67
core_reset      50                65                65
ring_reset      53                92                92
backpressure    47                47                55
bias            103               109               109
handover        122               135               142
sample_pause    49                51                51
timeout_limit   60                60                60
timeout_stall   51                51                51
timeout_resets  74                74                74
==============  ================  ================  ================

=================================  ===============  ===============  ===============
Bench check, sum of wall times     22080c6          6b04eae          d4f19cf
=================================  ===============  ===============  ===============
lane (7 runs)                      11.0 s           18.8 s           19.5 s
release 1.0 top (7 runs)           13.8 s           17.0 s           13.6 s
release 1.1 top (11 runs)          22.4 s           25.6 s           26.4 s
=================================  ===============  ===============  ===============

The wall times of commit ``d4f19cf`` come from the sign-off command's
bench checks run on the development tree while a whole sign-off run and
a mutant check ran beside them (lane and release 1.1 top with
``gatesim``, release 1.0 top alone after them). All stay under the 40 s
of the design description. The 7 runs take 634 us of simulated time
against 530 us before (20% more), and the 11 runs 870 us against 764 us
(14% more).

9.4 Runs
~~~~~~~~

The runs named in this section are sign-off command runs with ``--only
mutants`` (and ``coverage`` for D1), each in a clone of its commit and a
folder of its own. They are given in the following table, and their record
is "Mutant draws 2 to 6".

=======  ==================================  =====================================
Run      Commit                              Draws
=======  ==================================  =====================================
before   ``22080c6``                         2, 3 and 4 at both levels
after    ``6a1af36``                         2, 3 and 4 at both levels
D1       ``6a1af36`` and ``6b04eae``         default draw and coverage, both levels
D5       ``6a1af36``; top also ``6b04eae``   5 at both levels
         and ``d4f19cf`` (D5 final)
D-final  ``d4f19cf``                         2 to 6 at both levels
D6       ``6a1af36`` and ``6b04eae``         6 at both levels
=======  ==================================  =====================================

--------------------------
10 Release 1.1.1 testbench
--------------------------

Release 1.1.1 corrects the start of the collector's fill age
(``doc/design_review.rst``, V3 and V4). Its testbench is release 1.1's
with the patch ``eco/04_fill_age_bench.patch``, and its sign-off bench
(design description ``designs/cicely_trk_eco2.json``) has twelve runs:
release 1.1's eleven and ``timeout_edge``. The lane's bench and release
1.1's bench are unchanged.

10.1 Model and monitor
~~~~~~~~~~~~~~~~~~~~~~

A fill with a buffer that times out now always runs its completion in
the model: the load cycle, one step per lane and one cycle per marker,
so nine cycles when only satellite words are missing. ``STATUS`` bit 2
and the collector's busy state last through them, and the full flag
stays as the last dump word set it. ``timeout_limit`` reads ``STATUS``
inside that window, in the fill whose limit of 860 cuts only lane 7's
satellite words. The status copy is refreshed every 60 ns and the
completion lasts about 34 ns, so the run pauses the samples after the
acceptance, times the status copies by ``EPOCH_IGNORED`` during a burst
of ignored strobes, places the delivery so that a copy falls inside the
completion, and compares the value with the model at that edge (mask
0xC7). In the simulator the copy fell four edges after the close and
read 0x8D. With the model's old completion the run fails with the first
line below, and with the read sent one copy later with the second.

::

    BENCH FAIL: timeout_limit at 50373.3 ns: STATUS 0x8d in the completion (close + 4), model 0x89 (mask 0xc7)
    BENCH FAIL: timeout_limit at 50433.3 ns: STATUS 0x89 in the completion (close + 4), model 0x8d (mask 0xc7)

The stream monitor now prints the simulator's time in ns, as the rest of
the bench does.

10.2 Collector unit testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A copy of the epoch port's logic drives ``epoch_accepted`` and
``epoch_delivered`` as the top does, and A is the edge that captures the
strobe. The reference sets the age to 1 at A, starts the fill at A + 1,
and takes the delivery at the first edge at which the delivery flag is
set while the epoch is accepted. The lanes can send a chosen lane's words
late from a chosen word on, so that a word is counted at a chosen edge.
After a failed case the unit and the reference are reset and the run
goes on, so that its end lists every failed case. The new cases are
given in the following table, for limits L of 896 and 920.

+-----------------------------+-----------------------------------------------------------+
| Case                        | Expected                                                  |
+=============================+===========================================================+
| Delivery at A + L - 1,      | The first closes whole. The other two time out at A + L   |
| A + L and A + L + 1         | with every word marked.                                   |
+-----------------------------+-----------------------------------------------------------+
| Lane 7's word 25 counted at | Satellite word B is the fill's last word. At D + L - 1 it |
| D + L - 1, D + L and        | closes the fill whole, at D + L it is counted on the      |
| D + L + 1                   | timeout edge and lane 7 counts as missing, and at D + L + |
|                             | 1 it is late. No marker is written, and the completion    |
|                             | takes 9 cycles.                                           |
+-----------------------------+-----------------------------------------------------------+
| Lane 7's word 23 counted at | At D + L the dump word is written on the timeout edge and |
| D + L and D + L + 1         | no marker is needed. At D + L + 1 it is late, and one     |
|                             | marker is written.                                        |
+-----------------------------+-----------------------------------------------------------+
| Sample captured at A + 1c   | The tagged sample leaves the west register before A + 1,  |
| and A + 2c (core edges)     | so D = A + 1. With lane 3 withheld at L = 896 the fill    |
|                             | times out at A + 897, and the window ends at A + 929.     |
|                             | With limit 547 the timeout is at A + 548.                 |
+-----------------------------+-----------------------------------------------------------+
| Sample captured at A + 3c   | D = A + 2 and the timeout at A + 898, as in release 1.1.  |
+-----------------------------+-----------------------------------------------------------+

The cases of release 1.1 stay, with their figures counted from the new
A where A is their origin. ``make collector-unit`` passed on release
1.1.1 with the closing lines below (39 packets, 61,235,047 ``clk_qtr``
edges, 36 to 44 s).

::

    delivery at A + 895: TIMEOUT_COUNT 0, MISSING_LANES 0x00, whole at A + 1762, fill end A + 1762, window end A + 1823, busy end A + 1823, 0 markers
    delivery at A + 896: TIMEOUT_COUNT 1, MISSING_LANES 0xff, timeout at A + 896, fill end A + 1097, window end A + 1824, busy end A + 1824, 192 markers
    delivery at A + 897: TIMEOUT_COUNT 2, MISSING_LANES 0xff, timeout at A + 896, fill end A + 1097, window end A + 1825, busy end A + 1825, 192 markers
    delivery at A + 920: TIMEOUT_COUNT 3, MISSING_LANES 0xff, timeout at A + 920, fill end A + 1121, window end A + 1848, busy end A + 1848, 192 markers
    lane 7 word 25 at D + 919: TIMEOUT_COUNT 4, MISSING_LANES 0xff, whole at D + 920, fill end D + 920, window end D + 928, busy end D + 928, 0 markers
    lane 7 word 25 at D + 920: TIMEOUT_COUNT 5, MISSING_LANES 0x80, timeout at D + 920, fill end D + 929, window end D + 928, busy end D + 929, 0 markers
    lane 7 word 23 at D + 921: TIMEOUT_COUNT 8, MISSING_LANES 0x80, timeout at D + 920, fill end D + 930, window end D + 928, busy end D + 930, 1 markers
    sample at A + 1c, limit 896: TIMEOUT_COUNT 18, MISSING_LANES 0x08, timeout at A + 897, fill end A + 930, window end A + 929, busy end A + 930, 24 markers
    sample at A + 3c, limit 896: TIMEOUT_COUNT 20, MISSING_LANES 0x08, timeout at A + 898, fill end A + 931, window end A + 930, busy end A + 931, 24 markers
    65537 timeouts in all, TIMEOUT_COUNT 65535
    39 packets checked, 702 satellite words served, 61235047 clk_qtr edges, 0 errors
    PASS  collector unit

With ``COLLECTOR_PATCH=tests/cases/collector_release_1_1.patch``, which
puts release 1.1's fill age and delivery back into a copy of the
collector, the check fails in the cases that start from A or see the
delivery at A + 1, and passes in those that start from D and in the
sample at A + 3c. Its first and last lines were:

::

    FAIL  collector unit: BENCH FAIL: delivery at A + 896: TIMEOUT_COUNT 0, expected 1 at edge 4600
    BENCH FAIL: 8522 errors, failed cases: delivery at A + 896; delivery at A + 897; delivery at A + 920; delivery at A + 921; sample at A + 1c, limit 547; sample at A + 1c, limit 896; sample at A + 2c, limit 896; raise copied at T; delivery at A + 65635

With ``tests/cases/collector_no_saturation.patch`` it still fails, with
``FAIL  collector unit: BENCH FAIL: TIMEOUT_COUNT saturation:
TIMEOUT_COUNT 0, expected 65535 at edge 61233625``.

The main bench's ``timeout_edge`` fails on release 1.1's collector with
this bench (``BENCH FAIL: timeout_edge at 25683.3 ns: read node 0 address
0x08: 0x00000000, expected 0x00000001``) and passes on release 1.1.1
(7 packets checked, 4,581 samples, 47,498 core cycles).

10.3 Commands on the four-cycle rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two ``START_L1`` commands in ``bias``, before its last core reset, are
placed against a boundary from the ring's timing (one register a node,
in the order of the interface specification, section 7.1), the crossing
of 2 to 4 core cycles of the specification, section 6.1, and cycle 0 at
the fourth core edge after the pins (section 3.1). The bench moves the
boundary sample by up to 100 samples and picks the ring edge, so that
the lane takes the status byte inside a window of 0.2 core cycles. The
measured placement is given in the following table.

+--------------------------+--------------------------------+------------------------------------+
| Command                  | Status byte before cycle 0     | Judged                             |
+==========================+================================+====================================+
| Lane 7, satellite B,     | 5.44 to 5.53 core cycles       | Any crossing of 2 to 4 cycles puts |
| short of the rule        | (seeds 1 to 3), 5.51 in the    | ``command_valid`` 3 cycles or fewer|
|                          | sign-off bench                 | before cycle 0, so it must act at  |
|                          |                                | the later boundary: ``STATUS`` 0x10|
|                          |                                | (armed) after the first boundary,  |
|                          |                                | 0x01 after the second, and the     |
|                          |                                | model's words and packets then.    |
+--------------------------+--------------------------------+------------------------------------+
| Lane 3, satellite A,     | 6.43 to 6.51 core cycles, 6.50 | ``command_valid`` falls 4.00 cycles|
| on the rule              | in the sign-off bench          | before cycle 0 with this RTL's     |
|                          |                                | crossing. The interface leaves the |
|                          |                                | order free there, so the run       |
|                          |                                | judges only that the command acts  |
|                          |                                | exactly once, at one of the two    |
|                          |                                | boundaries.                        |
+--------------------------+--------------------------------+------------------------------------+

The crossing was measured at 2.43 to 2.53 core cycles in a scratch copy
of the RTL with prints. The checks fail with a synchronizer one flop
shorter (``START_L1 short of the rule acted at the boundary, STATUS
0x01``), with the boundary's clear winning over the arming (``... is not
armed for the next boundary, STATUS 0x00``), and with the acknowledge
ignored (``START_L1 on the rule acted at the boundary and is armed again,
STATUS 0x11``). A command taken one cycle later stays inside the
specified crossing and passes, as it must. The RTL's crossing never
reaches the specified 4 cycles, so a take one cycle later can't be told
from the ports. ``bias`` runs 11 us longer (120 us).

10.4 Figures
~~~~~~~~~~~~

The sign-off bench check of release 1.1.1 passed all twelve runs, with
27.1 s of simulator time in all on a loaded machine (development tree,
commit ``ce75007``). The default mutant draw and coverage of release
1.1.1's top, from the clean sign-off run of the release
(``runs/release_1_1_1.rst``), are given in the following table against
release 1.1's.

==============================  ===================  ===================
Figure                          Release 1.1          Release 1.1.1
==============================  ===================  ===================
Mutants caught, all modules     28 of 30             28 of 30
Mutants caught, control logic   18 of 20             18 of 20
Line coverage                   99.48% (1521/1529)   99.48% (1523/1531)
Branch coverage                 97.93% (615/628)     97.93% (616/629)
==============================  ===================  ===================

The survivors are release 1.1's four (16, 20, 96 and 100, section 4),
none of them in the collector. The two lines of the collector that the
top's bench leaves uncovered are the fill age's hold at 65,535 and the
saturation of ``TIMEOUT_COUNT``, which only the unit testbench reaches.

Line coverage is below 99.5%, the figure to which the records of release
1.1 round its 99.477%: release 1.1.1 keeps release 1.1's figure to the
third decimal (99.477% in both) and adds two covered lines, but
99.5% would need 1,524 of the 1,531 lines. The nearest uncovered line is
the fill age's hold at 65,535, which the top reaches only 65,535
``clk_qtr`` cycles (247 us) after the last acceptance or delivery. The
sign-off bench already has the twelve runs that the sign-off command
allows, and that idle time, added to a run, would take about 7 s of the
40 s that all runs may take together (the runs simulate 25 to 42 us a
second, ``signoff run --only bench`` of commit ``bc8747f``), and far
longer in the gate-level runs and in each mutant. The bench is
therefore left as it is, and the line stays uncovered at the top.
Branch coverage, 97.93%, is above 97.9%.

-----------------------------------
11 Clock gate cases of release 1.2
-----------------------------------

The clock gates of release 1.2 (Cicely-TRK tracking array specification,
section 18.3) must leave the function at the ports as it is. Release
1.1.1's runs judge most of it, and the directed cases that the
specification lists for the gates (section 18.7) form a testbench of their
own, ``cicely_trk_gating_tb`` in ``tests/gating``. Its case class extends
release 1.1.1's ``trk_bench``, whose files it uses unchanged, so the
checks of section 1 run in every case and every packet is compared with
the model word for word. The design stands once as ``dut``, with the
clocks and resets of ``cicely_trk_tb``. A case is chosen with ``+case=``
and runs from seed 1. Its watchdog is 200 us, and ``+watchdog_us=``
changes it.

The testbench module can delay the sample port by zero to three core
cycles, so that the tagged sample reaches the west register at any core
phase of ``clk_qtr``. A case that finds a wrong value prints ``BENCH
FAIL:`` with the case, the time and the expected value, and ends with
``$fatal``. A passing case prints ``BENCH PASS``.

11.1 Signals
~~~~~~~~~~~~

Cases that need L1 and L2 locked track probes instead of the bench's
random satellites. A probe is a signal of amplitude 1.5 with noise of
standard deviation 0.5, and all probes of a case share one code state on slots four or
more apart. Over the 496 samples of an epoch at the minimum interval, a
signal of an unrelated code state leaks 10 to 20% of its prompt into the
channel of a slot one or two away (measured with that signal alone).
Seven of sixteen random satellites then failed to lock on their first
whole epoch, and four of fourteen on fourteen different slots. Between
probes the leak is bounded by the carrier offset alone, about 4% at
2.25 MHz, so every channel locks on its first whole epoch in both
simulators, whose random streams differ. Satellites A and B of one lane
always track different probes, so that an exchange of their banks
shows.

11.2 Cases
~~~~~~~~~~

The cases are listed in the following table with the gates that each
exercises and what it checks beyond section 1. Section numbers refer to
the Cicely-TRK tracking array specification, and "interface" to the
Cicely-TRK interface specification.

+-----------------+---------------+--------------------------------------------------------+-----------------+
| Case            | Gates         | Checks                                                 | Sections        |
+=================+===============+========================================================+=================+
| stop_one        | CG-L2, CG-L11 | Satellites A and B of lanes 0 and 5 run on L1 and L2.  | 4.5, 6.2, 5.1   |
|                 |               | STOP acts on B of lane 0 and A of lane 5 at one        |                 |
|                 |               | boundary. That boundary's packet holds sums in all 8   |                 |
|                 |               | band-channels, and in the packets of the next two      |                 |
|                 |               | boundaries every tap of the 4 stopped band-channels    |                 |
|                 |               | is 0 while the 4 running ones hold sums.               |                 |
+-----------------+---------------+--------------------------------------------------------+-----------------+
| bias_frames     | CG-T4, CG-L10 | Satellites A and B of lane 0 run on L1 and L2, B of    | 7, 8.2,         |
|                 |               | lane 6 on L1. In three epochs the table entry of A, of | interface 6.2   |
|                 |               | B and of both changes after lane 0 has reported, with  |                 |
|                 |               | new code and carrier biases on both bands and a last   |                 |
|                 |               | byte that is never 0. The packets two boundaries on    |                 |
|                 |               | show each frame's biases.                              |                 |
+-----------------+---------------+--------------------------------------------------------+-----------------+
| all_lanes       | CG-T4, CG-T7, | All 16 satellites run on L1 and L2 on four probes,     | 5.2, 5.5, 10,   |
|                 | CG-T8         | with the workload's two short loop gains swapped       | interface 10.1  |
|                 |               | between even and odd lanes. Every satellite gives a    |                 |
|                 |               | valid estimate in two epochs at the minimum interval.  |                 |
|                 |               | The four accumulator entries equal the model's, with a |                 |
|                 |               | count of 8 and sums that are not 0, from an L2 code    |                 |
|                 |               | bias one sample off L1's. After the next update every  |                 |
|                 |               | satellite's ``STATUS`` and words equal the model's.    |                 |
+-----------------+---------------+--------------------------------------------------------+-----------------+
| table_read      | CG-T2         | A read returns a nonzero bias table entry. After a     | 10, 12.1, 12.2, |
|                 |               | ring reset alone, ``TBL_RDATA`` reads 0 as the first   | interface 9,    |
|                 |               | access, and again after a table write. The next read   | 10.1            |
|                 |               | returns its entry, which a core reset keeps. A read    |                 |
|                 |               | posted during the next clear sweep, while lane 0's two |                 |
|                 |               | reports wait in the queue, is seen pending with the    |                 |
|                 |               | sweep running and returns its entry. The accumulator   |                 |
|                 |               | entry written before reads 0.                          |                 |
+-----------------+---------------+--------------------------------------------------------+-----------------+
| first_report    | CG-T7, CG-T8  | The first epoch strobe after a core reset is captured  | 5.5, 7, 9.1,    |
|                 |               | at R + 20, so lane 0's satellite words reach the       | 10, 12.1        |
|                 |               | engine during the clear sweep. Its report fetches the  |                 |
|                 |               | slot 0 entry for every satellite. A and B of lane 0    |                 |
|                 |               | and A of lane 7 start at the next boundary and run on  |                 |
|                 |               | those biases. The first packet (tag 0) holds only      |                 |
|                 |               | zeros.                                                 |                 |
+-----------------+---------------+--------------------------------------------------------+-----------------+
| epoch_phases    | CG-T8         | One satellite per lane on L1. Four boundaries at the   | 3.1, 8.1, 9.4   |
|                 |               | minimum interval take their sample strobe one, two,    |                 |
|                 |               | three and four core cycles after a ``clk_qtr`` edge.   |                 |
|                 |               | ``TIMEOUT_COUNT``, ``MISSING_LANES``,                  |                 |
|                 |               | ``EPOCH_IGNORED`` and ``OVERRUN`` read 0 at the end.   |                 |
+-----------------+---------------+--------------------------------------------------------+-----------------+
| restart_doppler | CG-L6, CG-L8  | Satellite A of lane 0 tracks for two updates, stops,   | 5.2, 5.4, 6.2   |
|                 |               | and starts again with another Doppler and other loop   |                 |
|                 |               | gains while B runs. After sample 32 of the start       |                 |
|                 |               | epoch ``L1_WORD`` is the start word and ``CODE_WORD``  |                 |
|                 |               | is ``CODE_RATE``. After sample 32 of the next epoch    |                 |
|                 |               | both equal the words computed from that epoch's dumps  |                 |
|                 |               | in the packet, the new Doppler and the new gains.      |                 |
+-----------------+---------------+--------------------------------------------------------+-----------------+
| test_enable     | all, test     | ``all_lanes`` with ``scan_en`` high from the start.    | 18.3, 18.6      |
|                 | enables       | Every gate then passes each clock edge and each        |                 |
|                 |               | register is left to its own load condition, as with    |                 |
|                 |               | release 1.1.1's clocks, so every packet and read must  |                 |
|                 |               | be as in ``all_lanes``. RTL only, since the netlists'  |                 |
|                 |               | scan multiplexers take ``scan_in`` while ``scan_en``   |                 |
|                 |               | is high.                                               |                 |
+-----------------+---------------+--------------------------------------------------------+-----------------+

In ``epoch_phases`` the lanes count their ``clk_qtr`` cycle 0 at D + 1
for the first two phases and at D for the last two, as a probe of
release 1.1.1's RTL showed (lane 0's first beat six and five cycles after
D). In ``table_read`` the same probe showed both satellite words of lane
0 arriving with the sweep running, the engine issuing them in the two
half cycles after it, and the host granted in the next, after 143 half
cycles of waiting.

11.3 Running
~~~~~~~~~~~~

In the sign-off configurations of release 1.2 the testbench is an
``[[extra_bench]]``, so the coverage and mutant checks run it with the
main testbench. The top's entry is the following.

::

    [[extra_bench]]
    top       = "cicely_trk_gating_tb"
    files     = ["build/lp/source/model/trk_model_pkg.sv",
                 "build/lp/source/tb/trk_bench_pkg.sv",
                 "build/lp/source/tb/trk_bench_if.sv",
                 "build/lp/source/tb/ring_host.sv",
                 "build/lp/source/tb/stream_monitor.sv",
                 "build/lp/source/tb/trk_bench_tests.sv",
                 "tests/gating/gating_tests.sv",
                 "tests/gating/cicely_trk_gating_tb.sv"]
    plusargs  = ["+case=stop_one", "+case=bias_frames", "+case=all_lanes", "+case=table_read",
                 "+case=first_report", "+case=epoch_phases", "+case=restart_doppler",
                 "+case=test_enable"]
    timescale = "1ns/1ps"

The lane's entry adds the top's RTL ahead of the model, as the lane's
design description does for its own bench: ``rtl/common/sram_256x64.sv``
and every file of ``rtl/top`` under ``build/lp/source``.

Alone, the testbench is built from the release's RTL (``trk_pkg.sv``
first), the SRAM model ``tb/models/fakeram_256x64.sv``, the six bench
files above and the two files of ``tests/gating``, with the top module
``cicely_trk_gating_tb``. Verilator does not take the kit's primitives,
so a behavioural model of the clock gate cell ``ICGx1_ASAP7_75t_R`` (a
latch open while the clock is low, then an AND) is added, and each case
runs from the built binary as in the following lines, where ``FILES``
stands for the list above.

::

    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
      --top-module cicely_trk_gating_tb -o gating_tb icg_model.sv FILES
    obj_dir/gating_tb +case=stop_one +period_ns=0.94118

In the team's simulator the kit models of ``make sim-models`` come
first in the file list, and each case runs in four states with seed 1
and ``+case=``.

11.4 Results
~~~~~~~~~~~~

The seven cases on release 1.1.1's RTL, on the gated RTL (release 1.1.1
with the lane's and the top's gate patches of release 1.2, in that
order) and on the gated RTL with
``tests/cases/gating_enable_no_return.patch`` are given in the following
table. The wall times are Verilator's on the development machine, beside
a layout run and a mutant check on two more cores.

=================  ==========  =========  ==============  ============  ===============
Case               Simulated   Packets    Release 1.1.1   Gated RTL     Bad input
=================  ==========  =========  ==============  ============  ===============
stop_one           37 us       7          pass, 1.5 s     pass, 2.1 s   pass
bias_frames        42 us       9          pass, 1.3 s     pass, 1.8 s   fail
all_lanes          53 us       8          pass, 1.8 s     pass, 2.5 s   fail
table_read         17 us       2          pass, 0.6 s     pass, 0.8 s   pass
first_report       18 us       3          pass, 0.5 s     pass, 0.8 s   fail
epoch_phases       37 us       6          pass, 1.3 s     pass, 1.7 s   pass
restart_doppler    39 us       8          pass, 1.6 s     pass, 1.8 s   pass
all seven          243 us      43         8.6 s           11.5 s        3 fail
=================  ==========  =========  ==============  ============  ===============

The team's simulator gave the same verdicts in four states. The bad
input drops the link valid bits from the enable of the bias link's
output gate (CG-T4), so a link's last byte stays valid after its frame.
The lane then takes frames of that byte until the sender's next frame,
for the satellite that the byte's bit 0 names, and
``bias_frames`` fails with

::

    BENCH FAIL: bias_frames at 34524.3 ns: packet tag 6 word 0 (lane 0 band-channel 0 tap 0): got tag 6 index 0 I 3193 Q -123, expected tag 6 index 0 I 2543 Q -1399

The cases whose table entries are all 0 pass on it, because those
frames carry only zero bytes.

Single enable faults were also planted in copies of the gated RTL, one
at a time, to see which case finds each. They are listed in the
following table.

================================================  ================================================
Fault                                             Cases that fail
================================================  ================================================
CG-L11 read stage without the epoch sample        all but table_read
CG-L2 tap group only for a running channel        stop_one, restart_doppler
CG-L6 carrier NCO without the start load          all but table_read
CG-L8 satellite gate shut in the start pass       all but table_read and first_report
CG-T2 without the ring reset                      table_read (after the table write)
CG-T2 without the read's return                   table_read, all_lanes
CG-T7 queue shut to arrivals during the sweep     first_report
CG-T7 without the host read's capture             table_read, all_lanes
CG-T7 queue without its valid head                all, first by an assertion of the engine
CG-T8 without the completed word                  all, first by an assertion of the engine
CG-T8 without the beat count                      none
================================================  ================================================

The last changes no port, because a beat count other than 0 with the
link's valid bit low comes only from a slot cut in the middle of a
word.

With the scratch configuration of release 1.1.1 (its design description
pointed at a copy of release 1.1.1, the top's included settings and the
entry above), coverage gave 99.477% of lines and 97.933% of branches
and the mutant draw 28 of 30 and 18 of 20, the figures of the main
testbench alone. The survivors are the four of section 4.

11.5 Limits
~~~~~~~~~~~

Every lane's report brings its two frames back to back, because the
satellite words come 16 core cycles apart and a frame takes 18. No
stimulus at the ports gives a lone frame or two frames of one report
with a gap between them. ``bias_frames`` therefore reads the single
frame followed by idle of the specification's section 18.7 as the
report's last frame, after which the link idles, and its two frames
with a gap as the frames of one link in consecutive epochs. Each
round changes only A's or B's entry, so that each frame is judged on its
own. A gap inside a frame, which restarts the lane's framing, and the
byte index term of CG-L10 that serves it, are not reached.

The host read "while the engine delays the grant" of section 18.7 is
placed in the clear sweep, where it waits 143 half cycles and then behind lane 0's
two queued reports. A grant delayed by a single lookup in normal
operation is one half cycle long, and the ring can't place a request on
it.

The cases judge the gates only where they change what the ports show.
The clock pulses themselves, the saving, and registers that hold other
values in idle cycles without reaching a port (CG-L11's read stage,
CG-T6) are not checked here. The gates' test enables are exercised only
in the RTL by ``test_enable``, which also reaches the hold arms of the
gated registers (section 11.6). Scan shift through the gates is left to
the scan shift simulation of the layouts. CG-L1, CG-L3 to CG-L5, CG-L7,
CG-L9, CG-T1, CG-T3 and CG-T6 get no case of their own and are covered
only as every packet and read is.

11.6 Coverage of the gated RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A register behind a gate whose enable is its own load condition takes
its hold arm only when the gate passes an edge without that condition.
With ``scan_en`` low that never happens, so the locked testbench alone
leaves 14 such arms of the lane and one of the top (the host read data
of the bias engine) uncovered, together with the bias receiver's restart
(``else if (!bias_valid)``), whose gate opens with ``bias_valid`` low
only in a gap within a frame. ``test_enable`` opens every gate, and the
arms are then taken as in release 1.1.1. The figures of the sign-off's
coverage check on release 1.2 are given in the following table, with the
same uncovered points as release 1.1.1 left over in both levels.

==========================  ====================  ====================  ====================
Level and testbenches       Lines                 Branches              Release 1.1.1
==========================  ====================  ====================  ====================
top, with the gate cases    99.484% (1543/1551)   97.972% (628/641)     99.477%, 97.933%
top, locked testbench       99.355% (1541/1551)   95.632% (613/641)
lane, with the gate cases   99.141% (923/931)     97.150% (375/386)     99.126%, 97.098%
lane, locked testbench      98.926% (921/931)     93.523% (361/386)
==========================  ====================  ====================  ====================

At a release run the gate cases don't count, and the locked testbench's
figures bind there. They stay above the 90% bar but below release
1.1.1's, because of the hold arms above, which no run of that testbench
can reach.

11.7 Mutants of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant draw follows the RTL, so release 1.2 has a draw of its own at
each level. With the clock gate cases beside the locked testbench, the
top's draw catches 26 of 30 and 18 of 20 and the lane's 28 of 30 and 18
of 20, which meets the bars. The short ring reset case (section 12),
added beside them at the top, leaves the top's figures and survivors as
they are (T20's sign-off run, "Release 1.2", section 2). ``test_enable`` alone catches three of the
top's mutants (3, 92 and 108), each a load condition that its gate
makes redundant while ``scan_en`` is low, such as ``write_group``
stuck at 1 in an accumulator's hold arm. The survivors are given in the
following table.

=======  =======  ==========================================================  ==================================================
Level    Mutant   Change                                                      Reason
=======  =======  ==========================================================  ==================================================
top      1        beat count term inverted in a CG-T8 word gate's enable      the beat count is other than 0 with the link's
                                                                              valid bit low only when a lane's word is cut,
                                                                              which no port can do; the project's link fault
                                                                              check, which cuts one, fails on it
top      11       one bit of the bias engine's queue slot inverted            not analysed
top      17       ``!table_done`` stuck at 1 in the ring node's table finish  not analysed
top      21       a bit of a P-code generator's next count stuck at 1 after   long counter: the next count after a period end
                  the period end                                              is reached only after 5.11 million chips
top      96       the queue's second-slot arrival condition stuck at 1        not analysed; "Equivalence of the top's clock
                                                                              gates, release 1.2", section 5, expected the
                                                                              gate cases to catch it, and they don't here
top      100      the top's status snapshot loads on every edge of its gate   CG-T3's gate passes other edges only at a core or
                                                                              ring reset, when the ring reads no status
lane     16       a status synchronizer's reset stuck at 0                    reset race whose edge the specification leaves
                                                                              open, as in release 1.1.1
lane     26       a bit of a satellite's output word stuck at 1 in the        not analysed
                  engine's update pass
lane     93       the discriminator load condition inverted                   not analysed
lane     99       the value that the armed STOP takes at a boundary stuck at  not analysed
                  0
=======  =======  ==========================================================  ==================================================

At a release run the clock gate cases don't count. The locked
testbench then catches 25 of 30 and 18 of 20 of the top's draw, where
mutant 3 (a bit of a satellite's active gains stuck at 0, which only
``test_enable`` catches) survives too, and
28 of 30 and 17 of 20 of the lane's, where mutant 92 (``boundary``
stuck at 1 in a hold arm, caught by ``test_enable``) survives and 108 is
set aside by the command's rule for scan mode. The top's first figure lies below the bar of 26
of 30, which is a listed miss of release 1.2 ("Release 1.2", section
3): the locked testbench can't be changed, and the mutants that
only ``test_enable`` catches need ``scan_en`` high. The survivors marked
"not analysed" were not worked in this release.

12 Short ring reset case of release 1.2
---------------------------------------

The Cicely-TRK interface specification, section 10.4, loses the bytes in
the ring at a ring reset and drops a burst that is still running when the
reset ends, and it gives no minimum low time for ``rst_ring_n`` beyond one
``clk_ring`` period. The testbench ``cicely_trk_ring_reset_tb`` in
``tests/ring_reset`` drives the shortest such resets while an answer is on
its way out. Its case class extends release 1.1.1's ``trk_bench``, whose
files it uses unchanged, and the design stands once as ``dut`` with the
clocks of ``cicely_trk_tb``.

12.1 Case
~~~~~~~~~

After the power-up of the locked testbench and a read of every node's ID,
the case ``ring_reset_pulse`` sends a read of lane 7's ``LANE_ID`` (bytes
0x88, 0x20, 0, 0, 0, 0, 0) and holds ``rst_ring_n`` low across one, two or
three rising ``clk_ring`` edges, starting at the edge that takes byte 5, 6,
7, 8 or 9 of the burst's span, so 15 pulses in all. The pulse starts at the
falling edge before that rising edge and ends at a falling edge. At such
a time the answer is passing lane 3 and the top's return register, and
the top's ring node and return register enter their reset one edge before
the lanes, which register the ring reset once more.

- From the fifth rising ``clk_ring`` edge after ``rst_ring_n`` falls, for
  40 ring cycles, ``ring_out_valid`` must be 0 at every falling edge.
  Bytes of the answer that left before then are a cut answer, which a
  reset in mid-packet may leave, and the case discards them.
- After each pulse, a read of each of the nine nodes' IDs must come back
  whole, from the right node with status 01 and, at a lane, the lane's
  number. Any burst at ``ring_out`` that is not seven bytes long fails.

A failing check prints ``BENCH FAIL:`` with the pulse, the time and the
byte seen, and ends with ``$fatal``; a passing run prints ``BENCH PASS``.

12.2 Running
~~~~~~~~~~~~

``make ring-reset-case`` runs the case in the team's simulator on the RTL
of release 1.2 and on the final netlists of the top and the eight lanes,
and it is one of release 1.2's project checks. With ``RING_RESET_PATCH``
set to ``tests/cases/ring_return_reset_removed.patch``, which takes the
repair out of the top's return register, the RTL run must fail. In the
sign-off configuration of the top it is an ``[[extra_bench]]`` beside the
clock gate cases, so the coverage and mutant checks run it too.

12.3 Results
~~~~~~~~~~~~

On the RTL of release 1.2 before the repair, and on release 1.1.1's, the
case fails at its first pulse::

    BENCH FAIL: ring_reset_pulse at 2703.3 ns: pulse of 1 ring cycle(s) at byte 5: ring_out_valid high with data 88 after rising edge 5 from the fall of rst_ring_n

The byte is the answer's header, which lane 3 loaded in its last cycle
before its own reset and the top's return register, already out of reset,
passed on. With the repair the case passes all 15 pulses
(``ring_reset_pulse: 15 pulses, 9 ring fragments``, where the fragments
are the cut answers that left before the reset reached the return path)
in 2.4 s of wall time on the RTL (run of this section's development
tree, the team's simulator on two threads).

