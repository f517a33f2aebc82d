.. ======================================================================
.. interface.rst
.. Cicely-TRK ports, registers and link formats
.. ======================================================================

==================================
Cicely-TRK interface specification
==================================

This document specifies what is seen at the ports and registers of
Cicely-TRK, the GLONASS dual-frequency tracking array (``cicely_trk``) and
its hardened tracking lane (``trk_lane``). Behaviour behind the ports is
given in the Cicely-TRK tracking array specification, which this document
cites by section.

-------------
1 Conventions
-------------

Multi-byte values on the ring and the bias link are sent least significant
byte first, and report link words least significant beat first. Signed
values are two's complement. ``TAPS`` = 6, and figures that depend on it are
given at that value. A "cycle" is a cycle of the clock named with it. At
both levels every input port is driven by a BUFx2_ASAP7_75t_R cell and every
output port is loaded with 4 fF, and port budgets count from the mean clock
arrival at the level's registers.

-----------
2 Top ports
-----------

The ports of ``cicely_trk`` are listed in the following table.

+-----------------+------+--------+------------+----------------+--------------------------------------+
| Port            | Dir  | Width  | Clock      | Edge           | Function                             |
+=================+======+========+============+================+======================================+
| clk_core        | in   | 1      | -          | south, at the  | core clock, 1.0625 GHz in func, 100  |
|                 |      |        |            | southwest      | MHz in shift                         |
|                 |      |        |            | corner         |                                      |
+-----------------+------+--------+------------+----------------+--------------------------------------+
| rst_core_n      | in   | 1      | async      | south          | core reset, active low               |
+-----------------+------+--------+------------+----------------+--------------------------------------+
| clk_ring        | in   | 1      | -          | north          | ring clock, 100 MHz                  |
+-----------------+------+--------+------------+----------------+--------------------------------------+
| rst_ring_n      | in   | 1      | async      | north          | ring reset, active low               |
+-----------------+------+--------+------------+----------------+--------------------------------------+
| sample_l1       | in   | 8      | clk_core   | west           | L1 sample (section 4)                |
+-----------------+------+--------+------------+----------------+--------------------------------------+
| sample_l2       | in   | 8      | clk_core   | west           | L2 sample, same format               |
+-----------------+------+--------+------------+----------------+--------------------------------------+
| sample_strobe   | in   | 1      | clk_core   | west           | high for one core cycle per sample   |
+-----------------+------+--------+------------+----------------+--------------------------------------+
| epoch_strobe    | in   | 1      | clk_qtr    | west           | high for one clk_qtr cycle per epoch |
+-----------------+------+--------+------------+----------------+--------------------------------------+
| dump_tdata      | out  | 64     | clk_qtr    | east           | AXI4-Stream data (section 5)         |
+-----------------+------+--------+------------+----------------+--------------------------------------+
| dump_tvalid     | out  | 1      | clk_qtr    | east           | AXI4-Stream valid                    |
+-----------------+------+--------+------------+----------------+--------------------------------------+
| dump_tlast      | out  | 1      | clk_qtr    | east           | last word of a packet                |
+-----------------+------+--------+------------+----------------+--------------------------------------+
| dump_tready     | in   | 1      | clk_qtr    | east           | AXI4-Stream ready                    |
+-----------------+------+--------+------------+----------------+--------------------------------------+
| ring_in_data    | in   | 8      | clk_ring   | north          | ring bytes from the host (section 7) |
+-----------------+------+--------+------------+----------------+--------------------------------------+
| ring_in_valid   | in   | 1      | clk_ring   | north          | byte valid                           |
+-----------------+------+--------+------------+----------------+--------------------------------------+
| ring_out_data   | out  | 8      | clk_ring   | north          | ring bytes to the host               |
+-----------------+------+--------+------------+----------------+--------------------------------------+
| ring_out_valid  | out  | 1      | clk_ring   | north          | byte valid                           |
+-----------------+------+--------+------------+----------------+--------------------------------------+
| div_phase       | out  | 2      | clk_core   | south          | the top divider's count through one  |
|                 |      |        |            |                | register                             |
+-----------------+------+--------+------------+----------------+--------------------------------------+
| scan_en         | in   | 1      | -          | south          | scan enable, 1 in shift              |
+-----------------+------+--------+------------+----------------+--------------------------------------+
| scan_mode       | in   | 1      | -          | south          | scan mode, 1 in shift                |
+-----------------+------+--------+------------+----------------+--------------------------------------+
| scan_in         | in   | 35     | shift only | south          | chain inputs (specification section  |
|                 |      |        |            |                | 16)                                  |
+-----------------+------+--------+------------+----------------+--------------------------------------+
| scan_out        | out  | 35     | shift only | south          | chain outputs                        |
+-----------------+------+--------+------------+----------------+--------------------------------------+

The budgets of the top's ports are given in the following table. The minimum
delays are 0 ps, so hold on the inputs is repaired inside the block.
``div_phase`` shares the sample inputs' 425 ps outside the block, which
leaves 488 ps for its register beside the pin.

+--------------------------------+----------+------------+----------------------+----------------+
| Ports                          | Mode     | Clock      | Input delay          | Output delay   |
+================================+==========+============+======================+================+
| sample_l1, sample_l2,          | func     | clk_core   | 0 to 425 ps          | -              |
| sample_strobe                  |          |            |                      |                |
+--------------------------------+----------+------------+----------------------+----------------+
| div_phase                      | func     | clk_core   | -                    | 0 to 425 ps    |
+--------------------------------+----------+------------+----------------------+----------------+
| epoch_strobe                   | func     | clk_qtr    | 0 to 1,700 ps        | -              |
+--------------------------------+----------+------------+----------------------+----------------+
| dump_tdata, dump_tvalid,       | func     | clk_qtr    | -                    | 0 to 1,880 ps  |
| dump_tlast                     |          |            |                      |                |
+--------------------------------+----------+------------+----------------------+----------------+
| dump_tready                    | func     | clk_qtr    | 0 to 1,700 ps        | -              |
+--------------------------------+----------+------------+----------------------+----------------+
| ring_in_data, ring_in_valid,   | func,    | clk_ring   | 0 to 4.0 ns          | 0 to 4.0 ns    |
| ring_out_data, ring_out_valid  | shift    |            |                      |                |
+--------------------------------+----------+------------+----------------------+----------------+
| scan_in, scan_out of chains 2  | func,    | clk_ring   | 0 to 4.0 ns          | 0 to 4.0 ns    |
| and 6 + 4k                     | shift    |            |                      |                |
+--------------------------------+----------+------------+----------------------+----------------+
| scan_in, scan_out of the other | shift    | clk_core   | 0 to 4.0 ns          | 0 to 4.0 ns    |
| chains                         |          |            |                      |                |
+--------------------------------+----------+------------+----------------------+----------------+
| scan_in, scan_out of the other | func     | clk_core   | 0 to 300 ps          | 0 to 300 ps    |
| chains                         |          |            |                      |                |
+--------------------------------+----------+------------+----------------------+----------------+
| scan_en, scan_mode             | shift    | clk_core   | 0 to 4.0 ns          | -              |
+--------------------------------+----------+------------+----------------------+----------------+
| rst_core_n, rst_ring_n         | func,    | none       | bounded to one core  | -              |
|                                | shift    |            | period (941.17 ps)   |                |
|                                |          |            | to the synchronizer  |                |
+--------------------------------+----------+------------+----------------------+----------------+

