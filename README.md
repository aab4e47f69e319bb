# Shumen-ULE

Shumen-ULE is a four-lane MIPI UniPro link emulator for a UFS device tester. It plays the host side of the link to the device over four HS-G4 rate B lanes each way, through the RMMI interface of an M-PHY. The block is one flat ASAP7 level, `shumen_ule`, with about 50,000 standard cells and 19 SRAM macros, `core_clk` at 1.2 GHz, four recovered receive clocks and a transmit clock at 291.52 MHz, and a scan shift mode on one 100 MHz test clock.

![Routed layout of run r04: the L outline with the notch at the lower left, receive buffers in the upper-left region, replay buffers at the lower right](runs/shumen_ule_routed.png)

The picture is the routed database of run r04.

## Targets and results

Targets are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV unless noted. Each figure names the run that made it; the runs are listed in `runs/runs.rst`. Figures on SRAM timing rest on the macros' typical-only view, derated by 10%, and are estimates. The whole `signoff` run so far was made on the r04 layout, whose netlist predates the frozen RTL; r05, on the frozen RTL, had reached detailed routing when these figures were written.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Receive throughput, `bench_rx_mbyte_s` | at least 4,660 | 4,665.7 | signoff bench `test=workload`, r04 whole run (RTL b69f9da) |
| Transmit throughput, `bench_tx_mbyte_s` | at least 4,660 | 4,664.4 | same |
| Size | about 50,000 cells | 50,016 cells, 14,064 um2 with macros | r03 synthesis (frozen RTL) |
| Starting utilization over the L | 53% | 53.0% (S = 98.28 um, D = 196.56 um) | r03 placement |
| Setup, `func`, every clock, routed and extracted | met | core_clk -0.4 ps on one endpoint, every other clock met | r04 whole run |
| Setup, `func`, after global route | met | core_clk +11.0 ps, every other clock met | r05 |
| Setup, `shift`, routed | met | +534.8 ps SS | r04 whole run |
| Hold, both modes, SS and FF, routed | met | func +29.1 ps SS, +2.1 ps FF; shift +31.8 ps SS, +2.1 ps FF | r04 whole run |
| Clock insertion delay, every clock | at most 350 ps | 308.8 ps worst (core_clk), extracted | r04, own clock-tree script |
| Clock skew, every clock | at most 80 ps | 67.2 ps worst (rx_clk3), extracted | r04, own clock-tree script |
| Gray bus bit-to-bit skew | at most 300 ps | 24.2 ps worst, extracted | r04, `runs/excerpts/r04_gray_skew_routed.csv` |
| Gray bus delay | at most 833 ps | 252.6 ps worst, extracted | r04 |
| SLVT share of cells | at most 35% | 3.3% after placement | r03 |
| Coverage, lines and branches | at least 90% | 99.9% and 99.5% | r04 whole run |
| Mutants | 85% of 30, 70% of 20 in control | 90% and 90% | r04 whole run |
| Static IR drop per rail | at most 3% | 8.7% VDD, 11.8% VSS on the floorplan's grid; 2.1% and 2.7% with the upper grid ECO | r04 whole run; ECO on a copy of r04 |
| Routing and DRC | clean | 0 router violations; no deck marker beyond the stock blocks' rules | r04 whole run |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: 23 checks passed, 6 failed, each in `signoff/pending` | r04 whole run |

## Status

The design is not signed off. The RTL is frozen at commit b69f9da (see the plan, RTL freeze). A whole `signoff` run in both modes at the slow and fast corners was made on the r04 layout, whose netlist is older than the frozen RTL, and its misses stand in `signoff/pending`: setup by 0.4 ps, six `scan_out` ports without an output buffer, IR drop on the floorplan's grid, the netlist's age (`gatesim`, `rtl`) and the missing record. Run r05 carries the frozen RTL through the clock tree (core_clk +11.0 ps at global route, no overflow) and the upper grid ECO that brought the drop under 3% on a copy of r04; its routed figures and whole run are not made yet. Hold repair adds about 11,000 buffers, mostly on scan inputs, so the chains should be stitched in clock-tree order. The rx trees exceed the plan's own 120 ps aim. The SDC sets no slew limit on clock paths, so no own clock-pin slew check is needed.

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
