===============================
Shumen-ULE interface
===============================

Shumen-ULE plays the host side of a four-lane UniPro link to a UFS device.
On one side you see the M-PHY's digital section through four RMMI receive
lanes and four RMMI transmit lanes. On the other you see two AXI4-Stream
inputs (the frames to send and the segments the device is expected to send),
a four-phase register port and the clock, reset and test pins. This document
gives everything that can be seen at those ports, so that you can write a
testbench from it. How the block is built is in the Shumen-ULE design plan.

Ports
=====

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Description
   * - ``core_clk``
     - in
     -
     - Core clock, 1.2 GHz (period 833.3 ps) in mode ``func``. In mode
       ``shift`` it carries the 100 MHz scan clock to every register.
   * - ``core_rst_n``
     - in
     - none
     - Core reset, active low. See Resets.
   * - ``rx_clk0`` to ``rx_clk3``
     - in
     -
     - Recovered receive clock of lane n, 291.52 MHz, forwarded with the
       lane's data. It may stop between bursts, but only after two more
       rising edges following the edge that captures the last word of a
       burst, since the lane writes that word into its buffer one or two
       edges later.
   * - ``rx_rst_n0`` to ``rx_rst_n3``
     - in
     - none
     - Receive reset of lane n, active low.
   * - ``tx_clk``
     - in
     -
     - PHY transmit symbol clock, 291.52 MHz.
   * - ``tx_rst_n``
     - in
     - none
     - Transmit reset, active low.
   * - ``test_mode``
     - in
     - static
     - 0 in ``func``. 1 in ``shift``, where it switches the rx and tx clock
       trees to ``core_clk`` and holds every internal reset inactive.
   * - ``scan_en``
     - in
     - static
     - 0 in ``func``, 1 in ``shift``.
   * - ``scan_in[7:0]``
     - in
     - ``core_clk``
     - Scan chain inputs, one per chain.
   * - ``scan_out[7:0]``
     - out
     - ``core_clk``
     - Scan chain outputs. They are 0 in the RTL, since the chains are
       stitched after synthesis.

The four ``rx_clk`` clocks, ``tx_clk`` and ``core_clk`` are mutually
asynchronous.

RMMI receive, lane n (n = 0 to 3)
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 26 8 12 54

   * - Port
     - Dir
     - Clock
     - Description
   * - ``rmmi_rxn_data[31:0]``
     - in
     - ``rx_clkn``
     - Four lane symbols. Symbol i is ``data[8*i+7:8*i]`` and symbol 0 is
       first in time.
   * - ``rmmi_rxn_kflag[3:0]``
     - in
     - ``rx_clkn``
     - Bit i is set when symbol i is a K symbol.
   * - ``rmmi_rxn_burst``
     - in
     - ``rx_clkn``
     - High for every word that holds at least one symbol of a burst.

RMMI transmit, lane n (n = 0 to 3)
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 26 8 12 54

   * - Port
     - Dir
     - Clock
     - Description
   * - ``rmmi_txn_data[31:0]``
     - out
     - ``tx_clk``
     - Four lane symbols, laid out as on the receive side.
   * - ``rmmi_txn_kflag[3:0]``
     - out
     - ``tx_clk``
     - K flags, as on the receive side.
   * - ``rmmi_txn_burst``
     - out
     - ``tx_clk``
     - High while the transmitter holds its burst open.

All three come from registers, gated by the transmit side's reset so that
they are 0 from the moment ``tx_rst_n`` or ``core_rst_n`` falls until the
transmit side leaves reset.

Stimulus and expected streams
-----------------------------

Both streams are AXI4-Stream interfaces on ``core_clk``. The stimulus stream
uses the prefix ``axis_stim_`` and the expected stream ``axis_exp_``.

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - Field
     - Dir
     - Description
   * - ``tdata[63:0]``
     - in
     - Eight bytes. Byte k is ``tdata[8*k+7:8*k]`` and byte 0 comes first.
   * - ``tkeep[7:0]``
     - in
     - Valid bytes. Every beat but the last has all bits set. The last beat
       has a contiguous run of set bits from bit 0.
   * - ``tlast``
     - in
     - Last beat of a packet.
   * - ``tuser``
     - in
     - Traffic class of the packet (0 for TC0, 1 for TC1). It must be held
       for the whole packet. The block samples it on the first beat.
   * - ``tvalid``
     - in
     - The beat is valid.
   * - ``tready``
     - out
     - The block takes the beat. It comes from a register, gated by the
       core reset so that it falls as soon as ``core_rst_n`` falls.

A packet carries 1 to 288 bytes. The block does not check the length or the
``tkeep`` pattern, so a packet outside these rules gives undefined results.

Register port
-------------

