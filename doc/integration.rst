=============================
Shumen-ULE integration notes
=============================

Shumen-ULE is one flat hard block, ``shumen_ule``, placed beside its M-PHY with
the PHY's digital section in the notch of its L outline. The tester ASIC
carries four of them, one per test site, each built with ``CPORT_COUNT`` at 23.
This guide tells you how to place, connect, clock, constrain, test and power
the block in the chip. The ports and registers are specified in the Shumen-ULE
interface document, and the floorplan and clocking in the Shumen-ULE design
plan.

Every figure here names the run it comes from. The committed views of release
1.1 and the pin and insertion tables were written from run r11e, and runs r14
and r15, the layout of release 1.1, built the same views byte for byte. The
other tables are r15's (see the README for its sign-off verdict), but for the
``scan_clk`` table, which is release 1.3's.

Release 1.3
===========

Release 1.3 changes two things for the chip. ``RX_FRAMES_BAD`` counts every bad
frame, two in one core cycle included (interface document, Counters), as
release 1.2 does. ``scan_clk`` in ``shift`` meets the insertion and skew limits
of every clock, since each clock mux now takes it from high enough up the
``core_clk`` tree that the rx and tx trees arrive within the ``core_clk``
tree's window (see Clocks). Both are made by one ECO on release 1.1's layout,
which passes sign-off as release 1.3 (see the release notes). Its views, built by ``make
eco-views`` from run r22's ECO database, are committed under their own names:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - View
     - Release 1.3 against release 1.1
   * - ``views/shumen_ule_1.3.lef``
     - Equal byte for byte: outline, pins, obstructions and supply straps are
       release 1.1's
   * - ``views/shumen_ule_1.3_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - The same 561 pins, 2 power pins and 865 timing groups. Pin
       capacitances and arcs move by a few percent, since the ECO routed
       every signal net again. Area 15,762.7 um2 against 15,740.6 um2
   * - Netlist
     - 54,336 instances (54,317 cells and 19 SRAMs) against 54,100. The three
       new registers are on no scan chain, and the eight chains are release
       1.1's
   * - Power
     - 142.25 mW on the workload at TT against 142.18 mW

