======================================================
r16 and r17: release 1.1 rebuilt, and the ECO of 1.2
======================================================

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

Every DRT-1231 so far named a pin of a net that the router had ripped up after keeping its old
wires, and none of a net whose wires were destroyed before routing. That points to pin access
being planned with the old wires of the net itself in place, so that a net which the router takes
up later can find its pin covered. The next step is to destroy every signal wire of the block and
keep the global route, which costs about as much as a full detailed routing (70 minutes on 8
threads). The nets_rerouted goal would then be set again from that method's estimate, before the
run.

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

Figures
=======

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (r16)
     - Release 1.2 (r17)
   * - Bench, coverage, mutants (RTL)
     - pass; 99.9% and 99.5%; 96.7% and 90%
     - pass with ``bad_same_cycle``; 99.9% and 99.5%; 96.7% and 90%
   * - Throughput, rx and tx (Mbyte/s)
     - 4,665.7 and 4,664.4
     - 4,665.7 and 4,664.4
   * - Cells added, removed, resized, moved (frozen, placed database)
     - none
     - 337, 104, 0, 0
   * - equiv, rtl, gatesim, structure, crossings (placed database)
     - pass (r16)
     - pass
   * - ``bad_same_cycle`` on the netlist
     - fails (RTL)
     - passes (placed database)
   * - Setup SS, func and shift (ps)
     - +31.3 and +480.9
     - not measured
   * - Hold FF, func and shift (ps)
     - +6.3 and +6.3
     - not measured
   * - IR drop, power
     - 2.70%, 142.18 mW
     - not measured
   * - DRC, LVS
     - pass, pass
     - not run

Bench, coverage and mutants on the patched copy come from ``signoff run
signoff/shumen_ule_bad_count.toml --only lock,design,bench,coverage,mutants``, whose mutants kept the
survivors of release 1.1 (``reg_port.sv:210``, formerly 205, ``event_log.sv:38`` and
``transport_compare.sv:145``). The workload's cycles (19,297) and NAC replay latency (31.72 ns) are
release 1.1's too. Of the own checks, only the four-state reset check of the RTL has been run on
the patched copy: it passed, and failed on the patched ``reg_port`` without the reset of
``reg_ack``, as it must.

Not run
=======

The ECO's routing had not finished when this record was written, so the following were not run on
release 1.2's routed layout: the final stage and GDS, the views, ``signoff run
signoff/shumen_ule_bad_count.toml`` beyond its function group and the checks above (timing,
routing, power, drop, decks, rebuilt and record, and the netlist checks again), the own
checks on the layout and the release run. No clean-checkout ``make signoff`` of both releases has
been run.
