============================
Shumen-ULE release notes
============================

Release 1.3
===========

Release 1.3 is release 1.2's functional change and a shift clock balance, made together as one ECO
on release 1.1's routed database. For the chip it changes two things: ``RX_FRAMES_BAD`` counts
every bad frame, as in release 1.2, and ``scan_clk`` meets the insertion and skew limits of every
clock in ``shift``, which releases 1.1 and 1.2 miss.

Release 1.3 is signed off and tagged ``v1.3``. ``signoff run signoff/shumen_ule_bad_count.toml
--release`` on its layout at commit 79eaab1 ended ``SIGNOFF PASS shumen_ule_bad_count: 31 passed;
not applicable: antenna, levels, faults``, and its margins are within the 2 ps that the ECO may
lose: func setup at SS +31.8 ps (release 1.1: +31.3 ps), hold at FF +6.3 ps in both modes (+6.3
ps). Its layout comes from run r22, the ECO's final stage with the setup repair of commit
71e3e02 on the routed ECO database of run r21, which built release 1.1 again by ``make gds
THREADS=8`` (databases equal to r15's to r20's) and then the ECO by ``make eco``
(``runs/r22_setup_repair.rst``, ``runs/excerpts/r22.txt``, ``runs/r21_scan_clock.rst``,
``runs/excerpts/r21.txt``). At SS ``scan_clk`` spans 249.9 to 307.7 ps over its 12,263 sinks in
``shift``, within the ``core_clk`` tree's window, against 241.6 to 407.2 ps on release 1.1.

Changes from release 1.2
------------------------

* The clock-tree check holds ``scan_clk`` in ``shift`` to the limits of every clock, 350 ps of
  insertion and 80 ps of skew, on each tree and over all of its sinks. Releases 1.1 and 1.2 miss
  both: at SS ``scan_clk`` spans 241.6 to 407.2 ps over its 12,260 sinks on release 1.1, since
  the tree builder hung each clock mux's test input B1 on a ``core_clk`` leaf net, so that each
  rx and tx tree began a whole ``core_clk`` insertion after the pin.
* The shift clock balance feeds each mux's B1 from a new SLVT BUFx12f on a net higher up its
  branch of the ``core_clk`` tree (``eco/scan_clock_plan.tcl``, ``eco/scan_clock.py``): the four
  rx muxes from the root net, beside the two level-1 buffers, and the tx mux from a level-1 net.
  Three buffers serve the five muxes. Two leaf buffers whose only sink was a mux keep their place
  and their balancing load, so that the nets above them keep their load.
* The functional change is release 1.2's, made in the same ECO session: the same cones, registers
  and removed gates, and every signal net routed again.
* The final stage's setup repair (``eco/bad_count.swaps``) gives the second HB4 delay cell on each
  stream port path that the ECO left below release 1.1's worst setup at SS its LVT twin: eight
  cells, release 1.2's ``hold5972`` among them, which keep size, pins and wires. The balance's
  loads on the root net delay the half of the ``core_clk`` tree below it, which raises the mean
  arrival that the stream budgets count from, while the capture flip-flops of the
  ``axis_exp_tdata`` ports sit on the other half; without the seven new swaps func setup at SS
  was +28.0 ps (run r21). Each swapped cell keeps at least 41 ps of hold at FF.
* In ``shift`` the ECO's constraints add a hold false path to the D inputs of the 24
  synchronizer first stages (``constraints/sync_shift.sdc``). These scan flip-flops take SI while
  scan_en is 1, so D is never captured, and with the rx and tx trees now arriving with
  ``core_clk``'s the crossings into them read as hold misses of up to 13.8 ps at FF.
* Release 1.3's views are committed as ``views/shumen_ule_1.3*``. The integration notes give
  ``scan_clk``'s insertion at the ``core_clk`` pin in ``shift``.

What has been judged
--------------------

* ``signoff run signoff/shumen_ule_bad_count.toml --release`` on r22's layout at commit 79eaab1:
  ``SIGNOFF PASS shumen_ule_bad_count: 31 passed; not applicable: antenna, levels, faults``.
  Frozen judged the final database against release 1.1's, with the three new registers, the 104
  removed gates, the three balance buffers, the five muxes and the two leaf buffers excepted. Its
  figures met the goals: 340 cells added (at most 377), 104 removed (at most 104), 8 resized (at
  most 8, the repair), none moved, 35,787 nets rerouted (at most 51,731). Record judged the rows
  of ``shumen_ule_bad_count`` in ``runs/signoff.csv``, which r22's ``make eco-signoff
  SIGNOFF_FLAGS=--record`` wrote.
