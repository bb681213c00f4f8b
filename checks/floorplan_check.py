import fnmatch
import math
import os
import re
import sys

import odb


def read_settings(path):
    text = open(path).read()
    settings = {}
    position = 0
    pattern = re.compile(r'^set (\w+) ', re.M)
    while True:
        match = pattern.search(text, position)
        if not match:
            break
        start = match.end()
        if text[start] == '{':
            depth = 0
            for end in range(start, len(text)):
                depth += {'{': 1, '}': -1}.get(text[end], 0)
                if depth == 0:
                    break
            value = text[start + 1:end]
        else:
            end = re.search(r'[\s;]', text[start:]).start() + start
            value = text[start:end]
        settings[match.group(1)] = value
        position = end
    return settings


def words(value):
    return value.split()


def rows(value):
    return [entry.split() for entry in re.findall(r'\{([^{}]*)\}', value)]


database = sys.argv[1]
# The common settings and the block's own, named by BLOCK as in the flow.
settings = read_settings('flow/settings.tcl')
settings.update(read_settings(f"flow/blocks/{os.environ['BLOCK']}.tcl"))
db = odb.read_db(odb.dbDatabase.create(), database)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = tech.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
faults = []


def fault(text):
    faults.append(text)
    print('FAIL ' + text)


def plain(name):
    return name.replace('\\', '')


def microns(value):
    return value / dbu


# OUTLINE
# The outline is fixed in the settings as numbers.
planned_die = [0, 0, round(float(settings['die_width']) * dbu), round(float(settings['die_height']) * dbu)]
planned_core = [round(float(value) * dbu) for value in words(settings['core_box'])]
if [die.xMin(), die.yMin(), die.xMax(), die.yMax()] != planned_die:
    fault(f'die is {microns(die.dx()):.3f} x {microns(die.dy()):.3f} um, planned {settings["die_width"]} x {settings["die_height"]}')
if [core.xMin(), core.yMin(), core.xMax(), core.yMax()] != planned_core:
    fault(f'core is {[microns(v) for v in (core.xMin(), core.yMin(), core.xMax(), core.yMax())]}, planned {settings["core_box"]}')
print(f'die {microns(die.dx()):.3f} x {microns(die.dy()):.3f} um, core {microns(core.dx()):.3f} x {microns(core.dy()):.3f} um')

# UTILIZATION
cell_area = 0
macro_area = 0
macros = []
cells = []
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight()
    if master.isBlock():
        macro_area += area
        macros.append(inst)
    elif master.getType() not in ('CORE_SPACER',):
        cell_area += area
        cells.append(inst)
utilization = (cell_area + macro_area) / (core.dx() * core.dy())
# With the outline fixed, utilization after placement is a result: it is reported, and checks/utilization.py
# judges the starting utilization of the floorplan.
print(f'utilization {100 * utilization:.2f}%')

# MACROS
halo = round(float(settings['macro_halo']) * dbu)
channel = round(float(settings['pin_channel']) * dbu)
by_name = {plain(inst.getName()): inst for inst in macros}
expected = rows(settings['north_row']) + rows(settings['south_row'])
if len(macros) != len(expected):
    fault(f'{len(macros)} macros placed, {len(expected)} planned')
for edge, row in (('north', rows(settings['north_row'])), ('south', rows(settings['south_row']))):
    placed = []
    for name, side in row:
        inst = by_name.get(name)
        if inst is None:
            fault(f'macro {name} is missing')
            continue
        box = inst.getBBox()
        orient = inst.getOrient()
        if orient != ('R0' if side == 'west' else 'MY'):
            fault(f'macro {name} has orientation {orient}, so its pins do not face {side}')
        if inst.getPlacementStatus() not in ('FIRM', 'LOCKED', 'COVER'):
            fault(f'macro {name} is not fixed')
        if edge == 'north' and box.yMax() != core.yMax() or edge == 'south' and box.yMin() != core.yMin():
            fault(f'macro {name} is not flush with the {edge} core edge')
        placed.append((box, side, name))
    placed.sort(key=lambda entry: entry[0].xMin())
    if [entry[2] for entry in placed] != [name for name, side in row if name in by_name]:
        fault(f'the {edge} row is not in its planned order')
    if placed and (placed[0][0].xMin() != core.xMin() or placed[-1][0].xMax() != core.xMax()):
        fault(f'the {edge} row is not flush with the west and east core edges')
    if placed and (placed[0][1] == 'west' or placed[-1][1] == 'east'):
        fault(f'a macro at the end of the {edge} row faces the core edge')
    for (left, left_side, left_name), (right, right_side, right_name) in zip(placed, placed[1:]):
        need = (channel if left_side == 'east' else halo) + (channel if right_side == 'west' else halo)
        gap = right.xMin() - left.xMax()
        if gap < need:
            fault(f'{left_name} and {right_name} are {microns(gap):.2f} um apart, {microns(need):.2f} needed')

