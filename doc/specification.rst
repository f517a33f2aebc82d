.. ======================================================================
.. specification.rst
.. Cicely-TRK tracking array specification
.. ======================================================================

=======================================
Cicely-TRK tracking array specification
=======================================

--------
1 Design
--------

Cicely-TRK is the precision-code tracking array of a survey-grade,
dual-frequency GLONASS receiver, built in ASAP7 with a core clock of 1.0625
GHz. Eight identical tracking lanes (``trk_lane``) each track two satellites
on L1 and L2, so the block serves 16 satellites and 32 band-channels. The
top (``cicely_trk``) distributes the front end's samples and epoch strobe to
the lanes, collects each epoch's correlator dumps into a pair of SRAM
buffers and streams them out on AXI4-Stream. It also returns per-slot,
per-temperature biases to the lanes, accumulates differential-bias estimates
and carries the configuration ring.

The front end delivers complex 4-bit samples of both bands at 132.8125 MS/s,
one sample per band every eight core cycles, covering all fourteen FDMA
slots (k = -7 to +6). In a lane, each band-channel removes its slot offset
and Doppler with a carrier NCO and mixer, and correlates the result with the
satellite's P code at TAPS delays one sample apart. At each epoch (nominally
1 ms) the sums are dumped, the loop engine closes the carrier and code
loops, and the dumps leave through the top.

The main figures are listed in the following table.

+------------------+------------------------------------------------------------------------+
| Item             | Value                                                                  |
+==================+========================================================================+
| Clocks           | clk_core 1.0625 GHz (941.18 ps), clk_half 531.25 MHz, clk_qtr 265.625  |
|                  | MHz, clk_ring 100 MHz                                                  |
+------------------+------------------------------------------------------------------------+
| Samples          | L1 and L2, complex 4-bit, 132.8125 MS/s each, one sample per band      |
|                  | every 8 core cycles                                                    |
+------------------+------------------------------------------------------------------------+
| Channels         | 16 satellites, 32 band-channels (2 satellites and 4 band-channels per  |
|                  | lane)                                                                  |
+------------------+------------------------------------------------------------------------+
| Taps             | TAPS = 8 per band-channel (6 to 8 allowed), one sample apart           |
+------------------+------------------------------------------------------------------------+
| Accumulators     | 24-bit I and Q per tap, saturating                                     |
+------------------+------------------------------------------------------------------------+
| Epoch            | nominal 1 ms, at least MIN_EPOCH_QTR = 1,248 clk_qtr cycles (4.70 us)  |
|                  | at TAPS = 8                                                            |
+------------------+------------------------------------------------------------------------+
| Output           | AXI4-Stream, 64 bits, PACKET_WORDS = 32 x TAPS words per epoch         |
+------------------+------------------------------------------------------------------------+
| Configuration    | byte-wide ring on clk_ring through the top and every lane              |
+------------------+------------------------------------------------------------------------+
| Memories         | four fakeram_256x64 (two dump buffers, bias table, bias accumulator)   |
+------------------+------------------------------------------------------------------------+
| Size             | about 24,000 instances per lane and 12,000 of the top, 204,000 in all  |
|                  | (estimate)                                                             |
+------------------+------------------------------------------------------------------------+
| Die              | about 385 x 192 um, lanes in two rows of four                          |
+------------------+------------------------------------------------------------------------+

1.1 L1-to-L2 handover
~~~~~~~~~~~~~~~~~~~~~

The L1 and L2 carriers of slot k are 1602 MHz + k x 562.5 kHz and 1246 MHz +
k x 437.5 kHz. The carriers and the slot spacings are both in the ratio 9:7
(1602 x 7 = 1246 x 9 = 11,214 and 562.5 x 7 = 437.5 x 9 = 3,937.5), so the
L2 carrier of every slot is exactly 7/9 of its L1 carrier, and the L2
Doppler of a satellite is 7/9 of its L1 Doppler. Both bands carry the same P
code, in phase, so the L2 tap window can take the L1 code phase directly,
offset only by the interfrequency code bias.

A lane therefore starts an L2 channel from its locked L1 channel, with no
search. The L2 frequency word is formed from the L1 loop output scaled by
7/9, and the L2 taps read the same chip history as the L1 taps. The L2 loop
then only tracks the residual that the scaling leaves, which is mainly the
ionosphere's dispersive part.

The same handover from GPS L1 to L5 is described in "GPS L5 Signal Tracking
Scheme Using GPS L1 Signal Tracking Results", section IV.2 for the code
phase and section IV.3 for the Doppler from the carrier ratio. There the L5
code start must be found from the L1 bit boundary, a step that the shared P
code removes here. The search that the handover replaces is the
two-dimensional search over code phase and Doppler set out in
"Detection/Estimation Problem in GPS Acquisition", section 4.1.1.

1.2 Size
~~~~~~~~

The constant ``TAPS`` (taps per band-channel) sets the size. It is 8 and may
be set from 6 to 8 without changing the sample rate. It lives in the package
``trk_pkg``, which both levels read, because a hardened lane is instantiated
without parameter overrides. The estimate is 24,000 placed instances per
lane and 12,000 of the top's own, 204,000 in all, plus four SRAM macros. The
counts of each build stand in the run records: (measured in the run record).

-------
2 Units
-------

The lane's units are listed in data-flow order in the following table.