.. list-table::
   :header-rows: 1
   :widths: 20 8 72

   * - Port
     - Dir
     - Description
   * - ``reg_req``
     - in
     - Request. It is synchronized into ``core_clk``.
   * - ``reg_write``
     - in
     - 1 for a write, 0 for a read.
   * - ``reg_addr[15:0]``
     - in
     - Byte address. An access with bits 1:0 not 0 reads 0 and writes
       nothing.
   * - ``reg_wdata[31:0]``
     - in
     - Write data.
   * - ``reg_rdata[31:0]``
     - out
     - Read data, valid while ``reg_ack`` is high after a read. A write
       leaves it unchanged.
   * - ``reg_ack``
     - out
     - Acknowledge, driven from a ``core_clk`` register.

The port has no clock of its own. An access is a four-phase handshake.

1. You set ``reg_addr``, ``reg_write`` and ``reg_wdata`` and then raise
   ``reg_req``. They must stay stable until ``reg_ack`` rises.
2. The block samples them once it has seen ``reg_req`` high, performs the
   access, loads ``reg_rdata`` and raises ``reg_ack``.
3. You lower ``reg_req``.
4. The block lowers ``reg_ack`` once it has seen ``reg_req`` low. You may
   start the next access after that.

Line coding
===========

Lane symbols
------------

The PHY has already done the 8b/10b coding, so a lane symbol is a byte with a
K flag. These K symbols are used.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Name
     - Value
     - Use
   * - MK0
     - 0xBC (K28.5)
     - Symbol 0 of the marker word
   * - MK1
     - 0x7C (K28.3)
     - Symbols 1 to 3 of the marker word
   * - ESC_PA
     - 0xFB (K27.7)
     - First byte of a PA escape. A second byte of 0x01 makes FILLER.
   * - ESC_DL
     - 0x5C (K28.2)
     - First byte of a DL control symbol. The second byte is the code byte.

The marker word is MK0, MK1, MK1, MK1, all four with the K flag set.

PA symbols
----------

A PA symbol has 16 bits and travels as two consecutive lane symbols, the first
holding bits 15:8. There are three kinds.

* A data symbol is two data bytes (K flags clear).
* A DL control symbol is ESC_DL followed by a code byte that is a data byte.
* FILLER is ESC_PA followed by 0x01 as a data byte. It can appear anywhere,
  inside frames too, and carries nothing.

Every other combination is a symbol error: a K symbol in the second byte,
ESC_PA with any other second byte, MK0 or MK1 outside a marker word, or any
other K symbol in the first byte.

The code byte of a DL control symbol has its type in bits 7:5.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Type
     - Bits 7:5
     - Bits 4:0
   * - SOF
     - 000
     - Bit 4 is the traffic class, bits 3:0 are 0.
   * - EOF_EVEN
     - 001
     - FSN of the frame
   * - EOF_ODD
     - 010
     - FSN of the frame
   * - COF
     - 011
     - Not sent by the block. A received COF makes the frame bad.
   * - AFC
     - 100
     - Bit 4 is the traffic class. Bit 3 is the request bit, which asks the
       receiver for an AFC of the class (see Sending data frames). Bits 2:0
       are 0.
   * - NAC
     - 101
     - Sent as 0. A received NAC with bit 0 set (a reset request) is logged
       and otherwise treated as any NAC. The other bits are not looked at.
   * - none
     - 110, 111
     - Not sent by the block. Received inside a frame, such a symbol makes
       the frame bad (cause 1). Outside a frame it is discarded.

Frames
------

Frames are sequences of PA symbols.

* A data frame is SOF, 1 to 144 payload symbols, EOF_EVEN or EOF_ODD, and the
  CRC symbol, so it has at most 147 symbols. EOF_EVEN means the payload has
  2 x symbols bytes. EOF_ODD means it has 2 x symbols - 1 bytes, the low byte
  of the last payload symbol being padding (sent as 0, ignored on receipt).
  Payload byte 2k is bits 15:8 of payload symbol k. A payload holds at most
  288 bytes.
* An AFC frame is the AFC symbol, one data symbol and the CRC symbol. The
  data symbol is ``{FSN[4:0], credit[10:0]}``. FSN is that of the last
  frame of the class that the sender accepted, and credit is the cumulative
  number of 32-byte credit units that the sender has granted since its reset,
  modulo 2048.
* A NAC frame is the NAC symbol and the CRC symbol.

The CRC symbol is a data symbol that holds a CRC-16 with polynomial 0x1021,
start value 0xFFFF, most significant bit first and no final inversion. It is
computed over the 16-bit values of the symbols from SOF to EOF inclusive, over
the AFC symbol and its data symbol, or over the NAC symbol. The value of a
control symbol is ``{ESC_DL, code}``.

Each traffic class has its own 5-bit frame sequence number (FSN). The first
data frame of a class after reset carries 0, and each new frame carries the
previous FSN plus 1 modulo 32. A replayed frame keeps its FSN.

