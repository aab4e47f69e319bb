# Shumen-ULE

Shumen-ULE is a four-lane MIPI UniPro link emulator for a UFS device tester. It plays the host side of the link to the device over four HS-G4 rate B lanes each way, through the RMMI interface of an M-PHY. The block is one flat ASAP7 level, `shumen_ule`, with about 50,000 standard cells and 19 SRAM macros, `core_clk` at 1.2 GHz, four recovered receive clocks and a transmit clock at 291.52 MHz, and a scan shift mode on one 100 MHz test clock.

![Routed layout of release 1.1 (run r16, equal to r15): the L outline with the notch at the lower left, the receive buffers along the top of the upper-left region and the replay buffers at the lower right, drawn as outlined boxes among the cells and the signal routing](runs/shumen_ule_routed.png)

The picture is the routed database of release 1.1 (run r16, equal to r15). Logic cells are dark grey and tap and filler cells light grey. The 19 SRAM macros are pale blue boxes with black outlines, and the channels between them hold cells and routing. Signal routing on M2 to M7 is drawn in one colour per layer. The supply grid (the M1 and M2 rails, the M5 to M7 straps, the M8 and M9 straps and their vias) is left out.

## Targets and results

Release 1.1 is signed off; its figures come from run r15, built from a clean checkout of commit 8f12742 by `make signoff THREADS=8` on the frozen RTL (commit b69f9da), and judged by `signoff` (`runs/r13_setup_eco.rst`, `runs/excerpts/r15_signoff.txt`, `runs/excerpts/r15_own_checks.txt`). Runs r19 and r20 built release 1.1 again with equal databases and figures. Release 1.2, the functional ECO on release 1.1's layout, is signed off; its figures come from run r20, a clean checkout of commit 287816c built end to end by `make signoff THREADS=8`, whose databases and figures equal those of run r19 (see Status, `runs/r17_eco_bad_count.rst`, `runs/excerpts/r20.txt`). Targets are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV unless noted. Figures on SRAM timing rest on the macros' typical-only view, derated by 10%, and are estimates.