+------------------------+--------+----------------------------------------------------------+
| Unit                   | Clock  | Function                                                 |
+========================+========+==========================================================+
| ``lane_ports``         | core   | Port registers for every core-domain input and output of |
|                        |        | the lane.                                                |
+------------------------+--------+----------------------------------------------------------+
| ``carrier_nco`` x4     | core   | 32-bit phase accumulator per band-channel. The frequency |
|                        |        | word is the slot offset plus the Doppler, and the        |
|                        |        | carrier bias offsets the phase.                          |
+------------------------+--------+----------------------------------------------------------+
| ``carrier_mixer`` x4   | core   | Complex sample times the band-channel's cosine and sine  |
|                        |        | table entries, once per sample.                          |
+------------------------+--------+----------------------------------------------------------+
| ``pcode_gen`` x2       | core   | 25-stage P-code generator per satellite, restarted every |
|                        |        | 5,110,000 chips. A start command loads its state and     |
|                        |        | chip count.                                              |
+------------------------+--------+----------------------------------------------------------+
| ``code_nco`` x2        | core   | 32-bit code phase accumulator per satellite, 5.11        |
|                        |        | Mchip/s nominal.                                         |
+------------------------+--------+----------------------------------------------------------+
| ``chip_history`` x2    | core   | Delay line of chips at the sample rate. It feeds the L1  |
|                        |        | and the L2 tap window, each at its own offset.           |
+------------------------+--------+----------------------------------------------------------+
| ``channel_control``    | core   | Run state, armed commands, loads at the epoch boundary,  |
|                        |        | biases in use.                                           |
+------------------------+--------+----------------------------------------------------------+
| ``correlator``         | core   | Four tap updates per core cycle into 4 x TAPS complex    |
|                        |        | accumulators, banked and clock-gated per band-channel,   |
|                        |        | with dump shadow registers.                              |
+------------------------+--------+----------------------------------------------------------+
| ``dump_readout``       | qtr    | Sends the shadow registers and the satellite reports on  |
|                        |        | the report link in the lane's time slot.                 |
+------------------------+--------+----------------------------------------------------------+
| ``loop_engine``        | half   | Discriminators, lock detection, carrier and code         |
|                        |        | filters, the L2 aiding path and the bias-link receiver.  |
+------------------------+--------+----------------------------------------------------------+
| ``lane_ring_node``     | ring   | Ring forwarding, configuration and status registers,     |
|                        |        | handshakes into the core domain.                         |
+------------------------+--------+----------------------------------------------------------+
| ``clock_divider``      | core   | 2-bit counter whose outputs enable the two clock gates   |
|                        |        | that make clk_half and clk_qtr.                          |
+------------------------+--------+----------------------------------------------------------+

The top's units are listed in the following table.

+----------------------+------------+--------------------------------------------------------+
| Unit                 | Clock      | Function                                               |
+======================+============+========================================================+
| ``reset_control``    | core, ring | Reset synchronizers, divider clear, equal-latency      |
|                      |            | reset distribution to the top units and the lanes.     |
+----------------------+------------+--------------------------------------------------------+
| ``clock_divider``    | core       | The top's own divider, identical to the lanes'.        |
+----------------------+------------+--------------------------------------------------------+
| ``sample_fanout``    | core       | West input registers and the balanced pipeline to the  |
|                      |            | eight lanes.                                           |
+----------------------+------------+--------------------------------------------------------+
| ``epoch_fanout``     | qtr, core  | Epoch register, tagging of a sample, pipeline to the   |
|                      |            | lanes.                                                 |
+----------------------+------------+--------------------------------------------------------+
| ``dump_collector``   | core, qtr  | Eight report-link receivers, word assembly, writes     |
|                      |            | into the fill buffer, satellite words to the bias      |
|                      |            | engine.                                                |
+----------------------+------------+--------------------------------------------------------+
| ``dump_buffer``      | qtr        | Two 256x64 SRAMs with full flags.                      |
+----------------------+------------+--------------------------------------------------------+
| ``stream_out``       | qtr        | AXI4-Stream master that drains the full buffers.       |
+----------------------+------------+--------------------------------------------------------+
| ``bias_engine``      | half       | Bias-table lookups, bias-link senders,                 |
|                      |            | differential-bias read-modify-write, host table        |
|                      |            | access.                                                |
+----------------------+------------+--------------------------------------------------------+
| ``divider_check``    | core       | Comparison of every lane's divider phase with the      |
|                      |            | top's.                                                 |
+----------------------+------------+--------------------------------------------------------+
| ``top_ring_node``    | ring       | Top registers, host access to the bias SRAMs.          |
+----------------------+------------+--------------------------------------------------------+

-----------------------------------------
3 Samples, epochs and correlator schedule
-----------------------------------------

3.1 Sample and epoch distribution
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top registers the samples at the west pins and passes them through a
pipeline of equal depth to every lane. The stages are the west input
register (cycle 1), a register in the middle of the central channel (cycle
2), one register per lane column feeding the two lanes of that column (cycle
3) and the lane's input register (cycle 4). Every lane therefore registers
each sample on the same core cycle, the fourth after the pin.
``sample_strobe`` marks a sample for one core cycle, and strobes are at
least eight core cycles apart.

The epoch strobe is captured by a ``clk_qtr`` register at the west edge. The
epoch is attached to the first sample whose strobe the west input register
captures at a core edge later than that ``clk_qtr`` edge. The tag follows
that sample through the same pipeline, so each lane sees ``epoch`` high in
the same cycle as the tagged sample's strobe. The tagged sample is sample 0
of the new epoch, and samples are numbered from it within the epoch.

3.2 Correlator schedule
~~~~~~~~~~~~~~~~~~~~~~~

The correlator updates four taps per core cycle and repeats its schedule
every eight core cycles, which is the sample period. The schedule is given
in the following table. With ``TAPS`` below 8, the second cycle of each pair
updates ``TAPS`` - 4 taps.

==========  ==============  ===============  ===============
Core cycle  Band-channel b  Channel          Taps (TAPS = 8)
==========  ==============  ===============  ===============
0           0               satellite A, L1  0 to 3
1           0               satellite A, L1  4 to 7
2           1               satellite A, L2  0 to 3
3           1               satellite A, L2  4 to 7
4           2               satellite B, L1  0 to 3
5           2               satellite B, L1  4 to 7
6           3               satellite B, L2  0 to 3
7           3               satellite B, L2  4 to 7
==========  ==============  ===============  ===============

The lane thus takes one sample per band every eight core cycles. The
workload run of the testbench measures this as ``core_cycles_per_sample``
from the samples that every lane correlated, against the specification's
limit of 8.

------------
4 Arithmetic
------------

Each sample is processed in the order of the three subsections below:
carrier, code, then correlation. Band-channel b is 0 for satellite A on L1,
1 for A on L2, 2 for B on L1 and 3 for B on L2.

4.1 Carrier NCO and mixer
~~~~~~~~~~~~~~~~~~~~~~~~~

Each band-channel has a 32-bit phase accumulator and a 32-bit frequency
word, both modulo 2^32. One LSB of the word is 132.8125 MHz / 2^32 = 0.0309
Hz. For each sample the mixer takes the table index::

    idx = ((phase[31:16] + carrier_bias) mod 2^16)[15:12]

and then the phase advances by the word. The phase and word of a stopped
channel hold. The cosine and sine tables are given in the following table
(SIN[i] = COS[(i + 12) mod 16]).

===  =  =  =  =  =  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==
idx  0  1  2  3  4  5   6   7   8   9   10  11  12  13  14  15
===  =  =  =  =  =  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==
COS  4  4  3  2  0  -2  -3  -4  -4  -4  -3  -2  0   2   3   4
SIN  0  2  3  4  4  4   3   2   0   -2  -3  -4  -4  -4  -3  -2
===  =  =  =  =  =  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==

