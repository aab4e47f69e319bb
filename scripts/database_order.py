# Database order dump

import sys

import odb

# Write every instance and net with its pins in the order the database holds them, so that two
# builds can be compared line by line (order) and sorted (content). Run with openroad -python.
if len(sys.argv) != 3:
    sys.exit("usage: openroad -python -exit scripts/database_order.py DATABASE.odb OUT.txt")

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()

with open(sys.argv[2], "w") as out:
    for inst in block.getInsts():
        pins = [(iterm.getMTerm().getName(), iterm.getNet().getName() if iterm.getNet() else None)
                for iterm in inst.getITerms()]
        out.write(f"I {inst.getName()} {inst.getMaster().getName()} {inst.getLocation()} "
                  f"{inst.getOrient()} {inst.getPlacementStatus()} {pins}\n")
    for net in block.getNets():
        pins = [(iterm.getInst().getName(), iterm.getMTerm().getName()) for iterm in net.getITerms()]
        rule = net.getNonDefaultRule()
        out.write(f"N {net.getName()} {net.getSigType()} {net.getWireType()} {net.isSpecial()} {pins} "
                  f"{[bterm.getName() for bterm in net.getBTerms()]} ndr={rule.getName() if rule else None}\n")
    for group in block.getGroups():
        out.write(f"G {group.getName()} {[inst.getName() for inst in group.getInsts()]}\n")
print(f"database-order: {sys.argv[2]} written")
