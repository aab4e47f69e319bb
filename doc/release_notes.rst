============================
Shumen-ULE release notes
============================

Release 1.2
===========

Release 1.2 is release 1.1 with one functional change, made as an ECO on release 1.1's routed
database: ``RX_FRAMES_BAD`` counts every bad frame, also when the results of two bad frames fall
in one core cycle. Release 1.1 counted such a pair once (design review, E1). The interface
document states the new count and from which release it holds.

Release 1.2 is not signed off yet, and it has no tag. Its layout is being made by run r17, the ECO
on the final database of run r16, which is release 1.1 rebuilt from a clean checkout with databases equal to
r15's (``runs/r17_eco_bad_count.rst``). What has been judged so far is listed below, and the sign-off
of its configuration (``signoff/shumen_ule_bad_count.toml``), its views, the own checks on its
layout and its release run are still to be run. Until then take release 1.1.

Changes from release 1.1
------------------------

* ``frame_parse`` and ``ack_control`` register a second strobe for the second bad frame of a
  cycle, and ``RX_FRAMES_BAD`` adds both strobes. No other register changes its next state, and
  the event log still records the first result of a cycle only. The patch is ``eco/bad_count.patch``.
* The ECO (``make eco``) copies the fan-in cones of the 35 changed registers from the resynthesized
  patched RTL into release 1.1's final database, removes the 104 gates that fed only the old
  counter, places the new cells with every other cell locked and routes the changed nets and
  those of the new cells' neighbours, so that the outline, pins, macros, clock trees and every
  other cell keep their places. The frozen check has judged that on the placed database only.
* The testbench and reference model are release 1.1's. The run ``bad_same_cycle`` that fails on
  release 1.1 is among the extra runs of release 1.2's configuration and passes on the patched RTL.

What has been judged
--------------------

* The patched RTL passed ``signoff run signoff/shumen_ule_bad_count.toml --only
  lock,design,bench,coverage,mutants``: bench 20 of 20, ``bad_same_cycle`` among the extra runs,
  coverage 99.9% of lines and 99.5% of branches, mutants 96.7% and 90% in control logic with
  release 1.1's three survivors. Throughput (4,665.7 and 4,664.4 Mbyte/s), workload cycles and NAC
  replay latency equal release 1.1's.
* ``bad_same_cycle`` still fails on release 1.1's RTL (``make bench-misses``).
* On release 1.1's final database the change measures 334 cone gates and 3 registers to add, and
  104 gates to remove (``make eco-plan``).
* The ECO's placed database, before routing, passed equiv against the resynthesized patched
  netlist, placement, and frozen (pins, pin order, outline, clock tree and placement kept, with
  the three new registers and the 104 removed gates excepted), with 337 cells added, 104 removed
  and none resized or moved. On the same database rtl, gatesim, structure and crossings passed, and
  ``bad_same_cycle`` passed on its netlist.
* The ECO's routing had not finished at the time of writing (``runs/r17_eco_bad_count.rst``), so
  no timing, routing, power or deck figure of release 1.2 exists yet.


Release 1.1
===========

Release 1.1 is the frozen RTL of commit b69f9da taken to GDS by run r15, a clean checkout of commit
8f12742 built by ``make signoff THREADS=8``, with the views, documents and records of tag ``v1.1``.
It is signed off: ``signoff run signoff/shumen_ule.toml --release`` on the r15 layout, with the
configuration of commit 41a490a, ended ``SIGNOFF PASS shumen_ule: 30 passed``, with frozen,
antenna, levels and faults not applicable (``runs/excerpts/r15_release.txt``).
A clean checkout of the tag rebuilds the same layout: the databases, views and GDS of two clean
builds are equal, the GDS apart from the dates in its records.

Changes from release 1.0
------------------------

* A setup ECO on the routed database swaps the cells of the paths under 40 ps at SS to their SLVT
  twins and takes back each swap that leaves a hold path under 15 ps at FF. Setup at SS is
  +31.3 ps, against +25.2 ps in release 1.0, and the SLVT share is 4.08%.
* Each ``scan_in`` port enters its chain through a delay cell, and hold is repaired 15 ps past zero.
  Hold in ``shift`` at FF is +6.3 ps, against +2.5 ps in release 1.0.
* Stitching takes the chains of placement apart in database order, so that every build of one
  commit gives the same database, and the supplies of every cell that the hook scripts make are
  connected as it is made.