The mixer forms, from the band's signed 4-bit sample (sI, sQ)::

    mi = sI x COS[idx] + sQ x SIN[idx]
    mq = sQ x COS[idx] - sI x SIN[idx]

A sample lies in -8 to +7 and \|COS\| + \|SIN\| is at most 6 for every
index, so \|mi\| and \|mq\| never exceed 48. The bound is reached at sI = sQ
= -8.

The NCO constants of the package are given in the following table. The error
column is the word minus the exact value.

=================  ===========  =======================  ==============
Constant           Value        Meaning                  Rounding error
=================  ===========  =======================  ==============
L1_SLOT_STEP       18,190,450   562.5 kHz per slot step  +0.28 LSB
L2_SLOT_STEP       14,148,128   437.5 kHz per slot step  +0.44 LSB
CODE_RATE_NOMINAL  165,250,130  5.11 Mchip/s             +0.06 LSB
=================  ===========  =======================  ==============

4.2 Code NCO and P-code generator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each satellite has a 32-bit code phase and a 32-bit code word. After the
history shift of section 4.3, the code phase advances by the code word, and
a carry out of bit 31 advances the P-code generator by one chip. At the
nominal word there are 25.99 samples per chip.

The generator is a 25-bit shift register g with output chip g[24]. An
advance shifts g left by one and enters g[24] xor g[2] (polynomial 1 + x^3 +
x^25), and counts one chip. An advance that would bring the chip count to
``PCODE_LENGTH`` (5,110,000) instead restarts the generator with g all ones
and a count of 0, so every period holds exactly 5,110,000 chips (1 s). From
the all-ones state the restart is first reached after about 1.06e9 core
cycles, which is why a start command loads both the state and the chip
count. A short test can then start a channel just before the restart.

4.3 Chip history and tap windows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each satellite has a chip history of ``HIST`` = 32 entries, shared by its L1
and L2 taps. For every sample the history shifts first: entry 0 takes the
generator's current output chip and entry j takes the old entry j - 1. Tap t
of band-channel b then reads::

    c = hist[off + t],  off = clamp(WINDOW_BASE + code_bias, 0, HIST - TAPS)

where ``WINDOW_BASE`` = 12 and the code bias is the satellite's L1 or L2
code bias in samples (16-bit signed). The tap index grows with delay. The
prompt tap is ``PROMPT`` = ``TAPS``/2, the early tap ``PROMPT`` - 1 and the
late tap ``PROMPT`` + 1. At ``TAPS`` = 8 the window spans seven samples (53
ns, 0.27 chip), and the code bias can move it by -12 to +12 samples.

4.4 Accumulators
~~~~~~~~~~~~~~~~

For every tap the chip gives the sign (+1 for chip 0, -1 for chip 1), and
the accumulators add sign x mi to I and sign x mq to Q. They are 24-bit
signed and saturate at +8,388,607 and -8,388,608.

The width follows from the epoch. A 1 ms epoch holds at most 132,813 samples
(132,812.5 nominal), and each contribution is within +-48, so a sum stays
within 48 x 132,813 = 6,375,024, below 2^23 = 8,388,608. An epoch of up to
174,762 samples (1.316 ms) cannot saturate. A longer one saturates instead
of wrapping.

4.5 Epoch transfer
~~~~~~~~~~~~~~~~~~

At the boundary (the sample-0 strobe), the accumulators of every
band-channel are copied to the shadow registers and restart from sample 0's
contribution. The shadow of an epoch therefore holds the sums over its
samples 0 to N - 1. A stopped channel contributes 0, so its accumulators are
zero from the first boundary after it stops, and a channel that starts does
so from zero. A dump never holds samples of an earlier epoch.

``EPOCH_SAMPLES`` counts the sample strobes of the last completed epoch,
whether channels run or not (24 bits, saturating).

-------------
5 Loop engine
-------------

The loop engine runs on ``clk_half``. It has one datapath shared by the four
band-channels and a dedicated L2 aiding path, and it takes 16 ``clk_half``
cycles per boundary, eight per satellite. It uses the shadow registers of
every band-channel that ran the whole ended epoch, meaning that the channel
was running at the boundary that opened the epoch.

5.1 Discriminators and lock
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The prompt, early and late sums are IP, QP (tap ``PROMPT``), IE, QE
(``PROMPT`` - 1) and IL, QL (``PROMPT`` + 1). The discriminators are::

    d_car  = QP if IP >= 0, else -QP               (25-bit signed)
    d_code = (|IE| + |QE|) - (|IL| + |QL|)         (27-bit signed)

The lock condition of an epoch is \|IP\| >= ``LOCK_MIN`` and \|IP\| >= 2 x
\|QP\|. Each band-channel counts epochs that meet it, saturating at 3 and
returning to 0 on an epoch that does not. The channel is locked while the
count is at least max(``LOCK_EPOCHS``, 1). A stopped channel has a count of
0 and is not locked.

5.2 Filters and frequency words
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The filters and frequency words are given in the following table. ``>>>`` is
an arithmetic (floor) shift, sat32 saturates to 32-bit signed, and slot_k =
``SLOT`` - 7 as a signed value.

+------------------------------+----------------------------------------------------------+
| Quantity                     | Update after each epoch that the channel ran whole       |
+==============================+==========================================================+
| L1 Doppler state (dop)       | dop = sat32(dop + (d_car >>> KF))                        |
+------------------------------+----------------------------------------------------------+
| L1 loop output (out)         | out = sat32(dop + (d_car >>> KP))                        |
+------------------------------+----------------------------------------------------------+
| Code adjustment (code_adj)   | code_adj = sat32(code_adj + (d_code >>> KC))             |
+------------------------------+----------------------------------------------------------+
| L2 residual (resid)          | resid = sat32(resid + (d_car >>> KL2)), with the L2      |
|                              | discriminator, only if L2 ran the whole epoch            |
+------------------------------+----------------------------------------------------------+
| L1 frequency word            | (slot_k x L1_SLOT_STEP + out) mod 2^32                   |
+------------------------------+----------------------------------------------------------+
| L2 frequency word            | (slot_k x L2_SLOT_STEP + round79(out) + resid) mod 2^32  |
+------------------------------+----------------------------------------------------------+
| Code word                    | (CODE_RATE + code_adj) mod 2^32                          |
+------------------------------+----------------------------------------------------------+

The gains are fields of ``LOOP_GAINS``, given in the following table. They
are taken into use at ``START_L1``.