The pin and functional insertion tables below are release 1.1's. For release
1.3, core_clk's latest insertion at SS is 307.7 ps against 300.5 ps and its
skew 57.8 ps against 58.9 ps (own check ``clock-tree`` on r22's layout). Its
mean register arrival from the pin at SS is 230.6 ps against 226.9 ps (the
timing model sessions of r22 and r11e), so the interface budgets, which count
from it, start 3.7 ps later at SS. The ``scan_clk`` table is release 1.3's.

Hand-off views
==============

``make views`` writes every view from the routed database into
``build/shumen_ule/views``, after bringing the flow up to date. To take the
views of another run's database as it stands, name its files and an output
folder, for example::

    make views VIEWS_ODB=RUN/6_final.odb VIEWS_GDS=RUN/6_final.gds \
               VIEWS_SPEF=RUN/6_final.spef VIEWS_DIR=build/RUN_views

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - View
     - Files
     - Contents
   * - GDS
     - ``shumen_ule.gds``
     - The flow's GDS. The SRAMs are the kit's fakeram models, which have no
       layout, so your memory views must take their place.
   * - LEF abstract
     - ``shumen_ule.lef``, committed as ``views/shumen_ule.lef``
     - Outline, signal pins, obstructions on M1 to M7 over the L, and the
       supply pins ``VDD`` and ``VSS`` on the M8 and M9 straps
   * - Liberty
     - ``shumen_ule_SS.lib``, ``_TT.lib`` and ``_FF.lib``, committed under
       ``views/``
     - Timing model of the ``func`` mode at each corner
   * - Netlist
     - ``shumen_ule.v``
     - Verilog of the routed block with the scan chains stitched, without
       filler, tap and decap cells
   * - SPEF
     - ``shumen_ule_SS.spef``, ``_TT.spef`` and ``_FF.spef``
     - Parasitics of the routed block, one file per corner name
   * - SDC
     - ``shumen_ule_func.sdc`` and ``shumen_ule_shift.sdc``
     - The block's constraints of each mode, as read on the routed database
   * - Sums
     - ``shumen_ule.md5``
     - MD5 sum of every view of one complete build

The corners are those of the kit's standard cell libraries.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Corner
     - Supply
     - Temperature
   * - SS
     - 0.63 V
     - 100 C
   * - TT
     - 0.70 V
     - 25 C
   * - FF
     - 0.77 V
     - 0 C

Timing models
-------------

Each model is written by OpenROAD's ``write_timing_model`` in a session of its
own, with only that corner's libraries loaded. With several corners in one
session the fast model would take the slow corner's clock-to-output, which
hides hold misses at the chip level. The models leave out the SDC's port
driver and load, because the writer would otherwise count the clock port's
driving cell (about 25 ps) into every arc.

A model holds setup and hold arcs for every synchronous input, clock-to-output
arcs, and a least and a greatest clock tree path on each clock pin. ``VDD``
and ``VSS`` are power pins. The resets and the register port are
asynchronous, and the writer turns their one-period bound into setup arcs.
Time them as asynchronous inputs at the chip level (see Interface budgets).
``test_mode``, ``scan_en`` and ``tkeep[0]`` of both streams have no arc. There
is no model of the ``shift`` mode.

The SRAM macros have only a typical view, which serves every corner with a
derate of 10%. Paths through the SRAMs are internal to the block, but the
models' figures rest on that view wherever such a path sets them, so treat
them as estimates.

Parasitics
----------

The kit's extraction rules (``rcx_patterns.rules`` of the ASAP7 platform)
hold one RC corner. Sign-off extracts once and times the slow, typical and
fast corners on that one extraction, so ``make views`` copies the flow's SPEF
under each corner name. The three SPEF files are equal, and they equal
sign-off's own extraction of r15 apart from the date in the header.

Checks and committed views
--------------------------

``make views`` reads its outputs back in a fresh OpenROAD session and fails
if a session fails or any view is missing or empty. The check compares the
LEF, the netlist and the timing models with the database and traces the scan
chains. It reported the following for r15.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - r15
   * - Outline
     - 196.56 x 196.56 um bounding square, the L as two rectangles
   * - Signal pins
     - 561, 411 on M5 and 150 on M4, each with the database's layer and shape
   * - Obstructions
     - M1 to M7 only, each covering exactly the L and nothing of the notch
   * - Supply pins
     - ``VDD`` with 36 straps on M8 and 36 on M9, ``VSS`` with 36 on M8 and
       37 on M9, exactly the database's
   * - Netlist
     - 54,100 instances (54,081 cells and 19 SRAMs), no filler, tap or decap
   * - Scan chains
     - 8 chains traced from ``scan_in`` to ``scan_out`` (see Scan)
   * - Timing models
     - 561 pins, 2 power pins and 865 timing groups each

``make views-bad`` shows the same check failing on damaged copies of the
views. ``make views-commit VIEWS_RUN=r11e`` checks the sums of a complete
build, copies the LEF and the three models into ``views/``, and writes the pin
and insertion tables of this guide from them. Each committed view starts with
a header that names ``make views`` and ``flow/views.tcl``, and holds no date,
so two builds from one database are equal byte for byte. Sign-off's
``rebuilt`` check compares the committed views with a new build.

Outline and pins
================

The outline is an L of three squares of side S in a bounding square of side
D = 2S, with the notch at the lower left. With the origin at the lower left of
the bounding square, the L has the corners (S, 0), (D, 0), (D, D), (0, D),
(0, S) and (S, S).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - r15
   * - S
     - 98.28 um
   * - D
     - 196.56 um
   * - Area of the L
     - 28,976.9 um2
   * - Signal pins
     - 561, of which 255 on the top edge, 156 on the notch's top edge and 150
       on the notch's right edge

The LEF gives the bounding square as the block's size and the L by its
obstructions, which leave the notch open to your routing on every layer. The
kit's technology LEF has no OVERLAP layer, so the L cannot be given as a
placement outline. A placer that takes the block as its bounding square keeps
cells out of the notch, and you must then free the notch in your tool.

Each signal pin is a 0.024 x 0.192 um shape centered on its edge, so it reaches
0.096 um past the outline. Leave that room along the three pin edges. The pin
table below is generated by ``scripts/views_tables.py`` from the committed LEF
abstract. For a pin on a horizontal edge the position along the edge is x,
and for one on a vertical edge it is y.

.. pin table generated by scripts/views_tables.py, do not edit

Pins of the r11e abstract, at the center of each pin shape:

.. list-table::
   :header-rows: 1
   :widths: 30 10 14 8 10 14 14

   * - Pins
     - Direction
     - Edge
     - Layer
     - Edge at (um)
     - From (um)
     - To (um)
   * - ``axis_exp_tdata[63:0]``
     - input
     - top
     - M5
     - 196.560
     - 98.556
     - 130.812
   * - ``axis_exp_tkeep[7:0]``
     - input
     - top
     - M5
     - 196.560
     - 131.292
     - 134.892
   * - ``axis_exp_tlast``
     - input
     - top
     - M5
     - 196.560
     - 135.420
     - 135.420
   * - ``axis_exp_tuser``
     - input
     - top
     - M5
     - 196.560
     - 135.900
     - 135.900
   * - ``axis_exp_tvalid``
     - input
     - top
     - M5
     - 196.560
     - 136.428
     - 136.428
   * - ``axis_exp_tready``
     - output
     - top
     - M5
     - 196.560
     - 136.956
     - 136.956
   * - ``core_rst_n``
     - input
     - top
     - M5
     - 196.560
     - 137.436
     - 137.436
   * - ``test_mode``
     - input
     - top
     - M5
     - 196.560
     - 137.964
     - 137.964
   * - ``scan_en``
     - input
     - top
     - M5
     - 196.560
     - 138.492
     - 138.492
   * - ``scan_in[7:0]``
     - input
     - top
     - M5
     - 196.560
     - 138.972
     - 142.572
   * - ``scan_out[7:0]``
     - output
     - top
     - M5
     - 196.560
     - 143.100
     - 146.652
   * - ``core_clk``
     - input
     - top
     - M5
     - 196.560
     - 147.420
     - 147.420
   * - ``axis_stim_tdata[63:0]``
     - input
     - top
     - M5
     - 196.560
     - 148.092
     - 167.340
   * - ``axis_stim_tkeep[7:0]``
     - input
     - top
     - M5
     - 196.560
     - 167.628
     - 169.788
   * - ``axis_stim_tlast``
     - input
     - top
     - M5
     - 196.560
     - 170.076
     - 170.076
   * - ``axis_stim_tuser``
     - input
     - top
     - M5
     - 196.560
     - 170.412
     - 170.412
   * - ``axis_stim_tvalid``
     - input
     - top
     - M5
     - 196.560
     - 170.700
     - 170.700
   * - ``axis_stim_tready``
     - output
     - top
     - M5
     - 196.560
     - 171.036
     - 171.036
   * - ``reg_req``
     - input
     - top
     - M5
     - 196.560
     - 171.324
     - 171.324
   * - ``reg_write``
     - input
     - top
     - M5
     - 196.560
     - 171.612
     - 171.612
   * - ``reg_ack``
     - output
     - top
     - M5
     - 196.560
     - 171.948
     - 171.948
   * - ``reg_addr[15:0]``
     - input
     - top
     - M5
     - 196.560
     - 172.236
     - 176.844
   * - ``reg_wdata[31:0]``
     - input
     - top
     - M5
     - 196.560
     - 177.132
     - 186.636
   * - ``reg_rdata[31:0]``
     - output
     - top
     - M5
     - 196.560
     - 186.924
     - 196.428
   * - ``rmmi_rx0_data[31:0]``
     - input
     - notch top
     - M5
     - 98.280
     - 0.300
     - 21.756
   * - ``rx_rst_n0``
     - input
     - notch top
     - M5
     - 98.280
     - 10.380
     - 10.380
   * - ``rx_clk0``
     - input
     - notch top
     - M5
     - 98.280
     - 11.004
     - 11.004
   * - ``rmmi_rx0_burst``
     - input
     - notch top
     - M5
     - 98.280
     - 11.676
     - 11.676
   * - ``rmmi_rx0_kflag[3:0]``
     - input
     - notch top
     - M5
     - 98.280
     - 22.380
     - 24.252
   * - ``rmmi_rx1_data[31:0]``
     - input
     - notch top
     - M5
     - 98.280
     - 24.876
     - 46.284
   * - ``rx_rst_n1``
     - input
     - notch top
     - M5
     - 98.280
     - 34.956
     - 34.956
   * - ``rx_clk1``
     - input
     - notch top
     - M5
     - 98.280
     - 35.580
     - 35.580
   * - ``rmmi_rx1_burst``
     - input
     - notch top
     - M5
     - 98.280
     - 36.204
     - 36.204
   * - ``rmmi_rx1_kflag[3:0]``
     - input
     - notch top
     - M5
     - 98.280
     - 46.956
     - 48.828
   * - ``rmmi_rx2_data[31:0]``
     - input
     - notch top
     - M5
     - 98.280
     - 49.452
     - 70.860
   * - ``rx_rst_n2``
     - input
     - notch top
     - M5
     - 98.280
     - 59.532
     - 59.532
   * - ``rx_clk2``
     - input
     - notch top
     - M5
     - 98.280
     - 60.156
     - 60.156
   * - ``rmmi_rx2_burst``
     - input
     - notch top
     - M5
     - 98.280
     - 60.780
     - 60.780
   * - ``rmmi_rx2_kflag[3:0]``
     - input
     - notch top
     - M5
     - 98.280
     - 71.484
     - 73.404
   * - ``rmmi_rx3_data[31:0]``
     - input
     - notch top
     - M5
     - 98.280
     - 74.028
     - 95.436
   * - ``rx_rst_n3``
     - input
     - notch top
     - M5
     - 98.280
     - 84.108
     - 84.108
   * - ``rx_clk3``
     - input
     - notch top
     - M5
     - 98.280
     - 84.732
     - 84.732
   * - ``rmmi_rx3_burst``
     - input
     - notch top
     - M5
     - 98.280
     - 85.356
     - 85.356
   * - ``rmmi_rx3_kflag[3:0]``
     - input
     - notch top
     - M5
     - 98.280
     - 96.060
     - 97.980
   * - ``rmmi_tx0_data[31:0]``
     - output
     - notch right
     - M4
     - 98.280
     - 0.348
     - 20.940
   * - ``rmmi_tx0_kflag[3:0]``
     - output
     - notch right
     - M4
     - 98.280
     - 21.564
     - 23.580
   * - ``rmmi_tx0_burst``
     - output
     - notch right
     - M4
     - 98.280
     - 24.252
     - 24.252
   * - ``rmmi_tx1_data[31:0]``
     - output
     - notch right
     - M4
     - 98.280
     - 24.876
     - 44.412
   * - ``rmmi_tx1_kflag[3:0]``
     - output
     - notch right
     - M4
     - 98.280
     - 45.036
     - 46.956
   * - ``rmmi_tx1_burst``
     - output
     - notch right
     - M4
     - 98.280
     - 47.580
     - 47.580
   * - ``tx_rst_n``
     - input
     - notch right
     - M4
     - 98.280
     - 48.204
     - 48.204
   * - ``tx_clk``
     - input
     - notch right
     - M4
     - 98.280
     - 48.828
     - 48.828
   * - ``rmmi_tx2_data[31:0]``
     - output
     - notch right
     - M4
     - 98.280
     - 49.452
     - 70.044
   * - ``rmmi_tx2_kflag[3:0]``
     - output
     - notch right
     - M4
     - 98.280
     - 70.716
     - 72.732
   * - ``rmmi_tx2_burst``
     - output
     - notch right
     - M4
     - 98.280
     - 73.356
     - 73.356
   * - ``rmmi_tx3_data[31:0]``
     - output
     - notch right
     - M4
     - 98.280
     - 74.028
     - 94.620
   * - ``rmmi_tx3_kflag[3:0]``
     - output
     - notch right
     - M4
     - 98.280
     - 95.292
     - 97.260
   * - ``rmmi_tx3_burst``
     - output
     - notch right
     - M4
     - 98.280
     - 97.932
     - 97.932

.. End of the pin table

``VDD`` and ``VSS`` are the M8 and M9 straps, 2.0 um wide at a pitch of 5.4
um per net, over the whole L. With only 0.7 um between them, they leave no
room on M8 and M9 for your wiring across the block.

Clocks
======

The six functional clocks are asynchronous to one another.

.. list-table::
   :header-rows: 1
   :widths: 14 12 16 10 48

   * - Clock
     - Port
     - Frequency
     - Mode
     - What the chip provides
   * - ``core_clk``
     - ``core_clk``
     - 1.2 GHz (833.3 ps)
     - ``func``
     - The tester's core clock. Balance your tree against the block's
       insertion, so that the pattern engine's flip-flops and the block's
       stream registers are clocked together.
   * - ``rx_clk0`` to ``rx_clk3``
     - ``rx_clkN``
     - 291.52 MHz (3,430.3 ps)
     - ``func``
     - The PHY's recovered clock of lane N, forwarded with the lane's data.
       It is not balanced. Route it with its lane's data, since the receive
       window is taken at the block's pins.
   * - ``tx_clk``
     - ``tx_clk``
     - 291.52 MHz (3,430.3 ps)
     - ``func``
     - The PHY's transmit symbol clock. It is not balanced, since the
       transmit outputs are timed to ``tx_clk`` at the block's pin.
   * - ``scan_clk``
     - ``core_clk``
     - 100 MHz (10 ns)
     - ``shift``
     - The tester's scan clock, on the ``core_clk`` pin. It reaches all six
       trees through the block's clock muxes.

The insertion that your tree must balance against is the clock tree path of
each clock pin, which the timing models give as ``min_clock_tree_path`` and
``max_clock_tree_path``. The stream budgets count from the register whose
clock arrival is nearest the mean arrival of ``core_clk``. The table below is
generated by ``scripts/views_tables.py`` from the committed models and the
logs of the sessions that wrote them, which measured the mean from the pin
with no driving cell.

.. insertion table generated by scripts/views_tables.py, do not edit

Mean register arrival, and the least and greatest clock tree path in parentheses, from the clock pin on a rising edge, from the r11e timing models and their sessions:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Clock pin
     - SS, r11e (ps)
     - TT, r11e (ps)
     - FF, r11e (ps)
   * - ``core_clk``
     - 226.9 (192.2 to 261.3)
     - 177.9 (151.2 to 207.6)
     - 150.6 (128.2 to 179.4)
   * - ``rx_clk0``
     - 154.0 (121.7 to 170.4)
     - 110.9 (87.9 to 121.9)
     - 87.3 (69.4 to 95.8)
   * - ``rx_clk1``
     - 151.8 (119.5 to 169.1)
     - 109.3 (87.3 to 121.0)
     - 86.1 (69.3 to 95.1)
   * - ``rx_clk2``
     - 152.1 (119.6 to 169.5)
     - 109.5 (86.9 to 121.6)
     - 86.3 (68.8 to 95.8)
   * - ``rx_clk3``
     - 152.9 (119.8 to 170.2)
     - 110.1 (87.1 to 121.8)
     - 86.7 (69.0 to 95.7)
   * - ``tx_clk``
     - 116.7 (107.6 to 124.5)
     - 86.1 (79.7 to 91.6)
     - 69.1 (63.6 to 73.8)

.. End of the insertion table

The ``core_clk`` figures include the 19 SRAM clock pins, whose load comes from
the typical-only view.

In ``shift``, ``scan_clk`` on the ``core_clk`` pin reaches all six trees, the
rx and tx trees through the clock muxes. Balance the tester's scan clock
against the insertion below. It is measured in the same way, from the pin with
no driving cell, by ``make eco-views`` in a session per corner with the
``shift`` constraints, and written by ``scripts/shift_insertion_table.py``.

.. scan clock table generated by scripts/shift_insertion_table.py, do not edit

Mean register arrival of ``scan_clk`` in ``shift``, and the earliest and latest arrival at a register or macro clock pin in parentheses, from the ``core_clk`` pin with no driving cell on a rising edge, over all 12,263 sinks of the six trees, from the layout of release 1.3 (run r22):

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Clock pin
     - SS, r22 (ps)
     - TT, r22 (ps)
     - FF, r22 (ps)
   * - ``core_clk`` (``scan_clk``)
     - 225.4 (186.7 to 274.7)
     - 177.0 (144.3 to 218.5)
     - 150.0 (120.8 to 187.7)

.. End of the scan clock table

Resets
======

Every reset is active low and asynchronous at the pin. The block synchronizes
each one in every clock domain that it clears, and releases it on the second
edge of that domain's clock. The lengths follow from the design plan (Resets,
Minimum lengths), and what each reset does is given in the Shumen-ULE
interface document (Resets).

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Reset
     - Minimum low time
     - Note
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles, including 3 ``tx_clk`` rising edges
     - Also holds the transmit side in reset
   * - ``tx_rst_n``
     - 3 ``tx_clk`` rising edges and 16 ``core_clk`` cycles
     - Replays every unacknowledged frame after release
   * - ``rx_rst_n0`` to ``rx_rst_n3``
     - 3 ``rx_clkN`` rising edges and 16 ``core_clk`` cycles
     - If ``rx_clkN`` is stopped, hold the reset until it has given 3 edges

