#!/usr/bin/env python3
# Bench runs on the final netlist

import argparse
import csv
import json
import os
import re
import resource
import shutil
import signal
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import x_check
from check_common import Check

# Each run with the figures it must print
RUNS = [
    ("test=lane_skew", ["+test=lane_skew"], ["skew8_spread_symbols", "skew8_flushes", "skew8_rx_mbyte_s", "cycles"]),
    ("test=lane_skew,skew=9", ["+test=lane_skew", "+skew=9"],
     ["skew9_spread_symbols", "skew9_flushes", "skew9_rx_mbyte_s", "cycles"]),
    ("test=lane_skew,skew=19", ["+test=lane_skew", "+skew=19"], ["skew19_spread_symbols", "skew19_flushes", "cycles"]),
    ("test=workload", ["+test=workload"], ["rx_mbyte_s", "tx_mbyte_s", "cycles"]),
]
SEED = "+verilator+seed+1"
SHOWN_LINE = re.compile(r"^\[[0-9.]+ ns\] lane [0-9] latest by|^stopping after")

check = Check("gate-bench")
log, fail = check.log, check.fail

# Print x_check's progress lines under this script's name
x_check.check = check


def run_measured(command, log_file, timeout, **options):
    # Run one step into its own log and return its exit status, wall time, peak memory and
    # whether it timed out. The whole process group is killed at the time-out. The peak comes
    # from wait4 and counts the largest process of the group, from about 15 MB, which is this
    # script's image before the step's program is loaded.
    start = time.monotonic()
    with open(log_file, "w") as output:
        process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, start_new_session=True, **options)
    expired = threading.Event()

    def stop():
        expired.set()
        os.killpg(process.pid, signal.SIGKILL)

    timer = threading.Timer(timeout, stop)
    timer.start()
    _, status, usage = os.wait4(process.pid, 0)
    timer.cancel()
    process.returncode = os.waitstatus_to_exitcode(status)
    return process.returncode, time.monotonic() - start, usage.ru_maxrss / 1024.0, expired.is_set()