====  ===============  =====  ==============================
Gain  LOOP_GAINS bits  Reset  Use
====  ===============  =====  ==============================
KP    3:0              8      proportional carrier gain (L1)
KF    7:4              12     integral carrier gain (L1)
KC    11:8             10     code gain (L1)
KL2   15:12            12     L2 residual gain
====  ===============  =====  ==============================

At ``START_L1`` the loop output and the Doppler state both take
``L1_DOPPLER`` and the code adjustment is 0. At ``START_L2`` the residual is
0 and the L2 word uses the loop output in use.

5.3 L2 aiding path
~~~~~~~~~~~~~~~~~~

The 7/9 product is rounded to nearest, with::

    round79(x) = floor((7x + 4) / 9)

for signed x. Because 7x is never halfway between two multiples of 9, the
result is exact to 4/9 LSB. The model uses the same function. The aiding
path is registered in three consecutive half-rate cycles, as listed in the
following table, so the L1 loop output reaches the L2 frequency word within
three half-rate cycles (5.65 ns).

==========  =============  ============================================
Half cycle  Register       Content
==========  =============  ============================================
H0          loop output    out of the L1 update
H1          scaled output  round79(out)
H2          L2 word        slot_k x L2_SLOT_STEP + round79(out) + resid
==========  =============  ============================================

The handover error of the L2 word comes mostly from the rounded slot steps.
The exact L2 slot step is 7/9 of the exact L1 step, and the rounded steps
differ from that ratio by L2_SLOT_STEP - 7/9 x L1_SLOT_STEP = 0.22 LSB per
slot step. With the rounding of round79, the L2 word of a locked L1 channel
is within 7 x 0.22 + 4/9, at most 2 LSB (0.06 Hz), of the scaled value. The
L2 residual takes this up with the ionospheric part.

5.4 Update timing
~~~~~~~~~~~~~~~~~

New words computed from the dump of epoch n take effect at sample
``APPLY_SAMPLE`` = 32 of epoch n + 1, when the NCOs load the staged words.
The engine's 16 half cycles are well inside the 128 half cycles (32 samples
x 8 core cycles / 2) before that sample. Between a start and the first
apply, the start values hold. The first update after a start uses the first
full epoch, because an update needs a channel that ran the whole epoch.

5.5 Satellite report
~~~~~~~~~~~~~~~~~~~~

After each boundary the lane reports, for each satellite, the epoch just
ended. The report carries the satellite's slot, whether L1 ran the whole
epoch, an estimate and its valid bit. The estimate is::

    estimate = sat16((d_code_L1 - d_code_L2) >>> 4)

and it is valid only when both bands ran the whole epoch and both were
locked before and after this update. Satellites tracked on L1 alone
therefore never enter the differential-bias accumulation.

------------------
6 Channel commands
------------------

Channels run only after a start command written to the lane's ``CTRL``
register (the register map is in the Cicely-TRK interface specification,
section 8). A command does not act when it is written. It is taken into the
lane's core domain, where it only arms the satellite. ``START_L1`` also
captures the satellite's configuration registers and the lane's loop
settings at that moment. The armed command then acts at the next epoch
boundary, on the sample-0 strobe, and sample 0 of that epoch is the first
sample it affects. Code phase and carrier phase are therefore defined by the
epoch, and not by the host's timing or the lane's position on the ring.

The loads of each command are given in the following table.

+--------------+--------------------------------------------------------------------------+
| Command      | Loaded at the boundary                                                   |
+==============+==========================================================================+
| START_L1     | Generator state from PCODE_STATE, chip count from CHIP_COUNT, code phase |
|              | from CODE_PHASE, code word from CODE_RATE, every history entry from the  |
|              | loaded state's output chip, L1 carrier phase 0, Doppler state and loop   |
|              | output from L1_DOPPLER, code adjustment 0, both lock counts 0. SLOT,     |
|              | LOOP_GAINS, LOCK_MIN and LOCK_EPOCHS are taken into use.                 |
+--------------+--------------------------------------------------------------------------+
| START_L2     | L2 carrier phase 0, L2 residual 0, L2 word from the loop output in use   |
|              | (section 5.3).                                                           |
+--------------+--------------------------------------------------------------------------+
| STOP         | Both bands stop. Generator, NCOs and words hold.                         |
+--------------+--------------------------------------------------------------------------+

After ``START_L1`` acts, sample 0 of the epoch is the channel's first
correlated sample, and the loaded generator state already drives its history
shift. ``START_L1`` is taken only if L1 is stopped at that boundary.
``START_L2`` is accepted only if L1 runs and is locked at that boundary.
Otherwise it is refused, and the sticky ``L2_REFUSED`` status bit is set.
After ``STOP`` acts, sample 0 of the new epoch is no longer correlated. L2
also stops whenever L1 stops. How commands combine, and what happens when
they meet a reset or an epoch, is specified in the Cicely-TRK interface
specification, section 10.

--------
7 Biases
--------

Each satellite carries four biases, in the word format given in the
following table. They come from the top's bias table (section 10) after each
epoch.

=====  ===============  ===============  ====================
Bits   Field            Unit             Applied to
=====  ===============  ===============  ====================
15:0   L1 code bias     samples, signed  L1 tap window offset
31:16  L1 carrier bias  2^-16 cycle      L1 mixer table index
47:32  L2 code bias     samples, signed  L2 tap window offset
63:48  L2 carrier bias  2^-16 cycle      L2 mixer table index
=====  ===============  ===============  ====================

The lane holds the biases it receives as pending and applies them at the
next boundary, on sample 0. All biases are 0 after a core reset. The code
bias moves the tap window (section 4.3), and the carrier bias offsets the
mixer index (section 4.1).

-----------------------------
8 Links between lanes and top
-----------------------------

8.1 Report link and time slots
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After each boundary, every lane sends its dumps and satellite reports to the
top on its report link, 16 bits per ``clk_qtr`` cycle. The lanes count
``clk_qtr`` cycles from the first ``clk_qtr`` edge after their epoch pulse,
which is the same edge in every lane. Lane k starts k x ``SLOT_QTR`` cycles
after lane 0, and lane 0 starts within a few cycles of that edge, after a
pipeline latency that is the same in every lane. ``SLOT_QTR`` = 4 x (4 x
``TAPS`` + 2) + 4 = 140 cycles at ``TAPS`` = 8. A slot holds 4 x ``TAPS``
dump words and two satellite words, four beats each (136 beats), followed by
4 idle cycles. The words are sent every epoch, whether the channels run or
not.

The lanes send in turn, so the top writes one dump word every four
``clk_qtr`` cycles into a single-port buffer, with one holding register per
link. All eight slots take 8 x 140 = 1,120 ``clk_qtr`` cycles (4.22 us). The
beat and word formats are in the Cicely-TRK interface specification, section
6.

