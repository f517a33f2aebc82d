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
satellite's P code at ``TAPS`` delays one sample apart. At each epoch
(nominally 1 ms) the sums are dumped, the loop engine closes the carrier and
code loops, and the dumps leave through the top.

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
| Taps             | TAPS = 6 per band-channel, one sample apart, prompt tap PROMPT = 3     |
|                  | with early tap 2 and late tap 4                                        |
+------------------+------------------------------------------------------------------------+
| Accumulators     | 24-bit I and Q per tap, saturating                                     |
+------------------+------------------------------------------------------------------------+
| Epoch            | nominal 1 ms, at least MIN_EPOCH_QTR = 992 clk_qtr cycles (3.73 us)    |
+------------------+------------------------------------------------------------------------+
| Output           | AXI4-Stream, 64 bits, PACKET_WORDS = 32 x TAPS = 192 words per epoch   |
+------------------+------------------------------------------------------------------------+
| Configuration    | byte-wide ring on clk_ring through the top and every lane              |
+------------------+------------------------------------------------------------------------+
| Memories         | four fakeram_256x64 (two dump buffers, bias table, bias accumulator)   |
+------------------+------------------------------------------------------------------------+
| Size             | 24,055 cells per lane and 7,724 cells of the top's own logic after     |
|                  | synthesis, 200,164 in all, plus the four SRAM macros                   |
+------------------+------------------------------------------------------------------------+
| Die              | 424.278 x 212.220 um, lanes of 83.808 x 95.040 um in two rows of four  |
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

The constant ``TAPS`` (taps per band-channel) sets the size. It lives in the
package ``trk_pkg``, which both levels read, because a hardened lane is
instantiated without parameter overrides. ``TAPS`` could be set from 6 to 8
without changing the sample rate, and it was set to 6 because at that value
the synthesized lane (24,055 cells) came nearest its estimate of 24,000
instances, as recorded in "TAPS selection from the first synthesis". The
figures that follow from it are given in the following table.

=============  ======================  ============================
Constant       Definition              Value at TAPS = 6
=============  ======================  ============================
PROMPT         TAPS / 2                3 (early tap 2, late tap 4)
LANE_WORDS     4 x TAPS                24 dump words per lane
PACKET_WORDS   32 x TAPS               192 words per packet
SLOT_QTR       4 x (4 x TAPS + 2) + 4  108 clk_qtr cycles
MIN_EPOCH_QTR  8 x SLOT_QTR + 128      992 clk_qtr cycles (3.73 us)
=============  ======================  ============================

The top's own logic synthesized to 7,724 cells, well under the first
estimate of 12,000, because its dump buffers and bias tables are SRAM
macros and the collector holds one word per link. The planned size is
therefore about 24,000 synthesized cells a lane at ``TAPS`` = 6, about 7,700
for the top's own logic, and about 231,000 placed instances in all, taps,
fill, clock tree and repair buffers included. These counts are estimates,
not limits, and no logic is added to reach them. The fill timeout of
release 1.1 (section 9.4) brings the top's own logic to 8,867 synthesized
cells, 2,358 of them registers, against 7,724 and 2,220 in release 1.0.
The cell counts in this section are the synthesis log's totals, which
include the eight lane instances and the four SRAM macros. The sign-off
command's size figure counts standard cells alone, 12 fewer (8,855 in
release 1.1 and 7,712 in release 1.0). Release 1.1.1's correction of the
fill age synthesizes to 8,840 cells, because synthesis maps the whole
top again. Its layout is an ECO on release 1.1's, which keeps every
cell outside the four changed cones of the collector.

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
|                        |        | biases in use, sample count.                             |
+------------------------+--------+----------------------------------------------------------+
| ``correlator``         | core   | Four tap updates per core cycle into 4 x TAPS complex    |
|                        |        | accumulators, banked and clock-gated per band-channel,   |
|                        |        | with dump shadow registers.                              |
+------------------------+--------+----------------------------------------------------------+
| ``dump_readout``       | qtr    | Sends the shadow registers and the satellite reports on  |
|                        |        | the report link in the lane's time slot.                 |
+------------------------+--------+----------------------------------------------------------+
| ``loop_engine``        | half   | Discriminators, lock detection, carrier and code         |
|                        |        | filters, the L2 aiding path, the bias-link receiver and  |
|                        |        | the pending biases.                                      |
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
| ``bias_engine``      | half       | Bias-table lookups, differential-bias                  |
|                      |            | read-modify-write, host table access.                  |
+----------------------+------------+--------------------------------------------------------+
| ``bias_sender``      | half, core | Queue of two bias frames and the byte senders of the   |
|                      |            | eight bias links.                                      |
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
3) and the lane's port register (cycle 4). Every lane therefore registers
each sample on the same core cycle, the fourth after the pin.
``sample_strobe`` marks a sample for one core cycle, and strobes are at
least eight core cycles apart. The top's pipeline registers take the sample
pins at every core edge, and the lane's port registers load only on a
strobe.

The epoch strobe is captured by a ``clk_qtr`` register at the west edge, at
the ``clk_qtr`` edge Q. The epoch is accepted unless the collector is busy
with the previous epoch (section 9.4). An accepted epoch is attached to the first sample whose
strobe the west input register captures at a core edge after Q. A sample
captured at Q itself is not tagged. The tag joins the sample at the central
register and follows it through the same pipeline, so each lane sees
``epoch`` high in the same cycle as the tagged sample's strobe. The tagged
sample is sample 0 of the new epoch, and samples are numbered from it within
the epoch. The epoch reaches the lanes with that sample, so a pause in the
sample strobes holds it at the west register. The fill that it starts
closes when all eight lanes have reported or when its time runs out
(section 9.4).

3.2 Sample pipeline and correlator schedule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lane processes each sample in the pipeline given in the following table.
Its cycles are counted from cycle 0, the core cycle in which the lane's port
register (the fourth stage above) holds the sample and its strobe.

+----------+------------------------------------------------------------------------+
| Cycle    | Step                                                                   |
+==========+========================================================================+
| 0        | Port register. The epoch boundary loads (starts, stops, biases and run |
|          | state) take effect at the end of this cycle.                           |
+----------+------------------------------------------------------------------------+
| 1        | Carrier table index and phase step.                                    |
+----------+------------------------------------------------------------------------+
| 2        | Cosine and sine, code step (code NCO, P-code advance and history       |
|          | shift).                                                                |
+----------+------------------------------------------------------------------------+
| 3        | Mixer outputs and tap windows registered.                              |
+----------+------------------------------------------------------------------------+
| 4 to 11  | Correlator reads, read j in cycle 4 + j.                               |
+----------+------------------------------------------------------------------------+
| 5 to 12  | Correlator sums.                                                       |
+----------+------------------------------------------------------------------------+
| 6 to 13  | Accumulator writes.                                                    |
+----------+------------------------------------------------------------------------+

The correlator updates four taps per read and repeats its schedule every
eight core cycles, which is the sample period. The schedule is given in the
following table. With ``TAPS`` = 6, the second read of each pair updates two
taps.

======  ==============  ===============  ===============
Read j  Band-channel b  Channel          Taps (TAPS = 6)
======  ==============  ===============  ===============
0       0               satellite A, L1  0 to 3
1       0               satellite A, L1  4 and 5
2       1               satellite A, L2  0 to 3
3       1               satellite A, L2  4 and 5
4       2               satellite B, L1  0 to 3
5       2               satellite B, L1  4 and 5
6       3               satellite B, L2  0 to 3
7       3               satellite B, L2  4 and 5
======  ==============  ===============  ===============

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
nominal word there are 25.99 samples per chip. While L1 is stopped, the
satellite's generator, code NCO and chip history hold.

The generator is a 25-bit shift register g with output chip g[24]. An
advance shifts g left by one and enters g[24] xor g[2] (polynomial 1 + x^3 +
x^25), and counts one chip in a 23-bit count. An advance that would bring
the count to ``PCODE_LENGTH`` (5,110,000) instead restarts the generator
with g all ones and a count of 0, so every period holds exactly 5,110,000
chips (1 s). From the all-ones state the restart is first reached after
about 1.06e9 core cycles, which is why a start command loads both the state
and the chip count. A short test can then start a channel just before the
restart. A loaded count at or above 5,110,000 counts up, wraps at 2^23 and
restarts the generator when it next reaches 5,110,000.

4.3 Chip history and tap windows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each satellite has a chip history of ``HIST`` = 32 entries, shared by its L1
and L2 taps. For every sample the history shifts first: entry 0 takes the
generator's current output chip and entry j takes the old entry j - 1. Tap t
of band-channel b then reads::

    c = hist[off + t],  off = clamp(WINDOW_BASE + code_bias, 0, HIST - TAPS)

where ``WINDOW_BASE`` = 12 and the code bias is the satellite's L1 or L2
code bias in samples (16-bit signed). The tap index grows with delay. The
prompt tap is ``PROMPT`` = ``TAPS``/2 = 3, the early tap ``PROMPT`` - 1 and
the late tap ``PROMPT`` + 1. At ``TAPS`` = 6 the window spans five samples
(37.6 ns, 0.19 chip), and the code bias can move it by -12 to +14 samples
(offsets 0 to 26).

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
contribution. Each shadow is captured in its read cycle of sample 0, so all
of them are complete after cycle 11 of that sample. The shadow of an epoch
therefore holds the sums over its samples 0 to N - 1. A stopped channel
contributes 0, so its accumulators are zero from the first boundary after it
stops, and a channel that starts does so from zero. A dump never holds
samples of an earlier epoch.

``EPOCH_SAMPLES`` counts the sample strobes of the last completed epoch,
whether channels run or not (24 bits, saturating). It reads 0 after a core
reset until the first boundary, and its first value counts all sample
strobes since the reset.

-------------
5 Loop engine
-------------