You may assert the resets together and release them in any order. The
transmit side stays idle until both ``core_rst_n`` and ``tx_rst_n`` are high,
and each lane waits for both ``core_rst_n`` and its own ``rx_rst_nN``.
Releasing ``tx_rst_n`` after ``core_rst_n`` starts no replay, because a core
reset leaves nothing to replay. In ``shift``, ``test_mode`` holds every
internal reset inactive, so the reset pins are free.

Interface budgets
=================

The budgets below are the block's constraints of the ``func`` mode and the
limits that sign-off holds them to. The RMMI budgets are taken at the block's
pins. The stream and scan budgets count from the mean register arrival of
their clock.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Ports
     - Reference
     - Budget
   * - ``rmmi_rxN_*``
     - ``rx_clkN`` at the pin
     - Data changes between 200 ps and 1,550 ps after a rising edge (input
       delay 200 ps min and 1,550 ps max)
   * - ``rmmi_txN_*``
     - ``tx_clk`` at the pin
     - 1,550 ps of output delay for the PHY's setup and your wiring, and
       100 ps of hold (output delay -100 ps min)
   * - Stream inputs (``axis_*_tdata``, ``tkeep``, ``tlast``, ``tuser``,
       ``tvalid``)
     - ``core_clk``, mean register arrival
     - 460 ps of input delay max, 0 min
   * - ``axis_stim_tready``, ``axis_exp_tready``
     - ``core_clk``, mean register arrival
     - 460 ps of output delay max, 0 min
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - none
     - Settle within 833 ps of the pin, no hold check
   * - ``reg_ack``, ``reg_rdata``
     - none
     - Reach the pin within 833 ps, no hold check
   * - Resets
     - none
     - Settle within 833 ps of the pin, no hold check
   * - ``scan_in``, ``scan_out`` in ``shift``
     - ``scan_clk``, mean register arrival
     - 4,000 ps of input and output delay max, 0 min
   * - ``scan_in``, ``scan_out`` in ``func``
     - none
     - 833 ps, no hold check

