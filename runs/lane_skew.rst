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

Skew beyond the budget on the RTL
=================================

Neither run above reaches the marker timeout, so ``+test=lane_skew`` was repeated with ``+skew`` from 10 to 20 symbols, and at a few larger values, to find where the timeout takes over. These runs were made on the RTL at commit b69f9da with the testbench of commit 1eb9566 and Verilator 5.046. The bench binary is the one that ``signoff run signoff/shumen_ule.toml --only lock,design,bench`` builds, and each run had the sign-off's command line::

    obj/bench +verilator+seed+1 +test=lane_skew +skew=S +period_ns=0.8333

In the table, each lane has two letters, for the first burst after a core reset and for the burst that follows it. A is a burst absorbed whole, and F a burst given up by a cause-2 flush with nothing passed on. Every run in the table ended with ``BENCH PASS``. In each of them every frame was accepted once and in order, ``MISMATCH_SEGMENTS`` stayed at 0, no ``CRC_ERROR`` or ``SYMBOL_ERROR`` was logged, and every ``FLUSH`` carried cause 2. ``skewS_spread_symbols`` came out at exactly ``S`` in every run.

.. list-table::
   :header-rows: 1

   * - Skew (symbols)
     - Lane 0 latest
     - Lane 1 latest
     - Lane 2 latest
     - Lane 3 latest
     - ``skewS_flushes``
     - ``skewS_rx_mbyte_s``
   * - 10
     - A A
     - A A
     - A A
     - A A
     - 0
     - 4,661.8
   * - 11
     - A A
     - A A
     - A A
     - A A
     - 0
     - 4,662.7
   * - 12
     - A A
     - A A
     - A A
     - A A
     - 0
     - 4,662.0
   * - 13
     - A A
     - A A
     - A A
     - A A
     - 0
     - 4,662.8
   * - 14
     - A A
     - A A
     - F A
     - A A
     - 1
     - 4,662.3
   * - 15
     - A A
     - A A
     - F A
     - A A
     - 1
     - 4,662.3
   * - 16
     - A A
     - A A
     - F A
     - F F
     - 3
     - 4,662.8
   * - 17
     - F F
     - F F
     - F A
     - F F
     - 7
     - 4,662.9
   * - 18
     - F F
     - F F
     - F F
     - A A
     - 6
     - 4,663.2
   * - 19
     - F F
     - F F
     - F F
     - F F
     - 8
     - not printed, no burst absorbed
   * - 20
     - F F
     - F F
     - F F
     - F F
     - 8
     - not printed, no burst absorbed

The smallest skew at which a burst is given up is 14 symbols. There the first burst with lane 2 latest, which deskew meets in SEARCH after a core reset, ends in a cause-2 flush and ``RX_SYMBOLS`` does not move. The next burst meets deskew in SEARCH again and is absorbed whole. From 19 symbols on, every burst is given up.

Between 14 and 18 symbols the outcome depends on which lane is latest, and not on the skew alone. Both bursts with lane 3 latest are flushed at 16 and 17 symbols but absorbed at 18, and at 17 symbols the second burst with lane 2 latest is absorbed where the first is not. This is the phase effect noted above. The markers land in whole RMMI words, at a phase that changes with the pattern, so a skew in symbols does not map to a fixed number of core cycles.

Every burst that deskew met in ALIGNED, after an absorbed burst, was absorbed. The ALIGNED case with markers more than 16 cycles apart is therefore still not reached, because wherever the first burst was absorbed, its markers had arrived within the 16 cycles.

Lines from the 14-symbol run::

    [12894.901 ns] lane 2 latest by 14.00 symbols, first burst after reset: flushed, nothing passed on
    [15274.806 ns] lane 2 latest by 14.00 symbols, first burst after the flush: absorbed, 638 groups counted, 4663.3 Msymbols/s
    [16273.099 ns] FLUSHES = 1
    [16462.258 ns] event 0: code 0x01 data 0x0002 stamp 168
    FIGURE skew14_spread_symbols 14.00
    FIGURE skew14_flushes 1
    FIGURE skew14_rx_mbyte_s 4662.3
    BENCH PASS

Lines from the 19-symbol run::

    [14828.990 ns] lane 3 latest by 19.00 symbols, first burst after reset: flushed, nothing passed on
    [15666.457 ns] lane 3 latest by 19.00 symbols, first burst after the flush: flushed, nothing passed on
    FIGURE skew19_spread_symbols 19.00
    FIGURE skew19_flushes 8
    BENCH PASS

The testbench refuses no value of ``+skew``. Runs at 21 to 28, 32, 40, 48, 64, 128 and 1,000 symbols also passed, with every burst given up. From 25 symbols on, a burst can raise more than one cause-2 flush. At 28 symbols the two flushes of one burst are logged 26 or 27 cycles apart, which fits the late marker arriving after the first flush and starting a new wait. The count of flushes over the run is 8 up to 24 symbols, 11 at 25, 14 at 26, 16 from 27 to 40, 18 at 48 and 24 from 64 on. Below 2 symbols the pattern breaks down, since the lanes at ``S/2 - 1`` and ``S - 3`` would need negative offsets. At 1, 0 and -1 another lane comes out latest, and the run fails on its own check of the pattern (``burst opened with lane 1 latest by 1.00 symbols, wanted lane 0 by 1``).

A run at 19 or 20 symbols gives up every burst, so it covers the marker timeout and its flush on the RTL. The 19-symbol run is an extra bench run of the sign-off configuration.

Runs on the final netlist
=========================