* That ``make eco-signoff`` run failed two checks, on inputs that had not been brought up to date
  with the repair: rebuilt, against the Liberty models committed from r21, and goals, against a
  bound of one resized cell. The views were committed from r22 and the bound set to the eight
  swaps (commit 79eaab1) before the release run.
* The own checks on r22's layout passed, and each failed on its bad input: Gray-bus skew and delay, clock insertion and skew of every clock at SS and FF (``scan_clk`` in ``shift`` included, and its bad input judged in ``shift`` too), SLVT share, utilization over the L, scan shift through all eight chains, four-state reset on the patched RTL and on the netlist, and the lane-skew and workload runs on the netlist.
* Setup at SS: +31.8 ps in functional mode (release 1.1: +31.3 ps), +484.6 ps in shift mode (+480.9 ps). Hold at FF: +6.3 ps in both modes (+6.3 ps). Power 142.25 mW (142.18 mW), static IR drop 2.70% on VSS and 2.00% on VDD (equal to release 1.1's).
* Release 1.3's LEF (``views/shumen_ule_1.3.lef``) equals release 1.1's. Its Liberty models
  (``views/shumen_ule_1.3_SS.lib``, ``_TT``, ``_FF``) give an area of 15,762.7 um2 against
  15,740.6 um2.
* Run r23, a clean checkout built by ``make signoff THREADS=8``, rebuilt release 1.1 and release
  1.3's ECO on 14 threads: its ECO ``5_route.odb`` and ``6_final.odb`` equal r21's and r22's by
  md5. It was stopped while it wrote release 1.3's views, so release 1.3's sign-off has not run
  from a clean checkout (``runs/r22_setup_repair.rst``, ``runs/excerpts/r23.txt``).

Open in release 1.3
-------------------

* The three registers of the functional change are off the scan chains. Stitching them in would
  change three chains and the tester's patterns.
* Release 1.1's open items stand, but for ``scan_clk``'s insertion and skew, which release 1.3
  meets.

Release 1.2
===========

Release 1.2 is superseded by release 1.3, which carries its change. Its layout and views stand at
tag ``v1.2`` (commit e8b7f98), whose ``make signoff`` builds them. It keeps release 1.1's clock
trees, so ``scan_clk`` in ``shift`` misses the insertion and skew limits there as on release 1.1;
its layout was not measured again.

Release 1.2 is release 1.1 with one functional change, made as an ECO on release 1.1's routed
database: ``RX_FRAMES_BAD`` counts every bad frame, also when the results of two bad frames fall
in one core cycle. Release 1.1 counted such a pair once (design review, E1). The interface
document states the new count and from which release it holds.

Release 1.2 is signed off and tagged ``v1.2``. ``signoff run signoff/shumen_ule_bad_count.toml``
and the same with ``--release`` on its layout ended ``SIGNOFF PASS shumen_ule_bad_count: 31
passed; not applicable: antenna, levels, faults``, and its margins stay within 2 ps of release
1.1's: setup at SS +29.6 ps in functional mode (release 1.1: +31.3 ps) and hold at FF +6.5 ps in
both modes (+6.3 ps).

Its layout comes from run r20, a clean checkout of commit 287816c (tag ``v1.2`` with the README's
CI figure added) that ``make signoff THREADS=8`` took end to end, not brought forward and with no
step by hand: release 1.1 (databases equal to r15's, ``SIGNOFF PASS shumen_ule: 30 passed``), the
ECO, release 1.2's views (equal to the committed ones) and its sign-off. ``signoff run
signoff/shumen_ule_bad_count.toml --release`` on r20's layout passed, and passed again after the
record row of setup slack was renewed from that layout (commit d872861). r20's databases equal
those of run r19, the first build of release 1.2, whose checkout was brought forward during its
run to commit b9e129b before the ECO began, to 448b904 before the ECO's sign-off and to 756eca1
for the setup repair (``runs/r17_eco_bad_count.rst``, ``runs/excerpts/r19.txt``,
``runs/excerpts/r20.txt``).

Changes from release 1.1
------------------------

* ``frame_parse`` and ``ack_control`` register a second strobe for the second bad frame of a
  cycle, and ``RX_FRAMES_BAD`` adds both strobes. No other register changes its next state, and
  the event log still records the first result of a cycle only. The patch is ``eco/bad_count.patch``.
* The ECO (``make eco``) copies the fan-in cones of the 35 changed registers from the resynthesized
  patched RTL into release 1.1's final database, removes the 104 gates that fed only the old
  counter and places the new cells with every other cell locked, so that the outline, pins,
  macros, clock trees and every other cell keep their places. With the fill out, it then routes
  every signal net again on release 1.1's kept global route; the clock nets keep their wires, but
  for the three leaf nets that gain a register. Routing only the changed nets and their
  neighbours' stopped on a pin without an access point four times out of four. The fill goes
  back afterwards under its own names.
* Routing every signal net again cost 2.9 ps of setup at SS on ``axis_exp_tdata[42]``, since the
  clock nets' coupling changed with the wires beside them and core_clk's mean register arrival,
  from which the port budgets count, rose by 2.4 ps. The ECO's final stage repairs it by giving
  ``hold5972``, the second HB4 delay cell on that port's path, its LVT twin
  (``eco/bad_count.swaps``, ``eco/final_pre.tcl``), which changes no wire and leaves +40.7 ps of
  hold at FF through the cell.
* The testbench and reference model are release 1.1's. The run ``bad_same_cycle`` that fails on
  release 1.1 is among the extra runs of release 1.2's configuration and passes on the patched RTL.

What has been judged
--------------------

* ``signoff run signoff/shumen_ule_bad_count.toml`` on r19's ECO layout, in ``make eco-signoff``
  before and after the setup repair, and on r20's in ``make signoff``: ``SIGNOFF PASS
  shumen_ule_bad_count: 31 passed; not applicable: antenna, levels, faults`` each time. Frozen judged the final database against
  release 1.1's: pins, pin order, outline, clock tree and placement kept, with the three new
  registers and the 104 removed gates excepted; its figures met the goals set before each run:
  337 cells added (at most 372), 104 removed (at most 104), 1 resized (at most 1, the repair),
  none moved, 35,925 nets rerouted (at most 51,716). Equiv compared it with the resynthesized
  patched netlist, rtl with the patched RTL, and gatesim ran on its netlist.
* ``signoff run signoff/shumen_ule_bad_count.toml --release`` on r19's repaired layout, and on
  r20's at commits 287816c and d872861: ``SIGNOFF PASS shumen_ule_bad_count: 31 passed; not
  applicable: antenna, levels, faults`` each time.
* The own checks on the ECO's layout passed, and each failed on its bad input: Gray-bus skew and delay, clock insertion and skew at SS and FF, SLVT share, utilization over the L, scan shift through all eight chains, four-state reset on the patched RTL and on the netlist, and the lane-skew and workload runs on the netlist.
* Setup at SS: +29.6 ps in functional mode (release 1.1: +31.3 ps), +485.6 ps in shift mode
  (+480.9 ps). Hold at FF: +6.5 ps in both modes (+6.3 ps). Power 142.21 mW (142.18 mW), static IR drop 2.70% on VSS and 2.00% on VDD (equal to release 1.1's).
* Release 1.2's LEF (``views/shumen_ule_1.2.lef``) equals release 1.1's. Its Liberty models
  (``views/shumen_ule_1.2_SS.lib``, ``_TT``, ``_FF``) differ from release 1.1's in pin
  capacitances and arcs, since every signal net was routed again and one delay cell is LVT, and
  give an area of
  15,761.9 um2 against 15,740.6 um2.
* The patched RTL passed bench (20 of 20, ``bad_same_cycle`` among the extra runs), coverage
  (99.9% and 99.5%) and mutants (96.7% and 90%, release 1.1's survivors). Throughput (4,665.7 and
  4,664.4 Mbyte/s), workload cycles and NAC replay latency equal release 1.1's.
* ``bad_same_cycle`` still fails on release 1.1's RTL (``make bench-misses``).

Open in release 1.2
-------------------

* The three new registers are off the scan chains. Stitching them in would change three chains
  and the tester's patterns.
* The ECO routed every signal net again (51,713 nets), since routing only the changed nets and
  their neighbours' stopped on a pin without an access point four times out of four. Its
  nets_rerouted goal (51,716) was set from that method's bound, before the run.
* Release 1.1's open items stand.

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
