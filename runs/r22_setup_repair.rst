=====================================================================
r22 and r23: the setup repair of release 1.3, and a clean build
=====================================================================

Run r21 left release 1.3 at +28.0 ps of func setup at SS, 3.3 ps below release 1.1's +31.3 ps,
against the 2 ps that the ECO may lose. Run r22 made the ECO's final stage again with a wider setup
repair, and run r23 built both releases from a clean checkout.

The miss
========

Every path of the block under +33.5 ps at SS, on r21's final database, is a stream input: a port
``axis_exp_tdata[N]`` to ``u_transport_compare.u_skid.skid_data[N]``, through two HB4xp67 delay
cells that hold repair put on the port's path (the input buffer between them). Next comes the first
register-to-register path, ``u_reg_port.csr_addr[3]`` to ``u_reg_port.counter[0][191]``, at
+33.5 ps. The port budgets count from ``core_clk``'s mean register arrival, which the ECO raised:
routing every signal net again raised it by 2.4 ps in release 1.2, and the shift clock balance's
two buffer inputs on the root net delay the half of the tree below it. The capture flip-flops of
these ports sit on the other half, under ``clkbuf_regs_0_core_clk``, so their paths lost setup.

The repair
==========

On each port path that the ECO left below release 1.1's worst setup at SS, the second delay cell
takes its LVT twin (HB4xp67_ASAP7_75t_L for _R), which keeps size, pins and wires, as release 1.2
did for ``axis_exp_tdata[42]`` (``hold5972``). The swaps were timed before the run in a scratch
OpenSTA session, not committed, on r21's final database with sign-off's SS and FF parasitics and
the sign-off constraints of each mode (slack in ps)::

    cell      port                 setup SS before  after   hold FF through the cell before  after
    hold5980  axis_exp_tdata[50]   +28.0            +58.3   +48.7                            +42.6
    hold5966  axis_exp_tdata[54]   +29.0            +57.8   +48.3                            +42.6
    hold5962  axis_exp_tdata[45]   +29.3            +59.6   +48.5                            +42.3
    hold5970  axis_exp_tdata[43]   +29.4            +59.9   +48.5                            +42.3
    hold5976  axis_exp_tdata[57]   +29.5            +58.2   +48.6                            +42.9
    hold5940  axis_exp_tdata[31]   +30.2            +59.6   +47.7                            +41.9
    hold5958  axis_exp_tdata[44]   +31.0            +61.0   +47.5                            +41.4

The predicted worst setup at SS was +31.8 ps (``axis_exp_tdata[30]``, untouched), and the worst
hold at FF stayed +6.3 ps, on an SRAM's ``ce_in``. The ports have no path in ``shift``. Each swap
leaves at least 41 ps of hold at FF, above the ECO's floor of 15 ps. ``eco/bad_count.swaps`` lists
the eight cells with these figures (commit 71e3e02).

r22: the final stage again
==========================

``make eco-gds`` found only the final stage's inputs changed and ran it on r21's routed ECO
database (``5_route.odb``, md5 as in ``excerpts/r22.txt``). The final stage swapped the eight cells
and its own timing read +31.8 ps of setup and +22.5 ps of hold at SS for ``core_clk``.
``make eco-signoff THREADS=6 SIGNOFF_FLAGS=--record`` then built the views, ran sign-off and the own
checks::

    FAIL  rebuilt      1 of 4 items passed, 1 s
    FAIL  goals        8 of 9 items passed, 0 s
            fail cells_resized: 8 (at most 1)
    SIGNOFF FAIL shumen_ule_bad_count (not signed off): 28 passed; failed: rebuilt, goals; not applicable: antenna, levels, faults, record

Rebuilt failed because the committed Liberty models were still r21's: the setup and hold arcs of
the repaired ports moved by up to 28 ps. Goals failed because the bound on resized cells still
counted release 1.2's single swap; commit 71e3e02 changed the swap list and not the bound. The
views were committed from r22 (``make eco-views-commit``, with the LEF still equal to release
1.1's), the bound was set to the eight swaps of the repair, and the record rows that the run wrote
were kept (commit 79eaab1). Every own check passed on r22's layout and failed on its bad input.

``signoff run signoff/shumen_ule_bad_count.toml --release`` on r22's layout at commit 79eaab1:
all 31 checks passed, rebuilt against the new views, goals against the new bound and record
against the rows that the ``--record`` run wrote::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  slack        42 of 42 items passed, 237 s
    PASS  frozen       6 of 6 items passed, 247 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS shumen_ule_bad_count: 31 passed; not applicable: antenna, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1, r15
     - Release 1.3, r21
     - Release 1.3, r22
   * - setup func SS / TT / FF (ps)
     - +31.3 / +134.6 / +173.9
     - +28.0 / +123.9 / +164.2
     - +31.8 / +123.9 / +164.2
   * - setup shift SS (ps)
     - +480.9
     - +484.6
     - +484.6
   * - hold func and shift, SS / FF (ps)
     - +25.0 / +6.3
     - +22.5 / +6.3
     - +22.5 / +6.3
   * - ``scan_clk`` in ``shift``, SS (ps)
     - 241.6 to 407.2 (165.6)
     - 249.9 to 307.7 (57.8)
     - 249.9 to 307.7 (57.8)
   * - power at TT (mW), IR drop on VSS
     - 142.18, 2.70%
     - 142.25, 2.70%
     - 142.25, 2.70%
   * - worst slew, SS (ps)
     - 304.0
     - 280.2
     - 280.2
   * - cells added / removed / resized / moved
     -
     - 340 / 104 / 1 / 0
     - 340 / 104 / 8 / 0

The ECO now gains 0.5 ps of func setup at SS on release 1.1 and keeps hold at FF, within the
2 ps that it may lose on each.

r23: a clean build
==================

Run r23 is a clean checkout of commit 71e3e02 in a folder of its own, built by ``make signoff
THREADS=8`` and brought forward to commit 79eaab1 (views, sign-off configuration and records only,
no input of the flow) before its ECO began (``excerpts/r23.txt``):

* Release 1.1: every database from ``1_synth.odb`` to ``6_final.odb`` equal to r21's by md5, its
  views rebuilt equal to the committed ones, ``SIGNOFF PASS shumen_ule: 30 passed; not
  applicable: frozen, antenna, levels, faults``, and the own checks passed and failed on each bad
  input, with ``scan_clk`` in ``shift`` failing as the listed miss at SS and FF.
* Release 1.3: the ECO session on 14 threads, beside release 1.1's sign-off, gave a ``5_route.odb``
  equal to r21's by md5 (524ba4aa5e21), after 1 h 45 min of detailed routing on a loaded machine,
  and the final stage a ``6_final.odb`` equal to r22's (411ca20733cb). The two GDS files differ by
  md5 and are equal record for record once the dates of their library and structure headers are
  blanked (a scratch comparison, not committed).
* The run was stopped while it wrote release 1.3's views, for lack of time, so
  ``make eco-signoff`` did not run in r23. Its inputs but the views are r22's byte for byte, and
  r22's views passed rebuilt against the committed ones.