8.2 Bias link
~~~~~~~~~~~~~

For each satellite report the top returns a frame of nine bytes on that
lane's bias link, one byte per ``clk_half`` cycle (section 10). The frame
format is in the Cicely-TRK interface specification, section 6.

---------------------------------
9 Dump buffers, stream and epochs
---------------------------------

9.1 Buffers and fill
~~~~~~~~~~~~~~~~~~~~

The two dump buffers (``u_dump_buffer_a`` and ``u_dump_buffer_b``) each have
a full flag, clear after reset. At each forwarded epoch the collector takes
an empty buffer, A if both are empty, and writes each dump word at word
index k x 4 x ``TAPS`` + b x ``TAPS`` + t, tagged with the epoch count. The
buffer is marked full when its last word is written.

``EPOCH_COUNT`` increments at every forwarded epoch and starts from 0 after
a core reset. A packet's tag is the count of the epoch strobe that closed
the interval it holds. After a core reset every channel is stopped, so the
first packet (tag 0) holds zeros.

A fill runs from the forwarded epoch until the last lane's last word has
arrived. An epoch strobe that arrives during a fill is not forwarded. It is
ignored and counted in ``EPOCH_IGNORED``, because a boundary in the lanes
would overwrite shadow registers that are still being sent. An epoch that
finds no empty buffer is still forwarded and runs its fill without writes.
Its dump words are dropped, the drop is counted in ``OVERRUN``, and the
epoch count still advances, so the consumer sees a gap in the tags. The
satellite reports of such an epoch are served as usual.

9.2 Stream
~~~~~~~~~~

The stream drains the full buffers in the order in which they were filled,
one packet per buffer, and marks a buffer empty after the handshake of its
last word. The packet format is given in the Cicely-TRK interface
specification, section 5. With ``dump_tready`` held high a packet takes
``PACKET_WORDS`` ``clk_qtr`` cycles (0.96 us at ``TAPS`` = 8), so the two
buffers absorb a stall of about one epoch.

9.3 Minimum epoch interval
~~~~~~~~~~~~~~~~~~~~~~~~~~

Epoch strobes must be at least ``MIN_EPOCH_QTR`` = 8 x ``SLOT_QTR`` + 128
``clk_qtr`` cycles apart. The interval covers the eight lane slots, during
which the shadow registers must hold, plus a margin. The margin covers the
tagging of the epoch to a sample and the pipeline to the lanes, the link and
collector registers, and the last lane's bias frames, which must reach the
lane before the next boundary. The sum at ``TAPS`` = 8 is given in the
following table.

==============================  ==============  =======
Part                            clk_qtr cycles  Time
==============================  ==============  =======
8 lane slots of SLOT_QTR = 140  1,120           4.22 us
margin                          128             0.48 us
MIN_EPOCH_QTR                   1,248           4.70 us
==============================  ==============  =======

A strobe during a fill is ignored and counted (section 9.1). No other
outcome of a shorter interval is specified. At the nominal 1 ms the interval
is 265,625 ``clk_qtr`` cycles.

--------------
10 Bias engine
--------------

For each satellite report (lane k, satellite s), the bias engine reads the
bias table at address {slot, ``TEMP_BIN``} and sends the word as a frame on
lane k's bias link. The biases are returned for every report. If the
report's estimate is valid, the engine also adds the estimate to the bias
accumulator at the same address by a read-modify-write. The accumulator word
holds a 40-bit signed sum (bits 63:24) and a 24-bit count (bits 23:0). A
count of 0xFFFFFF marks the entry full, and a full entry does not change.
Otherwise the sum adds the sign-extended estimate and the count increments.
A sum that would overflow saturates and marks the entry full.

Antipodal satellites share a slot, so two reports can address one entry back
to back. The read-modify-write pipeline forwards the pending sum to the next
read of the same address, so both updates count. The host reaches both SRAMs
through the top's table registers. The engine has priority, and its
read-modify-write is atomic with respect to host accesses. The outcomes are
given in the Cicely-TRK interface specification, section 10.

After each core reset the engine writes zero to all 256 accumulator words
(256 ``clk_half`` cycles, 0.48 us) before it serves reports or host
accesses, so that the accumulation restarts from zero after every core
reset, whatever the SRAM held.

---------
11 Clocks
---------

The clocks are listed in the following table.

+-----------+----------------------+--------------+------------------------------------------+
| Clock     | Source               | Period       | Use                                      |
+===========+======================+==============+==========================================+
| clk_core  | pin at the southwest | 941.18 ps    | samples, NCOs, correlator, every lane    |
|           | corner               |              | port, dividers                           |
+-----------+----------------------+--------------+------------------------------------------+
| clk_half  | divider in the top   | 1,882.35 ps  | loop engine, bias engine and bias SRAMs  |
|           | and in each lane     |              |                                          |
+-----------+----------------------+--------------+------------------------------------------+
| clk_qtr   | divider in the top   | 3,764.71 ps  | epoch register, dump read-out,           |
|           | and in each lane     |              | collector, dump buffers, stream          |
+-----------+----------------------+--------------+------------------------------------------+
| clk_ring  | pin, north edge      | 10 ns        | ring nodes and configuration registers,  |
|           |                      |              | asynchronous to the others               |
+-----------+----------------------+--------------+------------------------------------------+

11.1 Dividers
~~~~~~~~~~~~~

Each divider (one in the top and one in each lane) is a 2-bit counter on
``clk_core`` that enables two integrated clock gates. The ``clk_half`` gate
is enabled while count[0] is 1, and the ``clk_qtr`` gate while the count is
3. Both gates are also enabled while the level's core reset is asserted, so
that every flop sees clock edges during reset. A gate passes core edge e
when its enable after edge e - 1 is 1.

The divided clocks are therefore gated copies of ``clk_core``. Their edges
are core edges, their pulse is one core high phase (about 470 ps), and their
insertion delay is the core path plus one gate. No clock multiplexer is
used. In shift mode ``scan_mode`` drives the test enables of the divider
gates, so both gates pass ``clk_core``.

11.2 In-phase start
~~~~~~~~~~~~~~~~~~~

``div_clear`` holds every counter at 0. It is released to all nine dividers
with equal latency, through four registers like the sample path, so all
counters leave clear on the same core edge R. The counters then read 0 after
R, and ``clk_half`` rises at R + 2, R + 4 and so on, and ``clk_qtr`` at R +
4, R + 8 and so on. Core reset is released ``RESET_HOLD`` = 16 core cycles
after ``div_clear``, also with equal latency. Because 16 is a multiple of 4,
the first divided edges after the release fall where the counters place
them.

