================================================
r05: clock tree and routing on the frozen RTL
================================================

Run r05 carries the r03 placement of the frozen RTL (commit b69f9da) through the clock tree, global route and detailed route, with the flow of commit 6f4a1c3, on 8 threads, and then through the upper grid ECO of commit 976e70b to the GDS.

The first attempt at the tree read +12.3 ps of setup in the flow, while the stage report, which reads the same database and constraints, read -7.5 ps on the stream inputs (``axis_stim_tvalid`` to ``u_link_tx.u_stim_skid``). Each port budget counts from the register whose clock arrival is nearest the mean, and the flow chose that register before wires were estimated, about 20 ps early. ``flow/cts_post.tcl`` now estimates the wires before it reads the constraints. A second ``read_sdc`` in the same session stopped on ORD-2018, so the constraints are read once. The setup repair also runs 10 ps past zero (``SETUP_SLACK_MARGIN``), since r04 lost 4.4 ps from global route to extraction.

.. list-table::
   :header-rows: 1

   * - Stage
     - core_clk WNS, SS (ps)
     - Worst hold, SS / FF (ps)
     - Overflow
   * - After the tree, budgets chosen without wires
     - -7.5 (43 endpoints)
     - +27.0 / +3.5
     - not run
   * - After the tree, budgets chosen on estimated wires
     - +11.9
     - +27.0 / +13.3
     - not run
   * - Global route
     - +11.0
     - +18.7 / +14.8
     - 0 on every layer

The clock trees at global route, slow corner, from the stage report (``excerpts/r05_cts_global_route.txt``):

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Max insertion (ps)
     - Skew (ps)
   * - core_clk
     - 10,507 with 19 SRAMs
     - 360.5
     - 80.5
   * - rx_clk0 to rx_clk3
     - 383 each
     - 221.3 to 264.4
     - 57.6 to 77.1
   * - tx_clk
     - 221
     - 149.4
     - 9.8

These are estimates from global-route parasitics. In r04 the same tree read 308.8 ps and 55.7 ps once extracted from routing, so the routed figures decide against the 350 ps and 80 ps limits. Hold repair added 10,910 buffers at the tree and 353 at global route, most of them on scan inputs between neighbouring flip-flops, as in r04.

Detailed routing took 91 minutes on 8 threads (24 GB) and converged to 0 violations (16,911, 1,764, 1,070, 6, 6, 0). The upper grid ECO (``flow/grid_eco.tcl``) then redrew M8 and M9, and the final stage extracted the layout and wrote the GDS. The flow's final report with the extracted parasitics, one corner loaded at a time (``excerpts/r05_routed_timing.txt``):

.. list-table::
   :header-rows: 1

   * - Stage
     - core_clk WNS, SS (ps)
     - Worst hold, SS / FF (ps)
     - core_clk insertion max / skew, SS (ps)
     - Worst rx skew, SS (ps)
   * - Global route
     - +11.0
     - +18.7 / +14.8
     - 360.5 / 80.5
     - 77.1
   * - Routed and extracted
     - +25.1
     - +27.8 / +5.6
     - 309.4 / 71.0
     - 68.1

Setup gained 14 ps from global route to extraction, as the tree's estimate at global route was pessimistic. The macros are clocked 7.7 ps ahead of the registers around them. Signoff read the same +25.1 ps and +5.6 ps, met setup and hold in the shift mode too, and read 2.1% of drop on VDD and 2.7% on VSS with the ECO's straps (``excerpts/r05_signoff_layout.txt``, ``excerpts/r05_signoff_ir.txt``).

Upper grid ECO
==============

The whole signoff run on r04 (``excerpts/r04_signoff.txt``) read 8.7% of static drop on VDD and 11.8% on VSS at SS, against 3%, worst at the replay buffers in the lower right corner, with the supply fed under bumps on a 43.2 um grid per rail. Fed over every M9 pin instead, the same layout still dropped 3.0% and 3.7%, so the M8 and M9 mesh (1.6 um straps at 21.6 um, 0.4 ohm a square in sign-off) was too thin both across the block and above the macros. The block drew 142 mW, of which 121 mW are the macros (the Liberty's 3.36 mW and the limits' 3 mW each).

``flow/grid_eco.tcl`` rebuilds the grid on the routed database with M8 and M9 straps of 2.0 um (the M8 width limit) at 5.4 um. On a copy of the r04 layout, signoff's power and ir checks then read 2.1% on VDD and 2.7% on VSS with the same bumps, and its routing and grid checks passed. Its drc check found no marker beyond the stock blocks' 45,486, but failed the comparison of GDS and database, because that trial kept the GDS of r04. The rebuild dropped 18 vias between M5 and M6 above the macros where routed wires now stand (PDN-0195).
