=======================
Shumen-ULE design plan
=======================

Shumen-ULE plays the host side of a four-lane UniPro link to a UFS device, one
emulator per test site of the tester. Four lane receivers take RMMI words from
the M-PHY's digital section, align the lanes and hand one 32-bit word per core
cycle to the link receiver. The link receiver checks frames, stores their
payload for the transport compare, and tells the link transmitter what to
acknowledge, what to reject and what to replay. The link transmitter builds
frames from the stimulus stream, keeps every unacknowledged frame for replay,
and sends them through a dual-clock FIFO to the four RMMI transmit lanes. A
register port and an event log give the tester its view.

The block is one flat level, ``shumen_ule``, of about 50,000 cells and 19 SRAM
macros in ASAP7, with ``core_clk`` at 1.2 GHz and four receive clocks and a
transmit clock at 291.52 MHz. Keeping it flat puts the one-cycle lockstep read
and every Gray pointer bus in a single timing graph, with no boundary budget
on the paths that the targets are about. What you see at the ports, the line
coding and the registers are specified in the Shumen-ULE interface document.
This plan covers how the block is built and where its sizes and margins come
from.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 20 38 22 20

   * - Unit
     - Modules
     - Clock
     - Macros
   * - Lane receiver, x4
     - ``lane_rx``, ``elastic_buffer``
     - ``rx_clkN`` write side, ``core_clk`` read side
     - none
   * - Deskew
     - ``lane_deskew``
     - ``core_clk``
     - none
   * - Receive pipeline
     - ``rx_descramble``, ``rx_gearbox``, ``pa_decode``
     - ``core_clk``
     - none
   * - Link receive
     - ``link_rx`` with ``frame_parse``, ``ack_control`` and two
       ``rx_buffer`` (each with ``frame_descriptor_fifo`` and
       ``segment_reader``)
     - ``core_clk``
     - 8 x fakeram7_256x32
   * - Link transmit
     - ``link_tx`` with ``axis_skid``, ``frame_build``, two
       ``replay_buffer``, ``tx_arbiter``, ``pa_packer``
     - ``core_clk``
     - 10 x fakeram7_256x32
   * - Transmit FIFO and lanes
     - ``tx_fifo``, ``tx_lanes`` with four ``lane_tx``
     - ``core_clk`` write side, ``tx_clk`` read side
     - none
   * - Transport compare
     - ``transport_compare`` with ``axis_skid`` and ``cport_table``
     - ``core_clk``
     - none
   * - Register port and event log
     - ``reg_port``, ``event_log``
     - unclocked port, ``core_clk``
     - 1 x fakeram_256x64

SRAMs, clock gates, clock muxes and synchronizers sit behind the wrappers
``sram_256x32``, ``sram_256x64``, ``clock_gate`` (ICGx1), ``clock_mux``,
``reset_sync``, ``sync_bit`` and ``sync_bus``. Shared types, codes and
functions are in ``shumen_pkg``. The top has one parameter, ``CPORT_COUNT``,
which sets the size of the CPort table, the unit whose size moves the block's
area most. It is 23, derived from synthesis in Sizes and margins (Cell count),
and any value from 16 to 48 is legal.

Line coding in the core
=======================

The codes, frame formats, lane striping and scrambler are specified in the
interface document (Line coding). Inside the block they take these forms.

* Every lane or core word is a ``lane_word_t``, ``{kflag[3:0], data[31:0]}``,
  with symbol i in ``data[8*i+7:8*i]`` and symbol 0 first in time.
* A PA symbol is a ``pa_symbol_t``, ``{ctrl, value[15:0]}``. A data symbol
  has ``ctrl`` 0. A DL control symbol has ``ctrl`` 1 and value
  ``{ESC_DL, code}``. FILLER is removed at PA decode and never reaches the
  link layer.
* A group is the four lane words of one lockstep read, eight PA symbols. Core
  word j of a group holds PA symbol 2j in bits 15:0 (lane symbols 0 and 1)
  and PA symbol 2j + 1 in bits 31:16 (lane symbols 2 and 3). Because lane
  symbol 0 is the first byte, value bits 15:8 of a PA symbol sit in bits 7:0
  of its half word.
* The transmit FIFO uses the same layout. Four consecutive FIFO words form a
  group, and lane l sends PA symbols l and l + 4 of it.

``shumen_pkg`` holds the lane symbol codes (``SYM_MK0``, ``SYM_MK1``,
``SYM_ESC_PA``, ``SYM_ESC_DL``, ``PA_FILLER``), the DL types (``DL_SOF`` to
``DL_NAC``), ``MARKER_WORD``, ``SCRAMBLER_SEED``, the functions
``crc16_symbol`` (one PA symbol into the CRC) and ``scrambler_step`` (eight
LFSR steps, one lane symbol), the link sizes (``MAX_PAYLOAD``,
``MAX_FRAME_WORDS``, ``REPLAY_FRAMES``, ``REPLAY_SLOT``, ``CREDIT_BYTES``,
``RX_BUFFER_BYTES``) and the causes of a bad received frame (``RX_CAUSE_CRC``
to ``RX_CAUSE_SYMBOL``, the cause numbers of the interface document).

Receive path
============

Every lockstep read gives a group of 16 lane symbols that moves through a
fixed pipeline.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Cycle
     - Module
     - Work
   * - 0
     - ``lane_deskew``, ``lane_rx``
     - Lockstep read. The four aligned lane words are captured beside their
       buffers.
   * - 1
     - ``rx_descramble``
     - Descrambling of all four lanes. A marker group reloads the scramblers
       and goes no further.
   * - 2
     - ``rx_gearbox``
     - ``nac_detect`` is registered if any of the eight PA symbols is a NAC
       control symbol. Core word 0 leaves.
   * - 3 to 5
     - ``rx_gearbox``
     - Core words 1 to 3, one per cycle.
   * - 3 to 6
     - ``pa_decode``
     - Two PA symbols per word, escape decode, FILLER removal, symbol
       errors.
   * - 4 to 7
     - ``link_rx``
     - Frame parse and CRC, then the sequence check two cycles later. A
       received AFC is registered for ``link_tx``.

Lane receiver
-------------

On the ``rx_clkN`` side the RMMI inputs are registered at the port. While the
lane is not aligned it looks for MK0 (K set) at each symbol position of the
previous word and takes the earliest. When it finds one at position p it is
aligned with rotation p, and from then on it writes the rotated word, starting
with the marker word, into the next entry of its 8-entry elastic buffer in
every cycle in which the rotated word is complete. Rotation 0 is complete when
the previous word was part of the burst, and rotations 1 to 3, which end in the
current word, need the current word in the burst too. The lane returns to the
search as soon as its next rotated word is incomplete, which happens when the
burst ends. Rotating before the buffer means the lockstep read delivers aligned
words and needs no look at the next word.

A word is written one ``rx_clk`` edge after its last symbol is captured at the
port, or two edges for rotation 0. The interface document (Ports) therefore
requires two more rising edges of ``rx_clkN`` after the edge that captures the
last word of a burst.

The write pointer has 4 bits (a 3-bit index and a wrap bit) and a Gray copy
that is updated in the same cycle. Only the Gray copy crosses, through
``sync_bus`` into ``core_clk``. Each entry has its own ``clock_gate``, enabled
by a write to that entry, and stores beside the word a marker flag that is
computed on the ``rx_clk`` side, so the core needs no 36-bit compare.

On the core side the synchronized pointer is turned back into binary and
compared with the 4-bit read pointer. The status flags ``avail`` (at least one
word), ``head_marker`` (the marker flag of the head entry) and ``full`` (eight
words) are registered for the read pointer that the cycle leaves behind, so
deskew sees them without a subtraction in its path. A read leaves at most seven
words, so ``full`` is judged only for a held pointer and is 0 in the cycle after
a read. ``pop`` captures the head entry into the lane word register and
``drop`` steps past it. While the lane's own reset is seen in the core, the
read pointer is held at 0 and the flags at 0. While the core is in reset and
the lane is not, the flags are 0 and the read pointer follows the synchronized
write pointer, so the buffer is empty at release.

Deskew
------

``lane_deskew`` has three states.

* SEARCH. A lane whose head is not the marker word drops it. When every
  lane's head is the marker word, all four are popped as the marker group
  and the state becomes ALIGNED. If some but not all heads have been marker
  words for 16 core cycles (3.9 lane words), the lanes are flushed with cause
  2. Eight symbols of skew, plus rotation and synchronizer delay, stay under
  13 cycles, and the early lane then holds at most 5 words.
* ALIGNED. When all four lanes have a word, all four are popped. A group in
  which some but not all heads are marker words is flushed with cause 3. It
  is judged on the four heads before the read, so a mixed group never enters
  the pipeline and the flush drops those heads. A group of four marker words
  is a new burst and passes as a marker group. Any ``full`` flushes with cause
  0.
* FLUSH. Every lane with a word drops it each cycle. The state becomes SEARCH
  in the first cycle in which no lane has a word, every lane is out of reset
  and the break has been sent.

