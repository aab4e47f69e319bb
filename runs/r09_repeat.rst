===================================================
r09 to r12: a hold margin trial and repeated builds
===================================================

A clean build from one commit must give the same routed block every time, because sign-off's
``rebuilt`` check compares the committed timing models with the ones built, within 1%. Runs r07
and r08 differed after global routing. Runs r09 to r12 trace the cause.

r09: supplies at creation, hold margin 20 ps
=============================================

Run r09 was built by ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean checkout of
commit 7d7872d (``excerpts/r09_signoff.txt``). It changed two things against r07.

* Every cell that the hook scripts make (the ``scan_in`` buffers, the lockup latches, the SRAM
  clock buffers and the clock pads) has its ``VDD`` and ``VSS`` pins connected as it is made, so
  that their order on the supply nets no longer depends on ``global_connect``.
* Hold was repaired 20 ps past zero instead of 15, since r07 lost 12.5 ps from global route to the
  extracted layout on the path from ``scan_in[2]``.

The margin did what it was meant to do for hold and cost far more than expected. The repair after
the tree found 9,211 endpoints under the margin instead of 1,988, and the final database holds
9,125 hold cells (8,948 HB delay cells) against r07's 2,091. The cell area grew by 8%, utilization
over the L after routing rose from 55.56% to 58.04%, and setup at SS fell to +18.8 ps on a path
from the register port to the CPort table, which holds no hold cell.

.. list-table::
   :header-rows: 1

   * - Figure
     - r07 (margin 15 ps)
     - r09 (margin 20 ps)
   * - Setup, func, SS / TT / FF (ps)
     - +25.2 / +125.9 / +165.1
     - +18.8 / +116.3 / +159.8
   * - Hold, func, SS / FF (ps)
     - +23.0 / +6.4
     - +35.7 / +8.9
   * - Hold, shift, SS / FF (ps)
     - +9.7 / +2.5
     - +21.7 / +8.9
   * - Hold cells
     - 2,091
     - 9,125
   * - Cell area, signoff (um2)
     - 8,861.5
     - 9,577.0
   * - core_clk insertion / skew, SS (ps)
     - 302.1 / 59.7
     - 309.4 / 65.2
   * - Worst rx skew, SS (ps)
     - 39.0
     - 40.8
   * - Worst slew, FF (ps)
     - 277.2
     - 271.1
   * - IR drop, VDD / VSS
     - 2.00% / 2.70%
     - 2.00% / 2.70%
   * - Power, SS, workload (mW)
     - 142.2
     - 142.3

Sign-off ended ``SIGNOFF FAIL shumen_ule (not signed off): 28 passed; failed: rebuilt``. Rebuilt
compared r09's models with r07's committed ones, and every other check passed, drc, lvs, gatesim
and mutants among them. The own checks passed on the r09 layout and failed on each bad input
(``excerpts/r09_own_checks.txt``).

r10: the same commit again
==========================

r09's views and figures were committed (c6982cb), and r10 built that commit from a clean checkout
(``excerpts/r10_repeat.txt``). Synthesis, the floorplan and placement gave databases equal to
r09's byte for byte. After the tree and after global routing the databases differed, though DEF
written from them was equal line for line, supply pins included, and so were the route guides.
Detailed routing parted at once: 17,309 violations after its first pass in r09, 17,370 in r10.
r10 was stopped there, since its models could not be expected to equal r09's.

``scripts/database_order.py`` lists every instance and net with its pins in the order the database
holds them. Sorted, the lists of the two runs are equal. In database order, the eight ``scan_in``
buffers and the lockup latch ``scan_lockup_6_0`` stand in the same nine slots in another order,
and so do their output nets. These are the cells that stitching makes after the tree. Before
making them, stitching takes the chains of placement apart and destroys 4 buffers and 5 latches
with their nets, which it walked in the order of ``lsort -unique`` on their Tcl handles. A handle
holds the object's address, so the destroy order, and with it the order in which the freed slots
were reused, changed from run to run. DEF output is sorted and hides it.

Commit add5880 walks those nets in the order of their flip-flops in the database, and skips a net
that an earlier walk has removed.

The same commit returns the hold margin to 15 ps and treats the ``scan_in`` paths at their cause.
The shift mode's budget gives ``scan_in`` no hold time against the mean clock arrival, and the
first flip-flop of a chain can be clocked later than the mean. Each ``scan_in`` now enters its
chain through an HB4xp67 delay cell instead of a BUFx2. Sign-off's electrical check counts the
delay cell as the port's buffer: on a copy of r09's database with the eight buffers swapped, it
passed 13 of 13 items.

r11 and r12: the same commit twice
==================================

Runs r11 and r12 were built from two clean checkouts of commit add5880, r11 by ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record`` and r12 by ``make global-route THREADS=8``
(``excerpts/r11_r12_repeat.txt``). Every database through global routing, and the route guides,
are equal byte for byte. The one difference is the order of two ``set_timing_derate`` lines in the
SDC that the flow writes after global routing, which sign-off and the hook scripts do not read. A
second detailed routing was not run beside r11, because two at once would need more than the
machine's 47 GB, so whether detailed routing on 8 threads repeats exactly from equal databases is
not yet shown.

r11 carried on to sign-off. Detailed routing converged to 0 violations (9,886, 1,308, 708, 14, 1,
1, then 0). With the margin back at 15 ps the final database holds 2,090 hold cells (2,007 HB
delay cells), as r07 did. The repair of the flow resized six of the eight ``scan_in`` delay cells
to BUFx2 again, and two remain HB4xp67. The worst hold in ``shift`` at FF is now the SRAM path that
also binds ``func``, and no ``scan_in`` path is among the worst paths reported.

.. list-table::
   :header-rows: 1

   * - Figure
     - r07
     - r09
     - r11
   * - Setup, func, SS / TT / FF (ps)
     - +25.2 / +125.9 / +165.1
     - +18.8 / +116.3 / +159.8
     - +22.5 / +132.7 / +173.9
   * - Hold, func, SS / FF (ps)
     - +23.0 / +6.4
     - +35.7 / +8.9
     - +25.0 / +6.3
   * - Hold, shift, SS / FF (ps)
     - +9.7 / +2.5
     - +21.7 / +8.9
     - +25.0 / +6.3
   * - Hold cells
     - 2,091
     - 9,125
     - 2,090

Sign-off ended ``SIGNOFF FAIL shumen_ule (not signed off): 28 passed; failed: rebuilt``, with
rebuilt comparing r11's models with r09's committed ones (``excerpts/r11_signoff.txt``). The own
checks passed on the r11 layout and failed on each bad input (``excerpts/r11_own_checks.txt``):
core_clk 300.5 ps of insertion and 58.9 ps of skew at SS, SLVT 3.77%, 55.56% over the L after
routing. r11's models, pin and insertion tables and figures were then committed, and rebuilt
passes against the r11 build. Setup at SS, +22.5 ps, stays below r05's +25.1 ps.