In func mode ``scan_en`` and ``scan_mode`` are held at 0. The core chains
carry no data in func mode, and their 300 ps budget only keeps every
endpoint constrained.

------------
3 Lane ports
------------

The ports of ``trk_lane`` are listed in the following table. Every
core-domain port is registered in ``lane_ports``, and every ring-domain port
in the ring node, so each crossing of the lane boundary runs from a register
to a register. All signal pins are on the lane's north edge on M5
(specification section 14.1).

+------------------------------+---------+---------+------------+----------------------------------------+
| Port                         | Dir     | Width   | Clock      | Function                               |
+==============================+=========+=========+============+========================================+
| clk_core                     | in      | 1       | -          | core clock, pin at the middle of the   |
|                              |         |         |            | pin edge                               |
+------------------------------+---------+---------+------------+----------------------------------------+
| clk_ring                     | in      | 1       | -          | ring clock                             |
+------------------------------+---------+---------+------------+----------------------------------------+
| core_reset                   | in      | 1       | clk_core   | core reset from the top, active high   |
+------------------------------+---------+---------+------------+----------------------------------------+
| div_clear                    | in      | 1       | clk_core   | divider clear from the top             |
+------------------------------+---------+---------+------------+----------------------------------------+
| ring_reset                   | in      | 1       | clk_ring   | ring reset from the top, active high   |
+------------------------------+---------+---------+------------+----------------------------------------+
| sample_l1, sample_l2         | in      | 8 each  | clk_core   | samples, format of section 4           |
+------------------------------+---------+---------+------------+----------------------------------------+
| sample_strobe                | in      | 1       | clk_core   | sample marker                          |
+------------------------------+---------+---------+------------+----------------------------------------+
| epoch                        | in      | 1       | clk_core   | high with the strobe of sample 0 of an |
|                              |         |         |            | epoch                                  |
+------------------------------+---------+---------+------------+----------------------------------------+
| report_data                  | out     | 16      | clk_core   | report link beat (section 6.1)         |
+------------------------------+---------+---------+------------+----------------------------------------+
| report_valid                 | out     | 1       | clk_core   | report link beat valid                 |
+------------------------------+---------+---------+------------+----------------------------------------+
| bias_data                    | in      | 8       | clk_core   | bias link byte (section 6.2)           |
+------------------------------+---------+---------+------------+----------------------------------------+
| bias_valid                   | in      | 1       | clk_core   | bias link byte valid                   |
+------------------------------+---------+---------+------------+----------------------------------------+
| div_phase                    | out     | 2       | clk_core   | the lane divider's count through one   |
|                              |         |         |            | register                               |
+------------------------------+---------+---------+------------+----------------------------------------+
| ring_in_data, ring_in_valid  | in      | 8, 1    | clk_ring   | ring bytes from the previous node      |
+------------------------------+---------+---------+------------+----------------------------------------+
| ring_out_data,               | out     | 8, 1    | clk_ring   | ring bytes to the next node            |
| ring_out_valid               |         |         |            |                                        |
+------------------------------+---------+---------+------------+----------------------------------------+
| lane_index                   | in      | 3       | static     | the lane number k, tied by the top     |
+------------------------------+---------+---------+------------+----------------------------------------+
| scan_en, scan_mode           | in      | 1 each  | -          | unregistered, timed in shift           |
+------------------------------+---------+---------+------------+----------------------------------------+
| scan_in, scan_out            | in, out | 4 each  | shift only | chains 0 to 2 core, chain 3 ring,      |
|                              |         |         |            | unregistered                           |
+------------------------------+---------+---------+------------+----------------------------------------+

The lane's port budgets are given in the following table. The minimum delays
are 0 ps, and hold between the levels is repaired at the top, which sees
both clock arrivals.

+--------------------------------+----------+-----------+----------------+----------------------------+
| Ports                          | Mode     | Clock     | Outside the    | Inside the lane            |
|                                |          |           | lane           |                            |
+================================+==========+===========+================+============================+
| core-domain inputs and outputs | func,    | clk_core  | 450 ps         | 463 ps (941 ps less 28 ps  |
|                                | shift    |           |                | uncertainty and 450 ps) in |
|                                |          |           |                | func                       |
+--------------------------------+----------+-----------+----------------+----------------------------+
| ring_reset, ring_in_*,         | func,    | clk_ring  | 5.0 ns         | 5.0 ns                     |
| ring_out_*, scan chain 3       | shift    |           |                |                            |
+--------------------------------+----------+-----------+----------------+----------------------------+
| scan chains 0 to 2, scan_en,   | shift    | clk_core  | 5.0 ns         | 5.0 ns                     |
| scan_mode                      |          |           |                |                            |
+--------------------------------+----------+-----------+----------------+----------------------------+
| scan_in of chains 0 to 2       | func     | clk_core  | 400 ps         | the rest of the period     |
+--------------------------------+----------+-----------+----------------+----------------------------+
| scan_out of chains 0 to 2      | func     | clk_core  | 700 ps         | the rest of the period     |
+--------------------------------+----------+-----------+----------------+----------------------------+
| lane_index                     | func,    | none      | bounded to one | -                          |
|                                | shift    |           | core period    |                            |
+--------------------------------+----------+-----------+----------------+----------------------------+

The 450 ps outside the lane cover the path between the lane's port register
and the top's register across a channel of at most 12 um, as given in the
following table. Ring bytes pass from one lane straight to the next, so each
lane of a ring link takes half of the 10 ns ring period. The scan ports pass
through the top unregistered, and their 5 ns leave 1 ns beyond the top's 4
ns pin budget for the wire to the lane. In func mode a core chain's output
crosses the die to the top's south pins, which took up to 320 ps of
buffered wire in the flat timing of the top, and the top's pin budget is
300 ps, so the lane's scan outputs leave 700 ps outside.

