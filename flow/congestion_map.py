import os
import sys
from collections import defaultdict

import odb

# Track use of M2 to M5 in square bins, from the guides of the first global route. A guide spans the gcells
# that its wire runs through, so the wire is taken from the centre of its first gcell to that of its last,
# and a guide of one gcell (a via) uses no track. Bins at or over the limit on any layer are printed in the
# form of the settings' spare_keepouts.
path, bin_size, limit = sys.argv[1], float(sys.argv[2]), float(sys.argv[3])
LAYERS = ["M2", "M3", "M4", "M5"]

db = odb.dbDatabase.create()
odb.read_db(db, path)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
step = round(bin_size * dbu)
die = block.getDieArea()
columns = -(-die.dx() // step)
rows = -(-die.dy() // step)
xs = block.getGCellGrid().getGridX()
gcell = xs[1] - xs[0]

used = {name: defaultdict(float) for name in LAYERS}
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    for guide in net.getGuides():
        name = guide.getLayer().getName()
        if name not in used:
            continue
        box = guide.getBox()
        horizontal = guide.getLayer().getDirection() == "HORIZONTAL"
        low, high = (box.xMin(), box.xMax()) if horizontal else (box.yMin(), box.yMax())
        low, high = low + gcell // 2, high - gcell // 2
        across = (box.yMin() + box.yMax()) // 2 if horizontal else (box.xMin() + box.xMax()) // 2
        start = low
        while start < high:
            end = min(high, (start // step + 1) * step)
            along = start // step
            key = (along, across // step) if horizontal else (across // step, along)
            used[name][key] += end - start
            start = end

full = defaultdict(list)
for name in LAYERS:
    layer = tech.findLayer(name)
    grid = block.findTrackGrid(layer)
    horizontal = layer.getDirection() == "HORIZONTAL"
    tracks = grid.getGridY() if horizontal else grid.getGridX()
    per_bin = defaultdict(int)
    for track in tracks:
        per_bin[track // step] += 1
    print(f"congestion: {name}, percent of tracks in use in {bin_size:g} um bins, north at the top")
    for row in range(rows - 1, -1, -1):
        text = f"{row * bin_size:5.0f}"
        for column in range(columns):
            count = per_bin[row if horizontal else column]
            share = 100.0 * used[name][(column, row)] / (count * step) if count else 0.0
            text += f" {share:3.0f}"
            if share >= limit:
                full[(column, row)].append(f"{name} {share:.0f}")
        print(text)

print(f"congestion: {len(full)} bins at {limit:g}% or more of one of {', '.join(LAYERS)}")
for (column, row), found in sorted(full.items(), key=lambda entry: (entry[0][1], entry[0][0])):
    box = [round(value * bin_size) for value in (column, row, column + 1, row + 1)]
    print(f"  {{{' '.join(str(value) for value in box)}}} ;# {', '.join(found)}")
