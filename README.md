# Shumen-ULE

Shumen-ULE is a four-lane MIPI UniPro link emulator for a UFS device tester. It plays the host side of the link to the device over four HS-G4 rate B lanes each way, through the RMMI interface of an M-PHY. The block is one flat ASAP7 level, `shumen_ule`, with about 50,000 standard cells and 19 SRAM macros, `core_clk` at 1.2 GHz, four recovered receive clocks and a transmit clock at 291.52 MHz, and a scan shift mode on one 100 MHz test clock.

![Routed layout of run r06: the L outline with the notch at the lower left, the receive buffers along the top of the upper-left region, the replay buffers at the lower right, under the M8 and M9 straps of the grid](runs/shumen_ule_routed.png)

The picture is the routed database of run r06, the closure run, under the M8 and M9 supply straps, which cover 37% of the block on each layer.

## Targets and results

Every figure below comes from run r06, built from a clean checkout by `make signoff` with the flow of commit ef8ea1c on the frozen RTL (commit b69f9da), and judged by `signoff` at commit 753d8c6 (`runs/r06_closure.rst`, `runs/excerpts/`). Targets are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV unless noted. Figures on SRAM timing rest on the macros' typical-only view, derated by 10%, and are estimates.

| Target | Limit | Measured, r06 | Source |
|---|---|---|---|
| Receive throughput, `bench_rx_mbyte_s` | at least 4,660 | 4,665.7 | signoff bench, `test=workload` |
| Transmit throughput, `bench_tx_mbyte_s` | at least 4,660 | 4,664.4 | same |
| Size | about 50,000 cells | 50,016 cells, 14,064 um2 with macros (signoff size: 49,997) | synthesis, signoff size |
| Outline, `die_area_um2` | 38,635 to 38,637 | 38,635.8 (S = 98.28 um, L of 28,977 um2) | signoff goals |
| Utilization over the L | 53% at the floorplan | 52.84% at the floorplan, 55.55% routed | own check `utilization-l` |
| Setup, `func`, routed and extracted | met | +18.0 ps SS, +131.3 ps TT, +170.6 ps FF | signoff slack |
| Setup, `shift` | met | +480.5 ps SS | signoff slack |
| Hold, both modes | met at SS and FF | func +25.7 ps SS, +6.9 ps FF; shift +19.7 ps SS, +6.9 ps FF | signoff slack |
| Clock insertion delay, each functional clock | at most 350 ps | 306.0 ps worst (core_clk), SS | signoff clocks passed; own check `clock-tree` |
| Clock skew, each functional clock | at most 80 ps | 63.0 ps core_clk, 39.6 ps worst rx, 6.3 ps tx, SS | same |
| Gray bus bit-to-bit skew | at most 300 ps | 34.0 ps worst (transmit FIFO write pointer), SS | own check `gray-skew`, `doc/gray_bus.rst` |
| Gray bus delay | at most 833 ps | 315.2 ps worst, SS | same |
| SLVT share of cells | at most 35% | 3.77% | own check `slvt-share` |
| Coverage, lines and branches | at least 90% | 99.9% and 99.5% | signoff coverage |
| Mutants | 26 of 30, 14 of 20 in control | 93.3% and 90% | signoff mutants |
| Static IR drop, SS, bumps at 43.2 um | at most 3% | 2.70% (17.0 mV), worst rail VSS | signoff ir |
| Hold cells | none set | 2,098, against 11,263 in r05 | `runs/r06_closure.rst` |
| Routing, DRC, LVS | clean | routing, drc and lvs passed after the corrected clock tree ECO; they failed in the whole run on the GDS of its first version (see Status) | signoff routing, drc, lvs |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: 24 checks passed; routing, drc and lvs failed; electrical and rebuilt open | whole `signoff run`, `runs/excerpts/r06_signoff.txt` |

## Status

The design is not signed off. The RTL is frozen at commit b69f9da. Run r06 was built from a clean checkout by `make signoff` and judged by the whole `signoff run` with `--record` (`runs/signoff.csv`). It passed 24 checks, timing, clocks, IR, crossings, equivalence, the RTL comparison, gate-level simulation, bench, coverage and mutants among them, and every own check passed on its layout.

