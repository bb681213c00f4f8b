# Trial script of run r18, not part of the flow: the trunk pass in groups, in a session of its own
# (openroad -python, from the checkout's root). Its record is the last section of runs/r18_signoff.rst.
#
# Rule 1 lets a clock trunk use M2 to M5 only within trunk_pin_window of a pin of its own net. Obstructions
# hold for every net alike, so when all trunks are routed together each window is open to every trunk, and
# a trunk runs on the lower layers through the windows of other trunks' pins wherever clock cells stand
# close together (r18: 2,246 shapes inside another trunk's window and 427 across two windows, of 2,673).
# Here the trunks are routed in groups whose windows do not touch. Each group is routed with M2 to M5 closed
# everywhere except its own windows and the wires of the trunks routed before it, which stay as they are.
#
# Inputs: ODB_IN (the global-routed database with its trunks unrouted), ODB_OUT, REPORTS, FLOW_THREADS.
import os
import re
import sys
import time
from collections import defaultdict

import odb
from openroad import Design, Tech

SETTINGS = ["flow/settings.tcl", "flow/backend_settings.tcl"]
REPEATER = re.compile(r"^(BUF|INV|CKINV|HB)")
GAP = 0.1  # um between the windows of two trunks of one group
BLOAT = 0.1  # um of open space left around a wire of an earlier group, so its own shapes are not obstructed


