==============================
Lane skew at the deskew limit
==============================

The receiver reads the four lanes in lockstep once every lane has shown its marker word. You may skew the lanes against one another by up to 8 lane symbols (Shumen-ULE interface, Lanes and groups). In SEARCH, deskew gives up on the late markers after 16 core cycles and flushes with cause 2. The Shumen-ULE design plan (Deskew, Elastic buffer depth) puts 8 symbols of skew, with rotation and synchronizer delay, under 13 of those cycles. The ``workload`` run opens its burst with 8 symbols between the earliest and the latest lane, with lane 2 latest. The two runs below take each lane in turn as the latest, at the limit and one symbol beyond it.

How the runs work
=================

Each run keeps full-rate traffic both ways with maximum frames. For each lane it opens two bursts with that lane latest. The first comes after a core reset, so deskew starts in SEARCH. The second follows the first, so deskew meets it in ALIGNED, or in SEARCH again if the first burst was flushed. The other lanes are placed at 0, ``S/2 - 1`` and ``S - 3`` symbols. Between lanes the traffic is drained through a burst well inside the budget (0, 2, 5, 1 symbols).

In these runs all four receive clocks run at one frequency (120 ppm), with their symbol slots in step, one symbol apart from lane to lane. The spread the bench applies is therefore exactly ``S`` symbols for the whole run. With the default clocks (110 to 135 ppm, free phases) the requested spread comes out between ``S - 1`` and ``S`` symbols, because each lane's slots sit at their own phase.

Every burst must end in one of two ways.

* It is absorbed. ``RX_SYMBOLS`` rises by exactly 16 for every group the burst carried, and no ``FLUSH`` is logged.
* It is given up, which is allowed at 9 symbols only. A ``FLUSH`` with cause 2 is logged and ``RX_SYMBOLS`` does not move, so nothing of the burst is passed on.

After each lane the run checks that every frame was accepted once and in order (``RX_FRAMES_GOOD0``, ``RX_FRAMES_GOOD1`` against the frames sent), that ``MISMATCH_SEGMENTS`` is 0, and that no ``CRC_ERROR`` or ``SYMBOL_ERROR`` is logged. At 8 symbols ``RX_FRAMES_BAD`` and ``NAC_SENT`` must also be 0.

Each run prints three figures: the widest spread it applied (``skewS_spread_symbols``), the flushes it saw (``skewS_flushes``), and the lowest receive rate over a 1.5 us window inside an absorbed burst (``skewS_rx_mbyte_s``). The window is short, so the rate moves by about 0.2% from window to window. It is a sign of full-rate reception, not a throughput figure, which stays with the ``workload`` run.

Results
=======

Both runs were made on the RTL at commit b69f9da with Verilator 5.046, using the bench binary that the ``bench`` check of sign-off builds, and with the sign-off's command line (``+verilator+seed+1``, ``+period_ns=0.8333``).

.. list-table::
   :header-rows: 1
   :widths: 22 26 34 18

   * - Run
     - Skew pattern
     - What it checks
     - Result on the RTL
   * - ``+test=lane_skew``
     - 8 symbols, lanes 0 to 3 each latest in turn, from SEARCH and from ALIGNED
     - 8 bursts absorbed, every group counted, no flush, no bad frame or NAC, every frame in order
     - pass
   * - ``+test=lane_skew +skew=9``
     - 9 symbols, same pattern
     - each burst absorbed whole or given up by a cause-2 flush with nothing passed on, every frame in order, no corrupted symbol
     - pass, all 8 bursts absorbed

.. list-table::
   :header-rows: 1

   * - Figure
     - 8 symbols
     - 9 symbols
   * - Spread applied (symbols)
     - 8.00
     - 9.00
   * - Bursts absorbed
     - 8 of 8
     - 8 of 8
   * - Flushes
     - 0
     - 0
   * - Lowest receive rate in a window (Msymbols/s)
     - 4,661.3
     - 4,661.9
   * - Groups counted per burst
     - 637 (first), 638 (second)
     - 637 (first), 638 (second)

Lines from the 9-symbol run::

    lane 1 latest by 9.00 symbols, first burst after reset: absorbed, 637 groups counted, 4662.7 Msymbols/s
    lane 3 latest by 9.00 symbols, burst after a burst: absorbed, 638 groups counted, 4664.5 Msymbols/s
    FIGURE skew9_spread_symbols 9.00
    FIGURE skew9_flushes 0
    FIGURE skew9_rx_mbyte_s 4661.9

At 9 symbols the late markers still arrive inside the 16-cycle wait, in SEARCH and in ALIGNED, so the block takes the burst whole. The interface allows this, since the timeout is only reached beyond 8 symbols and not at every skew beyond it. As a result, neither run reaches the marker timeout or its flush on the RTL. The ``lane_faults`` and ``resets`` runs do not require that flush either.

To find the margin and to see the flush branch of the checks at work, both runs were repeated on copies of the RTL with a shorter wait. The copies were built for this purpose only and are not part of the design.

.. list-table::
   :header-rows: 1

   * - Wait (core cycles)
     - 8 symbols
     - 9 symbols
   * - 16 (the RTL)
     - pass, 8 of 8 absorbed
     - pass, 8 of 8 absorbed
   * - 13
     - pass, 8 of 8 absorbed
     - pass, 8 of 8 absorbed
   * - 12
     - pass, 8 of 8 absorbed
     - pass, 8 of 8 absorbed
   * - 11
     - fail, both bursts with lane 3 latest given up
     - pass, 6 bursts (lanes 0, 1 and 3 latest) given up with cause 2 and nothing passed on, traffic recovered
   * - 10
     - fail, both bursts with lane 3 latest given up
     - pass, 6 bursts given up as at 11, traffic recovered

The late markers therefore arrive within 12 cycles at 9 symbols as at 8, about 4 cycles inside the 16. The extra symbol lengthens the wait for more of the lanes, as the row for 11 cycles shows, but not past 12, because the markers land in whole RMMI words. The exact margin moves by about a cycle with the phase at which a burst opens. The rows for 10 and 11 also show that the 9-symbol run accepts a timeout flush when one happens, and that the 8-symbol run fails on it. A skew that is certain to pass the 16 cycles on the RTL has still to be added before the timeout itself can be said to be covered.

Note that the 16-cycle wait applies only in SEARCH, as the design plan describes it and the RTL builds it. A new burst met in ALIGNED waits until every lane has a word, and only a full elastic buffer (cause 0) ends that wait. The Shumen-ULE interface states the timeout without this condition. The two agree at 9 symbols. They would differ for a burst that follows another with a skew beyond 16 cycles, a case found by reading and not yet run.

Not in this record
==================

Both runs are in the sign-off configuration as extra bench runs. The ``bench`` check runs only the design's own twelve runs, so these two run under ``coverage`` and ``mutants`` alone. The gate-level runs (``gatesim``, on the synthesized and the final netlist) are not in this record yet, and neither run has been made on a netlist.