| Target | Limit | Release 1.1, r15 | Release 1.2, r20 | Source |
|---|---|---|---|---|
| Receive throughput, `bench_rx_mbyte_s` | at least 4,660 | 4,665.7 | 4,665.7 | signoff bench, `test=workload` |
| Transmit throughput, `bench_tx_mbyte_s` | at least 4,660 | 4,664.4 | 4,664.4 | same |
| Size | about 50,000 cells | 50,016 cells, 14,064 um2 with macros (signoff size: 49,997) | signoff size 50,433 (the patched RTL synthesized again); 54,314 placed cells against 54,081 | synthesis, signoff size, placement |
| Outline, `die_area_um2` | 38,635 to 38,637 | 38,635.8 (S = 98.28 um, L of 28,977 um2) | 38,635.8, LEF equal to release 1.1's | signoff goals, `make eco-views-commit` |
| Utilization over the L | 53% at the floorplan | 52.84% at the floorplan, 55.56% routed | 52.84% at the floorplan (release 1.1's), 55.64% routed | own check `utilization-l` |
| Setup, `func`, routed and extracted | met | +31.3 ps SS, +134.6 ps TT, +173.9 ps FF | +29.6 ps SS, +132.0 ps TT, +173.4 ps FF | signoff slack |
| Setup, `shift` | met | +480.9 ps SS | +485.6 ps SS | signoff slack |
| Hold, both modes | met at SS and FF | func +25.0 ps SS, +6.3 ps FF; shift +25.0 ps SS, +6.3 ps FF | func +25.9 ps SS, +6.5 ps FF; shift +25.9 ps SS, +6.5 ps FF | signoff slack |
| Clock insertion delay, each functional clock | at most 350 ps | 300.5 ps worst (core_clk), SS | 304.7 ps worst (core_clk), SS | signoff clocks; own check `clock-tree` |
| Clock skew, each functional clock | at most 80 ps | 58.9 ps core_clk, 38.8 ps worst rx, 6.4 ps tx, SS | 61.7 ps core_clk, 39.1 ps worst rx, 6.4 ps tx, SS | same |
| Gray bus bit-to-bit skew | at most 300 ps | 33.7 ps worst (transmit FIFO write pointer), SS | 32.7 ps worst (same bus), SS | own check `gray-skew`, `doc/gray_bus.rst` |
| Gray bus delay | at most 833 ps | 315.1 ps worst, SS | 314.4 ps worst, SS | same |
| Lane skew | 8 symbols absorbed | 8 and 9 symbols absorbed, 19 flushed by the marker timeout, on the RTL and the r15 netlist | the same on the patched RTL and the r20 ECO netlist | extra bench runs, own check `lane-skew-gates`, `runs/lane_skew.rst` |
| SLVT share of cells | at most 35% | 4.08% | 4.20% | own check `slvt-share` |
| Slew, each pin | at most the Liberty limit (320 ps) | 307.6 ps worst, FF (304.0 ps at SS) | 295.5 ps worst, FF (293.2 ps at SS) | signoff electrical |
| Coverage, lines and branches | at least 90% | 99.9% and 99.5% | 99.9% and 99.5% | signoff coverage |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30 and 18 of 20 by the design's own bench, which binds at a release (96.7% and 90%) | 29 of 30 and 18 of 20 (96.7% and 90%), release 1.1's survivors | signoff mutants |
| Static IR drop, SS, bumps at 43.2 um | at most 3% | 2.70% (17.0 mV) on VSS, 2.00% on VDD | 2.70% (17.0 mV) on VSS, 2.00% on VDD | signoff ir |
| Hold cells | none set | 2,090 (2,007 HB delay cells, 83 buffers), against 11,263 in r05 | release 1.1's, one of them now LVT; the ECO added none | `runs/r09_repeat.rst`, `runs/r17_eco_bad_count.rst` |
| Routing, DRC, LVS | clean | 0 router violations, no drc marker beyond the rules that stock blocks break too, GDS traced whole | 0 router violations, no drc marker beyond the stock rules, GDS traced whole | signoff routing, drc, lvs |
| ECO margins against release 1.1 | setup SS and hold FF within 2 ps or better, both modes | | func setup at SS 1.7 ps worse (+29.6 ps, on `axis_exp_tdata[50]`), after a setup repair of one delay cell; hold and shift setup better | signoff slack, `runs/r17_eco_bad_count.rst` |
| ECO's frozen items and goals | pins, pin order, outline, clock tree, placement kept; goals from the plan | | kept; 337 cells added (goal at most 372), 104 removed (104), 1 resized (1), 0 moved, 35,925 nets rerouted (51,716) | signoff frozen, goals |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed | SIGNOFF PASS, 31 checks passed, in `make eco-signoff` and with `--release` | `signoff run`, `runs/excerpts/r15_signoff.txt`, `runs/excerpts/r20.txt` |

## Status

Release 1.2 is signed off and tagged `v1.2` (`doc/release_notes.rst`). It changes one thing: `RX_FRAMES_BAD` counts both bad frames when the results of two fall in one core cycle, which release 1.1 counts once (`bad_same_cycle`). The change is a functional ECO on release 1.1's routed database (`eco/`, `make eco`), whose routing stage routes every signal net again, with a setup repair in its final stage. Its layout comes from run r20, a clean checkout of commit 287816c (tag `v1.2` and the README's CI figure) built end to end by `make signoff THREADS=8` in 3 h 50 min, not brought forward and with no step by hand: release 1.1 with databases equal to r15's and `SIGNOFF PASS shumen_ule: 30 passed` (lock judged), its own checks, then the ECO (detailed routing 1 h 33 min, no violation), release 1.2's views, equal to the committed ones, and `make eco-signoff`: `SIGNOFF PASS shumen_ule_bad_count: 31 passed; not applicable: antenna, levels, faults`, with frozen, equiv against the resynthesized patched netlist, rtl against the patched RTL, gatesim on its netlist and record judged, and the own checks passed on the ECO's layout and failed on each bad input. `signoff run signoff/shumen_ule_bad_count.toml --release` on r20's layout ended `SIGNOFF PASS shumen_ule_bad_count: 31 passed; not applicable: antenna, levels, faults`. Release 1.2's record row of setup slack, taken before the setup repair, was then renewed from r20's layout (commit d872861), and the release run passed again against it (`runs/excerpts/r20.txt`). r20's databases equal those of run r19, whose checkout had been brought forward during its run. The ECO kept pins, pin order, outline, clock tree and placement; it added 337 cells, removed 104 and gave one delay cell its LVT twin, within goals set before the run, and release 1.2's LEF equals release 1.1's.