The skew between ``rx_clkN`` and its data on your wiring from the PHY comes out
of the receive window, and the delay from the block's transmit pins to the PHY
comes out of the 1,550 ps. The stream budgets assume that your pattern
engine's flip-flops see ``core_clk`` at the block's mean register arrival.
Every input is timed as driven by a ``BUFx4_ASAP7_75t_L`` and every output
with 4 fF of load. Drive the inputs at least that strongly and load the
outputs no more, or time the block again with your own figures.

Keep ``reg_addr``, ``reg_write`` and ``reg_wdata`` stable from ``reg_req``
rising until ``reg_ack`` rises, and synchronize ``reg_ack`` on your side.

Constraints of each mode
========================

Each SDC view is the block's constraints of one mode as OpenROAD read them on
the routed database at SS, written out by ``write_sdc``. Use them to time the
block alone, or flat inside the chip with the netlist and SPEF views, with the
block as the current design. They name internal register pins as the
reference of the port budgets, so take new SDC views with every new netlist.
When you time the chip with the Liberty models instead, the block's SDC is not
read, and your own constraints must keep its ports within the budgets above.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Mode
     - What the SDC sets
   * - ``func``
     - The six functional clocks, ``test_mode`` and ``scan_en`` at 0 by case
       analysis, the clock muxes' ``core_clk`` arcs disabled, 5% OCV derates
       and 10% on the SRAMs, the port budgets above, and one core period on
       every crossing and asynchronous input
   * - ``shift``
     - ``scan_clk`` at 10 ns on ``core_clk``, ``test_mode`` and ``scan_en``
       at 1, the scan port budgets, and one core period on every functional
       port

