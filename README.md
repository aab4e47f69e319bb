# Shumen-ULE

Shumen-ULE is a four-lane MIPI UniPro link emulator for a UFS device tester. It plays the host side of the link to the device over four HS-G4 rate B lanes each way, through the RMMI interface of an M-PHY. The block is one flat ASAP7 level, `shumen_ule`, with about 50,000 standard cells and 19 SRAM macros, `core_clk` at 1.2 GHz, four recovered receive clocks and a transmit clock at 291.52 MHz, and a scan shift mode on one 100 MHz test clock.

![Routed layout of release 1.1 (run r16, equal to r15): the L outline with the notch at the lower left, the receive buffers along the top of the upper-left region and the replay buffers at the lower right, drawn as outlined boxes among the cells and the signal routing](runs/shumen_ule_routed.png)

The picture is the routed database of release 1.1 (run r16, equal to r15). Logic cells are dark grey and tap and filler cells light grey. The 19 SRAM macros are pale blue boxes with black outlines, and the channels between them hold cells and routing. Signal routing on M2 to M7 is drawn in one colour per layer. The supply grid (the M1 and M2 rails, the M5 to M7 straps, the M8 and M9 straps and their vias) is left out.

## Targets and results

Release 1.3 is the current release: release 1.2's functional change and the shift clock balance, made as one ECO on release 1.1's routed database. Its figures come from run r22, which made the ECO's final stage again, with the setup repair of commit 71e3e02, on the routed ECO database of run r21 (release 1.1 built again by `make gds THREADS=8`, databases equal to those of runs r15 to r20, then the ECO by `make eco`), and judged it by `make eco-signoff` and `signoff run --release` (`runs/r22_setup_repair.rst`, `runs/excerpts/r22.txt`; the shift clock balance in `runs/r21_scan_clock.rst`). Release 1.1's figures come from run r15, a clean checkout of commit 8f12742 built by `make signoff THREADS=8` on the frozen RTL (commit b69f9da) (`runs/r13_setup_eco.rst`, `runs/excerpts/r15_signoff.txt`, `runs/excerpts/r15_own_checks.txt`). Targets are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV unless noted. Figures on SRAM timing rest on the macros' typical-only view, derated by 10%, and are estimates.