def settings():
    values = {}
    for path in SETTINGS:
        with open(path) as handle:
            for line in handle:
                found = re.match(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
                if found:
                    values[found.group(1)] = found.group(2).strip("{}")
    return values


def is_repeater(master):
    return REPEATER.match(master.getName()) is not None


def is_gate(master):
    return master.getName().startswith("ICG")


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def clock_network(block, ports):
    waiting = [block.findBTerm(port).getNet() for port in ports]
    seen = {}
    while waiting:
        net = waiting.pop()
        if net is None or net.getId() in seen:
            continue
        seen[net.getId()] = net
        for iterm in net.getITerms():
            master = iterm.getInst().getMaster()
            if not iterm.isInputSignal():
                continue
            if is_repeater(master) or (is_gate(master) and iterm.getMTerm().getName() == "CLK"):
                waiting.append(output_net(iterm.getInst()))
    return list(seen.values())


def repeater_below(net, memo):
    if net.getId() in memo:
        return memo[net.getId()]
    memo[net.getId()] = False
    found = False
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        master = iterm.getInst().getMaster()
        if is_repeater(master):
            found = True
        elif is_gate(master) and iterm.getMTerm().getName() == "CLK":
            below = output_net(iterm.getInst())
            found = below is not None and repeater_below(below, memo)
        if found:
            break
    memo[net.getId()] = found
    return found


def pin_boxes(net):
    boxes = [iterm.getBBox() for iterm in net.getITerms()]
    for bterm in net.getBTerms():
        boxes += [bpin.getBBox() for bpin in bterm.getBPins()]
    return [(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in boxes]


def windows(net, reach):
    return [(x0 - reach, y0 - reach, x1 + reach, y1 + reach) for x0, y0, x1, y1 in pin_boxes(net)]


def touch(a, b, gap):
    return a[0] - gap <= b[2] and b[0] - gap <= a[2] and a[1] - gap <= b[3] and b[1] - gap <= a[3]


def groups(trunks, reach, gap, cell):
    """Greedy colouring of the trunks, two trunks apart when any of their windows touch."""
    buckets = defaultdict(set)
    boxes = {}
    for net in trunks:
        boxes[net.getId()] = windows(net, reach)
        for x0, y0, x1, y1 in boxes[net.getId()]:
            for gx in range((x0 - gap) // cell, (x1 + gap) // cell + 1):
                for gy in range((y0 - gap) // cell, (y1 + gap) // cell + 1):
                    buckets[(gx, gy)].add(net.getId())
    neighbours = defaultdict(set)
    for members in buckets.values():
        for first in members:
            for second in members:
                if first < second and (second not in neighbours[first]) and any(
                        touch(a, b, gap) for a in boxes[first] for b in boxes[second]):
                    neighbours[first].add(second)
                    neighbours[second].add(first)
    colour = {}
    for net in sorted(trunks, key=lambda net: (-len(neighbours[net.getId()]), net.getName())):
        taken = {colour[other] for other in neighbours[net.getId()] if other in colour}
        colour[net.getId()] = next(index for index in range(len(trunks)) if index not in taken)
    result = defaultdict(list)
    for net in trunks:
        result[colour[net.getId()]].append(net)
    return [result[index] for index in sorted(result)], boxes


def wire_boxes(net):
    """(layer, box) of every wire segment and every via layer of a routed net."""
    wire = net.getWire()
    if wire is None:
        return []
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                outline = via.getBBox()
                dx = shape.xMin() - outline.xMin()
                dy = shape.yMin() - outline.yMin()
                for box in via.getBoxes():
                    shapes.append((box.getTechLayer(), (box.xMin() + dx, box.yMin() + dy, box.xMax() + dx,
                                                        box.yMax() + dy)))
            else:
                shapes.append((item.layer, (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())))
    return shapes


def main():
    values = settings()
    threads = os.environ.get("FLOW_THREADS", "8")
    reports = os.environ["REPORTS"]
    tech = Tech()
    design = Design(tech)
    design.readDb(os.environ["ODB_IN"])
    tcl = design.evalTclString
    tcl(f"set_thread_count {threads}")
    block = design.getBlock()
    dbtech = block.getDb().getTech()
    dbu = block.getDbUnitsPerMicron()
    trunk_layers = values["trunk_layers"].split()
    signal = values["signal_layers"].split()
    reach = round(float(values["trunk_pin_window"]) * dbu)
    memo = {}
    trunks = [net for net in clock_network(block, values["clock_ports"].split()) if repeater_below(net, memo)]
    trunk_ids = {net.getId() for net in trunks}
    lowest = dbtech.findLayer(trunk_layers[0]).getRoutingLevel()
    lower = [layer for layer in dbtech.getLayers() if 2 <= layer.getRoutingLevel() < lowest]

    tcl(f"set_routing_layers -signal {signal[0]}-{signal[-1]} -clock {trunk_layers[0]}-{trunk_layers[-1]}")
    tcl(f"set_global_routing_layer_adjustment {signal[0]}-{signal[-1]} {values['layer_adjustment']}")
    tcl(f"set_global_routing_layer_adjustment {values['reserved_layer']} {values['reserved_layer_adjustment']}")

    # Every other net is held out as a special net without guides, since the router rejects guides on a
    # special net. Global routing at the end gives them back.
    held = []
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND") or net.getId() in trunk_ids:
            continue
        net.setSpecial()
        net.clearGuides()
        held.append(net)
    for net in trunks:
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())

    parts, boxes = groups(trunks, reach, round(GAP * dbu), 5 * dbu)
    print(f"Trunk groups: {len(parts)} groups of {', '.join(str(len(part)) for part in parts)} trunks", flush=True)
    die = block.getDieArea()
    everything = odb.newSetFromRect(die.xMin(), die.yMin(), die.xMax(), die.yMax())
    bloat = round(BLOAT * dbu)
    routed = []
    routed_ids = set()
    markers = 0
    for index, part in enumerate(parts, 1):
        started = time.time()
        ids = {net.getId() for net in part}
        for net in trunks:
            if net.getId() in ids or net.getId() in routed_ids:
                if net.isSpecial():
                    net.clearSpecial()
            else:
                net.setSpecial()
                net.clearGuides()
        tcl(f"global_route -congestion_iterations {values['grt_iterations']} -allow_congestion")
        opened = [odb.newSetFromRect(*box) for net in part for box in boxes[net.getId()]]
        kept = defaultdict(list)
        for net in routed:
            for layer, (x0, y0, x1, y1) in wire_boxes(net):
                kept[layer.getName()].append(odb.newSetFromRect(x0 - bloat, y0 - bloat, x1 + bloat, y1 + bloat))
        obstructions = []
        for layer in lower:
            open_area = opened + kept[layer.getName()]
            closed = odb.subtractSet(everything, odb.orSets(open_area))
            for rect in odb.getRectangles(closed):
                obstructions.append(odb.dbObstruction_create(block, layer, rect.xMin(), rect.yMin(), rect.xMax(),
                                                             rect.yMax()))
        report = f"{reports}/5_1_trunks_{index}_drc.rpt"
        if os.path.exists(report):
            os.remove(report)
        tcl(f"detailed_route -droute_end_iter {values['drt_iterations']} -output_drc {report} -verbose 0")
        for obstruction in obstructions:
            odb.dbObstruction_destroy(obstruction)
        found = 0
        if os.path.exists(report):
            with open(report) as handle:
                found = sum(1 for line in handle if line.startswith("violation type"))
        markers += found
        unrouted = [net.getName() for net in part if net.getWire() is None]
        routed += part
        routed_ids |= ids
        print(f"Trunk group {index}: {len(part)} trunks, {len(obstructions)} obstructions, {found} violations, "
              f"{len(unrouted)} unrouted, {time.time() - started:.0f} s", flush=True)
        if unrouted:
            sys.exit(f"TRUNKS: group {index} left {len(unrouted)} trunks unrouted: {' '.join(unrouted[:10])}")

    for net in held:
        net.clearSpecial()
    for net in trunks:
        if net.isSpecial():
            net.clearSpecial()
    tcl(f"global_route -congestion_iterations {values['grt_iterations']} -allow_congestion "
        f"-congestion_report_file {reports}/congestion_trunks.rpt")
    print(f"Trunks: {len(trunks)} routed in {len(parts)} groups, {markers} violations", flush=True)
    tcl(f"write_db {os.environ['ODB_OUT']}")


main()