A lane reset seen in SEARCH or ALIGNED flushes with cause 1. A lane reset
seen during a flush only adds its event. The core reset leaves deskew in FLUSH
with no event and no break, so it waits there until the lanes are out of reset
and empty.

Every pop, marker groups and SEARCH included, and every break comes at least
four cycles after the last one. This spacing is what lets the gearbox and
every later stage run without back-pressure. A flush sends exactly one
``group_break``, alone, in the first free read slot, at most four cycles after
the decision. It therefore reaches the gearbox after the last group before the
flush and before the first group after it, and ``link_rx`` ends any open frame
as bad (cause 4). ``group_break`` never comes with ``group_valid``, and
likewise ``word_break`` and ``sym_break`` never come with a word or a symbol.
``symbols_read`` marks each group that is not a marker group, and
``RX_SYMBOLS`` adds 16 for it.

Deskew logs ``FLUSH`` with its cause for every flush, cause 1 included. Each
lane whose reset is newly seen then adds a ``LANE_RESET``, lowest lane first,
one per cycle. A lane reset that began while the core was in reset is not
logged.

Descrambler, gearbox and PA decode
----------------------------------

``rx_descramble`` holds one scrambler state per lane. A marker group loads
``SCRAMBLER_SEED`` into all four and is not passed on. Other groups have their
data symbols XORed with the key of each symbol position and are registered
with ``grp_valid`` and ``grp_break``.

``rx_gearbox`` looks for a NAC control symbol at all eight PA positions of the
group in the cycle the group arrives, and registers ``nac_detect`` as a
one-cycle strobe to ``link_tx``. A NAC control symbol here is ESC_DL with its K
flag, then a code byte without K whose bits 7:5 are 101. Bits 4:0 are not
looked at. The gearbox then sends the group's four core words in order, one per
cycle. The group register stays stable for four cycles because reads are
spaced by four.

``pa_decode`` splits each core word into two PA symbols, symbol 0 (bits 15:0)
first in time. FILLER comes out with ``sym_valid`` 0. Any other illegal byte
pair comes out with ``sym_valid`` and ``sym_error`` both 1, in its place. The
pair is not compacted, so symbol 1 can be valid when symbol 0 is not. ``value``
holds the raw bytes and ``ctrl`` is the K flag of the first byte, so ESC_DL
with any code byte, types 110 and 111 included, passes as a control symbol for
``link_rx`` to judge.

The datapath registers have no reset: buffer entries, capture and previous
words, rotation, lane words, scrambler states, group words, the gearbox word
and the PA symbols. Every use of them is qualified by a valid bit that is
reset, and a marker group always comes before the first data group, which
reloads the scramblers.

Link receive
------------

``frame_parse`` takes up to two PA symbols a cycle through the states IDLE,
PAYLOAD, DATA_CRC, AFC_WORD, AFC_CRC and NAC_CRC, and computes the CRC from
each start symbol. A symbol error ends any open frame, and outside a frame it
still counts as a bad frame, because it may have been a start symbol. A start
symbol (SOF, AFC or NAC) that ends a frame early starts its own frame. Any
other control symbol where none belongs (EOF outside a payload, COF, types 110
and 111) ends an open frame with cause 1, or 3 for COF, and is discarded
outside a frame. Payload symbols go to the class's receive buffer as they
arrive. In the next cycle the CRC is compared, and the results (a data frame
that reached its CRC, a bad frame with its cause, a good AFC with its request
bit, a good NAC) go to ``ack_control``. Only the first bad frame of a cycle is
kept. A second can only be a frame that started in the same cycle, which has
no payload in a buffer.

``ack_control`` applies the acceptance, duplicate and NAC rules of the
interface document. It keeps the last accepted FSN of each class (reset 31),
the NAC state bits, the credit of each class (reset 128, plus units freed) and
the units freed since the class's last AFC. It commits or aborts the payload
in the receive buffer, and raises ``nac_request`` and ``afc_request[c]`` as
levels that hold until ``link_tx`` strobes ``nac_taken`` or ``afc_taken[c]``.
``link_tx`` samples ``afc_fsn`` and ``afc_credit`` at the taken strobe, so
requests that wait together merge into one AFC. A good NAC is only counted and
logged here, because ``nac_detect`` has already started the replay.

Receive buffer
--------------

Each class has one ``rx_buffer``: four ``sram_256x32`` side by side, 256 rows
of eight PA symbols (128 bits), macro m holding symbols 2m and 2m + 1 of a
row. A four-cycle slot counter gives each class one write slot and one read
slot, the classes a cycle apart (TC0 writes in phase 0, TC1 in phase 1, TC0
reads in phase 2, TC1 in phase 3).

Payload is packed across frames. Positions count symbols modulo 4096, twice
the buffer, so that full and empty differ.

* A row register collects symbols. A full row moves to a staging register and
  is written in the class's next write slot, at most three cycles later,
  while the next row collects.
* At the first payload symbol of a frame the row register contents are saved.
  If the frame is dropped, the write position returns to the last commit
  position, the row register is restored, and rows of the dropped frame that
  were already written are forgotten.
* When the class has no frame open and the row register holds symbols that
  are not yet written, the partial row is written in a free write slot. It is
  written again when it fills.
* A symbol may not enter a row that the read side has not finished fetching.
  A payload symbol that finds no room marks the frame as overflowed, and
  ``ack_control`` drops it with cause 5.
* ``frame_descriptor_fifo`` (128 entries of an 8-bit symbol count and an odd
  flag, each entry behind a clock gate) records every committed frame.

On the read side ``segment_reader`` fetches up to eight readable symbols in
each read slot into a 16-symbol buffer and sends frames to the compare as
``seg_valid``, ``seg_data`` (two symbols), ``seg_count`` (1 or 2),
``seg_first``, ``seg_last`` and ``seg_odd``, with ``seg_ready``. A row that
was fetched before all of its symbols were readable is fetched again. When the
last beat of a frame is taken, the frame's units go back to ``ack_control``.

The row rule has a known weakness, which is left open. Frames whose payloads
are exact multiples of 16 symbols fill their units exactly, so with nearly all
128 units outstanding the credit allows every row of the buffer, and a row
that the reader has not finished holds off the write. A frame within its
credit can then be dropped as full (cause 5). It is not lost, because the drop
raises a NAC and the device's replay delivers it.

Transmit path
=============

Frame build and replay buffer
-----------------------------

The stimulus stream enters through a two-entry ``axis_skid`` whose registered
``tready`` is gated by the core reset. ``frame_build`` turns each packet into
SOF, payload symbols, EOF_EVEN or EOF_ODD with the class's next FSN, and the
CRC. Each frame-aligned word of two symbols goes both to the arbiter and into
the class's replay buffer. A new frame starts only under the conditions in the
interface document (Sending data frames). It holds 9 units of credit from its
start. One cycle after its last beat is taken it is charged its real units and
the hold ends. Until then the next frame of the class needs 9 units beyond the
hold.

``frame_build`` also counts the cycles in which the frame at its input waits
for credit. When the count reaches ``REPLAY_TIMEOUT`` it raises
``credit_request`` for that frame's class and starts again from 0, so a class
that keeps waiting asks at most once per ``REPLAY_TIMEOUT``. The request holds
until ``afc_taken`` of the class. The arbiter treats it as an AFC request and
samples it with the AFC fields at the taken strobe, so it sets the request bit
of the next AFC of the class, merged with any AFC request that waits.

Each class has one ``replay_buffer``: five ``sram_256x32`` banked by address,
1,280 words in 16 slots of 80 words, slot FSN mod 16. A record per slot, behind
its own clock gate, holds the frame's word count and whether its last word
carries a single symbol. It is written in the cycle in which the arbiter issues
the frame's last word, and the look-up of the replay head bypasses a record
that is being written. The next FSN steps at the frame's first word. A NAC that
arrives during the last words of the only unacknowledged frame therefore finds
the frame outstanding and its record valid when the arbiter reaches the next
frame boundary, and the frame is replayed whole. The slots from the oldest
unacknowledged FSN up to the next new FSN are live. The buffer is written only
on first transmission. A received AFC is checked against that window one cycle
before it moves the oldest FSN past the frames it acknowledges. The start
address of the replay's head frame is kept in a register, so a replay reads its
first word without a look-up.

