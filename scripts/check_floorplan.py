# Floorplan and scan check
#
# Run under OpenROAD's Python: openroad -python -exit scripts/check_floorplan.py PLACED.odb flow/config.mk flow/flow.mk

import re

import odb

from check_common import Check

FROZEN_SIDE = 98.28
UTILIZATION_RANGE = (0.50, 0.65)
MACRO_HALO = 2.0
CHANNEL = 10.0
CHAINS = 8
TOP_SIGNAL_LAYER = "M7"
SUPPLY_PIN_LAYER = "M9"

failures = []


def check(name, problems):
    problems = list(problems)
    if problems:
        failures.append(name)
        print(f"FAIL {name}")
        for problem in problems[:10]:
            print(f"     {problem}")
        if len(problems) > 10:
            print(f"     and {len(problems) - 10} more")
    else:
        print(f"pass {name}")


def settings(path):
    values = {}
    for line in open(path):
        found = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if found:
            values[found.group(1)] = found.group(2)
    return values


def rect(inst, dbu):
    box = inst.getBBox()
    return box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu


def pin_point(bterm, dbu):
    box = bterm.getBBox()
    return (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def is_buffer(inst):
    return re.match(r"(BUF|HB)", inst.getMaster().getName()) is not None


def through_buffers(net):
    # Every net reached from this one through buffers, this one included
    found = [net]
    for iterm in loads(net):
        inst = iterm.getInst()
        if is_buffer(inst):
            output = inst.findITerm("Y").getNet()
            if output is not None:
                found.extend(through_buffers(output))
    return found


def reaches_port(net, name):
    return any(bterm.getName() == name for reached in through_buffers(net) for bterm in reached.getBTerms())


def next_stage(net):
    # The scan flip-flop or lockup latch that a chain net feeds, and that stage's output net
    for reached in through_buffers(net):
        for iterm in loads(reached):
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            master = inst.getMaster().getName()
            if pin == "SI" and master.startswith("SDFH"):
                return inst, inst.findITerm("QN").getNet()
            if pin == "D" and master.startswith("DLL"):
                return inst, inst.findITerm("Q").getNet()
    return None, None


def main(odb_path, config_path, flow_path):
    print(f"checking {odb_path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    config = settings(config_path)
    flow = settings(flow_path)

    # Outline: an L, bounding square D with a notch of side D/2 at the lower left
    points = [(p.getX() / dbu, p.getY() / dbu) for p in block.getDieAreaPolygon().getPoints()]
    if len(points) > 1 and points[0] == points[-1]:
        points = points[:-1]
    square = block.getDieArea().xMax() / dbu
    side = square / 2
    expected = {(0, side), (0, square), (square, square), (square, 0), (side, 0), (side, side)}
    check("outline is an L", [] if {(round(x, 3), round(y, 3)) for x, y in points} == {(round(x, 3), round(y, 3)) for x, y in expected}
          else [f"die polygon {points}"])
    l_area = 3 * side * side
    print(f"     S {side:.2f} um, D {square:.2f} um, L area {l_area:.0f} um2")

    # Outline frozen at RTL freeze, in the database and in the flow's setting
    side_problems = []
    if abs(side - FROZEN_SIDE) > 1e-3:
        side_problems.append(f"the database has S = {side:.3f} um, not the frozen {FROZEN_SIDE} um")
    if flow.get("OUTLINE_SIDE") is None or abs(float(flow["OUTLINE_SIDE"]) - FROZEN_SIDE) > 1e-3:
        side_problems.append(f"OUTLINE_SIDE is {flow.get('OUTLINE_SIDE')}, not the frozen {FROZEN_SIDE} um")
    check("outline side frozen", side_problems)

    insts = list(block.getInsts())
    macros = [inst for inst in insts if inst.getMaster().isBlock()]
    cells = [inst for inst in insts if not inst.getMaster().isBlock()]

    # Utilization of cells, taps and macros over the L
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in insts) / dbu / dbu
    utilization = area / l_area
    print(f"     utilization {100 * utilization:.1f}% ({len(cells)} cells, {len(macros)} macros, {area:.0f} um2)")
    low, high = UTILIZATION_RANGE
    check("utilization over the L", [] if low <= utilization <= high
          else [f"{100 * utilization:.1f}% is outside {100 * low:.0f}% to {100 * high:.0f}%"])

    # Keep-outs: everything placed, nothing in the notch, no cell within a macro's halo
    check("every instance placed", [inst.getName() for inst in insts if not inst.isPlaced()])
    in_notch = [inst.getName() for inst in insts
                if inst.isPlaced() and rect(inst, dbu)[0] < side - 1e-3 and rect(inst, dbu)[1] < side - 1e-3]
    check("notch is empty", in_notch)
    halo_problems = []
    for macro in macros:
        x0, y0, x1, y1 = rect(macro, dbu)
        x0, y0, x1, y1 = x0 - MACRO_HALO, y0 - MACRO_HALO, x1 + MACRO_HALO, y1 + MACRO_HALO
        for cell in cells:
            cx0, cy0, cx1, cy1 = rect(cell, dbu)
            if cx0 < x1 - 1e-3 and cx1 > x0 + 1e-3 and cy0 < y1 - 1e-3 and cy1 > y0 + 1e-3:
                halo_problems.append(f"{cell.getName()} inside the halo of {macro.getName()}")
    check(f"no cell within {MACRO_HALO} um of a macro", halo_problems)

    # Macros: placed, upright, inside their regions, pin sides facing a channel of at least 10 um
    regions = {
        "u_link_rx.": (0, side, side, square),
        "u_link_tx.": (side, 0, square, side),
        "u_event_log.": (side, side, square, square),
    }
    macro_problems = []
    for macro in macros:
        name = macro.getName()
        if macro.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            macro_problems.append(f"{name} is {macro.getPlacementStatus()}, not fixed")
        if macro.getOrient() not in ("R0", "MY"):
            macro_problems.append(f"{name} stands {macro.getOrient()}, not R0 or MY")
        x0, y0, x1, y1 = rect(macro, dbu)
        for prefix, (rx0, ry0, rx1, ry1) in regions.items():
            if name.startswith(prefix) and not (x0 >= rx0 - 1e-3 and x1 <= rx1 + 1e-3 and y0 >= ry0 - 1e-3 and y1 <= ry1 + 1e-3):
                macro_problems.append(f"{name} at ({x0:.1f}, {y0:.1f}) leaves its region")
        facing_left = macro.getOrient() == "R0"
        for other in macros:
            if other is macro:
                continue
            ox0, oy0, ox1, oy1 = rect(other, dbu)
            if oy1 <= y0 or oy0 >= y1:
                continue
            gap = x0 - ox1 if facing_left else ox0 - x1
            if -1e-3 < gap < CHANNEL - 1e-3:
                macro_problems.append(f"{name} faces {other.getName()} across {gap:.2f} um")
            if gap < -1e-3 and (ox0 < x1 and ox1 > x0):
                macro_problems.append(f"{name} overlaps {other.getName()}")
    check("macros fixed, upright, in their regions, with 10 um channels at their pins", macro_problems)

    # Pins: RMMI receive on the notch's top edge, lane 0 outermost; RMMI transmit and tx_clk on the
    # notch's right edge, lane 0 lowest; the rest on the top edge's right half, core_clk near 1.5 S
    tolerance = 0.5
    pin_problems = []
    lane_spans = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        if not bterm.getBPins():
            pin_problems.append(f"{name} has no pin")
            continue
        x, y = pin_point(bterm, dbu)
        receive = re.match(r"(?:rmmi_rx(\d)_|rx_clk(\d)$|rx_rst_n(\d)$)", name)
        transmit = re.match(r"rmmi_tx(\d)_", name)
        if receive:
            lane = int(next(group for group in receive.groups() if group is not None))
            if abs(y - side) > tolerance or x > side + tolerance:
                pin_problems.append(f"{name} at ({x:.1f}, {y:.1f}) is off the notch's top edge")
            lane_spans.setdefault(("rx", lane), []).append(x)
        elif transmit or name in ("tx_clk", "tx_rst_n"):
            if abs(x - side) > tolerance or y > side + tolerance:
                pin_problems.append(f"{name} at ({x:.1f}, {y:.1f}) is off the notch's right edge")
            if transmit:
                lane_spans.setdefault(("tx", int(transmit.group(1))), []).append(y)
        elif abs(y - square) > tolerance or x < side - tolerance:
            pin_problems.append(f"{name} at ({x:.1f}, {y:.1f}) is off the top edge's right half")
    for direction in ("rx", "tx"):
        for lane in range(3):
            here, there = lane_spans.get((direction, lane), []), lane_spans.get((direction, lane + 1), [])
            if not here or not there or max(here) >= min(there):
                pin_problems.append(f"{direction} lane {lane} pins are not all before lane {lane + 1}")
    clock = block.findBTerm("core_clk")
    if clock is not None:
        x, _ = pin_point(clock, dbu)
        if abs(x - 1.5 * side) > 0.05 * side:
            pin_problems.append(f"core_clk at x {x:.1f}, not near 1.5 S = {1.5 * side:.1f}")
    check("pin sides and lane order", pin_problems)

    # Layers: signals on M1 to M7, supply pins on M9
    layer_problems = []
    if config.get("MAX_ROUTING_LAYER") != TOP_SIGNAL_LAYER:
        layer_problems.append(f"MAX_ROUTING_LAYER is {config.get('MAX_ROUTING_LAYER')}")
    top_level = block.getTech().findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                if bterm.getSigType() in ("POWER", "GROUND"):
                    continue
                if layer.getRoutingLevel() > top_level:
                    layer_problems.append(f"{bterm.getName()} is on {layer.getName()}")
    for net_name in ("VDD", "VSS"):
        net = block.findNet(net_name)
        pin_layers = set()
        if net is not None:
            for bterm in net.getBTerms():
                for bpin in bterm.getBPins():
                    pin_layers.update(box.getTechLayer().getName() for box in bpin.getBoxes())
        if SUPPLY_PIN_LAYER not in pin_layers:
            layer_problems.append(f"{net_name} has no pin on {SUPPLY_PIN_LAYER}")
    check("routing layers", layer_problems)

    # Scan: every flip-flop scanned but the reset synchronizers' own, SE on scan_en, eight chains
    scan_problems = []
    if "DFFHQx4" not in flow.get("SYNTH_DONT_USE", ""):
        scan_problems.append("DFFHQx4 is not kept out of synthesis")
    flops = {}
    for inst in cells:
        master = inst.getMaster().getName()
        if master.startswith("SDFH"):
            flops[inst.getName()] = inst
        elif re.match(r"(DFF|DHL|SDFL)", master):
            if not (master.startswith("DFFASRHQNx1") and re.search(r"reset.*\.u_(first|second)$", inst.getName())):
                scan_problems.append(f"{inst.getName()} ({master}) is not a scan flip-flop")
    scan_enable = block.findNet("scan_en")
    enable_nets = set(net.getName() for net in through_buffers(scan_enable)) if scan_enable else set()
    for inst in flops.values():
        net = inst.findITerm("SE").getNet()
        if net is None or net.getName() not in enable_nets:
            scan_problems.append(f"{inst.getName()} SE is not on scan_en")
    visited = set()
    for chain in range(CHAINS):
        port = block.findBTerm(f"scan_in[{chain}]")
        net = port.getNet() if port else None
        length, latches, last = 0, 0, None
        while net is not None and not reaches_port(net, f"scan_out[{chain}]"):
            inst, net = next_stage(net)
            if inst is None:
                scan_problems.append(f"chain {chain} breaks after {length} flip-flops")
                break
            if inst.getMaster().getName().startswith("SDFH"):
                visited.add(inst.getName())
                length += 1
                last = inst.getName()
            else:
                latches += 1
            if length > len(flops):
                scan_problems.append(f"chain {chain} loops")
                break
        if last is not None and "first_stage" in last:
            scan_problems.append(f"chain {chain} ends on a synchronizer's first stage, {last}")
        print(f"     chain {chain}: {length} flip-flops, {latches} lockup latches")
    missing = len(flops) - len(visited)
    if missing:
        scan_problems.append(f"{missing} scan flip-flops are on no chain")
    check(f"scan: {len(flops)} SDFH flip-flops on {CHAINS} chains", scan_problems)

    if failures:
        print(f"check_floorplan: {len(failures)} checks failed")
        return 1
    print("check_floorplan: all checks passed")
    return 0


if __name__ == "__main__":
    Check("check_floorplan").guard(main, "check_floorplan.py PLACED.odb CONFIG.mk FLOW.mk")
