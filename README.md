# Shumen-ULE

Shumen-ULE is a four-lane MIPI UniPro link emulator for a UFS device tester. It plays the host side of the link to the device over four HS-G4 rate B lanes each way, through the RMMI interface of an M-PHY. The block is one flat ASAP7 level, `shumen_ule`, with about 50,000 standard cells and 19 SRAM macros, `core_clk` at 1.2 GHz, four recovered receive clocks and a transmit clock at 291.52 MHz, and a scan shift mode on one 100 MHz test clock.

![Routed layout of run r07: the L outline with the notch at the lower left, the receive buffers along the top of the upper-left region, the replay buffers at the lower right, under the M8 and M9 straps of the grid](runs/shumen_ule_routed.png)

The picture is the routed database of run r07, the release run, under the M8 and M9 supply straps, which cover 37% of the block on each layer.

## Targets and results

Every figure below comes from run r07, built from a clean checkout of commit 8599359 by `make signoff THREADS=8 SIGNOFF_FLAGS=--record` on the frozen RTL (commit b69f9da), and judged by `signoff` (`runs/r07_release.rst`, `runs/excerpts/`). Targets are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV unless noted. Figures on SRAM timing rest on the macros' typical-only view, derated by 10%, and are estimates.

| Target | Limit | Measured, r07 | Source |
|---|---|---|---|
| Receive throughput, `bench_rx_mbyte_s` | at least 4,660 | 4,665.7 | signoff bench, `test=workload` |
| Transmit throughput, `bench_tx_mbyte_s` | at least 4,660 | 4,664.4 | same |
| Size | about 50,000 cells | 50,016 cells, 14,064 um2 with macros (signoff size: 49,997) | synthesis, signoff size |
| Outline, `die_area_um2` | 38,635 to 38,637 | 38,635.8 (S = 98.28 um, L of 28,977 um2) | signoff goals |
| Utilization over the L | 53% at the floorplan | 52.84% at the floorplan, 55.56% routed | own check `utilization-l` |
| Setup, `func`, routed and extracted | met | +25.2 ps SS, +125.9 ps TT, +165.1 ps FF | signoff slack |
| Setup, `shift` | met | +483.7 ps SS | signoff slack |
| Hold, both modes | met at SS and FF | func +23.0 ps SS, +6.4 ps FF; shift +9.7 ps SS, +2.5 ps FF | signoff slack |
| Clock insertion delay, each functional clock | at most 350 ps | 302.1 ps worst (core_clk), SS | signoff clocks; own check `clock-tree` |
| Clock skew, each functional clock | at most 80 ps | 59.7 ps core_clk, 39.0 ps worst rx, 6.7 ps tx, SS | same |
| Gray bus bit-to-bit skew | at most 300 ps | 33.8 ps worst (transmit FIFO write pointer), SS | own check `gray-skew`, `doc/gray_bus.rst` |
| Gray bus delay | at most 833 ps | 314.9 ps worst, SS | same |
| Lane skew | 8 symbols absorbed | 8 and 9 symbols absorbed, 19 flushed by the marker timeout, on the RTL and the r07 netlist | extra bench runs, own check `lane-skew-gates`, `runs/lane_skew.rst` |
| SLVT share of cells | at most 35% | 3.77% | own check `slvt-share` |
| Slew, each pin | at most the Liberty limit (320 ps) | 286.9 ps worst, SS | signoff electrical |
| Coverage, lines and branches | at least 90% | 99.9% and 99.5% | signoff coverage |
| Mutants | 26 of 30, 14 of 20 in control | 90% and 90% by the design's own bench (27 of 30, 18 of 20), which binds at a release; 93.3% and 90% with the extra bench runs in r07's run | signoff mutants |
| Static IR drop, SS, bumps at 43.2 um | at most 3% | 2.70% (17.0 mV) on VSS, 2.00% on VDD | signoff ir |
| Hold cells | none set | 2,091 (2,008 HB delay cells, 83 buffers), against 11,263 in r05 | `runs/r07_release.rst` |
| Routing, DRC, LVS | clean | 0 router violations, no drc marker beyond the rules that stock blocks break too, GDS traced whole | signoff routing, drc, lvs |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed | `signoff run --release`, `runs/excerpts/r07_signoff.txt` |

## Status

Release 1.0 is signed off. The whole `signoff run signoff/shumen_ule.toml --release` on the r07 layout, with the configuration of commit 7a4c9f9, ended `SIGNOFF PASS shumen_ule: 30 passed`, with antenna, frozen, levels and faults not applicable, and every figure equal to the ones recorded in `runs/signoff.csv`. The project's own checks passed on the same layout, and each failed on its bad input (`runs/excerpts/r07_own_checks.txt`).