The loop engine runs on ``clk_half``. It has one datapath shared by the four
band-channels and a dedicated L2 aiding path. At each boundary the lane
requests it in core cycles 12 and 13 of sample 0, after the shadows are
complete, and it then takes 32 ``clk_half`` cycles, 16 per satellite. It
serves satellite A before B, and within a satellite L2 before L1. It uses
the shadow registers of each band-channel that ran the whole ended epoch,
meaning that the channel was running at the boundary that opened the epoch.
The commands of the boundary act before the engine works on the ended epoch
(section 6).

5.1 Discriminators and lock
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The prompt, early and late sums are IP, QP (tap ``PROMPT``), IE, QE
(``PROMPT`` - 1) and IL, QL (``PROMPT`` + 1). The discriminators are::

    d_car  = QP if IP >= 0, else -QP               (25-bit signed)
    d_code = (|IE| + |QE|) - (|IL| + |QL|)         (27-bit signed)

The lock condition of an epoch is \|IP\| >= ``LOCK_MIN`` and \|IP\| >= 2 x
\|QP\|. Each band-channel counts epochs that meet it, saturating at 3 and
returning to 0 on an epoch that does not. The channel is locked while the
count is at least max(``LOCK_EPOCHS``, 1). A band-channel that is stopped at
a boundary, or started there (an L2 restarted by ``START_L2`` included), has
a count of 0 after that boundary's update. A stopped channel is therefore
never locked.

5.2 Filters and frequency words
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The filters and frequency words are given in the following table. ``>>>`` is
an arithmetic (floor) shift, sat32 saturates to 32-bit signed, and slot_k =
``SLOT`` - 7 as a signed value. The L1 loop output is formed from the
Doppler state after its update.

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
|                              | discriminator, only if L2 ran the whole epoch and was    |
|                              | not restarted at this boundary                           |
+------------------------------+----------------------------------------------------------+
| L1 frequency word            | (slot_k x L1_SLOT_STEP + out) mod 2^32                   |
+------------------------------+----------------------------------------------------------+
| L2 frequency word            | (slot_k x L2_SLOT_STEP + round79(out) + resid) mod 2^32  |
+------------------------------+----------------------------------------------------------+
| Code word                    | (CODE_RATE + code_adj) mod 2^32                          |
+------------------------------+----------------------------------------------------------+

The gains are fields of ``LOOP_GAINS``, given in the following table. They
are captured with ``START_L1`` (section 6) and used from the boundary at
which it acts.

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
0 and the L2 word uses the loop output in effect, the one formed by the
update of the previous boundary.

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

New words computed from the dump of epoch n are staged and load into the
NCOs at sample ``APPLY_SAMPLE`` = 32 of epoch n + 1, in cycle 0 of that
sample, so the phase increments of sample 32 already use them. The engine
finishes within 40 of the 128 half cycles (32 samples x 8 core cycles / 2)
before that sample. The loads are given in the following table. A word that
is not loaded at sample 32 is replaced by the next boundary's update.

+----------------------------------+------------------------------------------------------+
| Word                             | Loaded at sample 32 when                             |
+==================================+======================================================+
| L1 frequency word and code word  | L1 runs and ran the whole previous epoch             |
+----------------------------------+------------------------------------------------------+
| L2 frequency word                | L2 runs and L1 ran the whole previous epoch (an L2   |
|                                  | started at the boundary included, whose start word   |
|                                  | holds until sample 32)                               |
+----------------------------------+------------------------------------------------------+

Between a start and the first load, the start values hold. The first update
after ``START_L1`` uses the first full epoch, because an update needs a
channel that ran the whole epoch. A stopped band-channel keeps its words,
and ``L1_WORD``, ``L2_WORD`` and ``CODE_WORD`` read the words in effect in
the core domain.

5.5 Satellite report
~~~~~~~~~~~~~~~~~~~~

After each boundary the lane reports, for each satellite, the epoch just
ended. The report carries the satellite's slot code, whether L1 ran the
whole epoch, an estimate and its valid bit. The slot code is the ``SLOT``
captured by the last ``START_L1`` that acted, and 0 after a core reset. The
estimate is computed from both bands' shadows in each report::

    estimate = sat16((d_code_L1 - d_code_L2) >>> 4)

It is valid only when both bands ran the whole epoch and both were locked
before and after this update. A band that stops at the boundary has a lock
count of 0 after the update (section 5.1), so its last report is not valid.
Satellites tracked on L1 alone therefore never enter the differential-bias
accumulation.

------------------
6 Channel commands
------------------

Channels run only after a start command written to the lane's ``CTRL``
register (the register map is in the Cicely-TRK interface specification,
section 8). A command does not act when it is written. It is taken into the
lane's core domain, where it only arms the satellite. The armed command then
acts at the next epoch boundary, on the sample-0 strobe, and sample 0 of
that epoch is the first sample it affects. Code phase and carrier phase are
therefore defined by the epoch, and not by the host's timing or the lane's
position on the ring.

6.1 Command timing
~~~~~~~~~~~~~~~~~~

A ``CTRL`` write reaches the lane's core domain as a one-cycle
``command_valid``, 2 to 4 core cycles after the ring edge at which the lane
takes the packet's status byte. In that cycle ``START_L1`` captures the
satellite's configuration registers (``SLOT`` to ``L1_DOPPLER``) and the
lane's ``LOOP_GAINS``, ``LOCK_MIN`` and ``LOCK_EPOCHS``, and a write with
``START_L2`` clears ``L2_REFUSED``. Later writes to those registers do not
affect the captured start, but a second ``START_L1`` before the boundary
captures them again. The command is armed three core cycles after
``command_valid``. It acts at a boundary whose sample-0 strobe is in the
lane's port register (cycle 0) at least four core cycles after
``command_valid``, and otherwise at the next boundary.

6.2 Loads and rules
~~~~~~~~~~~~~~~~~~~

The loads of each command are given in the following table.

+--------------+--------------------------------------------------------------------------+
| Command      | Loaded at the boundary                                                   |
+==============+==========================================================================+
| START_L1     | Generator state from PCODE_STATE, chip count from CHIP_COUNT, code phase |
|              | from CODE_PHASE, code word from CODE_RATE, every history entry from the  |
|              | loaded state's output chip, L1 carrier phase 0, L1 word from slot_k x    |
|              | L1_SLOT_STEP + L1_DOPPLER, Doppler state and loop output from            |
|              | L1_DOPPLER, code adjustment 0, both lock counts 0. The captured SLOT,    |
|              | LOOP_GAINS, LOCK_MIN and LOCK_EPOCHS are taken into use.                 |
+--------------+--------------------------------------------------------------------------+
| START_L2     | L2 carrier phase 0, L2 residual 0, L2 word from slot_k x L2_SLOT_STEP +  |
|              | round79(out) with the loop output in effect (section 5.2).               |
+--------------+--------------------------------------------------------------------------+
| STOP         | Both bands stop. Generator, code NCO, chip history, carrier phases and   |
|              | words hold.                                                              |
+--------------+--------------------------------------------------------------------------+

After ``START_L1`` acts, sample 0 of the epoch is the channel's first
correlated sample, and the loaded generator state already drives its history
shift. At a boundary the commands are decided in the following order.

1. ``STOP`` wins over any armed start. Both bands stop, and an armed start
   is dropped without setting ``L2_REFUSED``.
2. ``START_L1`` acts only if L1 is stopped. For a running L1 it is dropped
   without any other effect.
3. ``START_L2`` is judged against the run state and lock of L1 as they stand
   at the boundary, that is, the lock from the previous update. It is
   accepted only if L1 runs and is locked. Otherwise it is refused and the
   sticky ``L2_REFUSED`` status bit is set. A ``START_L1`` acting at the same
   boundary therefore makes a ``START_L2`` of that boundary refused. If a
   refusal and a ``CTRL`` write with ``START_L2`` fall in the same core
   cycle, the refusal wins.
4. ``START_L2`` for a running L2 restarts it with carrier phase 0, residual
   0 and the start word.

After ``STOP`` acts, sample 0 of the new epoch is no longer correlated. L2
also stops whenever L1 stops. The outcomes when commands meet a reset or an
epoch are given in the Cicely-TRK interface specification, section 10.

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

The loop engine holds the last frame received for each satellite as its
pending biases, outside the satellite's clock gate. At each boundary the
lane applies the pending biases, on sample 0, whether the satellite runs or
not. All biases are 0 after a core reset. The code bias moves the tap window
(section 4.3), and the carrier bias offsets the mixer index (section 4.1).
Biases act one boundary after the report that fetched them, so the first
epoch after ``START_L1`` uses the bias-table entry of the previous slot
code.

-----------------------------
8 Links between lanes and top
-----------------------------

8.1 Report link and time slots
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After each boundary, every lane sends its dumps and satellite reports to the
top on its report link, 16 bits per ``clk_qtr`` cycle. A lane counts
``clk_qtr`` cycles from the first ``clk_qtr`` edge after its epoch port
register rises, which is the same edge in all lanes (qtr cycle 0). Beat j of
lane k is in the lane's quarter-rate output register in qtr cycle k x
``SLOT_QTR`` + j + 4 and reaches ``report_data`` one core cycle later,
through the lane's port register. Each beat therefore lasts four core cycles
at the pin. ``SLOT_QTR`` = 4 x (4 x ``TAPS`` + 2) + 4 = 108 cycles at
``TAPS`` = 6. A slot holds 4 x ``TAPS`` = 24 dump words and two satellite
words, four beats each (104 beats), followed by 4 idle cycles. The words are
sent every epoch, whether the channels run or not.

The top registers each link on ``clk_core`` and samples the register on
``clk_qtr``, so each beat is taken once. The lanes send in turn, so the top
writes one dump word every four ``clk_qtr`` cycles into a single-port
buffer, with one holding register per link. All eight slots take 8 x 108 =
864 ``clk_qtr`` cycles (3.25 us). The beat and word formats are in the
Cicely-TRK interface specification, section 6.

8.2 Bias link
~~~~~~~~~~~~~

