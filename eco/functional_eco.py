# Functional ECO on a routed database

import os
import re
import sys

import odb
from openroad import Design, Tech

start_odb = os.environ["ECO_START_ODB"]
netlist_file = os.environ["ECO_NETLIST"]
register_file = os.environ["ECO_REGISTERS"]
prefix = os.environ["ECO_PREFIX"]
out_odb = os.environ["ECO_OUT_ODB"]
list_dir = os.environ["ECO_LISTS"]

tech = Tech()
design = Design(tech)


def tcl(command):
    print(f"eco: {command}", flush=True)
    status = design.evalTclString(f"catch {{{command}}} ::eco_message")
    if status != "0":
        fail(f"{command}: {design.evalTclString('set ::eco_message')}")


def fail(message):
    print(f"eco: FAIL {message}", flush=True)
    sys.exit(1)


def db_name(token):
    # An escaped Verilog name keeps its brackets as part of the name, which the database escapes
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


# Read the patched netlist: ports, and each cell with its pin connections
instances = {}
inputs = set()
outputs = set()
with open(netlist_file) as netlist:
    text = netlist.read()
for match in re.finditer(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\\?\S+)\s*;", text, re.M):
    names = [match.group(5)]
    if match.group(2):
        high, low = int(match.group(3)), int(match.group(4))
        names = [f"{match.group(5)}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
    (inputs if match.group(1) == "input" else outputs).update(db_name(name) for name in names)
cell_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(\s*\n((?:\s*\.\w+\([^()]*\),?\s*\n)*)\s*\);", re.M)
for match in cell_pattern.finditer(text):
    pins = {}
    for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)", match.group(3)):
        pins[pin] = db_name(net)
    instances[db_name(match.group(2))] = (match.group(1), pins)
print(f"eco: {len(instances)} cells, {len(inputs)} inputs and {len(outputs)} outputs in {netlist_file}")
if not instances:
    fail("no cells read from the netlist")

tcl(f"set_thread_count {int(os.environ['ECO_THREADS'])}")

# Read the fast corner's libraries for the hold check of the new paths, then the start database
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
tcl(f"source {platform}/liberty_suppressions.tcl")
for library in os.environ["ECO_HOLD_LIBS"].split():
    tcl(f"read_liberty {library}")
tcl(f"read_db {start_odb}")
block = design.getBlock()
db = block.getDataBase()


def master_of(type_name):
    master = db.findMaster(type_name)
    if master is None:
        fail(f"no master {type_name}")
    return master


def is_output(master, pin):
    mterm = master.findMTerm(pin)
    if mterm is None:
        fail(f"{master.getName()} has no pin {pin}")
    return mterm.getIoType() == "OUTPUT"


def is_register(master):
    return master.isSequential() or master.isBlock()


# Drivers of each net of the patched netlist
drivers = {}
for name, (type_name, pins) in instances.items():
    master = master_of(type_name)
    for pin, net in pins.items():
        if is_output(master, pin):
            drivers[net] = (name, pin)

# Registers whose next state the patch changes
patterns = []
with open(register_file) as registers:
    for line in registers:
        line = line.split("#")[0].strip()
        if line:
            patterns.append(re.compile(line))
targets = [name for name in instances if any(pattern.fullmatch(name.replace("\\", "")) for pattern in patterns)]
if not targets or len(patterns) == 0:
    fail(f"no register of the netlist matches {register_file}")
for pattern in patterns:
    if not any(pattern.fullmatch(name.replace("\\", "")) for name in targets):
        fail(f"the pattern {pattern.pattern} matches no register")
print(f"eco: {len(targets)} changed registers")

# Walk each changed register's fan-in cone back to registers, macros and ports
cone = []
leaves = set()
seen = set()
pending = [instances[name][1]["D"] for name in targets]
while pending:
    net = pending.pop()
    if net in seen:
        continue
    seen.add(net)
    if net in inputs:
        leaves.add(net)
        continue
    if net not in drivers:
        fail(f"net {net} of the cone has no driver")
    name, pin = drivers[net]
    type_name, pins = instances[name]
    if is_register(master_of(type_name)):
        leaves.add(net)
        continue
    cone.append(name)
    for input_pin, input_net in pins.items():
        if not is_output(master_of(type_name), input_pin):
            pending.append(input_net)