Both modes met setup and hold at every corner in sign-off on r15, with
``core_clk`` setup at +31.3 ps (SS), ``shift`` setup at +480.9 ps (SS), and
hold at FF of +6.3 ps in both ``func`` and ``shift``.

Scan
====

Every flip-flop but the 22 of the reset synchronizers is an SDFH scan
flip-flop on one of eight chains, stitched after placement. A DLLx1 lockup
latch, transparent while its clock is low, stands wherever a chain passes
from one clock tree to the next. SDFH shifts through its inverting QN output,
so take each chain's inversions from the netlist. The chains below were traced
in the r15 database by the check of ``make views``.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Chain
     - Ports
     - Flip-flops, r15
     - Lockup latches, r15
   * - 0 to 5
     - ``scan_in[0:5]``, ``scan_out[0:5]``
     - 1,527 each
     - 0
   * - 6
     - ``scan_in[6]``, ``scan_out[6]``
     - 1,527
     - 1
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - 1,525
     - 4

To shift, set ``test_mode`` and ``scan_en`` to 1 and drive the 100 MHz scan
clock on ``core_clk``. The clock muxes then feed the rx and tx trees from
``core_clk``. Time ``scan_in`` and ``scan_out`` with the ``shift`` SDC. In
``func`` both ``test_mode`` and ``scan_en`` must be 0. Every ``scan_in`` and
``scan_out`` port has its own buffer at the pin.