For each satellite report the top returns a frame of nine bytes on that
lane's bias link, one byte per ``clk_half`` cycle (section 10). A gap in
``bias_valid`` restarts the lane's framing, and frames can follow each other
without a gap. The frame format is in the Cicely-TRK interface
specification, section 6.

---------------------------------
9 Dump buffers, stream and epochs
---------------------------------

9.1 Buffers and fill
~~~~~~~~~~~~~~~~~~~~

The two dump buffers (``u_dump_buffer_a`` and ``u_dump_buffer_b``) each have
a full flag, clear after reset. The buffer is chosen when an epoch is
accepted, A if it is empty and otherwise B. The fill starts at the next
``clk_qtr`` edge. The collector writes each dump word into the SRAM at the
second ``clk_qtr`` edge after the one that takes its last beat, at word
index k x 4 x ``TAPS`` + b x ``TAPS`` + t from the b and t fields of the
word, tagged with the epoch count. A dump word with t >= ``TAPS`` is
dropped. The full flag is set on the edge that writes the last word.

``EPOCH_COUNT`` increments at each accepted epoch and starts from 0 after a
core reset. A packet's tag is the count of the epoch strobe that closed the
interval it holds. After a core reset every channel is stopped, so the first
packet (tag 0) holds zeros.

A fill ends when all eight links have sent 4 x ``TAPS`` + 2 words, or when
its time runs out (section 9.4). An epoch strobe that arrives while the
collector is busy is ignored and counted in ``EPOCH_IGNORED``, because a
boundary in the lanes would overwrite shadow registers that are still being
sent. An epoch that finds no empty buffer is still accepted and runs its
fill without writes. Its dump words are dropped, the drop is counted in
``OVERRUN``, and the epoch count still advances, so the consumer sees a gap
in the tags. The satellite reports of such an epoch are served as usual, in
the order lane 0 satellite A, lane 0 satellite B, lane 1 satellite A and so
on.

9.2 Stream
~~~~~~~~~~

The stream drains the full buffers in the order in which they were filled,
one packet per buffer. The first ``dump_tvalid`` of a packet rises three
``clk_qtr`` cycles after the buffer's full flag, or three cycles after the
last handshake of the packet before it if that is later, so at least three
idle cycles separate two packets. A packet carries one word per
``clk_qtr`` cycle while ``dump_tready`` is high, and the buffer becomes
empty at the handshake of its last word.
The packet format is given in the Cicely-TRK interface specification,
section 5. With ``dump_tready`` held high a packet takes ``PACKET_WORDS`` =
192 ``clk_qtr`` cycles (0.72 us), so the two buffers absorb a stall of about
one epoch.

9.3 Minimum epoch interval
~~~~~~~~~~~~~~~~~~~~~~~~~~

Epoch strobes must be at least ``MIN_EPOCH_QTR`` = 8 x ``SLOT_QTR`` + 128
``clk_qtr`` cycles apart. The interval covers the eight lane slots, during
which the shadow registers must hold, plus a margin. The margin covers the
tagging of the epoch to a sample and the pipeline to the lanes, the four
cycles before a lane's first beat, the link and collector registers, and the
last lane's bias frames, which must reach the lane before the next boundary.
The sum at ``TAPS`` = 6 is given in the following table.

==============================  ==============  =======
Part                            clk_qtr cycles  Time
==============================  ==============  =======
8 lane slots of SLOT_QTR = 108  864             3.25 us
margin                          128             0.48 us
MIN_EPOCH_QTR                   992             3.73 us
==============================  ==============  =======

A strobe while the collector is busy is ignored and counted (section 9.1).
No other outcome of a shorter interval is specified. At the nominal 1 ms the
interval is 265,625 ``clk_qtr`` cycles.

9.4 Fill timeout
~~~~~~~~~~~~~~~~

Release 1.0 closed a fill only when all eight lanes had reported, so a lane
that never reported, or an accepted epoch that no sample strobe followed,
held the fill open until a core reset. From release 1.1 a fill also closes
when the time in the top register ``FILL_TIMEOUT`` has passed.

The collector keeps a fill age on ``clk_qtr``. In what follows the age at an
edge is the value held before that edge. The edge that accepts the epoch (A)
sets the age to 1, and so does the delivery edge (D), the first ``clk_qtr``
edge at least two core edges after the core edge at which the west input
register captures the tagged sample. At every other edge the age counts up
by one, and it holds at 65,535. The fill closes by timeout at the first edge
at which it is still open, not every lane has sent its 4 x ``TAPS`` + 2
words, and the age is at least ``FILL_TIMEOUT``. The fill is open from edge
A + 1, so it closes by timeout at A + 2 at the earliest. Without a pause the
fill therefore closes at edge D + ``FILL_TIMEOUT`` at the latest. The limit
is compared at every edge, so a new value acts on the fill that is running.
At an edge at which a delivery or a new limit arrives, the age before the
edge and the old limit decide, so a delivery on the timeout edge does not
save the fill.

The word counts of the lanes stop at the edge at which the fill closes,
and a word counted at that edge is written. When a fill with a buffer
closes by timeout, the collector completes the packet. Lanes send their
dump words in the order of the word index, so the words that lane k has
sent are the first c_k of its 4 x ``TAPS``, with c_k taken at the closing
edge. The collector writes a missing-word marker at every index k x 4 x
``TAPS`` + w with w from c_k to 4 x ``TAPS`` - 1, lane by lane from lane
0, one word a cycle. The completion starts one cycle after the close and
spends one step cycle on each lane, so it takes at most ``PACKET_WORDS`` +
9 = 201 cycles. The last marker sets the full flag as any last write does,
and the packet leaves with all ``PACKET_WORDS`` words. A timeout at which
every dump word has arrived (only satellite words are missing) writes
nothing, and the full flag stays as the last dump word set it. A fill
without a buffer closes at once. Every timeout increments
``TIMEOUT_COUNT`` and records in ``MISSING_LANES`` the lanes that had not
sent all 4 x ``TAPS`` + 2 words. The marker format is in the Cicely-TRK
interface specification, section 5, and it requires ``TAPS`` of at most 7.

The collector is busy, and ignores epoch strobes, from the accepting edge
until all of the following hold:

1. the fill has closed and its completion has ended,
2. the epoch has been delivered, and
3. the report window of ``REPORT_WINDOW_QTR`` = 8 x ``SLOT_QTR`` + 64 =
   928 cycles after the delivery has passed, so a strobe captured at edge
   D + 928 or later is not held off by it.

Words that reach the collector after the fill has closed are late. Late
dump words are not written, and late satellite words are served by the bias
engine as usual (section 10), so each lane still gets its bias frames before
its next boundary. Every word that a lane sends for a boundary arrives
within its report window, and no epoch is accepted inside the window, so a
late word never meets the next fill.

The reset value of ``FILL_TIMEOUT`` follows from the slowest normal fill.
The lanes count their qtr cycle 0 at most one cycle after D. Lane 7's last
beat is in its output register in its qtr cycle 7 x ``SLOT_QTR`` + 103 + 4
= 863. It passes the lane's port register and the top's link register on
``clk_core``, is taken by the beat register at qtr cycle 864, completes a
word that is counted at 865, and the fill closes at 866. A normal fill
therefore closes by edge D + 867, and a limit of 867 or more never cuts it.
Because the age restarts at D, this bound does not depend on the sample
rate or on the epoch interval. The reset value 896 (0x380) leaves 29
cycles of margin. Without a pause, D is at most three cycles after the
capture edge Q, so the window ends by Q + 3 + 928 = Q + 931, before the next
strobe at ``MIN_EPOCH_QTR`` = 992, and a normal fill never times out and
never delays the next epoch. A pause of more than about 60 cycles between
acceptance and delivery moves the window past Q + 992, and a strobe at the
minimum interval is then ignored and counted.

With m lanes missing, the completion of a timed-out fill ends about
``FILL_TIMEOUT`` + 9 + 24 x m cycles after D. A strobe at the minimum
interval is therefore lost when that sum exceeds ``MIN_EPOCH_QTR`` - 4 =
988. At the reset value that happens from four missing lanes on. At the
nominal 1 ms interval no strobe is lost. The derived figures are listed in
the following table.

=====================  ====================================  ===============
Figure                 Definition                            clk_qtr cycles
=====================  ====================================  ===============
Normal fill            closing edge after D, at most         867
FILL_TIMEOUT reset     normal fill plus margin               896
REPORT_WINDOW_QTR      8 x SLOT_QTR + 64                     928
Completion             PACKET_WORDS + 9, at most             201
=====================  ====================================  ===============

Values of ``FILL_TIMEOUT`` of 866 or less can cut the last lane's words off
a normal fill, and those words are then marked missing. The register lives
in the ring domain. The ring node flips a change flag one ring cycle after
each write, and the flag reaches the collector through a two-flop
synchronizer on ``clk_qtr``, upon which the collector copies the limit. A
write therefore takes effect four to six ``clk_qtr`` cycles after the ring
node takes it. The copy and its synchronizer are reset by the ring reset
alone (section 12), so the limit survives a core reset, and a write during
a core reset is taken.

--------------
10 Bias engine
--------------

For each satellite report (lane k, satellite s), the bias engine reads the
bias table at address {slot code, ``TEMP_BIN``} and sends the word as a
frame on lane k's bias link. The biases are returned for each report. If the
report's estimate is valid, the engine also adds the estimate to the bias
accumulator at the same address by a read-modify-write. The accumulator word
holds a 40-bit signed sum (bits 63:24) and a 24-bit count (bits 23:0). A
count of 0xFFFFFF marks the entry full, and a full entry does not change.
Otherwise the sum adds the sign-extended estimate and the count increments.
A sum that would overflow saturates and marks the entry full.

The engine runs on ``clk_half`` in the stages given in the following table.

