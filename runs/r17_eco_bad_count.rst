=====================================================================
r16 to r20: release 1.1 rebuilt, and the ECO of release 1.2
=====================================================================

Release 1.1 counts at most one bad frame a cycle in ``RX_FRAMES_BAD`` (design review, E1). Release
1.2 corrects the count by a functional ECO on release 1.1's routed database, and these runs built
the start and the ECO.

r16: release 1.1 on a replacement machine
=========================================

Run r16 is a clean checkout of commit ce64721 built by ``make signoff THREADS=8`` on a replacement
machine. Its databases equal r15's byte for byte (md5 of ``5_2_route.odb`` 83ce5cded1d3,
``5_route.odb`` 9ef3e66e0dc6, ``6_final.odb`` e0c9ebccd851), and so do its figures. Sign-off ended
``SIGNOFF PASS shumen_ule: 29 passed; not applicable: lock, frozen, antenna, levels, faults``.
Lock was not applicable because no lock copy stood beside that checkout. The own checks passed and
failed on each bad input (``excerpts/r16_r17.txt``).

The cone
========

The patch (``eco/bad_count.patch``) adds three registers and gives the 32 bits of counter 2 a new
next state (design plan, ECO of release 1.2). The first version of the patch added only
``frame_bad_second`` in ``ack_control``. Its own bench failed ``bad_same_cycle`` on the case of
two cut frames in one cycle::

    ERROR at 4363.575 ns: two cut frames in one cycle: RX_FRAMES_BAD rose by 1 for 2 bad frames

Frame parsing folds a frame cut by a SOF and the next frame cut by a symbol error into one
``error_valid``, so the second strobe has to start there. With ``s1_error_second`` and
``error_second`` added, every case of the run passed. A stream break reaches frame parsing only in
a cycle without symbols, so at most two bad frames end in one cycle.

The patched copy was synthesized with release 1.1's settings (50,452 cells against 50,016, since
ABC maps the whole design again). Before the run, ``make eco-plan`` measured the change on
release 1.1's final database::

    eco: 35 changed registers
    eco: the cones hold 334 gates and start at 124 nets
    eco: plan: 337 cells to add (3 registers), 104 gates to remove, 511 nets to route at most

The cones are larger than the counter alone, because ``s1_error_second`` needs the bad flag of
each of the two parse steps, which release 1.1's netlist holds only ORed into ``s1_error``. The
[[goal]]s of ``signoff/shumen_ule_bad_count.toml`` were set from these figures.

r17: the ECO
============

``make eco`` ran ``eco/functional_eco.py`` on r16's ``6_final.odb``. It took out the fill,
disconnected the data inputs of the 32 counter bits, swept the 104 gates that fed only them, and
copied the 334 gates and 3 registers from the patched netlist under the prefix ``eco_bad_count``.
Detailed placement moved only the new cells. Each new register took its clock from the leaf net of
the nearest ``core_clk`` flip-flop, and hold at FF on placement parasitics was at least 29.5 ps at
every changed register, so no delay cell was needed::

    eco: u_link_rx.u_ack_control.frame_bad_second$_SDFF_PN0_ clocked from clknet_leaf_470_core_clk_regs, as u_reg_port.counter\[0\]\[2\]$_SDFF_PN0_ 0.9 um away
    eco: hold at u_link_rx.u_ack_control.frame_bad_second$_SDFF_PN0_/D: 29.5 ps
    eco: 0 delay cells for hold
    eco: 79707 fill cells put back, 341 under new cells
    eco: 455 fill cells in the gaps

The stock filler placement fills every row again under new names, so the ECO puts back each fill
cell that no new cell covers and fills only the new gaps.

Routing
-------

Three earlier starts were stopped by faults of the script, fixed before any routing finished: the
stock filler placement overlapping the fill put back, a router option that this OpenROAD no longer
takes, and the router left on one thread. The first routing run on 8 threads rerouted only the
475 nets whose pins changed. It stopped about 50 minutes in, in the router's third pass (its 2nd
optimization iteration)::

    [ERROR DRT-1231] Pin u_transport_compare.u_cport_table.g_entry\[5\].stored\[36\]$_DFF_P_/SI does not have access point

``net6266``, the scan-in net of that flip-flop, was not among the rerouted nets, and the
flip-flop stands away from every new cell. The router had ripped the net up to clear a nearby
violation and then found no access point on the pin. The script now reroutes the nets of every
cell within 1 um of a new cell in its own row or the rows above and below (1,050 cells, 2,273 nets
in all), and on DRT-1231 it destroys the named net's wires and routes again, up to three times.

