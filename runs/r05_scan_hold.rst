===============================================
Scan hold repair: trials on the r05 placement
===============================================

Hold repair after the tree put 10,910 buffers into r05 (10,910 at the tree stage and 353 more at
global route, 11,263 in the routed database), a fifth of the block's cells. The trials below rebuilt
the tree of r05's placement (the r03 placement of the frozen RTL) with the tree stage of the flow and
changed only how the chains are stitched and which cells hold repair may use.

Cause
=====

Of the 8,725 strings of hold buffers in the routed r05 database, 7,126 end on a scan input (``SI`` of
``SDFHx1`` and ``SDFHx2``), and the rest on functional data pins. 6,683 strings have one ``BUFx2``,
1,609 have two, 377 three, 49 four and 7 five. The check they fix is the ``SI`` hold of the
scan flip-flop at FF, timed by ``scan_clk`` in the flow's constraints, which hold both modes with
``scan_en`` free. Each hop needs its launch flip-flop's clock-to-``QN`` (about 27 ps at FF) to cover
the library hold time (about 5 ps), the 8 ps of hold uncertainty, the flow's 15 ps hold margin and
the clock skew between the two flip-flops. The chains were stitched by placement, in bands of 40
rows before the tree existed, so neighbours in a chain sat on different leaves, and a hop between
two leaves took one to five buffers of 12 to 14 ps each at FF. One such hop, routed
and extracted (``excerpts/r05_scan_hold_trials.txt``)::

    152.3  u_tx_fifo.entry[506]$_DFF_P_/CLK
    179.1  u_tx_fifo.entry[506]$_DFF_P_/QN
    192.8  hold15567/Y (BUFx2_ASAP7_75t_R)
    204.7  hold7559/Y (BUFx2_ASAP7_75t_R)
    180.2  u_link_tx.u_pa_packer.fifo_word[9]$_DFF_P_/CLK, capture clock
      4.9  library hold time, 8.0 uncertainty, slack +11.6

Fix
===

``flow/cts_post.tcl`` now takes the chains apart once the tree is built and stitches them again
(``flow/scan_stitch.tcl``): within each clock tree the flip-flops run leaf net by leaf net, the
leaves serpentine by their centres, so that only one hop a leaf sees the skew between two leaves.
Hold repair may then use the ``HB*xp67`` delay cells, which the platform's ``*xp*`` pattern bars,
so a hop that lacks 30 ps takes one cell. In the first trial the lockup latches stood beside the
next tree's first flip-flop, and one latch's clock arrived at 482 ps, 130 ps after every other
core_clk sink. They now stand beside the last flip-flop of the tree that clocks them.

.. list-table::
   :header-rows: 1

   * - Tree stage on the r05 placement
     - Hold endpoints before repair
     - Worst hold before repair (ps)
     - Hold cells inserted
     - core_clk WNS, SS (ps)
     - Worst hold, FF (ps)
     - core_clk max insertion (ps)
   * - r05, stitched at placement
     - 8,058
     - -84.8
     - 10,910 BUFx2
     - +11.9
     - +13.3
     - 346.2
   * - Trial 1, leaf by leaf, BUFx2
     - 2,116
     - -79.4
     - 3,530 BUFx2
     - not read
     - not read
     - not read
   * - Trial 2, leaf by leaf, delay cells free
     - 2,116
     - -79.4
     - 2,118 (2,115 HB4xp67)
     - +9.1
     - +12.1
     - 482.2 (one lockup latch)
   * - Trial 3, as trial 2 with the latches beside their tree (commit 756239a)
     - 2,113
     - -79.4
     - 2,115 (2,112 HB4xp67)
     - +7.6
     - +12.1
     - 346.2

The figures after repair come from the flow's stage report, on wires estimated from placement, with
the constraints of the ``func`` mode. Hold in the ``shift`` mode was not read in these trials, since
OpenSTA passes no clock edge through a clock gate whose test enable is held at 1; signoff reads it on
the full run. The worst hold endpoint before repair is the same elastic buffer entry of lane 0 in
every trial and was not diagnosed further. Run r06 takes the fix from its placement on.