| Target | Limit | Release 1.1, r15 | Release 1.3, r22 | Source |
|---|---|---|---|---|
| Receive throughput, `bench_rx_mbyte_s` | at least 4,660 | 4,665.7 | 4,665.7 | signoff bench, `test=workload` |
| Transmit throughput, `bench_tx_mbyte_s` | at least 4,660 | 4,664.4 | 4,664.4 | same |
| Size | about 50,000 cells | 50,016 cells, 14,064 um2 with macros (signoff size: 49,997) | signoff size 50,433 (the patched RTL synthesized again); 54,317 placed cells against 54,081 | synthesis, signoff size, placement |
| Outline, `die_area_um2` | 38,635 to 38,637 | 38,635.8 (S = 98.28 um, L of 28,977 um2) | 38,635.8, LEF equal to release 1.1's | signoff goals, `make eco-views-commit` |
| Utilization over the L | 53% at the floorplan | 52.84% at the floorplan, 55.56% routed | 52.84% at the floorplan (release 1.1's), 55.64% routed | own check `utilization-l` |
| Setup, `func`, routed and extracted | met | +31.3 ps SS, +134.6 ps TT, +173.9 ps FF | +31.8 ps SS, +123.9 ps TT, +164.2 ps FF | signoff slack |
| Setup, `shift` | met | +480.9 ps SS | +484.6 ps SS | signoff slack |
| Hold, both modes | met at SS and FF | func +25.0 ps SS, +6.3 ps FF; shift +25.0 ps SS, +6.3 ps FF | func +22.5 ps SS, +6.3 ps FF; shift +22.5 ps SS, +6.3 ps FF | signoff slack |
| Clock insertion delay, every clock | at most 350 ps | 300.5 ps worst functional (core_clk); `scan_clk` in shift 407.2 ps, **not met** | 307.7 ps worst functional (core_clk); `scan_clk` in shift 307.7 ps | signoff clocks; own check `clock-tree` |
| Clock skew, every clock | at most 80 ps | 58.9 ps core_clk, 38.8 ps worst rx, 6.4 ps tx; `scan_clk` in shift 165.6 ps over its 12,260 sinks, **not met** | 57.8 ps core_clk, 39.2 ps worst rx, 6.1 ps tx; `scan_clk` in shift 57.8 ps over its 12,263 sinks | same |
| Gray bus bit-to-bit skew | at most 300 ps | 33.7 ps worst (transmit FIFO write pointer), SS | 32.5 ps worst (transmit FIFO write pointer), SS | own check `gray-skew`, `doc/gray_bus.rst` (release 1.1) |
| Gray bus delay | at most 833 ps | 315.1 ps worst, SS | 314.0 ps worst, SS | same |
| Lane skew | 8 symbols absorbed | 8 and 9 symbols absorbed, 19 flushed by the marker timeout, on the RTL and the r15 netlist | the same on the patched RTL and the r22 ECO netlist | extra bench runs, own check `lane-skew-gates`, `runs/lane_skew.rst` |
| SLVT share of cells | at most 35% | 4.08% | 4.20% | own check `slvt-share` |
| Slew, each pin | at most the Liberty limit (320 ps) | 307.6 ps worst, FF (304.0 ps at SS) | 280.2 ps worst, SS (269.5 ps at FF), func | signoff electrical |
| Coverage, lines and branches | at least 90% | 99.9% and 99.5% | 99.9% and 99.5% | signoff coverage |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30 and 18 of 20 by the design's own bench, which binds at a release (96.7% and 90%) | 29 of 30 and 18 of 20 (96.7% and 90%), release 1.1's survivors | signoff mutants |
| Static IR drop, SS, bumps at 43.2 um | at most 3% | 2.70% (17.0 mV) on VSS, 2.00% on VDD | 2.70% (17.0 mV) on VSS, 2.00% on VDD | signoff ir |
| Hold cells | none set | 2,090 (2,007 HB delay cells, 83 buffers), against 11,263 in r05 | release 1.1's, eight of them now LVT; the ECO added none | `runs/r09_repeat.rst`, `runs/r22_setup_repair.rst` |
| Routing, DRC, LVS | clean | 0 router violations, no drc marker beyond the rules that stock blocks break too, GDS traced whole | 0 router violations, no drc marker beyond the stock rules, GDS traced whole | signoff routing, drc, lvs |
| ECO margins against release 1.1 | setup SS and hold FF within 2 ps or better, both modes | | met: func setup at SS 0.5 ps better (+31.8 ps, on `axis_exp_tdata[30]`); hold at FF equal (+6.3 ps), shift setup better | signoff slack |
| ECO's frozen items and goals | pins, pin order, outline, clock tree, placement kept; goals from the plan | | kept; 340 cells added (goal at most 377), 104 removed (104), 8 resized (8), 0 moved, 35,787 nets rerouted (51,731) | signoff frozen, goals |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed | SIGNOFF PASS, 31 checks passed with `--release` | `signoff run`, `runs/excerpts/r15_signoff.txt`, `runs/excerpts/r22.txt` |

## Status

Release 1.3 is signed off and tagged `v1.3`. `signoff run signoff/shumen_ule_bad_count.toml --release` on run r22's layout at commit 79eaab1 ended `SIGNOFF PASS shumen_ule_bad_count: 31 passed; not applicable: antenna, levels, faults`, with record judged against the rows that r22's `make eco-signoff SIGNOFF_FLAGS=--record` wrote. That first sign-off of r22 failed rebuilt, on the views still committed from r21, and goals, on a bound of one resized cell that the wider setup repair had outgrown; the views and the bound were then brought up to date (`runs/r22_setup_repair.rst`). The own checks all passed on r22's layout and failed on each bad input. It is release 1.2's functional change (`eco/bad_count.patch`: `RX_FRAMES_BAD` counts both bad frames when the results of two fall in one core cycle) and the shift clock balance, made as one ECO on release 1.1's routed database (`eco/`, `make eco`). The balance feeds each clock mux's test input from a `core_clk` tree net high enough up its branch that the rx and tx trees arrive within the `core_clk` tree's window in shift: `scan_clk` spans 249.9 to 307.7 ps over its 12,263 sinks at SS (57.8 ps) and 152.5 to 206.3 ps at FF, against 241.6 to 407.2 ps on release 1.1. In shift the ECO's constraints add a hold false path to the D inputs of the 24 synchronizer first stages, scan flip-flops whose D is never captured while scan_en is 1 (`constraints/sync_shift.sdc`). The ECO kept pins, pin order, outline, placement and the clock tree, but for the listed buffers, muxes and new registers, and its LEF equals release 1.1's.

The balance's two loads on the `core_clk` root net delay the half of the tree below it, which raises the mean register arrival that the stream budgets count from, while the capture flip-flops of the `axis_exp_tdata` ports sit on the other half. The final stage's setup repair (`eco/bad_count.swaps`) therefore gives the second HB4 delay cell on each stream port path below release 1.1's worst setup its LVT twin, eight cells that keep size, pins and wires: func setup at SS is +31.8 ps, against +31.3 ps on release 1.1 and +28.0 ps before the repair (run r21), with at least 41 ps of hold at FF through each swapped cell.

Release 1.1 is signed off and tagged `v1.1` (`doc/release_notes.rst`), against the limits as its sign-off configuration judges them. Its layout misses the insertion and skew limits for `scan_clk` in shift, which the own check `clock-tree` now applies to every clock: `make signoff` runs that session on release 1.1 as a listed miss (row `clock-tree-shift-release-1.1` in `signoff/pending`), and it must fail there. Runs r16, r19, r20 and r21 built release 1.1 again on replacement machines with databases equal to r15's byte for byte. `signoff run signoff/shumen_ule.toml --release` on the r15 layout ended `SIGNOFF PASS shumen_ule: 30 passed` (`runs/excerpts/r15_release.txt`). Release 1.2 is superseded by release 1.3 and stays at tag `v1.2` (commit e8b7f98), whose `make signoff` builds its layout and views. Release 1.0 stays at tag `v1.0` (run r07). CI (`.ci/run`, which calls `make check`) passed in 38 minutes (2,285 s) from a clean clone of commit a218fcb, whose bench holds the two cases below, with an empty HOME and nothing else running; at commit f072579 it took 22 minutes (1,304 s).

The bench holds two cases that the bench of tag `v1.3` lacks. In the `replay` run a NAC is received with `CTRL.tx_enable` at 0 while an AFC or a NAC of the block waits, and the first replayed frame must go ahead of the waiting frame when the transmitter returns. In both `resets` runs a core reset asserts while a run of symbol errors is being counted, and after it every counter must read 0 and the event log be empty. In run r24 (`runs/excerpts/r24.txt`, generator `runs/excerpts/r24.sh`) the `replay` run fails on a copy of the RTL whose line 214 of `rtl/tx_arbiter.sv` (the update of the replay lead) is an empty statement, both `resets` runs fail on a copy whose line 146 of `rtl/ack_control.sv` (the reset of the bad-frame strobe) is one, and the three runs pass on the RTL and on release 1.3's patched copy. Sign-off's function checks on this bench (`--only lock,design,bench,coverage,mutants`) passed for both configurations: bench 20 of 20 runs, coverage 99.9% of lines and 99.5% of branches, mutants 29 of 30 and 18 of 20, the same draw and survivors as before. Sign-off's gatesim on this bench (the design's 12 runs, each from three random starts and from all ones) passed on release 1.1's synthesized and final netlists, which r24 rebuilt by `make gds THREADS=8` with databases equal to r23's, and on release 1.3's synthesized netlist. r24 did not build release 1.3's ECO, so gatesim on its final netlist with this bench has not run, and the gatesim run of that configuration ended `SIGNOFF FAIL` on the missing final database.

