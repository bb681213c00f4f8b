import os
import sys

import odb

sys.path.insert(0, "checks")
import rules  # noqa: E402

TRACK_PITCH = 0.064  # um, M7


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db


# DAMAGE
def crowd_scan_flop(db):
    """Moves a plain cell onto the east padding site of a scan flop."""
    block = db.getChip().getBlock()
    flop = next(inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH"))
    cell = next(inst for inst in block.getInsts()
                if inst.getMaster().getName().startswith("INV") and inst.getPlacementStatus() != "FIRM")
    box = flop.getBBox()
    cell.setOrient(flop.getOrient())
    cell.setLocation(box.xMax(), box.yMin())
    return f"{cell.getName()} moved against {flop.getName()}"


def wire_on_reserved_track(db):
    """Adds a net with a 10 um wire along the first reserved track inside the core."""
    block = db.getChip().getBlock()
    values = rules.settings()
    layer = db.getTech().findLayer(values["reserved_layer"])
    grid = block.findTrackGrid(layer).getGridX()
    core = block.getCoreArea()
    period = int(values["reserved_period"])
    phase = int(values["reserved_phase"])
    x = next(x for index, x in enumerate(grid) if index % period == phase and x > core.xMin())
    net = odb.dbNet_create(block, "rules_selftest_track")
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(layer, "ROUTED")
    encoder.addPoint(x, core.yMin() + 10000)
    encoder.addPoint(x, core.yMin() + 20000)
    encoder.end()
    return f"M7 wire added at x {x / 1000:.3f}"


def via_on_reserved_track(db):
    """Adds a net with one M6 to M7 via alone on the first reserved track inside the core, so that only
    the via's M7 pad reaches the track."""
    block = db.getChip().getBlock()
    tech = db.getTech()
    values = rules.settings()
    layer = tech.findLayer(values["reserved_layer"])
    grid = block.findTrackGrid(layer).getGridX()
    core = block.getCoreArea()
    period = int(values["reserved_period"])
    phase = int(values["reserved_phase"])
    x = next(x for index, x in enumerate(grid) if index % period == phase and x > core.xMin())
    net = odb.dbNet_create(block, "rules_selftest_via")
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(tech.findLayer("M6"), "ROUTED")
    encoder.addPoint(x, core.yMin() + 30000)
    encoder.addTechVia(tech.findVia("VIA67"))
    encoder.end()
    return f"VIA67 added at x {x / 1000:.3f}"


def trunk_on_m3(db):
    """Adds a 5 um M3 segment to the first trunk net, at the middle of its longest trunk-layer wire."""
    block = db.getChip().getBlock()
    values = rules.settings()
    layers = values["trunk_layers"].split()
    memo = {}
    for trunk in rules.clock_network(block, values["clock_ports"].split()):
        if not rules.repeater_below(trunk, memo):
            continue
        boxes = [box for layer, box in rules.wire_shapes(trunk) if layer in layers]
        if boxes:
            break
    box = max(boxes, key=lambda box: box.x1 - box.x0 + box.y1 - box.y0)
    x = (box.x0 + box.x1) // 2
    y = (box.y0 + box.y1) // 2
    encoder = odb.dbWireEncoder()
    encoder.append(trunk.getWire())
    encoder.newPath(db.getTech().findLayer("M3"), "ROUTED")
    encoder.addPoint(x, y)
    encoder.addPoint(x, y + 5000)
    encoder.end()
    return f"M3 segment added to {trunk.getName()}"


def widen_abstract_obstruction(abstract, scratch):
    """Copies the abstract with its first obstruction on the reserved layer widened east by two track
    pitches, which reaches over the next reserved track."""
    layer_name = rules.settings()["reserved_layer"]
    lines = open(abstract).read().split("\n")
    in_obstructions = False
    layer = None
    for number, line in enumerate(lines):
        words = line.replace(";", " ").split()
        if words[:1] == ["OBS"]:
            in_obstructions = True
        elif words[:1] == ["LAYER"]:
            layer = words[1]
        elif in_obstructions and layer == layer_name and words[:1] == ["RECT"]:
            x0, y0, x1, y1 = (float(word) for word in words[1:5])
            lines[number] = f"     RECT  {x0:.3f} {y0:.3f} {x1 + 2 * TRACK_PITCH:.3f} {y1:.3f} ;"
            break
    path = os.path.join(scratch, "abstract.lef")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return path, f"abstract obstruction ending at x {x1:.3f} widened by {2 * TRACK_PITCH:.3f} um"


# SELF-TEST
def main():
    source, abstract, scratch = sys.argv[1], sys.argv[2], sys.argv[3]
    clean = [len(faults) for _, faults, _ in rules.check(source, abstract)]
    failed = 0
    for number, damage in ((1, trunk_on_m3), (2, crowd_scan_flop), (3, wire_on_reserved_track),
                           (3, via_on_reserved_track)):
        db = load(source)
        what = damage(db)
        path = os.path.join(scratch, f"{damage.__name__}.odb")
        odb.write_db(db, path)
        counts = [len(faults) for _, faults, _ in rules.check(path, abstract)]
        seen = counts[number - 1] > clean[number - 1]
        failed += not seen
        print(f"rule {number}: {what}; {clean[number - 1]} violations before, {counts[number - 1]} after"
              f" ({'caught' if seen else 'MISSED'})")

    damaged, what = widen_abstract_obstruction(abstract, scratch)
    counts = [len(faults) for _, faults, _ in rules.check(source, damaged)]
    seen = counts[2] > clean[2]
    failed += not seen
    print(f"rule 3: {what}; {clean[2]} violations before, {counts[2]} after ({'caught' if seen else 'MISSED'})")
    sys.exit(1 if failed else 0)


main()