Each lane returns its count on ``div_phase``. The top compares it with its
own count, delayed by the same number of registers, from two core cycles
after core reset on. A mismatch sets the lane's sticky ``DIV_MISMATCH`` bit.

11.3 Clock tree
~~~~~~~~~~~~~~~

``clk_core`` enters at the southwest corner, climbs the west margin to the
central channel and runs east to the middle of the lane array. An H-tree
then reaches the eight lane clock pins and the top's strip with equal wire
and buffer depth. Each lane places its divider gates beside its clock pin,
and the counter flops are ordinary core sinks. The clock tree is routed on
M5 to M7 with double spacing. The insertion budgets are given in the
following table.

========================================  =============  ======================
Segment                                   clk_core (ps)  clk_half, clk_qtr (ps)
========================================  =============  ======================
pin to lane clock pin (trunk and H-tree)  330            330
lane entry to the divider gates           -              60
divider clock gate                        -              60
tree inside the lane                      250            130
insertion delay                           580            580
limit                                     595            714
margin                                    15             134
========================================  =============  ======================

Core and divided sinks in one lane must arrive within 40 ps of each other.
This offset is timed on every core-to-divided path, each of which gets one
core period. The insertion delay of every divided clock and its skew to the
top's, at both corners, are (measured in the run record).

11.4 Timing
~~~~~~~~~~~

All paths among ``clk_core``, ``clk_half`` and ``clk_qtr`` are timed, and no
multicycle path is used. Core-to-divided crossings stay inside one level.
Every functional signal that crosses a lane boundary is registered on
``clk_core`` or ``clk_ring`` on both sides, so each lane's timing view is
exact. ``clk_ring`` is asynchronous to the other clocks, and its crossings
pass synchronizers or handshakes. The timing targets are given in the
following table.

+------------------------------------+----------------------------------------------------+
| Target                             | Value                                              |
+====================================+====================================================+
| Setup corner                       | SS, 0.63 V, 100 C                                  |
+------------------------------------+----------------------------------------------------+
| Hold corners                       | SS and FF                                          |
+------------------------------------+----------------------------------------------------+
| On-chip variation                  | 5% on extracted parasitics                         |
+------------------------------------+----------------------------------------------------+
| Setup uncertainty                  | 3% of each period: 28 ps clk_core, 56.5 ps         |
|                                    | clk_half, 113 ps clk_qtr                           |
+------------------------------------+----------------------------------------------------+
| Hold uncertainty                   | 8 ps                                               |
+------------------------------------+----------------------------------------------------+
| Skew within a lane                 | 80 ps                                              |
+------------------------------------+----------------------------------------------------+
| Skew per domain across the block   | 100 ps, each lane's divided clocks against the     |
|                                    | top's                                              |
+------------------------------------+----------------------------------------------------+
| Core-to-divided offset in a lane   | 40 ps, timed on every crossing path                |
+------------------------------------+----------------------------------------------------+
| SRAM timing                        | typical-only model with a 10% derate, so every     |
|                                    | figure through an SRAM is an estimate              |
+------------------------------------+----------------------------------------------------+
| SLVT share                         | at most 35% of cells                               |
+------------------------------------+----------------------------------------------------+

---------
12 Resets
---------

There are two reset domains. The core reset covers every ``clk_core``,
``clk_half`` and ``clk_qtr`` flop of the block, and the ring reset covers
the ring nodes and configuration registers. Every flop has a synchronous
reset, because no ASAP7 scan flop has an asynchronous one. ``rst_core_n``
and ``rst_ring_n`` are asynchronous pins, each synchronized by a two-flop
synchronizer in the top.

12.1 Core reset
~~~~~~~~~~~~~~~

While ``rst_core_n`` is low, the dividers are cleared, every clock gate is
open and every core, half and quarter flop is reset. The release follows
section 11.2. A core reset alone clears the run state of every channel. All
channels stop, armed commands are dropped, and accumulators, shadows, loop
states and biases return to 0. The configuration registers keep their
values, so the channels stay stopped until they are started again. The dump
buffers become empty, the epoch count restarts at 0, and a packet in
progress ends without ``dump_tlast``. The bias accumulator is cleared by the
sweep of section 10, while the bias table keeps its contents.

The logic leaves reset on the core edge R + 17, counting from the edge R at
which the dividers leave clear. Seen at the pins, that is the core edge
after which ``div_phase`` returns to 0 for the fourth time after the clear.
A sample strobe captured by the west input register at that edge is the
first accepted, and an epoch strobe captured at the next ``clk_qtr`` edge (R
+ 20) is the first accepted.

12.2 Ring reset
~~~~~~~~~~~~~~~

A ring reset alone returns the ring nodes and the configuration registers to
their reset values. Running channels stop at the next epoch boundary, as if
``STOP`` had been written for every satellite. That stop stays armed from
the ring reset until the next boundary and wins there, so no start armed
before that boundary acts, including one that was in its handshake when the
reset came. After the reset a node frames packets only after it has seen one
idle cycle (``ring_in_valid`` = 0).

12.3 Ports in reset
~~~~~~~~~~~~~~~~~~~

No port accepts a transfer while the logic behind it is in reset. The ports'
behaviour during each reset is given in the following table.

+----------------------------+----------------------------------+--------------------------+
| Port                       | While the core domain is in      | While the ring domain is |
|                            | reset                            | in reset                 |
+============================+==================================+==========================+
| sample_l1, sample_l2,      | ignored                          | accepted                 |
| sample_strobe              |                                  |                          |
+----------------------------+----------------------------------+--------------------------+
| epoch_strobe               | ignored and not counted          | accepted                 |
+----------------------------+----------------------------------+--------------------------+
| dump_tvalid, dump_tlast,   | 0                                | unaffected               |
| dump_tdata                 |                                  |                          |
+----------------------------+----------------------------------+--------------------------+
| dump_tready                | ignored                          | unaffected               |
+----------------------------+----------------------------------+--------------------------+
| div_phase                  | the top divider's count, 0 while | unaffected               |
|                            | the dividers are cleared         |                          |
+----------------------------+----------------------------------+--------------------------+
| ring_in_data,              | accepted, and core and half      | ignored                  |
| ring_in_valid              | registers answer status 02       |                          |
+----------------------------+----------------------------------+--------------------------+
| ring_out_data,             | packets forwarded                | ring_out_valid = 0       |
| ring_out_valid             |                                  |                          |
+----------------------------+----------------------------------+--------------------------+
| scan_in, scan_out,         | not used in func mode            | not used in func mode    |
| scan_en, scan_mode         |                                  |                          |
+----------------------------+----------------------------------+--------------------------+

