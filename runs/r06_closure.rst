=====================================
r06: closure run from a clean checkout
=====================================

Run r06 builds the frozen RTL (commit b69f9da) from a clean checkout with ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record``, through synthesis, the floorplan with the frozen outline and the
whole grid, placement, the tree with the chains stitched again leaf by leaf, global and detailed
routing, the clock tree ECO and the final stage, then the views, the whole ``signoff`` run and the
own checks. Its flow is that of commit ef8ea1c. Two attempts stopped before routing ended, and each
cause was fixed before the next.

Attempts
========

.. list-table::
   :header-rows: 1

   * - Attempt
     - Flow commit
     - Stopped at
     - Cause
     - Fix
   * - r06a
     - 756239a
     - tree stage, ``ODB-0440 Attempt to connect iterm scan_lockup_6_0/Q to a null net``
     - placement had buffered a lockup latch's output, so the latch's net outlived the latch and its
       name could not be taken again when the chains were stitched again
     - d9682ce: loadless buffers and latches are removed back to the driving flip-flop, and every
       chain ends on a flip-flop with a synchronous reset
   * - r06b
     - d9682ce
     - detailed routing, stopped by hand after 7 minutes
     - core_clk read 368.2 ps of insertion and 97.0 ps of skew after the tree (381.5 and 102.5 at
       global route), set by the 23 CPort table entries, whose gates sit at a leaf with two buffer
       levels below them
     - 94d3518: the root buffer below each gate is taken out, late gates hang one level higher,
       early leaves are padded
   * - r06
     - 94d3518, then ef8ea1c for the clock tree ECO
     - GDS and the whole sign-off run
     - core_clk skew 84.4 ps on extracted wires after routing
     - ef8ea1c: the clock tree ECO swaps the late gated branches to SLVT in place

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - core_clk WNS, SS (ps)
     - Worst hold, FF (ps)
     - core_clk insertion / skew, SS (ps)
     - Worst rx skew, SS (ps)
     - Hold cells
   * - Tree (estimated wires)
     - +10.2
     - +11.1
     - 354.6 / 65.1
     - 38.6
     - 1,990 endpoints mended, mostly with HB4xp67
   * - Global route
     - +10.1
     - +14.8
     - 375.3 / 79.6
     - 40.8
     - 67 more BUFx2
   * - Routed, extracted, before the ECO
     - +18.0
     - +6.9
     - 327.4 / 84.4
     - 39.6
     -
   * - Routed, extracted, after the ECO
     - +18.0
     - +6.9
     - 306.0 / 63.0
     - 39.6
     -

Global routing ended with no overflow on any layer. Detailed routing took 97 minutes on 8 threads
(26 GB) and converged to 0 violations (16,843, 1,770, 1,000, then 3 and 0), with no antenna
violation. The run's logs are in the build folder, and the lines quoted here are in
``excerpts/r06_flow.txt``.

The chains were stitched again after the tree (``scan: flip-flops ordered leaf by leaf over 1748
leaf nets``), and hold repair after the tree found 1,990 endpoints to mend against 8,058 in r05.
The routed database holds 2,098 (2,010 HB4xp67 and 88 BUFx2) hold cells, against 11,263 in r05.

Clock tree ECO
==============

Routed and extracted, the CPort table entries still arrived up to 52 ps after core_clk's mean, and
skew read 84.4 ps against the limit of 80. ``flow/clock_eco.tcl`` extracts the routed block, swaps
each clock gate whose sinks arrive more than 25 ps after their clock's mean, and the buffers below
it, to SLVT, which leaves every footprint, pin and wire in place, and the final stage then extracts
the block again and writes the GDS::

    eco: before core_clk min  243.0  mean  275.5  max  327.4  skew  84.4
    eco: 225 clock gates and buffers swapped to SLVT
    eco: after  core_clk min  243.0  mean  272.8  max  306.0  skew  63.0

Sign-off
========

The whole ``signoff run`` with ``--record`` ran on the r06 layout after the first version of the
clock tree ECO, at commit 753d8c6 of the configuration (``excerpts/r06_signoff.txt``)::

    SIGNOFF FAIL shumen_ule (not signed off): 24 passed; failed: routing, drc, lvs;
    open: electrical, rebuilt

Setup met at every corner (func +18.0 ps SS, +170.6 ps FF; shift +480.5 ps SS), hold met in both
modes (+6.9 ps at FF), clocks, IR (2.70% on VSS), crossings, equivalence, the RTL comparison,
gate-level simulation, bench, coverage (99.9% and 99.5%) and mutants (93.3% and 90%) passed.
Detailed routing had ended with no violation and the GDS before the ECO passed lvs, but after the
ECO 8 M2 wires of the database were missing from the GDS, and the routing and drc checks counted
30,299 and 19,363 violations. The ECO had written its database in the session in which it
extracted the wires. It now writes only a list of swaps there and makes them on the routed
database as read (``flow/clock_eco_apply.tcl``): on the same routed r06 database, rebuilt through the final stage, signoff passed routing, drc, clocks and slack, and lvs found the GDS whole (its only failure was the pending row for the missing wires, now removed), in a run of those checks and electrical (``excerpts/r06_eco_corrected_signoff.txt``).

Electrical left two misses, both in ``signoff/pending``: 17 pins of one placement buffer's net
(``place5526``, BUFx10, 83 loads, 79 fF) reach 326.8 ps at FF against their 320 ps limit, and
``scan_in[0]`` meets its chain with no buffer, since the stitching after the tree takes the port's
own net when it has no buffer.

The own checks on the same layout (``excerpts/r06_own_checks.txt``) all passed: clocks at SS and
FF (core_clk 306.0 ps and 63.0 ps at SS), the Gray buses (34.0 ps of skew and 315.2 ps of delay at
worst, SS), SLVT 3.77%, utilization over the L 52.84% at the floorplan and 55.55% routed, the scan
shift through all 8 chains of the final netlist, and the four-state runs of the RTL and the final
netlist, in which ``scan_out`` is now known after reset.