print(f"eco: the cones hold {len(cone)} gates and start at {len(leaves)} nets")
for name in cone:
    print(f"eco: cone gate {name} {instances[name][0]}")

# The cone's nets in the database: a register's output by its instance and pin, a port by name
new_registers = [name for name in targets if block.findInst(name) is None]
net_map = {}


def leaf_net(net):
    if net in inputs:
        bterm = block.findBTerm(net)
        if bterm is None or bterm.getNet() is None:
            fail(f"no port {net} in the database")
        return bterm.getNet()
    name, pin = drivers[net]
    inst = block.findInst(name)
    if inst is None:
        return None
    iterm = inst.findITerm(pin)
    if iterm is None or iterm.getNet() is None:
        fail(f"{name}/{pin} is not connected in the database")
    return iterm.getNet()


# Start incremental global routing before any change, so that it follows the edits
tcl("set_routing_layers -signal M2-M7 -clock M4-M7")
tcl("set_global_routing_layer_adjustment M2 0.45")
tcl("set_global_routing_layer_adjustment M3 0.35")
tcl("set_global_routing_layer_adjustment M4-M7 0.20")

# Free intervals of each row. Those of the start database are left empty at the end, as the flow
# left them.
rows = []
for row in block.getRows():
    box = row.getBBox()
    rows.append((row, box.yMin(), box.xMin(), box.xMax()))


def free_intervals():
    spans = {y: [] for _, y, _, _ in rows}
    for inst in block.getInsts():
        box = inst.getBBox()
        if not inst.getMaster().isBlock() and box.yMin() in spans:
            spans[box.yMin()].append((box.xMin(), box.xMax()))
    for row, y, start, end in rows:
        position = start
        for low, high in sorted(spans[y]) + [(end, end)]:
            if high <= start:
                continue
            if low > position:
                yield row, position, min(low, end)
            position = max(position, high)
            if position >= end:
                break


start_gaps = {}
for row, low, high in free_intervals():
    start_gaps.setdefault((row.getBBox().yMin(), row.getBBox().xMin()), []).append((low, high))
print(f"eco: {sum(len(gaps) for gaps in start_gaps.values())} free intervals in the start database's rows")

# Take out the fill, and keep its places to put back what the new cells leave free
fill = []
for inst in list(block.getInsts()):
    if inst.getMaster().getType() == "CORE_SPACER" or inst.getMaster().getName().startswith("DECAP"):
        fill.append((inst.getName(), inst.getMaster().getName(), *inst.getLocation(), inst.getOrient()))
        odb.dbInst_destroy(inst)
print(f"eco: {len(fill)} fill cells taken out")
plan_only = os.environ.get("ECO_PLAN_ONLY") == "1"
if not plan_only:
    tcl("global_route -start_incremental")

# Disconnect the changed registers' data inputs, and sweep the gates that fed only them
touched_nets = set()
removed = []
start_nets = []
for name in targets:
    inst = block.findInst(name)
    if inst is None:
        continue
    iterm = inst.findITerm("D")
    if iterm.getNet() is not None:
        start_nets.append(iterm.getNet())
        iterm.disconnect()
while start_nets:
    net = start_nets.pop()
    if net.getBTerms() or any(iterm.isInputSignal() for iterm in net.getITerms()):
        touched_nets.add(net.getName())
        continue
    for iterm in list(net.getITerms()):
        inst = iterm.getInst()
        master = inst.getMaster()
        if is_register(master) or inst.isDoNotTouch() or master.getType() != "CORE":
            fail(f"{inst.getName()} ({master.getName()}) would lose every load")
        for input_iterm in inst.getITerms():
            if input_iterm.isInputSignal() and input_iterm.getNet() is not None:
                start_nets.append(input_iterm.getNet())
        removed.append((inst.getName(), master.getName(), inst.getLocation()))
        odb.dbInst_destroy(inst)
    touched_nets.discard(net.getName())
    odb.dbNet_destroy(net)
print(f"eco: {len(removed)} gates removed")