def judge(expected, output, status, timed_out):
    # Verdict of one run: PASS, FAIL (the bench failed it) or ERROR (it could not be judged)
    lines = output.splitlines()
    figures = {}
    for line in lines:
        found = re.match(r"^FIGURE (\S+) (\S+)$", line)
        if found:
            figures[found.group(1)] = found.group(2)
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    problems = []
    if timed_out:
        return "ERROR", figures, ["timed out"]
    if not verdicts:
        return "ERROR", figures, [f"no end-of-test line (exit {status})"]
    if status < 0:
        return "ERROR", figures, [f"crashed with signal {-status}"]
    if status != 0:
        problems.append(f"exit {status}")
    if verdicts[-1] != "BENCH PASS" or len(verdicts) != 1:
        problems.append(f"the bench ended with {verdicts[-1]!r}")
    problems += [line for line in lines if re.match(r"^ERROR at |^%(Error|Fatal)", line)][:8]
    problems += [f"no FIGURE {figure}" for figure in expected if figure not in figures]
    return ("FAIL" if problems else "PASS"), figures, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each build step")
    parser.add_argument("--run-timeout", type=int, default=900, help="seconds for each run")
    args = parser.parse_args()

    work = Path(args.out).resolve()
    work.mkdir(parents=True, exist_ok=True)
    design = json.loads(Path(args.design).read_text())
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    missing = [name for name in bench["files"] if not Path(name).is_file()]
    if missing:
        fail(f"missing files: {' '.join(missing)}")
    steps = []

    # Write the netlist and its cell models
    start = time.monotonic()
    sources = x_check.netlist_files(args, work)
    peak = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024.0
    steps.append(("netlist and cell models", time.monotonic() - start, peak))
    log(f"netlist and cell models in {steps[-1][1]:.0f} s, peak {peak:.0f} MB")

    def build_step(step, command, log_file):
        log(f"{step}, log in {log_file}")
        status, seconds, peak, timed_out = run_measured(command, log_file, args.timeout)
        steps.append((step, seconds, peak))
        output = Path(log_file).read_text(errors="replace")
        if timed_out:
            fail(f"{step} timed out after {args.timeout} s")
        if status != 0:
            print(output[-3000:])
            fail(f"{step} exited with {status}")
        log(f"{step} done in {seconds:.0f} s, peak {peak:.0f} MB")
        return output

    # Verilate the bench around the netlist. An input that the bench leaves open would float in
    # the netlist, so PINMISSING is turned back on and judged for the bench's own files.
    objects = work / "obj"
    shutil.rmtree(objects, ignore_errors=True)
    command = ["verilator", "--cc", "--exe", "--main", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-Wwarn-PINMISSING",
               "--x-initial", "unique", "--x-assign", "unique", "--output-groups", str(args.threads),
               "--output-split-cfuncs", "1000", "--top-module", bench["top"], "--prefix", "Vbench",
               "--Mdir", str(objects), "-o", "bench"]
    command += [f"-I{directory}" for directory in bench.get("inc", [])] + sources + bench["files"]
    output = build_step(f"verilating {bench['top']} on the netlist", command, work / "verilate.log")
    open_pins = [line for line in output.splitlines() if line.startswith("%Warning-PINMISSING")
                 and any(Path(name).name in line for name in bench["files"])]
    if open_pins:
        print("\n".join(open_pins[:10]))
        fail(f"{len(open_pins)} netlist ports are left open by the bench")

    # Compile the bench's main process without optimization. Its file holds one coroutine of over
    # 200,000 lines, which takes about 20 minutes at -O1. The netlist's files keep -O1.
    classes = objects / "Vbench_classes.mk"
    text = classes.read_text()
    for path in sorted(objects.glob("Vbench___024root__*.cpp")):
        if path.stat().st_size > 8_000_000:
            if f"  {path.stem} \\\n" not in text:
                fail(f"{path.name} is over 8 MB and not listed alone in {classes.name}")
            text = text.replace(f"  {path.stem} \\\n", "") + f"VM_CLASSES_SLOW += {path.stem}\n"
            log(f"{path.name} ({path.stat().st_size / 1e6:.1f} MB) compiled without optimization")
    classes.write_text(text)
    build_step(f"compiling with {args.threads} jobs", ["make", "-C", str(objects), "-f", "Vbench.mk", f"-j{args.threads}",
                                                        "OPT_FAST=-O1", "OPT_GLOBAL=-O1"], work / "compile.log")
    if not (objects / "bench").is_file():
        fail(f"no {objects / 'bench'} after compiling")

    # Run each case from the project's root, as the sign-off's bench does
    def simulate(run):
        name, plusargs, _ = run
        command = [str(work / "obj" / "bench"), SEED, *plusargs, f"+period_ns={period}"]
        log(f"{name}: started, log in {work / f'run.{name}.log'}")
        (work / f"run.{name}.log.cmd").write_text(f"cd {Path.cwd()} && {' '.join(command)}\n")
        return run_measured(command, work / f"run.{name}.log", args.run_timeout)

    results = []
    with ThreadPoolExecutor(max_workers=max(1, min(args.threads, len(RUNS)))) as pool:
        for run, (status, seconds, peak, timed_out) in zip(RUNS, pool.map(simulate, RUNS)):
            name, _, expected = run
            output = (work / f"run.{name}.log").read_text(errors="replace")
            verdict, figures, problems = judge(expected, output, status, timed_out)
            steps.append((f"run {name}", seconds, peak))
            for line in output.splitlines():
                if SHOWN_LINE.search(line):
                    log(f"{name}: {line}")
            for figure, value in figures.items():
                log(f"{name}: FIGURE {figure} {value}")
            for problem in problems:
                log(f"{name}: {problem}")
            log(f"{name}: {verdict} in {seconds:.0f} s, peak {peak:.0f} MB")
            results.append((name, verdict, figures))

    # Tables of the steps and runs
    with open(work / "gate_bench.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["run", "result", "figures"])
        for name, verdict, figures in results:
            writer.writerow([name, verdict, " ".join(f"{figure}={value}" for figure, value in figures.items())])
    print()
    print(f"Bench on the netlist of {args.odb}")
    print(f"{'Step':<42} {'Seconds':>8} {'Peak MB':>8}")
    for step, seconds, peak in steps:
        print(f"{step:<42} {seconds:>8.0f} {peak:>8.0f}")
    print()
    for name, verdict, _ in results:
        print(f"{name:<42} {verdict}")
    if any(verdict == "ERROR" for _, verdict, _ in results):
        fail("some runs could not be judged")
    failed = [name for name, verdict, _ in results if verdict != "PASS"]
    if failed:
        log(f"FAIL, {len(failed)} of {len(RUNS)} runs failed: {', '.join(failed)}")
        sys.exit(1)
    log(f"pass, all {len(RUNS)} runs passed on the netlist")


if __name__ == "__main__":
    try:
        main()
    except (OSError, subprocess.SubprocessError) as error:
        fail(f"could not run: {error}")