A replay request (``nac_detect``, the release of the transmit reset, or the
class's replay timer) marks the classes concerned. Between frames the arbiter
re-sends the next unacknowledged frame of the marked class, starting from the
oldest. TC0 starts a frame only while no replay of TC1 is marked, so TC1 goes
first even when a moving head holds its request low for a cycle. A new request
for a marked class (a NAC or the release of the transmit reset) starts it again
from its oldest frame. An AFC that arrives during a replay removes the frames
it acknowledges, so at each frame boundary the replay goes on from the later of
its own position and the oldest unacknowledged frame. A frame that has already
started is finished. The mark clears when no unacknowledged frame is left. A
replay buffer is never read and written in the same cycle, because new frames
wait while any replay is marked.

When ``tx_rst_n`` is seen in the core the arbiter starts nothing. A new frame
that is being built is finished into its replay slot. The arbiter takes its
remaining words from ``frame_build`` and discards them up to its last word,
whether they come before or after the release, so no fragment of the cut frame
reaches the lanes and the replay sends it whole. A replayed or control frame
that is being sent is dropped, and the release restarts the replay of both
classes. During the reset the packer still pads to a group boundary, which the
FIFO, held in reset, ignores.

Arbiter and packer
------------------

``tx_arbiter`` decides only between frames, in the order NAC, AFC TC1, AFC
TC0, replay, new frame (TC1 before TC0), and starts nothing while
``tx_enable`` is 0 or the transmit reset is seen. It passes up to two PA
symbols a cycle through a three-stage word pipeline that is aligned with the
replay buffer's read, and issues a word only while the FIFO, counting the
words on their way, holds at most 30. It strobes ``nac_taken`` or
``afc_taken[c]`` when it starts the frame. ``link_tx`` registers
``nac_detect`` and the received AFC at its edge, for the long wires from the
RX region.

The first frame of a replay started by ``nac_detect`` goes ahead of any waiting
NAC or AFC frame. From the cycle in which ``link_tx`` registers ``nac_detect``
the arbiter starts no control frame until a replayed frame starts after that
cycle or no class is left to replay, and then returns to the usual order. A
control frame that started in that cycle would keep the arbiter busy when the
replay request arrives a cycle later. Without the exception, the frames that
arrive with the NAC could raise a NAC frame and two AFC frames ahead of the
replay, 5 cycles that the latency limit does not have.

``pa_packer`` lets a frame start in either half of a core word, so no FILLER
sits between frames. It turns control symbols into ``{ESC_DL, code}`` and
writes at most one 36-bit word per cycle into the transmit FIFO. When the
arbiter has nothing to send and the write pointer is not a multiple of four,
or half a word is waiting, it pads with FILLER once fewer than 8 words are
queued, so that the last group leaves before the lanes run dry.

Transmit FIFO and lanes
-----------------------

``tx_fifo`` holds 32 words of 36 bits, each entry behind a clock gate. The
write pointer has 6 bits (a 5-bit index and a wrap bit) at word granularity,
and its Gray copy crosses into ``tx_clk``. The ``tx_clk`` side takes exactly
one group of four words per cycle when four are ready, and otherwise sends a
FILLER group. Its read pointer therefore moves in steps of four, and it
crosses into ``core_clk`` as a 4-bit Gray count of groups (a 3-bit index of
eight groups and a wrap bit), which changes one bit per step. The core side
computes ``fifo_used`` as the write pointer minus four times the group count.

``tx_lanes`` takes the group (``group_take``), deals PA symbols l and l + 4 to
lane l, and in each ``lane_tx`` scrambles data symbols, inserts the marker
word when the burst opens, and registers ``rmmi_txN_data``, ``_kflag`` and
``_burst`` at the port. ``tx_enable`` reaches it through a ``sync_bit``.

Transport compare
=================

``transport_compare`` takes the expected stream through its own ``axis_skid``
and compares each expected segment with the next frame from its class's
receive buffer, two symbols per cycle, in a three-stage pipeline (pairing,
compare, segment sum). The rules are in the interface document (Transport
compare).

``cport_table`` has ``CPORT_COUNT`` (23) entries of 66 bits (``enabled``,
``message_open``, 16-bit ``segments``, 16-bit ``mismatches``, 32-bit
``bytes``), each behind its own clock gate. The gate also opens during reset,
which clears a valid flag, and an entry that is not valid reads as 0. An entry
is read into a working copy when a segment starts and written back when it
ends.

* A segment that starts while the previous segment of the same CPort writes
  back takes the write-back value (bypass), since the stored entry is a cycle
  late.
* A register write to the entry of the open segment replaces only the written
  fields in the working copy, and is also written to the stored entry, so the
  segment's counts still add on top and neither is lost.
* A register access to the CPort space waits until the compare pipeline holds
  no word and holds the compare until it is done. It therefore never meets a
  write-back or a segment start in the same cycle.

Register port and event log
===========================

``reg_port`` passes ``reg_req`` through ``sync_bit``. Once the request is seen
it samples ``reg_addr``, ``reg_write`` and ``reg_wdata`` directly, because they
have been stable since the request rose and the request has crossed two
flip-flops since. It serves its own registers (0x0000 to 0x008F) at once and
other addresses over the internal bus (``csr_valid`` to ``csr_done``), loads
``reg_rdata`` a cycle before ``reg_ack`` rises so that it has settled at the
pins, and lowers ``reg_ack`` once it sees the request low. It also keeps the
14 event counters, the 48-bit ``RX_SYMBOLS`` count (in groups of 16) and the
48-bit timestamp.

``event_log`` keeps one pending register per source (deskew, link receive,
link transmit, compare), each stamped with the timestamp when its event
arrives. The oldest pending entry is written first, and entries of one cycle
go in source order, so the log stays in time order. A register read of the log
takes the macro for one cycle ahead of any write, so that a burst of events
cannot hold it off. The macro output is registered before it is returned.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 18 22 8 52

   * - Use
     - Macro
     - Count
     - Organisation and access
   * - Receive buffer, TC0 and TC1
     - fakeram7_256x32
     - 4 + 4
     - Per class 256 x 128 bits, four macros side by side. One write slot and
       one read slot per class in every four cycles, since the macros are
       single-port.
   * - Replay buffer, TC0 and TC1
     - fakeram7_256x32
     - 5 + 5
     - Per class 1,280 x 32 bits, banked by address, 16 slots of 80 words.
       Written on first transmission, read only during a replay.
   * - Event log
     - fakeram_256x64
     - 1
     - 256 x 64 circular log. One write per cycle, a register read first.

A fakeram7_256x32 is 8.36 x 42 um and a fakeram_256x64 is 16.72 x 42 um. Both
have their pins on one long side on M4, and their supply stripes on M4. Their
Liberty gives 218 ps from clock to output and 50 ps of setup and hold on every
input, and it is a typical view only, so the macros are derated by 10% at every
corner and every figure that rests on them is an estimate. Every macro output
is registered before any logic, since the derated clock-to-output delay takes
more than a quarter of the core period.

Clocks and clocking
===================

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 10 50

   * - Clock
     - Port
     - Period
     - Mode
     - Registers
   * - ``core_clk``
     - ``core_clk``
     - 833.3 ps
     - ``func``
     - Everything between the elastic-buffer read side and the transmit-FIFO
       write side
   * - ``rx_clk0`` to ``rx_clk3``
     - same
     - 3,430.3 ps
     - ``func``
     - RMMI capture, marker search and elastic-buffer write side of one lane
   * - ``tx_clk``
     - ``tx_clk``
     - 3,430.3 ps
     - ``func``
     - Transmit-FIFO read side, scramblers, lane striping, RMMI transmit
       registers
   * - ``scan_clk``
     - ``core_clk``
     - 10 ns
     - ``shift``
     - Every register

The functional clocks are mutually asynchronous. Setup uncertainty is 3% of
each period (25.0, 102.9 and 300 ps), hold uncertainty 8 ps, with 5% OCV
derates. In ``func``, ``test_mode`` and ``scan_en`` are 0 by case analysis. In
``shift`` both are 1, and the ``clock_mux`` at the root of each rx and tx tree
(``u_rx_clock_mux``, ``u_tx_clock_mux``) selects ``core_clk``, so the tester's
clock pin shifts every chain and the 1.2 GHz tree has no mux in it. In
``func`` the timing arc from the muxes' ``core_clk`` input is disabled, so each
rx and tx tree carries its own clock only, and the ``core_clk`` branches to the
six muxes are not balanced with the core tree.

Signals cross between the functional clocks only as follows, each with a
``set_max_delay`` of one core period and no hold check:

* the four elastic-buffer write pointers (4-bit Gray, ``rx_clkN`` to
  ``core_clk``);
* the transmit-FIFO write pointer (6-bit Gray, ``core_clk`` to ``tx_clk``) and
  ``tx_enable`` (one bit);
* the transmit-FIFO group count (4-bit Gray, ``tx_clk`` to ``core_clk``);
* the buffer entries behind these pointers, which are read only after the
  pointer that covers them has crossed. On the receive side these are two
  paths per lane, from an entry's word to the lane word register and from its
  marker flag to ``head_marker``.

The scan chains also hop between the trees through their lockup latches. In
``func`` these hops carry nothing, but they are bounded in the same way.

``reg_req`` and the six resets enter through synchronizers. The other register
port inputs are sampled only after ``reg_req`` is seen.

Clock trees
-----------

``core_clk`` enters on the top edge about 1.5 S from the left (S is the
outline's square, see Floorplan), the point nearest every corner of the L, so
that no sink is more than about 2.5 S from the pin. The stock tree builder
goes first, with clock wires estimated on M5, a double-width and
double-spacing rule on the upper levels, and LVT or SLVT buffers. Every gated
branch carries its one gate level, and ungated leaves are padded to match, so
gated and free sinks arrive together. A hand-built trunk comes only if the
first tree misses the insertion limit, and then with every leaf net listed to
the tree builder. Macros hang on the register tree and may lead their
neighbours by up to 40 ps to ease their 50 ps input hold.

Each rx tree stays within its lane's strip and each is kept under 120 ps of
insertion, because the RMMI receive hold window at the pin is 200 ps. The tx
tree stays within the transmit strip. The insertion and skew limits apply to
every clock: to each of the six functional clocks on its own tree, and to
``scan_clk`` in ``shift`` over all of its sinks on the six trees, since the one
clock reaches them all, the rx and tx trees through the clock muxes' test
inputs. Each mux takes ``scan_clk`` from a ``core_clk`` tree net high enough up
its branch that its tree arrives within the ``core_clk`` tree's window. Hold
between the trees is met by lockup latches.

Clock gating and scan
---------------------

Clock gates are ``clock_gate`` wrappers on ICGx1 with ``scan_en`` on the test
enable, one level deep, on register banks that load rarely: elastic-buffer
entries, transmit-FIFO entries, replay frame records, frame descriptors and
CPort entries.

Every flip-flop becomes a scan flip-flop (SDFH, whose QN output inverts the
chain). Eight chains (``scan_in[7:0]``, ``scan_out[7:0]``) are stitched after
placement, each domain's flip-flops kept together, with a DLLx1 lockup latch
wherever a chain changes clock tree. No chain ends on the first stage of a
synchronizer. The two flip-flops of each ``reset_sync`` (DFFASRHQNx1) are the
only registers off the chains, and ``test_mode`` holds their output inactive.

Resets
======

Each domain has its own active-low reset port. Each passes through a
``reset_sync`` that asserts at once and releases on the second edge of its
clock. Every register behind it has a synchronous reset, because ASAP7 has no
scan flip-flop with an asynchronous reset.

.. list-table::
   :header-rows: 1
   :widths: 24 16 22 38

   * - Instance
     - Clock
     - Input
     - Output and what it resets
   * - ``u_core_reset``
     - ``core_clk``
     - ``core_rst_n``
     - ``core_reset_n``, every core register
   * - ``u_tx_reset``
     - ``tx_clk`` (muxed)
     - ``tx_rst_n & core_rst_n``
     - ``tx_side_reset_n``, every ``tx_clk`` register
   * - ``u_tx_reset_core``
     - ``core_clk``
     - ``tx_rst_n``
     - ``tx_reset_core_n``, the arbiter's hold and, with ``core_reset_n``,
       the FIFO write side
   * - ``g_rx_reset[n].u_rx_reset``
     - ``rx_clkN`` (muxed)
     - ``rx_rst_nN``
     - ``rx_side_reset_n[n]``, every ``rx_clkN`` register of lane n
   * - ``g_rx_reset[n].u_rx_reset_core``
     - ``core_clk``
     - ``rx_rst_nN``
     - ``rx_reset_core_n[n]``, the read side of lane n and the deskew
       re-arm

``core_rst_n`` reaches the ``tx_clk`` side through ``u_tx_reset``, and
``tx_rst_n`` reaches the core through ``u_tx_reset_core``. Either reset
therefore clears both FIFO pointers, and both sides stay idle until both
resets have ended. Without this, a core reset with both pointers at 20 would
return the write pointer to 0 while the ``tx_clk`` side, still at 20, computed
44 words ready and sent old FIFO contents to the device.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset alone
     - What it does inside the block
   * - ``core_rst_n``
     - Every core register clears: link state, sequence numbers, credits,
       replay records, receive buffer positions, CPort entries, registers and
       the event log's write count. Both transmit-FIFO pointers clear, and the
       ``tx_clk`` side is held in reset too. Each lane's read pointer follows
       its write pointer, so every elastic buffer is empty at release, and
       deskew starts in FLUSH and waits for the next marker.
   * - ``tx_rst_n``
     - Every ``tx_clk`` register clears and both FIFO pointers clear. The
       arbiter starts nothing while the reset is seen in the core. After
       release every unacknowledged frame of both classes is replayed, TC1
       first, as after a NAC. The receive side is unaffected.
   * - ``rx_rst_nN``
     - Lane N's capture, marker search and write pointer clear. In the core,
       lane N's read side clears, deskew flushes all four lanes with cause 1,
       the open frame is cut, and deskew waits for the next marker. The other
       lanes' ``rx_clk`` logic is not reset.

Minimum lengths
---------------

A reset must last until every pointer on both sides of its crossings is clear
and the cleared value has crossed. The synchronizer flip-flops of the pointer
buses have no reset, so the old value leaves them only by being clocked out.

* On the ``tx_clk`` side the first edge clears the read pointer and its Gray
  copy, and the next two clock the core's cleared write pointer through the
  two synchronizer stages. That is 3 rising edges. The receive lanes use the
  same count, which leaves them margin, since their pointer crosses only
  towards the core.
* On the core side the far side's third edge comes at most 3 periods (10.29
  ns, or 12.35 core cycles) after the reset asserts. Two more cycles bring
  its cleared pointer through the synchronizer and one more loads the read
  pointer or ``fifo_used``, 15.35 cycles in all, rounded up to 16.

This gives 16 ``core_clk`` cycles together with 3 rising edges of ``tx_clk``
for ``core_rst_n`` and ``tx_rst_n``, and 3 rising edges of ``rx_clkN`` for
``rx_rst_nN``. Note that 16 core cycles hold at least 3 edges of a running
291.52 MHz clock, so the edge counts only matter when a clock is slow or
stopped. The lengths stand in the interface document (Resets).

Floorplan
=========

Outline
-------

The outline is an L: a bounding square of side D = 2S with a square notch of
side S at the lower left, which holds the PHY's digital section. With the
origin at the lower left of the bounding square the L has the corners (S, 0),
(2S, 0), (2S, 2S), (0, 2S), (0, S) and (S, S). Its three squares of side S
are the three regions.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Region
     - Square
     - Contents
   * - RX
     - x 0 to S, y S to 2S (above the notch)
     - Lane receivers, deskew, descrambler, gearbox, receive buffers
   * - TX
     - x S to 2S, y 0 to S (right of the notch)
     - Transmit FIFO, tx lanes, replay buffers and replay control
   * - Core
     - x S to 2S, y S to 2S
     - Frame parse, ack control, transmit arbiter and frame build, transport
       compare, CPort table, register port, event log

S is 98.28 um, fixed at RTL freeze from 53% utilization of the netlist of
that time (see Sizes and margins, Outline size). The flow takes S as set in
``flow/flow.mk`` (``OUTLINE_SIDE``), and the floorplan check fails on any
other value. The L is drawn as a polygon die and core. If a step rejects the
polygon, the bounding square is used with placement and routing blockages
over the notch, and the LEF abstract still describes the L.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Edge
     - Pins
   * - Notch top edge (y = S)
     - RMMI receive, per lane ``rx_clkN``, ``rx_rst_nN`` and the lane's data,
       K flags and burst, in lane order with lane 0 at the outer end. The
       lanes start past the receive-buffer column at the outer corner, about
       20 um from x = 0.
   * - Notch right edge (x = S)
     - RMMI transmit, ``tx_clk``, ``tx_rst_n`` and the four lanes in order
       with lane 0 at the bottom
   * - Top edge, right half (x S to 2S)
     - Stimulus stream, ``core_clk`` (about x = 1.5 S) and ``core_rst_n``,
       expected stream, register port, ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``
   * - Whole block, M9
     - Supply pins ``VDD`` and ``VSS`` on the M9 straps

The block has 561 signal pins: 156 on the notch's top edge, 150 on its right
edge and 255 on the top edge's right half.

Placement
---------

Each lane's receiver, its pointer synchronizer and its read capture register
sit in a strip within 20 um of the lane's pins, so every elastic-buffer Gray
bus stays inside one strip. Deskew, descrambler and gearbox sit above lanes 1
and 2. The transmit FIFO, both of its pointer synchronizers and the ``tx_clk``
logic sit in a strip along the transmit pins.

Macros stand upright (R0 or MY), since their pins are on one long side. Each
pin side faces the logic that uses it, and two facing pin sides have a channel
of at least 10 um between them. At S of about 98 um the arrangement is:

* Receive buffers along the RX region's left and top outer edges. Two macros
  stand in a column against the left edge under the top-left corner, pins
  facing right into a 10 um channel. Six stand in a row under the top edge
  to the right of that channel, as three back-to-back pairs, so that the
  first pin side faces the column's channel, the next two pairs face each
  other across 10 um channels, and the last pin side faces the core region.
  The macros end near x = 89 um and the last channel near x = S. TC0 takes
  the column and the first pair of the row, TC1 the two pairs nearest the
  core region. The column ends about 13 um above the notch, which is why the
  lane pins start about 20 um in from the outer corner.
* Replay buffers at the TX region's lower right as five columns of two, about
  72 x 84 um with three 10 um channels. From left to right there are a
  channel along the FIFO strip, a back-to-back pair, a channel, a second
  back-to-back pair, a channel and the fifth column, so that every pin side
  faces a channel. The channels open upward to the replay control above
  them. TC0 takes the lower row and TC1 the upper row.
* The event log near the register port pins, under the top edge.

These positions need S of at least about 92 um (the FIFO strip plus 72 um of
replay macros across the TX region). A netlist small enough to give a smaller
S at 53% keeps S at that floor and runs at a lower utilization.

Power grid
----------

Signals use M1 to M7. The grid has M1 and M2 rails, straps on M5 and M6, M7
straps, and M8 and M9 straps, with the block's supply pins on M9. Every macro
is crossed by M5 straps of both nets that connect to its M4 supply stripes.
M8 and M9 carry only the grid.

The M8 and M9 straps are 2.0 um wide (the M8 width limit) at a 5.4 um
pitch, and the floorplan draws them with the rest of the grid, before
placement. The first routed runs had straps of 1.6 um at 21.6 um, which
dropped 8.7% on VDD and 11.8% on VSS (r04). Run r05 redrew them on the routed
database as they are now, and from r06 on the floorplan draws them. The
reasons for the widths and pitch are in Sizes and margins, IR drop.

The block is fed at bumps. Each rail has bumps on a 43.2 um square grid, the
VSS grid offset by half a pitch in x, with 16 um pads. Each bump feeds the M9
strap of its rail that runs under it at three points across the pad.
``scripts/power_sources.py`` writes these points into
``signoff/shumen_ule.power.toml`` from the routed database.

Sizes and margins
=================

The figures below come from arithmetic on the plan, so they are planned or
estimated. The exceptions are the synthesis and floorplan figures in Cell
count and Outline size, each given with its run. Other measured figures
belong to the run records.

Throughput
----------

An HS-G4 rate B lane carries 11.6608 Gb/s, which is 1,166.08 Msymbols/s after
8b/10b, or one 4-symbol RMMI word per 291.52 MHz ``rx_clk`` cycle. Four lanes
give 4,664.3 Msymbols/s. The core moves one 4-symbol word per 833.3 ps cycle,
4,800 Msymbols/s, so it is loaded to 97.2% and has 135.7 Msymbols/s (2.8%) to
spare.

* Receive. A group arrives every 3,430.3 ps, which is 4.116 core cycles. The
  gearbox needs 4 cycles per group and deskew pops no closer than 4 cycles,
  so every stage moves one word per cycle with 0.116 cycles of slack per
  group and needs no back-pressure. A marker group costs 16 symbols once per
  burst and is not counted in ``RX_SYMBOLS``.
* Transmit. The ``tx_clk`` side takes one group per cycle, 4,664.3
  Msymbols/s, and the core can write 4,800. The figure counts symbols other
  than FILLER and markers, so the goal of 4,660 leaves 4.3 Msymbols/s
  (0.09%). The transmitter must therefore keep one burst open, put no FILLER
  between frames (the packer), never let the FIFO run dry while stimulus
  waits, and lose no more core cycles at frame boundaries than the spare
  covers. A maximum frame (147 PA symbols, 73.5 words) takes 75.6 core
  cycles to leave on the ``tx_clk`` side, so the core has 2.1 cycles to spare
  per frame. A 34-byte frame (20 PA symbols, 10 words) leaves only 0.29, so
  frame build must start the next frame in the cycle after the last word of
  the previous one.

Elastic buffer depth
--------------------

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Need
     - Entries
   * - 8 symbols of lane skew
     - 2
   * - Word being written
     - 1
   * - Write-pointer synchronization (Gray copy, at most 833 ps of wire and
       two core stages, 2.5 ns, under one 3,430 ps write period)
     - 1
   * - Jitter and phase between the four recovered clocks
     - 1
   * - Total, of 8
     - 5

Three entries are spare. A full buffer (eight words) is a flush. The marker
timeout of 16 core cycles is reached only with skew beyond 8 symbols, and the
early lane then holds at most 5 words, inside the same budget.

NAC to first replayed word
--------------------------

The limit is 12 core cycles from the lockstep read of the group that holds the
NAC control symbol to the write of the first replayed word into the transmit
FIFO, with the write pointer moved, when no frame is in flight. No frame is in
flight when, at the edge at which ``link_tx`` registers ``nac_detect``, no word
of any frame is between the arbiter and the FIFO write (the arbiter has no
frame open, and its pipeline and the packer hold no word or half word) and the
FIFO holds at most 24 words. The FIFO bound is needed because a full FIFO
holds the first replayed word back at the arbiter's room check (at most 30
words, counting those on their way).

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Step
   * - 0
     - Lockstep read of the group
   * - 1
     - Descrambling
   * - 2
     - ``nac_detect`` registered
   * - 3
     - Replay address launched from the oldest-frame register
   * - 4
     - Macro read
   * - 5
     - Macro output registered
   * - 6
     - Packer
   * - 7
     - FIFO write