The second run (commit 64b5e68) left 4,348 and then 977 violations, and stopped on the same pin
in its third pass. The script destroyed the wires of ``net6266`` and routed again, which left
5,326 violations after the first pass and 1,951 after the second::

    eco: 1050 cells beside new cells, whose nets are rerouted too
    eco: 2273 nets to route
    [INFO DRT-0199]   Number of violations = 4348.
    [INFO DRT-0199]   Number of violations = 977.
    [ERROR DRT-1231] Pin u_transport_compare.u_cport_table.g_entry\[5\].stored\[36\]$_DFF_P_/SI does not have access point
    eco: u_transport_compare.u_cport_table.g_entry\[5\].stored\[36\]$_DFF_P_/SI has no access point, so net6266 is rerouted too
    [INFO DRT-0199]   Number of violations = 5326.
    [INFO DRT-0199]   Number of violations = 1951.

Each pass covers the whole die, about 17 minutes on 8 threads for the first two, so an ECO routing
takes as long here as the passes of a full one.

The third routing stopped in its third pass as well, this time on the scan enable pin of
``u_reg_port.counter[0][249]`` (``net5843``), and the fourth, the last that the script allows,
was in its first pass when this record was written::

    [ERROR DRT-1231] Pin u_reg_port.counter\[0\]\[249\]$_SDFF_PN0_/SE does not have access point
    eco: u_reg_port.counter\[0\]\[249\]$_SDFF_PN0_/SE has no access point, so net5843 is rerouted too

Every DRT-1231 named a pin of a net that the router had ripped up after keeping its old wires,
and none of a net whose wires were destroyed before routing. The fourth routing did not finish:
it was stopped in its first pass, with every other run on the machine.

r18: routing trials
-------------------

Run r18 tried two changes on r16's database, in the working build, with 8 threads on 7 cores.

Release 1.1 was routed before its fill went in, and the ECO had routed with all 80,048 fill cells
in place (27 GB). The stage now takes the fill out for routing and puts it back afterwards, as
the flow does (commit af3d596). With only the changed nets and the neighbours' nets routed, the
first pass left 4,348 violations, the same count as the runs with the fill in, so the fill had
not changed the router's course; the process still took 25 GB. This run was stopped in its second
pass, because release 1.1's detailed routing of run r19 beside it needed the memory, and because
every earlier run that had come this way had stopped on DRT-1231 in its third pass.

The method is now to destroy every signal net's wires and keep the global route (commit b9e129b,
``ECO_REROUTE = all``). The clock nets keep their wires, but for the three leaf nets that gain a
register. A trial of it reached detailed routing, with 51,713 nets to route and no violation at
10% of the first pass, and was stopped there for the same reason. Before the run, ``make eco-plan``
put the bound on the nets that this method routes::

    eco: plan: 51716 signal nets at most if every signal net is routed again, 2362 clock nets keep their wires

and the nets_rerouted goal of ``signoff/shumen_ule_bad_count.toml`` was set to it. The stage also
checks the antenna rules after routing, and would repair a break with diodes and route again, up
to three rounds (commit 72bac8c).

The placed database
-------------------

The script can write its database once placement and fill are done, before routing
(``ECO_PLACED_ODB``, with ``ECO_PLACE_ONLY=1`` to stop there). That database was judged by
``signoff run signoff/shumen_ule_bad_count.toml --only equiv,frozen,placement,goals``, with the
resynthesized patched netlist as ``files.synth``::

    PASS  placement    4 of 4 items passed, 23 s
    PASS  equiv        6 of 6 items passed, 66 s
    FAIL  frozen       5 of 6 items passed, 70 s
            fail listed: 342 frozen.except names that match no change: eco_bad_count_*, FILLER_431_2091, ...
            note: clock_tree: frozen.except allows 3 changes
            note: placement: frozen.except allows 104 changes

So the netlist that the ECO builds equals the patched RTL's, register by register. The frozen
check counts the three new registers as changes of the clock tree and the 104 removed gates as
changes of the placement, and neither the new gates nor the fill, so ``eco/frozen_except.py`` now
lists only those 107 names. Frozen then passed 6 of 6, and its figures met the goals set from the
plan: 337 cells added, 104 removed, none resized or moved. Its nets_rerouted of that unrouted
database (104) says nothing of the routed one.

