import re
import sys
from collections import defaultdict

import odb

SETTINGS = ["flow/settings.tcl", "flow/backend_settings.tcl"]
REPEATER = re.compile(r"^(BUF|INV|CKINV|HB)")
STACK_REACH = 0.5  # um from a pin within which a trunk may use lower layers for its via stack
SHOWN = 10


def settings():
    values = {}
    for path in SETTINGS:
        with open(path) as handle:
            for line in handle:
                found = re.match(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
                if found:
                    values[found.group(1)] = found.group(2).strip("{}")
    return values


class Box:
    """A plain rectangle, taken from any odb shape or box."""

    def __init__(self, shape):
        self.x0, self.y0, self.x1, self.y1 = shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()

    def text(self, dbu):
        return f"({self.x0 / dbu:.3f} {self.y0 / dbu:.3f}) ({self.x1 / dbu:.3f} {self.y1 / dbu:.3f})"


def wire_shapes(net):
    """(layer name, box) of every wire segment and via layer of a routed net."""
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
                # The via's own boxes are relative to its origin, so each of its layers takes the via's outline.
                via = shape.getTechVia() or shape.getVia()
                for name in sorted({box.getTechLayer().getName() for box in via.getBoxes()}):
                    shapes.append((name, Box(shape)))
            else:
                shapes.append((item.layer.getName(), Box(shape)))
    return shapes


# RULE 1: CLOCK TRUNKS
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


def trunk_faults(block, values, dbu):
    layers = set(values["trunk_layers"].split())
    reach = round(STACK_REACH * dbu)
    memo = {}
    trunks = [net for net in clock_network(block, values["clock_ports"].split()) if repeater_below(net, memo)]
    faults = []
    for net in trunks:
        pins = [Box(iterm.getBBox()) for iterm in net.getITerms()]
        for bterm in net.getBTerms():
            pins += [Box(bpin.getBBox()) for bpin in bterm.getBPins()]
        for layer, box in wire_shapes(net):
            if layer in layers or layer.startswith("V") and int(layer[1:]) >= min(int(name[1:]) for name in layers):
                continue
            if any(box.x0 >= pin.x0 - reach and box.x1 <= pin.x1 + reach
                   and box.y0 >= pin.y0 - reach and box.y1 <= pin.y1 + reach for pin in pins):
                continue
            faults.append(f"{net.getName()}: {layer} at {box.text(dbu)}")
    return len(trunks), faults


# RULE 2: PADDING
def signal_pins(master):
    return sum(1 for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND"))


def padding_faults(block, values):
    minimum = int(values["padding_min_pins"])
    sites = int(values["padding_sites"])
    rows = defaultdict(list)
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            continue
        box = Box(inst.getBBox())
        rows[box.y0].append((box.x0, box.x1, inst))
    for row in rows.values():
        row.sort(key=lambda entry: entry[0])
    site = block.getRows()[0].getSite().getWidth()
    padded = 0
    faults = []
    for y, row in rows.items():
        for index, (x0, x1, inst) in enumerate(row):
            master = inst.getMaster()
            if master.getType() != "CORE" or not (master.getName().startswith("SDFH") or signal_pins(master) >= minimum):
                continue
            padded += 1
            for side, low, high, step in (("west", x0 - sites * site, x0, -1), ("east", x1, x1 + sites * site, 1)):
                other = index + step
                while 0 <= other < len(row) and row[other][1] > low and row[other][0] < high:
                    neighbour = row[other][2]
                    if neighbour.getMaster().getType() != "CORE_SPACER":
                        faults.append(f"{inst.getName()} ({master.getName()}): {neighbour.getName()} "
                                      f"({neighbour.getMaster().getName()}) on its {side} padding site")
                    other += step
    return padded, faults


# RULE 3: RESERVED TRACKS
def placed_via_boxes(via, x, y, layer):
    """The boxes of a via on one layer, placed at its origin."""
    return [Box(odb.Rect(x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
            for box in via.getBoxes() if box.getTechLayer() == layer]


def layer_wires(net, layer):
    """Boxes of a routed net on one layer, each via by its own pad on that layer."""
    wire = net.getWire()
    if wire is None:
        return []
    boxes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                boxes += placed_via_boxes(via, item.point.x(), item.point.y(), layer)
            elif item.layer == layer:
                boxes.append(Box(shape))
    return boxes


def abstract_shapes(path, layer_name, dbu):
    """(owner, box) of every pin shape and obstruction on one layer of a LEF abstract."""
    shapes = []
    owner = None
    layer = None
    ended = False
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "PIN":
                owner = f"abstract pin {words[1]}"
            elif words[0] == "OBS":
                owner = "abstract obstruction"
            elif words[0] == "END" and len(words) == 1 and owner == "abstract obstruction":
                owner = None
            elif words[0] == "END" and len(words) == 2 and words[1] == "LIBRARY":
                ended = True
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] in ("RECT", "POLYGON") and owner is not None and layer == layer_name:
                numbers = [round(float(word) * dbu) for word in words[1:] if word != "MASK"]
                if words[1] == "MASK":
                    numbers = numbers[1:]
                xs, ys = numbers[0::2], numbers[1::2]
                shapes.append((owner, Box(odb.Rect(min(xs), min(ys), max(xs), max(ys)))))
    if not ended:
        raise ValueError(f"{path} ends before END LIBRARY")
    return shapes


def reserved_faults(block, tech, values, dbu, abstract=None):
    layer = tech.findLayer(values["reserved_layer"])
    period = int(values["reserved_period"])
    phase = int(values["reserved_phase"])
    grid = block.findTrackGrid(layer).getGridX()
    tracks = [x for index, x in enumerate(grid) if index % period == phase]
    keep = layer.getWidth() // 2 + layer.getSpacing()
    guard = layer.getWidth() // 2

    faults = []

    def judge(owner, box):
        for x in tracks:
            if box.x0 < x + keep and box.x1 > x - keep:
                faults.append(f"{owner} at {box.text(dbu)} on the track at x {x / dbu:.3f}")

    name = layer.getName()
    for net in block.getNets():
        for box in layer_wires(net, layer):
            judge(f"wire of {net.getName()}", box)
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    x, y = box.getViaXY()
                    for pad in placed_via_boxes(via, x, y, layer):
                        judge(f"supply via of {net.getName()}", pad)
                elif box.getTechLayer() == layer:
                    judge(f"supply wire of {net.getName()}", Box(box))
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer() == layer:
                    judge(f"pin {bterm.getName()}", Box(box))
    # The obstructions that guard each reserved track are the reservation itself and carry no metal.
    # Any other obstruction on the layer that reaches a track counts.
    for obstruction in block.getObstructions():
        shape = obstruction.getBBox()
        if shape.getTechLayer() != layer:
            continue
        box = Box(shape)
        if (box.x0 + box.x1) // 2 in tracks and box.x1 - box.x0 <= 2 * guard:
            continue
        judge("obstruction", box)
    for inst in block.getInsts():
        master = inst.getMaster()
        transform = inst.getTransform()
        for mterm in master.getMTerms():
            for mpin in mterm.getMPins():
                for box in mpin.getGeometry():
                    if box.getTechLayer() == layer:
                        rect = odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())
                        transform.apply(rect)
                        judge(f"pin {inst.getName()}/{mterm.getName()}", Box(rect))
        for box in master.getObstructions():
            if box.getTechLayer() == layer:
                rect = odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())
                transform.apply(rect)
                judge(f"obstruction of {inst.getName()}", Box(rect))
    # The abstract is what the chip router sees, so its own shapes must leave every track open too.
    if abstract is not None:
        for owner, box in abstract_shapes(abstract, name, dbu):
            judge(owner, box)
    return len(tracks), faults


def check(path, abstract=None):
    """The settings, and for each rule its title, its violations and what it covered."""
    values = settings()
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = tech.getDbUnitsPerMicron()
    trunks, trunk_list = trunk_faults(block, values, dbu)
    padded, padding_list = padding_faults(block, values)
    tracks, track_list = reserved_faults(block, tech, values, dbu, abstract)
    scope = f"{tracks} reserved tracks" + (f", database and {abstract}" if abstract else ", database only")
    return [
        ("clock trunks on " + " and ".join(values["trunk_layers"].split()), trunk_list, f"{trunks} trunk nets"),
        ("padding beside scan flops and cells of five or more pins", padding_list, f"{padded} padded cells"),
        (f"reserved {values['reserved_layer']} tracks", track_list, scope),
    ]


def main():
    path = sys.argv[1]
    abstract = sys.argv[2] if len(sys.argv) > 2 else None
    results = check(path, abstract)
    print(f"Manufacturability rules on {path}" + (f" and {abstract}" if abstract else ""))
    for number, (title, faults, scope) in enumerate(results, 1):
        print(f"rule {number}: {len(faults)} violations ({title}; {scope})")
        for fault in faults[:SHOWN]:
            print(f"  {fault}")
        if len(faults) > SHOWN:
            print(f"  and {len(faults) - SHOWN} more")
    total = sum(len(faults) for _, faults, _ in results)
    print(f"total: {total} violations")
    sys.exit(1 if total else 0)


if __name__ == "__main__":
    main()