The plan reaches the FIFO at cycle 7, so 5 cycles are spare for pipeline
registers on the path from the RX region to the replay buffers in the TX
region. Because lanes rotate before their buffers, the cycle count is the same
at every marker offset and every PA position of the NAC.

In the RTL the register at the edge of ``link_tx`` and the macro address
register each take a cycle, and the arbiter's word pipeline covers the macro
read, so the first replayed word is on the FIFO write port in cycle 8 and 4
cycles remain spare.

An SVA assertion in ``link_tx`` checks the limit under exactly this condition.
When no frame is in flight, the transmit side is out of reset and enabled, and
a class has an unacknowledged frame, the replayed SOF must be on the FIFO write
port within 9 cycles of ``nac_detect``, so that the FIFO holds it no more than
10 cycles after ``nac_detect``. Only ``tx_enable`` low in the window, or
received AFCs that leave no frame to replay, excuse it. Control requests raised
in the window cannot delay the replay (see Arbiter and packer). A received AFC
that moves a replay head holds that class's request low for a cycle, which the
spare cycles cover.

Replay buffer
-------------

* 16 unacknowledged frames per class is half of the 32 FSN values, so the FSN
  of an AFC or of a duplicate is never ambiguous.
* A maximum frame is SOF, 144 payload symbols, EOF and CRC, 147 PA symbols, or
  73.5 words, so 74 words.