=====================================  ===================  ===================
Part                                   Top to lane (ps)     Lane to top (ps)
=====================================  ===================  ===================
clock to output                        125                  -
channel wire and buffer                80                   80
setup                                  -                    50
skew between the levels                100                  100
total                                  305 of 450           230 of 450
=====================================  ===================  ===================

----------------------------------
4 Samples, epoch and divider phase
----------------------------------

A sample is {I[3:0], Q[3:0]}, with I in bits 7:4, both signed 4-bit.
``sample_strobe`` is high for one core cycle per sample, and strobes are at
least eight core cycles apart. Samples with ``sample_strobe`` low are not
used.

``epoch_strobe`` is high for one ``clk_qtr`` cycle per epoch. The epoch is
attached to the first sample whose strobe is captured after it
(specification section 3.1).

``div_phase`` shows the top divider's count one core cycle late. A
``clk_qtr`` rising edge therefore falls exactly on each core edge at which
``div_phase`` changes to 3, and a ``clk_half`` rising edge on each core edge
at which it changes to 1 or 3. Logic that drives ``epoch_strobe`` or takes
the stream on ``clk_qtr`` can run in step with the block from it. The
``div_phase`` register is not reset. While the dividers are cleared,
``div_phase`` reads 0, and while core reset is asserted the divided clocks
pass every core edge.

-------------
5 Dump stream
-------------

The dumps leave on an AXI4-Stream master without TKEEP, TSTRB, TID, TDEST or
TUSER. One packet carries one epoch and holds ``PACKET_WORDS`` = 32 x
``TAPS`` = 192 words. Word n of a packet is dump word n, or a missing-word
marker for it, and a dump word carries word index n, which is::

    n = k x 4 x TAPS + b x TAPS + t

for lane k, band-channel b (0 A L1, 1 A L2, 2 B L1, 3 B L2) and tap t. The
word format is given in the following table.

=====  =====================================
Bits   Field
=====  =====================================
63:56  epoch tag (specification section 9.1)
55:48  word index n
47:24  I sum, 24-bit signed
23:0   Q sum, 24-bit signed
=====  =====================================

``dump_tlast`` is high on word ``PACKET_WORDS`` - 1 only. ``dump_tvalid``
stays low until a buffer has been filled since reset. The first
``dump_tvalid`` of a packet rises three ``clk_qtr`` cycles after the
buffer's full flag, or three cycles after the last handshake of the packet
before it if that is later, so at least three idle cycles separate two
packets. While ``dump_tvalid`` is high and ``dump_tready`` low,
``dump_tdata`` and ``dump_tlast`` hold. Packets leave in the order of their
epochs. A gap in the tags shows an epoch dropped for want of a buffer, and a
packet that ends before word ``PACKET_WORDS`` - 1, followed by tag 0, shows
a core reset.

A fill that times out (specification section 9.4) still gives a packet of
``PACKET_WORDS`` words. Each word that a lane did not send is replaced by a
missing-word marker, whose format is given in the following table. The
consumer finds the lane of a marker from its word index, k = n / (4 x
``TAPS``). The index field 0xFF never occurs in a dump word at ``TAPS`` = 6
(indexes run to 191).

=====  =====================================
Bits   Missing-word marker
=====  =====================================
63:56  epoch tag
55:48  0xFF
47:8   0
7:0    word index n
=====  =====================================

-----------------------
6 Report and bias links
-----------------------

6.1 Report link
~~~~~~~~~~~~~~~

After each epoch boundary, lane k sends on ``report_data`` and
``report_valid`` in its time slot, whose timing is given in the
specification, section 8.1. It sends 4 x ``TAPS`` = 24 dump words and then
two satellite words, A before B. The dump words come in the order b = 0 to
3, and within each b in the order t = 0 to ``TAPS`` - 1. Every word is four
beats, bits 15:0 first, and every beat is held for one ``clk_qtr`` cycle
(four core cycles) with ``report_valid`` high. ``report_valid`` is high for
the 104 beats of the slot and low otherwise. The top frames by counting
beats, and restarts its framing whenever ``report_valid`` is low. The word
formats are given in the following table.

=====  =====================  ==========================
Bits   Dump word              Satellite word
=====  =====================  ==========================
63:62  2'b00                  2'b01
61     band-channel b, bit 1  satellite s (0 = A, 1 = B)
60     band-channel b, bit 0  L1 ran the whole epoch
59     tap t, bit 2           estimate valid
58:57  tap t, bits 1:0        0
56:52  0                      0
51:48  0                      slot code
47:32  I sum, bits 23:8       estimate, 16-bit signed
31:24  I sum, bits 7:0        0
23:0   Q sum                  0
=====  =====================  ==========================

The top replaces bits 63:48 of a dump word by the epoch tag and the word
index before writing it (section 5). Dump words with t >= ``TAPS`` are not
written.

6.2 Bias link
~~~~~~~~~~~~~

For each satellite word, the top sends a frame of nine bytes on the lane's
``bias_data`` and ``bias_valid``. Each byte is held for one ``clk_half``
cycle (two core cycles) with ``bias_valid`` high. The frame format is given
in the following table.

