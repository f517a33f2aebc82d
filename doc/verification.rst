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
|            |                                     | with the mutant on.                        |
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
| Commands near a boundary     | Every command is written at least 2 us away from both      |
|                              | boundaries. The four-cycle rule of the specification,      |
|                              | section 6.1, and the window of free order are not driven.  |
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
|                              | bytes are checked. Shorter cuts and cut reads are not.     |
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