* A slot of 80 words holds it with 6 to spare, and 16 x 80 = 1,280 words fill
  five 256-word macros exactly.
* 16 maximum frames are 1,176 words or 4,704 lane symbols, which leave the
  lanes in 1.01 us. The device must acknowledge within about 1 us for the
  link to run at full rate with maximum frames. With 34-byte frames the
  window is 160 words, or 137 ns.

Receive buffer rows and credits
-------------------------------

* A row is four 32-bit macro words, eight PA symbols or 16 bytes. 256 rows are
  4,096 bytes per class, which is 128 credit units of 32 bytes.
* A frame of b bytes stores ceil(b / 2) symbols and uses ceil(b / 32) units,
  and ceil(b / 2) is never more than 16 x ceil(b / 32). While the device
  keeps to its credit the stored symbols never exceed 2,048, which is 256
  rows. The capacity is exact when every frame fills its units.
* Every frame uses at least one unit, so 128 descriptors cover every frame
  that the credit admits.
* The write slot gives 8 symbols per 4 cycles, 2 per cycle, which is what
  frame parse can deliver at most. A packed row stream therefore keeps up,
  and a full row waits at most three cycles for its slot. Without packing a
  34-byte frame (17 payload symbols, 10 core words) would need three rows in
  10 cycles, against 2.5 write slots.
* The read slot gives 8 symbols per 4 cycles, matching the compare's two
  symbols per cycle.
* An AFC is raised when 9 freed units (288 bytes, one maximum frame) are not
  yet reported, so a buffer drained after a stall reopens the link.

Transmit FIFO depth
-------------------

* A word written by the core is seen on the ``tx_clk`` side after at most one
  core cycle to the Gray copy, 833 ps of wire and two ``tx_clk`` stages: 8.5
  ns, or about 10.2 core cycles. Up to 11 written words may be unseen.
* A group taken by the ``tx_clk`` side is seen by the core after at most 833
  ps of wire and two core stages, under four core cycles, so ``fifo_used``
  may count one group (4 words) too many.
* The arbiter stops issuing words when ``fifo_used`` and the words on their
  way would pass 30, which leaves 2 words for its registered room check. At
  least 26 words are then really queued, of which the ``tx_clk`` side sees at
  least 15. It needs 4 at its next edge.

The least depth that never runs dry is 4 + 11 + 4 + 2 = 21 words. 32 is the
next power of two, which the Gray pointers need, and leaves 11 words spare.

Cell count
----------

The block is planned at about 50,000 cells, and the CPort table is the one
unit whose size is a parameter. The first synthesis run of the flow at
``CPORT_COUNT`` 32 gave 51,180 cells, and a later run at 32 gave 51,238.
``CPORT_COUNT`` was therefore set to 23, chosen to bring the count nearest
50,000, and the synthesis run at 23 gave 50,388 cells. Any value from
16 to 48 stays legal. The testbench uses CPorts below 16, and 63 as the
unknown CPort, so it runs unchanged at any legal value.

Outline size
------------

