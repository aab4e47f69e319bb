#!/usr/bin/env python3
# Frozen exceptions of an ECO

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--changes", required=True, help="the ECO's folder of changed cells")
parser.add_argument("--prefix", required=True, help="name prefix of the ECO's new cells")
parser.add_argument("--config", required=True, help="sign-off configuration whose [frozen] except list is rewritten")
args = parser.parse_args()

changes = Path(args.changes)
lists = {}
for name in ("added", "removed"):
    path = changes / f"{name}.txt"
    if not path.exists():
        sys.exit(f"frozen-except: {path} is missing")
    lists[name] = [line.split()[0] for line in path.read_text().splitlines() if line.strip()]
if not lists["added"]:
    sys.exit("frozen-except: the ECO added no cell")

# The shift clock balance's buffers and the clock muxes whose test input they now drive
scan_clock = changes / "scan_clock.txt"
if not scan_clock.exists():
    sys.exit(f"frozen-except: {scan_clock} is missing")
scan_lines = [line.split() for line in scan_clock.read_text().splitlines() if line.strip()]
scan_buffers = sorted({words[0] for words in scan_lines})
# The frozen check prints the muxes' names without the database's escapes
scan_muxes = [words[4].replace("\\", "") for words in scan_lines]
leaves = changes / "scan_clock_leaves.txt"
if not leaves.exists():
    sys.exit(f"frozen-except: {leaves} is missing (eco/scan_clock_leaves.tcl)")
scan_leaves = [line.strip() for line in leaves.read_text().splitlines() if line.strip()]

# Group the names. The frozen check reads a new register as a change of the clock tree and a
# removed gate as a change of the placement; new gates and fill it does not count as changes.
new_registers = [name for name in lists["added"]
                 if not name.startswith(args.prefix + "_") and name not in scan_buffers]
groups = [
    ("new registers of the change, each on the leaf net of a core_clk flip-flop beside it", new_registers),
    ("gates of release 1.1 that fed only the changed registers' old data inputs, removed", lists["removed"]),
    ("new clock buffers of the shift clock balance, each on a core_clk tree net above the leaves", scan_buffers),
    ("clock muxes whose test input B1 moves from a core_clk leaf net to a shift clock balance buffer", scan_muxes),
    ("leaf buffers left with only their balancing load, kept so that the nets above keep their load", scan_leaves),
]

def quote(name):
    return '"' + name.replace("\\", "\\\\").replace('"', '\\"') + '"'

lines = ["except = [", "  # written by eco/frozen_except.py from the ECO's lists of changed cells"]
for comment, names in groups:
    if not names:
        continue
    lines.append(f"  # {comment}")
    for index in range(0, len(names), 4):
        lines.append("  " + ", ".join(quote(name) for name in names[index:index + 4]) + ",")
lines.append("]")
block = "\n".join(lines)

# Replace the except list of the [frozen] table
config = Path(args.config)
text = config.read_text()
frozen = text.find("[frozen]")
if frozen < 0:
    sys.exit(f"frozen-except: {config} has no [frozen] table")
match = re.compile(r"^except = \[.*?^\]$|^except = \[\]$", re.M | re.S).search(text, frozen)
if match is None:
    sys.exit(f"frozen-except: the [frozen] table of {config} has no except list")
config.write_text(text[:match.start()] + block + text[match.end():])
counts = ", ".join(f"{len(names)} {comment.split(' (')[0].split(',')[0]}" for comment, names in groups)
print(f"frozen-except: wrote {sum(len(names) for _, names in groups)} names into {config}: {counts}")
