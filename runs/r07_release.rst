======================================
r07: release run from a clean checkout
======================================

Run r07 builds the frozen RTL (commit b69f9da) from a clean checkout of commit 8599359 with
``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, through synthesis, the floorplan, placement, the
tree with the chains stitched again leaf by leaf, global and detailed routing, the clock tree ECO
and the final stage, then the views and the whole ``signoff`` run. It took 2 hours 31 minutes,
84 minutes of them in detailed routing (8 threads, 25.7 GB at peak).

Two changes against r06 close r06's electrical misses, both in the flow of commit 8599359.

* ``scan_in[0]`` met its chain with no buffer, since stitching again after the tree removes a port
  buffer left without loads. In tree order the stitching step now adds a BUFx2 at the pin where
  the port has none (``scan: scan_in[0] received through scan_in_0_buffer``).
* One BUFx10 net with 83 loads passed the repair at global route and reached 326.8 ps at FF on
  extracted wires, against 320 ps. The repair at global route now keeps 15% below every slew
  limit (``SLEW_MARGIN``). It found 8 nets to mend instead of 5, and the worst slew of the routed
  block is 287 ps at SS.

Synthesis, the floorplan, placement and the tree are the same as in r06 to the last figure, since
the stitching change leaves placement order alone and the tree stage's one new cell moves nothing
that the reports show. Hold repair after the tree found 1,988 endpoints, and 67 hold buffers were
added at global route, as in r06.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - core_clk WNS, SS (ps)
     - Worst hold, FF (ps)
     - core_clk insertion / skew, SS (ps)
     - Worst rx skew, SS (ps)
   * - Tree (estimated wires)
     - +10.2
     - +11.1
     - 354.6 / 65.1
     - 38.6
   * - Global route
     - +9.6
     - +14.7
     - 373.4 / 77.7
     - 40.8
   * - Routed, extracted, before the ECO
     - +21.3
     - not read (+36.3 at SS)
     - 323.1 / 80.7
     - 39.0
   * - Routed, extracted, after the ECO
     - +25.2
     - +6.4
     - 302.1 / 59.7
     - 39.0

Global routing ended with no overflow on any layer (16.3% of the resources used, 34.7% on M2 and
36.8% on M3). Detailed routing converged to 0 violations (9,787, 1,256, 703, 24, then 0), with no
antenna violation. The clock tree ECO swapped the same 225 cells to SLVT as in r06, on the routed
database as read, and took core_clk from 80.7 ps of skew to 59.7 ps. The lines quoted here are in
``excerpts/r07_flow.txt``.

Sign-off in the run
===================

The whole ``signoff run`` with ``--record`` at the end of ``make signoff`` ended::

    SIGNOFF FAIL shumen_ule (not signed off): 27 passed; failed: electrical; open: rebuilt

Electrical failed only on its three pending rows, since nothing failed under them any more: the
slew at FF (277 ps at worst, against 320) and the port buffers passed. Rebuilt was open under its
pending row, because the committed models were r06's. Every other check passed: routing, drc and
lvs among them, with no router violation, no wire missing from the GDS and no drc marker beyond
the rules that stock blocks break too. ``make signoff`` stops before the own checks when the
verdict is FAIL, so they were run by hand on the same layout with the same targets (``make -k
own-checks own-checks-bad``).

The pending rows were removed and r07's three timing models committed (``make views-commit
VIEWS_RUN=r07``; the LEF abstract was unchanged). The release run followed on the same layout.

Release run
===========

``signoff run signoff/shumen_ule.toml --release -j 8`` ran on the r07 layout with the
configuration of commit 7a4c9f9, which adds the extra bench runs ``log_order``, ``log_reset`` and
``lane_skew +skew=19`` (``excerpts/r07_signoff.txt``)::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  electrical   13 of 13 items passed, 131 s
    PASS  drc          3 of 3 items passed, 1106 s
    PASS  mutants      2 of 2 items passed, 1202 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS shumen_ule: 30 passed; not applicable: frozen, antenna, levels, faults