Before synthesis the cells and macros were estimated at 15,000 um2: the 19
macros take 7,022 um2 (18 x 351.1 and 702.2), and about 50,000 cells take
about 7,980 um2 with their taps. The L covers 3 S^2, so 53% utilization gave
S = sqrt(15,000 / (3 x 0.53)) = 97.1 um and D = 194.3 um.

Until RTL freeze the flow sized the outline from the synthesized netlist in
the same way. It added the macros, the standard cells with every flip-flop
counted at the size of the scan flip-flop that replaces it, and the taps
estimated from the tap pitch, and solved for S at 53%. S was then rounded up
to a multiple of 0.54 um (two rows, ten sites), so that the notch corner sits
on both the row and the site grid. The rounding left the floorplan slightly
below 53%. Since the freeze S stays at 98.28 um, and the floorplan step only
reports the utilization that the netlist gives over the L.

.. list-table::
   :header-rows: 1
   :widths: 40 28 32

   * - Figure at ``CPORT_COUNT`` 23
     - Value
     - Run
   * - Standard cells
     - 50,388
     - Synthesis
   * - Cell and macro area
     - 14,081 um2, of which 7,022 um2 macros
     - Synthesis
   * - S and D
     - 98.28 um and 196.56 um
     - Floorplan sizing
   * - Area of the L
     - 28,977 um2
     - Floorplan sizing
   * - Utilization over the L
     - 52.5%
     - Floorplan sizing
   * - Utilization over the L
     - 53.0%
     - CI floorplan check, after placement

RTL freeze
----------

The RTL is frozen at commit b69f9da, and the outline is fixed from its
netlist (run r03). From here on an RTL change needs a reason from a report, a
review or a failing test, and each such change is listed with its reason in
the runs table.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure at RTL freeze
     - Value
   * - S and D
     - 98.28 um and 196.56 um
   * - L outline (three squares of side S)
     - 28,977 um2
   * - Bounding box of the L (D x D)
     - 38,636 um2
   * - Standard cells, synthesized
     - 50,016 cells, 7,042 um2
   * - Standard cells after the scan swap
     - 8,074 um2
   * - 19 macros
     - 7,022 um2
   * - Utilization over the L after placement
     - 53.0%

Clock insertion and skew
------------------------

The limits are 350 ps of insertion and 80 ps of skew for every clock,
measured at every sink, macros included: for each functional clock on its own
tree, and for ``scan_clk`` in ``shift`` over all sinks of the six trees.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - ``core_clk`` insertion, planned
     - ps
   * - Pin to the tree's top level, about 1.5 S of wire on M5
     - 120
   * - Branch and leaf levels, out to 2.5 S from the pin
     - 140
   * - Clock gate level (free leaves padded to match)
     - 40
   * - Margin
     - 50
   * - Limit
     - 350

A tree of this size built this way in ASAP7 is expected at about 300 ps with
LVT buffers and about 260 ps with SLVT. The skew budget is 40 ps among
registers plus up to 40 ps by which macros may lead, 80 ps in all.

* Each rx tree stays under 120 ps. Data may change 200 ps after ``rx_clkN``
  at the pin, so the capture flip-flop's clock must arrive before 200 ps
  plus the input path, less its hold time, 8 ps of uncertainty and the OCV
  derate. 120 ps leaves about 70 ps for those. Setup has 3,430.3 - 1,550 -
  102.9 = 1,777 ps, less the input path and setup time.
* On the tx tree, the RMMI outputs need at most 1,777 ps from ``tx_clk`` at
  the pin (setup) and at least 108 ps (100 ps of hold and 8 ps of
  uncertainty). Insertion plus clock-to-output normally exceeds 108 ps at
  the fast corner. Where it does not, hold buffers go on the output paths,
  not into the tree.

Gray buses
----------

There are six Gray buses: the four 4-bit elastic-buffer write pointers, the
6-bit transmit-FIFO write pointer and the 4-bit group count. Each changes one
bit per step. Their limits are 300 ps of bit-to-bit skew and 833 ps of delay.

* Skew. A capture stage must never see bits of one step mixed with bits of
  the step after it. The fastest bus, the FIFO write pointer, steps at most
  once per core period (833 ps), so the skew must stay below that less the
  capture window. 300 ps leaves 533 ps. The other buses step at most once per
  3,430 ps.
* Delay. One core period bounds how stale a pointer can be, which the
  elastic-buffer and FIFO depths above count as one entry or one group. It
  is set as a ``set_max_delay`` of 833 ps on every crossing.

Both ends of every bus sit in one strip, within about 20 um, so routed
delays are expected at a few tens of picoseconds. The routed skew table of
the six buses is kept with the run records.

IR drop
-------

The limit is 3% of the supply on each rail at SS, 0.63 V and 100 C, which is
18.9 mV. The analysis feeds the nets at the block's M9 pins.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - Planned
   * - 19 macros at 3 mW each
     - 57 mW
   * - Standard cells at the workload's activity (estimate until the first
       power run)
     - about 40 mW
   * - Total current at 0.63 V
     - about 154 mA
   * - Share of the drop from the M9 pins down to M7
     - 4 mV
   * - Share from M7 through M5 and M6 to the M4 macro stripes and M2
     - 5 mV
   * - Share in the M2 and M1 rails
     - 9.9 mV
   * - Limit per rail
     - 18.9 mV

The grid is sized at SS. There each macro draws about 11% more current for its
3 mW, and 3% of 0.63 V is 10% less than 3% of the typical 0.7 V, so a grid
that meets the limit at typical can miss it at SS.

The first power run on the routed block (r04) gave 142 mW, well over the
estimate above. The macros' Liberty already gives each macro 3.36 mW, and the
3 mW of the limits is added to it, so each macro counts 6.36 mW (121 mW in
all). The standard cells took 21 mW at the workload's activity. The worst
drop is at the replay buffers in the lower right corner.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Grid and feed (r04 layout)
     - VDD
     - VSS
   * - Floorplan straps, fed at the bumps
     - 8.7%
     - 11.8%
   * - Floorplan straps, fed over every M9 pin
     - 3.0%
     - 3.7%
   * - M8 and M9 straps of 2.0 um at 5.4 um, fed at the bumps (r05)
     - 2.1%
     - 2.7%

The worst point of both rails is a supply pin of a replay buffer macro at the
right edge (x 192.4 um, y 63.4 um), where six macros of 6.36 mW each sit
between two bump columns. To find which layers carry the drop, the analysis of
r05 was repeated with one group of layers at a resistance of 0.1 mOhm a
square or a cut, and the worst drop read again.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Worst drop, r05 (mV)
     - VDD
     - VSS
   * - As drawn
     - 13.1
     - 17.0
   * - M8, V8 and M9 ideal
     - 10.9
     - 11.0
   * - V4 to V7 and M5 to M7 ideal
     - 7.5
     - 5.4
   * - V4 to V7 ideal
     - 11.4
     - 15.5
   * - M5 to M7 ideal
     - 8.1
     - 6.4
   * - M1 to M4 and V1 to V3 ideal
     - 11.4
     - 15.2

The M5 to M7 straps carry most of the drop, 5.0 mV on VDD and 10.6 mV on VSS,
against under 2 mV in the vias V4 to V7 and under 2 mV in M1 to M4. A macro
takes its current from its M4 stripes through the M5 straps of its own grid
(0.12 um every 2.16 um) and then through the M6 and M7 straps above it (0.288
um and 0.544 um wide). The upper straps carry 2 mV on VDD and 6 mV on VSS. The
block is fed only at bumps 43.2 um apart, so the current of each bump spreads
along M9 and M8 before it goes down, and those layers have 0.4 Ohm a square.
Straps of 1.6 um every 21.6 um dropped 8.7% and 11.8% with the same bumps
(r04). Straps of 2.0 um every 5.4 um put three or four straps of each rail
under every 16 um pad, give five times the metal per micron of width (37%
against 7%), and leave M8 and M9 at 37% density. VSS drops more than VDD at
the worst point because its nearest bump column (x 163.0 um) lies 29 um away,
against 11 um for VDD (x 181.9 um).

Each macro counts 6.36 mW here, its Liberty's 3.36 mW and the 3 mW of the
limits added to it, against the specification's 3 mW. The IR figures are
therefore pessimistic for the macros, and they are kept as the limits give
them.

ECO of release 1.2
==================

Release 1.1 counts at most one bad frame a cycle in ``RX_FRAMES_BAD``, although
two can end in one cycle (design review, E1). Release 1.2 corrects the count
by a functional ECO on release 1.1's routed database, so that the outline,
pins, macros, clock trees and every cell and wire outside the changed logic
stay as they were. The frozen RTL, its testbench, constraints and flow are
left as they are. The change is a patch that ``make eco`` applies to a copy of
the RTL.

Three registers are added and one counter takes a new next state.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Register
     - Next state in release 1.2
   * - ``u_frame_parse.s1_error_second``
     - Set when two steps of a cycle cut or spoil frames, or a stream break
       comes with a spoiled step
   * - ``u_frame_parse.error_second``
     - ``s1_error_second``, or a control frame that fails its CRC beside a
       spoiled step
   * - ``u_ack_control.frame_bad_second``
     - A frame that ends bad or out of sequence beside an error, or
       ``error_second``
   * - ``u_reg_port.counter[2]`` (``RX_FRAMES_BAD``)
     - Adds ``frame_bad`` and ``frame_bad_second``, so 0, 1 or 2 a cycle

