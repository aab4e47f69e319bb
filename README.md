# Shumen-ULE

Shumen-ULE is a four-lane MIPI UniPro link emulator for a UFS device tester. It plays the host side of the link to the device over four HS-G4 rate B lanes each way, through the RMMI interface of an M-PHY. The block is one flat ASAP7 level, `shumen_ule`, with about 50,000 standard cells and 19 SRAM macros, `core_clk` at 1.2 GHz, four recovered receive clocks and a transmit clock at 291.52 MHz, and a scan shift mode on one 100 MHz test clock.

![Routed layout of run r05: the L outline with the notch at the lower left, receive buffers in the upper-left region, replay buffers at the lower right, under the M8 and M9 straps of the grid](runs/shumen_ule_routed.png)

The picture is the routed database of run r05, frozen RTL, after the upper grid ECO.

## Targets and results

Targets are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV unless noted. Each figure names the run that made it; the runs are listed in `runs/runs.rst`. Figures on SRAM timing rest on the macros' typical-only view, derated by 10%, and are estimates. The whole `signoff` run was made on the r04 layout, whose netlist predates the frozen RTL. Run r05, on the frozen RTL, was taken to GDS and through the layout and timing checks of `signoff` (`runs/excerpts/r05_signoff_layout.txt`), without drc, gatesim, rtl and the function checks.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Receive throughput, `bench_rx_mbyte_s` | at least 4,660 | 4,665.7 | signoff bench `test=workload`, r04 whole run (RTL b69f9da) |
| Transmit throughput, `bench_tx_mbyte_s` | at least 4,660 | 4,664.4 | same |
| Size | about 50,000 cells | 50,016 cells, 14,064 um2 with macros | r03 synthesis (frozen RTL) |
| Starting utilization over the L | 53% | 53.0% (S = 98.28 um, D = 196.56 um) | r03 placement |
| Setup, `func`, every clock, routed and extracted | met | met, every corner (core_clk +25.1 ps at SS in the flow's report) | r05 signoff slack |
| Setup, `shift`, routed | met | +481.4 ps SS | r05 signoff slack |
| Hold, both modes, SS and FF, routed | met | func and shift +27.8 ps SS, +5.6 ps FF | r05 signoff slack |
| Clock insertion delay, every clock | at most 350 ps | 309.4 ps worst (core_clk), extracted | r05 final report; r04 own clock-tree script 308.8 ps |
| Clock skew, every clock | at most 80 ps | 71.0 ps worst (core_clk), extracted | r05 final report; r04 own clock-tree script 67.2 ps |
| Gray bus bit-to-bit skew | at most 300 ps | 24.2 ps worst, extracted | r04, `runs/excerpts/r04_gray_skew_routed.csv` |
| Gray bus delay | at most 833 ps | 252.6 ps worst, extracted | r04 |
| SLVT share of cells | at most 35% | 3.3% after placement | r03 |
| Coverage, lines and branches | at least 90% | 99.9% and 99.5% | r04 whole run |
| Mutants | 85% of 30, 70% of 20 in control | 90% and 90% | r04 whole run |
| Static IR drop per rail, SS, bumps at 43.2 um | at most 3% | 2.1% VDD, 2.7% VSS after the upper grid ECO (8.7% and 11.8% on the floorplan's grid in r04) | r05 signoff ir |
| Routing and DRC | clean | routing check passed, 0 router violations (r05); no deck marker beyond the stock blocks' rules (r04) | r05, r04 whole run |
| Sign-off | SIGNOFF PASS | not signed off: r04 whole run FAIL (23 passed, 6 failed); r05 layout and timing checks all pass but electrical port buffers (open) | r04 whole run, r05 |

## Status

The design is not signed off. The RTL is frozen at commit b69f9da (see the plan, RTL freeze). A whole `signoff` run in both modes at the slow and fast corners was made on the r04 layout, whose netlist is older than the frozen RTL. Run r05 carries the frozen RTL to GDS with the upper grid ECO, and its layout and timing checks pass in `signoff` (setup and hold in both modes at every corner, clocks, routing, lvs, power and IR drop), except five `scan_out` ports without an output buffer, which the stitching step adds from the next placement on. Not yet run on r05: drc, gatesim, rtl and the record. The open items stand in `signoff/pending`. Hold repair adds about 11,000 buffers, mostly on scan inputs, so the chains should be stitched in clock-tree order. The rx trees exceed the plan's own 120 ps aim. The SDC sets no slew limit on clock paths, so no own clock-pin slew check is needed.

## Build and test

You need the installed tools of an ASAP7 flow: OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys (with `read_slang`), Verilator, Icarus Verilog and KLayout. You also need the `signoff` command, which is the project's sign-off: only its `SIGNOFF PASS` counts as signed off. `make model` also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make check` | the test command that CI runs: RTL bench and mutants through `signoff`, synthesis to placement, early sign-off of the constraints, and the floorplan and scan check |
| `make lint` | Verilator lint of the RTL |
| `make bench` | every bench run on the RTL |
| `make model` | Murphi models of the link protocol and the replay pipeline (not in CI) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make gds` | the flow to each stage, each saved as a database under `build/` |
| `make own-checks`, `make own-checks-bad` | the project's own checks, and each shown failing on its bad input |
| `make signoff` | the whole flow from a clean checkout to GDS, then `signoff run signoff/shumen_ule.toml` and the own checks with their bad inputs |
| `make views` | hand-off views in `build/shumen_ule/views`: GDS, LEF abstract, netlist, SPEF, a Liberty model per corner and an SDC per mode |

The own checks cover what `signoff` does not measure: the Gray-bus skew and delay table, insertion delay and skew of every functional clock, the SLVT share, utilization over the L, a scan shift simulation through every chain, and a four-state Icarus simulation in which no control output is unknown after reset.

Build outputs go to `build/`, which may be a link to a cache folder. A stage is redone when the content of its inputs changes.

## Documents

- `doc/plan.rst`: the specification, with its pipeline, clocking, floorplan and the derivation of the main sizes and margins
- `doc/interface.rst`: ports, registers, events and what happens when requests meet
- `doc/design_review.rst`: the review table
- `doc/integration.rst`: notes for the chip team
- `runs/`: the runs table and the record of each run that decided something
