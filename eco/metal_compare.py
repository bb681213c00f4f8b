import argparse
import sys
from collections import Counter

import odb

DECODER = odb.dbWireDecoder
LISTED = 10
via_layers = {}


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def cell_kind(master):
    name = master.getName()
    if name.startswith(("FILLER", "DECAP")):
        return "fill"
    if name.startswith("TAPCELL"):
        return "tap"
    return "cell"


# A via counts on its cut layer and on both metal layers that it encloses.
def via_shape(via, x, y):
    if via.getName() not in via_layers:
        via_layers[via.getName()] = sorted({box.getTechLayer().getName() for box in via.getBoxes()})
    return ("via", via.getName(), x, y)


def shape_layers(shape):
    return via_layers[shape[1]] if shape[0] == "via" else [shape[0]]


# WIRE SHAPES
# A shape is (layer, xlo, ylo, xhi, yhi) for metal and ("via", name, x, y) for a via. The decoder gives no
# patch offsets, so a patch (RECT) is read from the wire's own data, whose patch entry holds the first offset
# and the next three entries the others. Patches are also counted in the patches counter, when one is given.
def wire_shapes(wire, decoder, patches=None):
    shapes = Counter()
    points = {}
    layer = None
    last = None
    decoder.begin(wire)
    while (op := decoder.next()) != DECODER.END_DECODE:
        if op == DECODER.PATH:
            layer = decoder.getLayer()
            last = None
        elif op in (DECODER.JUNCTION, DECODER.SHORT, DECODER.VWIRE):
            layer = decoder.getLayer()
            last = points[decoder.getJunctionValue()]
        elif op in (DECODER.POINT, DECODER.POINT_EXT):
            half = layer.getWidth() // 2
            end = (*decoder.getPoint(), half) if op == DECODER.POINT else tuple(decoder.getPoint_ext())
            if last is not None and last[:2] != end[:2]:
                (x0, y0, extension0), (x1, y1, extension1) = sorted([last, end])
                if y0 == y1:
                    shapes[(layer.getName(), x0 - extension0, y0 - half, x1 + extension1, y1 + half)] += 1
                elif x0 == x1:
                    shapes[(layer.getName(), x0 - half, y0 - extension0, x1 + half, y1 + extension1)] += 1
                else:
                    raise ValueError(f"diagonal segment in net {wire.getNet().getName()}")
            last = end
            points[decoder.getJunctionId()] = end
        elif op in (DECODER.VIA, DECODER.TECH_VIA):
            via = decoder.getVia() if op == DECODER.VIA else decoder.getTechVia()
            x, y = last[:2]
            shapes[via_shape(via, x, y)] += 1
            bottom = via.getBottomLayer()
            layer = via.getTopLayer() if layer.getName() == bottom.getName() else bottom
            last = (x, y, layer.getWidth() // 2)
            points[decoder.getJunctionId()] = last
        elif op == DECODER.RECT:
            index = decoder.getJunctionId()
            x, y = last[:2]
            dx0, dy0, dx1, dy1 = (wire.getData(index + k) for k in range(4))
            shapes[(layer.getName(), x + dx0, y + dy0, x + dx1, y + dy1)] += 1
            if patches is not None:
                patches[(layer.getName(), x + dx0, y + dy0, x + dx1, y + dy1)] += 1
        elif op == DECODER.RULE:
            raise ValueError(f"net {wire.getNet().getName()} has a non-default rule")
    return shapes


def special_shapes(net):
    shapes = Counter()
    for swire in net.getSWires():
        for sbox in swire.getWires():
            kind = sbox.getWireShapeType()
            if sbox.isVia():
                shapes[(*via_shape(sbox.getTechVia() or sbox.getBlockVia(), *sbox.getViaXY()), kind)] += 1
            else:
                shapes[(sbox.getTechLayer().getName(), sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax(), kind)] += 1
    return shapes


def terminals(net):
    pins = {f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms()}
    return pins | {f"port {bterm.getName()}" for bterm in net.getBTerms()}


def fills(block):
    return Counter((fill.getTechLayer().getName(), fill.getRect().xMin(), fill.getRect().yMin(),
                    fill.getRect().xMax(), fill.getRect().yMax()) for fill in block.getFills())


def obstructions(block):
    boxes = (obstruction.getBBox() for obstruction in block.getObstructions())
    return Counter((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in boxes)


def port_shapes(block):
    return Counter((box.getTechLayer().getName(), bterm.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                   for bterm in block.getBTerms() for bpin in bterm.getBPins() for box in bpin.getBoxes())


def show(title, names):
    names = sorted(names)
    print(f"{title}: {len(names)}")
    for name in names[:LISTED]:
        print(f"  {name}")
    if len(names) > LISTED:
        print(f"  ... {len(names) - LISTED} more")


def main():
    parser = argparse.ArgumentParser(description="Differences between two routed databases of one block")
    parser.add_argument("start")
    parser.add_argument("end")
    parser.add_argument("--allow", nargs="*", default=[], help="nets that may change")
    parser.add_argument("--allow-file", help="file of nets that may change, one a line")
    args = parser.parse_args()
    allowed = set(args.allow)
    if args.allow_file:
        with open(args.allow_file) as names:
            allowed |= {line.strip() for line in names if line.strip()}

    start = load(args.start)
    end = load(args.end)
    failures = []

    # CELLS
    print("CELLS")
    before = {inst.getName(): inst for inst in start.getInsts()}
    after = {inst.getName(): inst for inst in end.getInsts()}
    common = set(before) & set(after)
    groups = {
        "added": (set(after) - set(before), after),
        "removed": (set(before) - set(after), before),
        "moved": ({name for name in common if before[name].getLocation() != after[name].getLocation()
                   or before[name].getOrient() != after[name].getOrient()}, after),
        "remastered": ({name for name in common
                        if before[name].getMaster().getName() != after[name].getMaster().getName()}, after),
    }
    for title, (names, insts) in groups.items():
        kinds = Counter(cell_kind(insts[name].getMaster()) for name in names)
        show(f"cells {title} ({kinds['cell']} logic, {kinds['fill']} fill, {kinds['tap']} tap)", names)
        if names:
            failures.append(f"{len(names)} cells {title}")

    # CONNECTIONS
    print("CONNECTIONS")
    old_nets = {net.getName(): net for net in start.getNets()}
    new_nets = {net.getName(): net for net in end.getNets()}
    reconnected = {name for name in set(old_nets) & set(new_nets)
                   if terminals(old_nets[name]) != terminals(new_nets[name])}
    for title, names in (("nets added", set(new_nets) - set(old_nets)),
                         ("nets removed", set(old_nets) - set(new_nets)),
                         ("nets with changed pins", reconnected)):
        show(title, names)
        if names - allowed:
            failures.append(f"{len(names - allowed)} {title} outside the allowed list")

    # SIGNAL AND SPECIAL WIRES
    # Changed shapes are counted by layer, apart for the allowed nets and for all others.
    changes = Counter()
    rerouted = []
    decoder = odb.dbWireDecoder()
    for name in sorted(set(old_nets) | set(new_nets)):
        old_net, new_net = old_nets.get(name), new_nets.get(name)
        special = (old_net and old_net.isSpecial()) or (new_net and new_net.isSpecial())
        if special:
            old = special_shapes(old_net) if old_net else Counter()
            new = special_shapes(new_net) if new_net else Counter()
        else:
            old = wire_shapes(old_net.getWire(), decoder) if old_net and old_net.getWire() else Counter()
            new = wire_shapes(new_net.getWire(), decoder) if new_net and new_net.getWire() else Counter()
        if old == new and (not old_net or not new_net or old_net.isSpecial() == new_net.isSpecial()):
            continue
        rerouted.append((name, bool(special), (new_net or old_net).getSigType()))
        group = "allowed" if name in allowed and not special else "other"
        for shapes, sign in ((old - new, "removed"), (new - old, "added")):
            for shape, count in shapes.items():
                shape = shape[:-1] if special else shape
                for layer in shape_layers(shape):
                    changes[(layer, group, sign)] += count

    print("WIRES")
    show("nets with changed wires (allowed)", [name for name, special, _ in rerouted if name in allowed and not special])
    others = [(name, kind) for name, special, kind in rerouted if name not in allowed and not special]
    show("nets with changed wires (not allowed)", [name for name, _ in others])
    print(f"  of which clock nets: {sum(1 for _, kind in others if kind == 'CLOCK')}")
    specials = [name for name, special, _ in rerouted if special]
    show("special nets with changed shapes", specials)
    if others:
        failures.append(f"{len(others)} nets rerouted outside the allowed list")
    if specials:
        failures.append(f"{len(specials)} special nets changed")

    # FILL, OBSTRUCTIONS AND PORTS
    print("OTHER SHAPES")
    for title, read in (("metal fill", fills), ("obstructions", obstructions), ("port shapes", port_shapes)):
        old, new = read(start), read(end)
        for shapes, sign in ((old - new, "removed"), (new - old, "added")):
            for shape, count in shapes.items():
                changes[(shape[0], "other", sign)] += count
        differing = sum(((old - new) + (new - old)).values())
        print(f"{title} differing: {differing} of {sum(old.values())}")
        if differing:
            failures.append(f"{differing} {title} differ")

    # LAYERS
    print("CHANGED SHAPES BY LAYER")
    print(f"  {'layer':8} {'allowed removed':>16} {'allowed added':>14} {'other removed':>14} {'other added':>12}")
    tech = end.getDataBase().getTech()
    layers = [layer.getName() for layer in tech.getLayers() if layer.getType() in ("ROUTING", "CUT")]
    touched = {layer for layer, _, _ in changes}
    for layer in layers:
        if layer in touched:
            counts = [changes[(layer, group, sign)] for group in ("allowed", "other") for sign in ("removed", "added")]
            print(f"  {layer:8} {counts[0]:>16} {counts[1]:>14} {counts[2]:>14} {counts[3]:>12}")
    print(f"unchanged layers: {' '.join(layer for layer in layers if layer not in touched)}")

    if failures:
        print("METAL COMPARE FAIL: " + "; ".join(failures))
        sys.exit(1)
    print(f"METAL COMPARE PASS: {len(rerouted)} nets changed, all of them allowed")


if __name__ == "__main__":
    main()