Three checks failed, all on the GDS that the first version of the clock tree ECO wrote: 8 M2 wires of the database are missing from the GDS (`lvs`), and the routing and drc checks found about 30,000 violations where detailed routing had ended with none. The GDS of the same run before the ECO passed lvs, and that version of the ECO wrote the database in the session in which it had extracted the wires, which is the suspected cause. The ECO now decides its swaps in one session and makes them on the routed database as read, in another (`flow/clock_eco_apply.tcl`). Its result on the r06 database is on the same routed r06 database, rebuilt through the final stage, signoff passed routing, drc, clocks and slack, and lvs found the GDS whole (its only failure was the pending row for the missing wires, now removed), in a run of those checks and electrical (``excerpts/r06_eco_corrected_signoff.txt``)..

Open, each in `signoff/pending`: 17 pins over the FF slew limit by 6.8 ps on one placement buffer's net, `scan_in[0]` without a port buffer, the committed views (replaced from r06 in this commit, to be judged by the next run), and the bench run `bad_same_cycle` (`make bench-misses`), in which two bad frames of one cycle raise `RX_FRAMES_BAD` once. The directed run for the suspected receive buffer weakness W1 passes, so W1 is not reproduced.

Release 1.0 is declared in `doc/release_notes.rst` at the commit that holds these figures. It is not signed off, and `signoff run --release` was not run, since checks still fail.

## Build and test

You need the installed tools of an ASAP7 flow: OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys (with `read_slang`), Verilator, Icarus Verilog and KLayout. You also need the `signoff` command, which is the project's sign-off: only its `SIGNOFF PASS` counts as signed off. `make model` also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make check` | the test command that CI runs: RTL bench and mutants through `signoff`, synthesis to placement, early sign-off of the constraints, and the floorplan and scan check |
| `make lint` | Verilator lint of the RTL |
| `make bench` | every bench run on the RTL |
| `make bench-misses` | the bench runs that fail on the frozen RTL, each a listed miss in `signoff/pending` |
| `make model` | Murphi models of the link protocol and the replay pipeline (not in CI) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make gds` | the flow to each stage, each saved as a database under `build/` |
| `make own-checks`, `make own-checks-bad` | the project's own checks, and each shown failing on its bad input |
| `make signoff` | the whole flow from a clean checkout to GDS (the clock tree ECO included), the views, then `signoff run signoff/shumen_ule.toml` and the own checks with their bad inputs; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make views` | hand-off views in `build/shumen_ule/views`: GDS, LEF abstract, netlist, SPEF, a Liberty model per corner (SS, TT, FF) and an SDC per mode |
| `make views-commit VIEWS_RUN=NAME` | copies the built LEF and Liberty into `views/` and regenerates the pin and clock tables of `doc/integration.rst` |
| `make gray-bus-doc CHECKS_RUN=NAME` | writes `doc/gray_bus.rst` from the Gray-bus check's tables |

The own checks cover what `signoff` does not measure: the Gray-bus skew and delay table, insertion delay and skew of every functional clock at SS and FF and of `scan_clk` in shift, the SLVT share, utilization over the L, a scan shift simulation through every chain of the final netlist, and a four-state Icarus simulation of the RTL and of the final netlist in which no control output is unknown after reset.

Build outputs go to `build/`, which may be a link to a cache folder. A stage is redone when the content of its inputs changes.

## Documents

- `doc/plan.rst`: the specification, with its pipeline, clocking, floorplan and the derivation of the main sizes and margins
- `doc/interface.rst`: ports, registers, events and what happens when requests meet
- `doc/design_review.rst`: the review table
- `doc/integration.rst`: notes for the chip team
- `doc/gray_bus.rst`: the Gray-bus delay and skew table of the closure run
- `doc/release_notes.rst`: release 1.0
- `views/`: the committed LEF abstract and Liberty models, generated by `make views`
- `runs/`: the runs table and the record of each run that decided something