The first payload symbol of every data frame is the segment header. Bits 15:8
are the L3 short header (bit 15 set, device id in bits 14:8). Bits 7:0 are the
L4 short header (bit 7 set, CPort number in bits 6:1, EOM in bit 0). The
block reads only the CPort number and EOM. In a one-byte payload the block
reads the padding byte as the L4 header, so a device that sends 0 selects
CPort 0 with EOM 0.

Lanes and groups
----------------

PA symbols are dealt over the four lanes in groups of eight. PA symbol k of a
group goes to lane k mod 4, so the lane word of lane l carries PA symbol l in
lane symbols 0 and 1 and PA symbol l + 4 in lane symbols 2 and 3. The four lane
words of one group are sent in the same lane word slot on every lane, and the
transmitter uses the same layout.

Every burst starts with the marker word on every lane, and every lane carries
the same number of whole lane words after it. The receiver finds the marker at
any of the four symbol positions of an RMMI word, and symbols before the
marker or after the last whole lane word are ignored. It aligns the lane to
the first MK0 with its K flag set that it finds in the burst, so the symbols
before the marker in its RMMI word must not hold one. A lane takes a new
marker position only after its burst has ended. The lanes may be skewed
against one another by up to 8 lane symbols. The transmitter always sends the
marker word at symbol position 0.

The receiver reads the four lanes in lockstep once it has found the marker on
all of them. It flushes all four lanes, logs ``FLUSH`` and waits for the next
group in which every lane shows a marker word, in a new burst or inside the
current one, when a lane's buffer fills (cause 0), when some but not all lanes
show a marker word in one group (cause 3), or, while it still searches for the
markers after a reset or a flush, when some but not all lanes have shown their
marker word for 16 core cycles (cause 2). Such a group is not passed on. A
burst in which every lane starts a new marker word at the same group is taken
as a new burst. Once the lanes are read in lockstep, a new burst waits for its
late lane with no time limit, and only a full buffer ends the wait.

Each lane scrambles its own symbols in both directions. A 16-bit state is
loaded with 0xFFFF on the marker word. For every lane symbol after the marker
word, in time order, the key is bits 15:8 of the state. A data symbol is
XORed with the key and a K symbol is sent unchanged. The state then advances
by eight steps of the Galois LFSR ``x^16 + x^5 + x^4 + x^3 + 1`` (shift left,
XOR with 0x0039 when the bit shifted out is 1), whether the symbol was K or
not. Note that the second byte of FILLER and the code byte of a control symbol
are data bytes and are scrambled.

The transmitter keeps one burst open while its side is out of reset and
``CTRL.tx_enable`` is 1. When it has fewer than four words ready it sends a
group of FILLER.

Link behaviour
==============

Receiving data frames
---------------------

The block keeps an expected FSN for each class, starting at 0. A frame is bad
for any of the causes below. The cause is the data of the event that the frame
logs.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cause
     - Bad frame
   * - 0
     - The CRC does not match. This covers AFC and NAC frames too.
   * - 1
     - A control symbol arrives inside a frame where no control symbol
       belongs. If it is a SOF, AFC or NAC it starts the next frame.
   * - 2
     - The payload has no symbol, or more than 144. The frame ends at its
       145th payload symbol, and what follows is outside a frame.
   * - 3
     - The frame contains a COF.
   * - 4
     - The receive stream is cut by a flush or a lane reset.
   * - 5
     - A good data frame in sequence finds its receive buffer full.
   * - 6
     - The frame contains a symbol error. A symbol error outside a frame
       also counts as one bad frame.

EOF, COF and data symbols outside a frame are discarded. A data frame with a
good CRC that finds room is handled by its FSN.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Received FSN
     - Outcome
   * - Expected FSN
     - Accepted. The payload is kept for the compare, the expected FSN steps
       by one, the NAC state clears, and an AFC is requested for the class.
   * - One of the 16 FSNs before the expected one
     - Intact duplicate. It is dropped and always answered with an AFC for
       its class, in the NAC state too, so that a device whose AFC was lost
       stops replaying.
   * - Any other FSN
     - Out of sequence. It is dropped and handled as a bad frame.

The NAC state has one bit per class (``STATUS`` bits 5:4). An out-of-sequence
frame sets its class's bit. A bad frame cannot be assigned a class reliably,
so it sets both. A NAC is sent only when a bad or out-of-sequence frame
arrives while both bits are clear, so there is one NAC per episode for the
link. NAC requests that wait together are merged into one NAC frame. Both bits
clear when a frame of either class is accepted.

The block requests an AFC for a class when it accepts a frame of the class,
receives an intact duplicate of the class, receives an AFC of the class with a
good CRC and the request bit set, or when credit freed since the class's last
AFC reaches 9 units. Requests of one class that wait together are merged into
one AFC. The AFC carries the class's last accepted FSN (the expected FSN minus
1, modulo 32) and its credit, both as they are when the AFC starts. Until the
first frame of the class is accepted the FSN is 31, which acknowledges nothing
at a device that has just been reset.