Open, and not a sign-off check:

- `bad_same_cycle` (`make bench-misses`, own row in `signoff/pending`): two bad frames whose results fall in one cycle raise `RX_FRAMES_BAD` once in release 1.1, whose frozen RTL counts at most one a cycle. Release 1.3 fixes it, and the run passes on its RTL and its netlist.
- `scan_clk` in shift on release 1.1 (own row `clock-tree-shift-release-1.1`): 241.6 to 407.2 ps over its sinks at SS, against 350 ps of insertion and 80 ps of skew. Release 1.3 meets both.
- Release 1.3: the three new registers of the functional change are off the scan chains (stitching them in would change three chains and the tester's patterns).
- Hold at FF is +6.3 ps in both modes on release 1.1, on an SRAM's `ce_in`. The flow's repair resized six of the eight `scan_in` delay cells back to BUFx2.
- The worst slew on release 1.1, at the input of `_65024_`, is 304.0 ps at SS and 307.6 ps at FF against the limit of 320 ps.
- The setup ECO of release 1.1 leaves 18 endpoints under 40 ps with nothing left to swap. The worst, `axis_exp_tdata[42]`, passes two HB4 delay cells that hold repair put on the port's path.
- Mutant survivors: `reg_port.sv:205` (bit 26 of `RX_FRAMES_GOOD0`, which needs 2^26 frames), `event_log.sv:38` (`pending_valid`) and `transport_compare.sv:145`, which show nothing at the ports in any run tried (`doc/release_notes.rst`).
- In `aligned_late`, a lane 28 symbols late may be taken whole or flushed, since the documents bound only the worst case, and the run reads STATUS bit 0 (deskew locked) as ALIGNED.
- Sign-off's drc ran the deck on 80 of the die's 400 windows.
- Release 1.2's layout was not measured for `scan_clk`.
- Run r23, a clean checkout built by `make signoff THREADS=8`, rebuilt release 1.1 (databases and views equal, `SIGNOFF PASS shumen_ule: 30 passed`) and release 1.3's ECO on 14 threads, whose `5_route.odb` and `6_final.odb` equal r21's and r22's by md5; it was stopped before release 1.3's views and sign-off, so `make eco-signoff` has not run from a clean checkout of release 1.3 (`runs/r22_setup_repair.rst`, `runs/excerpts/r23.txt`).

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
| `make signoff` | the whole flow from a clean checkout to GDS (the clock tree and setup ECOs included), the views, then `signoff run signoff/shumen_ule.toml` and the own checks with their bad inputs; beside them the ECO of release 1.3 and its views, then `signoff run signoff/shumen_ule_bad_count.toml` and the own checks on the ECO's layout; release 1.1's `scan_clk` in shift runs as a listed miss; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make views` | hand-off views in `build/shumen_ule/views`: GDS, LEF abstract, netlist, SPEF, a Liberty model per corner (SS, TT, FF) and an SDC per mode |
| `make eco-plan` | the size of the functional change on release 1.1's final database, before it is made |
| `make eco`, `make eco-gds` | the ECO of release 1.3: the patched RTL copy (`eco/bad_count.patch`) synthesized, the shift clock balance planned on release 1.1's extracted layout (`eco/scan_clock_plan.tcl`), then both brought into release 1.1's final database, placed and routed, then the final stage and GDS, under `build/shumen_ule_bad_count` |
| `make eco-views`, `make eco-views-commit` | release 1.3's views, and their copy into `views/` under release 1.3's names |
| `make eco-shift-table VIEWS_RUN=NAME` | writes `scan_clk`'s insertion table of `doc/integration.rst` from the views' shift sessions |
| `make eco-frozen-except` | writes the [frozen] except list of the ECO's configuration from its lists of changed cells |
| `make eco-signoff` | `signoff run signoff/shumen_ule_bad_count.toml` and the own checks on the ECO's layout, with their bad inputs |
| `make views-commit VIEWS_RUN=NAME` | copies the built LEF and Liberty into `views/` and regenerates the pin and clock tables of `doc/integration.rst` |
| `make gray-bus-doc CHECKS_RUN=NAME` | writes `doc/gray_bus.rst` from the Gray-bus check's tables |

The own checks cover what `signoff` does not measure: the Gray-bus skew and delay table, insertion delay and skew of every clock at SS and FF (each functional clock, and `scan_clk` in shift over all of its sinks), the SLVT share, utilization over the L, a scan shift simulation through every chain of the final netlist, a four-state Icarus simulation of the RTL and of the final netlist in which no control output is unknown after reset, and the lane-skew runs at 8, 9 and 19 symbols and the workload on the final netlist.

Build outputs go to `build/`, which may be a link to a cache folder. A stage is redone when the content of its inputs changes.

## Documents

- `doc/plan.rst`: the specification, with its pipeline, clocking, floorplan and the derivation of the main sizes and margins
- `doc/interface.rst`: ports, registers, events and what happens when requests meet
- `doc/design_review.rst`: the review table
- `doc/integration.rst`: notes for the chip team
- `doc/gray_bus.rst`: the Gray-bus delay and skew table of run r15
- `doc/release_notes.rst`: releases 1.3, 1.2, 1.1 and 1.0
- `views/`: the committed LEF abstract and Liberty models of release 1.1, generated by `make views`, release 1.3's (`shumen_ule_1.3*`), generated by `make eco-views`, and release 1.2's (`shumen_ule_1.2*`), which tag `v1.2` builds
- `eco/`: the ECO of release 1.3, its RTL patch, its list of changed registers, the shift clock balance and their scripts
- `runs/`: the runs table and the record of each run that decided something