# Estimate only: the change's size before any placement or routing
if plan_only:
    print(f"eco: plan: {len(cone) + len(new_registers)} cells to add ({len(new_registers)} registers), "
          f"{len(removed)} gates to remove, "
          f"{len(touched_nets) + len(leaves) + len(cone) + 2 * len(new_registers)} nets to route at most")
    signal_nets = [net for net in block.getNets()
                   if net.getSigType() not in ("POWER", "GROUND", "CLOCK") and not net.isSpecial()]
    clock_nets = [net for net in block.getNets() if net.getSigType() == "CLOCK"]
    print(f"eco: plan: {len(signal_nets) + len(cone) + 2 * len(new_registers)} signal nets at most if every "
          f"signal net is routed again, {len(clock_nets)} clock nets keep their wires")
    sys.exit(0)

# Add the new registers, each clocked later from the nearest register of its clock
added = []
for name in new_registers:
    type_name, pins = instances[name]
    inst = odb.dbInst_create(block, master_of(type_name), name)
    added.append(inst)
    for pin, net in pins.items():
        if is_output(master_of(type_name), pin):
            created = odb.dbNet_create(block, f"{prefix}_{re.sub(r'[^A-Za-z0-9]+', '_', name)}_{pin}")
            inst.findITerm(pin).connect(created)
            net_map[net] = created

# Map the cone's starting nets
for net in leaves:
    found = net_map.get(net) or leaf_net(net)
    if found is None:
        fail(f"the cone starts at {net}, which the database lacks")
    net_map[net] = found
    touched_nets.add(found.getName())

# Copy the cone's gates under new names, each on new nets
count = 0
gate_names = {}
for name in cone:
    type_name, pins = instances[name]
    count += 1
    inst = odb.dbInst_create(block, master_of(type_name), f"{prefix}_{count}")
    gate_names[name] = inst
    added.append(inst)
    for pin, net in pins.items():
        if is_output(master_of(type_name), pin):
            created = odb.dbNet_create(block, f"{prefix}_net_{count}")
            net_map[net] = created
for name in cone:
    type_name, pins = instances[name]
    inst = gate_names[name]
    for pin, net in pins.items():
        if net not in net_map:
            fail(f"{name}/{pin} reaches {net}, which is outside the cone")
        inst.findITerm(pin).connect(net_map[net])
for name in targets:
    type_name, pins = instances[name]
    block.findInst(name).findITerm("D").connect(net_map[pins["D"]])
    for pin, net in pins.items():
        if net in net_map:
            touched_nets.add(net_map[net].getName())
for inst in added:
    for iterm in inst.getITerms():
        if iterm.getNet() is not None and iterm.getSigType() not in ("POWER", "GROUND"):
            touched_nets.add(iterm.getNet().getName())
print(f"eco: {len(added)} cells added")

# Place each new gate at the mean of the pins that it meets, a few rounds for gates that meet
# only other new gates, then legalize with every other cell locked
placed = {inst.getName(): inst for inst in added}


def pin_position(iterm):
    inst = iterm.getInst()
    x, y = inst.getLocation()
    master = inst.getMaster()
    return x + master.getWidth() // 2, y + master.getHeight() // 2


anchors = [pin_position(block.findInst(name).findITerm("D")) for name in targets if name not in new_registers]
for net in leaves:
    if net not in inputs:
        anchors.append(pin_position(net_map[net].getFirstOutput() or next(iter(net_map[net].getITerms()))))