A second run, ``--only rtl,gatesim,structure,crossings`` on the same database, passed all four:
rtl 6 of 6 against the patched RTL, gatesim 24 of 24, structure 7 of 7 and crossings 8 of 8.
Gatesim does not run the extra runs, so ``bad_same_cycle`` was run by hand with the netlist
simulator that gatesim had built (``+verilator+seed+1 +verilator+rand+reset+2``)::

    [3314.451 ns] out-of-sequence frame and symbol error in one cycle: RX_FRAMES_BAD rose by 2
    [4363.575 ns] two cut frames in one cycle: RX_FRAMES_BAD rose by 2
    BENCH PASS

r19: both releases from a clean checkout
========================================

Run r19 is a clean checkout of commit 72bac8c built by ``make signoff THREADS=8``, on 8 of the
15 cores while the trials ran beside it. While release 1.1's detailed routing ran, the checkout was
brought to commit b9e129b, which changes only the ECO's files (the routing method above); release
1.1's stages read none of them, and the ECO's stage had not begun. Release 1.1's databases equal
r16's, and r15's, byte for byte (``excerpts/r19.txt``), and its sign-off ended ``SIGNOFF PASS
shumen_ule: 30 passed``, lock judged; the own checks passed and failed on each bad input.

The ECO then ran on r19's ``6_final.odb`` (``excerpts/r19.txt``)::

    eco: 35 changed registers
    eco: 104 gates removed
    eco: 337 cells added
    eco: 0 delay cells for hold
    eco: every signal net's wires destroyed, 51713 nets to route, clock nets kept
    [INFO DRT-0199]   Number of violations = 17988.
    [INFO DRT-0199]   Number of violations = 2333.
    [INFO DRT-0199]   Number of violations = 1661.
    [INFO DRT-0199]   Number of violations = 39.
    [INFO DRT-0199]   Number of violations = 9.
    [INFO DRT-0199]   Number of violations = 9.
    [INFO DRT-0199]   Number of violations = 0.
    eco: 0 violations after detailed routing
    eco: 0 nets break the antenna rules
    eco: 79707 fill cells put back, 341 under new cells
    eco: 455 fill cells in the gaps

Detailed routing took 1 h 41 min on 8 threads (peak 25.6 GB); for its first 40 minutes it shared 8
cores with release 1.1's sign-off and own checks. The release 1.1 routing of the same run took 1 h
10 min. The final stage, GDS and views followed (``make eco-gds eco-views``), and release 1.2's
LEF equals release 1.1's::

    eco-views-commit: release 1.2's LEF equals release 1.1's

Release 1.2's Liberty differs from release 1.1's in about 2,470 lines a corner: its area rises
from 15,740.6 to 15,761.9 um2, and pin capacitances and arcs move by a few percent, since every
signal net was routed again.

Before the ECO's sign-off, its rows of ``runs/signoff.csv`` were recorded on the same layout, in
two runs with ``--record`` (bench and size; then placement, routing, power and the timing
checks), and committed with the views (commits d2cae89 and 448b904). The checkout of r19 was
brought to commit 448b904 before ``make signoff`` went on to ``make eco-signoff``; the added
commits change only views, records and documents.

Before the setup repair below, ``make signoff`` then ran ``make eco-signoff``: sign-off of
``signoff/shumen_ule_bad_count.toml``
beside the own checks on the ECO's layout, with their bad inputs. Sign-off passed every check,
frozen, equiv against the resynthesized patched netlist, rtl against the patched RTL, gatesim on
the ECO's netlist and record against its own rows included::

    PASS  frozen       6 of 6 items passed, 152 s
            note: clock_tree: frozen.except allows 3 changes
            note: placement: frozen.except allows 104 changes
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS shumen_ule_bad_count: 31 passed; not applicable: antenna, levels, faults

and the goals set before the run held::

    cells_added 337 (at most 372)
    cells_removed 104 (at most 104)
    cells_resized 0 (at most 0)
    cells_moved 0 (at most 0)
    nets_rerouted 35925 (at most 51716)

Of the 51,713 signal nets routed again, 35,925 differ from release 1.1's wiring. Every own check
passed on the ECO's layout and failed on its bad input, and ``make signoff`` ended with status 0.
``signoff run signoff/shumen_ule_bad_count.toml --release`` on the same layout ended ``SIGNOFF
PASS shumen_ule_bad_count: 31 passed; not applicable: antenna, levels, faults``.

The picture of r19's ECO database, with the 337 added cells marked in magenta (``make
eco-layout-picture``), stands at tag ``v1.2``. They lie in two dense clusters in the upper region,
with a sparse chain of cells between them. ``shumen_ule_bad_count.png`` now shows release 1.3's
layout (``r21_scan_clock.rst``).