The runs at 8 and 9 symbols and the ``workload`` run were first repeated on the netlist of the final database of r06 after the corrected clock tree ECO, with the testbench of commit 1eb9566 and Verilator 5.046 (the table below). The runs on the final layout, r07, follow it, with the 19-symbol run added. You can repeat them on any routed database::

    make lane-skew-gates THREADS=3 CHECKS_ODB=build/r06_eco2/results/asap7/shumen_ule/base/6_final.odb

The target writes the netlist from the database with OpenROAD, builds zero-delay models of its cells from the slow Liberty files, and takes the SRAM models of the testbench. It then builds the testbench around them with Verilator, at -O1 with 3 build jobs, and runs each case from a start of zeros with the sign-off's command line. A run passes when it ends with ``BENCH PASS``, logs no error and prints every figure listed below. A run that fails, crashes, times out or ends without its end-of-test line fails the target, and so does a build step that fails or a missing file.

.. list-table::
   :header-rows: 1

   * - Run
     - Figures on the netlist
     - Result
   * - ``+test=lane_skew``
     - ``skew8_spread_symbols`` 8.00, ``skew8_flushes`` 0, ``skew8_rx_mbyte_s`` 4,661.3, ``cycles`` 28,804
     - pass, 8 of 8 absorbed
   * - ``+test=lane_skew +skew=9``
     - ``skew9_spread_symbols`` 9.00, ``skew9_flushes`` 0, ``skew9_rx_mbyte_s`` 4,661.9, ``cycles`` 28,615
     - pass, 8 of 8 absorbed
   * - ``+test=workload``
     - ``rx_mbyte_s`` 4,665.7, ``tx_mbyte_s`` 4,664.4, ``cycles`` 19,297
     - pass

Every line that the testbench printed equals that of the RTL run to the picosecond, the burst lines and register reads included.

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
     - Peak memory
   * - Netlist and cell models
     - 7 s
     - 361 MB
   * - Verilator
     - 54 s
     - 967 MB
   * - C++ compile, 3 jobs
     - 96 s
     - 2,872 MB, the largest compiler process
   * - Runs, in parallel
     - 25 s, 25 s and 20 s
     - 21 MB each, as Verilator reports it
   * - Whole target
     - 3 min 2 s
     -

The testbench's main process becomes a single C++ coroutine of about 20 MB. At -O1 that file alone took 21 minutes to compile, so the target compiles it without optimization, and the netlist's files keep -O1.

To see the check fail, ``make lane-skew-gates-bad`` copies the database and ties the D input of lane 1's ``head_marker`` flip-flop low through a new TIELO cell. Deskew then never sees lane 1's marker, and every burst in SEARCH ends in a timeout flush. The target passes only if the check fails with exit 1 and prints the 8-symbol run's error for a flush within the deskew budget::

    damage: g_lane_rx\[1\].u_lane_rx.head_marker$_SDFF_PP0_ D now tied low by damage_head_marker_tie, was _16805_
    gate-bench: test=lane_skew: ERROR at 954.545 ns: lane 0 latest by 8.00 symbols: 1 flushes within the deskew budget
    gate-bench: test=lane_skew: FAIL in 16 s, peak 18 MB
    gate-bench: FAIL, 3 of 3 runs failed: test=lane_skew, test=lane_skew,skew=9, test=workload
    lane-skew-gates-bad: the check failed on its bad input, as it must

Note that the ``workload`` run fails on this netlist too (``rx_mbyte_s`` 0.0), so the bad input shows the check failing on a broken deskew, not a fault that only the skew runs would find.

On the final layout
-------------------

``make own-checks`` ran the four cases on the netlist of r07's final database, the layout of release 1.0, with the testbench of commit 7a4c9f9, and ``make own-checks-bad`` saw the damaged copy fail. Every run passed with the RTL's figures, and in the 19-symbol run every burst was given up by a cause-2 flush with nothing passed on.

.. list-table::
   :header-rows: 1

   * - Run
     - Figures on the r07 netlist
     - Result
   * - ``+test=lane_skew``
     - ``skew8_spread_symbols`` 8.00, ``skew8_flushes`` 0, ``skew8_rx_mbyte_s`` 4,661.3, ``cycles`` 28,804
     - pass, 8 of 8 absorbed
   * - ``+test=lane_skew +skew=9``
     - ``skew9_spread_symbols`` 9.00, ``skew9_flushes`` 0, ``skew9_rx_mbyte_s`` 4,661.9, ``cycles`` 28,615
     - pass, 8 of 8 absorbed
   * - ``+test=lane_skew +skew=19``
     - ``skew19_spread_symbols`` 19.00, ``skew19_flushes`` 8, ``cycles`` 22,210
     - pass, 8 of 8 flushed, nothing passed on
   * - ``+test=workload``
     - ``rx_mbyte_s`` 4,665.7, ``tx_mbyte_s`` 4,664.4, ``cycles`` 19,297
     - pass

Not in this record
==================

The runs at 8, 9 and 19 symbols are in the sign-off configuration as extra bench runs. The ``bench`` check runs only the design's own twelve runs, so these run under ``coverage`` and ``mutants`` alone. The other runs beyond 9 symbols were made on the RTL only.

On the netlist the runs were made from a start of zeros only, while the sign-off's ``gatesim`` check runs each case from three random starts and from all ones. They were not made on the synthesized netlist. The marker timeout in ALIGNED, with markers more than 16 cycles apart after an absorbed burst, was not reached on the RTL or on the netlist.