# KEEP-OUTS
for inst in macros:
    box = inst.getBBox()
    x0, y0 = box.xMin() - halo, box.yMin() - halo
    x1, y1 = box.xMax() + halo, box.yMax() + halo
    inside = []
    for cell in cells:
        other = cell.getBBox()
        if other.xMax() > x0 and other.xMin() < x1 and other.yMax() > y0 and other.yMin() < y1:
            inside.append(cell)
    if inside:
        fault(f'{len(inside)} cells inside the halo of {plain(inst.getName())}, such as {inside[0].getName()}')

# PADDING
site = block.getRows()[0].getSite().getWidth()
minimum_pins = int(settings['padding_min_pins'])


def padded(master):
    pins = sum(1 for mterm in master.getMTerms() if mterm.getSigType() not in ('POWER', 'GROUND'))
    return pins >= minimum_pins or master.getName().startswith('SDF')


rows = {}
for cell in cells:
    box = cell.getBBox()
    rows.setdefault(box.yMin(), []).append((box.xMin(), box.xMax(), cell))
crowded = []
for row in rows.values():
    row.sort(key=lambda entry: entry[0])
    for (left_x0, left_x1, left), (right_x0, right_x1, right) in zip(row, row[1:]):
        if right_x0 - left_x1 < site and (padded(left.getMaster()) or padded(right.getMaster())):
            crowded.append((left.getName(), right.getName()))
if crowded:
    fault(f'{len(crowded)} padded cells have a neighbour within one site, such as {crowded[0][0]} and {crowded[0][1]}')

# PINS
reserved_layer = settings['reserved_layer']
period = int(settings['reserved_period'])
phase = int(settings['reserved_phase'])
track_grid = block.findTrackGrid(tech.findLayer(reserved_layer))
tracks = track_grid.getGridX()
reserved = set(tracks[phase::period])
sides = {side: words(settings[side + '_pins']) for side in ('west', 'east', 'north', 'south')}
layers = {'west': words(settings['side_layers']), 'east': words(settings['side_layers']),
          'north': words(settings['top_layers']) + [settings['clock_pin_layer']], 'south': ['M5']}
positions = {}
for bterm in block.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ('POWER', 'GROUND'):
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getName() not in words(settings['power_layers']):
                    fault(f'supply pin {name} on {box.getTechLayer().getName()}')
        continue
    want = [side for side, patterns in sides.items() if any(fnmatch.fnmatchcase(name, p) for p in patterns)]
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            layer = box.getTechLayer().getName()
            if box.xMin() <= die.xMin():
                side = 'west'
            elif box.xMax() >= die.xMax():
                side = 'east'
            elif box.yMin() <= die.yMin():
                side = 'south'
            elif box.yMax() >= die.yMax():
                side = 'north'
            else:
                side = 'inside'
            positions[name] = ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
            if box.xMin() < die.xMin() or box.yMin() < die.yMin() or box.xMax() > die.xMax() or box.yMax() > die.yMax():
                fault(f'pin {name} reaches outside the die')
            if side not in want:
                fault(f'pin {name} is on the {side} edge, planned {" or ".join(want) or "nowhere"}')
            elif layer not in layers[side]:
                fault(f'pin {name} is on {layer}, not on {" or ".join(layers[side])}')
            if layer == reserved_layer and any(box.xMin() - 32 < track < box.xMax() + 32 for track in reserved):
                fault(f'pin {name} stands on a reserved {layer} track')
    if not bterm.getBPins():
        fault(f'pin {name} is not placed')

width = die.dx()
height = die.dy()
near = {'rst_n': lambda x, y: x > 0.9 * width, 's_axis_tready': lambda x, y: y > 0.9 * height,
        'm_axi_bready': lambda x, y: y > 0.9 * height}
for name, test in near.items():
    if name in positions and not test(*positions[name]):
        fault(f'pin {name} is not at the end of its edge')
if 'lite_rst_n' in positions:
    ready = [positions[name] for name in positions if re.match(r's_axil_\w+ready$', name)]
    x, y = positions['lite_rst_n']
    if not ready or min(abs(x - rx) for rx, ry in ready) > 10 * dbu:
        fault('pin lite_rst_n is not beside the register ready pins')

# SCAN CHAINS
def sinks(net, pin):
    """The flops whose pin is fed by the net, through buffers."""
    found = []
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if iterm.getMTerm().getName() == pin and master.startswith('SDFH'):
                found.append(inst)
            elif master.startswith('BUF') and iterm.isInputSignal():
                pending.append(inst.findITerm('Y').getNet())
    return found