Receive credit
--------------

Each class has a 4096-byte receive buffer, which is 128 credit units of 32
bytes. A data frame uses ceil(bytes / 32) units, counting its whole payload.
The units come back when the compare has read the frame. The credit sent in
an AFC is 128 plus the units freed since reset, modulo 2048. The device must
not send a frame that its credit does not cover. A frame that finds no room
is dropped as bad (cause 5).

Note that a frame within its credit can also find no room in one case. When
nearly all 128 units of a class are outstanding and the payloads are exact
multiples of 32 bytes, the buffer can refuse a row that the compare is still
reading. The frame is then dropped with cause 5, the block sends a NAC, and
the device's replay delivers the frame.

Received NAC and AFC
--------------------

A NAC symbol starts a replay as soon as it is seen, before its CRC is checked,
wherever it appears, inside a corrupted frame too, and whatever its bits 4:0
hold. A NAC with a bad CRC therefore also starts one. A NAC with a good CRC
counts in ``NAC_RECEIVED`` and logs ``NAC_RECEIVED``. A NAC with a bad CRC is a
bad frame (cause 0).

An AFC with a good CRC acknowledges, in its class, every unacknowledged frame
up to and including its FSN, counted modulo 32 within the 16 outstanding. An
FSN that matches none of them acknowledges nothing. Its credit value becomes
the class's credit limit.

Sending data frames
-------------------

Each stimulus packet becomes one data frame of the class given by ``tuser``.
The packet's bytes are the payload in order, with EOF_ODD when the count is
odd. A new frame of a class starts only when all of these hold:

* the class's available credit is at least 9 units (one maximum frame);
* fewer than 16 frames of the class are unacknowledged;
* no NAC, AFC or replay is waiting;
* ``CTRL.tx_enable`` is 1.

The available credit is the credit limit minus the units charged since reset
and the units held, modulo 2048. Until the first AFC of the class arrives, the
credit limit is ``TX_CREDIT_INIT0`` or ``TX_CREDIT_INIT1``. A frame holds 9
units from its start. Once its last beat has been taken it is charged
ceil(bytes / 32) units, and the rest of the 9 return to the available credit.
Replayed frames are not charged again.

When a new frame has waited ``REPLAY_TIMEOUT`` core cycles because its class's
available credit is below 9 units, the block sends an AFC of that class with
the request bit set, and another after every further ``REPLAY_TIMEOUT`` cycles
while the frame still waits. The device must answer each with an AFC of the
class, so that a lost AFC from the device cannot stop the class for good. The
wait is counted whatever the value of ``CTRL.replay_timer_enable``. It logs
no event. The request bit goes on the next AFC of the class, which also
carries any acknowledgement or credit that was waiting. Every other AFC has
the bit clear.

Packets become frames in stream order, so a packet that waits holds back the
packets behind it, of either class.

Replay
------

A replay of a class re-sends every unacknowledged frame of the class, oldest
first, unchanged (same FSN, same CRC). Three things start replays.

* A received NAC symbol starts a replay of TC1 and then of TC0.
* The release of ``tx_rst_n`` starts a replay of TC1 and then of TC0.
* The replay timer of a class starts a replay of that class when it reaches
  ``REPLAY_TIMEOUT``. It counts core cycles while
  ``CTRL.replay_timer_enable`` is 1, frames of the class are unacknowledged
  and no replay of the class runs, and it returns to 0 at every AFC of the
  class and whenever it stops counting.

A class with no unacknowledged frames has nothing to replay and logs nothing.

Replay latency
--------------

The first word of a replay started by a received NAC symbol is written into
the transmit FIFO no more than 12 core cycles after the lockstep read of the
group that holds the NAC symbol, at every marker offset and every PA position
of the symbol. The bound applies when no frame is in flight as the block
registers the NAC, two core cycles after that read, with the transmit side out
of reset, ``CTRL.tx_enable`` at 1 and a frame to replay. No frame is in flight
when all of these hold:

* the transmitter has no frame open;
* no word or half word of a frame waits between the transmit arbiter and the
  transmit FIFO;
* the transmit FIFO holds at most 24 words.

Control requests raised in the meantime do not delay the replay (see Transmit
order). AFCs received in the meantime may leave nothing to replay, and then no
replay starts.

At the ports the bound becomes 2 ``rx_clk`` periods, 24 ``core_clk`` periods
and 5 ``tx_clk`` periods, 44.0 ns at the nominal clocks. It runs from the
``rx_clkN`` edge that captures the last RMMI word of the NAC's group to the
first ``tx_clk`` edge at which the first symbol of the replayed frame can be
sampled on the ``rmmi_txn_data`` ports. It covers the lane's write into its
buffer, the pointer crossing and the pop spacing before the read, and the rest
of the group, the pointer crossing and the lane registers after the FIFO
write, but no synchronizer metastability.

Transmit order
--------------

