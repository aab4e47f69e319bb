# Utilization over the L-shaped core
#
# Run under OpenROAD's Python: openroad -python -exit scripts/utilization_l.py DATABASE.odb STAGE CSV
# STAGE is floorplan, where the figure is held to its target, or placed or routed, where it is
# reported. After routing the standard cells include the clock tree and the repair buffers, and
# the fill cells, decaps among them, are left out.

import re
from pathlib import Path

import odb

from check_common import Check

# The outline rounds S up to two rows and ten sites (up to 0.6 points) and estimates the taps,
# so the floorplan may sit up to one point from the target
TARGET = 0.53
TOLERANCE = 0.01
PHYSICAL_FILL = ("FILLER", "DECAP")
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")


def polygon_area(points, dbu):
    corners = [(point.getX() / dbu, point.getY() / dbu) for point in points]
    twice = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(corners, corners[1:] + corners[:1]))
    return abs(twice) / 2


def main(odb_path, stage, csv_path):
    if stage not in ("floorplan", "placed", "routed"):
        raise RuntimeError(f"unknown stage {stage}")
    if not Path(odb_path).is_file():
        raise RuntimeError(f"no database {odb_path}")
    print(f"utilization-l: reading {odb_path} ({stage})", flush=True)
    db = odb.dbDatabase.create()
    if odb.read_db(db, odb_path) is None:
        raise RuntimeError(f"cannot read {odb_path}")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    # A routed stage must have routed signal nets
    if stage == "routed":
        routed_nets = sum(1 for net in block.getNets() if net.getSigType() == "SIGNAL" and net.getWire() is not None)
        fill = sum(1 for inst in block.getInsts() if inst.getMaster().getName().startswith(PHYSICAL_FILL))
        if routed_nets == 0:
            raise RuntimeError(f"{odb_path} has no routed signal net")
        print(f"utilization-l: {routed_nets} routed signal nets, {fill} fill and decap cells left out")

    # L area from the die outline (three squares of side S) and from the core polygon inside it
    die_points = list(block.getDieAreaPolygon().getPoints())
    core_points = list(block.getCoreAreaPolygon().getPoints())
    if len(die_points) < 6 or len(core_points) < 6:
        raise RuntimeError(f"the die ({len(die_points)} points) or core ({len(core_points)} points) is not an L")
    side = block.getDieArea().dx() / dbu / 2
    outline_area = polygon_area(die_points, dbu)
    core_area = polygon_area(core_points, dbu)
    print(f"utilization-l: S {side:.2f} um, outline {outline_area:.1f} um2 (3 S^2 {3 * side * side:.1f}), "
          f"core polygon {core_area:.1f} um2")

    # Sum standard cells, taps and macros; fill and decaps are left out
    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    counts = {"cells": 0, "taps": 0, "macros": 0}
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if name.startswith(PHYSICAL_FILL):
            continue
        kind = "macros" if master.isBlock() else "taps" if name.startswith("TAPCELL") else "cells"
        areas[kind] += master.getWidth() * master.getHeight() / dbu / dbu
        counts[kind] += 1
    for kind in ("cells", "taps", "macros"):
        print(f"utilization-l:   {kind:7s} {counts[kind]:7d} {areas[kind]:10.1f} um2")

    # Split the routed standard cells by the flow's instance names, for the record only
    if stage == "routed":
        groups = {}
        for inst in block.getInsts():
            master = inst.getMaster()
            name = master.getName()
            if master.isBlock() or name.startswith(PHYSICAL_FILL + ("TAPCELL",)):
                continue
            if inst.getName().startswith(("clkbuf_", "clkload")):
                group = "clock tree buffers and loads"
            elif re.match(r"hold\d", inst.getName()):
                group = "hold buffers"
            elif BUFFER.match(name):
                group = "other buffers and inverters"
            else:
                group = "logic and registers"
            count, area = groups.get(group, (0, 0.0))
            groups[group] = (count + 1, area + master.getWidth() * master.getHeight() / dbu / dbu)
        for group, (count, area) in sorted(groups.items(), key=lambda item: -item[1][1]):
            print(f"utilization-l:     {group:29s} {count:7d} {area:10.1f} um2")
    used = sum(areas.values())
    utilization = used / core_area
    print(f"utilization-l: {used:.1f} um2 over {core_area:.1f} um2 of core, {100 * utilization:.2f}% "
          f"({100 * used / outline_area:.2f}% of the outline)")

    passed = abs(utilization - TARGET) <= TOLERANCE + 1e-9
    verdict = ("pass" if passed else "FAIL") if stage == "floorplan" else "reported"
    with open(csv_path, "w") as table:
        table.write("stage,side_um,core_area_um2,cell_area_um2,tap_area_um2,macro_area_um2,utilization_pct,"
                    "target_pct,tolerance_pct,result\n")
        table.write(f"{stage},{side:.2f},{core_area:.1f},{areas['cells']:.1f},{areas['taps']:.1f},"
                    f"{areas['macros']:.1f},{100 * utilization:.2f},{100 * TARGET:.0f},{100 * TOLERANCE:.1f},"
                    f"{verdict}\n")

    if stage != "floorplan":
        print(f"utilization-l: reported, {100 * utilization:.2f}% after {'placement' if stage == 'placed' else 'routing'}")
        return 0
    if not passed:
        print(f"utilization-l: FAIL, {100 * utilization:.2f}% at the floorplan is outside "
              f"{100 * (TARGET - TOLERANCE):.0f}% to {100 * (TARGET + TOLERANCE):.0f}%")
        return 1
    print(f"utilization-l: pass, {100 * utilization:.2f}% at the floorplan is within "
          f"{100 * (TARGET - TOLERANCE):.0f}% to {100 * (TARGET + TOLERANCE):.0f}%")
    return 0


if __name__ == "__main__":
    Check("utilization-l").guard(main, "utilization_l.py DATABASE.odb floorplan|placed|routed CSV")