Margins against release 1.1: setup at SS in functional mode is +29.6 ps against +31.3 ps, within the 2 ps that the ECO may lose, and hold at FF +6.5 ps against +6.3 ps in both modes. Routing every signal net again first cost 2.9 ps of setup (+28.4 ps on `axis_exp_tdata[42]`, run r19), since core_clk's mean register arrival, from which the port budgets count, rose by 2.4 ps with the new wires beside the clock nets; the repair gives the second hold delay cell on that port's path its LVT twin, which changes no wire. The record is `runs/r17_eco_bad_count.rst`, with the layout picture of release 1.2 and its added cells marked (`runs/shumen_ule_bad_count.png`).

Release 1.1 at the latest commit is signed off. Runs r16, r19 and r20 built it again from clean checkouts (commits ce64721, 72bac8c and 287816c) on a replacement machine, with databases equal to r15's byte for byte, and its sign-off passed again (r16: 29 checks, lock not applicable beside that checkout; r19 and r20: 30 checks, lock judged). Run r15, a clean checkout of commit 8f12742 taken by `make signoff THREADS=8` through the flow, the views and `signoff run signoff/shumen_ule.toml`, ended `SIGNOFF PASS shumen_ule: 30 passed`, with frozen, antenna, levels and faults not applicable, its views equal to the committed ones and every figure equal to the ones recorded in `runs/signoff.csv`. The own checks passed on its layout and failed on each bad input. No step was made by hand.

Two changes made this possible (`runs/r13_setup_eco.rst`). Since commit add5880 two builds of one commit give equal databases: run r13, a clean checkout of r11's flow, repeated r11 byte for byte through detailed routing on 8 threads and was the first clean build to end `SIGNOFF PASS`. A setup ECO after the clock tree ECO then swaps the cells of every path under 40 ps at SS to their SLVT twins, which keep footprint and pins, and takes back each swap that leaves a hold path under 15 ps at FF. It kept 168 swaps and raised setup at SS from +22.5 ps to +31.3 ps, above r05's +25.1 ps, with hold unchanged at +6.3 ps at FF. The views and figures of that layout were committed from r11e, r11's database carried through the ECO, and r14 (r13's checkout brought to the new flow) and r15 built them again.

This layout is release 1.1, tagged `v1.1` (`doc/release_notes.rst`). `signoff run signoff/shumen_ule.toml --release` on the r15 layout ended `SIGNOFF PASS shumen_ule: 30 passed` (`runs/excerpts/r15_release.txt`). Release 1.0 stays at tag `v1.0` (run r07). CI (`.ci/run`, which calls `make check`) passed in 22 minutes (1,304 s) from a clean checkout with an empty HOME at commit f072579.

Open, and not a sign-off check:

