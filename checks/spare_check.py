import math
import os
import re
import sys
from collections import Counter, defaultdict

import odb

SETTINGS = ["flow/settings.tcl", f"flow/blocks/{os.environ['BLOCK']}.tcl"]
TIE_MASTERS = {"high": "TIEHI", "low": "TIELO"}


def settings():
    values = {}
    for path in SETTINGS:
        text = open(path).read()
        for match in re.finditer(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)", text, re.M):
            values[match.group(1)] = match.group(2).strip("{}")
    return values


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def clock_root(net, depth=0):
    """The clock port behind a net, traced back through buffers, inverters and clock gates."""
    if net is None or depth > 40:
        return None
    for bterm in net.getBTerms():
        return bterm.getName()
    source = driver(net)
    if source is None:
        return None
    for pin in ("CLK", "A"):
        iterm = source.findITerm(pin)
        if iterm is not None and iterm.getNet() is not None:
            return clock_root(iterm.getNet(), depth + 1)
    return None


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: spare_check.py DATABASE REVISION")
    path, revision = sys.argv[1], int(sys.argv[2], 0)
    values = settings()
    faults = []

    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, path)
    except Exception as error:
        sys.exit(f"spare check: {path} cannot be read: {error}")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    # REVISION FIELD
    prefix = values["revision_field"]
    width = int(values["revision_width"])
    reach = float(values["revision_tie_reach"])
    for bit in range(width):
        cells = {}
        for role in ("high", "low", "load"):
            name = f"{prefix}.g_bit\\[{bit}\\].u_{role}"
            inst = block.findInst(name)
            if inst is None:
                faults.append(f"revision bit {bit}: {name} is missing")
                continue
            cells[role] = inst
            if not inst.isDoNotTouch():
                faults.append(f"revision bit {bit}: {name} is not dont_touch")
            if not inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"):
                faults.append(f"revision bit {bit}: {name} is {inst.getPlacementStatus()}, not FIXED")
        if len(cells) != 3:
            continue
        for role, master in TIE_MASTERS.items():
            if not cells[role].getMaster().getName().startswith(master):
                faults.append(f"revision bit {bit}: u_{role} is a {cells[role].getMaster().getName()}")
        load_x, load_y = cells["load"].getLocation()
        for role in TIE_MASTERS:
            x, y = cells[role].getLocation()
            distance = math.hypot(x - load_x, y - load_y) / dbu
            if distance > reach:
                faults.append(f"revision bit {bit}: u_{role} stands {distance:.2f} um from its buffer")
        net = cells["load"].findITerm("A").getNet()
        source = driver(net) if net is not None else None
        wanted = "high" if revision >> bit & 1 else "low"
        if source is None or source.getName() != cells[wanted].getName():
            faults.append(f"revision bit {bit}: the buffer is not driven by u_{wanted}")
        other = "low" if wanted == "high" else "high"
        for iterm in cells[other].getITerms():
            if iterm.isOutputSignal() and iterm.getNet() is not None and loads(iterm.getNet()):
                faults.append(f"revision bit {bit}: the unused u_{other} has a load")
    print(f"spare check: revision field {prefix}, {width} bits, revision {revision} expected")

    # SPARE CELLS
    clusters = defaultdict(list)
    for inst in block.getInsts():
        match = re.match(r"^(spare_[a-z]+\d+)_", inst.getName())
        if match:
            clusters[match.group(1)].append(inst)
    if not clusters:
        faults.append("no spare cluster found")
    masters = Counter()
    used = []
    centres = []
    flops = Counter()
    for cluster, insts in sorted(clusters.items()):
        tie_low = block.findInst(f"{cluster}_tie_low")
        tie_net = tie_low.findITerm("L").getNet() if tie_low is not None else None
        if tie_net is None:
            faults.append(f"{cluster}: no tie-low cell with a net")
        xs, ys = [], []
        for inst in insts:
            master = inst.getMaster().getName()
            masters[master.split("_")[0]] += 1
            box = inst.getBBox()
            xs.append((box.xMin() + box.xMax()) / 2 / dbu)
            ys.append((box.yMin() + box.yMax()) / 2 / dbu)
            if not inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"):
                faults.append(f"{inst.getName()}: {inst.getPlacementStatus()}, not FIXED")
            is_flop = master.startswith("SDFH")
            if not is_flop and not inst.isDoNotTouch():
                faults.append(f"{inst.getName()}: not dont_touch")
            tied = True
            for iterm in inst.getITerms():
                if iterm.getSigType() in ("POWER", "GROUND"):
                    continue
                pin = iterm.getMTerm().getName()
                net = iterm.getNet()
                if is_flop and pin == "CLK":
                    root = clock_root(net)
                    if root not in ("clk", "lite_clk"):
                        faults.append(f"{inst.getName()}: clock from {root}")
                    else:
                        flops[root] += 1
                elif is_flop and pin in ("SI", "SE"):
                    if net is None:
                        faults.append(f"{inst.getName()}: {pin} is open")
                elif is_flop and pin == "QN":
                    if net is None or not loads(net) and not net.getBTerms():
                        faults.append(f"{inst.getName()}: its output continues no scan chain")
                elif iterm.isInputSignal():
                    if net is None or tie_net is None or net.getName() != tie_net.getName():
                        tied = False
                elif iterm.isOutputSignal() and not master.startswith("TIE"):
                    if net is not None and loads(net):
                        tied = False
            if not tied:
                used.append(inst.getName())
        centres.append((cluster, sum(xs) / len(xs), sum(ys) / len(ys)))

    # COVER
    farthest = (0.0, None)
    for inst in block.getInsts():
        if not inst.getMaster().getName().startswith("SDFH") or inst.getName().startswith("spare_"):
            continue
        box = inst.getBBox()
        x, y = (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu
        distance = min(math.hypot(x - cx, y - cy) for _, cx, cy in centres) if centres else math.inf
        if distance > farthest[0]:
            farthest = (distance, inst.getName())
    # The first revision uses no spare cell.
    if revision == 1 and used:
        faults.append(f"{len(used)} spare cells are connected to logic at revision 1: {' '.join(sorted(used)[:5])}")

    limit = float(values["spare_reach"])
    if farthest[0] > limit:
        faults.append(f"register {farthest[1]} stands {farthest[0]:.1f} um from the nearest spare cluster, "
                      f"more than {limit}")

    # UTILIZATION
    # Cell and macro area over the core, fill excluded, as the flow's design-area report counts it.
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    used_area = 0
    spare_area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "CORE_SPACER":
            continue
        area = master.getWidth() * master.getHeight()
        used_area += area
        if inst.getName().startswith("spare_"):
            spare_area += area
    print(f"spare check: utilization {100.0 * used_area / core_area:.2f}% with the spare cells, "
          f"{100.0 * (used_area - spare_area) / core_area:.2f}% without ({spare_area / dbu / dbu:.1f} um2 of spares)")

    total = sum(masters.values())
    cells = sum(1 for inst in block.getInsts() if inst.getMaster().getType() == "CORE")
    print(f"spare check: {len(clusters)} clusters, {total} cells ({100.0 * total / cells:.2f}% of {cells} core cells)")
    print("spare check: " + ", ".join(f"{name} {count}" for name, count in sorted(masters.items())))
    print(f"spare check: spare flops on clk {flops['clk']}, on lite_clk {flops['lite_clk']}")
    print(f"spare check: farthest register {farthest[0]:.1f} um from a cluster ({farthest[1]}), limit {limit}")
    print(f"spare check: {len(used)} spare cells connected to logic" + (f": {' '.join(sorted(used))}" if used else ""))
    for fault in faults[:20]:
        print(f"FAULT {fault}")
    if faults:
        print(f"SPARE CHECK FAILED: {len(faults)} faults")
        sys.exit(1)
    print("SPARE CHECK PASSED")


main()