The transmitter chooses the next frame only between frames, and never cuts a
frame that it has started. Its order is:

1. NAC;
2. AFC of TC1, then AFC of TC0;
3. replay, TC1 before TC0;
4. new frame, in stream order.

A replay started by a received NAC symbol is the exception. Its first frame
goes ahead of any NAC or AFC frame that is waiting, so that control requests
raised by the frames that arrive with the NAC do not delay it. After that frame
the order above applies again.

Frames follow one another with no FILLER between them. A frame may start in
either half of a core word.

While ``CTRL.tx_enable`` is 0 no frame starts, NAC, AFC and replayed frames
included, and the lanes end their burst within 4 ``tx_clk`` cycles after
``reg_ack`` rises and drive 0. A frame already started is still queued, and
queued words wait. When ``tx_enable`` returns to 1 a new burst opens with the
marker word and the queued words follow, so a frame can be split across two
bursts.

Transport compare
=================

Each expected packet is one segment, the payload bytes that the next data frame
of its class must carry, header symbol included. The block compares each
expected segment with the next accepted frame of the same class, PA symbol by
PA symbol. The last symbol of an odd-length payload carries one byte. Two
symbols match when their first bytes match, both or neither carry a second
byte, and the second bytes match where present. The mismatch count of a segment
is the number of differing symbols over the shorter length plus the difference
in length in symbols. A segment with a nonzero count counts in
``MISMATCH_SEGMENTS`` and logs ``MISMATCH``.

The CPort number in the received frame's header selects the CPort entry. The
block has ``CPORT_COUNT`` entries, a parameter of ``shumen_ule`` that is 23
(legal from 16 to 48). A number at or above 23 counts in ``UNKNOWN_CPORT`` and
logs ``UNKNOWN_CPORT`` instead of ``MISMATCH``. That segment is still compared,
and counts in ``MISMATCH_SEGMENTS`` if it differs, but no entry is updated.

When a segment ends, an enabled entry adds 1 to ``segments``, the mismatch
count to ``mismatches`` and the received frame's payload bytes to ``bytes``,
and sets ``message_open`` to the inverse of the EOM bit. The ``enabled`` bit
that counts is the one the entry holds when the segment ends, register writes
during the segment included. A segment for a disabled entry is compared and
counted in the global counters, but leaves the entry unchanged.

The compare waits for both the expected segment and the received frame, so a
stalled expected stream fills the receive buffer and the credit stops the
device. Segments are compared in stream order, so a segment that waits for a
frame of its class holds back the segments behind it, of either class.

Registers
=========

Registers are 32 bits wide at byte addresses. Unused addresses read 0 and
ignore writes, as do writes to read-only registers unless stated.

.. list-table::
   :header-rows: 1
   :widths: 14 22 10 14 40

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0000
     - ``ID``
     - RO
     - 0x53554C45
     - Constant
   * - 0x0004
     - ``CTRL``
     - RW
     - 0x00000003
     - Bit 0 ``tx_enable``, bit 1 ``replay_timer_enable``
   * - 0x0008
     - ``STATUS``
     - RO
     - 0
     - Bit 0 deskew locked. Bit 4 NAC state bit of TC0, bit 5 of TC1
       (see Receiving data frames).
   * - 0x000C
     - ``REPLAY_TIMEOUT``
     - RW
     - 0x00004000
     - Bits 15:0, replay timer length in core cycles, also the wait for
       credit before an AFC with the request bit. A count at or above a newly
       written value expires in the next cycle. Write a value of at least 1.
   * - 0x0010
     - ``TX_CREDIT_INIT0``
     - RW
     - 128
     - Bits 10:0, TC0 credit limit until the first AFC of TC0
   * - 0x0014
     - ``TX_CREDIT_INIT1``
     - RW
     - 128
     - Bits 10:0, TC1 credit limit until the first AFC of TC1
   * - 0x0020 to 0x0054
     - Event counters
     - RO, write clears
     - 0
     - See Counters
   * - 0x0080
     - ``RX_SYMBOLS_LOW``
     - RO
     - 0
     - Bits 31:0 of a 48-bit count of symbols leaving deskew. A read also
       takes a snapshot of bits 47:32.
   * - 0x0084
     - ``RX_SYMBOLS_HIGH``
     - RO
     - 0
     - Bits 15:0, the snapshot of bits 47:32
   * - 0x0088
     - ``TIMESTAMP_LOW``
     - RO
     - 0
     - Bits 31:0 of a 48-bit count of core cycles since reset. A read also
       takes a snapshot of bits 47:32.
   * - 0x008C
     - ``TIMESTAMP_HIGH``
     - RO
     - 0
     - Bits 15:0, the snapshot of bits 47:32
   * - 0x0090
     - ``EVENT_WRITE``
     - RO
     - 0
     - Bits 15:0, events written to the log since reset, wrapping
   * - 0x0094
     - ``EVENT_LOST``
     - RO
     - 0
     - Bits 15:0, events dropped because their source's pending register
       was full, wrapping
   * - 0x1000 + 8 i
     - ``EVENT_LOG_LOW[i]``
     - RO
     - 0
     - Bits 31:0 of log entry i (i = 0 to 255). A read also takes a
       snapshot of bits 63:32.
   * - 0x1004 + 8 i
     - ``EVENT_LOG_HIGH[i]``
     - RO
     - 0
     - Bits 63:32 of the entry read by the last ``EVENT_LOG_LOW`` read,
       whatever i
   * - 0x2000 + 16 i
     - ``CPORT_CONTROL[i]``
     - RW
     - 0
     - Bit 0 ``enabled``, bit 1 ``message_open``
   * - 0x2004 + 16 i
     - ``CPORT_COUNTS[i]``
     - RW
     - 0
     - Bits 15:0 ``segments``, bits 31:16 ``mismatches``, both wrapping
   * - 0x2008 + 16 i
     - ``CPORT_BYTES[i]``
     - RW
     - 0
     - ``bytes``, wrapping
   * - 0x200C + 16 i
     - reserved
     - RO
     - 0
     - Reads 0

