====
Runs
====

Each row is one run of the flow on the full design. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the specification's uncertainty, in the ``func`` mode unless noted. Before the clock tree the clocks are ideal. Cells are the synthesized netlist's, buffers and ties included. Area is the synthesized cell and macro area.

.. list-table::
   :header-rows: 1

   * - Run
     - Source
     - Stage reached
     - core_clk WNS (ps)
     - core_clk TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - r01
     - RTL before the first commit of the transmitter, CPORT_COUNT 32
     - detailed placement
     - -31.0
     - -250.8
     - -9.7
     - 0 (trial global route)
     - not run
     - 51,180
     - 14,281
   * - r02
     - commit f641197 with the transmitter edits of b69f9da in progress, CPORT_COUNT 23
     - detailed placement
     - -30.4
     - -211.7
     - not recorded
     - not run
     - not run
     - 50,388
     - 14,081
   * - r03
     - commit b69f9da, CPORT_COUNT 23
     - detailed placement
     - +29.8
     - 0
     - -9.4
     - not run
     - not run
     - 50,016
     - 14,064
   * - r04
     - r02's placement carried on
     - GDS, whole signoff run
     - -0.4, extracted
     - -0.4
     - +29.1 slow, +2.1 fast, extracted
     - 0
     - 0 router violations, drc passed
     - 50,388
     - 14,081
   * - r05
     - r03's placement (frozen RTL, commit b69f9da), flow of commit 6f4a1c3, grid ECO of 976e70b
     - GDS, signoff layout and timing checks
     - +25.1, extracted
     - 0
     - +27.8 slow, +5.6 fast, extracted
     - 0
     - 0 router violations
     - 50,016
     - 14,064
   * - r06a
     - frozen RTL, clean checkout, flow of commit 756239a
     - clock tree, stopped (ODB-0440)
     - not reached
     - not reached
     - not reached
     - not run
     - not run
     - 50,016
     - 14,064
   * - r06b
     - frozen RTL, flow of commit d9682ce
     - detailed route, stopped by hand (core_clk skew 102.5 ps at global route)
     - +12.1, global route
     - 0
     - not read
     - 0
     - not run
     - 50,016
     - 14,064
   * - r06
     - frozen RTL, clean checkout, flow of commit 94d3518 with the clock tree ECO of ef8ea1c
     - GDS, whole signoff run
     - +18.0, extracted
     - 0
     - +37.4 slow, +6.9 fast, extracted
     - 0
     - 0 router violations
     - 50,016
     - 14,064
   * - r07
     - frozen RTL, clean checkout, flow of commit 8599359
     - GDS, whole signoff run, release run
     - +25.2, extracted
     - 0
     - +23.0 slow, +6.4 fast (func), +2.5 fast (shift), extracted
     - 0
     - 0 router violations
     - 50,016
     - 14,064
   * - r08
     - repeat of r07 from a clean checkout of commit 0961f3c
     - GDS, whole signoff run
     - +18.1, extracted
     - 0
     - +23.0 slow, +4.9 fast (func), +3.8 fast (shift), extracted
     - 0
     - 0 router violations
     - 50,016
     - 14,064
   * - r09
     - frozen RTL, clean checkout, flow of commit 7d7872d (hold margin 20 ps)
     - GDS, whole signoff run
     - +18.8, extracted
     - 0
     - +35.7 slow, +8.9 fast (func), +8.9 fast (shift), extracted
     - 0
     - 0 router violations
     - 50,016
     - 14,064
   * - r10
     - repeat of r09 from a clean checkout of commit c6982cb
     - detailed route, first pass, stopped by hand (differs from r09)
     - not read
     - not read
     - not read
     - 0
     - 17,370 after the first pass (r09: 17,309)
     - 50,016
     - 14,064
   * - r11
     - frozen RTL, clean checkout, flow of commit add5880
     - GDS, whole signoff run
     - +22.5, extracted
     - 0
     - +25.0 slow, +6.3 fast (func and shift), extracted
     - 0
     - 0 router violations
     - 50,016
     - 14,064
   * - r12
     - repeat of r11 from a clean checkout of commit add5880
     - global route (databases equal to r11's byte for byte)
     - not read
     - not read
     - not read
     - 0
     - not run
     - 50,016
     - 14,064
   * - r11e
     - r11's routed database through the clock tree ECO, the setup ECO, the final stage and the views at commit b24852e
     - GDS, whole signoff run
     - +31.3, extracted
     - 0
     - +25.0 slow, +6.3 fast (func and shift), extracted
     - 0
     - 0 router violations
     - 50,016
     - 14,064
   * - r13
     - frozen RTL, clean checkout of commit 19124d1 (r11's flow)
     - GDS, whole signoff run, SIGNOFF PASS
     - +22.5, extracted
     - 0
     - +25.0 slow, +6.3 fast (func and shift), extracted
     - 0
     - 0 router violations
     - 50,016
     - 14,064
   * - r14
     - r13's checkout brought to commit 7bdbbcb (flow of 8f12742), from the clock tree ECO on
     - GDS, whole signoff run, SIGNOFF PASS
     - +31.3, extracted
     - 0
     - +25.0 slow, +6.3 fast (func and shift), extracted
     - 0
     - 0 router violations
     - 50,016
     - 14,064
   * - r15
     - frozen RTL, clean checkout of commit 8f12742
     - GDS, whole signoff run, SIGNOFF PASS
     - +31.3, extracted
     - 0
     - +25.0 slow, +6.3 fast (func and shift), extracted
     - 0
     - 0 router violations
     - 50,016
     - 14,064
   * - r16
     - frozen RTL, clean checkout of commit ce64721 on a replacement machine
     - GDS, whole signoff run, SIGNOFF PASS
     - +31.3, extracted
     - 0
     - +25.0 slow, +6.3 fast (func and shift), extracted
     - 0
     - 0 router violations
     - 50,016
     - 14,064
   * - r17
     - release 1.2: ECO of ``eco/bad_count.patch`` on r16's final database
     - ECO detailed routing, not finished: three stops on DRT-1231, the fourth routing still running when recorded
     - not measured
     - not measured
     - 29.5 fast at the changed registers, placement parasitics
     - not reported by the incremental global route
     - not run
     - 50,016, 337 added, 104 removed
     - not measured
   * - r18
     - release 1.2: routing trials on r16's database (fill out; every signal net routed again)
     - stopped in detailed routing, to leave the memory to r19
     - not measured
     - not measured
     - not measured
     - not reported
     - not run
     - 50,016, 337 added, 104 removed
     - not measured
   * - r19
     - clean checkout of commit 72bac8c (brought to b9e129b, 448b904 and 756eca1): release 1.1, then the ECO of release 1.2 on its final database, with a setup repair
     - GDS of both, whole signoff runs of both, SIGNOFF PASS; release run of release 1.2, SIGNOFF PASS, before and after the repair
     - release 1.1 +31.3; release 1.2 +29.6 (+28.4 before the repair), extracted
     - 0
     - release 1.1 +25.0 slow, +6.3 fast; release 1.2 +25.9 slow, +6.5 fast (func and shift), extracted
     - 0
     - 0 router violations
     - 50,016; release 1.2 337 added, 104 removed
     - 14,064 (release 1.1); release 1.2's Liberty area is 21.3 um2 above release 1.1's
   * - r20
     - clean checkout of commit 287816c, not brought forward: release 1.1, then the ECO of release 1.2 on its final database, with the setup repair
     - GDS of both, whole signoff runs of both, SIGNOFF PASS; release run of release 1.2, SIGNOFF PASS; databases equal to r19's
     - release 1.1 +31.3; release 1.2 +29.6, extracted
     - 0
     - release 1.1 +25.0 slow, +6.3 fast; release 1.2 +25.9 slow, +6.5 fast (func and shift), extracted
     - 0
     - 0 router violations
     - 50,016; release 1.2 337 added, 104 removed
     - 14,064 (release 1.1); release 1.2's Liberty area is 21.3 um2 above release 1.1's
   * - r21
     - release 1.1 rebuilt by make gds on a replacement machine, then the ECO of release 1.3 (release 1.2's change and the shift clock balance) on its final database, scripts of commit 410ce82
     - GDS of both; sign-off of release 1.3 SIGNOFF PASS (record written); release 1.1's databases equal to r20's
     - release 1.3 +28.0, extracted
     - 0
     - release 1.3 +22.5 slow, +6.3 fast (func and shift), extracted
     - 0
     - 0 router violations
     - 50,016; release 1.3 340 added, 104 removed
     - release 1.3's Liberty area is 22.1 um2 above release 1.1's
   * - r22
     - the final stage of release 1.3's ECO again on r21's routed ECO database, with the setup repair of commit 71e3e02 (eight delay cells to LVT)
     - GDS and views; sign-off --record FAIL (rebuilt on r21's views, goals on the old resize bound); release run at 79eaab1 SIGNOFF PASS, 31 passed
     - release 1.3 +31.8, extracted
     - 0
     - release 1.3 +22.5 slow, +6.3 fast (func and shift), extracted
     - 0
     - 0 router violations (r21's routing)
     - 50,016; release 1.3 340 added, 104 removed, 8 resized
     - release 1.3's Liberty area is 22.1 um2 above release 1.1's
   * - r23
     - clean checkout of commit 71e3e02 (brought to 79eaab1 before its ECO) by make signoff THREADS=8, stopped while writing release 1.3's views
     - release 1.1 SIGNOFF PASS, databases and views equal to r21's; release 1.3's ECO and final databases equal to r21's and r22's; release 1.3's sign-off not run
     - release 1.1 +31.3, extracted
     - 0
     - release 1.1 +25.0 slow, +6.3 fast (func and shift), extracted
     - 0
     - 0 router violations
     - 50,016; release 1.3 as r22
     - as r21 and r22

Every other clock met setup by more than 1.3 ns in r01 to r03, and the 833 ps bounds on the crossings by more than 350 ps. In the ``shift`` mode r03 met setup with 4.4 ns to spare, with -0.4 ps of hold before the clock tree.

The whole signoff run on the r04 layout (configuration of commit 5fb22a1, ``excerpts/r04_signoff.txt``) passed 23 checks and failed six: ``slack`` (setup -0.4 ps on one core_clk endpoint at SS), ``electrical`` (six ``scan_out`` ports have no output buffer), ``ir`` (8.7% on VDD and 11.8% on VSS), ``gatesim`` and ``rtl`` (the r04 netlist predates the frozen RTL, so ``test=credit`` fails on it and 17 outputs differ), and ``record`` (no recorded run yet). Hold met in both modes at every corner (func +2.1 ps and shift +2.1 ps at FF), the clocks, sdc, constrained, exceptions and crossings checks passed, and drc found no marker beyond the 45,486 of rules that stock blocks break too. Every miss stands in ``signoff/pending``.

On the r05 layout, the frozen RTL's, signoff ran its layout and timing checks (``excerpts/r05_signoff_layout.txt``, then ``excerpts/r05_signoff_ir.txt`` with the feed points regenerated for the ECO's straps). Setup and hold met in both modes at every corner (func setup +25.1 ps at SS, hold +5.6 ps at FF, shift setup +481.4 ps), and placement, size, structure, grid, macros, equiv, parasitics, corners, lvs, power, routing, clocks, exceptions, constrained and sdc passed. Five ``scan_out`` ports still lack an output buffer, since r05 was placed before the stitching step added them. The first crossings run failed on an entry that named ``write_pointer[3]`` of the r04 netlist, which r05's synthesis does not use as a crossing; the entry was narrowed and crossings then passed. Not run on r05: drc, gatesim, rtl, the function checks (unchanged RTL and bench since the r04 run) and record.

Run r06 is the closure run (``r06_closure.rst``, ``excerpts/r06_flow.txt``, ``excerpts/r06_signoff.txt``): the outline frozen at S = 98.28 um, the whole grid drawn at the floorplan, the chains stitched again leaf by leaf after the tree with delay cells free for hold repair (``r05_scan_hold.rst``), the tree balanced after it is built, and a clock tree ECO on the routed database.

Run r07 is the release run (``r07_release.rst``, ``excerpts/r07_flow.txt``, ``excerpts/r07_signoff.txt``): r06's flow with a buffer added at any ``scan_in`` port left without one when the chains are stitched again, and a 15% slew margin in the repair at global route. Run r08 repeated it from a clean checkout: equal through global route, a different detailed routing, and every sign-off check passed but ``rebuilt``, since its timing models differ from r07's committed ones (``excerpts/r08_signoff.txt``).

Runs r09 and r10 (``r09_repeat.rst``, ``excerpts/r09_signoff.txt``, ``excerpts/r09_own_checks.txt``, ``excerpts/r10_repeat.txt``) tried a hold margin of 20 ps, which passed every sign-off check but ``rebuilt`` at the cost of 7,000 more delay cells, and found why two builds of one commit part in detailed routing: stitching destroyed cells in an order that followed their addresses, so the cells made after it stood in the database in another order each run. Runs r11 and r12 (``excerpts/r11_r12_repeat.txt``, ``excerpts/r11_signoff.txt``, ``excerpts/r11_own_checks.txt``) built the fixed flow twice: equal databases through global route, and r11 passed every sign-off check but ``rebuilt``, against r09's models.

Run r11e (``r13_setup_eco.rst``) took r11's routed database through a new setup ECO, which swaps the cells of the paths under 40 ps at SS to SLVT and takes back each swap that leaves a hold path under 15 ps at FF: setup at SS rose from +22.5 to +31.3 ps with hold unchanged. Run r13 (``excerpts/r13_repeat.txt``, ``excerpts/r13_own_checks.txt``), a clean checkout of r11's flow, repeated r11 byte for byte through detailed routing and was the first clean build to end ``SIGNOFF PASS``. Run r14 brought r13's checkout to the setup ECO flow, and run r15 built that flow from a clean checkout (``excerpts/r14_signoff.txt``, ``excerpts/r15_signoff.txt``): both rebuilt r11e's databases and views byte for byte and ended ``SIGNOFF PASS``. The r15 layout is release 1.1: ``signoff run --release`` on it passed 30 checks (``excerpts/r15_release.txt``).

Run r16 built release 1.1 again from a clean checkout on a replacement machine: its databases equal
r15's byte for byte, and sign-off passed 29 checks, with lock not applicable since no lock copy
stood beside that checkout (``excerpts/r16_r17.txt``). Run r17 is the functional ECO of release
1.2 on r16's final database (``r17_eco_bad_count.rst``). Run r18 tried two routing changes of the
ECO on r16's database, and run r19 built both releases from a clean checkout, the ECO routing every
signal net again, and passed sign-off of both and the release run of release 1.2
(``r17_eco_bad_count.rst``, ``excerpts/r19.txt``). Routing every signal net again cost 2.9 ps of
setup at SS; a setup repair in the ECO's final stage (one delay cell to its LVT twin) brought it to
+29.6 ps, within the ECO's 2 ps. Run r20, a clean checkout of commit 287816c built end to end by
``make signoff THREADS=8`` with no step by hand, gave databases equal to r19's for both releases,
passed sign-off of both and the release run of release 1.2, and its layout is release 1.2
(``r17_eco_bad_count.rst``, ``excerpts/r20.txt``).

Run r21 built release 1.1 again on a replacement machine, with databases equal to r20's, and found
that ``scan_clk`` in ``shift``, now judged by the clock-tree check like every other clock, misses
350 ps of insertion and 80 ps of skew on it (241.6 to 407.2 ps at SS). The ECO of release 1.3
makes release 1.2's change and a shift clock balance together: each clock mux takes ``scan_clk``
from a ``core_clk`` tree net higher up its branch, and ``scan_clk`` then spans 249.9 to 307.7 ps
(``r21_scan_clock.rst``, ``excerpts/r21.txt``).

Run r22 made the ECO's final stage again on r21's routed database with a wider setup repair: the
second delay cell on each stream port path that the ECO left below release 1.1's worst setup at SS
takes its LVT twin, eight cells, and func setup at SS is +31.8 ps against release 1.1's +31.3 ps.
Its release run passed, and its layout is release 1.3 (``r22_setup_repair.rst``,
``excerpts/r22.txt``). Run r23, a clean checkout built by ``make signoff THREADS=8``, gave release
1.1's databases and release 1.3's ECO and final databases equal to r21's and r22's, the ECO on 14
threads included; it was stopped before release 1.3's sign-off (``excerpts/r23.txt``).

Run r24 judged the bench, not a layout. It ran the bench's cases for two one-line faults (line 214 of
``rtl/tx_arbiter.sv`` and line 146 of ``rtl/ack_control.sv``, each an empty statement in a copy of
the RTL): the ``replay`` run and both ``resets`` runs fail on the faulty copies, pass on the RTL
and on release 1.3's patched copy, and with the bench of commit 68a59fa pass on the faulty copies
too. Sign-off's function checks on the bench that holds the cases passed for both configurations.
``make gds THREADS=8`` built release 1.1 again with databases equal to r23's, and sign-off's
gatesim on the new bench passed on its synthesized and final netlists and on release 1.3's
synthesized netlist; release 1.3's ECO was not built, so gatesim on its final netlist did not run
(``excerpts/r24.txt``).

Records: ``r22_setup_repair.rst``, ``r21_scan_clock.rst``, ``r17_eco_bad_count.rst``, ``r13_setup_eco.rst``, ``r09_repeat.rst``, ``r07_release.rst``, ``r06_closure.rst``, ``r05_scan_hold.rst`` (the scan hold trials on r05's placement), ``lane_skew.rst`` (lane skew runs), ``r05_route.rst`` (the tree on estimated wires, and the upper grid ECO), ``r01_trial_netlist.rst`` (sizing and first placed timing), ``r03_placement.rst`` (placed timing met), ``r04_route.rst`` (clock tree and routing).