+----------------+------------------------------------------------------------------------+
| Stage          | Work                                                                   |
+================+========================================================================+
| Report queue   | Holds up to two satellite reports in arrival order.                    |
+----------------+------------------------------------------------------------------------+
| Lookup         | Reads the bias table and, for a valid estimate, the accumulator. A     |
|                | report enters this stage only while the frame queue has room and, for  |
|                | a valid estimate, while no write-back holds the accumulator port.      |
+----------------+------------------------------------------------------------------------+
| Read data      | Pushes the frame into the frame queue (two frames), which the links    |
|                | send one frame at a time.                                              |
+----------------+------------------------------------------------------------------------+
| Update         | Forms the new sum and count.                                           |
+----------------+------------------------------------------------------------------------+
| Write-back     | Writes the accumulator entry.                                          |
+----------------+------------------------------------------------------------------------+

Antipodal satellites share a slot, so two reports can address one entry back
to back. A read of an address still in the pipeline takes the newest pending
sum, from the update stage first and then from the write-back, so both
updates count.

The host reaches both SRAMs through the top's table registers. The SRAM
ports are granted in the order clear sweep, engine, host. The host is
granted only in a half cycle in which the engine starts no lookup, and a
host access to the accumulator also waits while any read-modify-write is
between its read and its write-back. A granted host read or write completes
one half cycle later. The outcomes are given in the Cicely-TRK interface
specification, section 10.

After each core reset the engine writes zero to all 256 accumulator words,
from the first ``clk_half`` edge after core reset falls (256 ``clk_half``
cycles, 0.48 us), and it serves no report or host access until the sweep
ends. The accumulation thus restarts from zero after each core reset,
whatever the SRAM held.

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

The constraints give ``clk_core`` a period of 941.17 ps, the specified
period rounded down to the next 0.01 ps, which is the tighter bound.

11.1 Dividers
~~~~~~~~~~~~~

Each divider (one in the top and one in each lane) is a 2-bit counter on
``clk_core`` that enables two integrated clock gates. The ``clk_half`` gate
is enabled while count[0] is 1, and the ``clk_qtr`` gate while the count is 3.
Both gates are also enabled while the level's core reset is asserted, so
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
own count, delayed by two registers like the lane's, from two core edges
after its core reset falls. A mismatch sets the lane's sticky
``DIV_MISMATCH`` bit.

11.3 Clock tree
~~~~~~~~~~~~~~~

``clk_core`` enters at the southwest corner, climbs the west margin to the
central channel and runs east to the middle of the lane array. An H-tree of
equal buffer depth then reaches the four lane columns, each of which feeds
the clock pins of its south and north lane, and a branch of the same depth
reaches the top's strip. Each lane places its divider gates beside its clock
pin, and the counter flops are ordinary core sinks. The top's clock tree is
routed on M5 to M7 and the lane's on M4 to M6, both with double spacing. The
insertion budgets are given in the following table.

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
top's, at both corners, are given in the clock table of the signed-off
layouts (Cicely-TRK clock insertion delay and skew).

11.4 Timing
~~~~~~~~~~~

All paths among ``clk_core``, ``clk_half`` and ``clk_qtr`` are timed, and no
multicycle path is used. Core-to-divided crossings stay inside one level.
Every functional signal that crosses a lane boundary is registered on
``clk_core`` or ``clk_ring`` on both sides, so each lane's timing view is
exact. ``clk_ring`` is asynchronous to the other clocks, and its crossings
pass synchronizers or handshakes. Every path between ``clk_ring`` and the
core clocks is bounded to one core period, clock latency aside, and has no
hold check, and the same bound applies from the reset pins and from
``lane_index``. The timing targets are given in the following table.

+------------------------------------+----------------------------------------------------+
| Target                             | Value                                              |
+====================================+====================================================+
| Setup corner                       | SS, 0.63 V, 100 C                                  |
+------------------------------------+----------------------------------------------------+
| Hold corners                       | SS and FF                                          |
+------------------------------------+----------------------------------------------------+
| Constrained periods                | clk_core 941.17 ps in func and 10 ns in shift,     |
|                                    | clk_ring 10 ns                                     |
+------------------------------------+----------------------------------------------------+
| On-chip variation                  | 5% on extracted parasitics                         |
+------------------------------------+----------------------------------------------------+
| Setup uncertainty                  | 28.3 ps clk_core, 56.5 ps clk_half, 113 ps clk_qtr |
|                                    | (3% of each period), 300 ps clk_ring, and 300 ps   |
|                                    | on every clock in shift                            |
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
the ring nodes and configuration registers. The collector's copy of
``FILL_TIMEOUT`` and its synchronizer are ``clk_qtr`` flops of the ring
reset, as are the table read register and the ring reset's own
synchronizer of release 1.0 on ``clk_core``. Every flop has a synchronous
reset, because no ASAP7 scan flop has an asynchronous one. ``rst_core_n``
and ``rst_ring_n`` are asynchronous pins, each synchronized by a two-flop
synchronizer in the top.

12.1 Core reset
~~~~~~~~~~~~~~~

While ``rst_core_n`` is low, the dividers are cleared, every clock gate is
open and every core, half and quarter flop is reset. The release follows
section 11.2. A core reset alone clears the run state of every channel. All
channels stop, armed commands are dropped, and accumulators, shadows, loop
states, slot codes and biases return to 0. The configuration registers keep
their values, so the channels stay stopped until they are started again. The
dump buffers become empty, the epoch count restarts at 0, and a packet in
progress ends without ``dump_tlast``. A running fill, a packet completion,
an epoch that waits for its sample and a report window all end, so the
collector is idle after the reset. ``TIMEOUT_COUNT`` and ``MISSING_LANES``
return to 0. ``FILL_TIMEOUT`` and the collector's copy of it keep their
values, because the copy and its synchronizer are the only ``clk_qtr``
flops that the ring reset clears instead of the core reset. The bias accumulator is cleared by the
sweep of section 10, while the bias table and ``TBL_RDATA`` keep their
contents.

The logic leaves reset on the core edge R + 17, counting from the edge R at
which the dividers leave clear. Seen at the pins, that is the core edge
after which ``div_phase`` returns to 0 for the fourth time after the clear.
A sample strobe captured by the west input register at that edge is the
first accepted, and an epoch strobe captured at the next ``clk_qtr`` edge (R +
20) is the first accepted.

12.2 Ring reset
~~~~~~~~~~~~~~~

A ring reset alone returns the ring nodes, the configuration registers,
``TEMP_BIN`` and the table registers (``TBL_RDATA`` included) to their reset
values. ``FILL_TIMEOUT`` returns to 896, and the collector's copy of it
returns to 896 while the core domain sees the ring reset, so a running fill
closes against that value. While the lane's core domain sees the ring
reset, ``STOP`` is armed on both of its satellites, whether they run or
not. That stop stays armed
until the next boundary and wins there, so all running channels stop, and no
start armed before that boundary acts, including one that was in its
handshake when the reset came. A ring reset does not hold the core domain,
and a table access that is already running completes.

While the ring reset is asserted, a node's output is idle and its input is
ignored. A burst that is running when the reset ends is dropped whole and
does not leave the node. A packet whose first byte reaches a node in its
first cycle out of reset is served, provided that the node's input was idle
in its last reset cycle. The lanes take the ring reset through a register of
their own, one ``clk_ring`` edge after the top's ring node. The top's return
register, from lane 3 to ``ring_out``, stays in reset for that edge as well,
so that no byte that lane 3 loaded before its own reset leaves the block.

12.3 Ports in reset
~~~~~~~~~~~~~~~~~~~

No port accepts a transfer while the logic behind it is in reset. The ports'
behaviour during each reset is given in the following table.

+----------------------------+------------------------------------+--------------------------+
| Port                       | While the core domain is in reset  | While the ring domain is |
|                            |                                    | in reset                 |
+============================+====================================+==========================+
| sample_l1, sample_l2,      | ignored                            | accepted                 |
| sample_strobe              |                                    |                          |
+----------------------------+------------------------------------+--------------------------+
| epoch_strobe               | ignored and not counted            | accepted                 |
+----------------------------+------------------------------------+--------------------------+
| dump_tvalid, dump_tlast,   | 0                                  | unaffected               |
| dump_tdata                 |                                    |                          |
+----------------------------+------------------------------------+--------------------------+
| dump_tready                | ignored                            | unaffected               |
+----------------------------+------------------------------------+--------------------------+
| div_phase                  | the top divider's count (not       | unaffected               |
|                            | reset), 0 while the dividers are   |                          |
|                            | cleared                            |                          |
+----------------------------+------------------------------------+--------------------------+
| ring_in_data,              | accepted, and registers of the     | ignored                  |
| ring_in_valid              | core and half domains answer       |                          |
|                            | status 02                          |                          |
+----------------------------+------------------------------------+--------------------------+
| ring_out_data,             | packets forwarded                  | ring_out_valid = 0       |
| ring_out_valid             |                                    |                          |
+----------------------------+------------------------------------+--------------------------+
| scan_in, scan_out,         | not used in func mode              | not used in func mode    |
| scan_en, scan_mode         |                                    |                          |
+----------------------------+------------------------------------+--------------------------+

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
|        |           |         | core, half and quarter flop,   | on clk_core and the ring     |
|        |           |         | clk_ring 100 MHz               | chains on clk_ring           |
+--------+-----------+---------+--------------------------------+------------------------------+

In shift mode, the case value of ``scan_en`` is applied only at the SE pins
of the scan flops, and never at a clock gate's test enable. Timing analysis
passes no edge through a gate whose enable or test enable is held constant
at 1, so a case value there would stop the clock of every flop behind the
gate. Hold in shift would then go unchecked on the accumulators (9,216 flops
in the block at ``TAPS`` = 6). For the same reason ``scan_mode`` is left
free in shift timing, which times the divider gates as open.

------------
14 Floorplan
------------

14.1 Lane
~~~~~~~~~

The lane outline follows from its scan netlist at 58% utilization, with the
core's height and width in the ratio 84:74 and a margin of four placement
rows (1.08 um) on each side. The derivation is given in the following table.