Power
=====

``VDD`` and ``VSS`` are fed at bumps. Each rail has bumps on a 43.2 um square
grid, the ``VSS`` grid offset by 21.6 um in x, with 16 um pads. Each bump
feeds the M9 strap of its rail that runs under it at three points across the
pad, 8 um apart, or two at the top edge. ``scripts/power_sources.py`` writes
these points from the routed database for sign-off's IR drop analysis.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - r15
     - Source
   * - ``VDD`` bumps and feed points
     - 19 bumps, 52 points
     - Sign-off's feed points
   * - ``VSS`` bumps and feed points
     - 16 bumps, 44 points
     - Sign-off's feed points
   * - Power at SS on the workload (estimate)
     - 142.2 mW, of which 121.0 mW in the 19 SRAMs
     - Sign-off power
   * - Current per rail at 0.63 V (estimate)
     - 226 mA, about 11.9 mA a ``VDD`` bump and 14.1 mA a ``VSS`` bump
     - From the power
   * - Static IR drop on ``VDD`` (estimate)
     - 2.00% (12.6 mV)
     - Sign-off ir
   * - Static IR drop on ``VSS`` (estimate)
     - 2.70% (17.0 mV)
     - Sign-off ir

The drop is the block's own, with ideal supplies at the feed points, against a
limit of 3% (18.9 mV at SS). The worst point of both rails is at the replay
buffers along the right edge (near x = 192 um, at y = 21 um on ``VDD`` and
y = 63 um on ``VSS``). Your grid's drop down to the feed points adds to the
block's own, so the chip's IR budget must leave the block its 3% share. The
current per bump is an average, and the bumps nearest the replay buffers carry
more.