--------
13 Modes
--------

The two modes are given in the following table.

+--------+-----------+---------+--------------------------------+------------------------------+
| Mode   | scan_mode | scan_en | Clocks                         | Timing                       |
+========+===========+=========+================================+==============================+
| func   | 0         | 0       | clk_core 1.0625 GHz, divided   | all paths among clk_core,    |
|        |           |         | clocks from the dividers,      | clk_half and clk_qtr, with   |
|        |           |         | clk_ring 100 MHz               | ring crossings bounded       |
+--------+-----------+---------+--------------------------------+------------------------------+
| shift  | 1         | 1       | clk_core 100 MHz clocks every  | scan chains, the core chains |
|        |           |         | core, half and quarter flop;   | on clk_core and the ring     |
|        |           |         | clk_ring 100 MHz               | chains on clk_ring           |
+--------+-----------+---------+--------------------------------+------------------------------+

In shift mode, the case value of ``scan_en`` is applied only at the SE pins
of the scan flops, and never at a clock gate's test enable. Timing analysis
passes no edge through a gate whose enable or test enable is held constant
at 1, so a case value there would stop the clock of every flop behind the
gate. Hold in shift would then go unchecked on the accumulators (12,288
flops in the block). For the same reason ``scan_mode`` is never held at 1 at
the divider gates in timing analysis, so that they stay timed in both modes.

------------
14 Floorplan
------------

14.1 Lane
~~~~~~~~~

The lane outline follows from its scan netlist at 58% utilization. The first
estimate is given in the following table.

====================================  ==============================
Step                                  Figure
====================================  ==============================
lane cell area after scan (estimate)  about 3,600 um2
at 58% utilization                    3,600 / 0.58 = about 6,200 um2
lane core, width x height             74 x 84 um (6,216 um2)
measured cell area and outline        (measured in the run record)
====================================  ==============================

All signal pins of a lane are on the edge that faces the central channel, on
M5 because that edge is horizontal and M5 is the highest vertical layer of
the lane. ``clk_core`` takes the middle of the edge. The 82 signal pins use
a small part of the about 1,540 M5 tracks along the 74 um edge. The lane's
supply pins are its M6 straps. The lane's flow keeps a margin of four
placement rows (1.08 um) inside its outline. If it is kept, the outline is
about 76 x 86 um and the die grows by about 9 um in width.

14.2 Die
~~~~~~~~

The die is a 2:1 rectangle. The lanes stand in two rows of four with 10 um
channels (the specification's limit is 12 um), and the top's own region is a
45 um strip along the east edge. The die follows from the sums in the
following table.

=========================  ========================  ============
Direction                  Sum                       Total
=========================  ========================  ============
width                      4 + 4 x 74 + 4 x 10 + 45  385 um
height from the 2:1 ratio  385 / 2                   about 192 um
height needed by the rows  4 + 84 + 10 + 84 + 4      186 um
=========================  ========================  ============

The rows need 186 um of the 192 um, and the remaining height is added to the
north and south margins. Lanes 0 to 3 form the south row and lanes 4 to 7
the north row, each numbered from west to east. The north-row lanes are the
same macro placed mirrored (MX), so that their pins also face the central
channel. The ring runs from the north pins through the top node, then lanes
7, 6, 5, 4, 0, 1, 2, 3 and back to the top.

14.3 SRAM column and top strip
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The four SRAM macros (16.72 x 42.0 um, pins on the west edge on M4) are
stacked in the strip with 4 um between them, 4 x 42 + 3 x 4 = 180 um of the
192 um height. The stock halo of 10 um would need 198 um and does not fit.
Their pins face west, toward the collector and the bias engine. The top's
own cells take the rest of the strip. At the lane's density (0.15 um2 per
instance) its 12,000 instances need about 1,800 um2, against about 5,800 um2
of the strip beside the macros.

14.4 Top pins
~~~~~~~~~~~~~

The top's ports by edge are given in the following table.

+--------+------------------------------------------------------------------+--------+
| Edge   | Ports                                                            | Count  |
+========+==================================================================+========+
| West   | sample_l1, sample_l2, sample_strobe, epoch_strobe                | 18     |
+--------+------------------------------------------------------------------+--------+
| East   | dump_tdata, dump_tvalid, dump_tlast, dump_tready                 | 67     |
+--------+------------------------------------------------------------------+--------+
| North  | ring_in_data, ring_in_valid, ring_out_data, ring_out_valid,      | 20     |
|        | clk_ring, rst_ring_n                                             |        |
+--------+------------------------------------------------------------------+--------+
| South  | clk_core (at the southwest corner), rst_core_n, div_phase,       | 76     |
|        | scan_en, scan_mode, scan_in, scan_out                            |        |
+--------+------------------------------------------------------------------+--------+

14.5 Channels
~~~~~~~~~~~~~

The horizontal central channel carries the sample and epoch pipeline, the
report and bias links, the ring and the clock trunk. The top routes signals
on M1 to M7 and uses M7 only vertically over the lanes, so every horizontal
top route runs in a channel. The lane links all pass the east end of the
central channel. Their count is compared with the channel's tracks in the
following table.

==============================================  =========
Signals at the east end of the central channel  Count
==============================================  =========
report links, 17 per lane                       136
bias links, 9 per lane                          72
div_phase returns, 2 per lane                   16
total of the lane links                         224
M4 tracks in 10 um (48 nm pitch)                about 208
M6 tracks in 10 um (64 nm pitch)                about 156
==============================================  =========

The links alone need about 60% of the M4 and M6 tracks of a 10 um channel,
which makes the east end of the central channel the densest routing of the
top. The 2 um up to the 12 um limit are kept as the reserve for it.

-------------
15 Power grid
-------------

Lanes have their supply straps on M5 and M6. The top routes signals on M1 to
M7, and M8 and M9 carry power only. Supply enters from a bump array on M9 at
50 um pitch for each rail (about 30 bumps per rail on this die), which the
IR analysis takes as its sources.

Static IR drop is limited to 3% per rail. The levels' drops add, so the
limit is shared as 1.0% inside a lane and 2.0% in the top. The top's
analysis counts 3 mW for each SRAM (12 mW in all), a figure that rests on
the SRAM's typical-only model and is therefore an estimate. The drops of
each level are (measured in the run record).

------------------------
16 Scan and clock gating
------------------------