+----------------------------------------------+----------------------------------------------+
| Step                                         | Figure                                       |
+==============================================+==============================================+
| scan netlist cell area (flops counted as     | 4,385.8 um2                                  |
| their scan versions)                         |                                              |
+----------------------------------------------+----------------------------------------------+
| core area at 58% utilization                 | 4,385.8 / 0.58 = 7,561.8 um2                 |
+----------------------------------------------+----------------------------------------------+
| core width, rounded up to the 0.054 um site  | sqrt(7,561.8 x 74 / 84) = 81.62, so 81.648   |
|                                              | um                                           |
+----------------------------------------------+----------------------------------------------+
| core height, rounded up to the 0.27 um row   | 7,561.8 / 81.648 = 92.61, so 92.880 um       |
+----------------------------------------------+----------------------------------------------+
| core                                         | 81.648 x 92.880 um (7,583.5 um2, 57.8%       |
|                                              | utilization)                                 |
+----------------------------------------------+----------------------------------------------+
| outline with the 1.08 um margin              | 83.808 x 95.040 um (7,965.1 um2)             |
+----------------------------------------------+----------------------------------------------+

All signal pins of a lane are on its north edge, which faces the central
channel, on M5 because that edge is horizontal and M5 is the highest
vertical layer of the lane. ``clk_core`` takes the middle of the edge. The
82 signal pins use a small part of the about 1,700 M5 tracks along the
81.648 um core width. The lane's supply pins are its M6 straps, which the
top's M7 straps join from above.

14.2 Die
~~~~~~~~

The die is a 2:1 rectangle. The lanes stand in two rows of four with 10 um
channels between the columns and between the last column and the strip, and
the top's own region is a 45 um strip along the east edge. The die follows
from the sums in the following table, with the width rounded up to the
placement site and the height to the row.

=========================  ===============================  ==========
Direction                  Sum                              Total
=========================  ===============================  ==========
width                      4 + 4 x 83.808 + 4 x 10 + 45     424.278 um
height from the 2:1 ratio  424.278 / 2                      212.220 um
height needed by the rows  4 + 95.040 + 10 + 95.040 + 4     208.080 um
=========================  ===============================  ==========

The width sets the die, and the 4.14 um of height beyond the rows' need go
first to the central channel, which grows to its limit of 12 um, and then to
the north and south margins (5.07 um each). The strip measures 45.046 um.
Lanes 0 to 3 form the south row and lanes 4 to 7 the north row, each
numbered from west to east. The north-row lanes are the same macro placed
mirrored (MX), so that their pins also face the central channel. The ring
runs from the north pins through the top node, then lanes 7, 6, 5, 4, 0, 1,
2, 3 and back to the top.

14.3 SRAM column and top strip
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The four SRAM macros (16.72 x 42.0 um, pins on the west edge on M4) are
stacked 4 um from the east edge with 4 um between them, 4 x 42 + 3 x 4 = 180
um of the 212.220 um height, centred on it. From south to north they are the
bias table, dump buffer A, dump buffer B and the bias accumulator, so the
dump buffers sit beside the central channel, where the report links arrive.
The stock halo of 10 um would need 198 um and would also fit. Their pins
face west, toward the collector and the bias engine. The top's own cells
take the rest of the strip. At the lane's density (4,385.8 um2 for 24,049
cells, 0.18 um2 per cell) its 7,724 cells need about 1,410 um2, against
about 7,100 um2 of the strip beside the macros.

14.4 Top pins
~~~~~~~~~~~~~

The top's ports by edge are given in the following table. The west and east
pins are on M4 and centred on the central channel, and the north and south
pins are on M5.

+--------+------------------------------------------------------------------+--------+
| Edge   | Ports                                                            | Count  |
+========+==================================================================+========+
| West   | sample_l1, sample_l2, sample_strobe, epoch_strobe                | 18     |
+--------+------------------------------------------------------------------+--------+
| East   | dump_tdata, dump_tvalid, dump_tlast, dump_tready                 | 67     |
+--------+------------------------------------------------------------------+--------+
| North  | clk_ring, rst_ring_n, ring_in_data, ring_in_valid,               | 20     |
|        | ring_out_data, ring_out_valid, over the west end of the strip    |        |
+--------+------------------------------------------------------------------+--------+
| South  | clk_core and rst_core_n at the southwest corner, div_phase,      | 76     |
|        | scan_en, scan_mode, scan_in, scan_out                            |        |
+--------+------------------------------------------------------------------+--------+

14.5 Channels
~~~~~~~~~~~~~

The horizontal central channel carries the sample and epoch pipeline, the
report and bias links, the ring and the clock trunk. The top routes signals
on M2 to M7 and uses M7 only vertically over the lanes, so every horizontal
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
M4 tracks in 12 um (48 nm pitch)                250
M6 tracks in 12 um (64 nm pitch)                187
==============================================  =========

The links need about half of the M4 and M6 tracks of the 12 um channel,
which makes the east end of the central channel the densest routing of the
top.

-------------
15 Power grid
-------------

Lanes have their supply straps on M5 and M6. The top routes signals on M2 to
M7, and M8 and M9 carry power only. Supply enters from a bump array on M9 at
50 um pitch for each rail, with VDD and VSS offset by half a pitch, which
the IR analysis takes as its sources. On this die the array holds 32 VDD and
32 VSS bumps, eight columns by four rows each.

Static IR drop is limited to 3% per rail. The levels' drops add, so the
limit is shared as 1.0% inside a lane and 2.0% in the top. The top's
analysis counts 3 mW for each SRAM (12 mW in all), a figure that rests on
the SRAM's typical-only model and is therefore an estimate. The drops of
each level are given in the README's table of targets, from the sign-off
runs.

------------------------
16 Scan and clock gating
------------------------

Every flop except the first stages of the synchronizers (instances
``u_sync_*``) is a scan flop (SDFH). The chains are stitched by placement
after the first global placement, and there are 35 of them, as given in the
following table.

+------------------------+--------------------------------+----------------+----------------------------+
| Chains                 | Owner                          | Clock in shift | Length (flops)             |
+========================+================================+================+============================+
| 0, 1                   | top core, half and quarter     | clk_core       | 955 each                   |
|                        | flops                          |                |                            |
+------------------------+--------------------------------+----------------+----------------------------+
| 2                      | top ring flops                 | clk_ring       | 297                        |
+------------------------+--------------------------------+----------------+----------------------------+
| 3 + 4k, 4 + 4k, 5 + 4k | lane k core, half and quarter  | clk_core       | 2,048, 2,049 and 2,049     |
|                        | flops (lane chains 0 to 2)     |                |                            |
+------------------------+--------------------------------+----------------+----------------------------+
| 6 + 4k                 | lane k ring flops (lane chain  | clk_ring       | 662                        |
|                        | 3)                             |                |                            |
+------------------------+--------------------------------+----------------+----------------------------+

The lengths are those of the signed-off layouts, counted by the scan-shift
check (``make scan-shift``), which shifts 512 pattern bits through every
chain of the top with its eight lanes.