Estimates
=========

The SRAM macros have only a typical view, and their power is that view's
figure plus the 3 mW each that the specification's limits add. These figures
rest on that view and are estimates:

* the power, the current and the IR drop of the Power section
* the paths through the SRAMs inside the timing models, derated by 10% at
  every corner
* the ``core_clk`` insertion, which includes the SRAMs' clock pins

Neighbours
==========

The block expects these things of the PHY's digital section in the notch.

* RMMI receive pins on the notch's top edge and transmit pins on its right
  edge, in lane order, lane 0 at the outer end of the top edge and at the
  bottom of the right edge (see the pin table).
* 8b/10b done in the PHY, every burst starting with the marker word on all
  four lanes, and no more than 8 symbols of skew between lanes. The symbols
  that share an RMMI word with a marker and come before it must not hold MK0
  with its K flag.
* ``rx_clkN`` running for two more rising edges after the edge that captures
  the last word of a burst, before it stops.
* ``tx_clk`` running whenever the transmit side is to leave reset.

What was not tried
==================

The views of r15 were built and checked by ``make views`` and compared by
sign-off's ``rebuilt`` check. They have not yet been read into a chip
floorplan or a chip timing run. Sign-off's drc check ran the deck on 80 of the
GDS's 400 windows, and the rest of the GDS has not been through it.
