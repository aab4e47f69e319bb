# SLVT share of the standard cells
#
# Run under OpenROAD's Python: openroad -python -exit scripts/slvt_share.py DATABASE.odb CSV

import re
from pathlib import Path

import odb

from check_common import Check

LIMIT = 0.35
PHYSICAL_ONLY = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)")
THRESHOLD = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")


def main(odb_path, csv_path):
    if not Path(odb_path).is_file():
        raise RuntimeError(f"no database {odb_path}")
    print(f"slvt-share: reading {odb_path}", flush=True)
    db = odb.dbDatabase.create()
    if odb.read_db(db, odb_path) is None:
        raise RuntimeError(f"cannot read {odb_path}")
    block = db.getChip().getBlock()

    # Count standard cells by threshold voltage, leaving out macros, fill, taps and decaps
    counts = {}
    areas = {}
    left_out = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock():
            continue
        if PHYSICAL_ONLY.match(name):
            left_out += 1
            continue
        found = THRESHOLD.search(name)
        if not found:
            raise RuntimeError(f"{inst.getName()} is a {name}, whose threshold voltage is not known")
        flavour = found.group(1)
        counts[flavour] = counts.get(flavour, 0) + 1
        areas[flavour] = areas.get(flavour, 0.0) + master.getWidth() * master.getHeight()

    total = sum(counts.values())
    if total == 0:
        raise RuntimeError("no standard cells in the database")
    total_area = sum(areas.values())
    print(f"slvt-share: {total} standard cells, {left_out} fill, tap and decap cells left out")
    with open(csv_path, "w") as table:
        table.write("threshold,cells,cell_share_pct,area_share_pct\n")
        for flavour in ("L", "R", "SL", "SRAM"):
            if flavour in counts:
                share = 100.0 * counts[flavour] / total
                area_share = 100.0 * areas[flavour] / total_area
                print(f"slvt-share:   {flavour + 'VT':7s} {counts[flavour]:7d} cells {share:6.2f}% ({area_share:5.2f}% of area)")
                table.write(f"{flavour}VT,{counts[flavour]},{share:.2f},{area_share:.2f}\n")

    share = counts.get("SL", 0) / total
    if share > LIMIT:
        print(f"slvt-share: FAIL, SLVT is {100 * share:.2f}% of the standard cells, over {100 * LIMIT:.0f}%")
        return 1
    print(f"slvt-share: pass, SLVT is {100 * share:.2f}% of the standard cells, at most {100 * LIMIT:.0f}%")
    return 0


if __name__ == "__main__":
    Check("slvt-share").guard(main, "slvt_share.py DATABASE.odb CSV")
