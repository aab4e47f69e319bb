=====================================================================
r21: the shift clock balance, and the ECO of release 1.3
=====================================================================

The requirements hold every clock to at most 350 ps of insertion and 80 ps of skew at SS, and the
shift mode runs on one test clock, ``scan_clk``, on the ``core_clk`` pin. The clock-tree check
held only the six functional clocks to those limits and reported ``scan_clk`` in ``shift`` with
no limit. Judged as every other clock, over all of its sinks, it misses both on release 1.1's and
release 1.2's layouts. Release 1.3 meets both by a shift clock balance made in the same ECO as
release 1.2's functional change, on release 1.1's routed database.

The miss
========

Run r21 built release 1.1 again by ``make gds THREADS=8`` on a replacement machine, with every
database from ``1_synth.odb`` to ``6_final.odb`` equal to r20's by md5. The clock-tree check,
judging ``scan_clk`` in ``shift`` on that layout at SS, fails on four of the six trees and over
all sinks (``make clock-tree CLOCK_TREE_MISSES=shift``, ``excerpts/r21.txt``)::

    Tree       Sinks  Gated Macros  Min (ps)  Max (ps) Skew (ps)  Result
    core_clk   10507   5189     19     241.6     300.5      58.9  pass
    rx_clk0      383    297      0     369.8     407.2      37.4  FAIL
    rx_clk1      383    297      0     369.0     406.6      37.5  FAIL
    rx_clk2      383    297      0     362.6     400.6      38.1  FAIL
    rx_clk3      383    296      0     356.0     394.8      38.8  FAIL
    tx_clk       221      0      0     339.1     345.5       6.4  pass
    all trees  12260                   241.6     407.2     165.6  FAIL

At FF it spans 152.5 to 244.8 ps, 92.3 ps, and fails on the all-trees row. These figures equal
those that r15's record shows for the shift sessions, when they were only reported.

The cause
=========

``scan_clk`` reaches the four rx trees and the tx tree through the B1 input of each clock mux
(an AO22x1). The tree builder took each B1 pin as one more sink of the ``core_clk`` tree and hung
it on a leaf net, beside the registers::

    g_rx_reset\[0\].u_rx_clock_mux.u_mux on clknet_leaf_6_core_clk <- clknet_3_4__leaf_core_clk <- clknet_2_2_0_core_clk <- clknet_1_1_0_core_clk <- clknet_0_core_clk <- core_clk
    g_rx_reset\[1\].u_rx_clock_mux.u_mux on clknet_leaf_6_core_clk <- ...
    g_rx_reset\[2\].u_rx_clock_mux.u_mux on clknet_leaf_0_core_clk <- clknet_3_4__leaf_core_clk <- ...
    g_rx_reset\[3\].u_rx_clock_mux.u_mux on clknet_leaf_87_core_clk <- clknet_3_0__leaf_core_clk <- clknet_2_0_0_core_clk <- clknet_1_0_0_core_clk <- clknet_0_core_clk <- core_clk
    u_tx_clock_mux.u_mux on clknet_leaf_83_core_clk <- clknet_3_0__leaf_core_clk <- ...

So each rx and tx tree began a whole ``core_clk`` insertion after the pin, and its own insertion
(about 150 ps for an rx tree) came on top.

The balance
===========

Each mux now takes ``scan_clk`` from a net higher up its own branch of the ``core_clk`` tree,
through a new buffer placed beside that net's load on the branch. The level is chosen by a plan
(``eco/scan_clock_plan.tcl``), made on release 1.1's extracted layout in ``shift`` at SS: it
measures each tree's sinks, then for each level above the leaf makes the change in memory on every
mux at once, estimates the wires from placement, and predicts each tree's arrivals as the
extracted ones moved by the estimated change. For each mux it takes the level that leaves the
least of its tree outside the ``core_clk`` tree's window, and of those the one nearest its centre.
The port's own net is never taken, since a load there would delay the whole ``core_clk`` tree in
``func`` as well. Muxes that take the same net beside the same load share one buffer.

The plan was first tried on release 1.1's clock tree database (``4_cts.odb``, wires estimated
throughout, so its absolute figures run about 50 ps above the routed ones). Three things came of
it:

* One buffer for each mux put five inputs on the root net, which drives the half of the
  ``core_clk`` sinks under ``clkbuf_0_core_clk``; the other half (5,520 sinks, under
  ``clkbuf_regs_0_core_clk``) holds the earliest sink. That half's latest sink moved 10.6 ps
  later with BUFx12f, 6.6 ps with BUFx12 and 3.1 ps with BUFx4, and the weaker buffers left the
  rx trees later still: predicted spreads over all sinks of 75.0, 78.8 and 94.8 ps. Shared
  buffers (one beside each of the two level-1 buffers) moved it 4.9 ps, for a predicted spread of
  69.5 ps, against 65.1 ps of the ``core_clk`` tree alone.