Run r07 was built from a clean checkout by `make signoff`. The signoff run at its end ended `SIGNOFF FAIL`, with 27 checks passed: electrical failed only on its three pending rows, since the slew at FF and the `scan_in[0]` port buffer, r06's misses, now pass, and rebuilt was open because the committed timing models were r06's. The rows were removed and r07's models committed (the LEF abstract was unchanged), and the release run followed on the same layout without a new build. `make signoff` stops before the own checks on a FAIL verdict, so they were run by `make -k own-checks own-checks-bad` on the same build.

Release 1.0 is tagged `v1.0` (commit b0bcbfd) and declared in `doc/release_notes.rst`. Later commits are not a release: they carry the views and records of later runs, and the table above stays release 1.0's. CI (`.ci/run`, which calls `make check`) passed in 28 minutes from a clean checkout with an empty HOME at commit b7461ba.

`make signoff` from a clean checkout has not yet given `SIGNOFF PASS` by itself, so the design at the latest commit is not signed off. The committed views must equal the ones that a build makes, and two builds of one commit differed after global routing, r07 and r08 first, then r09 and r10 (`runs/r09_repeat.rst`). The cause was in the flow. The stitching step destroyed cells in the order of their Tcl handles, which are addresses, so the cells that it made next stood in the database in another order each run, and detailed routing started from a database ordered differently. DEF output is sorted and did not show it. Since commit add5880, two clean builds, r11 and r12, give databases equal byte for byte through global routing (`runs/excerpts/r11_r12_repeat.txt`). Run r11 carried on to sign-off with a hold margin of 15 ps and a delay cell at each `scan_in`: setup +22.5 ps at SS, hold +6.3 ps at FF in both modes, core_clk 300.5 ps and 58.9 ps, 2,090 hold cells. It ended `SIGNOFF FAIL shumen_ule (not signed off): 28 passed; failed: rebuilt`, since the committed models were then r09's, and the own checks passed on its layout and failed on each bad input (`runs/excerpts/r11_signoff.txt`, `runs/excerpts/r11_own_checks.txt`). Its models and figures are now committed. The next clean `make signoff THREADS=8` at this commit shows whether detailed routing on 8 threads repeats from equal databases, which has not been run.

Open, and not a sign-off check:

- `bad_same_cycle` (`make bench-misses`, own row in `signoff/pending`): two bad frames whose results fall in one cycle raise `RX_FRAMES_BAD` once. The frozen RTL counts at most one a cycle.
- Setup at SS is +22.5 ps in r11, below r05's +25.1 ps. Hold at FF is +6.3 ps in both modes, on an SRAM's `ce_in`. A hold margin of 20 ps (r09) gave +8.9 ps for 7,000 more delay cells and cost 6 ps of setup, and was taken back. The flow's repair resized six of the eight `scan_in` delay cells back to BUFx2.
- A new burst that deskew meets while it reads in lockstep (ALIGNED), with its markers more than 16 cycles apart, is not run. The interface document now states, as the plan and the RTL do, that the 16-cycle marker timeout applies only while deskew searches, so such a burst waits for its late lane until a buffer fills.
- Mutant survivors at release: `tx_arbiter.sv:163` and `event_log.sv:38` (`older`), each caught by an extra bench run (`replay_hold`, `log_order`) that a release leaves out; `reg_port.sv:205` (bit 26 of `RX_FRAMES_GOOD0`, which needs 2^26 frames); `event_log.sv:38` (`pending_valid`) and `transport_compare.sv:145`, which show nothing at the ports in any run tried (`doc/release_notes.rst`).
- Sign-off's drc ran the deck on 80 of the die's 400 windows.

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

The own checks cover what `signoff` does not measure: the Gray-bus skew and delay table, insertion delay and skew of every functional clock at SS and FF and of `scan_clk` in shift, the SLVT share, utilization over the L, a scan shift simulation through every chain of the final netlist, a four-state Icarus simulation of the RTL and of the final netlist in which no control output is unknown after reset, and the lane-skew runs at 8, 9 and 19 symbols and the workload on the final netlist.

Build outputs go to `build/`, which may be a link to a cache folder. A stage is redone when the content of its inputs changes.

## Documents

- `doc/plan.rst`: the specification, with its pipeline, clocking, floorplan and the derivation of the main sizes and margins
- `doc/interface.rst`: ports, registers, events and what happens when requests meet
- `doc/design_review.rst`: the review table
- `doc/integration.rst`: notes for the chip team
- `doc/gray_bus.rst`: the Gray-bus delay and skew table of the release run
- `doc/release_notes.rst`: release 1.0
- `views/`: the committed LEF abstract and Liberty models, generated by `make views`
- `runs/`: the runs table and the record of each run that decided something