center = (sum(x for x, _ in anchors) // len(anchors), sum(y for _, y in anchors) // len(anchors))
for inst in added:
    inst.setLocation(*center)
for round_index in range(20):
    for inst in added:
        points = []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or iterm.getSigType() in ("POWER", "GROUND", "CLOCK"):
                continue
            for other in net.getITerms():
                if other.getInst() != inst and (round_index > 0 or other.getInst().getName() not in placed):
                    points.append(pin_position(other))
            for bterm in net.getBTerms():
                box = bterm.getBBox()
                points.append(((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))
        if points:
            inst.setLocation(sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))


def legalize():
    for inst in block.getInsts():
        if inst.getName() in placed:
            inst.setPlacementStatus("PLACED")
        elif inst.getPlacementStatus() == "PLACED":
            inst.setPlacementStatus("LOCKED")
    tcl("detailed_placement")
    for inst in block.getInsts():
        if inst.getPlacementStatus() == "LOCKED":
            inst.setPlacementStatus("PLACED")


# The shift clock balance (eco/scan_clock.py), when a plan is given: its buffers are placed beside
# their tree nets' loads and legalized with the new gates
scan_clock_plan = os.environ.get("ECO_SCAN_CLOCK_PLAN", "")
scan_clock_listing = []
if scan_clock_plan:
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    import scan_clock
    scan_buffers, scan_nets, scan_clock_listing = scan_clock.apply(block, db, scan_clock_plan, "scan_clock_buffer", fail)
    for inst in scan_buffers:
        added.append(inst)
        placed[inst.getName()] = inst
    touched_nets.update(scan_nets)
    print(f"eco: scan clock: {len(scan_buffers)} buffers added, {len(scan_nets)} clock nets to route again")

legalize()

# Clock each new register from the leaf net of the nearest flip-flop on the same clock port
for name in new_registers:
    type_name, pins = instances[name]
    inst = block.findInst(name)
    master = master_of(type_name)
    clock_pins = [pin for pin in pins if master.findMTerm(pin).getSigType() == "CLOCK"]
    if len(clock_pins) != 1:
        fail(f"{name} has no single clock pin")
    clock_port = pins[clock_pins[0]]
    x, y = inst.getLocation()
    nearest = None
    for other in block.getInsts():
        if other == inst or other.findITerm("CLK") is None or other.findITerm("D") is None:
            continue
        netlist_cell = instances.get(other.getName())
        if netlist_cell is None or netlist_cell[1].get("CLK") != clock_port:
            continue
        distance = abs(other.getLocation()[0] - x) + abs(other.getLocation()[1] - y)
        if nearest is None or distance < nearest[0]:
            nearest = (distance, other)
    if nearest is None:
        fail(f"{name}: no register on {clock_port} to take its clock from")
    clock_net = nearest[1].findITerm("CLK").getNet()
    inst.findITerm(clock_pins[0]).connect(clock_net)
    touched_nets.add(clock_net.getName())
    print(f"eco: {name} clocked from {clock_net.getName()}, as {nearest[1].getName()} {nearest[0] / 1000:.1f} um away")

# Hold of the changed registers at the fast corner, on placement parasitics. Delay cells go in
# front of each data pin under the floor, one at a time, and only new cells move to make room.
hold_floor = float(os.environ["ECO_HOLD_FLOOR"])
tcl(f"source {platform}/setRC.tcl")
tcl("set_wire_rc -clock -layer M5")


def read_constraints():
    tcl("set ::clock_tree_built 1")
    for sdc in os.environ["ECO_SDC"].split():
        tcl(f"read_sdc {sdc}")
    tcl("set_propagated_clock [all_clocks]")


def hold_slack(pin):
    design.evalTclString(f"set ::eco_paths [find_timing_paths -to [get_pins {{{pin}}}] -path_delay min]")
    value = design.evalTclString("if {[llength $::eco_paths]} {sta::time_sta_ui [[lindex $::eco_paths 0] slack]}")
    return float(value) if value else None


read_constraints()
tcl("estimate_parasitics -placement")
read_constraints()
tcl("unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]")
hold_cells = []
for name in targets:
    pin = f"{name}/D"
    for attempt in range(6):
        slack = hold_slack(pin)
        if slack is None:
            fail(f"no hold path to {pin}")
        print(f"eco: hold at {pin}: {slack:.1f} ps")
        if slack >= hold_floor:
            break
        count = len(hold_cells) + 1
        x, y = block.findInst(name).getLocation()
        tcl(f"insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins {{{pin}}} -location {{{x / 1000} {y / 1000}}} "
            f"-buffer_name {prefix}_hold_{count} -net_name {prefix}_hold_net_{count}")
        inst = block.findInst(f"{prefix}_hold_{count}")
        hold_cells.append(inst)
        added.append(inst)
        placed[inst.getName()] = inst
        tcl("estimate_parasitics -placement")
    else:
        fail(f"hold at {pin} stays under {hold_floor} ps")
if hold_cells:
    legalize()
    for inst in hold_cells:
        for iterm in inst.getITerms():
            if iterm.getNet() is not None and iterm.getSigType() not in ("POWER", "GROUND"):
                touched_nets.add(iterm.getNet().getName())
print(f"eco: {len(hold_cells)} delay cells for hold")

# Put back the fill that no new cell covers, then fill the gaps. This comes after detailed
# routing, as in the flow, so that the router meets the cells and their neighbours as it met
# them when release 1.1 was routed.
lost_fill = []


def put_back_fill():
    covered = []
    for inst in added:
        box = inst.getBBox()
        covered.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    restored = 0
    for name, master, x, y, orient in fill:
        width = master_of(master).getWidth()
        height = master_of(master).getHeight()
        if any(x < box[2] and x + width > box[0] and y < box[3] and y + height > box[1] for box in covered):
            lost_fill.append((name, master))
            continue
        inst = odb.dbInst_create(block, master_of(master), name)
        inst.setOrient(orient)
        inst.setLocation(x, y)
        inst.setPlacementStatus("PLACED")
        restored += 1
    print(f"eco: {restored} fill cells put back, {len(lost_fill)} under new cells")

    # Fill the gaps that removed and moved cells leave, widest fill cell first, each in the row's
    # orientation. The stock filler placement would fill every row again under new names.
    fill_masters = sorted((master_of(name) for name in {master for _, master, *_ in fill if master.endswith("_L")}),
                          key=lambda master: -master.getWidth())
    if not fill_masters:
        fail("no fill cells of the primary threshold voltage in the start database")
    gap_cells = 0
    for row, low, high in free_intervals():
        y = row.getBBox().yMin()
        pieces = [(low, high)]
        for old_low, old_high in start_gaps.get((y, row.getBBox().xMin()), []):
            pieces = [piece for a, b in pieces for piece in ((a, min(b, old_low)), (max(a, old_high), b)) if piece[1] > piece[0]]
        for position, end_position in pieces:
            width = end_position - position
            if width % row.getSite().getWidth():
                fail(f"a gap of {width} nm in row {row.getName()} is not whole sites")
            while width > 0:
                master = next((m for m in fill_masters if m.getWidth() <= width), None)
                if master is None:
                    fail(f"no fill cell fits {width} nm in row {row.getName()}")
                gap_cells += 1
                inst = odb.dbInst_create(block, master, f"{prefix}_fill_{gap_cells}")
                inst.setOrient(row.getOrient())
                inst.setLocation(position, y)
                inst.setPlacementStatus("PLACED")
                position += master.getWidth()
                width -= master.getWidth()
    print(f"eco: {gap_cells} fill cells in the gaps")
    tcl("check_placement")
    tcl("global_connect")


tcl("check_placement")
tcl("global_connect")

# Save the placed database, with its fill, and stop there if asked
if os.environ.get("ECO_PLACED_ODB"):
    if os.environ.get("ECO_PLACE_ONLY") != "1":
        fail("ECO_PLACED_ODB is written only with ECO_PLACE_ONLY=1, since routing comes before the fill")
    put_back_fill()
    tcl(f"write_db {os.environ['ECO_PLACED_ODB']}")
    print("eco: placed database written, routing left out")
    sys.exit(0)

# Which nets are routed again (ECO_REROUTE). "all": every signal net's wires go, and the router
# routes them all on the kept global route; clock nets keep their wires. On release 1.1's database
# the narrower way, "near", stopped four times out of four on a pin without an access point
# (DRT-1231) of a net that the change did not touch, about 50 minutes into routing. "near" routes
# the nets whose pins changed and those of the cells beside each new cell, and falls back to "all"
# when the router stops so.
reroute = os.environ.get("ECO_REROUTE", "all")
if reroute not in ("all", "near"):
    fail(f"ECO_REROUTE is {reroute}, not all or near")


def destroy_signal_wires():
    count = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND", "CLOCK") or net.isSpecial():
            continue
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        touched_nets.add(net.getName())
        count += 1
    print(f"eco: every signal net's wires destroyed, {count} nets to route, clock nets kept", flush=True)


if reroute == "near":
    reach = 1000
    new_boxes = [inst.getBBox() for inst in added]
    neighbours = set()
    for inst in block.getInsts():
        master = inst.getMaster()
        if inst.getName() in placed or master.getType() != "CORE":
            continue
        box = inst.getBBox()
        for new_box in new_boxes:
            if (box.xMin() < new_box.xMax() + reach and box.xMax() > new_box.xMin() - reach
                    and box.yMin() <= new_box.yMax() and box.yMax() >= new_box.yMin()):
                neighbours.add(inst.getName())
                for iterm in inst.getITerms():
                    if iterm.getNet() is not None and iterm.getSigType() not in ("POWER", "GROUND"):
                        touched_nets.add(iterm.getNet().getName())
                break
    print(f"eco: {len(neighbours)} cells beside new cells, whose nets are rerouted too")
    rerouted = 0
    for name in sorted(touched_nets):
        net = block.findNet(name)
        if net is None:
            continue
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        rerouted += 1
    print(f"eco: {rerouted} nets to route")
else:
    for name in sorted(touched_nets):
        net = block.findNet(name)
        if net is not None and net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
    destroy_signal_wires()
tcl("global_route -end_incremental")
for attempt in range(2):
    print("eco: detailed_route -verbose 1", flush=True)
    if design.evalTclString("catch {detailed_route -verbose 1} ::eco_message") == "0":
        break
    message = design.evalTclString("set ::eco_message")
    log = open(os.environ["ECO_LOG"]).read() if os.environ.get("ECO_LOG") else ""
    if attempt == 1 or reroute == "all" or "DRT-1231" not in message + log:
        fail(f"detailed_route: {message}")
    print(f"eco: the router stopped on a pin without access point: {message.strip()}", flush=True)
    destroy_signal_wires()
violations = design.evalTclString("detailed_route_num_drvs")
print(f"eco: {violations} violations after detailed routing")
if violations != "0":
    fail(f"detailed routing left {violations} violations")
# Rerouted long nets can break the antenna rules again: repair them with diodes and route again
for round_index in range(4):
    antennas = int(design.evalTclString("check_antennas"))
    print(f"eco: {antennas} nets break the antenna rules", flush=True)
    if antennas == 0:
        break
    if round_index == 3:
        fail(f"{antennas} nets still break the antenna rules after three repairs")
    names = {inst.getName() for inst in block.getInsts()}
    tcl("repair_antennas")
    diodes = [inst for inst in block.getInsts() if inst.getName() not in names]
    added.extend(diodes)
    for inst in diodes:
        for iterm in inst.getITerms():
            if iterm.getNet() is not None and iterm.getSigType() not in ("POWER", "GROUND"):
                touched_nets.add(iterm.getNet().getName())
    print(f"eco: {len(diodes)} diodes added", flush=True)
    tcl("detailed_route -verbose 1")
    violations = design.evalTclString("detailed_route_num_drvs")
    if violations != "0":
        fail(f"detailed routing after the antenna repair left {violations} violations")
put_back_fill()

# Write the database and the lists of what changed
tcl(f"write_db {out_odb}")
os.makedirs(list_dir, exist_ok=True)
with open(os.path.join(list_dir, "removed.txt"), "w") as listing:
    for name, master, location in removed:
        listing.write(f"{name} {master}\n")
with open(os.path.join(list_dir, "added.txt"), "w") as listing:
    for inst in added:
        listing.write(f"{inst.getName()} {inst.getMaster().getName()}\n")
with open(os.path.join(list_dir, "fill_removed.txt"), "w") as listing:
    for name, master in lost_fill:
        listing.write(f"{name} {master}\n")
with open(os.path.join(list_dir, "scan_clock.txt"), "w") as listing:
    for line in scan_clock_listing:
        listing.write(f"{line}\n")
with open(os.path.join(list_dir, "nets.txt"), "w") as listing:
    for name in sorted(touched_nets):
        listing.write(f"{name}\n")
print(f"eco: wrote {out_odb}")