* With the shared LVT BUFx12f, lane 0's tree ended 0.1 ps after the ``core_clk`` tree's latest
  sink; its SLVT twin ended it 6 ps before, with the same spread. The balance uses the SLVT
  BUFx12f.
* The four rx muxes take the root net, ``clknet_0_core_clk``, beside the two level-1 buffers, and
  the tx mux takes the level-1 net ``clknet_1_0_0_core_clk`` beside ``clkbuf_2_0_0_core_clk``.

On release 1.1's routed layout, with its SPEF, the plan chose the same levels and predicted::

    plan: extracted              core_clk min  241.6  mean  272.5  max  300.5
    plan: extracted              rx_clk0  min  369.8  mean  397.9  max  407.2
    plan: predicted core_clk  242.3 to  301.0 ps, mean  275.5
    plan: predicted rx_clk0   267.5 to  304.9 ps, mean  295.6
    plan: predicted rx_clk3   236.5 to  275.3 ps, mean  265.1
    plan: predicted tx_clk    263.1 to  269.4 ps, mean  266.7
    plan: predicted over all sinks of scan_clk 236.5 to 304.9 ps, spread 68.4 ps

Before the routed run, the ECO was made on that layout up to its placed database
(``ECO_PLACE_ONLY=1``) and judged by ``signoff run --only frozen`` with a copy of the
configuration. The frozen check counted as clock tree changes the five muxes, whose B1 moved, and
the leaf buffers ``clkbuf_leaf_6_core_clk`` and ``clkbuf_leaf_87_core_clk``, whose only real sink
was a mux (each keeps the tree builder's balancing inverter), besides the new buffers.
``eco/frozen_except.py`` now lists them, the leaf buffers from ``eco/scan_clock_leaves.tcl``, and
frozen then passed 6 of 6 on the placed database. The leaf buffers stay, so that the nets above
them keep their load and the ``core_clk`` tree its timing.

The ECO
=======

``make eco-views`` made the plan, synthesized the patched RTL, and ran the ECO session on
release 1.1's ``6_final.odb``: the functional change as in release 1.2 (337 cells added, 104
removed, no delay cell for hold), the balance (three buffers, nine clock nets routed again), and
every signal net routed again on 14 threads::

    eco: scan clock: g_rx_reset\[3\].u_rx_clock_mux.u_mux/B1 from clknet_leaf_87_core_clk to scan_clock_buffer_net_1, driven by scan_clock_buffer_1 on clknet_0_core_clk beside clkbuf_1_0_0_core_clk
    eco: scan clock: g_rx_reset\[0\].u_rx_clock_mux.u_mux/B1 from clknet_leaf_6_core_clk to scan_clock_buffer_net_2, driven by scan_clock_buffer_2 on clknet_0_core_clk beside clkbuf_1_1_0_core_clk
    eco: scan clock: u_tx_clock_mux.u_mux/B1 from clknet_leaf_83_core_clk to scan_clock_buffer_net_3, driven by scan_clock_buffer_3 on clknet_1_0_0_core_clk beside clkbuf_2_0_0_core_clk
    eco: every signal net's wires destroyed, 51713 nets to route, clock nets kept
    [INFO DRT-0267] cpu time = 17:07:45, elapsed time = 01:22:30, memory = 23645.45 (MB), peak = 27920.58 (MB)
    eco: 0 violations after detailed routing
    eco: 0 nets break the antenna rules

Detailed routing took 1 h 22 min on 14 threads, against 1 h 33 min on 8 in r20, with a peak of
27.9 GB. The final stage made release 1.2's setup repair (``hold5972`` to its LVT twin).

The clock-tree check on the final layout, at SS:

.. list-table::
   :header-rows: 1

   * - SS, late rise (ps)
     - Release 1.1, r21
     - Release 1.3, r21
   * - ``core_clk`` in ``func``, earliest to latest
     - 241.6 to 300.5 (58.9)
     - 249.9 to 307.7 (57.8)
   * - worst rx tree in ``func``
     - 150.5 to 189.3 (38.8)
     - 150.3 to 189.4 (39.2)
   * - ``scan_clk`` on the rx trees
     - 356.0 to 407.2
     - 251.8 to 305.6
   * - ``scan_clk`` on the tx tree
     - 339.1 to 345.5
     - 271.5 to 277.6
   * - ``scan_clk`` over all sinks
     - 241.6 to 407.2 (165.6), FAIL
     - 249.9 to 307.7 (57.8), pass

Every rx and tx sink of ``scan_clk`` now lies inside the ``core_clk`` tree's window, so the spread
over all sinks is the ``core_clk`` tree's own. The ``core_clk`` tree's earliest and latest sinks
arrive 8.3 and 7.2 ps later than on release 1.1. On release 1.2, which routed every signal net
again without the balance, they arrived at 243.0 and 304.7 ps (r20), so the balance's loads
account for about 7 and 3 ps of it, against the plan's estimate of 0.7 and 0.5 ps.