* The design's own bench now checks a transmit reset during a replayed frame and the event log's
  order when lane resets meet a cut frame, and an extra run opens bursts in ALIGNED with a lane
  19, 28 and 40 symbols late. Mutants: 29 of 30 and 18 of 20 in control logic by the design's own
  bench, against 27 and 18.
* The interface document states, as the plan and the RTL do, that the 16-cycle marker timeout
  applies only while deskew searches.

What the release holds
----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Where
   * - RTL, frozen
     - ``rtl/``, commit b69f9da
   * - LEF abstract, Liberty models at SS, TT and FF
     - ``views/``, generated by ``make views`` from the r11e database, which r14 and r15 rebuilt
       equal
   * - GDS, netlist, SPEF, SDC of each mode
     - built by ``make views``, not committed
   * - Integration notes
     - Shumen-ULE integration notes
   * - Gray-bus table
     - ``doc/gray_bus.rst``, from the r15 database
   * - Run records
     - ``runs/r13_setup_eco.rst``, ``runs/r09_repeat.rst``, ``runs/lane_skew.rst`` and the runs
       table

Signed off
----------

The release run passed every check that applies: lock, rebuilt, placement, size, structure, grid,
design, parasitics, electrical, slack, corners, crossings, lvs, macros, equiv, power, clocks,
constrained, exceptions, sdc, coverage, bench, ir, routing, gatesim, drc, mutants, rtl, goals and
record. In figures: setup +31.3 ps at SS in ``func`` and +480.9 ps in ``shift``, hold +6.3 ps at
FF in both modes, core_clk 300.5 ps of insertion and 58.9 ps of skew, IR drop 2.70%, worst slew
307.6 ps against 320 ps, throughput 4,665.7 and 4,664.4 Mbyte/s, coverage 99.9% of lines and
99.5% of branches, mutants 96.7% over all modules and 90% in control logic by the design's own
bench. The project's own checks passed on the same layout and failed on each bad input.

Open rows
---------

``signoff/pending`` holds one row, of the project's own, which no sign-off check reads.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Row
     - Figure and cause
   * - ``bad_same_cycle`` (``make bench-misses``)
     - two bad frames whose results fall in one cycle raise ``RX_FRAMES_BAD`` by 1, not 2; the
       frozen RTL counts at most one a cycle

Known weaknesses
----------------

* Two bad frames whose results fall in one cycle raise ``RX_FRAMES_BAD`` by one
  (``make bench-misses``, run ``bad_same_cycle``). The interface document states this limit.
* Hold at FF is +6.3 ps in both modes, on an SRAM's ``ce_in``. The flow's repair resized six of
  the eight ``scan_in`` delay cells back to BUFx2.
* The worst slew is 307.6 ps at FF, at the input of one cell, against the limit of 320 ps.
* The setup ECO leaves 18 endpoints under 40 ps with nothing left to swap. The worst is the input
  path from ``axis_exp_tdata[42]``, which holds two HB4 delay cells for the port's hold.
* Mutants that survive the design's own bench: ``reg_port.sv:205``, bit 26 of
  ``RX_FRAMES_GOOD0``, which a run reaches only after 2^26 frames; ``event_log.sv:38`` (the reset
  of ``pending_valid``), whose effect the reset synchronizer's second edge clears before any port
  shows it; and ``transport_compare.sv:145``, whose term is used only on a one-symbol word that is
  not a frame's last, which the segment reader never sends.
* ``aligned_late`` accepts a lane 28 symbols late either taken whole or flushed, since the
  documents bound only the worst case, and it reads STATUS bit 0 (deskew locked) as ALIGNED.
* The SRAM timing rests on the macros' typical-only view with a 10% derate, and each SRAM is
  counted at 6.36 mW in the IR analysis (its Liberty power and the limits' 3 mW), against the
  specification's 3 mW.
* Sign-off's drc ran the deck on 80 of the die's 400 windows.

Release 1.0
===========

Release 1.0 is the frozen RTL of commit b69f9da taken to GDS by run r07, with the flow of commit
8599359, tag ``v1.0`` (commit b0bcbfd), whose release notes and records describe it. It was signed
off by ``signoff run --release`` on the r07 layout. A clean build of its commit does not repeat
r07's detailed routing (``runs/r09_repeat.rst``), so take its GDS from the r07 build or judge a new
build as a new layout.