Every flop except the first stages of the synchronizers (instances
``u_sync_*``) is a scan flop (SDFH). The chains are stitched by placement
after the first global placement, and there are 35 of them, as given in the
following table.

+------------------------+--------------------------------+----------------+----------------------------+
| Chains                 | Owner                          | Clock in shift | Length                     |
+========================+================================+================+============================+
| 0, 1                   | top core, half and quarter     | clk_core       | (measured in the run       |
|                        | flops                          |                | record)                    |
+------------------------+--------------------------------+----------------+----------------------------+
| 2                      | top ring flops                 | clk_ring       | (measured in the run       |
|                        |                                |                | record)                    |
+------------------------+--------------------------------+----------------+----------------------------+
| 3 + 4k, 4 + 4k, 5 + 4k | lane k core, half and quarter  | clk_core       | about 1,400 on average per |
|                        | flops                          |                | lane chain                 |
+------------------------+--------------------------------+----------------+----------------------------+
| 6 + 4k                 | lane k ring flops              | clk_ring       | shorter than the core      |
|                        |                                |                | chains                     |
+------------------------+--------------------------------+----------------+----------------------------+

Ring chains (2 and 6 + 4k) are timed on ``clk_ring`` and the others on
``clk_core``. The lane's scan ports pass through the lane unregistered and
are timed in shift mode. A lane has about 5,600 scan flops. The ring chain
holds only the ring-domain flops, so the three core chains are the longer
ones.

Idle channels are clock-gated. Every gate sits behind the wrapper
``clock_gate`` and every synchronizer behind ``sync_2ff``. The gates are
given in the following table.

+------------------------+------------------+--------------------------------------+--------------+
| Gate                   | Count            | Enable                               | Test enable  |
+========================+==================+======================================+==============+
| Accumulator bank       | 4 per lane       | channel running, core reset, epoch   | scan_en      |
|                        |                  | transfer cycle, pending clear        |              |
+------------------------+------------------+--------------------------------------+--------------+
| Loop engine satellite  | 2 per lane       | satellite running, core reset,       | scan_en      |
|                        |                  | engine working on the satellite      |              |
+------------------------+------------------+--------------------------------------+--------------+
| Divider, clk_half      | 1 per lane and 1 | count[0] or core reset               | scan_mode    |
|                        | in the top       |                                      |              |
+------------------------+------------------+--------------------------------------+--------------+
| Divider, clk_qtr       | 1 per lane and 1 | count = 3 or core reset              | scan_mode    |
|                        | in the top       |                                      |              |
+------------------------+------------------+--------------------------------------+--------------+

--------------------
17 Sizes and margins
--------------------

The main sizes and margins, derived in the sections above, are collected in
the following table. Figures that rest on the SRAM's typical-only model are
estimates.

+----------------------+----------------------------+--------------------------+----------------------+
| Quantity             | Need                       | Provision                | Margin               |
+======================+============================+==========================+======================+
| Accumulator range    | 48 x 132,813 = 6,375,024   | 2^23 - 1 = 8,388,607     | x 1.32 (epochs up to |
|                      |                            |                          | 1.316 ms)            |
+----------------------+----------------------------+--------------------------+----------------------+
| Correlator schedule  | 4 x TAPS = 32 tap updates  | 8 core cycles x 4 taps   | none at TAPS = 8     |
|                      | per sample                 |                          |                      |
+----------------------+----------------------------+--------------------------+----------------------+
| L2 handover error    | 0.22 LSB per slot step +   | L2 residual loop         | at most 2 LSB (0.06  |
|                      | 4/9 LSB                    |                          | Hz)                  |
+----------------------+----------------------------+--------------------------+----------------------+
| Loop engine time     | 16 clk_half cycles per     | 128 clk_half cycles to   | x 8                  |
|                      | lane                       | APPLY_SAMPLE             |                      |
+----------------------+----------------------------+--------------------------+----------------------+
| Epoch interval       | 1,248 clk_qtr cycles (4.70 | 1 ms nominal (265,625    | x 213                |
|                      | us)                        | cycles)                  |                      |
+----------------------+----------------------------+--------------------------+----------------------+
| Dump buffer          | PACKET_WORDS = 256 words   | 256 words                | none at TAPS = 8     |
+----------------------+----------------------------+--------------------------+----------------------+
| Bias table entries   | 14 slots x 16 bins = 224   | 256                      | 32 entries           |
+----------------------+----------------------------+--------------------------+----------------------+
| Accumulator count    | 2,000 updates per second   | 2^24 - 1 updates         | full after 2.3 h,    |
|                      | on one slot                |                          | then frozen          |
+----------------------+----------------------------+--------------------------+----------------------+
| Accumulator sum      | (2^24 - 1) x 2^15          | 2^39                     | never overflows      |
|                      |                            |                          | before the count is  |
|                      |                            |                          | full                 |
+----------------------+----------------------------+--------------------------+----------------------+
| Insertion, clk_core  | 580 ps                     | 595 ps                   | 15 ps                |
+----------------------+----------------------------+--------------------------+----------------------+
| Insertion, divided   | 580 ps                     | 714 ps                   | 134 ps               |
+----------------------+----------------------------+--------------------------+----------------------+
| Lane pins            | 82 signal pins             | 74 um edge, about 1,540  | ample                |
|                      |                            | M5 tracks                |                      |
+----------------------+----------------------------+--------------------------+----------------------+
| SRAM column          | 4 x 42 + 3 x 4 = 180 um    | 192 um of die height     | 12 um                |
+----------------------+----------------------------+--------------------------+----------------------+
| Central channel      | 10 um planned              | 12 um limit              | 2 um                 |
| width                |                            |                          |                      |
+----------------------+----------------------------+--------------------------+----------------------+
| Static IR drop       | lane 1.0% + top 2.0%       | 3% per rail              | (measured in the run |
|                      |                            |                          | record)              |
+----------------------+----------------------------+--------------------------+----------------------+

-------------
18 References
-------------

The documents cited are listed in the following table, by title and section.

+------------------------------------------+----------------------------------------------+
| Title                                    | Sections used                                |
+==========================================+==============================================+
| GPS L5 Signal Tracking Scheme Using GPS  | IV.2 (code phase from the L1 results), IV.3  |
| L1 Signal Tracking Results               | (Doppler from the carrier ratio), V.3        |
|                                          | (tracking started from the L1 results)       |
+------------------------------------------+----------------------------------------------+
| Detection/Estimation Problem in GPS      | 4.1.1 (acquisition as a search over code     |
| Acquisition                              | phase and Doppler)                           |
+------------------------------------------+----------------------------------------------+