CPort entries exist for i = 0 to ``CPORT_COUNT`` - 1, which is i = 0 to 22 at
addresses 0x2000 to 0x216F. The words of i = 23 to 255 (0x2170 to 0x2FFF)
read 0 and ignore writes. A write to a CPort word replaces the fields it
holds. An access to 0x2000 to 0x2FFF waits until the compare holds no word
(see Where requests meet), so its acknowledge can take longer than others.
The snapshot registers are separate for ``RX_SYMBOLS``, ``TIMESTAMP`` and the
log. A high word read without its low word returns the last snapshot, which
is 0 after reset.

Counters
--------

Each counter has 32 bits and wraps. A write of any value clears it.

The results of two bad frames can fall in one core cycle, when a frame that
fails its CRC, is cut, finds no room or is out of sequence ends in the same
cycle in which an error cuts the next one. From release 1.2, ``RX_FRAMES_BAD`` then
rises by 2, so it counts every bad frame. Release 1.1 counts such a pair once,
and its count can fall short of the device's errors by one for each pair.

.. list-table::
   :header-rows: 1
   :widths: 12 26 62

   * - Address
     - Name
     - Counts
   * - 0x0020
     - ``RX_FRAMES_GOOD0``
     - Accepted data frames of TC0
   * - 0x0024
     - ``RX_FRAMES_GOOD1``
     - Accepted data frames of TC1
   * - 0x0028
     - ``RX_FRAMES_BAD``
     - Bad frames and out-of-sequence data frames, up to two a cycle from
       release 1.2
   * - 0x002C
     - ``RX_DUPLICATES``
     - Intact duplicates
   * - 0x0030
     - ``NAC_SENT``
     - NAC frames sent
   * - 0x0034
     - ``NAC_RECEIVED``
     - NAC frames received with a good CRC
   * - 0x0038
     - ``AFC_SENT``
     - AFC frames sent
   * - 0x003C
     - ``AFC_RECEIVED``
     - AFC frames received with a good CRC
   * - 0x0040
     - ``REPLAYS``
     - Replays started, one per class
   * - 0x0044
     - ``FLUSHES``
     - ``FLUSH`` events, one per receive flush of any cause
   * - 0x0048
     - ``MISMATCH_SEGMENTS``
     - Segments with a nonzero mismatch count
   * - 0x004C
     - ``UNKNOWN_CPORT``
     - Segments with a CPort number at or above ``CPORT_COUNT`` (23)
   * - 0x0050
     - ``TX_FRAMES0``
     - New data frames of TC0 sent (replays not included)
   * - 0x0054
     - ``TX_FRAMES1``
     - New data frames of TC1 sent (replays not included)

``RX_SYMBOLS`` adds 16 for every group that leaves deskew, marker groups
excluded.

Event log
---------

The log holds the last 256 events. Event number n since reset (counting from
0) is written to entry n mod 256, so ``EVENT_WRITE`` is the number of the next
event. An entry is 64 bits.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 63:24
     - Bits 39:0 of ``TIMESTAMP`` in the cycle the event occurred
   * - 23:16
     - Event code
   * - 15:0
     - Event data

Entries not yet written since reset read 0.

