# Shift clock balance, made in the ECO's session from the plan of eco/scan_clock_plan.tcl
#
# Each line of the plan names a clock mux, the core_clk tree net that is to feed its B1 input, and
# the load of that net beside which the new buffer goes. Muxes that take the same net beside the
# same load share one buffer. The buffer takes its net's non-default rule, and its output net is a
# clock net with the same rule.

import odb


def read_plan(path, fail):
    taps = []
    with open(path) as plan:
        for line in plan:
            line = line.split("#")[0].strip()
            if not line:
                continue
            words = line.split()
            if len(words) != 7:
                fail(f"{path}: a plan line has {len(words)} fields, not 7: {line}")
            taps.append(words[:4])
    if len(taps) != 5:
        fail(f"{path} names {len(taps)} clock muxes, not 5")
    return taps


def apply(block, db, path, name_prefix, fail):
    """Make the change; return the new buffers, the nets whose wires must go, and a listing"""
    groups = {}
    for mux, net, beside, master in read_plan(path, fail):
        groups.setdefault((net, beside, master), []).append(mux)
    buffers = []
    touched = set()
    listing = []
    for index, ((net_name, beside_name, master_name), muxes) in enumerate(sorted(groups.items()), start=1):
        net = block.findNet(net_name)
        beside = block.findInst(beside_name)
        master = db.findMaster(master_name)
        if net is None or beside is None or master is None:
            fail(f"the plan names {net_name}, {beside_name} or {master_name}, which the database lacks")
        if net.getSigType() != "CLOCK":
            fail(f"{net_name} is no clock net")
        buffer = odb.dbInst_create(block, master, f"{name_prefix}_{index}")
        buffer.setLocation(*beside.getLocation())
        buffer.setPlacementStatus("PLACED")
        output = odb.dbNet_create(block, f"{name_prefix}_net_{index}")
        output.setSigType("CLOCK")
        if net.getNonDefaultRule() is not None:
            output.setNonDefaultRule(net.getNonDefaultRule())
        buffer.findITerm("A").connect(net)
        buffer.findITerm("Y").connect(output)
        touched.update([net.getName(), output.getName()])
        for mux_name in muxes:
            mux = block.findInst(mux_name)
            if mux is None:
                fail(f"the plan names the mux {mux_name}, which the database lacks")
            pin = mux.findITerm("B1")
            old = pin.getNet()
            if old is None:
                fail(f"{mux_name}/B1 is not connected")
            pin.disconnect()
            pin.connect(output)
            touched.add(old.getName())
            listing.append(f"{buffer.getName()} {master_name} {net_name} {beside_name} {mux_name} {old.getName()}")
            print(f"eco: scan clock: {mux_name}/B1 from {old.getName()} to {output.getName()}, "
                  f"driven by {buffer.getName()} on {net_name} beside {beside_name}", flush=True)
        buffers.append(buffer)
    return buffers, touched, listing