Figures
=======

Release 1.1 from r16's sign-off, release 1.2 from r19's last, after the setup repair
(``scripts/report_figures.py`` on the ``report.json`` files, ``excerpts/r19.txt``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (r16, r19)
     - Release 1.2 (r19)
   * - Bench, coverage, mutants (RTL)
     - pass; 99.9% and 99.5%; 96.7% and 90%
     - pass with ``bad_same_cycle``; 99.9% and 99.5%; 96.7% and 90%
   * - Throughput, rx and tx (Mbyte/s)
     - 4,665.7 and 4,664.4
     - 4,665.7 and 4,664.4
   * - Cells added, removed, resized, moved; nets rerouted (frozen)
     - none
     - 337, 104, 1, 0; 35,925
   * - Placed cells, cell area
     - 54,081, 8,862.3 um2
     - 54,314, 8,883.5 um2
   * - Setup SS, func and shift (ps)
     - +31.3 and +480.9
     - +29.6 (+28.4 before the setup repair) and +485.6
   * - Setup TT and FF, func (ps)
     - +134.6 and +173.9
     - +132.0 and +173.4
   * - Hold FF, func and shift (ps)
     - +6.3 and +6.3
     - +6.5 and +6.5
   * - Hold SS, func and shift (ps)
     - +25.0 and +25.0
     - +25.9 and +25.9
   * - Worst slew, SS and FF (ps)
     - 304.0 and 307.6
     - 293.2 and 295.5
   * - Clock insertion, core_clk latest at SS; skew (ps)
     - 300.5; 58.9
     - 304.7; 61.7
   * - IR drop, VSS and VDD
     - 2.70% (17.0 mV), 2.00%
     - 2.70% (17.0 mV), 2.00%
   * - Power (mW)
     - 142.18
     - 142.21
   * - Wire length (um), vias
     - 309,710, 559,960
     - 310,720, 555,701
   * - Router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - Sign-off
     - ``SIGNOFF PASS``, 30 passed
     - ``SIGNOFF PASS``, 31 passed, and with ``--release``, before and after the setup repair


Setup at SS
-----------

Before the repair below, setup at SS in functional mode fell from +31.3 ps to +28.4 ps, 2.9 ps,
beyond the 2 ps that the ECO may lose. Hold at FF (+6.3 to +6.5 ps in both modes) and setup in shift mode do not lose. The
worst path is the same in both releases, from ``axis_exp_tdata[42]`` through the two hold delay
cells on that port's path to ``u_transport_compare.u_skid.skid_data[42]``, far from the change::

    release 1.1 (r16)                                     release 1.2 (r19)
    0.2716 ^ ...saved_symbol[34]$_DFFE_PP_/CLK          0.2740 ^ ...g_entry[8].stored[28]$_DFF_P_/CLK
    0.7316 v input external delay                        0.7340 v input external delay
    0.9787 v hold5972/Y (HB4xp67_ASAP7_75t_R)            0.9817 v hold5972/Y (HB4xp67_ASAP7_75t_R)
    1.0059   data arrival time                           1.0091   data arrival time
    1.0372   data required time                          1.0374   data required time
    0.0313   slack (MET)                                 0.0284   slack (MET)

The port budgets count from the mean clock arrival at ``core_clk``'s registers, and that mean
rose by 2.4 ps at SS (271.6 to 274.0 ps, the reference pin moving to another register), so every
``core_clk`` input's data starts 2.4 ps later. The clock nets kept their wires, but every signal
wire beside them was routed again, and the extracted coupling of the clock nets changed with it.
The path's own cells and wires add 0.8 ps and the capture clock 0.2 ps back. The loss comes from
routing every signal net again, not from the changed logic, so the repair goes on this path only.

The setup repair
----------------

The port's path holds two HB4xp67 delay cells of RVT, put there by hold repair. Timed on r19's
ECO database with its SPEF before any change (OpenSTA, the sign-off constraints, one corner a
session), the second of them, ``hold5972``, could take a faster twin of equal size and pins::

    hold5972 as              setup SS, this path    hold FF through the cell
    HB4xp67_ASAP7_75t_R           +28.4 ps                +47.2 ps
    HB4xp67_ASAP7_75t_L           +59.7 ps                +40.7 ps
    HB4xp67_ASAP7_75t_SL          +77.7 ps                +37.1 ps

With the LVT twin the block's worst setup at SS becomes +29.6 ps (``axis_exp_tdata[50]`` to
``skid_data[50]``, whose path has the same two delay cells), then +29.7 ps in the register port.
The LVT twin is enough and keeps most hold margin. A swap between twins changes no wire, so the
repair is part of the ECO's final stage (commit 5110307): ``eco/final_pre.tcl`` runs release 1.1's
final setup and then swaps the cells that ``eco/bad_count.swaps`` lists, and stops on a master
that is not a twin in size and pins (shown on ``BUFx2_ASAP7_75t_L``). The cells_resized goal was
set to 1 before the run.

