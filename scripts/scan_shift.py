#!/usr/bin/env python3
# Scan shift simulation of the stitched netlist

import argparse
import csv
import os
import random
import re
import sys
from pathlib import Path

from check_common import Check

HERE = Path(__file__).parent
CHAINS = 8
SIMULATION_LINE = re.compile(r"^scan-shift: |^- S i m u l a t i o n   R e p o r t|^- Verilator: |^- \S+:\d+: Verilog \$finish$")

check = Check("scan-shift")
log, fail, run = check.log, check.fail, check.run_step


def stitch_lengths(path):
    # Chain lengths as the stitching step reported them
    lengths = {}
    for line in Path(path).read_text().splitlines():
        found = re.match(r"^scan: chain (\d+) has (\d+) flip-flops", line)
        if found:
            chain, length = int(found.group(1)), int(found.group(2))
            if chain in lengths:
                fail(f"{path} reports chain {chain} twice")
            lengths[chain] = length
    if sorted(lengths) != list(range(CHAINS)):
        fail(f"{path} reports chains {sorted(lengths)}, not 0 to {CHAINS - 1}")
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--stitch-log", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro-models", default="tb/models/fakeram.sv")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    work = Path(args.out).resolve()
    work.mkdir(parents=True, exist_ok=True)
    for name in (args.odb, args.stitch_log, args.macro_models):
        if not Path(name).is_file():
            fail(f"no file {name}")
    lengths = stitch_lengths(args.stitch_log)
    log(f"stitch report: {', '.join(f'chain {chain} {lengths[chain]}' for chain in range(CHAINS))}")

    # Write the netlist and the models of the cells it uses
    run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(args.threads), str(HERE / "scan_netlist.tcl")],
        work / "netlist.log", args.timeout, env={**os.environ, "CHECK_ODB": args.odb, "CHECK_OUT": str(work)})
    run([sys.executable, str(HERE / "cell_models.py"), str(work / "cells.v"), str(work / "cells.txt"), *args.liberty],
        work / "cell_models.log", args.timeout)

    # Shift a known random pattern for twice the longest chain, so that every chain is refilled
    # and each bit that enters in the first half is seen at scan_out
    cycles = 2 * max(lengths.values()) + 16
    generator = random.Random(20261224)
    pattern = [generator.getrandbits(CHAINS) for _ in range(cycles)]
    (work / "pattern.hex").write_text("".join(f"{word:02x}\n" for word in pattern))

    # Build and run the bench
    run(["verilator", "--binary", "--timing", "-j", str(args.threads), "--top-module", "scan_shift_tb",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "--Mdir", str(work / "obj"), "-CFLAGS", "-O1", f"-I{HERE}",
         str(HERE / "scan_shift_tb.sv"), str(work / "cells.v"), str(Path(args.macro_models).resolve()),
         str(work / "netlist.v")], work / "verilate.log", args.timeout)
    output = run([str(work / "obj" / "Vscan_shift_tb"), f"+cycles={cycles}", f"+pattern={work / 'pattern.hex'}",
                  f"+trace={work / 'trace.hex'}"], work / "simulation.log", args.timeout)
    unparsed = [line for line in output.splitlines() if line.strip() and not SIMULATION_LINE.match(line)]
    if unparsed or "scan-shift: shift done" not in output:
        for line in unparsed[:10]:
            log(f"unexpected line: {line}")
        fail("the simulation did not finish cleanly")
    trace_lines = (work / "trace.hex").read_text().split()
    if len(trace_lines) != cycles or not all(re.fullmatch(r"[0-9a-f]{2}", line) for line in trace_lines):
        fail(f"the trace has {len(trace_lines)} readable lines, not {cycles}")
    trace = [int(line, 16) for line in trace_lines]

    # Each stage inverts (SDFH QN), so a chain of odd length returns the pattern inverted
    rows = []
    for chain in range(CHAINS):
        sent = [(word >> chain) & 1 for word in pattern]
        seen = [(word >> chain) & 1 for word in trace]
        length = lengths[chain]
        inversion = length % 2
        checked = range(length, cycles)
        errors = sum(seen[cycle] != sent[cycle - length] ^ inversion for cycle in checked)
        measured = "as stitched"
        if errors:
            matches = [f"{delay}{' inverted' if flip else ''}" for delay in range(1, cycles - 16) for flip in (0, 1)
                       if all(seen[cycle] == sent[cycle - delay] ^ flip for cycle in range(delay, cycles))]
            measured = " or ".join(matches) if matches else "no delay matches"
        result = "pass" if errors == 0 else "FAIL"
        rows.append([chain, length, "yes" if inversion else "no", len(checked), errors, measured, result])
        log(f"chain {chain}: {length} stages, {len(checked)} bits checked, {errors} wrong, {result}")

    with open(work / "scan_shift.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["chain", "stitched_length", "inverted", "bits_checked", "wrong_bits", "measured_length", "result"])
        writer.writerows(rows)
    print()
    print(f"Scan shift, {args.odb}, core_clk at 10 ns, test_mode and scan_en at 1")
    print(f"{'Chain':>5} {'Length':>7} {'Inverted':>8} {'Checked':>8} {'Wrong':>6}  {'Measured':<20} Result")
    for row in rows:
        print(f"{row[0]:>5} {row[1]:>7} {row[2]:>8} {row[3]:>8} {row[4]:>6}  {row[5]:<20} {row[6]}")
    failed = [row[0] for row in rows if row[6] != "pass"]
    if failed:
        log(f"FAIL, {len(failed)} of {CHAINS} chains do not shift as stitched: {', '.join(map(str, failed))}")
        sys.exit(1)
    log(f"pass, all {CHAINS} chains shift their full length, {sum(lengths.values())} flip-flops")


if __name__ == "__main__":
    main()