- `bad_same_cycle` (`make bench-misses`, own row in `signoff/pending`): two bad frames whose results fall in one cycle raise `RX_FRAMES_BAD` once in release 1.1, whose frozen RTL counts at most one a cycle. Release 1.2 fixes it, and the run passes on its RTL and its netlist.
- Release 1.2: its three new registers are off the scan chains (stitching them in would change three chains and the tester's patterns).
- Hold at FF is +6.3 ps in both modes, on an SRAM's `ce_in`. The flow's repair resized six of the eight `scan_in` delay cells back to BUFx2.
- The worst slew, at the input of `_65024_`, is 304.0 ps at SS and 307.6 ps at FF against the limit of 320 ps. It was 286.9 ps at SS in r07 and has been 304.0 ps since r11, before the setup ECO.
- The setup ECO leaves 18 endpoints under 40 ps with nothing left to swap. The worst, `axis_exp_tdata[42]`, passes two HB4 delay cells that hold repair put on the port's path.
- Mutant survivors: `reg_port.sv:205` (bit 26 of `RX_FRAMES_GOOD0`, which needs 2^26 frames), `event_log.sv:38` (`pending_valid`) and `transport_compare.sv:145`, which show nothing at the ports in any run tried (`doc/release_notes.rst`).
- In `aligned_late`, a lane 28 symbols late may be taken whole or flushed, since the documents bound only the worst case, and the run reads STATUS bit 0 (deskew locked) as ALIGNED.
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
| `make signoff` | the whole flow from a clean checkout to GDS (the clock tree and setup ECOs included), the views, then `signoff run signoff/shumen_ule.toml` and the own checks with their bad inputs; beside them the ECO of release 1.2 and its views, then `signoff run signoff/shumen_ule_bad_count.toml` and the own checks on the ECO's layout; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make views` | hand-off views in `build/shumen_ule/views`: GDS, LEF abstract, netlist, SPEF, a Liberty model per corner (SS, TT, FF) and an SDC per mode |
| `make eco-plan` | the size of the ECO of release 1.2 on release 1.1's final database, before it is made |
| `make eco`, `make eco-gds` | the ECO of release 1.2: the patched RTL copy (`eco/bad_count.patch`) synthesized, its changed cones brought into release 1.1's final database, placed and routed incrementally, then the final stage and GDS, under `build/shumen_ule_bad_count` |
| `make eco-views`, `make eco-views-commit` | release 1.2's views, and their copy into `views/` under release 1.2's names |
| `make eco-signoff` | `signoff run signoff/shumen_ule_bad_count.toml` and the own checks on the ECO's layout, with their bad inputs |
| `make views-commit VIEWS_RUN=NAME` | copies the built LEF and Liberty into `views/` and regenerates the pin and clock tables of `doc/integration.rst` |
| `make gray-bus-doc CHECKS_RUN=NAME` | writes `doc/gray_bus.rst` from the Gray-bus check's tables |

The own checks cover what `signoff` does not measure: the Gray-bus skew and delay table, insertion delay and skew of every functional clock at SS and FF and of `scan_clk` in shift, the SLVT share, utilization over the L, a scan shift simulation through every chain of the final netlist, a four-state Icarus simulation of the RTL and of the final netlist in which no control output is unknown after reset, and the lane-skew runs at 8, 9 and 19 symbols and the workload on the final netlist.

Build outputs go to `build/`, which may be a link to a cache folder. A stage is redone when the content of its inputs changes.

## Documents

- `doc/plan.rst`: the specification, with its pipeline, clocking, floorplan and the derivation of the main sizes and margins
- `doc/interface.rst`: ports, registers, events and what happens when requests meet
- `doc/design_review.rst`: the review table
- `doc/integration.rst`: notes for the chip team
- `doc/gray_bus.rst`: the Gray-bus delay and skew table of run r15
- `doc/release_notes.rst`: releases 1.2, 1.1 and 1.0
- `views/`: the committed LEF abstract and Liberty models of release 1.1, generated by `make views`, and release 1.2's (`shumen_ule_1.2*`), generated by `make eco-views`
- `eco/`: the ECO of release 1.2, its RTL patch, its list of changed registers and its scripts
- `runs/`: the runs table and the record of each run that decided something
