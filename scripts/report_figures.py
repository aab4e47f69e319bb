#!/usr/bin/env python3
"""Print chosen figures of sign-off reports side by side, for run records.

    scripts/report_figures.py NAME=build/signoff/A/report.json NAME=build/signoff/B/report.json

Each argument names a run and its report.json. A figure that a report lacks prints as "-". The
first lines say which reports were read and their verdicts, so that an excerpt names its source.
"""
import json
import sys

FIGURES = [
    ("setup_slack_func_SS_ns", "setup func SS (ps)", 1000),
    ("setup_slack_func_TT_ns", "setup func TT (ps)", 1000),
    ("setup_slack_func_FF_ns", "setup func FF (ps)", 1000),
    ("setup_slack_shift_SS_ns", "setup shift SS (ps)", 1000),
    ("hold_slack_func_SS_ns", "hold func SS (ps)", 1000),
    ("hold_slack_func_FF_ns", "hold func FF (ps)", 1000),
    ("hold_slack_shift_SS_ns", "hold shift SS (ps)", 1000),
    ("hold_slack_shift_FF_ns", "hold shift FF (ps)", 1000),
    ("ir_drop_pct", "IR drop (%)", 1),
    ("ir_drop_mv", "IR drop (mV)", 1),
    ("power_mw", "power (mW)", 1),
    ("leakage_power_mw", "leakage (mW)", 1),
    ("placed_cells", "placed cells", 1),
    ("cell_area_um2", "cell area (um2)", 1),
    ("wire_length_um", "wire length (um)", 1),
    ("vias", "vias", 1),
    ("router_violations", "router violations", 1),
    ("drc_violations", "drc violations", 1),
    ("cells_added", "cells added", 1),
    ("cells_removed", "cells removed", 1),
    ("cells_resized", "cells resized", 1),
    ("cells_moved", "cells moved", 1),
    ("nets_rerouted", "nets rerouted", 1),
]


def main(arguments):
    if len(arguments) < 1 or any("=" not in argument for argument in arguments):
        sys.exit("usage: report_figures.py NAME=report.json ...")
    runs = []
    for argument in arguments:
        name, path = argument.split("=", 1)
        with open(path) as handle:
            report = json.load(handle)
        if "figures" not in report or "verdict" not in report:
            sys.exit(f"report_figures: {path} has no figures or verdict")
        runs.append((name, report))
        print(f"# {name}: {path}, {report['name']}, verdict {report['verdict']}")
    print(f"{'figure':24}" + "".join(f"{name:>14}" for name, _ in runs))
    for key, label, scale in FIGURES:
        cells = []
        for _, report in runs:
            value = report["figures"].get(key)
            if value is None:
                cells.append("-")
            elif scale != 1 or isinstance(value, float):
                cells.append(f"{value * scale:.1f}" if scale != 1 else f"{value:.2f}")
            else:
                cells.append(str(value))
        print(f"{label:24}" + "".join(f"{cell:>14}" for cell in cells))


if __name__ == "__main__":
    main(sys.argv[1:])
