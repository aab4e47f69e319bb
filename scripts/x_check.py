#!/usr/bin/env python3
# Four-state reset check

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

from check_common import Check

HERE = Path(__file__).parent
BENCH = HERE / "x_check_tb.sv"
MODELS = ["tb/models/kit_cells.sv", "tb/models/fakeram.sv"]
MACRO_MODELS = ["tb/models/fakeram.sv"]
KNOWN_LINE = re.compile(r"^x-check: |^\S+: \$finish called at \d+ \(\d+\w+\)$")


# Call through check, not aliases of its methods, since gate_bench.py replaces check so that
# these lines print under its own name
check = Check("x-check")


def source_line(found):
    source = Path(found.group(1))
    if not source.exists():
        return ""
    return source.read_text().splitlines()[int(found.group(2)) - 1].strip()


def netlist_files(args, work):
    # Write the database's netlist and zero-delay models of the cells that it uses
    missing = [name for name in [args.odb, *args.liberty, *MACRO_MODELS] if not Path(name).is_file()]
    if missing:
        check.fail(f"missing files: {' '.join(missing)}")
    check.run_step(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(args.threads),
                    str(HERE / "scan_netlist.tcl")], work / "netlist.log", args.timeout,
                   env={**os.environ, "CHECK_ODB": args.odb, "CHECK_OUT": str(work)})
    check.run_step([sys.executable, str(HERE / "cell_models.py"), str(work / "cells.v"), str(work / "cells.txt"),
                    *args.liberty], work / "cell_models.log", args.timeout)
    check.log(f"netlist of {args.odb}, cell models from {len(args.liberty)} Liberty files")
    return [str(work / "cells.v"), *MACRO_MODELS, str(work / "netlist.v")]


def compile_design(files, include_dirs, output, work, timeout):
    command = ["iverilog", "-g2012", "-gsupported-assertions", "-s", "x_check_tb", "-o", str(output)]
    command += [f"-I{directory}" for directory in [HERE, *include_dirs]] + files
    check.log(f"compiling {len(files)} files with Icarus Verilog")
    result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    (work / "compile.log").write_text(result.stdout + result.stderr)
    lines = (result.stdout + result.stderr).splitlines()

    # Name every construct that Icarus did not take as written
    skipped = [line for line in lines if "sorry:" in line and "constant selects" not in line]
    for line in skipped:
        check.log(f"note: {line.strip()}")
    partial = sum("constant selects" in line for line in lines)
    if partial:
        check.log(f"note: {partial} always_* processes made sensitive to whole vectors (Icarus 'constant selects')")
    if result.returncode != 0:
        for line in lines:
            found = re.match(r"^(\S+?):(\d+): ((?:error|syntax error|sorry).*)$", line)
            if found and "constant selects" not in line:
                check.log(f"does not parse: {found.group(1)} line {found.group(2)}: {source_line(found)} ({found.group(3)})")
        check.fail(f"Icarus Verilog could not compile the design (exit {result.returncode}), see {work / 'compile.log'}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", required=True)
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=FILE")
    parser.add_argument("--odb", help="simulate the netlist of this database instead of the RTL")
    parser.add_argument("--liberty", nargs="+", default=[], help="Liberty files of the netlist's cells")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    work = Path(args.out)
    work.mkdir(parents=True, exist_ok=True)
    if args.odb:
        if args.replace or not args.liberty:
            check.fail("a netlist run takes --liberty and no --replace")
        if not BENCH.exists():
            check.fail(f"missing files: {BENCH}")
        sources = netlist_files(args, work)
        include_dirs = []
    else:
        design = json.loads(Path(args.design).read_text())
        files = list(design["files"])
        for replacement in args.replace:
            original, substitute = replacement.split("=", 1)
            if original not in files:
                check.fail(f"{original} is not a design file")
            files[files.index(original)] = substitute
            check.log(f"{original} replaced by {substitute}")
        missing = [name for name in MODELS + files + [str(BENCH)] if not Path(name).exists()]
        if missing:
            check.fail(f"missing files: {' '.join(missing)}")

        # Concurrent assertions are left out, since Icarus cannot run them
        for name in files:
            for number, line in enumerate(Path(name).read_text().splitlines(), 1):
                if re.search(r"\bassert\s+property\b", line):
                    check.log(f"note: {name} line {number}: concurrent assertion left out")
        sources = MODELS + files
        include_dirs = design.get("inc", [])

    # Compile and run
    image = work / "x_check.vvp"
    compile_design([str(BENCH)] + sources, include_dirs, image, work, args.timeout)
    check.log(f"running the reset sequence on the {'netlist' if args.odb else 'RTL'}")
    try:
        result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        check.fail("the simulation timed out")
    output = result.stdout + result.stderr
    (work / "simulation.log").write_text(output)

    # Name the source line of every construct that vvp could not run
    reported = set()
    for found in re.finditer(r"^(\S+?):(\d+): Error: (.*)$", output, re.MULTILINE):
        if found.group(0) not in reported:
            reported.add(found.group(0))
            check.log(f"does not run: {found.group(1)} line {found.group(2)}: {source_line(found)} ({found.group(3)})")

    # Judge by the bench's own lines, and reject anything else it printed
    unparsed = [line for line in output.splitlines() if line.strip() and not KNOWN_LINE.match(line)]
    for line in output.splitlines():
        if line.startswith("x-check: "):
            print(line, flush=True)
    for line in unparsed[:20]:
        if not re.match(r"^\S+?:\d+: Error: |^\S+: Program not runnable", line):
            check.log(f"unexpected line: {line}")
    verdicts = [line for line in output.splitlines() if re.match(r"^x-check: (PASS|FAIL)", line)]
    if result.returncode != 0 or len(verdicts) != 1 or unparsed:
        check.fail(f"the simulation did not finish cleanly (exit {result.returncode}, "
                   f"{len(verdicts)} verdicts, {len(unparsed)} unexpected lines)")
    sys.exit(0 if verdicts[0].startswith("x-check: PASS") else 1)


if __name__ == "__main__":
    try:
        main()
    except (OSError, subprocess.SubprocessError) as error:
        check.fail(f"could not run: {error}")