def reaches_port(net, port):
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        if any(bterm.getName() == port for bterm in net.getBTerms()):
            return True
        for iterm in net.getITerms():
            if iterm.getInst().getMaster().getName().startswith('BUF') and iterm.isInputSignal():
                pending.append(iterm.getInst().findITerm('Y').getNet())
    return False


def clock_root(net, depth=0):
    if net is None or depth > 40:
        return None
    for bterm in net.getBTerms():
        return bterm.getName()
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            inst = iterm.getInst()
            for pin in ('CLK', 'A'):
                source = inst.findITerm(pin)
                if source is not None and source.getNet() is not None:
                    return clock_root(source.getNet(), depth + 1)
    return None


limit = int(settings['chain_limit'])
count = len([bterm for bterm in block.getBTerms() if bterm.getName().startswith('scan_in[')])
if not count:
    fault('the block has no scan_in ports')
flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith('SDFH')]
plain_flops = [inst for inst in block.getInsts() if re.match(r'DFF', inst.getMaster().getName())]
if plain_flops:
    fault(f'{len(plain_flops)} flops have no scan, such as {plain_flops[0].getName()}')
chained = set()
lengths = []
for chain in range(count):
    port = block.findBTerm(f'scan_in[{chain}]')
    net = port.getNet() if port else None
    members = []
    clocks = set()
    while True:
        following = sinks(net, 'SI')
        if len(following) != 1:
            if following:
                fault(f'chain {chain} forks into {len(following)} flops')
            break
        flop = following[0]
        if flop.getName() in chained:
            fault(f'chain {chain} loops back at {flop.getName()}')
            break
        chained.add(flop.getName())
        members.append(flop)
        clocks.add(clock_root(flop.findITerm('CLK').getNet()))
        net = flop.findITerm('QN').getNet()
    lengths.append(len(members))
    if not members:
        fault(f'chain {chain} is empty')
        continue
    if not reaches_port(net, f'scan_out[{chain}]'):
        fault(f'chain {chain} does not end at scan_out[{chain}]')
    if len(members) > limit:
        fault(f'chain {chain} holds {len(members)} flops, over {limit}')
    if len(clocks) != 1 or None in clocks:
        fault(f'chain {chain} mixes clocks {sorted(str(clock) for clock in clocks)}')
if len(chained) != len(flops):
    fault(f'{len(flops) - len(chained)} scan flops are on no chain')
if lengths:
    print(f'chains {count}, {len(chained)} flops, {min(lengths)} to {max(lengths)} a chain')

# ROUTING LAYERS
routing = [layer.getName() for layer in tech.getLayers() if layer.getType() == 'ROUTING']
signal_low, signal_high = words(settings['signal_layers'])
if routing.index(signal_high) > routing.index('M7') or routing.index(signal_low) < routing.index('M1'):
    fault(f'signal routing is set to {signal_low} to {signal_high}')
for net in block.getNets():
    if net.getSigType() in ('POWER', 'GROUND'):
        continue
    wire = net.getWire()
    if wire is not None:
        for shape in wire.getShapes() if hasattr(wire, 'getShapes') else []:
            layer = shape.getTechLayer()
            if layer is not None and routing.index(layer.getName()) > routing.index('M7'):
                fault(f'net {net.getName()} has wires on {layer.getName()}')
                break

# RESERVED TRACKS
layer = tech.findLayer(reserved_layer)
covered = set()
for obstruction in block.getObstructions():
    box = obstruction.getBBox()
    if box.getTechLayer().getName() == reserved_layer:
        covered.update(track for track in reserved if box.xMin() <= track <= box.xMax() and box.yMax() - box.yMin() >= die.dy())
if covered != reserved:
    fault(f'{len(reserved - covered)} of {len(reserved)} reserved {reserved_layer} tracks are not obstructed')
keep = layer.getWidth() // 2 + layer.getSpacing()
for name in ('VDD', 'VSS'):
    net = block.findNet(name)
    if net is None:
        fault(f'supply net {name} is missing')
        continue
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getBlockVia() or box.getTechVia()
                if layer.getName() not in (via.getBottomLayer().getName(), via.getTopLayer().getName()):
                    continue
            elif box.getTechLayer().getName() != reserved_layer:
                continue
            low = box.xMin() - keep
            high = box.xMax() + keep
            first = tracks[phase]
            step = tracks[phase + period] - tracks[phase]
            index = math.ceil((low - first) / step)
            if first + index * step < high:
                fault(f'{name} has a {reserved_layer} shape on a reserved track at x {microns(box.xMin()):.3f}')
                break

print(f'FLOORPLAN CHECK {"FAIL" if faults else "PASS"}: {len(faults)} faults in {database}')
sys.exit(1 if faults else 0)