Ring chains (2 and 6 + 4k) are timed on ``clk_ring`` and the others on
``clk_core``. The lane's scan ports pass through the lane unregistered and
are timed in shift mode. A lane has about 6,800 flops after synthesis ("TAPS
selection from the first synthesis"). The ring chain holds only the
ring-domain flops, so the three core chains are the longer ones.

Idle channels are clock-gated. Every gate sits behind the wrapper
``clock_gate`` and every synchronizer behind ``sync_2ff``. The gates are
given in the following table.

+------------------------+------------------+----------------------------------------+--------------+
| Gate                   | Count            | Enable                                 | Test enable  |
+========================+==================+========================================+==============+
| Accumulator bank       | 4 per lane       | core reset, or the bank's read cycle   | scan_en      |
|                        |                  | for a sample that its channel runs or  |              |
|                        |                  | that carries the epoch, or a           |              |
|                        |                  | registered write                       |              |
+------------------------+------------------+----------------------------------------+--------------+
| Loop engine satellite  | 2 per lane       | L1 of the satellite running, core      | scan_en      |
|                        |                  | reset, or the engine working on the    |              |
|                        |                  | satellite                              |              |
+------------------------+------------------+----------------------------------------+--------------+
| Divider, clk_half      | 1 per lane and 1 | count[0] or core reset                 | scan_mode    |
|                        | in the top       |                                        |              |
+------------------------+------------------+----------------------------------------+--------------+
| Divider, clk_qtr       | 1 per lane and 1 | count = 3 or core reset                | scan_mode    |
|                        | in the top       |                                        |              |
+------------------------+------------------+----------------------------------------+--------------+

--------------------
17 Sizes and margins
--------------------

The main sizes and margins, derived in the sections above, are collected in
the following table. Figures that rest on the SRAM's typical-only model are
estimates.

+------------------------+------------------------------+----------------------------+------------------------+
| Quantity               | Need                         | Provision                  | Margin                 |
+========================+==============================+============================+========================+
| Accumulator range      | 48 x 132,813 = 6,375,024     | 2^23 - 1 = 8,388,607       | x 1.32 (epochs up to   |
|                        |                              |                            | 1.316 ms)              |
+------------------------+------------------------------+----------------------------+------------------------+
| Correlator schedule    | 4 x TAPS = 24 tap updates    | 8 core cycles x 4 taps     | 8 tap updates          |
|                        | per sample                   |                            |                        |
+------------------------+------------------------------+----------------------------+------------------------+
| L2 handover error      | 0.22 LSB per slot step + 4/9 | L2 residual loop           | at most 2 LSB (0.06    |
|                        | LSB                          |                            | Hz)                    |
+------------------------+------------------------------+----------------------------+------------------------+
| Loop engine time       | at most 40 clk_half cycles   | 128 clk_half cycles to     | x 3.2                  |
|                        | from the boundary            | APPLY_SAMPLE               |                        |
+------------------------+------------------------------+----------------------------+------------------------+
| Epoch interval         | 992 clk_qtr cycles (3.73 us) | 1 ms nominal (265,625      | x 268                  |
|                        |                              | cycles)                    |                        |
+------------------------+------------------------------+----------------------------+------------------------+
| Dump buffer            | PACKET_WORDS = 192 words     | 256 words                  | 64 words               |
+------------------------+------------------------------+----------------------------+------------------------+
| Bias table entries     | 14 slots x 16 bins = 224     | 256                        | 32 entries             |
+------------------------+------------------------------+----------------------------+------------------------+
| Accumulator count      | 2,000 updates per second on  | 2^24 - 1 updates           | full after 2.3 h, then |
|                        | one slot                     |                            | frozen                 |
+------------------------+------------------------------+----------------------------+------------------------+
| Accumulator sum        | (2^24 - 1) x 2^15            | 2^39                       | never overflows before |
|                        |                              |                            | the count is full      |
+------------------------+------------------------------+----------------------------+------------------------+
| Insertion, clk_core    | 580 ps                       | 595 ps                     | 15 ps                  |
+------------------------+------------------------------+----------------------------+------------------------+
| Insertion, divided     | 580 ps                       | 714 ps                     | 134 ps                 |
+------------------------+------------------------------+----------------------------+------------------------+
| Lane pins              | 82 signal pins               | 81.648 um core width,      | ample                  |
|                        |                              | about 1,700 M5 tracks      |                        |
+------------------------+------------------------------+----------------------------+------------------------+
| SRAM column            | 4 x 42 + 3 x 4 = 180 um      | 212.220 um of die height   | 32.22 um               |
+------------------------+------------------------------+----------------------------+------------------------+
| Central channel lane   | 224 signals                  | 437 M4 and M6 tracks in 12 | x 1.95                 |
| links                  |                              | um                         |                        |
+------------------------+------------------------------+----------------------------+------------------------+
| Static IR drop         | lane 1.0% + top 2.0%         | 3% per rail                | given in the README    |
|                        |                              |                            | from the sign-off runs |
+------------------------+------------------------------+----------------------------+------------------------+

------------------------------
18 Power recovery, release 1.2
------------------------------

Release 1.2 lowers the block's power at the same clocks, function and
floorplan, mainly by stopping the clock of registers that hold their
value. This section is its plan. It starts from release 1.1.1, whose
function it keeps: release 1.1's fill timeout with the fill age started
at the capture edge (section 9.4). Its figures come from the power
breakdown of release 1.1 ("Power breakdown of release 1.1", runs P1 and
P2), which measured the signed-off layouts L6 and E10 at TT, mode func,
over the workload run of the testbench, and counts the SRAMs as the
sign-off does. Release 1.1.1 replaces six gates of the top's collector with
14 and adds no register, so the breakdown stands for it. Every saving below is an
estimate for that run. The gates are named CG-L1 to CG-L11 in the lane
and CG-T1 to CG-T8 in the top, so that L6, T14, E10 and E11 remain the
names of layouts.

18.1 Where the power goes
~~~~~~~~~~~~~~~~~~~~~~~~~

The breakdown of release 1.1 is summarized in the following table (run
P1, whole workload run).

==================================  ============  ===========
Part                                Power (mW)    Share
==================================  ============  ===========
lane, register clock pins           4.64          61% of lane
lane, clock tree and clock nets     2.00          26% of lane
lane, combinational logic           0.65          8.5% of lane
lane, register data and outputs     0.32          4% of lane
lane, leakage                       0.01          0.15% of lane
lane, total (lane 0)                7.61
eight lanes                         60.71         75% of block
SRAMs, stated 3.0 mW each           12.00         15% of block
SRAMs, Liberty view, clock pins     4.29          5.3% of block
SRAMs, Liberty view, leakage        0.52          0.6% of block
top's own cells                     3.14          4% of block
block                               80.66
==================================  ============  ===========

Clocking takes 87% of a lane. Of the lane's 4,845 clk_core flops, 2,354
load at an epoch, on a configuration write or on the status handshake,
and take a new value in fewer than 0.05% of the core cycles, although
the status snapshot is loaded on every take of its handshake (1.6%). Of
these, 1,202 take every core edge and the 1,152 shadow registers every
edge of their bank gate. Only
the accumulator banks and the loop engine's satellites are behind clock
gates (section 16), and these gates are open far longer than their
registers load. A bank gate is open in the bank's two read and two
write cycles of every running sample, for its accumulators and its
shadow registers alike. A satellite gate is open on every clk_half edge
while the satellite's L1 runs. The SRAMs' Liberty view charges 2.69 pJ
at the clock pin on every cycle, whether the macro is accessed or not.
This gives 4.29 mW for the two dump buffers on clk_qtr and the two bias
SRAMs on clk_half, and the remaining 0.52 mW is leakage.

A lane that tracks two satellites on both bands draws 9.24 mW (run P2),
21% more than the workload's average, because the workload's channels
are stopped for its first third and its L2 channels run for 44% of it.

18.2 What stays
~~~~~~~~~~~~~~~

Release 1.2 keeps the following, and the bench judges it unchanged:

- the outline, the pins and the pin order of the lane and the top, and
  the floorplan of section 14, with the power grid of section 15,
- the clocks and their periods, the modes and the ports,
- the function at the ports, cycle for cycle, in both modes, but for the
  top's ring return register, which stays in reset for one more ring edge
  (section 12.2),
- every target of the requirements, the sign-off limits and the
  specification's budgets, among them the insertion, skew and offset
  limits of section 11,
- the testbench's existing runs, among them the workload run, which
  gives the release's power,
- the SRAMs' stated 3.0 mW each.

18.3 Clock gates on register groups
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A new gate pays where its registers' clock pins and leaf clock net draw
more than the gate. In run P1 an ungated clk_core flop draws 1.23 uW at
its clock pin and 0.33 uW of its leaf net, and a gate with its enable
logic about 2 uW (the bank gates draw 1.5 to 1.9 uW). A group of n flops
that is clocked in a share d of the cycles therefore saves about
n x 1.56 x (1 - d) - 2 uW, so a gate pays for every group of four or
more flops that idles in more than half the cycles. Every gated group
below has at least 16 flops and idles in more than 85% of the cycles, except
the tap units of CG-L11, which idle in 45%. One gate serves the
registers of a unit that load on the same condition, and a gate is
split only where its sinks lie apart (section 18.4).

An enable covers every cycle in which a register of its group would take
a value other than the one it holds. This includes the edge at which a
valid bit, a byte index, a beat count or a completion flag returns to
its idle value. A register that receives data from another clock or
level is gated only where a register before it can open the gate in
time, and such terms are crossings (section 18.6). Each gate takes the
same registered copy of the core reset as its flops, so that the gate
opens at the edge at which they reset and at no later one.

The lane's gates are given in the following table. The saving of each
is its flops' clock pin and leaf net power in run P1, less their power
at the new enable's share and the gates' own, per lane.

======  ======================================  =====  ===================================  =======  =====  ===========
ID      Registers                               Flops  Enable (with core reset)             Clocked  Gates  Saving (uW)
======  ======================================  =====  ===================================  =======  =====  ===========
CG-L1   bank shadows, one gate per bank         1,152  the bank's read cycles of an         0.03%    4      499
                                                       epoch sample
CG-L2   bank accumulators, taps 0 to 3 and 4    1,152  the registered write group of the    5 to 8%  8      362
        and 5 of each bank                             tap pair
CG-L3   channel configuration per satellite     556    the START_L1 capture and the two     0.03%    2      866
        (armed configuration, start words)             cycles after it
CG-L4   channel boundary loads per satellite    368    the boundary, an armed or written    0.03%    2      582
        (active configuration, biases, flags)          command, the ring reset
CG-L5   status snapshot                         232    the handshake's take, the ring       1.6%     1      350
                                                       reset
CG-L6   carrier NCO per band-channel, code      546    the running channel's sample step,   5 to 8%  6      752
        NCO, history and P-code per satellite          the start load of an armed
                                                       START_L1 at the boundary, the word
                                                       load
CG-L7   sample pipeline stages (mixer, table,   254    the stage's strobe                   12.5%    4      326
        windows, counters, operands)
CG-L8   loop engine satellites (existing        554    the engine working on the            0.5%     0      290
        gates, clk_half)                               satellite
CG-L9   loop engine datapath (clk_half)         353    the engine busy                      1.0%     1      283
CG-L10  bias receiver (clk_half)                185    a valid byte at the bias port        0.6%     1      145
                                                       register, a byte index other than 0
CG-L11  correlator tap units, read stage (base  440    read stage: a read cycle of a        55%      8      290
        and operand) and sum stage (result)            running channel or of an epoch
                                                       sample; sum stage: the sum cycle
                                                       after such a read
======  ======================================  =====  ===================================  =======  =====  ===========

CG-L1 and CG-L2 replace the four bank gates, so the lane gains 33 clock
gates, and the gates save 4,745 uW of its 7.61 mW.

CG-L11 has two gates per tap unit, because the read stage loads in the
read cycle and the result register in the following sum cycle. Both open
at an epoch sample for every channel, running or not, because the zero
of a stopped channel is formed in these registers. The read stage takes
a base of 0 and a contribution of 0, and the write of that sum clears
the bank for the new epoch. CG-L2 follows the registered write group,
which is set for that write as for every write of a running channel.
CG-L11 saves only while channels are stopped, and nothing in a lane that
tracks on all four band-channels.

CG-L8 changes the enable of the existing satellite gates. Their
registers load only while the engine works on their satellite. The
start values of section 6.2 are applied in that pass too, from the
started flags that the boundary sets, so no load of these registers
falls on the boundary itself. CG-L10 takes its enable from the lane's
bias port register on clk_core, which also feeds its data, and stays
open while the byte index is not 0, so that a gap in ``bias_valid``
restarts the framing as before.

The top's gates are given in the following table, in the same terms.

======  ======================================  =====  ===================================  =======  =====  ===========
ID      Registers                               Flops  Enable (with core reset)             Clocked  Gates  Saving (uW)
======  ======================================  =====  ===================================  =======  =====  ===========
CG-T1   the four SRAMs' clock pins              -      the macro's chip enable              0.5 to   4      4,100
                                                                                            15%
CG-T2   table registers, core side (access      138    the table handshake's take, the      0.1%     1      223
        fields and TBL_RDATA's core copy)              read's return, the ring reset
CG-T3   status snapshot                         81     the handshake's take, the ring       1.6%     1      136
                                                       reset
CG-T4   bias link bytes                         72     a bias byte on the link, a link      5%       1      113
                                                       valid bit still set
CG-T5   report link registers                   136    none, kept ungated                   100%     0      0
CG-T6   sample pipeline (west, central,         96     the sample strobe of the stage       12.5%    3      349
        column registers)
CG-T7   bias engine words and frame queue       423    a satellite word arriving from the   1%       6      339
        (clk_half)                                     collector, a stage holding a
                                                       report, a host read's capture
CG-T8   collector word registers (clk_qtr)      512    the link's valid bit, a beat count   7%       8      182
                                                       other than 0, a completed word
======  ======================================  =====  ===================================  =======  =====  ===========

As built, CG-T7 gates 355 flops with five gates, because the bias
engine's write-back stage loads on every clk_half edge and changes in
idle cycles, so it stays ungated. CG-T8 gates 496 flops, because the
word counts also clear on the epoch's acceptance (design review, P3 and
P4). Besides CG-T1, the top's gates save 1,342 uW. CG-T1 rests on the SRAM's
Liberty view (section 18.1). The chip enable is high in 15% and 8% of
the dump buffers' cycles and below 1% of the bias SRAMs' (run P1), so
0.19 mW of the 4.29 mW at the clock pins remains, and the 0.52 mW of
leakage stays. Read data is captured in the cycle after an access, so a
gated clock changes no read.

CG-T2 also opens on the read's return, when the engine's done meets the
request, because a host read may be granted several half cycles after
the take. It opens on the ring reset as seen on clk_core too, which
alone clears TBL_RDATA's core copy. CG-L5 and CG-T3 take the ring reset
for the same reason, since it clears the status snapshots. CG-T4 closes
one core edge after the last byte, on the edge that loads the valid
bits and bytes with 0. The report link's registers (CG-T5) are the
top's first stage of that link, and no register on the top's side of
the lane boundary can open a gate before a lane's first beat, so they
stay ungated and CG-T8 takes its enable from them. CG-T7's queue opens
on the collector's satellite toggle, a clk_qtr register, so that a word
that finds the queue empty is taken, and the engine's table read data
loads on the host's capture as before.

CG-T6 holds the sample pipeline's data between strobes. The lanes' port
registers load only on the strobe, so the lanes see the same samples.
Its saving counts the pipeline's data nets, which the bench switches on
every cycle, and would be smaller with a front end that changes its
samples once per sample.

18.4 Gated clock tree
~~~~~~~~~~~~~~~~~~~~~

Each new gate is placed among its sinks and drives them through one
level of leaf buffers, sized for slew alone, since they switch only when
the gate is open. Every clk_core group has more than 24 sinks per gate,
from 48 at a sum-stage gate of CG-L11 to 288 at CG-L1, so 4,700 of a
lane's 4,845 clk_core sinks sit below a gate and gain its stage. The
tree above the gates then serves 37 gates (35 register gates and the
two divider gates) and 145 ungated sinks on a lane's clk_core instead of
4,845 sinks, and is built one buffer level
shallower, so that the gate takes the place of that level. The ungated
sinks get a buffer at the gates' level, and every sink of a clock sees
the same number of stages from the lane's clock pin. The lane's
clk_half, where the satellite gates already stand, and the top's strip
(CG-T2 to CG-T4 and CG-T6) are built the same way, so that the
core-to-divided offset and the skew across the block stay balanced as
today. The insertion budget of section 11.3 is split as given in the
following table.

==========================================  =============  ======================
Segment                                     clk_core (ps)  clk_half, clk_qtr (ps)
==========================================  =============  ======================
pin to lane clock pin (trunk and H-tree)    330            330
lane entry to the divider gates             -              60
divider clock gate                          -              60
tree above the register gates               130            30
register clock gate                         60             60
leaf buffers below the gate                 60             40
insertion delay                             580            580
limit                                       595            714
margin                                      15             134
==========================================  =============  ======================

The lane's clock stays on M4 to M6 with double spacing, where wires are
a third of the clk_core clock capacitance (1,113 of 3,357 fF in run
P1). The shared part of the lane's tree draws 0.99 mW and the top's
0.54 mW today, and a quarter of the lane's, 0.25 mW, and 0.11 mW in the
top are taken as the saving of the smaller tree.

18.5 Sizing and threshold voltage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cells off the critical paths are not resized or moved to another
threshold in release 1.2. Leakage is 0.012 mW a lane and 0.02 mW in the
top's cells at TT (0.15% of the lane), and SLVT cells are 2.6% of the
cells, so no threshold change can save more than a few uW a lane. The
lane's repeaters and inverters off the clock draw 0.36 mW, of which a
downsizing might save a tenth, at the cost of the lane's setup margin.
The new gates and their enable logic use RVT and LVT cells.

18.6 Effects on timing, scan, area and IR drop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Most enables are launched by registers of the gate's own clock, and
their gating check at the gate gets that clock's period: 941 ps on
clk_core, 1,882 ps on clk_half and 3,765 ps on clk_qtr. The others are
crossings and are timed like the data that they accompany. These are
the half-to-core terms of CG-T2 and CG-T4, the core-to-half term of
CG-L10, the core-to-qtr term of CG-T8 and the core-reset term of every
divided-clock gate, each with one core period, and the qtr-to-half term
of CG-T7 with 1,882 ps. CG-T6's west stage is enabled by the
``sample_strobe`` pin, so its check starts from the 425 ps input delay.
The enable paths are given in the following table, in logic levels from
the launching registers.

===============  ========================================================  ======  ==============
Gates            Enable path                                               Levels  Check (ps)
===============  ========================================================  ======  ==============
CG-L1            read phase and epoch operand registers                    2       941
CG-L2            write group register                                      1       941
CG-L3            command valid, satellite and bits registers               3       941
CG-L4            strobe, epoch, armed command and ring reset registers     3       941
CG-L5, CG-T3     handshake registers, ring reset synchronizer              2       941
CG-L6            sample step, run state, sample index (step and word       6       941
                 load), strobe and epoch port registers, armed start and
                 stop registers (start load)
CG-L7            stage strobe register                                     1       941
CG-L8, CG-L9     busy and step registers (clk_half)                        2       1,882
CG-L10           bias valid port register (clk_core), byte index           3       941
                 (clk_half)
CG-L11           read phase, run operand and epoch operand registers,      4       941
                 sum group register
CG-T1            the SRAM's chip enable logic                              as now  1,882 or 3,765
CG-T2            take and request registers, engine's done (clk_half),     2       941
                 ring reset synchronizer
CG-T4            link valid register (clk_half), valid bits of the links   2       941
CG-T6            ``sample_strobe`` pin (west), strobe registers (central   1       941, less 425
                 and column)                                                       at the pin
CG-T7            satellite toggle (clk_qtr) and seen registers, stage      3       1,882
                 valid registers
CG-T8            link valid registers (clk_core), beat count and word      2       941
                 complete registers (clk_qtr)
divided gates    core reset register (clk_core), in every divided-clock    1       941
                 gate
===============  ========================================================  ======  ==============

At about 30 ps a level at SS, the deepest enable arrives about 200 ps
after its launch. A core-period check leaves 941.17 - 28.3 - 40 - 60 =
813 ps after the uncertainty, the core-to-divided offset and the gate's
earlier clock, and CG-T6's west stage about 428 ps after its input
delay. The gates' checks thus keep several hundred ps of slack, while
the lane's worst setup slack (+75.1 ps in layout L6) is on data paths
that the gates leave as they are. CG-T1's gate samples the chip enable
one gate stage before the macro's clock edge, so that path loses the
gate's delay from its margin. Its timing rests on the SRAM's
typical-only view.

The effects on the clock, hold, scan, area and IR drop are given in the
following table, against the measured figures of release 1.1 and the
limits.

=============================  ==========================  ==========================================  ==================
Figure                         Release 1.1                 Release 1.2, expected                       Limit
=============================  ==========================  ==========================================  ==================
insertion, clk_core (SS)       450.8 ps                    same stage count, the register gate in      595 ps
                                                           place of a tree level (section 18.4),
                                                           about 450 ps
insertion, divided (SS)        455.6 ps                    same stage count, about 455 ps              714 ps
skew in a lane (FF)            14.1 ps                     balanced as today, under 30 ps              80 ps
skew across the block (FF)     44.2 ps                     balanced as today                           100 ps
core-to-divided offset         within the skew above       gated core sinks balanced with the          40 ps
                                                           divided sinks, as the bank gates are now
hold (FF), lane and top        +8.4 ps, +9.1 ps            repaired by the flow, with 0.05 mW of       0 ps
                                                           hold buffers counted against the saving;
                                                           CG-L1 and CG-L2 of a bank hang from one
                                                           buffer, to keep the 1,152
                                                           accumulator-to-shadow paths free of them
scan                           35 chains, 100 MHz shift    test enable of every new gate on scan_en,   full scan
                                                           the few new strobe registers in the lane
                                                           chains
lane cells at the floorplan    4,385.8 um2, 57.8%          about +23 um2 (gates 9, enable logic 10,    57.5 to 58.5% of
                                                           about ten scan flops 4), about 58.1%        the 7,583.5 um2
                                                                                                       core
lane cells, routed             59.2%                       at most about +90 um2 with a hold buffer    outline kept
                                                           on each accumulator-to-shadow path (67
                                                           um2), about 60.4%
top cells in the strip         about 2,100 um2             about +10 um2                               strip kept
static IR drop, lane           0.10%                       lower with the lane's current               1.0%
static IR drop, top            1.82% (VDD), at the bias    about 1.8%, set by the stated 3 mW per      2.0%
                               accumulator SRAM            SRAM, which the analysis keeps
=============================  ==========================  ==========================================  ==================

Every new gate has its test enable on ``scan_en``, like the bank and
satellite gates, so shift clocks every flop at 100 MHz, and the case
value of ``scan_en`` stays off the gates' test enables in shift timing
(section 13). The new registers that delay the START_L1 capture are
scan flops. The gated registers switch together when their gate opens,
which the static IR check does not see.

18.7 Building the releases
~~~~~~~~~~~~~~~~~~~~~~~~~~

``rtl/`` stays release 1.0 and ``eco/`` holds the patches of releases
1.1 and 1.1.1, so that make rebuilds release 1.1.1 as today: the lane
L6, release 1.0's top T14, release 1.1's top E10 from T14, and release
1.1.1's top E11 from E10. Release 1.1.1's chain is the RTL and bench
patches of release 1.1 followed by its own two, and release 1.2's RTL
changes are patches in a folder of their own, which make applies after
that whole chain to a copy of the tree. From that copy, make builds a
new lane layout and a new top layout in a build folder of their own,
with the same flow scripts and floorplan, since the new gates change the
clock tree of both levels, which an ECO on E11 can't rebuild. New
sign-off configurations of both levels include the same limits files,
add a ``[frozen]`` table against release 1.1.1's layouts (L6 and E11)
for the ports, pins, pin order and outline, and carry the power targets
of section 18.8 as goals. ``make signoff`` keeps judging release 1.1.1
until release 1.2 replaces it, and ``make power-breakdown`` measures
release 1.2 on the same workload run when its layouts are given.

Each changed unit is proven equal to release 1.1.1's by equivalence, as
the bias receiver's change was ("Bias receiver bytes at constant
offsets", section 3). The exceptions are CG-L11 and CG-T6, whose
registers hold other values in idle cycles, and CG-T1, which changes the
clock pins of the SRAMs, which the proof keeps as boxes. These are judged
at the ports by the bench and by a new test of release 1.2. CG-T4's
registers differ only in states that no run from reset reaches, so its
unit is proven equal from a core reset (design review, P1 and P2).

Release 1.1.1's testbench and its existing runs stay as they are, and
the workload run gives the release's power. The new test adds directed cases written
from the specification, which are listed in the following table with
the gates that each one exercises.

====================  ==============================================================
Gates                 Case
====================  ==============================================================
CG-L2, CG-L11         a STOP of one satellite while the other runs, with the stopped
                      band-channels' words zero in the packets of the next two
                      boundaries
CG-T4, CG-L10         a single bias frame followed by idle, and two frames with a
                      gap, each checked at the next boundary
CG-T4, CG-T7, CG-T8   two consecutive epochs with all lanes, checking the packet
                      words and the bias accumulator's contents
CG-T2                 a table read of a nonzero entry, a ring reset alone, then
                      TBL_RDATA read as the first access after it, and a host read
                      while the engine delays the grant
CG-T7, CG-T8          the first report after a core reset, which must get its bias
                      frame
CG-T8                 epoch strobes at all four core phases against clk_qtr, so that
                      lanes start at D and at D + 1, with no fill timeout
CG-L6, CG-L8          START_L1 on a satellite that tracked before with another
                      Doppler, with L1_WORD checked after sample 32 of the next
                      epoch
====================  ==============================================================

18.8 Targets
~~~~~~~~~~~~

The power targets of release 1.2 on the workload run, at TT and mode
func, are given in the following table.

==============================  =============  ============  ========  ======
Figure                          Release 1.1    Estimate 1.2  Target    Margin
                                (run P1)
==============================  =============  ============  ========  ======
lane (lane 0)                   7.61 mW        2.72 mW       3.2 mW    0.48 mW
block (sign-off's counting)     80.66 mW       36.2 mW       42 mW     5.8 mW
==============================  =============  ============  ========  ======

The lane's estimate is 7.61 mW less the gates' 4.745 mW and the tree's
0.25 mW, plus 0.1 mW for the enable logic, the new registers and hold
repair. The block's is eight such lanes (21.76 mW), the top's cells at
1.75 mW (3.14 mW less the gates' 1.342 mW and the tree's 0.11 mW, plus
0.06 mW of new logic), the SRAMs' Liberty power at 0.71 mW and the
stated 12.0 mW. The lane's margin covers an error of a tenth in its
saving, and the block's adds 2 mW for the SRAM gates' reliance on the
SRAM's view. The targets are judged on the sign-off's power of release
1.2. For release 1.1 the sign-off's figures lie within 0.3% of run P1. A lane
that tracks on all four band-channels is expected at about 3.8 mW (run
P2 less the same measures, with no saving from CG-L11). The
requirements set no power or battery target, so these targets are the
specification's own.

18.9 Release 1.2 as built
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 is built as sections 18.3 to 18.7 plan it, with the changes
recorded in the design review (P1 to P11), and with the top's ring
return register held in reset until the lanes have left theirs (section
12.2). Its lane is layout L11 and its top T20, laid out in release
1.1.1's floorplan with the same flow scripts, power grid and pins. The
figures of its clean sign-off run ("Release 1.2", section 2) are given
in the following table against the plan and the limits.

===================================  ======================  ======================  ===============
Figure                               Plan                    Release 1.2             Limit
===================================  ======================  ======================  ===============
lane power, workload run (TT)        2.72 mW                 2.731 mW                3.2 mW
block power, sign-off's counting     36.2 mW                 36.260 mW               42 mW
insertion, clk_core (SS)             about 450 ps            467.5 ps                595 ps
insertion, divided clocks (SS)       about 455 ps            465.9 ps                714 ps
skew in a lane (FF)                  under 30 ps             15.0 ps                 80 ps
skew across the block (FF)           as today (44.2 ps)      42.1 ps                 100 ps
core-to-divided offset               within the skew         16.4 ps                 40 ps
setup, func, SS, lane / top          --                      +58.6 / +90.1 ps        0 ps
hold, FF, lane / top                 repaired by the flow    +6.2 / +9.8 ps          0 ps
flat setup (SS) / hold (FF)          --                      +86.8 / +9.4 ps         +20 / 0 ps
hold buffers on the 1,152            none, at most one a     none                    67 um2
accumulator-to-shadow paths          path (67 um2)
scan flops in the 35 chains          release 1.1.1's and     56,841 (56,808, 32      full scan
                                     the new capture delays  capture delay flops,
                                                             one ring return flop)
lane cells at the floorplan          about 58.1%             58.3% (4,419 um2)       57.5 to 58.5%
lane cells, routed                   about 60.4%             60.2%                   outline kept
top's own cells, routed              about +10 um2           2,026.3 um2 (+91.5)     strip kept
static IR drop, lane                 lower than 0.10%        0.10% VDD, 0.11% VSS    1.0%
static IR drop, top                  about 1.8%              1.30% VDD, 0.71% VSS    2.0%
===================================  ======================  ======================  ===============

The input delays of ``epoch_strobe`` and ``dump_tready`` count from the
mean ``clk_qtr`` arrival, which in the flat timing includes the lanes'
earlier sinks, so the top's flow repairs their hold with a 25 ps margin
("Release 1.2 layouts", section 6). The top's cells grew by more than
planned, because synthesis maps the whole top again: 9,087 cells against
release 1.1.1's 8,828, of which the 23 gates and their enable logic are
a part and the rest is the mapping's drift. The block's power meets its
target with 5.74 mW to spare and the lane's with 0.47 mW. Each gate's
measured saving against its plan is given in "Power of release 1.2",
section 3: the lane's gates save 4,638 uW of the planned 4,745 uW and
the top's 5,176 of 5,442 uW (run P3 on L11 and T19, the top before the
ring return repair), and only CG-T6 saves less than half of its plan,
since its plan counts the pipeline's data nets too. A lane that tracks
on all four band-channels draws 3.598 mW (run P4 on L11 and T19),
against the 3.8 mW expected in section 18.8.