No other register changes its next state. ``frame_bad``, ``error_valid``, the
event logic and the NAC episode read the same signals as in release 1.1, and
the new strobes feed only the counter, so only the fan-in cones of these 35
registers (the 32 counter bits and the three new ones) differ. A stream break
reaches frame parsing only in a cycle without symbols, so two bad frames a
cycle is the most that can occur.

The patched copy is synthesized with release 1.1's settings. The ECO then
copies the cones of the 35 registers from that netlist into the routed
database under new names, connects them to the same registers and ports,
removes the gates that fed only the old counter, places the new cells with
every other cell locked, and routes the signal nets again on the kept global
route, with the fill out as it was when release 1.1 was routed. Routing only
the nets whose pins changed and those of the new cells' neighbours stopped on
a pin without an access point of a net that the change did not touch, so every
signal net is routed again; the clock nets keep their wires, but for the leaf
nets that gain a register. The fill then goes back, each fill cell under its
own name where no new cell covers it, and nets that break the antenna rules
get diodes and are routed again. On each path that the ECO leaves below
release 1.1's worst setup at SS, the final stage gives a listed delay cell a
twin of equal size and pins and another threshold voltage, which changes no
wire (``eco/bad_count.swaps``). Each new
register takes its clock from the leaf net of the nearest ``core_clk``
flip-flop. The new registers are left off the scan chains, because stitching
them in would change three chains and the tester's patterns. The sizes of the
change and its figures are in the run record of release 1.2.

Release 1.3 carries this change and the shift clock balance, made in the same
ECO session on release 1.1's routed database. A plan on release 1.1's extracted
layout, in ``shift`` at SS, picks for each clock mux the ``core_clk`` tree net
on its own branch from which its tree arrives within the ``core_clk`` tree's
window (Clock trees). The mux's B1 input then takes that net through a new
SLVT BUFx12f beside the net's load on the branch, one buffer for the muxes that
share a net and a load. The port's own net is never taken, because a load
there would delay the whole ``core_clk`` tree in ``func`` too. A leaf buffer
whose only sink was a mux keeps its place and its balancing load, so that the
net above it keeps its load. The new nets are routed with the rest.

Unit interfaces
===============