====  ===================================
Byte  Content
====  ===================================
0     {7'b0, s}
1, 2  L1 code bias, bits 7:0 then 15:8
3, 4  L1 carrier bias, bits 7:0 then 15:8
5, 6  L2 code bias, bits 7:0 then 15:8
7, 8  L2 carrier bias, bits 7:0 then 15:8
====  ===================================

Frames can follow each other without a gap. The top sends one frame at a
time on one link and queues up to two frames. The lane counts nine bytes per
frame and restarts its count whenever ``bias_valid`` is low. It takes the
frame as the pending biases of satellite s when the ninth byte arrives, and
applies them at the next boundary.

------
7 Ring
------

7.1 Order
~~~~~~~~~

The ring runs from ``ring_in`` through the top node (node 0), then lanes 7,
6, 5, 4, 0, 1, 2 and 3 (nodes k + 1), and back through the top to
``ring_out``. Each node registers the bytes through, so packets leave in the
order in which they entered and with a fixed latency. The top node serves
its own requests on the way in, before the lanes. The host matches answers
to requests by their order.

7.2 Packets and status
~~~~~~~~~~~~~~~~~~~~~~

A packet is seven bytes, with ``ring_in_valid`` high on seven consecutive
cycles, and packets are separated by at least one idle cycle. The packet
format is given in the following table.

======  =================================
Byte    Content
======  =================================
0       {op[1:0], 2'b00, node[3:0]}
1       register address
2 to 5  data bits 7:0, 15:8, 23:16, 31:24
6       status, sent by the host as 0
======  =================================

The op field is given in the following table.

============  ============================================
op            Meaning
============  ============================================
2'b01         write
2'b10         read
2'b00, 2'b11  none, the packet passes every node unchanged
============  ============================================

A header whose bits 5:4 are not 0 addresses no node, and the packet passes
unchanged. The addressed node executes the request as the packet passes and
sets the status byte. For a read it replaces bytes 2 to 5 with the register
value. The value and the status of a read are taken together, as the first
data byte passes. A write takes effect, and its status is decided, when its
status byte arrives, so a packet cut short by an idle cycle changes nothing.
Bytes after the seventh of a longer burst pass unchanged until the next idle
cycle. Other nodes pass every byte unchanged. The status codes are given in
the following table. A node answers 03 before 02, and 02 before 01.

+----------+------------------------------------------------------------------------------+
| Status   | Meaning                                                                      |
+==========+==============================================================================+
| 8'h00    | No node took the packet (node 9 to 15, another op, or bits 5:4 not 0).       |
+----------+------------------------------------------------------------------------------+
| 8'h01    | Done. A read carries the register value in bytes 2 to 5.                     |
+----------+------------------------------------------------------------------------------+
| 8'h02    | Busy. The register's logic is in reset or has no status copy yet, or a       |
|          | command or table access is still pending and the register belongs to it      |
|          | (section 7.3). Nothing is written, and a read carries 0.                     |
+----------+------------------------------------------------------------------------------+
| 8'h03    | No such register at this node, or an access that the register does not allow |
|          | (a write to a read-only register). Nothing is written, and a read carries 0. |
+----------+------------------------------------------------------------------------------+

Registers are 32 bits wide. A read returns the register's implemented bits,
zero-extended, and bits above a register's width are ignored on writes. A
read of a write-only register (``CTRL``, ``TBL_CMD``) returns 0 with status
01, or 02 during a core reset. Registers of the core and half domains are
reached through ring-domain copies. Status values reach the ring domain by a
snapshot handshake that refreshes them every six ``clk_ring`` cycles (60
ns), with all bits of one register from the same core cycle. Commands and
table accesses are posted by a four-phase handshake. A command or table
access is pending for at most six ``clk_ring`` cycles after the ring edge at
which its node takes the status byte, and a table access posted during the
accumulator clear sweep until the sweep has ended. A status copy is at most
nine ``clk_ring`` cycles old when a read takes it. A node has its first
status copy at most seven ``clk_ring`` cycles after the logic leaves a core
reset, and at most eleven ``clk_ring`` cycles after ``rst_ring_n`` rises.
A node answers as in a core reset from at most four ``clk_ring`` cycles
after ``rst_core_n`` falls until at most four ``clk_ring`` cycles after the
logic leaves reset (specification section 12.1). A ``CTRL`` write reaches
the lane's core domain 2 to 4 core cycles after the ring edge at which the
lane takes the status byte (specification section 6.1).

7.3 Busy status
~~~~~~~~~~~~~~~

The conditions under which a register answers status 02 are given in the
following table. A command or table access is pending from its accepted
write until its handshake completes.

+----------------------------------------------+------------------------------------------+
| Register and access                          | Status 02 while                          |
+==============================================+==========================================+
| Lane CTRL, read or write                     | the core domain is in reset              |
+----------------------------------------------+------------------------------------------+
| Lane CTRL, write                             | a command of the same lane is pending    |
+----------------------------------------------+------------------------------------------+
| Lane SLOT to L1_DOPPLER of either satellite, | a command of the same lane is pending    |
| LOOP_GAINS, LOCK_MIN, LOCK_EPOCHS, write     | (writes during a core reset are taken)   |
+----------------------------------------------+------------------------------------------+
| Lane STATUS, L1_WORD, L2_WORD, CODE_WORD,    | the core domain is in reset, and until   |
| EPOCH_SAMPLES, read                          | the node's first status copy after a     |
|                                              | core or ring reset                       |
+----------------------------------------------+------------------------------------------+
| Top STATUS, OVERRUN, EPOCH_IGNORED,          | the core domain is in reset, and until   |
| EPOCH_COUNT, DIV_MISMATCH, TIMEOUT_COUNT,    | the node's first status copy after a     |
| MISSING_LANES, TBL_STATUS, read              | core or ring reset                       |
+----------------------------------------------+------------------------------------------+
| TBL_CMD, read or write                       | the core domain is in reset              |
+----------------------------------------------+------------------------------------------+
| TBL_CMD, write                               | an access is pending                     |
+----------------------------------------------+------------------------------------------+
| TBL_ADDR, TBL_WDATA_LO, TBL_WDATA_HI, write  | an access is pending                     |
+----------------------------------------------+------------------------------------------+
| TBL_RDATA_LO, TBL_RDATA_HI, read             | the core domain is in reset, or an       |
|                                              | access is pending                        |
+----------------------------------------------+------------------------------------------+

Ring-domain registers answer as usual during a core reset.

----------------
8 Lane registers
----------------

The registers of satellite s start at 0x00 (A) or 0x10 (B), at the offsets
given in the following table. Offsets 0x7 and 0xC to 0xF answer status 03.

+---------+--------------+---------+---------+-------------+------------------------------------------+
| Offset  | Name         | Access  | Domain  | Reset       | Bits                                     |
+=========+==============+=========+=========+=============+==========================================+
| 0x0     | CTRL         | W       | core    | -           | bit 0 START_L1, bit 1 START_L2, bit 2    |
|         |              |         |         |             | STOP, reads 0                            |
+---------+--------------+---------+---------+-------------+------------------------------------------+
| 0x1     | SLOT         | RW      | ring    | 0x0         | [3:0] slot code k + 7                    |
+---------+--------------+---------+---------+-------------+------------------------------------------+
| 0x2     | PCODE_STATE  | RW      | ring    | 0x1FFFFFF   | [24:0] generator state loaded by         |
|         |              |         |         |             | START_L1                                 |
+---------+--------------+---------+---------+-------------+------------------------------------------+
| 0x3     | CHIP_COUNT   | RW      | ring    | 0x0         | [22:0] chip count loaded by START_L1     |
+---------+--------------+---------+---------+-------------+------------------------------------------+
| 0x4     | CODE_PHASE   | RW      | ring    | 0x0         | [31:0] code NCO phase loaded by START_L1 |
+---------+--------------+---------+---------+-------------+------------------------------------------+
| 0x5     | CODE_RATE    | RW      | ring    | 0x09D98452  | [31:0] code word before adjustment       |
|         |              |         |         |             | (CODE_RATE_NOMINAL)                      |
+---------+--------------+---------+---------+-------------+------------------------------------------+
| 0x6     | L1_DOPPLER   | RW      | ring    | 0x0         | [31:0] signed, L1 Doppler in NCO LSBs,   |
|         |              |         |         |             | taken as the start value of the loop     |
+---------+--------------+---------+---------+-------------+------------------------------------------+
| 0x8     | STATUS       | R       | core    | 0x0         | [7:0] as in the following table          |
+---------+--------------+---------+---------+-------------+------------------------------------------+
| 0x9     | L1_WORD      | R       | core    | 0x0         | [31:0] L1 frequency word in effect       |
+---------+--------------+---------+---------+-------------+------------------------------------------+
| 0xA     | L2_WORD      | R       | core    | 0x0         | [31:0] L2 frequency word in effect       |
+---------+--------------+---------+---------+-------------+------------------------------------------+
| 0xB     | CODE_WORD    | R       | core    | 0x0         | [31:0] code word in effect               |
+---------+--------------+---------+---------+-------------+------------------------------------------+

The configuration registers (``SLOT`` to ``L1_DOPPLER``) are taken by the
lane only when a ``CTRL`` write with ``START_L1`` reaches its core domain.
Writing them has no effect on a running channel. The ``STATUS`` bits are
given in the following table.

===  ==============  ========================================================================
Bit  Name            Meaning
===  ==============  ========================================================================
0    L1 run          L1 runs
1    L2 run          L2 runs
2    L1 lock         L1 is locked
3    L2 lock         L2 is locked
4    L1 start armed  START_L1 waits for the boundary
5    L2 start armed  START_L2 waits for the boundary
6    stop armed      STOP waits for the boundary (also after a ring reset)
7    L2_REFUSED      sticky, set by a refused START_L2, cleared by a CTRL write with START_L2
===  ==============  ========================================================================

The lane-wide registers are given in the following table. Their values are
captured by ``START_L1`` like the satellite's configuration. Addresses 0x25
and above answer status 03.

+----------+----------------+---------+---------+-------------+---------------------------------------+
| Address  | Name           | Access  | Domain  | Reset       | Bits                                  |
+==========+================+=========+=========+=============+=======================================+
| 0x20     | LANE_ID        | R       | ring    | k           | [2:0] lane_index, upper bits 0        |
+----------+----------------+---------+---------+-------------+---------------------------------------+
| 0x21     | LOOP_GAINS     | RW      | ring    | 0x0000CAC8  | [15:0] {KL2, KC, KF, KP}, 4 bits each |
|          |                |         |         |             | (specification section 5.2)           |
+----------+----------------+---------+---------+-------------+---------------------------------------+
| 0x22     | LOCK_MIN       | RW      | ring    | 0x00000400  | [23:0] lock threshold on \|IP\|       |
+----------+----------------+---------+---------+-------------+---------------------------------------+
| 0x23     | LOCK_EPOCHS    | RW      | ring    | 0x3         | [1:0] epochs meeting the lock         |
|          |                |         |         |             | condition before lock                 |
+----------+----------------+---------+---------+-------------+---------------------------------------+
| 0x24     | EPOCH_SAMPLES  | R       | core    | 0x0         | [23:0] sample strobes of the last     |
|          |                |         |         |             | completed epoch, saturating           |
|          |                |         |         |             | (specification section 4.5)           |
+----------+----------------+---------+---------+-------------+---------------------------------------+

---------------
9 Top registers
---------------

The top's registers (node 0) are given in the following table. Any other
address answers status 03.

+----------+----------------+---------+-------------+-------------+-------------------------------------+
| Address  | Name           | Access  | Domain      | Reset       | Bits                                |
+==========+================+=========+=============+=============+=====================================+
| 0x00     | ID             | R       | ring        | 0x43540001  | [31:0] block identifier             |
+----------+----------------+---------+-------------+-------------+-------------------------------------+
| 0x01     | TEMP_BIN       | RW      | ring        | 0x0         | [3:0] temperature bin of the bias   |
|          |                |         |             |             | lookups                             |
+----------+----------------+---------+-------------+-------------+-------------------------------------+
| 0x02     | STATUS         | R       | core, qtr   | 0x0         | [7:0] as in the following table     |
+----------+----------------+---------+-------------+-------------+-------------------------------------+
| 0x03     | OVERRUN        | R       | qtr         | 0x0         | [15:0] epochs dropped for want of   |
|          |                |         |             |             | an empty buffer, saturating         |
+----------+----------------+---------+-------------+-------------+-------------------------------------+
| 0x04     | EPOCH_IGNORED  | R       | qtr         | 0x0         | [15:0] epoch strobes ignored while  |
|          |                |         |             |             | the collector is busy, saturating   |
+----------+----------------+---------+-------------+-------------+-------------------------------------+
| 0x05     | EPOCH_COUNT    | R       | qtr         | 0x0         | [7:0] tag of the next accepted      |
|          |                |         |             |             | epoch                               |
+----------+----------------+---------+-------------+-------------+-------------------------------------+
| 0x06     | DIV_MISMATCH   | R       | core        | 0x0         | [7:0] bit k sticky, lane k's        |
|          |                |         |             |             | divider differed from the top's     |
+----------+----------------+---------+-------------+-------------+-------------------------------------+
| 0x07     | FILL_TIMEOUT   | RW      | ring        | 0x380       | [15:0] fill time limit in clk_qtr   |
|          |                |         |             |             | cycles (specification section 9.4)  |
+----------+----------------+---------+-------------+-------------+-------------------------------------+
| 0x08     | TIMEOUT_COUNT  | R       | qtr         | 0x0         | [15:0] fills closed by the timeout, |
|          |                |         |             |             | saturating                          |
+----------+----------------+---------+-------------+-------------+-------------------------------------+
| 0x09     | MISSING_LANES  | R       | qtr         | 0x0         | [7:0] bit k, lane k had not sent    |
|          |                |         |             |             | all its words when the last fill    |
|          |                |         |             |             | timed out                           |
+----------+----------------+---------+-------------+-------------+-------------------------------------+
| 0x10     | TBL_ADDR       | RW      | ring        | 0x0         | [7:0] entry {slot, temperature      |
|          |                |         |             |             | bin}, [8] table (0 bias table, 1    |
|          |                |         |             |             | accumulator)                        |
+----------+----------------+---------+-------------+-------------+-------------------------------------+
| 0x11     | TBL_WDATA_LO   | RW      | ring        | 0x0         | [31:0] write word bits 31:0         |
+----------+----------------+---------+-------------+-------------+-------------------------------------+
| 0x12     | TBL_WDATA_HI   | RW      | ring        | 0x0         | [31:0] write word bits 63:32        |
+----------+----------------+---------+-------------+-------------+-------------------------------------+
| 0x13     | TBL_CMD        | W       | half        | -           | [31:0] 1 read or 2 write, each      |
|          |                |         |             |             | starting one access; any other      |
|          |                |         |             |             | value starts nothing; reads 0       |
+----------+----------------+---------+-------------+-------------+-------------------------------------+
| 0x14     | TBL_RDATA_LO   | R       | half        | 0x0         | [31:0] word of the last completed   |
|          |                |         |             |             | read, bits 31:0                     |
+----------+----------------+---------+-------------+-------------+-------------------------------------+
| 0x15     | TBL_RDATA_HI   | R       | half        | 0x0         | [31:0] word of the last completed   |
|          |                |         |             |             | read, bits 63:32                    |
+----------+----------------+---------+-------------+-------------+-------------------------------------+
| 0x16     | TBL_STATUS     | R       | ring, half  | 0x0         | [0] access pending, [1] accumulator |
|          |                |         |             |             | clear running                       |
+----------+----------------+---------+-------------+-------------+-------------------------------------+

The ``STATUS`` bits are given in the following table.

===  =====================================================
Bit  Meaning
===  =====================================================
0    buffer A full
1    buffer B full
2    fill running, its packet completion included
3    stream active (a packet is open)
4    DIV_MISMATCH, sticky, OR of the DIV_MISMATCH register
5    accumulator clear running
6    an accepted epoch waits for its sample strobe
7    report window open (specification section 9.4)
===  =====================================================

``FILL_TIMEOUT`` is a configuration register and keeps its value through a
core reset. A write to it is taken by the collector four to six
``clk_qtr`` cycles after the ring node takes it. ``TIMEOUT_COUNT`` and
``MISSING_LANES`` are read through the status copy, like ``OVERRUN``, and
answer status 02 during a core reset.

The host reaches the bias table and the bias accumulator through the
``TBL_*`` registers. For a write it sets ``TBL_ADDR``, ``TBL_WDATA_LO`` and
``TBL_WDATA_HI``, then writes 2 to ``TBL_CMD``. For a read it sets
``TBL_ADDR``, writes 1 to ``TBL_CMD``, polls ``TBL_STATUS`` until bit 0 is
0, and reads ``TBL_RDATA_LO`` and ``TBL_RDATA_HI``. One access is pending at
a time. ``TBL_STATUS`` bit 0 is the ring node's own pending flag, and bit 1
a status copy. Any other value written to ``TBL_CMD`` is accepted with
status 01 and starts nothing. ``TBL_RDATA`` keeps the word of the last
completed read across table writes and core resets, and only a ring reset
clears it. The bias table word is laid out as in the Cicely-TRK tracking
array specification, section 7, and the accumulator word as in section 10.

The entry address is {slot code[3:0], temperature bin[3:0]}. Slot codes 14
and 15 are not GLONASS slots, so their 32 entries are not used by reports.

----------------------
10 Where requests meet
----------------------

This section gives the outcome wherever two requests can meet on one address
or resource, or states that the order is free.

10.1 Bias SRAMs
~~~~~~~~~~~~~~~

The outcomes on the bias SRAMs are given in the following table.

+----------------------------------+--------------------------------------------------------+
| Case                             | Outcome                                                |
+==================================+========================================================+
| Two reports address one          | The read-modify-write pipeline forwards the pending    |
| accumulator entry back to back   | sum to the second read, so both updates count, in      |
| (two satellites on one slot, in  | report order. The result equals two updates one after  |
| one lane or in turn).            | the other.                                             |
+----------------------------------+--------------------------------------------------------+
| Engine and host request the bias | The engine goes first and the host access waits for a  |
| table in one clk_half cycle.     | half cycle in which the engine starts no lookup. A     |
|                                  | frame carries the word from before or after a host     |
|                                  | write, never a mix, because the word is read in one    |
|                                  | access.                                                |
+----------------------------------+--------------------------------------------------------+
| Engine and host request the      | The engine goes first. The read-modify-write is        |
| accumulator.                     | atomic, and no host access to the accumulator is       |
|                                  | granted while any read-modify-write is between its     |
|                                  | read and its write-back. A host write therefore lands  |
|                                  | wholly before an update (which adds to it) or wholly   |
|                                  | after it (which overwrites it), and either order is    |
|                                  | allowed. A host read returns the word before or after  |
|                                  | an update, never between.                              |
+----------------------------------+--------------------------------------------------------+
| A host access is posted while    | TBL_CMD is accepted (status 01) and the access waits   |
| the accumulator clear sweep      | until the sweep ends (TBL_STATUS bit 0 stays 1 until   |
| runs.                            | then). A read of the accumulator then returns 0.       |
+----------------------------------+--------------------------------------------------------+
| A report arrives while the clear | It waits in the report queue and is served after the   |
| sweep runs.                      | sweep.                                                 |
+----------------------------------+--------------------------------------------------------+
| TBL_CMD is written while the     | Status 02, the write is dropped.                       |
| previous access is pending.      |                                                        |
+----------------------------------+--------------------------------------------------------+
| TBL_ADDR, TBL_WDATA_LO or        | Status 02, and the write is dropped or the read        |
| TBL_WDATA_HI is written, or      | carries 0. The pending access keeps the address and    |
| TBL_RDATA_LO or TBL_RDATA_HI is  | data that stood at its TBL_CMD write.                  |
| read, while an access is         |                                                        |
| pending.                         |                                                        |
+----------------------------------+--------------------------------------------------------+

10.2 Epochs, fills and drains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outcomes of epochs against fills and drains are given in the following
table.

+----------------------------------+--------------------------------------------------------+
| Case                             | Outcome                                                |
+==================================+========================================================+
| An epoch strobe arrives while    | It is not accepted and not forwarded to the lanes, and |
| the collector is busy (a fill or | EPOCH_IGNORED increments. The tag does not advance.    |
| its completion runs, an epoch    |                                                        |
| waits for its sample, or a       |                                                        |
| report window is open).          |                                                        |
+----------------------------------+--------------------------------------------------------+
| An epoch is accepted while both  | The fill runs without writes, OVERRUN increments, and  |
| buffers are full (one being      | the tag advances, so the stream shows a gap in the     |
| drained, one waiting).           | tags. The satellite reports are served.                |
+----------------------------------+--------------------------------------------------------+
| An epoch is accepted while one   | The empty buffer is filled. Fill and drain run         |
| buffer is being drained and the  | together.                                              |
| other is empty.                  |                                                        |
+----------------------------------+--------------------------------------------------------+
| An epoch strobe is captured at   | The emptied buffer is filled. A strobe captured one    |
| the clk_qtr edge of the last     | edge earlier finds no empty buffer, and OVERRUN        |
| handshake of a packet, while the | increments.                                            |
| other buffer is full.            |                                                        |
+----------------------------------+--------------------------------------------------------+
| A lane does not report.          | The fill closes FILL_TIMEOUT cycles after the          |
|                                  | delivery. The lane's words are marked missing in the   |
|                                  | packet, TIMEOUT_COUNT increments and MISSING_LANES has |
|                                  | the lane's bit set. The next epoch is accepted once    |
|                                  | the completion has ended and the report window has     |
|                                  | passed, which at FILL_TIMEOUT = 896 and one lane       |
|                                  | missing is 929 cycles after the delivery (the          |
|                                  | completion's end, 896 + 9 + 24).                       |
+----------------------------------+--------------------------------------------------------+
| A lane stops in the middle of    | The words it sent are written and the rest are marked  |
| its slot.                        | missing. A word cut short is not taken.                |
+----------------------------------+--------------------------------------------------------+
| No sample strobe follows an      | The fill closes FILL_TIMEOUT cycles after acceptance   |
| accepted epoch.                  | with every word marked missing, and every lane's bit   |
|                                  | set in MISSING_LANES. STATUS bit 6 stays 1 and epoch   |
|                                  | strobes are ignored and counted until a sample strobe  |
|                                  | delivers the epoch, and then for the report window.    |
|                                  | The lanes' words of that boundary are late: dump words |
|                                  | are dropped, satellite words get their bias frames.    |
+----------------------------------+--------------------------------------------------------+
| The sample strobes pause after   | The age restarts at the delivery, so the fill closes   |
| an accepted epoch and resume     | normally, with every word. A delivery on the edge at   |
| before FILL_TIMEOUT has passed.  | which the age reaches FILL_TIMEOUT comes too late, and |
|                                  | the fill times out. The report window starts at the    |
|                                  | delivery, so after a pause of more than about 60       |
|                                  | cycles a strobe at MIN_EPOCH_QTR is ignored.           |
+----------------------------------+--------------------------------------------------------+
| A word arrives after its fill    | A dump word is not written and a satellite word is     |
| has closed (a late word).        | served as usual. No epoch is accepted while the lanes  |
|                                  | of a boundary may still send, so a late word never     |
|                                  | meets the next fill.                                   |
+----------------------------------+--------------------------------------------------------+
| A fill times out while           | The packet is completed in its own buffer, which was   |
| dump_tready is low.              | empty when the fill began, and waits behind the packet |
|                                  | that is stalled. With both buffers full the next epoch |
|                                  | runs its fill without writes and counts in OVERRUN.    |
+----------------------------------+--------------------------------------------------------+
| A fill without a buffer times    | It closes at once. TIMEOUT_COUNT and MISSING_LANES are |
| out.                             | updated as for any timeout.                            |
+----------------------------------+--------------------------------------------------------+
| A word is counted at the edge at | The word is written and counted, and the completion    |
| which the fill times out.        | starts after it. The fill counts as timed out, and the |
|                                  | word's lane is in MISSING_LANES, since it had not sent |
|                                  | every word before that edge.                           |
+----------------------------------+--------------------------------------------------------+
| A fill times out when only       | No marker is written, and the full flag stays as the   |
| satellite words are missing.     | last dump word set it. TIMEOUT_COUNT increments and    |
|                                  | MISSING_LANES has the lanes' bits set. The satellite   |
|                                  | words that come later are served as late words.        |
+----------------------------------+--------------------------------------------------------+
| Epoch strobes closer than        | Not allowed. Only the outcome of a strobe while the    |
| MIN_EPOCH_QTR.                   | collector is busy is specified.                        |
+----------------------------------+--------------------------------------------------------+
| An epoch strobe arrives during   | Ignored and not counted.                               |
| core reset.                      |                                                        |
+----------------------------------+--------------------------------------------------------+

10.3 Commands and the L2 handover
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outcomes of commands and of the L2 handover are given in the following
table. The order in which a boundary decides the armed commands is given in
the specification, section 6.2.

+----------------------------------+--------------------------------------------------------+
| Case                             | Outcome                                                |
+==================================+========================================================+
| A CTRL write reaches a lane      | Status 02, the write is dropped.                       |
| while the lane's previous        |                                                        |
| command is still pending.        |                                                        |
+----------------------------------+--------------------------------------------------------+
| A satellite configuration        | Status 02, the write is dropped, so the command        |
| register or a lane-wide RW       | captures the values that stood at its CTRL write.      |
| register of a lane is written    |                                                        |
| while that lane's command is     |                                                        |
| pending.                         |                                                        |
+----------------------------------+--------------------------------------------------------+
| Several commands are armed for   | At the boundary STOP wins. An armed START_L1 or        |
| one satellite before a boundary. | START_L2 is then dropped, and START_L2 is not refused  |
|                                  | (L2_REFUSED unchanged). Without STOP, START_L1 acts if |
|                                  | L1 is stopped and is dropped if L1 runs.               |
+----------------------------------+--------------------------------------------------------+
| START_L1 and START_L2 are armed  | L1 starts, and START_L2 is refused because L1 does not |
| for the same boundary.           | run at that boundary. L2_REFUSED is set.               |
+----------------------------------+--------------------------------------------------------+
| START_L2 is armed and L1 is not  | Refused, L2_REFUSED is set. It stays set until a CTRL  |
| locked, or not running, at the   | write with START_L2. A refusal wins over such a write  |
| boundary.                        | in the same core cycle.                                |
+----------------------------------+--------------------------------------------------------+
| START_L2 is armed while L2       | Accepted. L2 restarts with carrier phase 0, residual 0 |
| already runs and L1 is locked.   | and the start word, and its lock count is 0 after that |
|                                  | boundary's update.                                     |
+----------------------------------+--------------------------------------------------------+
| The same command is written      | It acts once. A second START_L1 captures the           |
| twice before the boundary.       | configuration again, and the later values are used.    |
+----------------------------------+--------------------------------------------------------+
| L1 stops (STOP, or a ring reset) | L2 stops at the same boundary.                         |
| while L2 runs.                   |                                                        |
+----------------------------------+--------------------------------------------------------+
| A start command is armed after a | The stop that the ring reset armed wins at that        |
| ring reset but before the next   | boundary, so the start is dropped, whether the         |
| boundary.                        | satellite ran or not. Starts are written after the     |
|                                  | first boundary that follows a ring reset.              |
+----------------------------------+--------------------------------------------------------+
| A command meets an epoch         | A command acts at the first boundary whose sample-0    |
| boundary.                        | strobe reaches the lane's port register at least four  |
|                                  | core cycles after the command reached the core domain  |
|                                  | (specification section 6.1). The lane takes the status |
|                                  | byte 2 to 4 core cycles before that (section 7.2), so  |
|                                  | a command whose status byte the lane takes 8 or more   |
|                                  | core cycles before cycle 0 acts at that boundary, one  |
|                                  | taken fewer than 6 core cycles before cycle 0 acts at  |
|                                  | the next, and only between 6 and 8 core cycles is the  |
|                                  | order free. A host that can't place the lane's ring    |
|                                  | edge that closely keeps to a margin: a packet that     |
|                                  | enters ring_in at least 2 us before an accepted epoch  |
|                                  | strobe acts at that strobe's boundary, and one that    |
|                                  | enters after the strobe acts at a later boundary. This |
|                                  | holds while the sample strobes do not pause. If they   |
|                                  | pause after an accepted strobe, the boundary is the    |
|                                  | delivery (STATUS bit 6 falls), and a command that      |
|                                  | reaches the lane before it acts there.                 |
+----------------------------------+--------------------------------------------------------+

10.4 Resets
~~~~~~~~~~~

Each reset pin must stay low for at least one period of its clock
(``clk_core`` for ``rst_core_n``, ``clk_ring`` for ``rst_ring_n``). The
outcomes around resets are given in the following table.

+----------------------------------+--------------------------------------------------------+
| Case                             | Outcome                                                |
+==================================+========================================================+
| A ring access to a core or half  | Status 02 and read data 0, as given in section 7.3.    |
| register of a node during a core | Ring-domain registers answer as usual.                 |
| reset.                           |                                                        |
+----------------------------------+--------------------------------------------------------+
| A core reset while a command or  | The command or access is dropped. No command or access |
| table access is pending.         | that was posted before the core reset ends is          |
|                                  | delivered after it. A command accepted more than about |
|                                  | four core cycles before the reset starts reaches the   |
|                                  | core before it, and the reset then clears it. One that |
|                                  | is accepted within four ``clk_ring`` cycles after      |
|                                  | ``rst_core_n`` falls may be dropped.                   |
+----------------------------------+--------------------------------------------------------+
| A ring reset while a command is  | The command is dropped, or armed if the core had       |
| pending.                         | already taken it. In both cases the stop that the ring |
|                                  | reset arms wins at the next boundary, so every running |
|                                  | channel stops and no start acts (specification section |
|                                  | 12.2).                                                 |
+----------------------------------+--------------------------------------------------------+
| A ring reset while a table       | The access completes in the core domain. Its read data |
| access runs.                     | are not guaranteed to reach TBL_RDATA, which the ring  |
|                                  | reset clears.                                          |
+----------------------------------+--------------------------------------------------------+
| A core reset while a fill runs,  | The fill, the completion, the wait and the window end. |
| while a packet is being          | The buffers become empty, so a completed packet that   |
| completed, while an epoch waits  | had not left is lost. TIMEOUT_COUNT and MISSING_LANES  |
| for its sample, or in a report   | return to 0 and FILL_TIMEOUT keeps its value. The      |
| window.                          | first epoch strobe accepted after the reset starts a   |
|                                  | fill at once.                                          |
+----------------------------------+--------------------------------------------------------+
| A FILL_TIMEOUT write during a    | Taken by the ring node with status 01, and by the      |
| core reset.                      | collector, whose copy of the limit is outside the core |
|                                  | reset.                                                 |
+----------------------------------+--------------------------------------------------------+
| A ring reset while a fill runs   | FILL_TIMEOUT and the collector's copy return to 896.   |
| or is timing out.                | The fill goes on and closes against 896, at once if    |
|                                  | its age is already at least 896. The core domain       |
|                                  | state and the counters are kept.                       |
+----------------------------------+--------------------------------------------------------+
| A core reset in the middle of a  | dump_tvalid falls without dump_tlast. The buffers      |
| stream packet.                   | become empty and the tag restarts at 0, so the next    |
|                                  | packet starts with word 0 and tag 0.                   |
+----------------------------------+--------------------------------------------------------+
| A core reset during a report or  | Both ends of every link are reset together, and the    |
| bias frame.                      | frame is abandoned. The biases return to 0.            |
+----------------------------------+--------------------------------------------------------+
| A ring reset in the middle of a  | Bytes in the ring are lost, and ring_out_valid is 0    |
| ring packet.                     | from the fifth clk_ring edge after rst_ring_n falls. A |
|                                  | burst that is still running when the reset ends is     |
|                                  | dropped whole and leaves no bytes on the ring.         |
+----------------------------------+--------------------------------------------------------+
| An access in the first cycle     | Core reset: a sample strobe or epoch strobe captured   |
| after a reset ends.              | at the first accepted edge is taken (specification     |
|                                  | section 12.1). Ring reset: a packet whose first byte   |
|                                  | reaches a node in its first cycle out of reset is      |
|                                  | served, provided that the node's input was idle in its |
|                                  | last reset cycle. Seen at the pins, a packet whose     |
|                                  | first byte is taken at the fourth clk_ring edge after  |
|                                  | rst_ring_n rises, or later, with ring_in_valid low at  |
|                                  | the third, is served; a burst that runs across the     |
|                                  | third edge is dropped whole.                           |
+----------------------------------+--------------------------------------------------------+

10.5 Other cases
~~~~~~~~~~~~~~~~

The remaining cases are given in the following table.

+----------------------------------+--------------------------------------------------------+
| Case                             | Outcome                                                |
+==================================+========================================================+
| TEMP_BIN is written while        | Not allowed. The host writes TEMP_BIN only from        |
| reports are being served.        | MIN_EPOCH_QTR clk_qtr cycles after an epoch strobe     |
|                                  | until the next strobe, and only while STATUS bits 6    |
|                                  | and 7 are 0, since a pause of the sample strobes moves |
|                                  | the reports after the delivery. A write takes effect   |
|                                  | for the reports that start after it.                   |
+----------------------------------+--------------------------------------------------------+
| A configuration register is      | No effect on the running channel. The value is used by |
| written while its satellite      | the next START_L1.                                     |
| runs.                            |                                                        |
+----------------------------------+--------------------------------------------------------+
| dump_tready is low while         | dump_tdata and dump_tlast hold until the handshake.    |
| dump_tvalid is high.             |                                                        |
+----------------------------------+--------------------------------------------------------+
| FILL_TIMEOUT is written while a  | The collector takes the new value four to six clk_qtr  |
| fill runs.                       | cycles later and compares it with the running age from |
|                                  | then on. A value at or below the age closes the fill   |
|                                  | at the next edge, with the missing words marked. A     |
|                                  | larger value extends the fill.                         |
+----------------------------------+--------------------------------------------------------+
| FILL_TIMEOUT is written twice    | Each write is taken in turn. A ring packet takes at    |
| in a row.                        | least seven ring cycles, longer than the crossing.     |
+----------------------------------+--------------------------------------------------------+
| Sample strobes closer than eight | Not allowed.                                           |
| core cycles.                     |                                                        |
+----------------------------------+--------------------------------------------------------+