In r19's checkout, brought to commit 5110307, ``make eco-gds eco-views`` redid only the final
stage, the GDS and the views, since the ECO's routing stage had not changed::

    eco: hold5972 swapped from HB4xp67_ASAP7_75t_R to HB4xp67_ASAP7_75t_L
    eco: 1 cells swapped
    == eco_final, func, slow
    core_clk                     29.6          0.0        0      22093

The Liberty models were committed again (commit 756eca1), and the LEF still equals release 1.1's.
``make eco-signoff`` (sign-off beside the own checks on the layout and their bad inputs) then ran
in the same checkout, beside ``signoff run signoff/shumen_ule_bad_count.toml --release``::

    PASS  frozen       6 of 6 items passed, 158 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS shumen_ule_bad_count: 31 passed; not applicable: antenna, levels, faults

    cells_added 337 (at most 372)
    cells_removed 104 (at most 104)
    cells_resized 1 (at most 1)
    cells_moved 0 (at most 0)
    nets_rerouted 35925 (at most 51716)

    setup/func/SS 0.029617 ns (at least 0), axis_exp_tdata[50] to u_transport_compare.u_skid.skid_data[50]$_DFFE_PP_/D
    hold/func/FF 0.006475 ns (at least 0), u_link_tx.g_replay[0].u_replay_buffer.port_enable[2]$_SDFF_PN0_/QN to u_link_tx.g_replay[0].u_replay_buffer.g_bank[2].u_sram.u_macro/ce_in

The own checks passed again on the repaired layout and failed on each bad input, and ``make
eco-signoff`` ended with status 0. The release run ended ``SIGNOFF PASS shumen_ule_bad_count: 31
passed; not applicable: antenna, levels, faults``. The record rows, taken before the repair, hold
within the record check's bounds (setup +28.4 against +29.6 ps). Setup at SS is now 1.7 ps below
release 1.1's and hold at FF 0.2 ps above it, in both modes, so the ECO keeps its margins, and
release 1.2 is signed off (tag ``v1.2``).

r20: both releases from one clean checkout
==========================================

Run r20 is a clean checkout of commit 287816c (tag ``v1.2`` with the README's CI figure added)
built by ``make signoff THREADS=8``, not brought forward and with no step by hand
(``excerpts/r20.txt``). It took 3 h 50 min on 8 threads: release 1.1 to GDS and its views, its
sign-off and the own checks on its layout with their bad inputs; beside them the ECO, whose
detailed routing of 51,713 nets took 1 h 33 min (peak 25.2 GB) and ended with no violation and no
antenna break; then the final stage with the setup repair (``hold5972`` to its LVT twin), release
1.2's views and ``make eco-signoff``::

    SIGNOFF PASS shumen_ule: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS shumen_ule_bad_count: 31 passed; not applicable: antenna, levels, faults

Lock was judged in both. The own checks passed on both layouts and failed on each bad input.
Release 1.1's databases equal r19's, and so r15's, by md5 from ``1_synth.odb`` to
``6_final.odb``. Release 1.2's ``5_route.odb``, ``6_final.odb`` and netlist equal r19's after the
repair; its SPEF differs only in the date line, and its synthesized netlist only in the build
folder's name in the source attributes. Every view of both releases equals the committed one
(rebuilt 4 of 4 in each configuration), and every sign-off figure equals r19's.

``signoff run signoff/shumen_ule_bad_count.toml --release`` on r20's layout, in its checkout,
ended ``SIGNOFF PASS shumen_ule_bad_count: 31 passed; not applicable: antenna, levels, faults``.
The record row ``setup_slack_ns`` of release 1.2, taken before the setup repair (0.028367 ns), was
then renewed from r20's layout by ``--only slack --record`` in a clean clone of 287816c reading
r20's build folder (0.029617 ns, commit d872861; every other row already equalled r20's figures),
and the release run, in the same clone brought to d872861, passed again against the renewed row.

Not done
========

* The three new registers are off the scan chains.