All core-side signals are on ``core_clk`` with a synchronous active-low reset
``core_reset_n`` unless stated. Strobes are one core cycle wide. ``[2]`` and
``[4]`` are unpacked arrays over the classes or the lanes.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Module
     - Inputs
     - Outputs
   * - ``lane_rx`` (x4)
     - ``rx_clk``, ``rx_reset_n``, ``rmmi_data[31:0]``,
       ``rmmi_kflag[3:0]``, ``rmmi_burst``, ``scan_en``, ``core_clk``,
       ``core_reset_n``, ``lane_reset_n``, ``pop``, ``drop``
     - ``avail``, ``head_marker``, ``full``, ``word``
   * - ``lane_deskew``
     - ``lane_reset_n[3:0]``, ``avail[3:0]``, ``head_marker[3:0]``,
       ``full[3:0]``
     - ``pop``, ``drop[3:0]``, ``group_valid``, ``group_marker``,
       ``group_break``, ``locked``, ``symbols_read``, ``event_valid``,
       ``event_code[7:0]``, ``event_data[15:0]``
   * - ``rx_descramble``
     - ``group_valid``, ``group_marker``, ``group_break``,
       ``lane_word[4]``
     - ``grp_valid``, ``grp_break``, ``grp_word[4]``
   * - ``rx_gearbox``
     - ``grp_valid``, ``grp_break``, ``grp_word[4]``
     - ``nac_detect``, ``word_valid``, ``word_break``, ``word``
   * - ``pa_decode``
     - ``word_valid``, ``word_break``, ``word``
     - ``sym_valid[1:0]``, ``sym_error[1:0]``, ``sym_break``, ``sym[2]``
   * - ``link_rx``
     - ``scan_en``, ``sym_valid[1:0]``, ``sym_error[1:0]``,
       ``sym_break``, ``sym[2]``, ``nac_taken``, ``afc_taken[1:0]``,
       ``seg_ready[1:0]``
     - ``nac_request``, ``afc_request[1:0]``, ``afc_fsn[2]`` (5 bits),
       ``afc_credit[2]`` (11 bits), ``rx_afc_valid``, ``rx_afc_class``,
       ``rx_afc_fsn[4:0]``, ``rx_afc_credit[10:0]``, ``rx_nac_valid``,
       per class ``seg_valid``, ``seg_data`` (32 bits), ``seg_count`` (2
       bits), ``seg_first``, ``seg_last``, ``seg_odd``, and
       ``nac_state[1:0]``, ``frame_good[2]``, ``frame_bad``,
       ``duplicate``, ``event_valid``, ``event_code``, ``event_data``
   * - ``link_tx``
     - ``tx_reset_core_n``, ``scan_en``, ``axis_stim_*`` (``tdata``,
       ``tkeep``, ``tlast``, ``tuser``, ``tvalid``), ``nac_detect``,
       ``nac_request``, ``afc_request[1:0]``, ``afc_fsn[2]``,
       ``afc_credit[2]``, ``rx_afc_valid``, ``rx_afc_class``,
       ``rx_afc_fsn``, ``rx_afc_credit``, ``tx_enable``,
       ``replay_timer_enable``, ``replay_timeout[15:0]``,
       ``tx_credit_init[2]`` (11 bits), ``fifo_used[5:0]``
     - ``axis_stim_tready``, ``nac_taken``, ``afc_taken[1:0]``,
       ``fifo_write``, ``fifo_word``, ``nac_sent``, ``afc_sent``,
       ``replay_started``, ``tx_frame[2]``, ``event_valid``,
       ``event_code``, ``event_data``
   * - ``tx_fifo``
     - ``core_reset_n`` (core and transmit resets combined at the top),
       ``scan_en``, ``write``, ``write_word``, ``tx_clk``, ``tx_reset_n``,
       ``group_take``
     - ``used[5:0]``, ``group_valid``, ``group_word[4]``
   * - ``tx_lanes``
     - ``tx_clk``, ``tx_reset_n``, ``tx_enable`` (synchronized),
       ``group_valid``, ``group_word[4]``
     - ``group_take``, ``rmmi_data[4]``, ``rmmi_kflag[4]``,
       ``rmmi_burst[3:0]``
   * - ``transport_compare``
     - ``scan_en``, ``axis_exp_*``, per class ``seg_valid``, ``seg_data``,
       ``seg_count``, ``seg_first``, ``seg_last``, ``seg_odd``,
       ``csr_valid``, ``csr_write``, ``csr_addr[15:0]``,
       ``csr_wdata[31:0]``
     - ``axis_exp_tready``, ``seg_ready[1:0]``, ``csr_done``,
       ``csr_rdata[31:0]``, ``segment_mismatch``, ``unknown_cport``,
       ``event_valid``, ``event_code``, ``event_data``
   * - ``event_log``
     - ``source_valid[3:0]``, ``source_code[4]``, ``source_data[4]``,
       ``timestamp[39:0]``, ``csr_valid``, ``csr_write``, ``csr_addr``,
       ``csr_wdata``
     - ``csr_done``, ``csr_rdata``
   * - ``reg_port``
     - ``reg_req``, ``reg_write``, ``reg_addr[15:0]``,
       ``reg_wdata[31:0]``, ``csr_done``, ``csr_rdata`` (OR of the
       units'), ``count_event[13:0]``, ``rx_symbols_add``, ``locked``,
       ``nac_state[1:0]``
     - ``reg_rdata[31:0]``, ``reg_ack``, ``csr_valid``, ``csr_write``,
       ``csr_addr``, ``csr_wdata``, ``tx_enable``,
       ``replay_timer_enable``, ``replay_timeout[15:0]``,
       ``tx_credit_init[2]``, ``timestamp[39:0]``

``transport_compare`` answers 0x2000 to 0x2FFF, ``event_log`` 0x0090, 0x0094
and 0x1000 to 0x1FFF, and ``reg_port`` itself 0x0000 to 0x008F. Bit i of
``count_event`` drives the counter at 0x0020 + 4 i. The ``FLUSHES`` strobe is
deskew's event strobe with code ``FLUSH``. The event sources are numbered 0
deskew, 1 link receive, 2 link transmit, 3 compare.

Verification
============

The specification and a transaction-level reference model in SystemVerilog,
``model/shumen_ref_pkg.sv``, come first. The model holds the line coding
(CRC, scrambler, frames and lane words), a frame parser, the host's receive
rules, from which it predicts the NACs that the block must send, and the
device's side of the link. The device sends frames, replays them on a NAC or
its own timeout, answers AFCs and checks every frame that the block sends
against the stimulus.

The self-checking top-level testbench, ``tb/shumen_ule_tb.sv``, is written
from the interface document, independently of the RTL. It plays the device on
the RMMI lanes, drives both streams and the register port, and runs one test
per ``+test=NAME`` plusarg. ``make bench`` runs every run below through the
bench stage of sign-off, and CI runs them on every landing. The tests also
check the counters and the event log against what they expect.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it checks
   * - ``workload``
     - Full rate both ways with 8 symbols of lane skew and maximum frames,
       ``FIGURE rx_mbyte_s`` and ``FIGURE tx_mbyte_s`` of at least 4,660,
       ``STATUS.locked`` and ``TIMESTAMP`` during traffic, no event logged,
       and the activity for power analysis.
   * - ``nac_latency``
     - A NAC at every PA position of a group, with its lane at marker offsets
       0 to 3, replayed on the lanes within the port bound of the interface
       document, TC1 first, with both unacknowledged frames and nothing else
       replayed.
   * - ``link_errors``
     - Exactly one NAC for a CRC error, a symbol error, a COF, an oversized
       frame and a missing EOF, each followed by back-to-back frames. A CRC
       error among frames of both classes against the NAC count of the
       reference model. A NAC with a bad CRC, a NAC with the reset request
       bit, segments shorter and longer than their frames, a differing
       segment and the unknown CPort 63.
   * - ``lane_faults``
     - One lane's clock stopped mid-burst, one lane 3% fast until its buffer
       fills, a lane reset mid-traffic, one lane restarting its burst alone,
       and a lane reset with its clock stopped. Each gives one flush with its
       cause, its ``LANE_RESET`` event and at most one NAC, and traffic
       recovers.
   * - ``resets``
     - Each reset alone in mid-traffic, at its minimum length, with stream
       and register accesses and a receive marker in the first cycle after
       it. The core reset with no stimulus after it (only FILLER on the
       lanes), the transmit reset on an idle link, the core reset during a
       run of symbol errors, after which every counter reads 0 and the event
       log is empty, every reset together with a register request held
       across them, and every reset together at a random point of random
       traffic.
   * - ``reset_crossing``
     - ``tx_rst_n`` at each core cycle of two ``tx_clk`` periods and
       ``core_rst_n`` at each core cycle of one, then ``rx_rst_n0`` and
       ``core_rst_n`` in the same way against ``rx_clk0``, with traffic in
       both directions.
   * - ``cport_merge``
     - The register map, reads and writes of CPort 5's entry during its open
       segment, the entry disabled during its segment, back-to-back segments
       of one CPort (bypass), and ``CTRL.tx_enable`` off and on.
   * - ``stall``
     - ``TX_CREDIT_INIT0`` of 20 units with no AFC from the device (two
       maximum frames go, the rest wait), 150 short frames back to back,
       120 short frames with the compare stalled, then the compare stalled
       until the device runs out of credit and traffic resuming after it.
   * - ``lost_ack``
     - A lost AFC and a lost NAC. The duplicate is answered with an AFC that
       carries the right FSN, in the NAC state too, the NAC state clears
       after the replay, and the replay timer replays a frame whose AFC is
       lost and stops once the AFC arrives.
   * - ``replay``
     - A NAC during the last words of the only unacknowledged frame, which is
       replayed once, whole; ``tx_rst_n`` in the middle of a maximum frame; a
       NAC registered around the grant of a new frame and AFC requests raised
       just after a NAC group, each replayed within the port bound; a NAC
       received with ``CTRL.tx_enable`` at 0 while an AFC or a NAC of the
       block waits, whose first replayed frame goes ahead of the waiting
       frame when the transmitter returns; an AFC for the first two replayed
       frames while the first is sent; and ``tx_rst_n`` during a replayed
       frame.
   * - ``resets`` from a random start
     - The ``resets`` run with every register of the design at a random
       value before the first reset (``+verilator+rand+reset+2``).

Each counterexample of the protocol models below is a bench case among the
credit and replay cases, listed with its rule in the Shumen-ULE design review
(M1 to M7).

Assertions
----------

These assertions are in the RTL and hold in every run. They apply from the
first reset on, so that the random start does not trip them.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Module
     - Assertion
   * - ``link_tx``
     - NAC to first replayed word under the no-frame-in-flight condition
       (Sizes and margins, NAC to first replayed word)
   * - ``lane_rx``, ``tx_fifo``
     - The elastic-buffer write pointer and both transmit-FIFO pointers
       change one Gray bit per step
   * - ``lane_rx``
     - Deskew never reads or drops from an empty elastic buffer
   * - ``rx_gearbox``
     - A group or break never arrives while the last group is still going
       out
   * - ``cport_table``
     - A register access never meets a segment start or write-back
   * - ``rx_buffer``
     - A completed row always finds the staging register free or leaving, a
       frame is committed only while open, and a first payload symbol never
       meets an open frame

Protocol models
---------------

Two Murphi models check the link protocol. ``make model`` runs them outside
CI with rumur on four threads, each under a limit of five minutes. Each is cut
to the smallest size at which requests collide, and what each leaves out is
listed below and in its header.

``link_messages`` models the host and the device as equal nodes, each with
two classes, sending data, AFC and NAC frames over one channel per direction.
A channel holds two frames, or one in a direction that carries no data, and it
can lose or corrupt any frame. FSNs are modulo 4 with a window of 2 and start
at 2, so that the third frame of a class wraps. The receive buffer holds 3
units, frames alternate between 2 units and 1, and credit counts modulo 8. The
host, like the block, needs a maximum frame of credit before a new frame. Three
start states send 3 TC0 and 1 TC1 frames from device to host, the same from
host to device, and one TC0 frame each way. The replay timer, the wait for
credit with its request bit, and the release of the host's transmit reset
(which replays both classes, as a NAC symbol in a corrupted frame does) fire
whenever they apply. The model checks
in-order delivery, that duplicates and fresh frames are told apart, that no
AFC covers a frame never sent or frees a slot before delivery, that credit
never goes backwards or overruns the buffer, and that every frame is
delivered and acknowledged (no deadlock). It leaves out symbol timing and the
merging of requests inside a cycle, data both ways at once beyond one frame
each way, more than one control frame in flight in a direction without data,
free choice of frame sizes, a credit request while a frame from the same side
is still in flight, core reset and link startup.

``replay_pipeline`` models the transmit side cycle by cycle from the NAC
group to the FIFO write: the replay records (two slots per class), the
oldest-frame register, the arbiter, the word pipeline, the received AFCs that
move the oldest frame by one or two, and the transmit reset. TC0 sends 3
frames and TC1 one, of one or two words, and an AFC frame takes two words. In
every cycle at most one outside event happens. It checks that the FIFO sees
whole frames, never a fragment or two frames interleaved, and new frames in
order, that a replay reads only its own slot and that no slot is overwritten
before its acknowledgement, that the record and start address are valid when
a replay starts, that credit is never overrun, and that the first replayed
word reaches the FIFO at its planned cycle 7, within the limit of 12, whenever
no frame is in flight as ``nac_detect`` is registered. It leaves out the
replay timer (which starts one class as ``nac_detect`` starts both), the
block's own NAC frames (an AFC frame of TC0 stands for every control frame),
FIFO back-pressure, half-word packing, SRAM banking, credit returned later
than its acknowledgement, the reset synchronizer delays, and the register at
the edge of ``link_tx`` that puts the RTL's first replayed word at cycle 8.

.. list-table::
   :header-rows: 1
   :widths: 30 25 20 25

   * - Model
     - States
     - Time
     - Run
   * - ``link_messages``
     - 2,945,369
     - 83 s
     - ``make model``, 4 threads
   * - ``replay_pipeline``
     - 1,069,274
     - 87 s
     - ``make model``, 4 threads

Own scripts and physical checks
-------------------------------

The project's own scripts cover the targets that sign-off does not measure.
Each is a make target with a ``-bad`` twin that plants a fault and passes only
when the script fails on it and names the fault.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Target
     - What it checks
   * - ``gray-skew``
     - Bit-to-bit skew (300 ps) and delay (833 ps) of the six Gray buses at
       the slow corner, written as the Gray-bus skew table
   * - ``clock-tree``
     - Insertion (350 ps) and skew (80 ps) of every clock at every sink, macros
       included: each functional clock in ``func``, and ``scan_clk`` in
       ``shift`` on each tree and over all six trees. It refuses a database
       without a clock tree.
   * - ``slvt-share``
     - SLVT cells at most 35% of the standard cells
   * - ``utilization-l``
     - Utilization over the L, held at 53% within one point at the floorplan
       and reported after placement
   * - ``scan-shift``
     - A shift simulation through every chain of the stitched netlist
   * - ``x-check``
     - A four-state simulation (Icarus) in which no control output is unknown
       after reset

The CI floorplan check holds the placed design and the flow's settings to the
floorplan and scan plan (outline, utilization, keep-outs, pin sides and lane
order, macro positions, orientation and channels, chains and routing layers),
and must fail on a damaged copy. IR drop is checked by ``signoff ir`` at SS.
The findings of the design review, with their fixes and covering runs, are in
the Shumen-ULE design review.