Each changed unit was proven equal to release 1.1.1's by the equivalence
tool (``make lp-equivalence-lane`` and ``make lp-equivalence-top``), the
top's units against release 1.1.1 with the ring return repair applied:
every lane unit, CG-L11 included, and every top unit with the gates of
CG-T1 and CG-T6 replaced by buffers. CG-T4 and the read stage of CG-T7
are proven from a core reset. The CG-T1 and CG-T6 gates are judged at
the ports by the bench and the clock gate cases, and CG-T6 and CG-T4
also by the open-tool proofs of the top's record. The release run of the
top, which counts the locked testbench alone, catches 25 of the 30 drawn
mutants against the bar of 26 ("Cicely-TRK testbench and limits",
section 11.7, lists the survivors), while with the clock gate cases the
draw is 26 of 30 and 18 of 20.

-------------
19 References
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
| TAPS selection from the first synthesis  | the synthesized cell counts at TAPS = 6 to 8 |
|                                          | and the choice of 6                          |
+------------------------------------------+----------------------------------------------+
| Power breakdown of release 1.1           | 2 to 8 (power by unit, clock and register    |
|                                          | group, runs P1 and P2)                       |
+------------------------------------------+----------------------------------------------+
| Bias receiver bytes at constant offsets  | 3 (the proof by equivalence)                 |
+------------------------------------------+----------------------------------------------+
| Release 1.2                              | 2 (clean sign-off run), 3 (release runs)     |
+------------------------------------------+----------------------------------------------+
| Release 1.2 layouts                      | 6 (the top T20 and its hold margin on the    |
|                                          | clk_qtr inputs)                              |
+------------------------------------------+----------------------------------------------+
| Power of release 1.2                     | 2 and 3 (power against the targets, saving   |
|                                          | of each gate)                                |
+------------------------------------------+----------------------------------------------+