At a release the design's own bench binds the coverage and mutant figures, and the extra runs are
left out: mutants were 27 of 30 and 18 of 20 in control (90% and 90%), with ``tx_arbiter.sv:163``
and ``event_log.sv:38`` (``older``) among the survivors, though ``replay_hold`` and ``log_order``
catch them. Coverage was 99.9% of lines and 99.5% of branches. The record check found every
figure equal to r07's own in ``runs/signoff.csv``.

The own checks passed on the same layout, and each failed on its bad input
(``excerpts/r07_own_checks.txt``): the Gray buses (33.8 ps of skew and 314.9 ps of delay at worst,
SS), the clocks at SS and FF (core_clk 302.1 ps and 59.7 ps at SS), SLVT 3.77%, utilization over
the L 52.84% at the floorplan and 55.56% routed, the scan shift through all 8 chains, the
four-state runs of the RTL and the final netlist, and the lane-skew runs at 8, 9 and 19 symbols
and the workload on the final netlist.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - r06
     - r07
   * - Setup, func, SS / TT / FF (ps)
     - +18.0 / +131.3 / +170.6
     - +25.2 / +125.9 / +165.1
   * - Setup, shift, SS (ps)
     - +480.5
     - +483.7
   * - Hold, func, SS / FF (ps)
     - +25.7 / +6.9
     - +23.0 / +6.4
   * - Hold, shift, SS / FF (ps)
     - +19.7 / +6.9
     - +9.7 / +2.5
   * - core_clk insertion / skew, SS (ps)
     - 306.0 / 63.0
     - 302.1 / 59.7
   * - Worst rx skew, SS (ps)
     - 39.6
     - 39.0
   * - tx_clk insertion / skew, SS (ps)
     - 136.0 / 6.3
     - 136.5 / 6.7
   * - Worst slew, FF (ps)
     - 326.8 (17 pins over)
     - 277.2
   * - IR drop, VDD / VSS
     - 2.07% / 2.70%
     - 2.00% / 2.70% (17.0 mV)
   * - Power, SS, workload (mW)
     - 142.2
     - 142.2

The shift hold at FF, +2.5 ps from ``scan_in[2]`` to the first scan input of its chain, is below
r05's +5.6 ps and r06's +6.9 ps. The path starts at the port with no input delay, the budget of
the ``shift`` mode's scan ports, and the hold margin of the flow's repair (15 ps) was met there on
estimated wires. Hold in ``func`` at FF, +6.4 ps, is better than r05's.

Repeat from a clean checkout
============================

Run r08 repeated ``make signoff THREADS=8`` from a clean checkout of commit 0961f3c, which holds
r07's views and records and the same flow (``excerpts/r08_signoff.txt``). Synthesis, the
floorplan and placement gave databases equal byte for byte to r07's, and the tree and global
route gave equal logs and figures, with databases that differ only in the order of the supply
nets' pin lists. Detailed routing then went its own way (9,928 violations after the first pass,
against 9,787) and converged to 0. The routed block differs a little from r07's: setup +18.1 ps
at SS, hold +4.9 ps (``func``) and +3.8 ps (``shift``) at FF, core_clk 299.8 ps and 57.9 ps::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL shumen_ule (not signed off): 29 passed; failed: rebuilt

Every check passed but ``rebuilt``, whose timing models differ from r07's committed ones in 295
to 386 entries (an input capacitance of 5.29 against 5.47 fF, constraint values 1 to 2 ps apart).
The committed views therefore match only the build they were made from, and a clean build is
not repeated exactly past global routing. The release stands on r07's layout.

The route guides of the two runs are equal, and the globally routed databases, written as DEF,
differ in four lines: the order of the ``VDD`` and ``VSS`` pins of the eight ``scan_in`` buffers
and five lockup latches that stitching adds after the tree. Those cells reach the supply nets only
through the flow's later ``global_connect``, which takes them in an order of its own. Connecting
their supply pins in the stitching step, as each cell is made, would give detailed routing equal
inputs. That change has not been tried, and whether detailed routing on 8 threads then repeats
exactly is not known.