.. list-table::
   :header-rows: 1
   :widths: 8 20 18 54

   * - Code
     - Name
     - Source
     - Data
   * - 0x01
     - ``FLUSH``
     - deskew
     - Bits 1:0 cause: 0 buffer full, 1 lane reset, 2 marker timeout,
       3 markers misaligned
   * - 0x02
     - ``LANE_RESET``
     - deskew
     - Bits 1:0 lane
   * - 0x03
     - ``CRC_ERROR``
     - link receive
     - Bits 2:0 cause of the bad frame (0 to 5)
   * - 0x04
     - ``SEQUENCE_ERROR``
     - link receive
     - Bit 5 class, bits 4:0 received FSN
   * - 0x05
     - ``NAC_SENT``
     - link transmit
     - 0
   * - 0x06
     - ``NAC_RECEIVED``
     - link receive
     - Bit 0 the reset request bit
   * - 0x07
     - ``REPLAY_START``
     - link transmit
     - Bit 0 class
   * - 0x08
     - ``REPLAY_TIMEOUT``
     - link transmit
     - Bit 0 class
   * - 0x09
     - ``MISMATCH``
     - compare
     - Bits 5:0 CPort number
   * - 0x0A
     - ``UNKNOWN_CPORT``
     - compare
     - Bits 5:0 CPort number
   * - 0x0B
     - ``SYMBOL_ERROR``
     - link receive
     - 6, the cause
   * - 0x0C
     - ``DUPLICATE``
     - link receive
     - Bit 5 class, bits 4:0 FSN

Each source gives at most one event per cycle.

* Deskew logs ``FLUSH`` with its cause when a flush starts, cause 1
  included. A lane reset starts a flush with cause 1 unless one is under way,
  and each lane whose reset is newly seen then logs ``LANE_RESET``, lowest
  lane first, one per cycle. A lane reset during a flush under way logs only
  its ``LANE_RESET``. A core reset logs nothing, and a lane reset that began
  while ``core_rst_n`` was in effect is not logged.
* Link receive logs one event per cycle. When results of two frames fall in
  one cycle it logs the first of: a data frame that reached its CRC symbol
  but failed it or found no room (cause 0 or 5), a duplicate, the
  out-of-sequence frame that sends a NAC, any other bad frame, a good NAC.
  The others still count in their counters (both bad frames in
  ``RX_FRAMES_BAD`` from release 1.2, see Counters) but are not logged, and
  do not count in ``EVENT_LOST``. A frame
  made bad by a symbol error logs ``SYMBOL_ERROR`` and every other bad frame
  logs ``CRC_ERROR``. An out-of-sequence frame that sends no NAC is counted
  but not logged.
* Link transmit logs ``NAC_SENT`` when it starts a NAC frame and
  ``REPLAY_START`` when it starts the first frame of a class's replay,
  whatever started the replay. A replay timer that expires logs
  ``REPLAY_TIMEOUT`` in the first cycle in which neither of the others is
  logged.
* The compare logs at most one event per segment, ``UNKNOWN_CPORT`` ahead of
  ``MISMATCH``.

Resets
======

Each reset is asynchronous and active low. Inside the block it asserts at once
and releases two edges of its own clock after the pin rises.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Reset
     - Minimum low time
     - What you see when it is asserted alone
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles, including 3 ``tx_clk`` rising edges
     - Both ``tready`` outputs fall at once and ``reg_ack`` at the next
       ``core_clk`` edge. The transmit lanes drop their burst and drive 0.
       Every register returns to its reset value, and every counter,
       sequence number, credit, replay record, stored payload and CPort
       entry clears. The event log starts again at entry 0. Reception stops
       without an event or a bad frame, and starts again at the first burst
       whose marker arrives after the release. After release the
       transmitter opens a burst and sends FILLER.
   * - ``tx_rst_n``
     - 3 ``tx_clk`` rising edges and 16 ``core_clk`` cycles
     - The transmit lanes drop their burst and drive 0. Queued words are
       lost and no frame starts. A new data frame being sent is finished
       into its replay slot, so it counts as sent and unacknowledged, and
       none of its remaining words reach the lanes. A replayed, NAC or AFC
       frame being sent is dropped, and a dropped NAC or AFC is not sent
       again. After release the burst opens with the marker word and every
       unacknowledged frame is replayed, TC1 first, after any NAC or AFC
       that is waiting. Reception, registers and credits are unaffected.
   * - ``rx_rst_nN``
     - 3 ``rx_clkN`` rising edges and 16 ``core_clk`` cycles
     - Lane N stops receiving. All four lanes are flushed, and ``FLUSH``
       (cause 1) and ``LANE_RESET`` are logged (see Event log for a flush
       under way and for ``core_rst_n``). A frame being received is bad
       (cause 4). Reception starts again at the first burst whose marker
       arrives on every lane after the release. The other lanes' receive
       logic and everything else are unaffected.

The edge counts matter only when a clock is slow or stopped, because 16 core
cycles always contain 3 edges of a running 291.52 MHz clock. If ``rx_clkN``
is stopped, hold ``rx_rst_nN`` low until the clock has given 3 rising edges.

When two or more resets are asserted together, each has the effect it has
alone. The order of release is free. The transmit side stays idle until both
``core_rst_n`` and ``tx_rst_n`` are high, and each lane waits for both
``core_rst_n`` and its own ``rx_rst_nN``. After a core reset there is
nothing to replay, so releasing ``tx_rst_n`` after ``core_rst_n`` starts no
replay.

