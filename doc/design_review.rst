=========================
Shumen-ULE design review
=========================

Before any design work the plan was reviewed by working concrete cases
through it. Each row gives a failing case that was shown, its severity, the
fix now in the Shumen-ULE design plan (or the reason for none), and the run,
assertion, model or script that covers it. R1 to R14 come from the review of
the architecture and S1 to S4 from a second reading of the plan. M1 to M7 are
the counterexamples that the protocol models found later, and the models now
contain the fixes. W1, a suspected weakness of the receive buffer, was not reproduced by its directed run.
E1 is a fault that release 1.1 was signed off with, listed as open, and that
the functional ECO of release 1.2 fixes.
The runs, assertions, models and scripts are described in the design plan
(Verification).

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Rotating lane symbols after the elastic buffer needs the lane's next
       word, 4.1 core cycles later. A NAC whose lane has its marker at
       offset 1 to 3 reaches the transmit FIFO at cycle 13 or 14, against
       a limit of 12.
     - serious
     - Each lane rotates to its own marker on the ``rx_clk`` side before its
       buffer. The lockstep read delivers aligned words and cycle 1 only
       descrambles.
     - NAC latency assertion in ``link_tx``; ``nac_latency`` (marker offsets
       0 to 3, every PA position)
   * - R2
     - A NAC for every bad frame. Frame 3 fails its CRC, frames 4 to 6 fail
       the sequence check and send three more NACs. Each NAC restarts the
       device's replay, and the replayed frames raise more NACs, a loop.
     - serious
     - One NAC for the first bad or out-of-sequence frame, then frames are
       dropped silently until the expected FSN arrives intact.
     - Murphi ``link_messages``; ``link_errors`` (exactly one NAC for each
       kind of error)
   * - R3
     - With one lane stopped (its reset, or a lost marker) no lockstep read
       happens. The early lane overflows in 2 to 4 rx cycles, its Gray
       pointer wraps to a count that looks valid, and the lanes resume
       misaligned.
     - serious
     - All four lanes are flushed when a buffer fills, a lane reset is seen,
       or some but not all markers have waited 16 core cycles (a timer in
       place of the planned count of buffered words). An event is logged and
       deskew waits for the next marker.
     - ``lane_faults`` (clock stopped, lane reset, lane restarting its
       burst); ``resets`` (each lane reset alone)
   * - R4
     - The rx clocks stop between bursts, so a fully synchronous reset
       synchronizer sees no edge. ``rx_rst_n1`` pulsed during a stall does
       nothing, and ``core_rst_n`` leaves stale words that the next burst
       deskews on.
     - serious
     - ``reset_sync`` asserts at once and releases on two edges
       (DFFASRHQNx1, off the chains, held inactive by ``test_mode``). The
       core empties a lane on ``core_clk`` alone. No port accepts a transfer
       from the first edge after its reset asserts. Minimum lengths are given
       in core cycles plus the domain's own edges.
     - ``resets``, also from a random start; ``reset_crossing``;
       ``lane_faults`` (lane reset with its clock stopped); ``x-check``
   * - R5
     - A register write to CPort 5's entry during an open 72-word segment is
       overwritten by the segment's write-back.
     - moderate
     - A register write to the entry of an open segment is merged into the
       working copy. The outcome is stated in the interface document.
     - ``cport_merge``; CPort access assertion in ``cport_table``
   * - R6
     - With four-word FIFO entries and entry-granular pointers, the first
       replayed word becomes visible only when its entry fills, at cycle 14.
     - serious
     - The transmit FIFO's write pointer is word-granular (6 bits over 32
       words). The ``tx_clk`` side reads four words at a time.
     - NAC latency assertion in ``link_tx``, taken at the FIFO write;
       ``nac_latency``
   * - R7
     - Frames that start on word boundaries leave one FILLER after each
       147-symbol frame: 4,664.3 x 294 / 296 = 4,632.8 Msymbols/s of other
       symbols, below 4,660.
     - serious
     - A PA-symbol packer after the arbiter lets a frame start in either
       half of a word.
     - ``workload`` with maximum frames, ``FIGURE tx_mbyte_s`` of at least
       4,660
   * - R8
     - AFCs raised only by good frames. After the expected stream stalls and
       the receive buffer fills, the drained credit is never reported and
       TC0 stalls for good.
     - serious
     - A class also raises an AFC when its freed, unreported credit reaches
       one maximum frame (9 units, 288 bytes).
     - ``stall`` (compare stalled until the device runs out of credit);
       Murphi ``link_messages``
   * - R9
     - A writer-side full flag from a read pointer crossed back to
       ``rx_clk`` is two rx periods stale and flags overflow at the 8-symbol
       skew limit.
     - moderate
     - Only the write pointer crosses. The core, faster than any writer,
       judges occupancy and overflow.
     - ``workload`` at 8 symbols of skew with no event; ``lane_faults`` (a
       lane 3% fast gives exactly one flush)
   * - R10
     - A hand-built ``core_clk`` trunk leaves the 72 gated branches
       unbalanced, at about 84 ps of skew against 80. A 320 ps budget left
       gated and free sinks 50 ps apart.
     - serious
     - The stock tree builder goes first. Every gated branch carries its
       gate level and free leaves are padded. A trunk comes only if
       insertion misses, with every leaf net listed.
     - ``clock-tree`` on the first clock-tree run, every sink, macros
       included
   * - R11
     - The size ceiling of 100,000 cells lets synthesis reach 150,000 cells
       and pass, three times the required size.
     - serious (as raised)
     - None in the limits. The ceiling is twice the estimate because
       synthesis settings alone move the count by half. The size is held by
       ``CPORT_COUNT``, now 23 (51,180 cells at 32 and 50,388 at 23 in the
       synthesis runs), and the outline fixed at RTL freeze bounds the area.
     - Cell count of every synthesis run; die area goal after RTL freeze
   * - R12
     - Ten replay macros do not fit along the TX region's bottom and right
       edges with 10 um channels. At most six or seven do.
     - moderate
     - Five columns of two at the TX region's lower right, about 72 x 84 um,
       with the channels opening upward.
     - CI floorplan check (macro positions, orientation, channels)
   * - R13
     - The limits hold no goal on insertion delay or skew, so 450 ps and
       130 ps could pass sign-off.
     - moderate
     - None in the limits, because the sign-off's clock latency figure is a
       mean and its skew counts registers only. The project's own script
       measures the largest insertion and skew at every sink, macros
       included, and fails when either is over.
     - ``clock-tree``, and ``clock-tree-bad`` failing on a delayed leaf
   * - R14
     - IR drop analysed at typical while the targets are at SS. Each SRAM
       draws 11% more current against a limit 10% smaller, so 2.5% at
       typical reads about 3.1% at SS.
     - moderate
     - The power corner is SS in the limits, and the grid and its feed are
       sized at SS.
     - ``signoff ir`` at SS
   * - S1
     - With a row per frame, 34-byte payloads (10 core words each) need
       three 16-byte rows in 10 cycles from one write slot in four, so
       payload is lost. 4,096 bytes of such frames (120) would also need 360
       rows of 256.
     - serious
     - Payload is packed across frames in ``rx_buffer``. The partial row is
       kept in a register, restored when a frame proves bad and written when
       the class goes idle. A descriptor per frame records its length.
     - ``stall`` (150 short frames back to back, 120 with the compare
       stalled); receive-buffer assertions in ``rx_buffer``
   * - S2
     - A reset of ``core_clk`` or ``tx_clk`` alone sends old FIFO contents
       to the device. With the pointers at 20 and 20, the core reset returns
       the write pointer to 0 and the ``tx_clk`` side computes 44 words
       ready.
     - serious
     - ``u_tx_reset`` takes ``tx_rst_n & core_rst_n`` and
       ``u_tx_reset_core`` brings ``tx_rst_n`` into the core, so either
       reset clears both pointers and both sides stay idle until both are
       clear. The core reset's minimum length includes 3 ``tx_clk`` edges.
     - ``resets``; ``reset_crossing``
   * - S3
     - Once a NAC is lost, the device keeps replaying frames that were
       already accepted. They arrive as duplicates in the NAC state, are
       dropped silently and are never acknowledged.
     - serious
     - ``ack_control`` answers every intact duplicate (one of the 16 FSNs
       before the expected one) with an AFC, in the NAC state too.
     - ``lost_ack``; Murphi ``link_messages``
   * - S4
     - The transmit FIFO's read pointer at word granularity changes two Gray
       bits per step of four words, so the core can sample a count that the
       pointer never held.
     - serious
     - In ``tx_fifo`` the read pointer crosses as a 4-bit Gray count of
       groups, which steps by one.
     - Gray assertion in ``tx_fifo``; ``gray-skew`` table
   * - M1
     - The device's AFC that reopens a class's credit is lost. The host waits
       for credit with nothing unacknowledged, the device has nothing to
       acknowledge, and the link deadlocks.
     - serious
     - A new frame that has waited ``REPLAY_TIMEOUT`` cycles for credit sets
       the request bit on its class's next AFC. A received AFC with a good
       CRC and the request bit raises an AFC of its class.
     - Murphi ``link_messages``; bench (credit and replay cases)
   * - M2
     - Credit charged at the end of a frame comes too late. With 17 units
       of initial credit and no AFC, a second maximum frame starts before the
       first is charged, and the two overrun the device's buffer.
     - serious
     - A frame holds 9 units from its start and returns the unused units
       after its last beat. The next frame of the class needs 9 units beyond
       the hold.
     - Murphi ``replay_pipeline``; bench (credit and replay cases)
   * - M3
     - The replay record is written too late. A NAC during the last words
       of the only unacknowledged frame reaches the next frame boundary
       before the record is valid, so the frame is not replayed whole.
     - serious
     - The record is written in the cycle the arbiter issues the frame's
       last word, the head look-up bypasses it, and the next FSN steps at
       the first word.
     - Murphi ``replay_pipeline``; bench (credit and replay cases)
   * - M4
     - A transmit reset in the middle of a new frame leaves its remaining
       words to reach the FIFO after the release, so the device sees a
       fragment before the replay.
     - serious
     - The cut frame is finished into its replay slot, and the arbiter
       discards its words up to its last word. The release replays it
       whole.
     - Murphi ``replay_pipeline``; bench (credit and replay cases)
   * - M5
     - The latency condition is judged at the wrong moment. A NAC group read
       one cycle before a grant finds no frame in flight, yet a frame starts
       before ``nac_detect`` and holds the replay back.
     - moderate
     - The bound applies when no frame is in flight as ``link_tx`` registers
       ``nac_detect``, and the RTL assertion uses exactly that condition.
     - Murphi ``replay_pipeline``; NAC latency assertion; bench (credit and
       replay cases)
   * - M6
     - AFC frames raised by the frames that arrive with a NAC start ahead of
       the replay and push its first word past the limit of 12 cycles.
     - serious
     - The first frame of a replay started by ``nac_detect`` goes ahead of
       any waiting AFC or NAC frame. After it the usual order applies.
     - Murphi ``replay_pipeline``; bench (credit and replay cases)
   * - M7
     - An AFC that arrives during a replay frees the frames it acknowledges,
       and the replay goes on to read a freed record.
     - serious
     - At each frame boundary the replay resumes at the later of its own
       position and the oldest unacknowledged frame. A frame already
       started is finished.
     - Murphi ``replay_pipeline`` and ``link_messages``; bench (credit and
       replay cases)
   * - W1
     - With nearly all 128 units outstanding and payloads of exact
       multiples of 16 symbols, the receive buffer refuses a row that the
       reader has not finished, so a frame within its credit is dropped as
       full (cause 5).
     - moderate
     - Not reproduced. Credit comes back only when the compare takes a
       frame's last beat, and the reader frees a row once it has fetched
       it, so in every case tried the write side stayed at least 253 rows
       from an unfinished row, against 256 for a refusal.
     - Bench ``buffer_rows``: six cases at zero credit, with the compare
       held and a 4 us stall, no NAC, no drop, every segment in order. The
       same run fails on a copy of the RTL that refuses rows at 252.
   * - E1
     - A frame that fails its CRC (or is cut, or is out of sequence) ends in
       the same core cycle in which a symbol error cuts the next frame.
       ``RX_FRAMES_BAD`` rises by 1, so the tester scores one error fewer
       than the device made.
     - moderate
     - Release 1.2: ``ack_control`` registers a second strobe for the
       second bad frame of a cycle, and the counter adds both. Made as a
       functional ECO on release 1.1's routed database (design plan, ECO of
       release 1.2).
     - Bench ``bad_same_cycle`` (a control pair one cycle apart and three
       pairs in one cycle, each of which must raise the count by 2), which fails on release 1.1's RTL (``make bench-misses``)
       and passes in release 1.2's sign-off