The picture is r21's ECO database drawn as the README's picture is, with the 340 added cells
marked in magenta (``make eco-layout-picture``): the functional change's two clusters in the upper
region, and the three balance buffers beside the level-1 and level-2 buffers of the ``core_clk``
tree near the middle of the L.

.. image:: shumen_ule_bad_count.png
   :width: 400

Sign-off
========

The first ``make eco-signoff`` failed slack on hold in ``shift`` at every corner (its own checks
ran to the end beside it)::

    fail hold/shift/SS: -0.002517 ns (at least 0), u_tx_fifo.read_gray[0]$_SDFFE_PN0P_/QN to u_tx_fifo.u_read_sync.g_bit[0].u_sync.first_stage$_DFF_P_/D; 2 of 25461 endpoints miss, by 0.002538 ns in all
    fail hold/shift/TT: -0.00737 ns (at least 0), u_tx_fifo.read_gray[0]$_SDFFE_PN0P_/QN to u_tx_fifo.u_read_sync.g_bit[0].u_sync.first_stage$_DFF_P_/D; 2 of 25461 endpoints miss, by 0.01303 ns in all
    fail hold/shift/FF: -0.0138 ns (at least 0), u_tx_fifo.read_gray[0]$_SDFFE_PN0P_/QN to u_tx_fifo.u_read_sync.g_bit[0].u_sync.first_stage$_DFF_P_/D; 8 of 25461 endpoints miss, by 0.06163 ns in all

Every missing endpoint is the D input of a synchronizer's first stage, fed from the read pointer
of the transmit FIFO (tx tree) or the write pointer of lane 3 (rx_clk3 tree, the earliest rx tree
now). On releases 1.1 and 1.2 those trees arrived 40 to 110 ps after the ``core_clk`` tree in
``shift``, which hid these hops. They are crossings in ``func``, and in ``shift`` the first stages
are scan flip-flops (SDFHx1) whose SI is driven from the chain, all 24 of them, so scan_en selects
SI and D is never captured; the scan-shift check shifts every chain through them. The ECO's
``shift`` mode therefore takes ``constraints/sync_shift.sdc``, a hold false path to those 24 D
pins, with that reason. It is the ECO configuration's alone, so release 1.1's sign-off and record
stand as they are. That sign-off run was stopped after slack, and ``signoff run
signoff/shumen_ule_bad_count.toml --record`` ran again by hand::

    PASS  slack        42 of 42 items passed, 192 s
    PASS  frozen       6 of 6 items passed, 218 s
    PASS  clocks       25 of 25 items passed, 977 s
    PASS  goals        9 of 9 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS shumen_ule_bad_count: 30 passed; not applicable: antenna, levels, faults, record

Every own check passed on the ECO's layout and failed on its bad input (``excerpts/r21.txt``).
The clock-tree check's bad input, an rx_clk0 leaf delayed by eight buffers, failed in ``shift``
on the all-trees row as well as in ``func``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2, r20
     - Release 1.3, r21
   * - setup func SS / TT / FF (ps)
     - +29.6 / +132.0 / +173.4
     - +28.0 / +123.9 / +164.2
   * - setup shift SS (ps)
     - +485.6
     - +484.6
   * - hold func and shift, SS / FF (ps)
     - +25.9 / +6.5
     - +22.5 / +6.3
   * - ``scan_clk`` in ``shift``, SS (ps)
     - not measured (release 1.1's trees)
     - 249.9 to 307.7 (57.8)
   * - power at TT (mW), IR drop
     - 142.21, 2.70%
     - 142.25, 2.70%
   * - cells added / removed / resized / moved
     - 337 / 104 / 1 / 0
     - 340 / 104 / 1 / 0
   * - nets rerouted
     - 35,925
     - 35,787

Func setup at SS is +28.0 ps, 3.3 ps below release 1.1's +31.3 ps, and misses the 2 ps that the
ECO may lose. The worst path is the stream input ``axis_exp_tdata[50]``, whose budget counts from
the ``core_clk`` register nearest the mean arrival; its capture flip-flop is on the half of the
tree under ``clkbuf_regs_0_core_clk``, which the balance's loads do not delay, while the mean
moved later with the other half. A setup repair in the final stage, such as release 1.2's, was
not tried in this run.

``signoff run signoff/shumen_ule_bad_count.toml --release`` on the same layout, at commit 4aaf232,
ended ``SIGNOFF PASS shumen_ule_bad_count: 31 passed; not applicable: antenna, levels, faults``,
with record judged against the rows that the ``--record`` run wrote. Not run: ``make signoff`` from a clean checkout of the commit, and release
1.1's sign-off, whose layout is r20's byte for byte.