First access after each reset
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - First access
   * - ``core_rst_n``
     - ``tready`` rises after the second or third ``core_clk`` edge after the
       pin rises, and a beat can be taken on the next edge. A register
       request raised during the reset, or held across it, is served once
       the reset ends, with the reset values of the registers. The first
       transmit burst starts with the marker word and FILLER, and the first
       data frame of each class carries FSN 0.
   * - ``tx_rst_n``
     - The first burst after release starts with the marker word on all four
       lanes at symbol position 0. The first frame is a NAC or AFC if one is
       waiting, else the oldest unacknowledged frame of TC1, then of TC0,
       else a new frame.
   * - ``rx_rst_nN``
     - The first burst whose marker words arrive after the release on every
       lane is received in full. Lane N takes words from the third rising
       edge of ``rx_clkN`` after the pin rises, so a marker captured on
       either of the first two edges is lost and reception waits for the
       next burst. Register accesses and both streams are not affected.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Register write to a word of CPort i while a segment of CPort i is
       open
     - The write goes to the stored entry and to the segment's working copy.
       At the segment's end the written fields keep the written values and
       the segment's updates are added on top (``message_open`` takes the
       segment's value). Neither is lost.
   * - Register access to CPort i and the end of a segment of CPort i in the
       same cycle
     - Cannot happen. A register access to the CPort space waits until the
       compare pipeline holds no word, and holds the compare meanwhile.
   * - Register read of CPort i while a segment of CPort i is open
     - Returns the stored entry, which does not yet include the open
       segment's updates but does include any register write.
   * - A segment of CPort i starts before the previous segment of CPort i
       has been written back
     - The new segment starts from the previous one's working copy. Both
       segments' updates are kept, in order.
   * - Two events in one cycle from different sources
     - Both are logged, in source order (deskew, link receive, link
       transmit, compare), one per cycle, each with the timestamp of the
       cycle in which it occurred.
   * - An event while its source's previous event still waits
     - The new event is dropped and counts in ``EVENT_LOST``. A pending
       register can take a new event in the cycle its event is written.
   * - Register read of the log and an event write in the same cycle
     - The read goes first and waiting events are written one cycle later.
   * - Counter increment and a register write to the counter in the same
       cycle
     - The counter is cleared and the increment is kept, so it reads 1.
   * - Register access during ``core_rst_n``
     - ``reg_ack`` stays 0 and the access is served after the reset. An
       access in progress when the reset asserts is served again after it.
   * - Register access during ``tx_rst_n`` or ``rx_rst_nN``
     - Served as usual.
   * - NAC request and AFC requests waiting at the same frame boundary
     - NAC first, then AFC of TC1, then AFC of TC0, each as its own frame.
       A request that arrives while a frame is being sent waits for its end.
   * - Further AFC requests of a class while its AFC waits
     - Merged into the waiting AFC. A request after the AFC has started
       gives a new AFC.
   * - Received AFC during a replay of its class
     - The frames it acknowledges leave the replay. A frame already started
       is sent whole. The replay goes on with the next frame that is still
       unacknowledged and ends when none is left. The device sees an
       acknowledged frame either not at all or whole.
   * - NAC during a replay
     - The frame being sent is finished. Then the replay starts again from
       the oldest unacknowledged frame of TC1, followed by TC0.
   * - NAC while a new data frame is being sent
     - The frame is finished. It is unacknowledged from its first word on,
       so the replay sends it again whole after the older frames of its
       class, even when the NAC arrives during its last words.
   * - Received NAC symbol while a NAC or AFC frame waits
     - The first replayed frame is sent first, then the waiting NAC and AFC
       frames, then the rest of the replay.
   * - Release of ``tx_rst_n`` during a replay
     - The replay starts again from the oldest unacknowledged frame of TC1,
       followed by TC0.
   * - Replay timer of a class during a replay
     - The timer of a class does not count while that class replays. The
       other class's timer may expire, and that class then replays after
       the frame being sent, in the usual order.
   * - Intact duplicate while the NAC state is set
     - Dropped and answered with an AFC. The NAC state stays set.
   * - Write to ``TX_CREDIT_INIT0`` or ``TX_CREDIT_INIT1`` after the class's
       first AFC
     - Stored and read back, but without effect, because the AFCs set the
       credit limit until the next core reset.

Measured figures
================

The workload run (``+test=workload``) keeps the stimulus stream full and
drives all four receive lanes at full rate with 8 symbols of lane skew. It
prints two figures, both of which must reach 4,660.

* ``FIGURE rx_mbyte_s`` is the increase of ``RX_SYMBOLS`` over the
  measurement window, divided by the window in microseconds.
* ``FIGURE tx_mbyte_s`` is the number of lane symbols on the four
  ``rmmi_txn_data`` ports that are neither FILLER nor part of a marker word,
  per microsecond.
